# Flow checks

# Write the problems to a report, then stop the stage if there are any
proc finish_check {name report_file problems} {
  set channel [open $report_file w]
  if {[llength $problems] == 0} {
    puts $channel "$name: clean"
  }
  foreach problem $problems {
    puts $channel $problem
  }
  close $channel
  if {[llength $problems] > 0} {
    error "$name: [llength $problems] problems, first: [lindex $problems 0] (see $report_file)"
  }
  puts "$name: clean"
}

# Every SRAM fixed inside the core, on the manufacturing grid and the rows,
# apart from the others and in its planned orientation
proc check_macros {report_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set row_pitch [expr {round($::row_height * $dbu)}]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != [dict size $::sram_orientation]} {
    lappend problems "expected [dict size $::sram_orientation] SRAMs, found [llength $macros]"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    if {![string match "*FIRM" [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {($x0 % $grid) != 0 || ($y0 % $grid) != 0 || (($y0 - [$core yMin]) % $row_pitch) != 0} {
      lappend problems "$name at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] is off the grid"
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
      lappend problems "$name is turned to $orientation, which moves its Metal2 pins off the track direction"
    }
    set key [lindex [regexp -inline {(line|dots|hist)\d} $name] 0]
    if {![dict exists $::sram_orientation $key]} {
      lappend problems "$name has no planned place"
    } elseif {[dict get $::sram_orientation $key] ne $orientation} {
      lappend problems "$name is $orientation, planned [dict get $::sram_orientation $key]"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  finish_check check_macros $report_file $problems
}

# Every supply pin on its net, and both nets pass the grid check
proc check_supplies {report_file} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL"} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getName] ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $expected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt} message]} {
      lappend problems "$net fails the grid check: $message"
    }
  }
  finish_check check_supplies $report_file $problems
}

# Any finding of check_setup: an unconstrained endpoint, a port without a
# delay, an unclocked register, a loop
proc check_constrained {report_file} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split [string trim $log] "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems [string trim $line]
    }
  }
  finish_check check_constrained $report_file $problems
}

# Return the nets that break an antenna rule, from a report of them all
proc antenna_nets {report} {
  set ::antenna_pins {}
  file delete $report
  check_antennas -report_file $report
  if {![file exists $report]} {
    error "check_antennas wrote no report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach block [lrange [regexp -all -inline -indices {Net: } $text] 0 end] {
    lappend starts [lindex $block 0]
  }
  if {![info exists starts]} {
    return {}
  }
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set entry [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {![regexp {^Net: (\S+)} $entry -> name]} {
      error "cannot read the antenna report entry [string range $entry 0 60]"
    }
    if {[string match *VIOLATED* $entry]} {
      lappend nets $name
      set pin ""
      foreach line [split $entry "\n"] {
        regexp {^\s*Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line] && $pin ni $::antenna_pins} {
          lappend ::antenna_pins $pin
        }
      }
    }
  }
  return $nets
}
