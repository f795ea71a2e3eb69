# Routing of the metal revision's changed nets

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
set_thread_count $thread_count

# Read the scratch layout, where every held net is special wiring
read_def $build/update/scratch.def

# Route the changed nets on Metal1 to Metal4
# The change crosses no SRAM, whose Metal1 to Metal4 are the macro's, and leaves Via4 and every layer
# above it as the base made them. Antenna violations are cured with metal bridges alone: by default the
# router adds a diode cell, which a metal-only change cannot have (run r32's first layout got one, and
# its branch kept a via down to where the diode had stood).
set_routing_layers -signal $signal_bottom_layer-Metal4
global_route -congestion_report_file $reports/m1_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $reports/m1_scratch_drc.rpt \
  -bridge_antennas -verbose 1
write_def $build/update/scratch_routed.def
