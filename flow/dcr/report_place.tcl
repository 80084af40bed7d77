# dcr placement reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 3_place
set_thread_count $threads
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement

# Check constraints and supplies on the placed design
check_constrained $report_dir/place_constrained.txt
check_macros $report_dir/place_macros.txt
check_supplies $report_dir/place_supplies.txt

# Write the ten worst endpoints over all path groups
proc write_worst_paths {file_name} {
  set rows {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set channel [open $file_name w]
  puts $channel [format "%-9s %-60s %s" slack_ns startpoint endpoint]
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts $channel [format "%-9.3f %-60s %s" {*}$row]
  }
  close $channel
}

# Report setup at the slow corner, the top 20 paths and the failing count
proc report_setup {mode} {
  set timing_file $::report_dir/place_timing_$mode.txt
  report_worst_slack -max -digits 3 > $timing_file
  report_tns -digits 3 >> $timing_file
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $timing_file
  write_worst_paths $::report_dir/place_worst_paths_$mode.txt
  set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts "report: $mode worst setup slack [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, $failing failing endpoints"
}

# Time the functional mode, test controls at 0
report_setup functional

# Report area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [placed_area]
set macro_area [placed_area 1]
set cell_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set channel [open $report_dir/place_area.txt w]
puts $channel [format "cells            %d" $cell_count]
puts $channel [format "cell area        %.0f um2" $cell_area]
puts $channel [format "SRAM area        %.0f um2" $macro_area]
puts $channel [format "core area        %.0f um2" $core_area]
puts $channel [format "utilization      %.1f %%" $utilization]
close $channel
puts "report: $cell_count cells, [format %.0f $cell_area] um2, utilization [format %.1f $utilization]%"

# Estimate routing congestion with the router's layer settings. The full
# rip-up rounds count, because with a few the router still runs straight
# across the line SRAMs instead of around the stack.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $report_dir/place_congestion.rpt
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $congestion_file
set router_log [utl::teeStringEnd]

# The router writes no tile list when nothing overflows, so its own total
# must then read zero
set overflow 0
set tiles 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
    incr overflow $amount
    incr tiles
  }
  close $channel
} elseif {![regexp {\nTotal +\d+ +\d+ +[\d.]+% +\d+ / +\d+ / +0\n} $router_log]} {
  error "report: no congestion tiles in $congestion_file, and the router's total overflow is not 0"
}
puts "report: global route overflow $overflow tracks in $tiles congested tiles"

# Keep the router's layer table beside the tile list
set channel [open $report_dir/place_congestion_summary.txt w]
set table ""
regexp {Final congestion report:\n(.*?\nTotal +\d+ +\d+ +[\d.]+% +\d+ / +\d+ / +\d+)} $router_log -> table
puts $channel $table
puts $channel "\noverflow $overflow tracks in $tiles congested tiles"
close $channel

# Draw the placement with klayout, because save_image needs a display
write_def $build_dir/3_place.def
exec klayout -zz -r $flow_root/lib/picture.py -rd def_file=$build_dir/3_place.def \
  -rd png_file=$report_dir/place.png -rd width=1050 -rd height=700
puts "report: picture in $report_dir/place.png"
