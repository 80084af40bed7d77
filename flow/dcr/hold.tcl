# dcr shift-mode hold

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl

# Time the tree in shift mode, with every clock gate open and the scan
# inputs selected
set ::clock_tree_built 1
set sdc_files [list $project_root/constraints/dcr_shift.sdc]
open_stage 4_1_clock
set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement
puts "hold: shift mode, worst hold [format %.3f [worst_slack -min]] ns"

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
puts "hold: after repair, worst hold [format %.3f [worst_slack -min]] ns, worst setup [format %.3f [worst_slack -max]] ns"

# Legalize the new buffers
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 4_clock
