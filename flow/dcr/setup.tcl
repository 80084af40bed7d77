# dcr block settings

# Design
set design dcr_top
set flow_root [file normalize [file join [file dirname [info script]] ..]]
set project_root [file dirname $flow_root]
set build_dir [expr {[info exists ::env(DCR_BUILD)] ? $::env(DCR_BUILD) : "$project_root/build/dcr"}]
set report_dir $build_dir/reports

# Kit views
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set macro_lefs {}
foreach master $sram_masters {
  lappend macro_lefs $pdk/sg13g2_sram/lef/$master.lef
}

# Corners, slow first. The SRAMs' fast view is characterized at -55 C.
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(typ) typ_1p20V_25C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C
foreach corner {slow typ fast} {
  set liberty($corner) [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib]
  foreach master $sram_masters {
    lappend liberty($corner) $pdk/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
  }
}

# Synthesis
set keep_modules {dcr_hist_incr}
set abc_script $flow_root/lib/abc_delay.script
set clock_period_ps 8510
set buffer_cell sg13g2_buf_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Cells kept out of mapping and repair: the platform's list, the latches,
# the filler and decap cells, and the antenna diode.
set dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp
}

# Constraints
set sdc_files [expr {[info exists ::env(DCR_SDC)] ? $::env(DCR_SDC) : "$project_root/constraints/dcr_func.sdc"}]

# Floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78

# Core outline from the measured area. Placement gives 1.02 mm2 of
# standard cells, spares included, and the tree, hold buffers, diodes and
# repair add about 9%, so 1.115 mm2 of cells and 0.846 mm2 of SRAM need
# 3.745 mm2 of core for 52.5%, which is 2,370 x 1,580 um at 1.5:1. The
# half point under 53% keeps room at the line stack, where a smaller core
# left the router short of tracks round the SRAMs.
set core_width 2370.0
set core_height 1580.0
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 10.0
set line_channel 90.0
set line_gap 10.0

# Routing corridor between the core's west edge and the line stack. On
# release-1.1's tree database 144 nets (139 signal, 5 clock) pass between
# the two channels, 108 between the upper channel and the zone north of the
# stack and 79 between the zone south of it and the lower channel, all of
# them round the stack's east end until now. The corridor's 250 Metal4
# tracks, less 11 under the grid's via stacks and the 15% hold-back, leave
# 203 for about 149 (the clock nets at double spacing), and Metal2 adds
# its share. Cells may stand in it at half density, so the pixel pin stage
# and the channels' register sets can sit at the channel mouths.
set line_corridor 120.0
set line_corridor_density 50
set detector_width 300.0

# SRAM orientations, so that every pin row faces its logic
set sram_orientation {
  line0 MX line1 R0 line2 MX line3 R0
  dots0 MX dots1 R0
  hist0 MX hist1 R0
}

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_size {0.2 1.0}
set pin_pitch 1.68
set register_pin_pitch 3.36

# Power grid
set rail_width 0.44
set strap_layer Metal5
set strap_width 1.0
set strap_pitch 52.92
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 37.8
set sram_strap_width 2.0
set sram_strap_pitch 10.0

# Placement
set threads [expr {[info exists ::env(DCR_THREADS)] ? $::env(DCR_THREADS) : 8}]
set place_density 0.55
set place_density_margin 0.1
set timing_driven 1
set routing_layers Metal2-Metal5
set clock_layers Metal4-Metal5

# Tie cells take at most eight pins, the fanout limit, within 35 um of the
# cell. No tied pin may end over 50 um from its tie cell, and the rest is
# left to the moves of legalization and repair.
set tie_fanout 8
set tie_reach 35.0

# Routing capacity held back on each layer, most on Metal2 and Metal3,
# which carry the cell pins and the SRAM pin rows
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# Global routing holds back more of Metal2 and Metal3 than the placer sees,
# which keeps detailed routing off the crowded pin layers
set route_layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Clock tree. Leaves take at most 8 sinks, the Liberty fanout limit, and
# the SRAM clock pins lead the register mean by 0.9 to 1.2 ns at slow.
# The tree builder clusters one sink fewer, which leaves room on every
# leaf for a spare flop.
set clock_input 3_stitch
set clock_trunk_layer Metal5
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 600
set clock_sram_buffer sg13g2_buf_8
set clock_sram_spacing 800.0
set clock_split_buffer sg13g2_buf_16
# Leaf loads farther than this from their driver get a buffer of their
# own. At 450 um, two such buffers put five row registers east of the stack
# 0.14 to 0.37 ns behind the rest (skew 0.372 ns on the corridor's first
# layout); their leaves reach 508 and 540 um.
set clock_long_reach 600.0
set clock_long_group 150.0
set clock_delay_cell sg13g2_buf_2
set clock_lead_cell sg13g2_buf_8

# Longest way round a macro, in um, that a net may need between two of its
# pins. Clock nets past it get a buffer at the channel entrance, and a
# repair buffer past it moves there.
set detour_limit 100.0

# Tree balance. Tree nets whose edge at a tree cell is slower than the
# slew here get a buffer in front of each group of such loads, subtrees
# later than the retap percentile are driven from the net above, and
# subtrees whose registers fall below the window under its top get delay
# cells at their root. The SRAM chains are padded to within the spread of
# the latest.
set clock_tree_slew 0.2
# Largest load in fF of each tree buffer size, smallest first
set clock_buffer_loads {sg13g2_buf_4 50 sg13g2_buf_8 110 sg13g2_buf_16 1e9}
set clock_retap_rounds 3
set clock_retap_percentile 0.985
set clock_pad_step 0.14
set clock_balance_rounds 3
# On a routed trial of this tree the sign-off SPEF spread the registers
# 0.115 ns more than the placement estimate (0.332 against 0.217 ns), so
# the window leaves that much of the 0.3 ns bar.
set clock_balance_window 0.15
set clock_balance_percentile 0.999
set clock_lead_cells 6
set clock_sram_spread 0.08
set clock_sram_pad_cell sg13g2_buf_8
set clock_sram_pad_step 0.12

# Clock wire RC of the balance, fitted to route-5's extracted tree at slow.
# With the detour step the routed SRAM lead came out 0.882 to 1.058 ns for
# an aim of 1.02 ns, so the aim sits 0.04 ns higher, in the band's middle.
set clock_wire_resistance 1.0E-03
set clock_wire_capacitance 1.35E-04
set sram_lead 1.06
set sram_lead_low 0.9
set sram_lead_high 1.2

# One lead cell (a sg13g2_buf_8 in front of a trunk) moves the lead by about
# 0.19 ns, so the lead loop, which stops one cell short of an overshoot,
# can only promise half of that. With 0.05 ns the clock stage of the first
# release-1.8 attempt stopped at a lead of 1.025 ns against 1.113 ns, where
# one cell gave 1.217 ns, with every SRAM pin inside the band.
set sram_lead_tolerance 0.1

# Hold repair. A 0.03 ns margin at the flow leaves nothing at sign-off.
set hold_margin 0.08

# Repair after the global route. Extraction read up to 0.40 pF on nets
# that the global-route repair had left at 0.30 pF, the Liberty limit.
set repair_slew_margin 20
set repair_cap_margin 30

# On the routed database repair_design takes SPEF loads to find misses but
# judges each net by its own estimate, which has no wire there (EST-0027),
# and so left release-1.1's eight pins. The ECO splits what is still over
# these margins and crosses a macro at the macro's corners, and any other
# net over 270 fF half way to its far loads. The SRAM inputs
# have the tightest slew limit, 0.595 ns at slow, and every cell 300 fF.
set split_slew_limit [expr {0.595 * (1 - $repair_slew_margin / 100.0)}]
set split_cap_limit [expr {0.300 * (1 - $repair_cap_margin / 100.0)}]
set split_long_cap_limit 0.270
set split_buffer sg13g2_buf_4
set eco_buffer_floor sg13g2_buf_4

# Routing
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# Spare cells
set spare_fraction 0.03
set spare_growth 1.15
set spare_reach 100.0
set spare_gates {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_neighbours 16
set spare_revb_gates {sg13g2_xnor2_1 sg13g2_xnor2_1}
set spare_revb_flops 2
