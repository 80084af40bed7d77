# Power split by group

source [file join [file dirname [info script]] .. dcr setup.tcl]
source $flow_root/lib/load.tcl
set start [clock milliseconds]

# Return the file that an environment variable names, or "" for an unset
# optional one
proc input_file {variable {required 1}} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    if {$required} {
      error "power: $variable is not set"
    }
    return ""
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "power: $variable names $path, which does not exist"
  }
  return $path
}

# Report a step with the time since the start
proc progress {message} {
  puts [format "power: %s (%.0f s)" $message [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

# Find the inputs
set database [input_file DCR_POWER_DB]
set spef [input_file DCR_POWER_SPEF 0]
set activity_file [input_file DCR_POWER_ACTIVITY]
set signoff_report [input_file DCR_POWER_SIGNOFF 0]
set stem [file rootname [file tail $database]]

# Take the clock pins' activity from the file on a routed database, which
# is the netlist that the workload ran on. Before routing the tree differs
# from that netlist, so its pins are left to propagation from the clock
# ports and the gate enables.
set clock_activity [expr {$spef ne "" ? "file" : "propagated"}]
if {[info exists ::env(DCR_POWER_CLOCK_ACTIVITY)] && $::env(DCR_POWER_CLOCK_ACTIVITY) ne ""} {
  set clock_activity $::env(DCR_POWER_CLOCK_ACTIVITY)
}
if {$clock_activity ni {file propagated}} {
  error "power: DCR_POWER_CLOCK_ACTIVITY must be file or propagated, not $clock_activity"
}

# Read the typical views and the database
set corners typ
read_views
read_db $database
set block [ord::get_db_block]
progress "read $database"

# Read the parasitics, extracted or estimated as the tree stage does
set ::clock_tree_built 1
if {$spef ne ""} {
  read_spef $spef
  read_constraints
  set parasitics "extracted, [file tail $spef]"
} else {
  read_constraints
  source $rc_script
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
progress "parasitics: $parasitics"

# Walk the clock trees from the ports through buffers, delay cells and
# clock gates. A cell's level counts the tree cells above it, and the
# delay cells are the pads that the tree stage adds by name.
set tree_master {^sg13g2_(buf_|inv_|dlygate|slgcp|lgcp)}
set delay_name {^(clk_pad_|clk_direct_|clk_even_sram_|clk_delay_|clk_lead_|delaybuf_)}
set clock_nets {}
set tree {}
set sink_gated {}
foreach port {clk clk_reg} {
  set queue [list [list [[$block findBTerm $port] getNet] 0 ungated]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net level gating
    if {[dict exists $clock_nets [$net getName]]} {
      continue
    }
    dict set clock_nets [$net getName] $gating
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp $tree_master $master]} {
        dict set sink_gated [$inst getName] $gating
        continue
      }
      if {[string match *lgcp* $master]} {
        set kind gates
      } elseif {[regexp $delay_name [$inst getName]]} {
        set kind "delay cells"
      } else {
        set kind buffers
      }
      dict set tree [$inst getName] [format "clock %s L%02d %s" $port $level $kind]
      set below [expr {$kind eq "gates" ? "gated" : $gating}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$level + 1}] $below]
        }
      }
    }
  }
}
progress "[dict size $tree] tree cells on [dict size $clock_nets] clock nets"

# Annotate the workload's activity
namespace eval ::so {}
source $activity_file
set pin_count 0
set annotated 0
set cleared 0
foreach pin [get_pins -hierarchical *] {
  incr pin_count
  if {![info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} {
    continue
  }
  incr annotated
  if {$clock_activity eq "file"} {
    continue
  }
  set owner [sta::sta_to_db_inst [$pin instance]]
  if {$owner eq "NULL" || (![dict exists $tree [$owner getName]] && ![dict exists $sink_gated [$owner getName]])} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
    sta::unset_power_pin_activity $pin
    incr cleared
  }
}
progress [format "activity for %d of %d pins (%.1f%%), %d on clock nets left to propagation" \
  $annotated $pin_count [expr {100.0 * $annotated / $pin_count}] $cleared]

# Stop on an activity file of another netlist. A database with a few
# cells that the workload's netlist lacks, such as newer repair buffers,
# still passes.
if {$annotated < 0.8 * $pin_count} {
  error "power: $activity_file annotates under 80% of the pins of $database"
}

# Give every combinational cell the unit of the nearest register, SRAM,
# gate or output port that it feeds. After flattening only the registers
# keep their unit's name.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(spare|[ug]_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*)(?:[\[.]|_\d+_)} $name -> head]} {
    return [expr {[string match spare* $head] ? "spare" : $head}]
  }
  return ""
}
set unit {}
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $tree $name] && ![string match *gates [dict get $tree $name]]} {
    continue
  }
  set master [$inst getMaster]
  set head [unit_of $name]
  if {$head eq "" && [$master isSequential] && ![string match _* $name]} {
    set head top
  }
  if {$head ne ""} {
    dict set unit $name $head
    lappend queue $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$bterm getNet] getITerms] {
    set name [[$driver getInst] getName]
    if {[$driver isOutputSignal] && ![dict exists $unit $name] && ![dict exists $tree $name]} {
      dict set unit $name top
      lappend queue [$driver getInst]
    }
  }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set head [dict get $unit [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      set name [$source getName]
      if {[$driver isOutputSignal] && ![dict exists $unit $name] && ![dict exists $tree $name]} {
        dict set unit $name $head
        lappend queue $source
      }
    }
  }
}
progress "units for [dict size $unit] cells"

# Add a cell's power in W to a group's column
proc add_power {group column value} {
  if {![dict exists $::power $group $column]} {
    dict set ::power $group $column 0.0
  }
  dict set ::power $group $column [expr {[dict get $::power $group $column] + $value}]
}

# Sum the power of each cell into its group. A tree cell's switching is
# that of the clock net it drives, which goes to the clock wire row.
set scene [sta::cmd_scene]
set srams {}
dict for {key inst} [sram_instances] {
  dict set srams [$inst getName] "SRAM $key"
}
set power {"clock wire" {internal 0.0 switching 0.0 leakage 0.0}}
set counts {"clock wire" 0}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  if {[dict exists $tree $name]} {
    set group [dict get $tree $name]
    add_power "clock wire" switching $switching
    set switching 0.0
  } elseif {[dict exists $srams $name]} {
    set group [dict get $srams $name]
  } elseif {[[$db_inst getMaster] isSequential]} {
    set head [expr {[dict exists $unit $name] ? [dict get $unit $name] : "top"}]
    set gating [expr {[dict exists $sink_gated $name] ? [dict get $sink_gated $name] : "unclocked"}]
    set group "registers $head $gating"
    lappend registers $inst $group
  } elseif {[dict exists $unit $name]} {
    set group "logic [dict get $unit $name]"
  } else {
    set group "other cells"
    if {[[$db_inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      set group "fill and antenna cells"
    }
  }
  dict incr counts $group
  add_power $group internal $internal
  add_power $group switching $switching
  add_power $group leakage $leakage
}
progress "power of [sta::network_leaf_instance_count] cells"

# Find the registers' clock pin power. Every other pin of a register is
# set to no transitions at its own duty, so that only the clock pin's
# internal power is left. The duties are all read before the first change,
# because each change makes the timer propagate the activities again.
set quiet {}
foreach {inst group} $registers {
  foreach pin [get_pins -of_objects $inst] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [get_property $pin direction] ni {input output}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
      lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0.0 $duty
}
foreach {inst group} $registers {
  add_power $group clock_pin [lindex [sta::instance_power $inst $scene] 0]
}
progress "clock pin power of [expr {[llength $registers] / 2}] registers"

# Sort the groups into sections
set sections {
  "clock network" {{clock *}}
  registers {{registers *}}
  logic {{logic *}}
  SRAMs {{SRAM *}}
  other {*}
}
set placed {}
foreach {title patterns} $sections {
  set members {}
  foreach pattern $patterns {
    foreach group [lsort [dict keys $power $pattern]] {
      if {![dict exists $placed $group]} {
        dict set placed $group 1
        lappend members $group
      }
    }
  }
  dict set section_rows $title $members
}

# Print one row in mW
proc row {label cells values {clock_pin ""}} {
  lassign $values internal switching leakage
  return [format "%-36s %6s %9.3f %9.3f %9.3f %9.3f %9s" $label $cells \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    [expr {1e3 * ($internal + $switching + $leakage)}] $clock_pin]
}

# Build the table
set rule [string repeat - 96]
set lines [list [format "%-36s %6s %9s %9s %9s %9s %9s" group cells internal switching leakage total "clock pin"] $rule]
set total {0.0 0.0 0.0}
dict for {title members} $section_rows {
  if {[llength $members] == 0} {
    continue
  }
  set subtotal {0.0 0.0 0.0}
  set cells 0
  foreach group $members {
    set values [lmap column {internal switching leakage} {dict get $power $group $column}]
    set clock_pin ""
    if {[dict exists $power $group clock_pin]} {
      set clock_pin [format %.3f [expr {1e3 * [dict get $power $group clock_pin]}]]
    }
    lappend lines [row $group [dict get $counts $group] $values $clock_pin]
    set subtotal [lmap sum $subtotal value $values {expr {$sum + $value}}]
    incr cells [dict get $counts $group]
  }
  lappend lines [row "  $title" $cells $subtotal] ""
  set total [lmap sum $total value $subtotal {expr {$sum + $value}}]
}
lassign $total internal switching leakage
set total_mw [expr {1e3 * ($internal + $switching + $leakage)}]
lappend lines $rule [format "%-36s %6s %9s %9s %9.3f" "leakage, all groups" "" "" "" [expr {1e3 * $leakage}]]
lappend lines [row total [sta::network_leaf_instance_count] $total]

# Stop on a total that the timer could not find
if {![string is double -strict $total_mw] || !($total_mw > 0.0 && $total_mw < 1e6)} {
  error "power: the total power of $database could not be computed ($total_mw mW)"
}

# Compare with sign-off's figure. On the extracted layout with the
# workload's own clock activity the two must agree within 3%. A placed
# database only shows how far its estimate lies from the routed figure.
if {$signoff_report ne ""} {
  set channel [open $signoff_report]
  set report [read $channel]
  close $channel
  if {![regexp {"power_mw": ([-0-9.eE+]+)} $report -> signoff_mw]} {
    error "power: $signoff_report holds no power_mw figure"
  }
  set difference [expr {100.0 * ($total_mw - $signoff_mw) / $signoff_mw}]
  lappend lines [format "%-36s %6s %9s %9s %9s %9.3f" "sign-off figure" "" "" "" "" $signoff_mw]
  lappend lines [format "%-36s %6s %9s %9s %9s %8.2f%%" "difference from sign-off" "" "" "" "" $difference]
} else {
  lappend lines "no sign-off figure given"
}
set clock_source [dict get {file "clock pins as annotated" propagated "clock pins propagated from the ports and gates"} $clock_activity]
lappend lines "" \
  "clock wire: switching power of the clock nets, which the tree rows leave out" \
  "clock pin: the registers' internal power drawn at their clock pins" \
  "" "database $database" "parasitics $parasitics" "activity $activity_file, $clock_source"

# Write and print the table
file mkdir $report_dir
set table_file $report_dir/power_$stem.txt
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts $line
}
progress "wrote $table_file"

if {$signoff_report ne "" && $spef ne "" && $clock_activity eq "file" && abs($difference) > 3.0} {
  error [format "power: total %.3f mW is %.2f%% from sign-off's %.3f mW, over 3%%" $total_mw $difference $signoff_mw]
}
progress [format "total %.3f mW" $total_mw]
