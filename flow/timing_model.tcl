# Timing model of shortcut_engine at one corner

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
source flow/corner_views.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set handoff $build/handoff
file mkdir $handoff
set_thread_count $thread_count

# Read this corner's timing views alone
# With several corners loaded, the fast model takes the slow corner's clock-to-output delays, which
# hides hold misses at the top.
read_corner_views $corner

# Read the routed layout and the corner's parasitics
read_def $build/final/$design.def
set parasitics [corner_parasitics $build $design $corner]
read_spef $parasitics

# Write the functional constraints without port drivers and clock uncertainty
# A driving cell on clk_core adds its delay to every arc of the model, and the top applies its own
# uncertainty to each check of the model, so both are left out. The derates stay, because they act
# on the block's own clock and data paths inside the arcs.
set handle [open constraints/func.sdc]
set lines [split [read $handle] \n]
close $handle
set scratch $build/handoff_scratch
file mkdir $scratch
set constraints $scratch/model_$corner.sdc
set handle [open $constraints w]
foreach line $lines {
  if {![regexp {^\s*(set_driving_cell|set_clock_uncertainty)\s} $line]} {
    puts $handle $line
  }
}
close $handle

# Read the constraints with the clock tree in place
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "Model: corner $corner, [llength [get_cells *]] instances, parasitics from $parasitics"
report_wns
report_worst_slack -min

# Write the model
set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "Model: $model"
