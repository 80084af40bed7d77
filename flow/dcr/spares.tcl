# dcr spare cells

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 3_1_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Size the spares on the final cell area. The tree, hold buffers and
# repair still add about a tenth to the placed cells.
set cell_area [placed_area]
set budget [expr {$spare_fraction * $spare_growth * $cell_area}]
puts "spares: cell area [format %.0f $cell_area] um2, spare budget [format %.0f $budget] um2"

# Collect the row segments, which are the places a spare can go
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

# Return the row position nearest to a point, in database units
proc nearest_site {x y} {
  set best {}
  set best_distance inf
  foreach segment $::segments {
    lassign $segment x0 x1 row_y
    set site_x [expr {min(max($x, $x0), $x1 - 20 * $::dbu)}]
    set site_x [expr {$x0 + int(($site_x - $x0) / ($::site_width * $::dbu)) * round($::site_width * $::dbu)}]
    set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $site_x $row_y]
    }
  }
  return $best
}

# Lay a grid of group places at most 120 um apart. That leaves every point
# within 85 um of a grid point, and the margin takes the shift off the SRAMs.
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / (120.0 * $dbu)))}]
set lines [expr {int(ceil([$core dy] / (120.0 * $dbu)))}]
set places {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($line + 0.5) * [$core dy] / $lines)}]
    lappend places [nearest_site $x $y]
  }
}
set places [lsort -unique $places]

# Put the revision B groups beside the increment stages and the registers
proc centroid {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cell matches $pattern"
  }
  return [nearest_site [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set revision_b_places [list [centroid u_hist0.u_incr*] [centroid u_hist1.u_incr*] [centroid u_regs.*]]

# Size each group from its cells, a tie-low cell for every eight inputs
# and a tie-high cell for the flop resets
proc master_area {name} {
  set master [$::db findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
proc group_area {gates flops} {
  set area [expr {$flops * [master_area $::spare_flop]}]
  set inputs [expr {2 * $flops}]
  foreach gate $gates {
    set area [expr {$area + [master_area $gate]}]
    incr inputs [expr {$gate eq "sg13g2_inv_1" ? 1 : 2}]
  }
  set area [expr {$area + ceil($inputs / 8.0) * [master_area sg13g2_tielo]}]
  if {$flops > 0} {
    set area [expr {$area + ceil($flops / 8.0) * [master_area sg13g2_tiehi]}]
  }
  return $area
}

# Give every group its gates, then add scan flops to groups spread over the
# grid until the spares reach their share
set all_places [concat $places $revision_b_places]
set group_count [llength $all_places]
for {set group 0} {$group < $group_count} {incr group} {
  if {$group < [llength $places]} {
    set group_gates($group) $spare_gates
    set group_flops($group) 0
  } else {
    set group_gates($group) [concat $spare_gates $spare_revb_gates]
    set group_flops($group) $spare_revb_flops
  }
}
proc spare_total {} {
  set total 0.0
  for {set group 0} {$group < $::group_count} {incr group} {
    set total [expr {$total + [group_area $::group_gates($group) $::group_flops($group)]}]
  }
  return $total
}
# Give flops only to groups with design registers around them, so that
# every spare flop finds a clock leaf nearby. Flops in the empty corners
# hung up to 480 um from their leaf and slowed its clock edge.
set bin [expr {50.0 * $dbu}]
array set register_bins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    if {[info exists register_bins($key)]} {
      incr register_bins($key)
    } else {
      set register_bins($key) 1
    }
  }
}
set flop_groups {}
for {set group 0} {$group < [llength $places]} {incr group} {
  lassign [lindex $places $group] x y
  set column [expr {int($x / $bin)}]
  set row [expr {int($y / $bin)}]
  set registers 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$column + $dx}],[expr {$row + $dy}]
      if {[info exists register_bins($key)]} {
        incr registers $register_bins($key)
      }
    }
  }
  if {$registers >= $spare_flop_neighbours} {
    lappend flop_groups $group
  }
}
set added 0
while {[spare_total] < $budget} {
  set group [lindex $flop_groups [expr {int(fmod($added * 0.6180339887, 1.0) * [llength $flop_groups])}]]
  incr group_flops($group)
  incr added
}
puts "spares: [llength $places] groups on the grid, [llength $revision_b_places] for revision B, $added flops spread over the [llength $flop_groups] groups among registers"

# Create one cell of a group at its place
proc add_spare {name master_name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spare_cells $inst
  return $inst
}

# Tie a list of input pins low, eight to a tie cell
proc tie_inputs {prefix x y iterms master_name port} {
  for {set first 0} {$first < [llength $iterms]} {incr first 8} {
    set tie [add_spare ${prefix}_tie_[expr {$first / 8}] $master_name $x $y]
    set net [odb::dbNet_create $::block [$tie getName]_net]
    [$tie findITerm $port] connect $net
    foreach iterm [lrange $iterms $first [expr {$first + 7}]] {
      $iterm connect $net
    }
  }
}

set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set spare_cells {}
set spare_flops {}
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $all_places $group] x y
  set prefix spare_$group
  set low_inputs {}
  set high_inputs {}
  set gates $group_gates($group)
  set flops $group_flops($group)

  # Add the plain gates with every input tied low
  set index 0
  foreach gate $gates {
    set inst [add_spare ${prefix}_gate_$index $gate $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_inputs $iterm
      }
    }
    incr index
  }

  # Add scan flops on the clock and the scan enable
  for {set index 0} {$index < $flops} {incr index} {
    set inst [add_spare ${prefix}_flop_$index $spare_flop $x $y]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect $enable_net
    lappend low_inputs [$inst findITerm D] [$inst findITerm SCD]
    lappend high_inputs [$inst findITerm RESET_B]
    lappend spare_flops $inst
  }

  tie_inputs ${prefix}_low $x $y $low_inputs sg13g2_tielo L_LO
  tie_inputs ${prefix}_high $x $y $high_inputs sg13g2_tiehi L_HI
}

# Return the free start nearest to want for a group of a width in a row
# segment, or an empty list. Other groups may already hold parts of it.
proc free_start {segment want width} {
  lassign $segment x0 x1 row_y
  set site $::site
  set candidates [list [expr {max($x0, min($want, $x1 - $width))}]]
  foreach span $::taken {
    lassign $span other_y other_x0 other_x1
    if {$other_y == $row_y} {
      lappend candidates $other_x1 [expr {$other_x0 - $width}]
    }
  }
  set best {}
  set best_distance inf
  foreach start $candidates {
    set start [expr {$x0 + (($start - $x0) / $site) * $site}]
    if {$start < $x0 || $start + $width > $x1} {
      continue
    }
    set free 1
    foreach span $::taken {
      lassign $span other_y other_x0 other_x1
      if {$other_y == $row_y && $start < $other_x1 && $other_x0 < $start + $width} {
        set free 0
        break
      }
    }
    if {$free && abs($start - $want) < $best_distance} {
      set best $start
      set best_distance [expr {abs($start - $want)}]
    }
  }
  return $best
}

# Lay each group out side by side in its row, centred on its place, and fix
# it there. Left loose, the legalizer carried groups up to 250 um out of the
# crowded line-buffer channels, beyond the reach of their sites. Two grid
# points that fall in one stack's shadow snap to the same row segment; where
# a group then finds no room beside the other, it takes the nearest row
# above or below that has room.
set site [expr {round($site_width * $dbu)}]
set taken {}
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $all_places $group] x y
  set cells {}
  set width 0
  foreach inst $spare_cells {
    if {[string match spare_${group}_* [$inst getName]]} {
      lappend cells $inst
      incr width [[$inst getMaster] getWidth]
    }
  }
  set rows {}
  foreach segment $segments {
    lassign $segment x0 x1 row_y
    if {$x >= $x0 && $x < $x1} {
      lappend rows [list [expr {abs($row_y - $y)}] $segment]
    }
  }
  set start {}
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance segment
    if {$distance > 10 * $row_height * $dbu} {
      break
    }
    set start [free_start $segment [expr {$x - $width / 2}] $width]
    if {$start ne ""} {
      break
    }
  }
  if {$start eq ""} {
    error "spares: group $group finds no room within ten rows of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  lassign $segment x0 x1 row_y orientation
  lappend taken [list $row_y $start [expr {$start + $width}]]

  foreach inst $cells {
    $inst setOrient $orientation
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    incr start [[$inst getMaster] getWidth]
  }
}

# Connect supplies, then fix the gates and ties. The flops stay free,
# because a dont_touch flop stops the clock tree builder.
global_connect
set spare_area 0.0
foreach inst $spare_cells {
  set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
  if {$inst ni $spare_flops} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts "spares: [llength $spare_cells] cells in $group groups, [llength $spare_flops] flops, [format %.0f $spare_area] um2, [format %.2f $share]% of cell area"

# Check that every row site is within reach of a group
set bucket [expr {100.0 * $dbu}]
foreach place $all_places {
  lassign $place x y
  lappend near([expr {int($x / $bucket)}],[expr {int($y / $bucket)}]) $place
}
set worst 0.0
set worst_point {}
set step [expr {5 * $dbu}]
foreach segment $segments {
  lassign $segment x0 x1 row_y
  set y [expr {$row_y + $row_height * $dbu / 2}]
  for {set x $x0} {$x <= $x1} {incr x $step} {
    set column [expr {int($x / $bucket)}]
    set line [expr {int($y / $bucket)}]
    set nearest inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![info exists near([expr {$column + $dx}],[expr {$line + $dy}])]} {
          continue
        }
        foreach place $near([expr {$column + $dx}],[expr {$line + $dy}]) {
          lassign $place px py
          set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
set worst [expr {$worst / $dbu}]
set problems {}
if {$worst > $spare_reach} {
  lappend problems "the site at $worst_point is [format %.1f $worst] um from the nearest spare group"
}
if {$share < 100.0 * $spare_fraction} {
  lappend problems "spares take [format %.2f $share]% of cell area, under [expr {100.0 * $spare_fraction}]%"
}
puts "spares: farthest site [format %.1f $worst] um from a group, at $worst_point"
finish_check check_spares $report_dir/spares.txt $problems

save_stage 3_2_spares
