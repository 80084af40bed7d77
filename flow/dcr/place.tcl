# dcr global placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/ties.tcl

open_stage 2_4_pdn
set_thread_count $threads

# Keep repair and placement off the cells that must not appear
set_dont_use $dont_use

# Set the layers for the congestion estimate
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Leave the tied pins open while the cells spread. A tie net would pull
# its loads together, and the few that synthesis made span the die.
set tie_low_loads [release_ties {*}$tie_low]
set tie_high_loads [release_ties {*}$tie_high]
puts "place: [llength $tie_low_loads] tie-low and [llength $tie_high_loads] tie-high pins left open for spreading"

# Spread the cells, steered by timing and congestion. The target density
# stays above the cells' share of the free rows, or the placer cannot fit them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [placed_area]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set density [expr {max($place_density, $cell_area / $row_area + $place_density_margin)}]
puts "place: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density [format %.2f $density]"
set timing_option [expr {$timing_driven ? "-timing_driven" : ""}]

# Hold a cell at a point in microns while the rest spreads
set held {}
proc hold_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::held $inst
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# Seed the line-buffer data path. Left to itself, the placer pulls the SRAM
# output registers towards their loads, and the row rotation and the window
# into the lower channel, whose east mouth then carries three times the nets
# that it can route.
set srams [sram_instances]

# Hold each line SRAM's output registers at its data-out pins
foreach key {line0 line1 line2 line3} {
  set sram [dict get $srams $key]
  set box [$sram getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y > $centre} {
      set y [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo + 2.0}]
    } else {
      set y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 2.0 * $row_height}]
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_register [$load getInst]]} {
        hold_at [$load getInst] [ord::dbu_to_microns $x] $y
      }
    }
  }
}
puts "place: [llength $held] SRAM output registers held at their pins"

# Hold the row rotation and the window's first registers east of the
# stack, between the two channel mouths, one point for each row bit
# during global placement. After it, the rotation's logic cells move to a
# point of their own bit (below), and the registers stay.
set count [llength $held]
set east_x [expr {[ord::dbu_to_microns [[[dict get $srams line1] getBBox] xMax]] + $macro_halo + 10.0}]
set south_y [ord::dbu_to_microns [[[dict get $srams line1] getBBox] yMin]]
set north_y [ord::dbu_to_microns [[[dict get $srams line2] getBBox] yMax]]
set row_nets {}
foreach net [get_nets rows_data*] {
  lappend row_nets [list [get_full_name $net] [sta::sta_to_db_net $net]]
}
set row_nets [lsort -dictionary -index 0 $row_nets]
set rows_per_column [expr {([llength $row_nets] + 1) / 2}]
set rotation_columns 4
set rotation_pitch 35.0
set bits [expr {[llength $row_nets] / 5}]
if {[llength $row_nets] != 5 * $bits || $bits % $rotation_columns != 0} {
  error "place: [llength $row_nets] row nets, not five rows of a multiple of $rotation_columns bits"
}
set slots [expr {5 * $bits / $rotation_columns}]
set rotation_points {}
set index 0
foreach row $row_nets {
  set net [lindex $row 1]
  set x [expr {$east_x + ($index / $rows_per_column) * 60.0}]
  set y [expr {$south_y + ($index % $rows_per_column + 0.5) * ($north_y - $south_y) / $rows_per_column}]
  if {![regexp {\[([0-9]+)\]$} [lindex $row 0] -> bit_index] || $bit_index != $index} {
    error "place: row net [lindex $row 0] out of order"
  }
  set bit [expr {$index % $bits}]
  set line [expr {$index / $bits}]
  set slot [expr {5 * ($bit / $rotation_columns) + $line}]
  set point [list [expr {$east_x + ($bit % $rotation_columns) * $rotation_pitch}] \
                 [expr {$south_y + ($slot + 0.5) * ($north_y - $south_y) / $slots}]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_register [$load getInst]]} {
      hold_at [$load getInst] [expr {$x + 30.0}] $y
    }
  }
  set cone [list [[$net getFirstOutput] getInst]]
  while {[llength $cone] > 0} {
    set inst [lindex $cone 0]
    set cone [lrange $cone 1 end]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    hold_at $inst $x $y
    if {[is_register $inst]} {
      continue
    }
    lappend rotation_points $inst $point
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$input getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && ![is_register [$driver getInst]]} {
        lappend cone [$driver getInst]
      }
    }
  }
  incr index
}
puts "place: [expr {[llength $held] - $count}] cells of the row rotation and window held east of the stack"

# Hold the pixel unit's pin registers and the ready register at their
# pins, one site row inside the core's west edge
set count [llength $held]
set core [[ord::get_db_block] getCoreArea]
set pin_x [expr {[ord::dbu_to_microns [$core xMin]] + 5.0}]
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]]} {
    continue
  }
  set y [ord::dbu_to_microns [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_register [$iterm getInst]] && [$iterm getSigType] eq "SIGNAL" && [[$iterm getInst] getPlacementStatus] ne "FIRM"} {
      hold_at [$iterm getInst] $pin_x $y
    }
  }
}
puts "place: [expr {[llength $held] - $count}] pixel pin registers held at their pins"

# Return the registers that reach the data inputs of a cell through logic,
# nearest first
proc source_registers {start} {
  set found {}
  set cone [list $start]
  set seen {}
  while {[llength $cone] > 0} {
    set inst [lindex $cone 0]
    set cone [lrange $cone 1 end]
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL" ||
          ([is_register $inst] && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      set driver [$input getFirstOutput]
      if {$driver eq "NULL" || [dict exists $seen [[$driver getInst] getName]]} {
        continue
      }
      set source [$driver getInst]
      dict set seen [$source getName] 1
      if {[is_register $source]} {
        lappend found $source
      } elseif {![[$source getMaster] isBlock]} {
        lappend cone $source
      }
    }
  }
  return $found
}

# Hold the registers that feed the ready register beside it, so that the
# logic between them gathers at the pins. The FIFO level and the list
# ownership come from registers of other units, which feed little else.
set count [llength $held]
set ready_pin [$block findBTerm pix_ready]
set ready_y [ord::dbu_to_microns [expr {([[$ready_pin getBBox] yMin] + [[$ready_pin getBBox] yMax]) / 2}]]
foreach source [source_registers [[[$ready_pin getNet] getFirstOutput] getInst]] {
  if {[$source getPlacementStatus] ne "FIRM"} {
    hold_at $source [expr {$pin_x + 10.0}] [expr {$ready_y + ([llength $held] - $count) * $row_height}]
  }
}
puts "place: [expr {[llength $held] - $count}] registers that feed the ready register held beside it"

# Hold each line channel's input registers between the channel's two pin
# rows, at the mean of the pins they drive
set count [llength $held]
foreach {lower upper} {line0 line1 line2 line3} {
  set lower_box [[dict get $srams $lower] getBBox]
  set upper_box [[dict get $srams $upper] getBBox]
  set channel_y [ord::dbu_to_microns [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]]
  set drivers {}
  foreach key [list $lower $upper] {
    foreach iterm [[dict get $srams $key] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_register [$driver getInst]]} {
        dict set drivers [$driver getInst] $net
      }
    }
  }
  dict set channel_rows $lower $channel_y
  dict for {inst net} $drivers {
    dict lappend channel_registers $lower $inst
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set sum_x 0.0
    set pins 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        incr pins
      }
    }
    hold_at $inst [ord::dbu_to_microns [expr {round($sum_x / $pins)}]] $channel_y
  }
}
puts "place: [expr {[llength $held] - $count}] line channel input registers held in their channels"

# Hold the registers that feed the input registers of one channel alone,
# the channel's own counters, beside the registers they feed. Their other
# inputs are the beat and its flags from the corridor, so the placer can
# otherwise leave one channel's counters in the other channel, and their
# nets then run round the stack.
set count [llength $held]
set feeds {}
dict for {key registers} $channel_registers {
  foreach register $registers {
    set x [ord::dbu_to_microns [lindex [$register getLocation] 0]]
    foreach source [source_registers $register] {
      if {[$source getPlacementStatus] ne "FIRM"} {
        dict lappend feeds [$source getName] [list $key $x]
      }
    }
  }
}
dict for {name uses} $feeds {
  set keys [lsort -unique [lmap use $uses {lindex $use 0}]]
  if {[llength $keys] != 1} {
    continue
  }
  set sum_x 0.0
  foreach use $uses {
    set sum_x [expr {$sum_x + [lindex $use 1]}]
  }
  hold_at [$block findInst $name] [expr {$sum_x / [llength $uses]}] [dict get $channel_rows [lindex $keys 0]]
}
puts "place: [expr {[llength $held] - $count}] registers that feed one line channel alone held in it"

global_placement -density $density -routability_driven {*}$timing_option
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "place: global placement done"

# Spread the row rotation's logic. Bit b of every row moves to column
# b mod 4 east of the stack, 35 um apart, and the bits of a column stand in
# order up the gap, a slot for each row and one for the current line. The
# first level of the rotation is shared by the rows of a bit, so each
# column takes a quarter of the 128 SRAM output nets. Held in one column
# at the stack's edge, it made every SRAM output net turn north or south
# in the same 30 um strip, and release 1.4's global route took 13 of them
# round that strip. The move comes after global placement, because the
# held points steer the placement of the whole die: moved during it, the
# registers of the whole die moved too, and the clock tree built on them
# came out with 457 delay cells.
foreach {inst point} $rotation_points {
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
puts "place: [expr {[llength $rotation_points] / 2}] logic cells of the row rotation spread over $rotation_columns columns"

# Tie the open pins again, each tie cell beside its group of loads
tie_by_place {*}$tie_low $tie_low_loads $tie_fanout $tie_reach tie_low
tie_by_place {*}$tie_high $tie_high_loads $tie_fanout $tie_reach tie_high
global_connect

save_stage 3_1_global
