# Synthesis of shortcut_engine

# Usage: gatesyn tools/synth.tcl OUTPUT_FOLDER SDC SOURCES..
set output [lindex $argv 0]
set constraints [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $output

set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 8}]

# Libraries at the slow corner
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar scan flops and clock gates from mapping
# Scan flops with a reset come in by the flow's swap after the floorplan, and clock gates stand only where
# the wrappers instantiate them. The set and reset scan flop stays free, since it is the kit's only flop
# with an asynchronous set.
set_dont_use {sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Keep registers as written
# The sign-off register check pairs flip-flops with the source by name, so registers that are constant or
# equal after reset must stay, and none may hold its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group the cells by module
# Logic is still optimised across module borders, but every gate keeps its module's path in the flat
# netlist, so that the layout can find a unit's cells by name.
set_keep_hierarchy -all -across

# Read the design
# Array bits are counted over the whole array, first element high, as sign-off's RTL reader names them
# (lookup.queue_request[121] is entry 0, bit 21). Named by element, they paired with it only by behaviour.
read_rtl -arrays registers -top shortcut_engine {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Keep the clock gate cells
# An always-enabled gate is kept only under dont_touch, and every gate must reach the layout as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# Build and write
synthesize -stages $output/stages
write_hints $output/hints
write_netlist -flat -paths $output/shortcut_engine.v

# Report
report_cell_usage -flat
report_design_area
report_checks -path_count 5
