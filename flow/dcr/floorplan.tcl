# dcr floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl
file mkdir $report_dir

# Read the netlist
read_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Size the core on whole sites and rows
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [[ord::get_db_block] getCoreArea]
if {[$core xMin] != [ord::microns_to_dbu $core_x0] || [$core yMin] != [ord::microns_to_dbu $core_y0]} {
  error "floorplan: core moved to [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]"
}
puts "floorplan: core $core_width x $core_height um"

# Put tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Drop the buffers that technology mapping left
remove_buffers

# Find the SRAMs
set srams [sram_instances]

# Place one SRAM with its lower-left corner at x y in the core
proc place_sram {inst x y orientation} {
  set x [snap [expr {$::core_x0 + $x}] $::site_width]
  set y [snap [expr {$::core_y0 + $y}] $::row_height $::core_y0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.2f %.2f %s" [$inst getName] $x $y $orientation]
}

# Line stack set back from the west edge by the routing corridor, centred
# vertically. Pin rows face each other across the two channels, and line1
# and line2 stand back to back.
set line_master [[dict get $srams line0] getMaster]
set line_width [ord::dbu_to_microns [$line_master getWidth]]
set line_height [ord::dbu_to_microns [$line_master getHeight]]
set stack_height [expr {4 * $line_height + 2 * $line_channel + $line_gap}]
set stack_y0 [expr {($core_height - $stack_height) / 2}]
set line_y(0) $stack_y0
set line_y(1) [expr {$line_y(0) + $line_height + $line_channel}]
set line_y(2) [expr {$line_y(1) + $line_height + $line_gap}]
set line_y(3) [expr {$line_y(2) + $line_height + $line_channel}]
foreach index {0 1 2 3} {
  place_sram [dict get $srams line$index] $line_corridor $line_y($index) [dict get $sram_orientation line$index]
}

# Dot lists in the west corners, pins facing the stack
set dots_height [ord::dbu_to_microns [[[dict get $srams dots0] getMaster] getHeight]]
place_sram [dict get $srams dots0] 0 0 [dict get $sram_orientation dots0]
place_sram [dict get $srams dots1] 0 [expr {$core_height - $dots_height}] [dict get $sram_orientation dots1]

# Histogram banks on the south and north edges, pins facing the vote band.
# They start east of the middle so that the clock pin meets free rows.
set hist_height [ord::dbu_to_microns [[[dict get $srams hist0] getMaster] getHeight]]
set hist_x [expr {max($line_corridor + $line_width + $detector_width, $core_width / 2 + 2 * $macro_halo)}]
place_sram [dict get $srams hist0] $hist_x 0 [dict get $sram_orientation hist0]
place_sram [dict get $srams hist1] $hist_x [expr {$core_height - $hist_height}] [dict get $sram_orientation hist1]

# Cut rows under the SRAMs and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block every SRAM with its halo, which has no rows. Without this the
# global placer parks cells there, in the gap between line1 and line2
# among others, out of a normal legalizer's reach.
dict for {key inst} $srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $macro_halo)}] \
    [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $macro_halo)}] \
    [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $macro_halo)}]]
}

# Thin out the line-buffer channels, which carry every SRAM pin of the stack
set stack_x0 [ord::dbu_to_microns [[[dict get $srams line0] getBBox] xMin]]
foreach {lower upper} {0 1 2 3} {
  set channel_y0 [expr {[ord::dbu_to_microns [[[dict get $srams line$lower] getBBox] yMax]] + $macro_halo}]
  set channel_y1 [expr {[ord::dbu_to_microns [[[dict get $srams line$upper] getBBox] yMin]] - $macro_halo}]
  create_blockage -region [list $stack_x0 $channel_y0 [expr {$stack_x0 + $line_width}] $channel_y1] -max_density 50
}

# Thin out the corridor west of the stack, from the south-west dot list to
# the north-west one, so that its vertical tracks stay free for the nets
# that pass the stack
set corridor_y0 [expr {[ord::dbu_to_microns [[[dict get $srams dots0] getBBox] yMax]] + $macro_halo}]
set corridor_y1 [expr {[ord::dbu_to_microns [[[dict get $srams dots1] getBBox] yMin]] - $macro_halo}]
create_blockage -region [list $core_x0 $corridor_y0 [expr {$stack_x0 - $macro_halo}] $corridor_y1] -max_density $line_corridor_density
puts [format "floorplan: corridor %.2f um wide west of the line stack, cells at %d%% density at most" [expr {$stack_x0 - $core_x0}] $line_corridor_density]

# Check the SRAMs
check_macros $report_dir/floorplan_macros.txt

save_stage 2_1_floorplan
