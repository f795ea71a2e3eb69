# Nets on the base revision's paths with little setup slack, which the metal revision's taps avoid

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set out $::env(M1_CRITICAL)
set_thread_count $thread_count

# Read the base's routed layout with its extracted slow and fast parasitics
read_db $build/route.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.$corner.spef
}

# Every net whose driver lies on a setup path of clk_core with less than its margin of slack: the worst
# slack through each output pin, so that a net counts however many worse paths share its endpoints.
# A tap adds a first stage's input and its wire, which may run 100 um and more; the delay that this
# adds falls with the driver's strength. On a drive-1 cell it cost 0.49 ns in run r31 (an inv_1 driving
# 117 fF), so the margin is 1.0 ns divided by the driver's drive strength (0.5 ns at drive 2, 0.125 ns
# at drive 8).
set margin 1.0
set nets [dict create]
set pins 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  incr pins
  set slack [get_property $pin slack_max]
  set drive 1
  regexp {_(\d+)$} [get_property [get_cells -of_objects $pin] ref_name] -> drive
  if {$slack ne "" && $slack < $margin / max($drive, 1)} {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
foreach port [get_ports -filter "direction == input"] {
  set slack [get_property $port slack_max]
  if {$slack ne "" && $slack < $margin} {
    dict set nets [get_full_name $port] 1
  }
}
set handle [open $out w]
foreach net [lsort [dict keys $nets]] {
  puts $handle $net
}
close $handle
if {$pins == 0} {
  error "Critical: no output pin was read"
}
puts "Critical: $pins output pins read, [dict size $nets] nets with less than $margin ns over their driver's drive strength, in $out"
