# Placement of shortcut_engine

source flow/settings.tcl
source flow/libraries.tcl
source flow/eco_reserve.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Read the floorplan and the functional constraints
read_db $build/floorplan.odb
set_wire_values
read_sdc constraints/func.sdc
eco_reserve
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Leave white space around the ordering controller
# Its cells are spread by padding so that the hold-limit ECO finds free sites beside the loop's logic.
set ordering_cells [get_cells $ordering_pattern]
if {[llength $ordering_cells] == 0} {
  error "Place: no cells match $ordering_pattern"
}
set_placement_padding -instances $ordering_cells -left $ordering_padding -right $ordering_padding
puts "Place: [llength $ordering_cells] ordering controller cells padded by $ordering_padding sites"

# Leave white space in the control unit's registers and reply select too, where the ECO's load selects
# and readback gates go
set control_cells [get_cells $control_pattern]
if {[llength $control_cells] == 0} {
  error "Place: no cells match $control_pattern"
}
set_placement_padding -instances $control_cells -left $control_padding -right $control_padding
puts "Place: [llength $control_cells] control unit cells padded by $control_padding site"

# Fence the ordering controller if the settings give it a box
source flow/ordering_region.tcl
ordering_fence

# Place by timing
# The placer's own buffering is kept off, so that the SRAM flip-flops stay wired straight to their pins
# until they are moved. Repairs follow once every cell has its place.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Pull the SRAM flip-flops up to their pins, and the decision registers back to the ordering controller
source flow/sram_flops.tcl
ordering_pull_decision

# Place the spare cell groups
source flow/spare_cells.tcl

# Build the reset trees of the core and the hold banks
source flow/reset_tree.tcl
build_reset_trees

# Stitch the scan chains by the placed locations
source flow/scan_stitch.tcl

# Buffer every port
# The test controls are freed first, because repairs leave the nets of ports under case analysis
# unbuffered, and scan_en and scan_mode need their buffer trees.
source flow/test_controls.tcl
source flow/ports.tcl
free_test_controls
buffer_ports -buffer_cell $port_buffer
puts "Ports: [buffer_remaining_ports] inputs buffered by hand"
report_unbuffered_ports buffering

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
ordering_adopt
sram_flops_tile
detailed_placement
sram_flops_release

# Repair again on the legal places
# Legalization moves some repaired cells up to 200 um, most of them out of the rows beside the hold
# banks' SRAMs, and the paths through them then miss by up to 2 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
sram_flops_tile
detailed_placement
sram_flops_release
check_placement -verbose

# Report the functional mode
report_unbuffered_ports placement
hold_test_controls
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Report the plan's path groups
set stage place
source flow/path_report.tcl
ordering_report place

# Join new cells to the supplies
global_connect

# Save the placement
write_db $build/place.odb
write_def $build/place.def
