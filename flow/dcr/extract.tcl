# dcr extraction of a routed stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl

# Extract in a session of its own. Extraction drops the router's patches
# from the database in memory, so the stage that reads the SPEF must not
# have run it.
set stage $::env(DCR_EXTRACT_STAGE)
set ::clock_tree_built 1
open_stage $stage
set_thread_count $threads
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
puts "extract: wrote $stage.spef"
