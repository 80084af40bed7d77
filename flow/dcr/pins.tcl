# dcr pin placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 2_1_floorplan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set srams [sram_instances]

# Reference points along the west and east edges, in y
set channel_y0 [ord::dbu_to_microns [[[dict get $srams line0] getBBox] yMax]]
set channel_y1 [ord::dbu_to_microns [[[dict get $srams line1] getBBox] yMin]]
set vertical_edge_references [dict create \
  edge_middle [expr {$die_y1 / 2}] \
  lower_line_channel [expr {($channel_y0 + $channel_y1) / 2}]]

# Reference points along the north and south edges, in x. The north row
# ends two halos inside the core's east edge.
set horizontal_edge_references [dict create \
  edge_middle [expr {$die_x1 / 2}] \
  east_corner [expr {$die_x1 - $core_margin_x - 2 * $macro_halo}]]

array set references [list \
  west $vertical_edge_references east $vertical_edge_references \
  north $horizontal_edge_references south $horizontal_edge_references]
array set track_direction {west HORIZONTAL east HORIZONTAL north VERTICAL south VERTICAL}

# Read the pin order file
set pin_file $project_root/constraints/dcr_pins.csv
puts "pins: reading $pin_file"
set channel [open $pin_file]
set lines [split [string trimright [read $channel]] \n]
close $channel
set header {edge layer pitch_um anchor reference port}
set problems {}
if {[split [lindex $lines 0] ,] ne $header} {
  lappend problems "$pin_file does not begin with the header [join $header ,]"
}

# Check each row and expand bus ranges in the order written
set groups [dict create]
set order [dict create]
set listed [dict create]
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  set fields [split $line ,]
  if {[llength $fields] != [llength $header]} {
    lappend problems "line $line_number has [llength $fields] fields, not [llength $header]: $line"
    continue
  }
  lassign $fields edge layer pitch anchor reference port
  set where "line $line_number ($port)"

  if {![info exists track_direction($edge)]} {
    lappend problems "$where names no edge: $edge"
    continue
  }
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    lappend problems "$where names no layer: $layer"
  } elseif {[$tech_layer getDirection] ne $track_direction($edge)} {
    lappend problems "$where puts the $edge pins on $layer, whose tracks are [string tolower [$tech_layer getDirection]]"
  }
  if {![string is double -strict $pitch] || $pitch <= 0} {
    lappend problems "$where has no usable pitch: $pitch"
  }
  if {$anchor ni {centre end}} {
    lappend problems "$where has anchor $anchor, not centre or end"
  }
  if {![dict exists $references($edge) $reference]} {
    lappend problems "$where has no reference $reference on the $edge edge"
  }

  # Keep the rows of an edge together and alike
  set settings [list $layer $pitch $anchor $reference]
  if {![dict exists $groups $edge]} {
    dict set groups $edge $settings
  } elseif {$edge ne $previous_edge} {
    lappend problems "$where comes after another edge's rows, apart from the rest of the $edge edge"
  } elseif {[dict get $groups $edge] ne $settings} {
    lappend problems "$where has layer, pitch or anchor unlike the rows above it"
  }
  set previous_edge $edge

  # Expand a bus range or take a single name
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $port]} {
    set names [list $port]
  } else {
    lappend problems "$where is neither a port name nor a bus range"
    continue
  }

  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      lappend problems "$where: $name matches no port"
    } elseif {[dict exists $listed $name]} {
      lappend problems "$where: $name is listed a second time, first on line [dict get $listed $name]"
    } else {
      dict set listed $name $line_number
      dict lappend order $edge $name
    }
  }
}

# Every port listed
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    lappend problems "[$bterm getName] is missing from $pin_file"
  }
}
finish_check check_pin_order $report_dir/pin_order.txt $problems

# Place each edge's row from its south or west end. West and east pins go
# on a horizontal layer, north and south ones on a vertical layer, each
# centred on a track.
dict for {edge settings} $groups {
  lassign $settings layer pitch anchor reference
  set names [dict get $order $edge]
  set track_pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
  set span [expr {([llength $names] - 1) * $pitch}]
  set point [dict get $references($edge) $reference]
  set start [expr {$anchor eq "centre" ? $point - $span / 2 : $point - $span}]
  foreach name $names {
    switch $edge {
      west {set location [list 0 [snap $start $track_pitch]]; set size [lreverse $pin_size]}
      east {set location [list $die_x1 [snap $start $track_pitch]]; set size [lreverse $pin_size]}
      south {set location [list [snap $start $track_pitch] 0]; set size $pin_size}
      north {set location [list [snap $start $track_pitch] $die_y1]; set size $pin_size}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
  puts "pins: [llength $names] on the $edge edge, [lindex $names 0] to [lindex $names end]"
}

# Check that every port has a placed pin
set problems {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend problems "[$bterm getName] has no placed pin"
  }
}
finish_check check_pins $report_dir/pins.txt $problems

save_stage 2_2_pins
