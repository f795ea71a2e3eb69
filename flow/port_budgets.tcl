# Port budgets at the fast corner

# Read the SDC's arrival helper into this session, since the SDC reader keeps its own
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Give the input ports the fast corner's own hold budget
# With both corners loaded, the SDC counts port budgets from the one register whose arrival lies nearest
# the mean at both corners together. Sign-off times one corner at a time, from the register nearest that
# corner's own mean, and at the fast corner that register can sit well before the shared one. The input
# ports' minimum delays move earlier by the difference, so that hold repair meets sign-off's budget.
proc fast_port_budget {} {
  global mac_pins sar_pins ctrl_pins scan_input_port
  set arrivals [::clock_arrival::sinks clk_core]
  if {![dict exists $arrivals fast]} {
    puts "Ports: no fast corner loaded, budgets kept"
    return
  }
  set shared [lindex [at_mean_arrival clk_core] 3]
  set fast [dict get $arrivals fast]
  if {![dict exists $fast $shared]} {
    error "Ports: no fast-corner arrival for the reference register [get_full_name $shared]"
  }
  set mean [::clock_arrival::mean $fast]
  set nearest ""
  dict for {pin time} $fast {
    if {$nearest eq "" || abs($time - $mean) < abs([dict get $fast $nearest] - $mean)} {
      set nearest $pin
    }
  }
  set shift [expr {[dict get $fast $shared] - [dict get $fast $nearest]}]
  puts [format "Ports: fast-corner reference %s is %.3f ns before the shared reference %s" \
    [get_full_name $nearest] $shift [get_full_name $shared]]
  if {$shift <= 0.0} { return }
  set inputs [get_ports -quiet [concat $mac_pins $sar_pins $ctrl_pins "$scan_input_port*"] -filter "direction == input"]
  set_input_delay -clock clk_core -reference_pin $shared -min [expr {-$shift}] $inputs
  puts [format "Ports: minimum input delay of %d inputs moved to -%.3f ns" [llength $inputs] $shift]
}
