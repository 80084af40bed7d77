# dcr global routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl
source $flow_root/lib/detours.tcl
source $flow_root/lib/walls.tcl
source $flow_root/lib/diodes.tcl

set ::clock_tree_built 1
open_stage 4_clock
set_thread_count $threads
set_dont_use $dont_use
# Route on Metal2 to Metal5, and hold back capacity on the pin layers
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Put diodes at the SRAM edges ahead of the first route
protect_macro_nets $antenna_cell $macro_halo $row_height
detailed_placement
check_placement -verbose
global_connect

# Stop on any overflow, so that detailed routing starts only from clean guides
global_route -congestion_iterations 30 -verbose -congestion_report_file $report_dir/route_congestion.rpt
puts "route: global route done without overflow"

# List the nets that the global route takes far round a macro, which the
# repairs below would estimate too short
report_detours $report_dir/route_detours.txt 1.5 200.0 route

# Time the global routes
estimate_parasitics -global_routing
set_max_fanout 8 [current_design]
puts "route: before repair, worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $report_dir/route_timing_before.txt

# Repair slew, load and fanout on the global routes, then setup and hold,
# and route the changed nets again after each legalization
find_walls $routing_layers $macro_halo
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
move_new_buffers $before route
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
move_new_buffers $before route
global_route -start_incremental
protect_macro_nets $antenna_cell $macro_halo $row_height
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt

# Repair antennas on the global routes, with jumpers where a layer change
# serves, so that few diodes come after detailed routing. A repair after
# this one stops with EST-0104, so the ECO's repair on the extracted
# wires takes the diodes' load into account.
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts "route: after repair, worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"

# Fill the rows before detailed routing, plain fill only. Decap cells
# break M1.b beside some cells of this kit.
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "route: rows filled"

# Report timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $report_dir/route_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report_dir/route_timing.txt
puts "route: worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

save_stage 5_1_global_route
