# Clock insertion delay and skew at one corner

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
set_thread_count $thread_count

# Pick the corner's timing views
# One corner is loaded in each session, because with several loaded the clock arrivals of one corner
# can be mixed into another's.
set corner $::env(CLOCK_CORNER)
set view_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}
if {![dict exists $view_names $corner]} {
  error "Clock report: no timing views for corner $corner"
}
lassign [dict get $view_names $corner] cell_view memory_view
read_liberty [view lib $kit/sg13g2_stdcell/lib/$cell_view.lib]
foreach memory $memories {
  read_liberty [view lib $kit/sg13g2_sram/lib/${memory}_$memory_view.lib]
}

# Read the routed layout, the functional constraints and the corner's parasitics
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
puts "Clock report: corner $corner, [llength [get_cells *]] instances, parasitics from $::env(CLOCK_SPEF)"

# Sort the clock pins into registers and SRAMs
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach name {A_CLK B_CLK} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $pin]} {
      lappend sram_pins $pin
    }
  }
}
set sram_names [lmap pin $sram_pins { get_full_name $pin }]
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $sram_names} {
    lappend register_pins $pin
  }
}

# Report the latest rising clock arrival at each group of pins
proc report_arrivals {corner group pins} {
  set count 0
  set unclocked 0
  set earliest {}
  set latest {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    incr count
    if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq {} || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    puts "Clock $corner $group none clocked, $unclocked unclocked"
    return
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "Clock %s %s %d clocked %d unclocked insertion %.4f earliest %.4f skew %.4f" \
    $corner $group $count $unclocked [lindex $latest 0] [lindex $earliest 0] $skew]
  puts [format "Clock %s %s latest %.4f at %s" $corner $group {*}$latest]
  puts [format "Clock %s %s earliest %.4f at %s" $corner $group {*}$earliest]
}
report_arrivals $corner registers $register_pins
report_arrivals $corner srams $sram_pins
