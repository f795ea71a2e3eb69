# Routing of shortcut_engine

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/eco_reserve.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Read the clock tree and the functional constraints
read_db $build/cts.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
eco_reserve
set_propagated_clock [all_clocks]
source flow/test_controls.tcl
free_test_controls

# Keep signals on Metal2 to Metal5
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal3-$signal_top_layer
source flow/routing_capacity.tcl

# Route globally and repair on the routed wires
global_route -congestion_report_file $reports/route_congestion.rpt
check_gcell_grid $gcell_size
estimate_parasitics -global_routing

# Time the ports from the routed tree
# The port budgets count from the clock arrival with the parasitics that the constraints see when they
# are read, so they are read again now that the tree's wires are routed.
read_sdc constraints/func.sdc
eco_reserve
set_propagated_clock [all_clocks]
free_test_controls
source flow/port_budgets.tcl
fast_port_budget
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair on the extracted wires where the flow provides a routed repair
# Detours around crowded channels add wire that global routing did not foresee. The repair extracts
# with the slow corner's rules, which sign-off's setup check reads, first with the platform's vias and
# then again with the LEF's.
if {[info exists ::env(FLOW_ROUTE_REPAIR)]} {
  set extraction_rules [corner_rules slow]
  source $::env(FLOW_ROUTE_REPAIR)
  set_extraction_vias lef
  source $::env(FLOW_ROUTE_REPAIR)
}

# Protect the gates that the routed repair put on long wires
# The routed repair hangs hold buffers on input ports after the router has cured antennas, and the long
# port wires then break the ratio again. Diodes go on every net within the margin, and the router joins them.
global_route -start_incremental
repair_antennas $antenna_cell -diode_only -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

# Join new cells to the supplies
global_connect

# Save the routing
write_db $build/route.odb
write_def $build/route.def
