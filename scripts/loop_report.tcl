# Ordering loop slack at sign-off's slow corner

# Read the final layout with sign-off's slow-corner parasitics
# The libraries' script ends with repair settings that need a linked design; a report repairs nothing,
# so they are passed over.
source flow/settings.tcl
rename set_dont_use kept_set_dont_use
proc set_dont_use {args} {}
source flow/libraries.tcl
rename set_dont_use {}
rename kept_set_dont_use set_dont_use
read_def $::env(LOOP_DEF)
set spef $::env(LOOP_SPEF)
if {![file exists $spef]} {
  error "Loop: no parasitics at $spef; run the whole sign-off first"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Time with the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Report the key-match-to-decision paths and hold them to the reserve
set reserve $::env(LOOP_RESERVE)
set match [get_cells {ordering.entry*.table_entry.primary_equal* ordering.entry*.table_entry.secondary_equal* ordering.entry*.table_entry.primary_pick_equal* ordering.entry*.table_entry.secondary_pick_equal*}]
set decision [get_cells $decision_pattern]
set slack [worst_slack -max]
set path [lindex [find_timing_paths -from $match -to $decision -path_delay max] 0]
if {$path eq ""} {
  error "Loop: no path from the key match to the decision registers"
}
set loop_slack [get_property $path slack]
file mkdir $::env(LOOP_OUT)
report_checks -from $match -to $decision -path_delay max -group_path_count 20 -format end > $::env(LOOP_OUT)/loop_ends.rpt
report_checks -from $match -to $decision -path_delay max -fields {slew cap fanout} -digits 3 > $::env(LOOP_OUT)/loop_path.rpt
puts [format "Loop: key match to decision %.3f ns at the slow corner with maximum RC, reserve %.3f ns, design worst %.3f ns" \
  $loop_slack $reserve $slack]
if {$loop_slack < $reserve} {
  puts "Loop: FAIL, the reserve is not kept"
  exit 1
}
puts "Loop: PASS"
