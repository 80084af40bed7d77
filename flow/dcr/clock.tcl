# dcr clock tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl
source $flow_root/lib/walls.tcl

open_stage $clock_input
set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on the Metal5 trunk layer
set_wire_rc -clock -layer $clock_trunk_layer
estimate_parasitics -placement

# Take the SRAM clock pins off the port net. They get a branch of their own
# after the tree, so that they can be clocked ahead of the registers.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "clock: [llength $sram_pins] SRAM clock pins held out of the tree"

# Take the spare flops off the tree too. Built in, their groups got leaves
# of their own far from any register.
set spare_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop_* [$inst getName]]} {
    lappend spare_pins [$inst findITerm CLK]
    [$inst findITerm CLK] disconnect
  }
}
puts "clock: [llength $spare_pins] spare flops held out of the tree"

# Build both register trees. Leaves take at most 8 sinks, the fanout limit.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size [expr {$clock_cluster_size - 1}] \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -balance_levels -repair_clock_nets -dont_use_dummy_load
puts "clock: trees built"

# Keep the double spacing of the tree's rules on the clock layers alone.
# Below them a clock net has only its pin stacks, which the router tapers
# to the layer's own spacing. A router session that reads the database
# back loses the taper marks and checks those stacks at double spacing,
# which gave 176 markers on route-5's routed database.
set trunk_level [[[$db getTech] findLayer [lindex [split $clock_layers -] 0]] getRoutingLevel]
foreach rule [$block getNonDefaultRules] {
  foreach layer [[$db getTech] getLayers] {
    set level [$layer getRoutingLevel]
    set layer_rule [expr {$level > 0 && $level < $trunk_level ? [$rule getLayerRule $layer] : "NULL"}]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

# Balance against a clock wire RC fitted to the extracted tree. Against
# route-5's sign-off SPEF at slow, the platform's clock RC read register
# arrivals 0.212 ns late with 0.063 ns of spread from path to path, and the
# Metal5 figures 0.193 ns early with 0.032 ns. This RC reads them 0.005 ns
# late with 0.031 ns, so the pads balance what routing will give.
source $rc_script
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance

# Place a new cell at a point in microns. The legalizer finds its row later.
proc add_cell {name master_name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Return the clock nets, those that a port reaches through buffers and
# clock gates
proc clock_nets {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      set name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|slgcp|dlygate)} $name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Cut a list of loads, each given as {iterm x y}, into groups that lie
# within a reach of their first load
proc near_groups {loads reach} {
  set groups {}
  while {[llength $loads] > 0} {
    lassign [lindex $loads 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    lappend groups $group
  }
  return $groups
}

# Move a group of loads, each given as {iterm x y}, behind a new buffer
# at their centre, or at a given point in database units
proc buffer_loads {net group name {point {}}} {
  if {$point eq ""} {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set point [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  set buffer [add_cell $name $::clock_split_buffer [ord::dbu_to_microns [lindex $point 0]] \
    [ord::dbu_to_microns [lindex $point 1]]]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
}

# Split a clock net whose loads pass the fanout limit. Loads are cut by
# position into groups of at most eight, each behind a buffer at its
# centre, and the driver net is split again if it now has too many.
proc split_clock_net {net} {
  set loads [net_loads $net]
  if {[llength $loads] <= $::clock_cluster_size} {
    return 0
  }
  set groups [list $loads]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups end]
    set groups [lrange $groups 0 end-1]
    if {[llength $group] <= $::clock_cluster_size} {
      lappend done $group
      continue
    }
    set xs [lmap load $group {lindex $load 1}]
    set ys [lmap load $group {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set added 0
  foreach group $done {
    buffer_loads $net $group clksplit_$::split_count
    incr ::split_count
    incr added
  }
  return [expr {$added + [split_clock_net $net]}]
}

# Return the nets that a port reaches through buffers alone
proc ungated_nets {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Return 1 when a clock net also feeds further clock buffers or gates
proc feeds_tree {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate|slgcp|lgcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Put a buffer in front of each far group of registers on a leaf net. The
# tree builder left some leaves running 500 um or more to a few registers,
# such as a gated line-buffer branch whose registers sit in two channels,
# and their clock pins broke sign-off's clock slew limit. Nets that feed
# further buffers are left alone, because a stage added there made whole
# subtrees later.
proc split_long_net {net} {
  if {[feeds_tree $net]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach [expr {$::clock_long_reach * $::dbu}]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $reach} {
      lappend far [list $iterm $x $y $distance]
    }
  }
  set added 0
  set far [lsort -real -decreasing -index 3 $far]
  foreach group [near_groups $far [expr {$::clock_long_group * $::dbu}]] {
    buffer_loads $net $group clklong_$::long_count
    incr ::long_count
    incr added
  }
  return $added
}

set long_count 0
set long_added 0
foreach net [clock_nets clk] {
  incr long_added [split_long_net $net]
}
puts "clock: $long_added buffers in front of far load groups"

# Pull the first buffer of each gated branch up to its gate. Left at the
# centre of the branch, it hung up to 300 um of wire on the weak gate cell.
set pulled 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set buffer [[lindex $loads 0] getInst]
  $buffer setLocation [expr {$x + round(8 * $dbu)}] $y
  incr pulled
}
puts "clock: $pulled branch buffers moved beside their gates"

# Split the clock nets that the tree builder left over the fanout limit.
# The root of clk_reg came out with 16 loads.
set split_count 0
foreach port {clk clk_reg} {
  foreach net [clock_nets $port] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set added [split_clock_net $net]
    if {$added > 0} {
      puts "clock: [$net getName] had $loads loads, split behind $added buffers"
    }
  }
}

# Keep the pins of every clock net on one side of each macro. Where two
# pins lie across a macro, the placement estimate runs the wire straight
# over the SRAMs and the router takes it out of one channel and into the
# next. On route-7 one leaf net of 999 um HPWL routed 2,014 um and put its
# registers 0.47 ns late.
find_walls $clock_layers $macro_halo

# Move a buffer whose loads lie across a macro to the corner that reaches
# more of them, where its own input net stays clear. This keeps the
# number of stages, and a branch buffer that the tree builder put in the
# wrong channel ends up at the entrance of its loads' channel.
proc move_driver {net} {
  set above [buffer_input $net]
  if {$above eq "" || [clear_of_macros [pin_points $net]]} {
    return 0
  }
  set buffer [[$net getFirstOutput] getInst]
  set loads [net_loads $net]
  set reached [lindex [reach_from [pin_point [$net getFirstOutput]] $loads] 0]
  lassign [best_corner $loads [pin_points $above $buffer] [pin_point [$above getFirstOutput]]] corner corner_loads
  if {[llength $corner_loads] <= [llength $reached]} {
    return 0
  }
  $buffer setLocation {*}$corner
  puts [format "clock: %s moved to (%.0f, %.0f), where it reaches %d of %d loads clear of the macros" [$buffer getName] \
    [ord::dbu_to_microns [lindex $corner 0]] [ord::dbu_to_microns [lindex $corner 1]] [llength $corner_loads] [llength $loads]]
  return 1
}

# Hang loads, each given as {iterm x y}, on the other net below the same
# input net that has room for the most of them clear of the macros, and
# return those moved
proc hang_on_sibling {net loads} {
  set above [buffer_input $net]
  if {$above eq ""} {
    return {}
  }
  set best_loads {}
  foreach iterm [$above getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set sibling [[$inst findITerm X] getNet]
    if {$sibling eq "NULL" || $sibling eq $net} {
      continue
    }
    set room [expr {$::clock_cluster_size - [llength [net_loads $sibling]]}]
    set points [pin_points $sibling]
    set taken {}
    foreach load [lindex [reach_from [pin_point [$sibling getFirstOutput]] $loads] 0] {
      if {[llength $taken] < $room && [clear_with [lrange $load 1 2] $points]} {
        lappend taken $load
        lappend points [lrange $load 1 2]
      }
    }
    if {[llength $taken] > [llength $best_loads]} {
      set best_loads $taken
      set best_net $sibling
    }
  }
  foreach load $best_loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $best_net
  }
  if {[llength $best_loads] > 0} {
    puts "clock: [llength $best_loads] loads of [$net getName] moved to [$best_net getName]"
  }
  return $best_loads
}

# Drive the loads that a net still has across a macro from another net
# below the same input net, or through buffers at corners. A buffer beside
# the net's driver, on the same input net, keeps the number of stages.
# Where that net is full, the buffer hangs below the net's own driver.
proc enter_channels {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clear_of_macros [pin_points $net]]} {
    return 0
  }
  lassign [reach_from [pin_point [$net getFirstOutput]] [net_loads $net]] kept across
  set moved [hang_on_sibling $net $across]
  set rest {}
  foreach load $across {
    if {$load ni $moved} {
      lappend rest $load
    }
  }
  set across $rest
  set added 0
  while {[llength $across] > 0} {
    set above [buffer_input $net]
    set corner {}
    if {$above ne "" && [llength [net_loads $above]] < $::clock_cluster_size} {
      lassign [best_corner $across [pin_points $above] [pin_point [$above getFirstOutput]]] corner loads
      set feed $above
    }
    if {[llength $corner] == 0 || [llength $loads] == 0} {
      lassign [best_corner $across [concat [list [pin_point $driver]] [lmap load $kept {lrange $load 1 2}]] [pin_point $driver]] corner loads
      set feed $net
    }
    if {[llength $loads] == 0} {
      puts "clock: no macro corner reaches [llength $across] loads of [$net getName]"
      break
    }
    buffer_loads $feed $loads clkentry_$::entry_count $corner
    puts [format "clock: %d loads of %s driven from (%.0f, %.0f) on %s" [llength $loads] [$net getName] \
      [ord::dbu_to_microns [lindex $corner 0]] [ord::dbu_to_microns [lindex $corner 1]] [$feed getName]]
    incr ::entry_count
    incr added
    set rest {}
    foreach load $across {
      if {$load ni $loads} {
        lappend rest $load
      }
    }
    set across $rest
  }
  return $added
}

set moved 0
foreach port {clk clk_reg} {
  foreach net [clock_nets $port] {
    incr moved [move_driver $net]
  }
}
set entry_count 0
foreach port {clk clk_reg} {
  foreach net [clock_nets $port] {
    enter_channels $net
  }
}
puts "clock: $moved buffers moved to channel entrances"
puts "clock: $entry_count buffers at channel entrances"

# Return the gate output or port net above a clock net, through buffers
proc domain_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the nets below a root through buffers alone
proc buffered_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Collect the register arrivals of clk by leaf net
proc register_arrivals {} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves {}
  foreach net [clock_nets clk] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaves [$net getName] [pin_arrival $iterm]
      }
    }
  }
  return $leaves
}

# Put a chain of delay cells in front of one clock input
proc delay_input {iterm count} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  for {set index 0} {$index < $count} {incr index} {
    set name clk_pad_$::pad_count
    incr ::pad_count
    set cell [add_cell $name $::clock_delay_cell [expr {$x - 3.0 * ($index + 1)}] $y]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# Put a chain of delay cells in front of some clock pins
proc delay_pins {pins count prefix {master ""}} {
  if {$master eq ""} {
    set master $::clock_delay_cell
  }
  set net [[lindex $pins 0] getNet]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    set cell [add_cell $name $master [expr {$x + 5.0 * $index}] $y]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    set net $output
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $net
  }
}

# Move each clock gate beside the first buffer of its branch. The walls
# step moves that buffer to a channel entrance, and a gate left behind
# drove up to 360 um of wire from its one-size cell (0.42 ns of slew).
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y) > 30 * $dbu} {
    $inst setLocation [expr {$buffer_x - round(10 * $dbu)}] $buffer_y
    incr gates_moved
  }
}
puts "clock: $gates_moved clock gates moved beside their first buffer"

# Size the tree's buffers by their load. The tree builder put a buf_16 at
# every level, and 1,100 of them, most driving a leaf of seven registers,
# drew most of the clock power. Each now takes the smallest size in the
# list whose load limit its net stays under, at placement parasitics. The
# tree builder's latency chains keep their size: at buf_4 each of their
# stages grew by 0.05 ns, and the insertion with them.
proc size_tree_buffers {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set resized [dict create]
  foreach net [clock_nets clk] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(4|8|16)$} $master] || [string match delaybuf_* [$inst getName]]} {
      continue
    }
    set load [expr {1e15 * [[sta::find_net [$net getName]] capacitance [sta::cmd_scene] max]}]
    foreach {size limit} $::clock_buffer_loads {
      if {$load <= $limit} {
        if {$size ne $master} {
          $inst swapMaster [$::db findMaster $size]
          dict incr resized $size
        }
        break
      }
    }
  }
  dict for {size count} $resized {
    puts "clock: $count tree buffers sized to $size"
  }
}
size_tree_buffers

# Put a buffer in front of each group of tree cells that a tree net
# reaches with a slow edge, or at the corner of the wire to a lone one.
# Routed round the stack, a net of the tree's west half ran 1,260 um to
# six leaf buffers, and its far loads saw 0.58 ns of slew. The stage this
# adds is taken back where the retap below finds the subtree late. The
# gate tree is left alone, since a stage there delays whole gated branches.
set tree_split 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach net [buffered_nets [$block findNet clk_regs]] {
  if {![feeds_tree $net]} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew > $clock_tree_slew} {
      lassign [$iterm getAvgXY] found x y
      lappend far [list $iterm $x $y $slew]
    }
  }
  set far [lsort -real -decreasing -index 3 $far]
  lassign [[driver_of $net] getAvgXY] found driver_x driver_y
  foreach group [near_groups $far [expr {$clock_long_group * $dbu}]] {
    if {[llength $group] > 1} {
      buffer_loads $net $group clktree_$tree_split
      incr tree_split
      continue
    }

    # Repeat the edge to a lone far load at the corner of its wire, on the
    # side clear of the macros
    lassign [lindex $group 0] iterm x y
    if {abs($x - $driver_x) + abs($y - $driver_y) < 2 * $clock_long_group * $dbu} {
      continue
    }
    set corner [list $x $driver_y]
    if {![clear_of_macros [list [list $driver_x $driver_y] $corner [list $x $y]]]} {
      set corner [list $driver_x $y]
    }
    buffer_loads $net $group clktree_$tree_split $corner
    incr tree_split
  }
}
puts "clock: $tree_split buffers in front of far groups on tree nets"

# Return the clock input of a tree cell
proc clock_input {inst} {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Walk the register tree of a port. Fill the parent of each tree cell
# and register, and return the tree cells by level from the port.
proc walk_tree {port} {
  set ::parent [dict create]
  set ::registers {}
  set levels {}
  set nets [list [list [[$::block findBTerm $port] getNet] "" 0]]
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net driver level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|slgcp|lgcp|dlygate)} $master]} {
          dict set ::parent $inst $driver
          dict lappend levels $level $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] $inst [expr {$level + 1}]]
            }
          }
        } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set ::parent $inst $driver
          lappend ::registers $inst
        }
      }
    }
    set nets $next
  }
  return $levels
}

# Gather the earliest and latest register arrival below each tree cell
proc subtree_spans {} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set spans [dict create]
  set all {}
  foreach inst $::registers {
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    lappend all $arrival
    set cell [dict get $::parent $inst]
    while {$cell ne ""} {
      if {[dict exists $spans $cell]} {
        lassign [dict get $spans $cell] low high
        dict set spans $cell [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set spans $cell [list $arrival $arrival]
      }
      set cell [dict get $::parent $cell]
    }
  }
  return [list $spans [lsort -real $all]]
}

proc input_arrival {inst} {
  set iterm [clock_input $inst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Tap late subtrees higher. A subtree whose earliest register is later
# than the window's top is driven from the net above its driver, which
# takes one stage off its registers and leaves the rest of the tree alone.
# The fanout limit caps the loads of that net, and the subtree must lie
# near one of its pins, so that the net grows by a short wire alone.
set window_top 0
set retapped 0
for {set round 0} {$round < $clock_retap_rounds} {incr round} {
  set levels [walk_tree clk]
  lassign [subtree_spans] spans all
  if {$round == 0} {
    set window_top [lindex $all [expr {int($clock_retap_percentile * [llength $all])}]]
  }
  puts [format "clock: retap round %d, window %.3f to %.3f ns, registers %.3f to %.3f ns" $round [expr {$window_top - $clock_balance_window}] $window_top [lindex $all 0] [lindex $all end]]
  set moved {}
  set count 0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      set driver [dict get $::parent $inst]
      if {$driver eq "" || ![dict exists $spans $inst]} {
        continue
      }
      set above [dict get $::parent $driver]
      set skip 0
      foreach cell [list $inst $driver $above] {
        if {[dict exists $moved $cell]} {
          set skip 1
        }
      }
      if {$skip || $above eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [dict get $spans $inst] low high
      if {$low <= $window_top} {
        continue
      }
      set upper [[clock_input $driver] getNet]
      if {[load_count $upper] >= $clock_cluster_size} {
        continue
      }
      lassign [[clock_input $inst] getAvgXY] found x y
      set reach 1e12
      foreach iterm [$upper getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set reach [expr {min($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$reach > $clock_long_group * $dbu} {
        continue
      }
      set gain [expr {[input_arrival $inst] - [input_arrival $driver]}]
      if {$low - $gain < $window_top - $clock_balance_window} {
        continue
      }
      set iterm [clock_input $inst]
      $iterm disconnect
      $iterm connect $upper
      dict set moved $inst 1
      dict set moved $driver 1
      incr count
      puts [format "clock: %s taps %s, its registers %.3f to %.3f ns" [$inst getName] [$upper getName] $low $high]
    }
  }
  incr retapped $count
  if {$count == 0} {
    break
  }
}
puts "clock: $retapped subtrees tapped higher"

# Pad the early subtrees at their roots. Each takes delay cells up to the
# window, as many as its latest register leaves room for.
set pad_count 0
set step $clock_pad_step
walk_tree clk
lassign [subtree_spans] spans all
set window_top [lindex $all [expr {min([llength $all] - 1, int($clock_balance_percentile * [llength $all]))}]]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set levels [walk_tree clk]
  lassign [subtree_spans] spans all
  set window_low [expr {$window_top - $clock_balance_window}]
  puts [format "clock: balance round %d, window %.3f to %.3f ns, registers %.3f to %.3f ns" $round $window_low $window_top [lindex $all 0] [lindex $all end]]
  set padded {}
  set added 0
  foreach level [lsort -integer [dict keys $levels]] {
    foreach inst [dict get $levels $level] {
      if {![dict exists $spans $inst]} {
        continue
      }
      set skip 0
      set cell [dict get $::parent $inst]
      while {$cell ne ""} {
        if {[dict exists $padded $cell]} {
          set skip 1
          break
        }
        set cell [dict get $::parent $cell]
      }
      if {$skip} {
        continue
      }
      lassign [dict get $spans $inst] low high
      if {$low >= $window_low} {
        continue
      }
      set need [expr {int(ceil(($window_low - $low) / $step))}]
      set room [expr {int(floor(($window_top - $high) / $step))}]
      set count [expr {min($need, $room)}]
      if {$count < 1} {
        continue
      }
      delay_input [clock_input $inst] $count
      dict set padded $inst 1
      incr added $count
    }
  }
  puts "clock: $added delay cells added"
  if {$added == 0} {
    break
  }
}

# Pad the registers that sit early on a net with tree cells, in groups
set levels [walk_tree clk]
lassign [subtree_spans] spans all
set window_low [expr {$window_top - $clock_balance_window}]
set direct 0
set by_net {}
foreach inst $::registers {
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$arrival < $window_low} {
    set iterm [$inst findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    dict lappend by_net [[$iterm getNet] getName] [list $iterm $x $y $arrival]
  }
}
dict for {name pins} $by_net {
  foreach group [near_groups $pins [expr {$clock_cluster_diameter * $dbu}]] {
    set low [tcl::mathfunc::min {*}[lmap pin $group {lindex $pin 3}]]
    set count [expr {int(ceil(($window_low - $low) / $step))}]
    delay_pins [lmap pin $group {lindex $pin 0}] $count clk_direct_$direct
    incr direct
    incr pad_count $count
  }
}
lassign [subtree_spans] spans all
puts [format "clock: after the balance, registers %.3f to %.3f ns, %d direct pad groups" [lindex $all 0] [lindex $all end] $direct]

# Hang each spare flop on the nearest design leaf that has room for a
# load, after the balance, so that no delay cell is put in front of spares
# alone. The leaves were built one short of the fanout limit for this. A
# gated leaf counts a 50 um penalty, and the revision B flops take ungated
# leaves only, because the sticky flag they serve must be clocked in every
# cycle. No leaf of spares alone is built, and no leaf behind a delay cell
# is taken, because a small delay cell slows down under the extra loads.
set ungated {}
foreach net [ungated_nets clk] {
  dict set ungated [$net getName] 1
}
set leaves {}
foreach net [clock_nets clk] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $clock_delay_cell} {
    continue
  }
  set points {}
  set registers 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    dict set leaves [$net getName] $points
  }
}
set gate_penalty [expr {50 * $dbu}]
set farthest 0.0
foreach pin $spare_pins {
  set inst [$pin getInst]
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set revision_b [expr {[$block findInst spare_${group}_gate_[llength $spare_gates]] ne "NULL"}]
  lassign [$inst getLocation] x y
  set best {}
  set best_cost inf
  dict for {name points} $leaves {
    set gated [expr {![dict exists $ungated $name]}]
    if {$gated && $revision_b} {
      continue
    }
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > $clock_cluster_size} {
      continue
    }
    foreach {point_x point_y} $points {
      set cost [expr {abs($point_x - $x) + abs($point_y - $y) + $gated * $gate_penalty}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "clock: no leaf has room for [$inst getName]"
  }
  set farthest [expr {max($farthest, $best_distance / double($dbu))}]
  $pin connect $best
}
puts [format "clock: %d spare flops on design leaves, the farthest %.0f um from a pin of its leaf" [llength $spare_pins] $farthest]

# Drive each SRAM from a buffer at the port through a chain of repeaters
# that runs up from the port and then across to the SRAM's clock pins.
# Every chain has the same number of stages, so that only their wire
# lengths set the SRAMs apart.
set port_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_pin xMin]]
set port_y [expr {[ord::dbu_to_microns [$port_pin yMax]] + 20.0}]
set sram_root [add_cell clk_sram_root $clock_root_buffer $port_x $port_y]
[$sram_root findITerm A] connect $clock_net
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
[$sram_root findITerm X] connect $sram_net
set by_sram {}
foreach iterm $sram_pins {
  dict lappend by_sram [[$iterm getInst] getName] $iterm
}
set ends {}
set stages 1
dict for {name pins} $by_sram {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  set outside [expr {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -1 : 1}]
  set x [ord::dbu_to_microns $pin_x]
  set y [expr {[ord::dbu_to_microns $pin_y] + $outside * ($macro_halo + 8.0)}]
  dict set ends $name [list $x $y]
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set stages [expr {max($stages, int(ceil($distance / $clock_sram_spacing)))}]
}
set index 0
dict for {name pins} $by_sram {
  lassign [dict get $ends $name] x y
  set rise [expr {abs($y - $port_y)}]
  set run [expr {abs($x - $port_x)}]
  set net $sram_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {($rise + $run) * $stage / double($stages)}]
    if {$along <= $rise} {
      set stage_x $port_x
      set stage_y [expr {$port_y + ($y > $port_y ? 1 : -1) * $along}]
    } else {
      set stage_x [expr {$port_x + ($x > $port_x ? 1 : -1) * ($along - $rise)}]
      set stage_y $y
    }
    set repeater [add_cell clk_sram_${index}_$stage $clock_sram_buffer $stage_x $stage_y]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block clk_sram_${index}_${stage}_net]
    $net setSigType CLOCK
    [$repeater findITerm X] connect $net
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}
puts "clock: SRAM branch of $index chains, $stages repeaters each"

# Return the mean late arrival at the design registers of clk, and the
# middle, earliest and latest late arrival at the SRAM clock pins, at the
# slow corner
proc clock_latencies {} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set register_sum 0.0
  set register_count 0
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
  set sram_arrivals {}
  foreach iterm $::sram_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend sram_arrivals [get_property $pin arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$sram_arrivals]
  set latest [tcl::mathfunc::max {*}$sram_arrivals]
  return [list [expr {$register_sum / $register_count}] [expr {($earliest + $latest) / 2.0}] $earliest $latest]
}

# Even out the SRAM chains. Their wires run from 0.3 to 2.4 mm, so the
# early ones get delay cells up to a common arrival. Each is a buf_8 at the
# pins, about 0.1 ns there.
for {set round 0} {$round < 2} {incr round} {
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sram_arrivals {}
  dict for {name pins} $by_sram {
    dict set sram_arrivals $name [pin_arrival [lindex $pins 0]]
  }
  set sram_latest [tcl::mathfunc::max {*}[dict values $sram_arrivals]]
  set index 0
  dict for {name pins} $by_sram {
    set arrival [dict get $sram_arrivals $name]
    set count [expr {int(ceil(($sram_latest - $clock_sram_spread - $arrival) / $clock_sram_pad_step))}]
    puts [format "clock: %s at %.3f ns, %d delay cells" $name $arrival [expr {max(0, $count)}]]
    if {$count > 0} {
      delay_pins [dict get $by_sram $name] $count clk_even_sram_${round}_$index $clock_sram_pad_cell
    }
    incr index
  }
}

# Set the SRAM lead, from the register mean to the middle of the SRAM pins'
# spread. The late arrivals carry the 5% derate, so the target is scaled to
# match. One chain of delay cells goes in front of the
# register trunk where the lead is short, or of the SRAM branch where it is
# long, a cell at a time. A cell that takes the lead farther from the
# target than it was is taken out again, which ends the loop one cell
# short of an overshoot.
proc remove_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set target [expr {1.05 * $sram_lead}]
lassign [clock_latencies] register_mean sram_mean
set lead [expr {$register_mean - $sram_mean}]
puts [format "clock: register mean %.3f ns, SRAM middle %.3f ns, lead %.3f ns" $register_mean $sram_mean $lead]
set sram_head $sram_root
set side [expr {$lead < $target ? "register" : "sram"}]
set lead_cells 0
while {abs($target - $lead) >= $sram_lead_tolerance && $lead_cells < $clock_lead_cells} {
  set name clk_lead_${side}_$lead_cells
  if {$side eq "register"} {
    set pins {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm getInst] ne $sram_head && [$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
    delay_pins $pins 1 $name $clock_lead_cell
  } else {
    delay_pins [list [$sram_head findITerm A]] 1 $name $clock_lead_cell
    set sram_head [$block findInst ${name}_0]
  }
  lassign [clock_latencies] register_mean sram_mean
  set last $lead
  set lead [expr {$register_mean - $sram_mean}]
  puts [format "clock: %s ahead of the %s branch, register mean %.3f ns, SRAM middle %.3f ns, lead %.3f ns" ${name}_0 $side $register_mean $sram_mean $lead]
  if {abs($target - $lead) > abs($target - $last)} {
    set cell [$block findInst ${name}_0]
    if {$side eq "sram"} {
      set sram_head [[lindex [lmap iterm [[[$cell findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
    }
    remove_cell $cell
    set lead $last
    puts "clock: ${name}_0 taken out again"
    break
  }
  incr lead_cells
}
lassign [clock_latencies] register_mean sram_mean earliest latest
set lead [expr {$register_mean - $sram_mean}]
set lead_low [expr {$register_mean - $latest}]
set lead_high [expr {$register_mean - $earliest}]
puts [format "clock: SRAM lead %.3f ns for a target of %.3f ns, %.3f to %.3f ns over the pins, %d delay cells" $lead $target $lead_low $lead_high $lead_cells]
if {abs($target - $lead) >= $sram_lead_tolerance} {
  error "clock: SRAM lead [format %.3f $lead] ns missed its target"
}

# Hold every SRAM pin inside the band, scaled by the derate like the target
if {$lead_low < 1.05 * $sram_lead_low || $lead_high > 1.05 * $sram_lead_high} {
  error [format "clock: SRAM leads %.3f to %.3f ns leave the band of %.2f to %.2f ns" $lead_low $lead_high $sram_lead_low $sram_lead_high]
}

# Legalize the new clock cells and put them on the supplies
detailed_placement
global_connect

# Count the clock nets that still have pins across a macro
set crossing 0
foreach port {clk clk_reg} {
  foreach net [clock_nets $port] {
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
    if {![clear_of_macros $points]} {
      incr crossing
      puts "clock: [$net getName] still has pins across a macro"
    }
  }
}
puts "clock: $crossing clock nets with pins across a macro"

# Read the constraints again with the tree in place, so that the port
# budgets count from the mean clock arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
puts "clock: after the tree, worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
puts "clock: after repair, worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

# Legalize the repair cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "clock: placed, worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

save_stage 4_1_clock
