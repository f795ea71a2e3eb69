# ECO reserve of the base layout

# The hold-limit ECO puts a six-bit compare in front of each flush entry's full flag, a select in front
# of the ORDER_CONFIG timeout's load and a gate in the reply select's read data bits 8 to 13. The base's
# placement, clock tree and routing repairs hold the paths that these lengthen to a shorter delay, so
# that the base keeps the time that the ECO's cells and their wires take. The final reports, the route
# check and sign-off time the base with the functional constraints alone.
#
# Run r38's first bases kept 0.15 to 0.51 ns from the held counts to the order FIFO pushes, against 0.84
# ns in run r37, and the ECO on them missed these paths by 0.10 to 0.40 ns. The reserves are the
# widest that those ECOs took from each family: 0.8 ns from a held count to the release's push and to
# the decision register, 0.6 ns into the timeout's load and 0.4 ns into the six reply bits.
proc eco_reserve {} {
  global eco_reserve_count eco_reserve_load eco_reserve_readback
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
  puts [format "Reserve: %d held-count registers, %d timeout load and %d readback inputs held %.1f, %.1f and %.1f ns short" \
    [llength $counts] [llength [get_pins control.registers.timeout_limit*/D]] [llength $readback] \
    $eco_reserve_count $eco_reserve_load $eco_reserve_readback]
}
