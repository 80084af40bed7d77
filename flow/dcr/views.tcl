# dcr hand-off views

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl

set view $::env(DCR_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# Write the shift mode's constraints with every value resolved
if {$view eq "shift"} {
  set sdc_files [list $project_root/constraints/dcr_shift.sdc]
  open_stage final
  write_sdc -no_timestamp $view_dir/dcr_top_shift.sdc
  puts "views: wrote dcr_top_shift.sdc"
  exit
}

# Write the abstract, netlist, constraints, parasitics, layout and pin list
if {$view eq "layout"} {
  open_stage final
  write_abstract_lef -bloat_occupied_layers $view_dir/dcr_top.lef
  write_verilog $view_dir/dcr_top.v
  write_sdc -no_timestamp $view_dir/dcr_top.sdc
  foreach corner {slow typ fast} {
    file copy -force $build_dir/final_$corner.spef $view_dir/dcr_top_$corner.spef
  }
  file copy -force $build_dir/final.gds $view_dir/dcr_top.gds
  puts "views: wrote dcr_top.lef, .v, .sdc, .gds and a SPEF per corner"

  # Find the edge and centre of every signal pin
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  array set edge_pins {west {} east {} north {} south {}}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "views: $name has [llength $bpins] pins, not one pin of one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set along $x
    } else {
      error "views: $name at [format {(%.3f, %.3f)} $x $y] lies on no edge of the die"
    }
    lappend edge_pins($edge) [list $along $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
  }

  # Write the pins edge by edge, counted from the south or west end
  set pin_list [open $view_dir/dcr_top_pins.csv w]
  puts $pin_list "port,direction,edge,layer,x_um,y_um,order"
  set count 0
  foreach edge {west east north south} {
    set order 0
    foreach pin [lsort -real -index 0 $edge_pins($edge)] {
      lassign $pin along name direction layer x y
      incr order
      puts $pin_list [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $direction $edge $layer $x $y $order]
      incr count
    }
  }
  close $pin_list
  puts "views: wrote dcr_top_pins.csv, $count pins"
  exit
}

# Load one corner a session. With several corners loaded, the model of the
# fast corner takes the slow clock-to-output and hides hold at the top.
set corners [list $view]

# Drop the driving cells from a copy of the SDC. Kept, the model adds the
# clock port's driver delay into every arc.
set model_sdc [file join $::env(TMPDIR) dcr_views_$view.sdc]
set input [open [lindex $sdc_files 0]]
set output [open $model_sdc w]
foreach line [split [read $input] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output
set sdc_files [list $model_sdc]

# Write the Liberty model from the extracted wires
open_stage final
set_thread_count 1
read_spef $build_dir/final_$view.spef
write_timing_model -library_name dcr_top_$view $view_dir/dcr_top_$view.lib
file delete $model_sdc
puts "views: wrote dcr_top_$view.lib"
