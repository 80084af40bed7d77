# dcr global routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

set ::clock_tree_built 1
open_stage 4_clock
set_thread_count $threads
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Protect the SRAM pins. The SRAM abstracts carry no antenna data, so a
# diode goes beside every SRAM input and every gate input that an SRAM
# output drives, where the router's own check cannot see the risk.
set diode_master [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {iterm} {
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  set diode [odb::dbInst_create $::block $::diode_master antenna_sram_$::diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "route: $diodes diodes beside the SRAM pins"

# Legalize the diodes
detailed_placement
global_connect

# Route on Metal2 to Metal5, and hold back capacity on the pin layers
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A few tracks of overflow at the mouths of the line channels are left to
# the detailed router, so the stage reports them and goes on.
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt
puts "route: global route done"

# Fill the rows before detailed routing, plain fill only. Decap cells
# break M1.b beside some cells of this kit.
filler_placement $fill_cells
check_placement -verbose
global_connect
puts "route: rows filled"

# Report timing on the global routes. Repair and antenna repair wait for
# the routed database, because the router refuses an incremental pass
# while any overflow is left (GRT-0232).
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 3 -fields {slew cap fanout} > $report_dir/route_timing.txt
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report_dir/route_timing.txt
puts "route: worst setup [format %.3f [worst_slack -max]] ns, total [format %.1f [total_negative_slack -max]] ns, worst hold [format %.3f [worst_slack -min]] ns"

save_stage 5_1_global_route
