# Constraints of one mode for the hand-off

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
source flow/corner_views.tcl
set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
set handoff $build/handoff
file mkdir $handoff
set_thread_count $thread_count

# Read the slow corner, where the port budgets bind
read_corner_views slow
read_def $build/final/$design.def
read_spef [corner_parasitics $build $design slow]

# Read the mode's constraints with the clock tree in place
# The budgets count from a register whose clock arrives near the mean, which the sign-off helper finds
# on this layout. The written file names that register and needs no helper.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints
set written $handoff/$design.$mode.sdc
write_sdc -digits 4 $written
puts "Constraints: $written, mode $mode"
