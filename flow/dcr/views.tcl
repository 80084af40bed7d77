# dcr hand-off views

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl

set view $::env(DCR_VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set ::clock_tree_built 1

# Write the abstract, netlist, constraints, parasitics and layout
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
