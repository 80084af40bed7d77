# dcr routed ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl
source $flow_root/lib/walls.tcl
source $flow_root/lib/diodes.tcl

# The ECO runs in two rounds, each a stage of its own. Buffers that a
# round adds drive nets without parasitics until the next extraction, so
# the second round repairs what the first round's new wires missed.
set eco_from [expr {[info exists ::env(DCR_ECO_FROM)] ? $::env(DCR_ECO_FROM) : "5_route"}]
set eco_to [expr {[info exists ::env(DCR_ECO_TO)] ? $::env(DCR_ECO_TO) : "6_1_eco"}]
set ::clock_tree_built 1
open_stage $eco_from
set_thread_count $route_threads
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Time the routed design on its extracted wires. On a routed database the
# repair takes these for untouched nets and estimates changed nets from
# their guides. An estimate run first clashes with the SPEF (EST-0104).
set ::env(DCR_EXTRACT_STAGE) $eco_from
exec openroad -no_init -exit -threads $threads $flow_root/dcr/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build_dir/${eco_from}_$corner.spef
}
set_max_fanout 8 [current_design]
set setup [worst_slack -max]
set hold [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: routed, worst setup [format %.3f $setup] ns, worst hold [format %.3f $hold] ns, $electrical slew and load misses"
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > $report_dir/${eco_to}_eco_timing_before.txt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report_dir/${eco_to}_eco_timing_before.txt

# Repair what is left, then route only what changed. The router watches
# every connection made from here on. Cells that the repair leaves alone
# are locked, so that only new and resized cells move. The chains leave
# fanout misses in every layout, so the repair always runs. They are not
# counted above, because counting them crashed OpenSTA.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# Repair slew, load and fanout first, then hold and setup. The Liberty
# limit of 8 loads is applied by the repair only once it is set, above.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
find_walls $routing_layers $macro_halo
split_limit_misses $split_slew_limit $split_cap_limit $split_long_cap_limit $split_buffer split_${eco_to} eco
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
repair_timing -setup -setup_margin 0.05 -repair_tns 100
move_new_buffers $before eco
protect_macro_nets $antenna_cell $macro_halo $row_height

# Give the repair's new buffers a medium drive at least. The repairs size a
# new buffer for the wire that their estimate sees, and on the routed
# database that is none: a sg13g2_buf_1 added for fanout in release-1.2's
# second round drove 272 fF with a 1.7 ns slew and cost 0.28 ns of setup.
set upsized 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster [[ord::get_db] findMaster $eco_buffer_floor]
    incr upsized
  }
}
puts "eco: $upsized new buffers raised to $eco_buffer_floor"
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added or resized"

# Drop the wires of every net on a new, resized or moved cell, and of
# nets that the repair emptied of their loads
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
puts "eco: [dict size $touched] nets to route again"

# Route the changed nets, and stop on any overflow. A run that converges
# does so within ten iterations, so the router stops at 24 and the stage
# fails on any marker left.
set eco_route_iterations 24
global_route -end_incremental -congestion_report_file $report_dir/${eco_to}_eco_congestion.rpt
detailed_route -output_drc $report_dir/${eco_to}_eco_drc.rpt \
  -droute_end_iter $eco_route_iterations -verbose 1

# Repair the antennas that the new wires made, up to three rounds. This
# round worked on route-2, and stopped with DRT-0352 on the congested
# guides of route-3. Repair on the global routes instead stopped there
# with GRT-0232.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_cell -iterations 3 -ratio_margin 10
  global_connect
  detailed_route -output_drc $report_dir/${eco_to}_eco_drc.rpt -droute_end_iter $eco_route_iterations -verbose 1
}
set channel [open $report_dir/${eco_to}_eco_drc.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
if {$violations > 0} {
  write_db $build_dir/$eco_to.failed.odb
  error "eco: $violations violations left, see $report_dir/${eco_to}_eco_drc.rpt"
}
filler_placement $fill_cells
global_connect
estimate_parasitics -global_routing
puts "eco: after repair, worst setup [format %.3f [worst_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns (guides)"
check_antennas -report_file $report_dir/${eco_to}_antennas.txt

# Write the round's database
save_stage $eco_to
