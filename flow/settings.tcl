# Layout settings of shortcut_engine

# Design
set design shortcut_engine

# Floorplan
# The core is frozen at the outline of the RTL freeze, 6,073 sites by 482 rows (2,915.04 x 1,821.96 um),
# which 62% starting utilization and a 1.6:1 ratio gave then. Later RTL changes fill it a little more.
set core_sites 6073
set core_rows 482
set core_margin 10.0
set macro_halo 20.0
# Gaps that the wires across a row of SRAMs pass through, wider than two halos
set macro_gap 100.0
set lookup_west_space 60.0
set lookup_channel 100.0
set hold_channel 90.0
set egress_strip 220.0
set lookup_pattern {*learp*}
set shortcut_pattern {*shortcut*}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set mac_pins {mac_*}
set sar_pins {sar_*}
set ctrl_pins {ctrl_*}
set south_pins {scan_* clk_core rst_core_n}
set port_buffer sg13g2_buf_2

# Routing layers
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set supply_top_layer TopMetal1

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# Scan
set scan_chains 16
set scan_cell sg13g2_sdfrbp_1
set scan_replaced {sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set scan_kept {sg13g2_sdfbbp_1}
set scan_enable_port scan_en
set scan_input_port scan_in
set scan_output_port scan_out
set synchronizer_pattern {reset_sync.*}

# Placement
# The placer raises a target below the cells' share of the free area, paddings included, to that share
# rounded up to the next hundredth (GPL-0302): 0.89 since the flush entries wait for each other (run
# r38), 0.86 before.
set place_density 0.85
set ordering_pattern {ordering.*}
set ordering_padding 2
# The ECO's load selects and readback gates splice into the control unit's registers and reply select,
# whose rows the placer otherwise fills: run r38's first base held no free site within 30 um of them,
# and the ECO packed its readback gates up to 123 um away.
set control_pattern {control.parser.* control.registers.*}
set control_padding 1

# Reserves: how much shorter than the clock the base's repairs hold the paths that the ECO and the metal
# revision lengthen, in ns (flow/eco_reserve.tcl)
set eco_reserve_count 0.8
set eco_reserve_load 0.6
set eco_reserve_readback 0.4
set m1_reserve_readback 0.9
set m1_reserve_enable 1.2
set decision_pattern {ordering.decision* ordering.descriptor_link*}
# Left empty, because the fence cost the routed lookup-to-ordering paths more than the loop gained.
# A box {left bottom right top} in microns, such as {800 845 1995 1440}, turns it on.
set ordering_fence_box {}
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Reset tree
# Fanouts and buffers go by level from the leaves, the last also for every level above. A leaf takes
# eight resets, the kit's fanout limit, which sign-off holds on every net. Higher levels take four,
# which keeps their wires short between a bank's groups of flip-flops.
set reset_tree_registers {hold.banks*.unit.reset_release.stage* reset_sync.stage[1]*}
set reset_tree_fanouts {8 4}
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Spare cells
# A group holds the gates of one small metal-only change: a held or status bit in each flip-flop, a
# field bit in each mux, and a few compare gates. Every other input is tied low, the resets high.
set spare_prefix spare
set spare_group {
  flop sg13g2_sdfrbp_1 2
  mux2 sg13g2_mux2_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  xnor2 sg13g2_xnor2_1 1
  buf4 sg13g2_buf_4 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_high_pins {RESET_B}
set spare_flow_pins {CLK SCE SCD}
set spare_group_rows 3
set spare_region_size 250.0
set spare_logic_share 0.25
set spare_late_patterns {ordering.* control.registers.* egress*}
set spare_late_share 0.25
set spare_late_split 2
set spare_search 100.0

# Path groups
set ingress_pattern {ingress*}
set processor_pattern {processors*}
set egress_pattern {egress*}
set hold_pattern {hold.*}
set lookup_unit_pattern {lookup.*}

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.3
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_levels 3
set sram_clock_buffer sg13g2_buf_8
# A tap farther than this from its tree buffer starts with a buffer of its own there
set sram_clock_tap_reach 150.0
set sram_clock_feed_cell sg13g2_buf_16
set sram_clock_excluded {lookup.vc_table.*}
set clock_fanout_limit 8
# Units whose full clock leaves are split, for the flip-flops of later changes
set clock_room_patterns {control.registers.* ordering.*}
set clock_slew_limit 0.2
set setup_margin 0.0
set routed_setup_margin 0.1
set hold_margin 0.1
# The routed repair keeps 0.08 ns of hold, because the layout tool's hold at the fast corner has read
# up to 30 ps above sign-off's.
set routed_hold_margin 0.08

# Routing
# A base share on every layer, and a further share on Metal2 and Metal3 among the cells, whose pins
# take tracks there. Outside the cells, in the SRAMs' halos and the blocked gap between the hold
# columns, Metal2 and Metal3 keep every track: no cell pin is there, and most wires run straight
# through. With 0.15 there too, the gap's vertical tracks were all taken beside the top row of hold
# SRAMs.
# The router's gcells are squares of 15 Metal2 pitches from the die's corner, which the capacity
# rectangles follow (the route step checks it).
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.15 Metal5 0.15}
set cell_area_adjustments {Metal2 0.65 Metal3 0.5}
set gcell_size 7.2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Antenna diodes after the routed repair
set antenna_cell sg13g2_antennanp
set antenna_margin 10
