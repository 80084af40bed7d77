# dcr antenna repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

set ::clock_tree_built 1
open_stage 6_1_eco
set_thread_count $route_threads
set block [ord::get_db_block]

# Route each net that still breaks an antenna rule again, below Metal5.
# The ECO's diode repair can leave a violation that further diodes do not
# clear: in run release-1.7 a split net kept a Metal2 ratio of 520 after
# three diode rounds, and rerouting it inside the ECO's own session gave
# the same wires. A new session routes it from fresh guides, as both
# revision B ECOs of that run did, which cleared it. With
# DCR_ANTENNA_REPAIR=0 the stage writes the ECO's layout unchanged.
set repair [expr {![info exists ::env(DCR_ANTENNA_REPAIR)] || $::env(DCR_ANTENNA_REPAIR) ne "0"}]
set route_iterations 24
set drc_report $report_dir/6_2_antenna_drc.rpt
for {set round 0} {$repair && $round < 2} {incr round} {
  set violators [antenna_nets $report_dir/6_2_antennas_$round.txt]
  if {[llength $violators] == 0} {
    break
  }
  puts "antenna: round [expr {$round + 1}], [llength $violators] nets break a rule: [join $violators {, }]"
  set_routing_layers -signal Metal2-Metal4 -clock $clock_layers
  foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  foreach name $violators {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/6_2_antenna_congestion.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1

  # Stop on any router marker, since the layout would fail DRC
  if {![file exists $drc_report]} {
    error "antenna: the router wrote no marker report $drc_report"
  }
  set channel [open $drc_report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "antenna: $markers router markers left, see $drc_report"
  }
}
set left [antenna_nets $report_dir/final_antennas.txt]
puts "antenna: [llength $left] nets break an antenna rule[expr {[llength $left] ? ": [join $left {, }]" : ""}]"

# Write the final database, DEF and netlist. They go out before any
# extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "antenna: wrote final.odb, final.def and final.v"
