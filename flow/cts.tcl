# Clock tree of shortcut_engine

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
source flow/eco_reserve.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Read the placement and the functional constraints
read_db $build/place.odb
set_wire_values
read_sdc constraints/func.sdc
eco_reserve
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Drop the ordering fence, whose cells have their places
# The tree's buffers join no group, and with the fence in force they were legalized outside it, which
# tripled the tree's skew.
source flow/ordering_region.tcl
ordering_unfence

# Lift the soft blockages over the SRAM channels
# They kept other logic out of the channels during global placement. Left in, they turned the tree's
# buffers away from the channel rows, and the channel registers' clocks came back in from above the SRAMs.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Free the test controls for repair
source flow/test_controls.tcl
free_test_controls

# Build the tree
# The leaves take at most eight sinks, the kit's fanout limit, and skew is bounded well inside the 0.6 ns
# of the specification so that routing keeps some of it.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -buf_list $cts_buffers -root_buf $cts_root_buffer

# Clock the SRAMs early
source flow/sram_clock.tcl

# Leave room for late flip-flops
source flow/clock_room.tcl

# Time the ports against the built tree
# The port budgets count from the mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
eco_reserve
set_propagated_clock [all_clocks]
free_test_controls
source flow/port_budgets.tcl
fast_port_budget

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Give registers far from their leaf a buffer of their own
# The tree can leave a few registers on a leaf across the core, whose clock edge then fails sign-off's
# bound of 150 ps at the typical corner (161 ps on the first layout), which the settings' limit at the
# slow corner stands for. The buffer stands among those registers, driven from their leaf. This follows
# the repairs, which resize the tree's leaves.
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}
set split 0
dict for {net pins} $slow_sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
  insert_buffer -buffer_cell [lindex $cts_buffers 0] -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name clock_split -net_name clock_split_net
  incr split [llength $pins]
}
puts "Clock: $split register clock pins over $clock_slew_limit ns at the slow corner moved behind\
  [dict size $slow_sinks] buffers of their own"
detailed_placement
check_placement -verbose

# Report hold with the test controls free, which covers the shift mode
estimate_parasitics -placement
puts [format "Hold: worst slack %.3f ns with the test controls free" [worst_slack -min]]

# Report the functional mode
hold_test_controls
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

# Report the slowest edge at a register's clock pin
# Sign-off bounds it at the typical corner, which the flow does not time, and the slow corner reads
# about 1.4 times as slow there.
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew} {
    set clock_slew [get_property $pin slew_max]
    set clock_slew_pin [get_full_name $pin]
  }
}
puts [format "Clock: slowest edge at a register %.3f ns at the slow corner, at %s" $clock_slew $clock_slew_pin]

# Report the plan's path groups
set stage cts
source flow/path_report.tcl
ordering_report cts

# Join new cells to the supplies
global_connect

# Save the tree
write_db $build/cts.odb
write_def $build/cts.def
