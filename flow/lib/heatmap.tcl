# Global-route congestion map of a stage

# The heat map fills only in a GUI session, so run this under a virtual
# display, e.g. xvfb-run openroad -gui -no_init -exit heatmap.tcl
source [file join [file dirname [info script]] .. dcr setup.tcl]
source $flow_root/lib/load.tcl
set ::clock_tree_built 1
set heatmap_stage [expr {[info exists ::env(DCR_HEATMAP_STAGE)] ? $::env(DCR_HEATMAP_STAGE) : "4_clock"}]
open_stage $heatmap_stage
set_thread_count $threads

# Route as the route stage does, and keep going past overflow to map it
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
catch {global_route -congestion_iterations 30 -allow_congestion}

# Write the tiles of the routing map
gui::dump_heatmap Routing $report_dir/route_heatmap.csv
puts "heatmap: wrote $report_dir/route_heatmap.csv"
