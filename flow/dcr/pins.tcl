# dcr pin placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set srams [sram_instances]

# Ports in bit order, for a list of names and bus patterns
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_name $port]
    }
    if {[llength $bits] == 0} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Place a row of pins along one edge, from a start coordinate onwards.
# West and east pins go on a horizontal layer, north and south ones on a
# vertical layer, each centred on a track.
proc place_pin_row {names edge start pitch} {
  foreach name $names {
    switch $edge {
      west {set layer $::pin_layer_horizontal; set location [list 0 [snap $start 0.42]]; set size [lreverse $::pin_size]}
      east {set layer $::pin_layer_horizontal; set location [list $::die_x1 [snap $start 0.42]]; set size [lreverse $::pin_size]}
      south {set layer $::pin_layer_vertical; set location [list [snap $start 0.48] 0]; set size $::pin_size}
      north {set layer $::pin_layer_vertical; set location [list [snap $start 0.48] $::die_y1]; set size $::pin_size}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  puts "pins: [llength $names] on the $edge edge, [lindex $names 0] to [lindex $names end]"
}

# Pixel stream on the west edge, in the mouth of the lower line channel
set pixel_pins [ordered_ports {pix_data[*] pix_valid pix_sof pix_eol pix_eof pix_ready}]
set channel_y0 [ord::dbu_to_microns [[[dict get $srams line0] getBBox] yMax]]
set channel_y1 [ord::dbu_to_microns [[[dict get $srams line1] getBBox] yMin]]
set span [expr {([llength $pixel_pins] - 1) * $pin_pitch}]
place_pin_row $pixel_pins west [expr {($channel_y0 + $channel_y1 - $span) / 2}] $pin_pitch

# Result stream on the east edge, centred
set result_pins [ordered_ports {res_data[*] res_valid res_last res_ready}]
set span [expr {([llength $result_pins] - 1) * $pin_pitch}]
place_pin_row $result_pins east [expr {($die_y1 - $span) / 2}] $pin_pitch

# Register port at the east end of the north edge
set register_pins [ordered_ports {clk_reg rst_reg_n reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set span [expr {([llength $register_pins] - 1) * $register_pin_pitch}]
place_pin_row $register_pins north [expr {$die_x1 - $core_margin_x - 2 * $macro_halo - $span}] $register_pin_pitch

# Clock at the middle of the south edge, reset and scan to its west
set south_pins [ordered_ports {scan_in[*] scan_out[*] scan_en scan_mode rst_n clk}]
set span [expr {([llength $south_pins] - 1) * $register_pin_pitch}]
place_pin_row $south_pins south [expr {$die_x1 / 2 - $span}] $register_pin_pitch

# Check that every port has a placed pin
set problems {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend problems "[$bterm getName] has no placed pin"
  }
}
finish_check check_pins $report_dir/pins.txt $problems

save_stage 2_2_pins
