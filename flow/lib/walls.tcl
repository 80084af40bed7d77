# Macros as walls for wires, and the channel entrances round them

# Find the macros that obstruct every layer of one direction in a range
# such as Metal4-Metal5. The SRAMs obstruct Metal4, so a clock wire can
# cross them only along Metal5. Each outline is taken 1 um in, so that
# pins on a macro edge lie outside. Sets the walls, the core and the
# corners that the procedures below use.
proc find_walls {layer_range halo} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  lassign [split $layer_range -] bottom_layer top_layer
  set directions {}
  for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    dict lappend directions [$layer getDirection] [$layer getName]
  }
  set inset $dbu
  set walls {VERTICAL {} HORIZONTAL {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set obstructed {}
    foreach box [[$inst getMaster] getObstructions] {
      dict set obstructed [[$box getTechLayer] getName] 1
    }
    set box [$inst getBBox]
    dict for {direction layers} $directions {
      set open 0
      foreach layer $layers {
        if {![dict exists $obstructed $layer]} {
          set open 1
        }
      }
      if {!$open} {
        dict lappend walls $direction [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
          [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
      }
    }
  }
  set ::dbu $dbu
  set ::walls $walls
  set ::across_walls [lmap box [dict get $walls HORIZONTAL] {lassign $box x0 y0 x1 y1; list $y0 $x0 $y1 $x1}]
  set ::core [$block getCoreArea]
  set ::edge_gap [expr {round($halo * $dbu)}]

  # The macro corners, offset past the halo, are the channel entrances
  # where a net's buffers can stand
  set offset [expr {round(($halo + 5.0) * $dbu)}]
  set ::corners {}
  foreach box [concat {*}[dict values $walls]] {
    lassign $box x0 y0 x1 y1
    foreach x [list [expr {$x0 - $offset}] [expr {$x1 + $offset}]] {
      foreach y [list [expr {$y0 - $offset}] [expr {$y1 + $offset}]] {
        if {$x > [$::core xMin] && $x < [$::core xMax] && $y > [$::core yMin] && $y < [$::core yMax]} {
          lappend ::corners [list $x $y]
        }
      }
    }
  }
}

# Return the extra length that a vertical wire between two points needs to
# get round the walls. A run of walls that reaches the core edge, less a
# halo, can be passed at its other end only.
proc round_walls {boxes edge_low edge_high x1 y1 x2 y2} {
  set x_low [expr {min($x1, $x2)}]
  set x_high [expr {max($x1, $x2)}]
  set y_low [expr {min($y1, $y2)}]
  set y_high [expr {max($y1, $y2)}]
  set longest 0
  foreach box $boxes {
    lassign $box box_x0 box_y0 box_x1 box_y1
    if {$box_y1 <= $y_low || $box_y0 >= $y_high} {
      continue
    }

    # Join the walls at this height into runs, and find the run that
    # spans the box between the points
    set y [expr {(max($box_y0, $y_low) + min($box_y1, $y_high)) / 2}]
    set spans {}
    foreach other $boxes {
      lassign $other other_x0 other_y0 other_x1 other_y1
      if {$other_y0 < $y && $other_y1 > $y} {
        lappend spans [list $other_x0 $other_x1]
      }
    }
    set run {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      if {[llength $run] > 0 && $start <= [lindex $run 1]} {
        lset run 1 [expr {max([lindex $run 1], $end)}]
      } elseif {[llength $run] > 0 && [lindex $run 0] <= $x_low && [lindex $run 1] >= $x_high} {
        break
      } else {
        set run $span
      }
    }
    if {[llength $run] == 0 || [lindex $run 0] > $x_low || [lindex $run 1] < $x_high} {
      continue
    }

    # Go round the nearer open end
    set around inf
    if {[lindex $run 0] > $edge_low} {
      set around [expr {2.0 * ($x_low - [lindex $run 0])}]
    }
    if {[lindex $run 1] < $edge_high} {
      set around [expr {min($around, 2.0 * ([lindex $run 1] - $x_high))}]
    }
    set longest [expr {max($longest, $around)}]
  }
  return $longest
}

# Return the extra length in database units that a wire between two
# points needs to get round the macros
proc detour {x1 y1 x2 y2} {
  set core $::core
  set vertical [round_walls [dict get $::walls VERTICAL] [expr {[$core xMin] + $::edge_gap}] \
    [expr {[$core xMax] - $::edge_gap}] $x1 $y1 $x2 $y2]
  set horizontal [round_walls $::across_walls [expr {[$core yMin] + $::edge_gap}] \
    [expr {[$core yMax] - $::edge_gap}] $y1 $x1 $y2 $x2]
  return [expr {max($vertical, $horizontal)}]
}

# Return 1 when a point and each of some others, all given as {x y}, can
# be joined within the detour limit
proc clear_with {point others} {
  set limit [expr {$::detour_limit * $::dbu}]
  foreach other $others {
    if {[detour {*}$point {*}$other] > $limit} {
      return 0
    }
  }
  return 1
}

# Return 1 when every two of some points can be joined within the limit
proc clear_of_macros {points} {
  for {set index 1} {$index < [llength $points]} {incr index} {
    if {![clear_with [lindex $points $index] [lrange $points 0 [expr {$index - 1}]]]} {
      return 0
    }
  }
  return 1
}

# Return the loads of a net, each as {iterm x y}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

proc pin_point {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc pin_points {net {skip ""}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $skip} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  return $points
}

# Return the net at the input of a clock net's driver, where that is a buffer
proc buffer_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Split loads, each given as {iterm x y}, into those that a driver at a
# point reaches clear of the macros, nearest first, and the rest
proc reach_from {point loads} {
  lassign $point x y
  set points [list $point]
  set reached {}
  set rest {}
  set sorted [lsort -integer -index 3 [lmap load $loads {
    list {*}$load [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
  }]]
  foreach load $sorted {
    set point [lrange $load 1 2]
    if {[clear_with $point $points]} {
      lappend reached [lrange $load 0 2]
      lappend points $point
    } else {
      lappend rest [lrange $load 0 2]
    }
  }
  return [list $reached $rest]
}

# Return the corner, clear of the other pins of the net that will feed it,
# that reaches the most loads and then gives the shortest path from the
# driver of that net through it, as {corner loads}
proc best_corner {loads others driver} {
  set best {}
  set best_loads {}
  set best_cost inf
  foreach corner $::corners {
    if {![clear_with $corner $others]} {
      continue
    }
    set reached [lindex [reach_from $corner $loads] 0]
    set farthest 0
    foreach load $reached {
      set farthest [expr {max($farthest, abs([lindex $load 1] - [lindex $corner 0]) + abs([lindex $load 2] - [lindex $corner 1]))}]
    }
    set cost [expr {abs([lindex $corner 0] - [lindex $driver 0]) + abs([lindex $corner 1] - [lindex $driver 1]) + $farthest}]
    if {[llength $reached] > [llength $best_loads] || ([llength $reached] == [llength $best_loads] && $cost < $best_cost)} {
      set best $corner
      set best_loads $reached
      set best_cost $cost
    }
  }
  return [list $best $best_loads]
}

# Move a repair buffer that stands across a macro from pins of its own
# nets to the macro corner that reaches the most of its loads clear, where
# its input net stays clear too. A repair places buffers along a straight
# Steiner tree, and one that lands in the wrong channel leaves both of
# its nets routed round the stack. Returns 1 when the buffer moved.
proc move_to_clear {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    return 0
  }
  set point [pin_point [$buffer findITerm X]]
  set feeds [pin_points $input $buffer]
  set loads [net_loads $output]
  if {[clear_with $point [concat $feeds [lmap load $loads {lrange $load 1 2}]]]} {
    return 0
  }
  set reached [lindex [reach_from $point $loads] 0]
  lassign [best_corner $loads $feeds [pin_point [$input getFirstOutput]]] corner corner_loads
  if {[llength $corner] == 0 || [llength $corner_loads] <= [llength $reached]} {
    return 0
  }
  $buffer setLocation {*}$corner
  return 1
}

# Move the buffers added since a set of instance names was taken, each to
# its nets' side of the macros
proc move_new_buffers {before label} {
  set moved 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    incr added
    if {[move_to_clear $inst]} {
      incr moved
      puts [format "%s: %s moved to (%.0f, %.0f), its loads' side of the macros" $label [$inst getName] \
        {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]
    }
  }
  puts "$label: $moved of $added new buffers moved to their nets' side of the macros"
  return $moved
}

# Move loads, each given as {iterm x y}, behind a new buffer at a point in
# database units, fed from the net, and return the buffer
proc split_buffer {net loads point master prefix} {
  set block [ord::get_db_block]
  set name ${prefix}_$::split_count
  incr ::split_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

# Drive the loads that a net has across a macro through buffers at the
# macro corners that reach them clear, each buffer fed from the net's own
# side. Returns the number of buffers added.
proc split_across {net master prefix} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [pin_point $driver]
  lassign [reach_from $source [net_loads $net]] kept across
  set added 0
  while {[llength $across] > 0} {
    set others [concat [list $source] [lmap load $kept {lrange $load 1 2}]]
    lassign [best_corner $across $others $source] corner loads
    if {[llength $corner] == 0 || [llength $loads] == 0} {
      puts "split: no macro corner reaches [llength $across] loads of [$net getName]"
      break
    }
    set buffer [split_buffer $net $loads $corner $master $prefix]
    lappend kept [list [$buffer findITerm A] {*}$corner]
    set rest {}
    foreach load $across {
      if {$load ni $loads} {
        lappend rest $load
      }
    }
    set across $rest
    incr added
  }
  return $added
}
set split_count 0

# Drive the far half of a long net's loads, clear of the macros, through a
# buffer on the way to them: at a corner of the L from the driver to their
# centre, or at the middle of the straight line, whichever stands outside
# the macros, is clear of both ends and halves the length best. The wire,
# not the pins, is the load, so a buffer beside the far loads would not
# help. Returns the number of buffers added.
proc split_far {net master prefix} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [pin_point $driver] x0 y0
  set loads [net_loads $net]
  if {[llength $loads] == 0} {
    return 0
  }
  set farthest 0
  foreach load $loads {
    set farthest [expr {max($farthest, abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0))}]
  }
  set far {}
  foreach load $loads {
    if {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0) > $farthest / 2} {
      lappend far $load
    }
  }
  set sum_x 0
  set sum_y 0
  foreach load $far {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  set x1 [expr {$sum_x / [llength $far]}]
  set y1 [expr {$sum_y / [llength $far]}]
  set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2.0}]
  set best {}
  set best_cost inf
  foreach point [list [list $x1 $y0] [list $x0 $y1] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]] {
    if {[inside_macro $point] || ![clear_with $point [concat [list [list $x0 $y0]] [lmap load $far {lrange $load 1 2}]]]} {
      continue
    }
    set cost [expr {abs(abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0) - $half)}]
    if {$cost < $best_cost} {
      set best $point
      set best_cost $cost
    }
  }
  if {[llength $best] == 0} {
    puts "split: no place on the way to the far loads of [$net getName]"
    return 0
  }
  split_buffer $net $far $best $master $prefix
  return 1
}

# Return 1 when a point lies on a macro or its halo
proc inside_macro {point} {
  lassign $point x y
  set halo $::edge_gap
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 1
    }
  }
  return 0
}

# Return the nets of the pins that a report_check_types listing names over
# their load limit, or over their slew limit at a macro input, each as
# {net load slew}, with the load in pF where one was listed and slew 1
# where a macro input was. The cells'
# own slew limit (2.5 ns at slow) is far above what the tight design limit
# lists, and only the SRAM inputs (0.595 ns) come near theirs.
proc limit_miss_nets {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [utl::redirectStringEnd]
  set nets {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name value]} {
      continue
    }
    if {$section eq ""} {
      error "limit_miss_nets: a pin listed before any section: $line"
    }
    if {[string first / $name] < 0} {
      if {$section eq "slew"} {
        continue
      }
      set term [[ord::get_db_block] findBTerm $name]
      if {$term eq "NULL"} {
        error "limit_miss_nets: no port $name"
      }
      set net [$term getNet]
    } else {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "limit_miss_nets: no pin $name"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$section eq "slew" && ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set net [$iterm getNet]
    }
    if {$net ne "NULL"} {
      set load [expr {$section eq "capacitance" ? $value : 0.0}]
      if {[dict exists $nets [$net getName]]} {
        set load [expr {max($load, [lindex [dict get $nets [$net getName]] 1])}]
      }
      dict set nets [$net getName] [list $net $load [expr {$section eq "slew"}]]
    }
  }
  return [dict values $nets]
}

# Split every net that misses its slew or load limit by a margin and has
# pins across a macro, and every other net over a smaller load margin,
# since the repair leaves both on a routed database. Tight design limits
# make the report list the margin as misses. Loose ones after leave the
# Liberty limits in force again.
proc split_limit_misses {slew_ns cap_pf long_cap_pf master prefix label} {
  set_max_transition $slew_ns [current_design]
  set_max_capacitance $cap_pf [current_design]
  set nets [limit_miss_nets]
  set split 0
  set added 0
  foreach entry $nets {
    lassign $entry net load slew
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![clear_of_macros [pin_points $net]]} {
      set count [split_across $net $master $prefix]
    } elseif {$slew || $load > $long_cap_pf} {
      set count [split_far $net $master $prefix]
    } else {
      continue
    }
    if {$count > 0} {
      incr split
      incr added $count
      puts "$label: [$net getName] split by $count buffers"
    }
  }
  set_max_transition 10.0 [current_design]
  set_max_capacitance 10.0 [current_design]
  puts "$label: [llength $nets] nets over the margin, $split of them across a macro or long split by $added buffers"
  return $added
}
