# Final reports of shortcut_engine

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Read the routing and the functional constraints
read_db $build/route.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the wires at nominal RC with the LEF's vias for the clock report
# The clock report scales this extraction to each corner itself, and the corner files below differ
# from it only by those factors.
file mkdir $build/final
set_extraction_vias lef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef

# Extract the wires at each corner and time with them
foreach corner $corners {
  extract_parasitics -ext_model_file [corner_rules $corner]
  write_spef $build/final/$design.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final/$design.$corner.spef
}
report_parasitic_annotation

# Time the ports from the extracted tree, with the fast corner's hold budget as sign-off has it
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/port_budgets.tcl
fast_port_budget

# Report hold with the test controls free, which covers the shift mode
source flow/test_controls.tcl
free_test_controls
set test_hold [worst_slack -min]
puts [format "Hold: worst slack %.3f ns with the test controls free" $test_hold]
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_test_hold_ends.rpt
hold_test_controls

# Report
report_wns
report_tns
report_worst_slack -min
report_clock_skew
report_design_area
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/final_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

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

# Count the signal nets that have pins to join and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Write the figures that the route check reads
set figures [open $reports/final_figures.rpt w]
puts $figures [format "setup_wns_ns %.4f" [worst_slack -max]]
puts $figures [format "setup_tns_ns %.4f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ns %.4f" [worst_slack -min]]
puts $figures [format "test_hold_wns_ns %.4f" $test_hold]
puts $figures [format "clock_slew_ns %.4f" $clock_slew]
puts $figures "unrouted_nets $unrouted"
close $figures
puts "Figures: [string map {\n {, }} [string trim [read [set handle [open $reports/final_figures.rpt]]]]]"
close $handle

# Report the plan's path groups
set stage final
source flow/path_report.tcl
source flow/ordering_region.tcl
ordering_report final

# Report recovery and removal at each corner
foreach corner $corners {
  set slacks {}
  foreach {check delay} {recovery max removal min} {
    with_output_to_variable text {
      report_checks -path_group asynchronous -path_delay $delay -corner $corner -group_path_count 20 -format end
    }
    set handle [open $reports/final_${check}_$corner.rpt w]
    puts $handle $text
    close $handle
    set slack none
    regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
    lappend slacks $slack
  }
  puts [format "Paths: %-28s worst recovery slack %s, removal %s" "resets at the $corner corner" {*}$slacks]
}

# Report the ports without a buffer
source flow/ports.tcl
report_unbuffered_ports routing

# Write the netlist and the layout
write_verilog $build/final/$design.v
write_def $build/final/$design.def
