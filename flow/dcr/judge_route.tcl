# Judge a floorplan at the global route: route a stage's database globally
# with the flow's settings and list the nets that route far round a macro,
# with worst setup and the slew and load misses on the global routes.
# The stage comes from DCR_JUDGE_FROM (3_stitch before the tree, or
# 4_clock). Nothing is written back to the database.

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/detours.tcl

set stage [expr {[info exists ::env(DCR_JUDGE_FROM)] ? $::env(DCR_JUDGE_FROM) : "4_clock"}]
if {$stage ne "3_stitch"} {
  set ::clock_tree_built 1
}
open_stage $stage
set_thread_count $threads
file mkdir $report_dir
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/judge_${stage}_congestion.rpt
report_detours $report_dir/judge_${stage}_detours.txt 1.5 200.0 judge
estimate_parasitics -global_routing
set_max_fanout 8 [current_design]
puts "judge: $stage on its global routes, worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
