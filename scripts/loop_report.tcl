# Ordering loop slack at sign-off's slow corner

# Read the final layout with sign-off's slow-corner parasitics
# The libraries' script ends with repair settings that need a linked design; a report repairs nothing,
# so they are passed over.
source flow/settings.tcl
rename set_dont_use kept_set_dont_use
proc set_dont_use {args} {}
source flow/libraries.tcl
rename set_dont_use {}
rename kept_set_dont_use set_dont_use
read_def $::env(LOOP_DEF)
set spef $::env(LOOP_SPEF)
if {![file exists $spef]} {
  error "Loop: no parasitics at $spef; run sign-off's parasitics check first"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Time with the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Count the nets with wires and loads
# Unconnected outputs and nets without wires or loads carry no parasitics and are left out, as in
# sign-off's parasitics check.
set loaded [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set loaded [$net getName] 1
  }
}
if {[dict size $loaded] == 0} {
  error "Loop: no net with wires and loads in $::env(LOOP_DEF)"
}

# Find those whose driver has no or partial parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create]
set drivers_found 0
set drivers_listed 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr drivers_found $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    incr drivers_listed
    if {[string match */* $name]} {
      set driver [get_pins -quiet $name]
      set to_layout sta::sta_to_db_pin
    } else {
      set driver [get_ports -quiet $name]
      set to_layout sta::sta_to_db_port
    }
    if {[llength $driver] != 1} {
      error "Loop: driver $name of the annotation report is not in the layout"
    }
    set net [[$to_layout $driver] getNet]
    if {$net ne "NULL" && [dict exists $loaded [$net getName]]} {
      dict set missing [$net getName] 1
    }
  } elseif {$line ne "" && ![string match "  *" $line]} {
    error "Loop: unread line in the annotation report: $line"
  }
}
if {$drivers_listed != $drivers_found} {
  error "Loop: the annotation report lists $drivers_listed drivers of the $drivers_found it found"
}
puts [format "Parasitics: %d nets with wires and loads, %d annotated, %d missing" \
  [dict size $loaded] [expr {[dict size $loaded] - [dict size $missing]}] [dict size $missing]]
if {[dict size $missing] > 0} {
  foreach name [lrange [dict keys $missing] 0 9] {
    puts "Parasitics: missing on $name"
  }
  puts [format "Loop: FAIL, %d of %d nets with wires and loads lack parasitics" [dict size $missing] [dict size $loaded]]
  exit 1
}

# Report the key-match-to-decision paths and hold them to the reserve
set reserve $::env(LOOP_RESERVE)
set match [get_cells {ordering.entry*.table_entry.primary_equal* ordering.entry*.table_entry.secondary_equal* ordering.entry*.table_entry.primary_pick_equal* ordering.entry*.table_entry.secondary_pick_equal*}]
set decision [get_cells $decision_pattern]
set slack [worst_slack -max]
set path [lindex [find_timing_paths -from $match -to $decision -path_delay max] 0]
if {$path eq ""} {
  error "Loop: no path from the key match to the decision registers"
}
set loop_slack [get_property $path slack]
file mkdir $::env(LOOP_OUT)
report_checks -from $match -to $decision -path_delay max -group_path_count 20 -format end > $::env(LOOP_OUT)/loop_ends.rpt
report_checks -from $match -to $decision -path_delay max -fields {slew cap fanout} -digits 3 > $::env(LOOP_OUT)/loop_path.rpt
# Report the paths through the cells that the ECO added behind the hold limit, given the base layout
set limit_slack ""
if {[info exists ::env(LOOP_BASE_DEF)] && $::env(LOOP_BASE_DEF) ne ""} {
  set base_cells [dict create]
  set handle [open $::env(LOOP_BASE_DEF)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*- (\S+) \S+ \+ } $line -> name]} {
      dict set base_cells $name 1
    }
  }
  close $handle
  set limit_flops [get_cells control.registers.hold_limit*]
  if {[llength $limit_flops] == 0} {
    error "Loop: no hold limit flip-flops in the ECO layout"
  }
  # Take every cell between the hold limit and the decision registers, new or kept by name: the ECO can
  # join the limit into the decision through a base cell whose function it changed, and no new cell
  # then lies on the loop.
  set limit_fanout [get_fanout -flat -only_cells -from [get_pins -of_objects $limit_flops -filter "direction == output"]]
  set decision_fanin [dict create]
  foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects $decision -filter "direction == input"]] {
    dict set decision_fanin [get_full_name $cell] 1
  }
  set limit_logic [lmap cell $limit_fanout { expr {[dict exists $decision_fanin [get_full_name $cell]] ? $cell : [continue]} }]
  set new_count 0
  foreach cell $limit_logic {
    if {![dict exists $base_cells [[sta::sta_to_db_inst $cell] getName]]} {
      incr new_count
    }
  }
  if {$new_count == 0} {
    error "Loop: no cell behind the hold limit is new to the base layout"
  }
  set through [get_pins -of_objects $limit_logic -filter "direction == output"]
  set limit_path [lindex [find_timing_paths -from $match -through $through -to $decision -path_delay max] 0]
  if {$limit_path eq ""} {
    error "Loop: no path from the key match through the hold limit's logic to the decision registers"
  }
  set limit_slack [get_property $limit_path slack]
  report_checks -from $match -through $through -to $decision -path_delay max -fields {slew cap fanout} -digits 3 \
    > $::env(LOOP_OUT)/loop_limit_path.rpt
  puts [format "Loop: key match through the %d cells between the hold limit and the decision (%d new) %.3f ns" \
    [llength $limit_logic] $new_count $limit_slack]
}

puts [format "Loop: key match to decision %.3f ns at the slow corner with maximum RC, reserve %.3f ns, design worst %.3f ns" \
  $loop_slack $reserve $slack]
if {$loop_slack < $reserve || ($limit_slack ne "" && $limit_slack < $reserve)} {
  puts "Loop: FAIL, the reserve is not kept"
  exit 1
}
puts "Loop: PASS"
