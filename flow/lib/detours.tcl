# List the nets whose global route runs long against their pins' HPWL

# Half-perimeter of the pins of a net, in um
proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Write every signal and clock net whose global route is longer than ratio
# times its HPWL and longer by more than excess um, longest detour first.
# Needs the global routes of this session. Returns the number of such nets.
proc report_detours {file {ratio 1.5} {excess 200.0} {label route}} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  set lengths_file [file rootname $file].lengths
  report_wire_length -net [get_nets *] -global_route -file $lengths_file
  set stream [open $lengths_file]
  set text [read $stream]
  close $stream

  set rows {}
  set parsed 0
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 3 || [lindex $fields 0] ne "grt:" || ![string is double -strict [lindex $fields 2]]} {
      continue
    }
    set name [lindex $fields 1]
    set length [lindex $fields 2]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr parsed
    set hpwl [net_hpwl $net]
    if {$length > $ratio * $hpwl && $length - $hpwl > $excess} {
      lappend rows [list $name [$net getSigType] $hpwl $length [expr {$length - $hpwl}]]
    }
  }
  if {$parsed < [llength $names] / 2} {
    error "$label: read $parsed global-route lengths of [llength $names] nets from $lengths_file"
  }
  set out [open $file w]
  puts $out "# nets whose global route is over $ratio times their HPWL and over $excess um longer ($parsed nets read)"
  puts $out [format "%-48s %-6s %9s %9s %9s" net type hpwl_um route_um extra_um]
  foreach row [lsort -real -decreasing -index 4 $rows] {
    lassign $row name type hpwl length extra
    puts $out [format "%-48s %-6s %9.1f %9.1f %9.1f" $name $type $hpwl $length $extra]
  }
  close $out
  puts "$label: [llength $rows] nets route over $ratio times their HPWL and $excess um longer, of $parsed; list in $file"
  return [llength $rows]
}
