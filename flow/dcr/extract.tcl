# dcr extraction of a routed stage

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/extract.tcl

# Extract in a session of its own. Extraction drops the router's patches
# from the database in memory, so the stage that reads the SPEF must not
# have run it.
set stage $::env(DCR_EXTRACT_STAGE)
set ::clock_tree_built 1
open_stage $stage
set_thread_count $threads
extract_corners $build_dir/$stage
puts "extract: wrote ${stage}_typ.spef, ${stage}_slow.spef and ${stage}_fast.spef"
