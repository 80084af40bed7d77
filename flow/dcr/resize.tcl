# dcr placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl

open_stage 3_2_spares
set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# Buffer the ports, then repair slew, capacitance and fanout from Liberty
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
puts "resize: design repaired"

# Legalize, spares included. The wide reach lets a cell that the global
# placer left between the back-to-back line SRAMs find a row.
detailed_placement -max_displacement {1000 300}
optimize_mirroring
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
