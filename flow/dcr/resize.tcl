# dcr placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/ties.tcl

open_stage 3_2_spares
set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# Buffer the ports, then repair slew, capacitance and fanout from Liberty.
# The test controls are freed for this step alone, because repair skips
# a net held by case analysis and scan_en would keep its 7,000 loads.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "resize: design repaired"

# Repair setup at the slow corner, with the test controls held at 0
repair_timing -setup -setup_margin 0.05 -repair_tns 100
puts "resize: setup repaired, worst slack [format %.3f [worst_slack -max]] ns"

# Drop the density limits over the line-buffer channels. They only steer
# the global placer, and the legalizer takes them as hard blockages, which
# would empty the channels of their logic and spares.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize, spares included
detailed_placement
optimize_mirroring

# Bring the tie cells back to their loads, which legalization spread
set ties {}
foreach tie [[ord::get_db_block] getInsts] {
  if {![regexp {^tie_(low|high)_\d+$} [$tie getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$tie getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  $tie setLocation {*}[tie_site [$tie getMaster] $loads]
  dict set ties $tie 1
}
puts "resize: [dict size $ties] tie cells moved back to their loads"

# Legalize the tie cells alone, every other cell locked
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $ties $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fix the tie cells. Left loose, one was pushed 45 um off its loads by the
# cells that the clock stage adds.
foreach tie [dict keys $ties] {
  $tie setPlacementStatus FIRM
}
check_placement -verbose
puts "resize: placement legal"

# Put the new buffers on the supplies
global_connect

# Hold the tie cells that the RTL names, which revision B rewires
foreach inst [get_cells -filter "ref_name =~ sg13g2_tie*"] {
  if {[string first . [get_name $inst]] >= 0} {
    set_dont_touch $inst
    puts "resize: holding [get_name $inst]"
  }
}

save_stage 3_place
