# dcr final views and reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl
source $flow_root/lib/extract.tcl

set ::clock_tree_built 1
open_stage final
set_thread_count $threads

# Stream the GDS from the final DEF, SRAM and cell layouts from the kit
exec klayout -zz -r $flow_root/lib/stream.py -rd design=$design \
  -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds >@ stdout 2>@ stderr

# Draw the routed layout
exec klayout -zz -r $flow_root/lib/picture.py -rd def_file=$build_dir/final.def \
  -rd png_file=$report_dir/final.png -rd width=900 -rd height=600 >@ stdout 2>@ stderr

# Check the routed design
check_placement -verbose
check_supplies $report_dir/final_supplies.txt
check_macros $report_dir/final_macros.txt

# Report area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    incr cell_count
  }
}
set macro_area [placed_area 1]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set channel [open $report_dir/final_area.txt w]
puts $channel [format "cells            %d" $cell_count]
puts $channel [format "cell area        %.0f um2" $cell_area]
puts $channel [format "SRAM area        %.0f um2" $macro_area]
puts $channel [format "core area        %.0f um2" $core_area]
puts $channel [format "utilization      %.1f %%" $utilization]
close $channel
puts "final: $cell_count cells, [format %.0f $cell_area] um2, utilization [format %.1f $utilization]%"

# Extract and time both corners. The database is not written after this,
# because extraction drops the router's patches.
extract_corners $build_dir/final
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
set timing_file $report_dir/final_timing.txt
report_worst_slack -max -digits 3 > $timing_file
report_worst_slack -min -digits 3 >> $timing_file
report_tns -digits 3 >> $timing_file
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} >> $timing_file
report_checks -path_delay min -group_path_count 10 -digits 3 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
puts "final: extracted, worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"
