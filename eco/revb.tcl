# Revision B metal ECO

source [file join [file dirname [info script]] .. flow dcr setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl
source $flow_root/lib/extract.tcl

set revb_dir [expr {[info exists ::env(DCR_REVB_BUILD)] ? $::env(DCR_REVB_BUILD) : "$project_root/build/revb/dcr"}]
set revb_report_dir $revb_dir/reports
file mkdir $revb_report_dir

# The specification allows each change at most 30 gates of spare cells
set spare_limit 30
set spare_cell_pattern {^spare_\d+_(gate|flop)_\d+$}
set spare_tie_pattern {^spare_\d+_(low|high)_tie_\d+$}
set eco_route_iterations 64

# Return the driver or the loads of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find exactly one net or cell by its name pattern
proc find_one {kind pattern} {
  set found {}
  set objects [expr {$kind eq "net" ? [$::block getNets] : [$::block getInsts]}]
  foreach object $objects {
    if {[string match $pattern [$object getName]]} {
      lappend found $object
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] ${kind}s match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Tell a net driven by logic from one driven by a tie cell
proc tied_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc logic_net {net} {
  return [expr {[net_driver $net] ne "NULL" && ![tied_net $net]}]
}

proc spare_tie_net {net} {
  set driver [net_driver $net]
  return [expr {$driver ne "NULL" && [regexp $::spare_tie_pattern [[$driver getInst] getName]]}]
}

# Tell whether a net feeds only scan data pins, directly or through hold buffers
proc scan_only {net} {
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set output [$inst findITerm X]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || $output eq "NULL" ||
        [$output getNet] eq "NULL" || ![scan_only [$output getNet]]} {
      return 0
    }
  }
  return 1
}

# Follow a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# A spare is free while its own inputs sit on the spare ties and its
# output drives nothing or only the scan chain. A flop must also hang on a
# leaf of the clk tree that design registers share.
proc spare_free {inst} {
  set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin in {CLK SCE SCD}} {
        continue
      }
      if {$net eq "NULL" || ![spare_tie_net $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![scan_only $net]} {
      return 0
    }
  }
  if {$flop} {
    set clock [$inst findITerm CLK]
    if {[clock_port $clock] ne "clk"} {
      return 0
    }
    set design_sinks 0
    foreach load [net_loads [$clock getNet]] {
      if {![regexp $::spare_cell_pattern [[$load getInst] getName]]} {
        incr design_sinks
      }
    }
    return [expr {$design_sinks > 0}]
  }
  return 1
}

# Return the centre of a cell in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the mean centre of the cells on a list of pins
proc pin_centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Take the free spare of a master nearest to a point
proc take_spare {master_name point} {
  lassign $point x y
  set best NULL
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || ![regexp $::spare_cell_pattern [$inst getName]] ||
        [dict exists $::spares_used [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $master_name spare left"
  }
  set distance_um [expr {$best_distance / $::dbu}]
  dict set ::spares_used [$best getName] [list $master_name $distance_um]
  puts [format "eco: spare %s (%s) taken, %.1f um from its loads" [$best getName] $master_name $distance_um]
  return $best
}

# Hand a taken spare's connections to the free spare of its master nearest
# to a point, and put the first spare on the second one's ties
proc swap_spare {old point} {
  set new [take_spare [[$old getMaster] getName] $point]
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set other [$new findITerm [[$iterm getMTerm] getName]]
    set old_net [$iterm getNet]
    set new_net [$other getNet]
    if {$old_net ne "NULL"} {
      reconnect $other $old_net
    } elseif {$new_net ne "NULL"} {
      release $other
    }
    if {$new_net ne "NULL"} {
      reconnect $iterm $new_net
    } elseif {$old_net ne "NULL"} {
      release $iterm
    }
  }
  dict unset ::spares_used [$old getName]
  puts "eco: spare [$old getName] given up for [$new getName]"
}

# Leave a pin of a spare without a net
proc release {iterm} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  mark_touched [$iterm getNet]
  $iterm disconnect
  $inst setDoNotTouch $held
}

# Keep a net for rerouting
proc mark_touched {net} {
  dict set ::touched_nets [$net getName] $net
}

# Move a pin onto another net. Both nets lose their wires and are routed
# again. Spares are dont_touch, which the database also applies to their
# pins, so the mark is lifted for the move and set again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    mark_touched $old
  }
  $iterm connect $net
  mark_touched $net
  $inst setDoNotTouch $held
}

# Move every load of one net to another
proc move_loads {from to} {
  set loads [net_loads $from]
  if {[llength $loads] == 0} {
    error "eco: [$from getName] has no loads to move, so the change may be in place already"
  }
  foreach iterm $loads {
    reconnect $iterm $to
  }
  puts "eco: [llength $loads] loads moved from [$from getName] to [$to getName]"
}

# Create a net for a new connection
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already, so the change may be in place already"
  }
  set net [odb::dbNet_create $::block $name]
  mark_touched $net
  return $net
}

# Open the input database and start incremental routing. The router
# watches every connection made from here on.
proc eco_open {change} {
  set input [expr {[info exists ::env(DCR_ECO_INPUT)] ? $::env(DCR_ECO_INPUT) : "$::build_dir/final.odb"}]
  if {![file exists $input]} {
    error "eco: no database $input"
  }
  puts "eco: $change on $input"
  read_views
  read_db $input
  set_thread_count $::threads
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::spares_used {}
  set ::touched_nets {}
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
  foreach {layer adjustment} $::route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Route the touched nets, check the result and write the database
proc eco_finish {change} {
  set spare_count [dict size $::spares_used]
  if {$spare_count > $::spare_limit} {
    error "eco: $change takes $spare_count spare cells, over the limit of $::spare_limit"
  }

  # Drop the old wires of every touched net and route them again
  foreach net [dict values $::touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::revb_report_dir/${change}_congestion.rpt

  set drc_report $::revb_report_dir/${change}_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $::eco_route_iterations -verbose 1

  # Count the router's markers. A missing report means the router did not finish.
  if {![file exists $drc_report]} {
    error "eco: the router wrote no marker report $drc_report"
  }
  set channel [open $drc_report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  set problems {}
  if {$markers > 0} {
    lappend problems "$markers router markers left (see $drc_report)"
  }

  # The router also moves wires of nets that the change did not touch, and
  # a moved wire can break an antenna rule that revision A met: in run
  # release-1.4.1 it took peak_rd_addr[7] up to Metal5 beside the flag's
  # nets, which left a Metal4 ratio of 339 against 200 at a gate. A diode
  # would add a cell, and the global route's jumpers need a global route
  # that a routed block no longer has (repair_antennas then reads the
  # detailed wires and adds only diodes). Each such net therefore loses its
  # wire and is routed again below Metal5, as revision A routed it, up to
  # two rounds. A spare taken far from its input net's driver can hang on a
  # long Metal3 run that meets the driver only on Metal4, which breaks the
  # rule at the spare's small gate, so such a spare gives way first.
  for {set round 0} {$round < 2} {incr round} {
    set violators [antenna_nets $::revb_report_dir/${change}_antennas_$round.txt]
    if {[llength $violators] == 0} {
      break
    }
    puts "eco: [llength $violators] nets break an antenna rule after routing: [join $violators {, }]"
    set_routing_layers -signal Metal2-Metal4 -clock $::clock_layers
    global_route -start_incremental

    # Hand a spare that breaks the rule to the spare nearest its input's driver
    foreach pin $::antenna_pins {
      lassign [split $pin /] name terminal
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || ![dict exists $::spares_used $name]} {
        continue
      }
      set driver [net_driver [[$inst findITerm $terminal] getNet]]
      if {$driver ne "NULL"} {
        swap_spare $inst [centre [$driver getInst]]
      }
    }
    set rerouted [lsort -unique [concat $violators [dict keys $::touched_nets]]]
    foreach name $rerouted {
      set net [$::block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::revb_report_dir/${change}_antenna_congestion.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $::eco_route_iterations -verbose 1
    set_routing_layers -signal $::routing_layers -clock $::clock_layers
    if {![file exists $drc_report]} {
      error "eco: the router wrote no marker report $drc_report"
    }
    set channel [open $drc_report]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
    set problems [expr {$markers > 0 ? [list "$markers router markers left (see $drc_report)"] : {}}]
  }
  foreach name [antenna_nets $::revb_report_dir/${change}_antennas.txt] {
    lappend problems "$name breaks an antenna rule"
  }

  # Check that each touched net with a load is routed. Antennas on any net
  # were checked above.
  set rerouted {}
  foreach net [dict values $::touched_nets] {
    set name [$net getName]
    if {[llength [net_loads $net]] == 0} {
      continue
    }
    lappend rerouted $name
    if {[$net getWire] eq "NULL"} {
      lappend problems "$name has no wire after routing"
    }
  }

  # Write the report
  set channel [open $::revb_report_dir/$change.txt w]
  puts $channel "change $change"
  dict for {name entry} $::spares_used {
    lassign $entry master distance
    puts $channel [format "spare     %-28s %-18s %6.1f um" $name $master $distance]
  }
  puts $channel "spares used              $spare_count (limit $::spare_limit)"
  foreach name [lsort $rerouted] {
    puts $channel "rerouted  $name"
  }
  foreach name [lsort [dict keys $::touched_nets]] {
    if {$name ni $rerouted} {
      puts $channel "emptied   $name"
    }
  }
  puts $channel "nets rerouted            [llength $rerouted]"
  puts $channel "router markers           $markers"
  foreach problem $problems {
    puts $channel "problem   $problem"
  }
  close $channel
  puts "eco: $change used $spare_count spare cells and rerouted [llength $rerouted] nets, $markers router markers left"

  if {[llength $problems] > 0} {
    error "eco: $change failed: [join $problems {, }]"
  }
  write_db $::revb_dir/$change.odb
  puts "eco: wrote $::revb_dir/$change.odb"
}

# The change scripts stop here and keep the procedures
if {[info exists ::revb_library]} {
  return
}

# Apply the selected changes in order, each in a session of its own
set changes [expr {[info exists ::env(DCR_REVB_CHANGES)] ? $::env(DCR_REVB_CHANGES) : "strong_pair overflow_flag"}]
set input $build_dir/final.odb
foreach change $changes {
  if {$change ni {strong_pair overflow_flag}} {
    error "revb: unknown change $change"
  }
  set ::env(DCR_ECO_INPUT) $input
  exec openroad -no_init -exit -threads $threads $project_root/eco/$change.tcl >@ stdout 2>@ stderr
  set input $revb_dir/$change.odb
}
puts "revb: applied [join $changes { and }]"

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
read_views
read_db $input
set_thread_count $threads
write_db $revb_dir/final.odb
write_def $revb_dir/final.def
write_verilog $revb_dir/final.v
puts "revb: wrote final.odb, final.def and final.v"

# Stream the GDS
exec klayout -zz -r $flow_root/lib/stream.py -rd design=$design \
  -rd def_file=$revb_dir/final.def -rd gds_file=$revb_dir/final.gds >@ stdout 2>@ stderr

# Extract each corner and time the result
extract_corners $revb_dir/final
set ::clock_tree_built 1
source $rc_script
read_constraints
foreach corner $corners {
  read_spef -corner $corner $revb_dir/final_$corner.spef
}
set timing_file $revb_report_dir/final_timing.txt
report_worst_slack -max -digits 3 > $timing_file
report_worst_slack -min -digits 3 >> $timing_file
report_tns -digits 3 >> $timing_file
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $timing_file
report_checks -path_delay min -group_path_count 10 -digits 3 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
puts "revb: extracted, worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"
