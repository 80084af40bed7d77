# dcr scan replacement

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 2_2_pins

# Swap every flop for its scan twin. This has to run before the grid,
# because scan_replace crashes on this kit once the grid exists.
set flops_before [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
scan_replace
set flops_after [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
puts "scan: [llength $scan_flops] scan flops, $flops_before plain flops before and $flops_after after"
if {$flops_after > 0} {
  error "scan: $flops_after flops have no scan twin"
}

# Hang every scan enable on scan_en. Until the chains are stitched by
# placement, each scan input takes its own flop's output, which keeps the
# pin timed and loads it about as a short chain hop will.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] eq "NULL"} {
    [$inst findITerm SCE] connect $enable_net
    incr count
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  }
}
puts "scan: $count scan enables on [$enable_net getName]"

# Check that every endpoint, scan pins included, has a timing check
check_constrained $report_dir/scan_constrained.txt

save_stage 2_3_scan
