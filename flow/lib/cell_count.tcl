# Cell count per unit

# Sum a hierarchical yosys stat into one row per instance of the top.
# Buffers, tie cells and macros are left out of the cell and flop counts.
proc write_unit_counts {stat_file top out_file} {
  set channel [open $stat_file]
  set lines [split [read $channel] "\n"]
  close $channel

  # Read each module's own cells
  set module ""
  foreach line $lines {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
      set module [expr {$name eq "design hierarchy" ? "" : $name}]
      set cells($module) 0
      set flops($module) 0
      set area($module) 0.0
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(sg13g2_\S+)$} $line -> count type_area type]} {
      continue
    }
    if {[string match sg13g2_buf_* $type] || [string match sg13g2_tie* $type]} {
      continue
    }
    incr cells($module) $count
    set area($module) [expr {$area($module) + $type_area}]
    if {[regexp {^sg13g2_s?df} $type]} {
      incr flops($module) $count
    }
  }

  # Add every module into the unit above it
  set rows {}
  foreach module [array names cells] {
    if {$module eq "" || $module eq $top} {
      continue
    }
    set path [lindex [split $module \$] end]
    set unit [lindex [regexp -inline "^$top\\.(\[^.\\\[\]*(\\\[\\d+\\\]\\.\[^.\]+)?)" $path] 1]
    lappend rows [list $unit $module]
  }
  foreach row $rows {
    lassign $row unit module
    if {![info exists unit_cells($unit)]} {
      set unit_cells($unit) 0
      set unit_flops($unit) 0
      set unit_area($unit) 0.0
    }
    incr unit_cells($unit) $cells($module)
    incr unit_flops($unit) $flops($module)
    set unit_area($unit) [expr {$unit_area($unit) + $area($module)}]
  }
  set unit_cells(top) $cells($top)
  set unit_flops(top) $flops($top)
  set unit_area(top) $area($top)

  # Write the table
  set channel [open $out_file w]
  puts $channel [format "%-24s %8s %8s %12s" unit cells flops area_um2]
  set total_cells 0
  set total_flops 0
  set total_area 0.0
  foreach unit [lsort [array names unit_cells]] {
    puts $channel [format "%-24s %8d %8d %12.1f" $unit $unit_cells($unit) $unit_flops($unit) $unit_area($unit)]
    incr total_cells $unit_cells($unit)
    incr total_flops $unit_flops($unit)
    set total_area [expr {$total_area + $unit_area($unit)}]
  }
  puts $channel [format "%-24s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
  close $channel
  puts "synth: $total_cells cells, $total_flops flops, [format %.0f $total_area] um2 without buffers and ties"
}
