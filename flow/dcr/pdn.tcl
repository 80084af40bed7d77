# dcr power grid

source [file join [file dirname [info script]] setup.tcl]
source $flow_root/lib/load.tcl
source $flow_root/lib/checks.tcl

open_stage 2_3_scan

# Supply nets of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, Metal5 straps along them, TopMetal1 straps
# across both. The TopMetal1 straps are the block's supply pins. Each
# Metal5 strap lies midway between two rails and is kept to 1 um, because
# a wider one, or one over a rail, blocks the rails' via stacks to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set strap_offset [expr {3.5 * $row_height - $strap_width / 2}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list $strap_layer TopMetal1]

# SRAM grid: dense Metal5 straps across the Metal4 supply pins, which sit
# along the pin edge of each macro only
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer TopMetal1]

pdngen

# Check every supply pin and both nets
check_supplies $report_dir/pdn_supplies.txt

save_stage 2_4_pdn
