# Reserve of the base layout for the ECO and the metal revision

# The hold-limit ECO puts a six-bit compare in front of each flush entry's full flag, a select in front
# of the ORDER_CONFIG timeout's load and a gate in the reply select's read data bits 8 to 13. The metal
# revision puts two spare gates in front of reply bits 0 and 1, and taps each egress unit's clock gate
# enable for its held-frame flag. The base's placement, clock tree and routing repairs hold the paths
# that these lengthen to a shorter delay, so that the base keeps the time that the changes' cells and
# wires take. The final reports, the route check and sign-off time the base with the functional
# constraints alone.
#
# Run r38's first bases kept 0.15 to 0.51 ns from the held counts to the order FIFO pushes, against 0.84
# ns in run r37, and the ECO on them missed these paths by 0.10 to 0.40 ns; the metal revision on the
# base with the ECO's reserves alone missed reply bit 0 by 0.60 ns and its flag's skid bits, behind the
# clock gate enable of uplink 0, by 0.48 ns.
proc eco_reserve {} {
  global eco_reserve_count eco_reserve_load eco_reserve_readback m1_reserve_readback m1_reserve_enable
  set period [get_property [get_clocks clk_core] period]
  set counts [get_cells ordering.entry*.table_entry.count*]
  set_max_delay [expr {$period - $eco_reserve_count}] -from $counts -to [get_pins ordering.order_entry*/D]
  set_max_delay [expr {$period - $eco_reserve_count}] -from $counts -to [get_pins ordering.decision*/D]
  set_max_delay [expr {$period - $eco_reserve_load}] -to [get_pins control.registers.timeout_limit*/D]
  set readback {}
  foreach bit {8 9 10 11 12 13} {
    lappend readback {*}[get_pins "control.parser.reply_data\\\[$bit\\\]*/D"]
  }
  set_max_delay [expr {$period - $eco_reserve_readback}] -to $readback
  set id_bits {}
  foreach bit {0 1} {
    lappend id_bits {*}[get_pins "control.parser.reply_data\\\[$bit\\\]*/D"]
  }
  set_max_delay [expr {$period - $m1_reserve_readback}] -to $id_bits
  set enables [get_pins egress*.unit.gate.gate/GATE]
  set_max_delay [expr {$period - $m1_reserve_enable}] -to $enables
  puts [format "Reserve: %d held-count registers %.1f ns, %d timeout loads %.1f ns, %d ECO readback inputs %.1f ns,\
    %d metal revision readback inputs %.1f ns, %d clock gate enables %.1f ns" \
    [llength $counts] $eco_reserve_count [llength [get_pins control.registers.timeout_limit*/D]] $eco_reserve_load \
    [llength $readback] $eco_reserve_readback [llength $id_bits] $m1_reserve_readback [llength $enables] $m1_reserve_enable]
}
