# dcr global placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl

open_stage 2_4_pdn
set_thread_count $threads

# Keep repair and placement off the cells that must not appear
set_dont_use $dont_use

# Set the layers for the congestion estimate
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Spread the cells, steered by timing and congestion. The target density
# stays above the cells' share of the free rows, or the placer cannot fit them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [placed_area]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set density [expr {max($place_density, $cell_area / $row_area + $place_density_margin)}]
puts "place: cells fill [format %.1f [expr {100 * $cell_area / $row_area}]]% of the rows, target density [format %.2f $density]"
set timing_option [expr {$timing_driven ? "-timing_driven" : ""}]
global_placement -density $density -routability_driven {*}$timing_option
puts "place: global placement done"

save_stage 3_1_global
