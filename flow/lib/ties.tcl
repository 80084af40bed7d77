# Tie cell sharing

# Take the tie cells that synthesis made off their loads, and return the
# loads as pairs of instance and pin names. Those that the RTL instantiates
# by name feed revision B's rewiring, and those that drive a port are left
# as they are.
proc release_ties {master_name port_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || ![regexp {^_\d+_$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $port_name] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  return $loads
}

# Split points {id x y} into groups of at most fanout whose bounding box
# has a half-perimeter of at most limit. Each group grows from the
# westmost free point by its nearest free neighbours. Returns the ids of
# each group.
proc group_by_place {points limit fanout} {
  set grid {}
  foreach point $points {
    lassign $point id x y
    dict lappend grid "[expr {$x / $limit}] [expr {$y / $limit}]" $point
  }
  set taken {}
  set groups {}
  foreach seed [lsort -integer -index 1 [lsort -integer -index 2 $points]] {
    lassign $seed id x y
    if {[dict exists $taken $id]} {
      continue
    }

    # Gather the free points of the nine grid cells round the seed
    set column [expr {$x / $limit}]
    set line [expr {$y / $limit}]
    set near {}
    foreach step_x {-1 0 1} {
      foreach step_y {-1 0 1} {
        set key "[expr {$column + $step_x}] [expr {$line + $step_y}]"
        if {![dict exists $grid $key]} {
          continue
        }
        foreach point [dict get $grid $key] {
          lassign $point other other_x other_y
          if {![dict exists $taken $other]} {
            lappend near [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $point]
          }
        }
      }
    }

    # Add the nearest while the box stays within the limit
    set members {}
    lassign [list $x $x $y $y] x0 x1 y0 y1
    foreach candidate [lsort -integer -index 0 $near] {
      lassign [lindex $candidate 1] other other_x other_y
      set box [list [expr {min($x0, $other_x)}] [expr {max($x1, $other_x)}] [expr {min($y0, $other_y)}] [expr {max($y1, $other_y)}]]
      if {[lindex $box 1] - [lindex $box 0] + [lindex $box 3] - [lindex $box 2] > $limit} {
        continue
      }
      lassign $box x0 x1 y0 y1
      lappend members $other
      dict set taken $other 1
      if {[llength $members] == $fanout} {
        break
      }
    }
    lappend groups $members
  }
  return $groups
}

# Return the lower-left corner for a tie cell of a master that drives
# pins: the centre of the pins' box, or for an SRAM's pins the first row
# outside the halo, facing the pin row
proc tie_site {master pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x [expr {([lindex $xs 0] + [lindex $xs end] - [$master getWidth]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end] - [$master getHeight]) / 2}]
  set inst [[lindex $pins 0] getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $::macro_halo]
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - [$master getHeight]}]
    }
  }
  return [list $x $y]
}

# Tie the loads again in groups of at most fanout pins, every pin within
# reach um of its tie cell. The pins of one SRAM are grouped along its pin
# row, over a shorter span, because their tie cell stands beyond the halo.
proc tie_by_place {master_name port_name loads fanout reach prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]

  # Sort the pins by SRAM, with every other cell's pins in one set
  set sets {}
  set pins {}
  set index 0
  foreach load $loads {
    lassign $load inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "ties: $inst_name/$pin_name has no place"
    }
    set key [expr {[[$inst getMaster] isBlock] ? $inst_name : ""}]
    dict lappend sets $key [list $index $x $y]
    lappend pins $iterm
    incr index
  }

  # Give each group its own tie cell
  set count 0
  set farthest 0
  dict for {key points} $sets {
    set limit [expr {round(2 * $reach * $dbu)}]
    if {$key ne ""} {
      set limit [expr {$limit - 2 * [ord::microns_to_dbu [expr {$::macro_halo + $::row_height}]]}]
    }
    foreach members [group_by_place $points $limit $fanout] {
      set group {}
      foreach member $members {
        lappend group [lindex $pins $member]
      }
      set tie [odb::dbInst_create $block $master ${prefix}_$count]
      $tie setLocation {*}[tie_site $master $group]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      set output [$tie findITerm $port_name]
      $output connect $net
      lassign [$output getAvgXY] found output_x output_y
      foreach pin $group {
        $pin connect $net
        lassign [$pin getAvgXY] found x y
        set farthest [expr {max($farthest, abs($x - $output_x) + abs($y - $output_y))}]
      }
      incr count
    }
  }
  puts [format "ties: %d pins on %d %s cells, farthest pin %.1f um from its tie" [llength $loads] $count $master_name [expr {$farthest / double($dbu)}]]
}
