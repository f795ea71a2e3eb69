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
# The block's supply pins are the TopMetal1 straps, which the top reaches from TopMetal2. The rails join
# the TopMetal1 straps by via stacks, and the Metal5 straps run along the rails between them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_top_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $supply_top_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]

# Lay the Metal5 straps over rails of their own nets
# The first row's lower rail is ground, so a power strap starts one row up. The grid builder only sees
# a rail joined where a Metal1 to Metal5 connection exists, which it would fill along the whole strap and
# so close Metal2 to Metal4 under it; a few cut columns give one stack per strap piece instead.
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $core_strap_width -starts_with POWER \
  -pitch [expr {$core_strap_rows * $row_height}] \
  -offset [expr {$row_height - $core_strap_width / 2}] \
  -spacing [expr {$core_strap_ground_rows * $row_height - $core_strap_width}]
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_top_layer]
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core_grid -layers [list Metal5 $supply_top_layer]

# SRAM grids
# Metal5 straps cross each macro's upright Metal4 supply pins and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $supply_top_layer]

pdngen
