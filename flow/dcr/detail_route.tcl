# dcr detailed routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 5_1_global_route
set_thread_count $route_threads
if {![grt::have_routes]} {
  error "detail_route: the database holds no global routes"
}

# Route on the guides
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter 64 -verbose 1
puts "detail_route: routed"

# Repair antennas that the wires made, and route the diodes in. The fill
# makes way for the diodes and goes back before the router runs again.
if {[check_antennas] > 0} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $report_dir/route_antennas_final.txt

# Stop on any marker that the router left, and keep the database aside
set channel [open $report_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  write_db $build_dir/5_route.failed.odb
  error "detail_route: $violations violations left, see $report_dir/route_drc.rpt"
}
puts "detail_route: routed without violations"

save_stage 5_route
