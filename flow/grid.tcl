# Power grid

# Connect the supplies
# The SRAMs' array supply joins the core supply, as the block has one supply pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block's supply pins are the TopMetal1 straps, which the top reaches from TopMetal2. Every rail joins
# each TopMetal1 strap of its net by a via stack. The core has no Metal5 straps, because the grid builder
# joins a rail under a Metal5 strap of its net to that strap alone and leaves out the rail's stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $supply_top_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]

add_pdn_connect -grid core_grid -layers [list Metal1 $supply_top_layer]

# SRAM grids
# Metal5 straps cross each macro's upright Metal4 supply pins and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $supply_top_layer]

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
