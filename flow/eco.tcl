# Hold-limit ECO on the routed base layout

set corners {slow fast}
source flow/settings.tcl
source flow/eco_settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set base $::env(FLOW_BASE)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count

# Read the base layout and the functional constraints
read_db $base/route.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $base/final/$design.$corner.spef
}
source flow/test_controls.tcl
source flow/ordering_region.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the centre of a cell
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {length} {
  global units
  format %.1f [expr {$length / double($units)}]
}

# Count the loads of a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the source of a net behind buffers and inverters, with the number of inversions on the way
proc net_root {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inverted]
}

# Find the clock leaves, nets of the tree whose loads are all flip-flops
proc clock_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [sink_count $net] == 0} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the cells that drive the clock tree, with their kind and place
proc clock_cells {} {
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      }
    }
  }
  return $cells
}

# Note every cell's kind and place, and the clock tree's cells
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set clock_before [clock_cells]
puts "ECO: base layout of [dict size $before] cells, [dict size $clock_before] of them in the clock tree"

# Check that the clock tree's cells are as they were
proc check_clock_tree {step} {
  global clock_before
  set now [clock_cells]
  dict for {name state} $clock_before {
    if {![dict exists $now $name] || [dict get $now $name] ne $state} {
      error "ECO: $step changed the clock tree cell $name"
    }
  }
  if {[dict size $now] != [dict size $clock_before]} {
    error "ECO: $step changed the number of clock tree cells from [dict size $clock_before] to [dict size $now]"
  }
}

# Keep signals on Metal2 to Metal5 as the routing does
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer -clock Metal3-$signal_top_layer
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Open an incremental global route, so that the edits below are routed again at its end
global_route -start_incremental

# Patch the base netlist with the ECO's logic
# The patch (scripts/eco_patch.py) adds the hold-limit registers, their load and readback, and each flush
# entry's limit compare ORed into the entry's full flag, and keeps every base gate. A netlist update that
# brings in the patched synthesis's changed cones replaces the decision logic of every flush entry, and
# its layouts missed setup by 0.5 to 2.7 ns (the run records of release 1.2's ECO). The equivalence
# checker proves the patched layout equal to the patched RTL.
set edited_nets {}
set eco_patch $build/update/patch.txt
source flow/eco_patch.tcl
check_clock_tree "the netlist patch"

# List the new cells, the new flip-flops and the cells that the patch changed
set added {}
set new_flops {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend new_flops $inst
    }
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
puts "ECO: the patch added [llength $added] cells, [llength $new_flops] of them flip-flops, and changed [llength $changed]"

# Find the centre of the cells that a flip-flop drives
proc load_centre {flop} {
  set x 0
  set y 0
  set count 0
  foreach output [$flop getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return [centre $flop]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Find the free spans of each row in the base layout, with the fill counted as free
# New cells named in span_taken count as taken too.
set span_taken [dict create]
proc free_spans {} {
  global before span_taken
  set block [ord::get_db_block]
  set taken [dict create]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {!([dict exists $before [$inst getName]] || [dict exists $span_taken [$inst getName]]) || \
          [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y spans} $taken {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x [$box xMin]
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    set row_free {}
    foreach span $spans {
      lassign $span left right
      if {$right <= [$box xMin] || $left >= [$box xMax]} {
        continue
      }
      if {$left > $x} {
        lappend row_free [list $x [expr {min($left, [$box xMax])}]]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < [$box xMax]} {
      lappend row_free [list $x [$box xMax]]
    }
    dict lappend free $y [list [$box xMin] [[$row getSite] getWidth] [$row getOrient] $row_free]
  }
  return $free
}

# Place a cell in the free span nearest a point that holds it with the given room in whole sites, and take the span
# Rows are searched outward from the point, until a row lies farther off than the best span found.
proc take_span {inst point room} {
  global spans
  set site [lindex [dict get $spans [lindex [dict keys $spans] 0]] 0 1]
  set room [expr {(($room + $site - 1) / $site) * $site}]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] + $room}]
  set half [expr {[$master getHeight] / 2}]
  set rows [lsort -integer -index 0 [lmap y [dict keys $spans] {
    list [expr {abs($y + $half - [lindex $point 1])}] $y
  }]]
  set best {}
  foreach entry $rows {
    lassign $entry height y
    if {$best ne "" && $height >= [lindex $best 0]} {
      break
    }
    set row_index 0
    foreach row [dict get $spans $y] {
      lassign $row origin site orient row_free
      set index 0
      foreach span $row_free {
        lassign $span left right
        if {$right - $left >= $width} {
          set x [expr {[lindex $point 0] - $width / 2}]
          set x [expr {$origin + (($x - $origin) / $site) * $site}]
          set x [expr {max($left, min($right - $width, $x))}]
          set length [expr {$height + abs($x + $width / 2 - [lindex $point 0])}]
          if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $y $row_index $index $x]
          }
        }
        incr index
      }
      incr row_index
    }
  }
  if {$best eq ""} {
    error "ECO: no free span holds [$inst getName]"
  }
  lassign $best length y row_index index x
  set rows [dict get $spans $y]
  lassign [lindex $rows $row_index] origin site orient row_free
  lassign [lindex $row_free $index] left right
  set row_free [lreplace $row_free $index $index [list $left $x] [list [expr {$x + $width}] $right]]
  dict set spans $y [lreplace $rows $row_index $row_index [list $origin $site $orient $row_free]]
  $inst setOrient $orient
  $inst setLocation [expr {$x + ($room / $site / 2) * $site}] $y
}

# Lift the fill, whose white space the new cells take
# The fill is laid again at the end, and each filler that no new cell overlaps goes back as it was.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Place each new flip-flop beside its loads, and hang it on a clock leaf of its own clock that has room
# Each hold-limit bit drives the compares of all 24 flush entries in the ordering controller, so the
# flip-flop is set down at the centre of its loads, where make_room below opens a place for it. Taking
# the nearest free span instead put the flip-flops 280 to 330 um from their loads (run r35's first
# layouts).
# The kit's fanout limit of 8 holds on the tree too, and the tree's cells stay as they are, so a new
# flip-flop can only join a leaf that drives fewer registers. Of the leaves with room, the one whose clock
# arrives earliest comes first, with each micron between its registers and the flip-flop counted as the
# settings' wire delay.
set leaves [clock_leaves]
set leaf_roots [dict create]
set leaf_arrivals [dict create]
foreach leaf $leaves {
  dict set leaf_roots $leaf [net_root $leaf]
  foreach iterm [$leaf getITerms] {
    if {![$iterm isOutputSignal]} {
      dict set leaf_arrivals $leaf [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        arrival_max_rise]
      break
    }
  }
}
# Make room for a new flip-flop at a point by shifting the base's gates beside it along their rows
# The rows round the flush entries hold no free span as wide as a flip-flop within 300 um (their
# whitespace lies in gaps of under 15 um), so the flip-flop is set down at the point and the legalizer
# shifts the gates in a window of the settings' width round it aside. Flip-flops, clock tree cells and
# cells outside the window stay locked. The shifted gates count among the ECO's moved cells.
# The flip-flops take the rows nearest the point in turn, each one row apart from the last.
proc make_room {flop point order} {
  global before changed span_taken eco_room_window units
  set block [ord::get_db_block]
  set near {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[lindex $point 0] > [$box xMin] && [lindex $point 0] < [$box xMax]} {
      lappend near [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}] $row]
    }
  }
  set near [lsort -integer -index 0 $near]
  set row [lindex $near [expr {2 * $order}] 1]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set width [[$flop getMaster] getWidth]
  set x [expr {$origin + (([lindex $point 0] - $width / 2 - $origin) / $site) * $site}]
  set y [[$row getBBox] yMin]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $y
  $flop setPlacementStatus FIRM
  set window [expr {round($eco_room_window * $units)}]
  set clock [clock_cells]
  set opened {}
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$inst eq $flop || $status eq "LOCKED" || $status eq "FIRM" || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $before [$inst getName]] && [[$inst getMaster] findMTerm SCD] eq "NULL" && \
          ![dict exists $clock [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && \
          [$box yMax] > $y - 2 * [$box dy] && [$box yMin] < $y + 3 * [$box dy] && \
          [$box xMax] > $x - $window && [$box xMin] < $x + $width + $window} {
      lappend opened $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  $flop setPlacementStatus PLACED
  set shifted 0
  foreach inst $opened {
    lassign [dict get $before [$inst getName]] master location orient
    if {[$inst getLocation] ne $location} {
      if {$inst ni $changed} {
        lappend changed $inst
      }
      incr shifted
    }
  }
  dict set span_taken [$flop getName] 1
  puts "ECO: [$flop getName] set down at its loads' centre, [llength $opened] gates round it free to shift, $shifted shifted"
}

# The new gates stand at rough places until they are packed below, so they stay out of the legalizer's way.
set centres {}
foreach flop $new_flops {
  lappend centres [load_centre $flop]
}
set rough {}
foreach inst $added {
  if {$inst ni $new_flops} {
    lappend rough [list $inst [$inst getLocation]]
    $inst setPlacementStatus UNPLACED
  }
}
set order 0
foreach flop $new_flops centre $centres {
  make_room $flop $centre $order
  incr order
}
foreach entry $rough {
  lassign $entry inst location
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set spans [free_spans]
foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set root [net_root [$clock_pin getNet]]
  set loads [load_centre $flop]
  set place [centre $flop]
  lappend edited_nets [$clock_pin getNet]
  $clock_pin disconnect
  set best {}
  foreach leaf $leaves {
    if {[dict get $leaf_roots $leaf] ne $root || [sink_count $leaf] >= $clock_fanout_limit} {
      continue
    }
    set x 0
    set y 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
    }
    set sinks [list [expr {$x / [sink_count $leaf]}] [expr {$y / [sink_count $leaf]}]]
    set cost [expr {[dict get $leaf_arrivals $leaf] + [microns [distance $sinks $place]] * $eco_wire_delay}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $leaf $sinks]
    }
  }
  if {$best eq ""} {
    error "ECO: no leaf of [lindex $root 0] has room for [$flop getName]"
  }
  lassign $best cost leaf sinks
  $clock_pin connect $leaf
  puts [format "ECO: %s placed %s um from the centre of its loads on clock leaf %s, %s um away, now of %d registers,\
    clock at %.3f ns" [$flop getName] [microns [distance [centre $flop] $loads]] [$leaf getName] \
    [microns [distance $sinks [centre $flop]]] [sink_count $leaf] [dict get $leaf_arrivals $leaf]]
}

# Pack each new gate into the free span nearest the placed cells that it joins
# Left to the legalizer, the gates of one compare spread over the full rows round the flush entries, up to
# 180 um from their first places, and the compare's five levels cost 2.4 ns. The gates therefore take
# free spans one by one in the patch's order, each nearest the centre of the base cells and the gates
# already packed on its nets, so that a compare grows outward from its entry's count and take gates.
# Nets of more than $eco_patch_wide pins, the limit bits, do not pull. A gate that drives the base's
# logic is not pulled by the new flip-flops' outputs either: those are registers that change only at a
# write, and the gate's time goes to the base path through it. Pulled towards the flip-flops, run r38's
# readback gates stood 300 um from the reply select that they feed, and its path missed by 0.13 ns.
proc drives_base {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal] && [dict exists $::before [[$other getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}
proc from_new_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] in $::new_flops} {
      return 1
    }
  }
  return 0
}
proc packed_centre {inst packed} {
  set x 0
  set y 0
  set count 0
  set base_load [drives_base $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::eco_patch_wide} {
      continue
    }
    if {$base_load && [from_new_flop $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ([dict exists $::before [$cell getName]] || [dict exists $packed [$cell getName]])} {
        lassign [centre $cell] cell_x cell_y
        incr x $cell_x
        incr y $cell_y
        incr count
      }
    }
  }
  if {$count == 0} {
    return [centre $inst]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}
set packed [dict create]
foreach flop $new_flops {
  dict set packed [$flop getName] 1
}
set farthest 0
foreach inst $added {
  if {[dict exists $packed [$inst getName]]} {
    continue
  }
  set point [packed_centre $inst $packed]
  take_span $inst $point 0
  dict set packed [$inst getName] 1
  set farthest [expr {max($farthest, [distance [centre $inst] $point])}]
}
puts "ECO: [expr {[llength $added] - [llength $new_flops]}] new gates packed into free spans, the farthest\
  [microns $farthest] um from the centre of its placed neighbours"

# Count the loads of a net
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}
# Find the net at a net's source behind buffers and inverters, with the number of inversions on the way
proc source_net {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  list $net $inverted
}

# Every net of a buffer tree from its source net, with its number of inversions
proc tree_nets {net} {
  set found [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_inv_\d+$} $master]} {
        set output [$inst findITerm Y]
        set next [expr {!$inverted}]
      } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
        set output [$inst findITerm X]
        set next $inverted
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend found [list [$output getNet] $next]
        lappend queue [list [$output getNet] $next]
      }
    }
  }
  return $found
}

# Take a new flip-flop's pin from the nearest net of its source's buffer tree that has room
# Any net of the tree with the same number of inversions and fewer loads than the kit's fanout limit may
# take the pin, a leaf beside another flip-flop or a net one level up, whichever has a cell nearest the
# flip-flop. The reset trees' nets are marked dont_touch, so the marks are lifted while the pin moves and
# set again.
proc nearest_equal {flop pin} {
  set net [[$flop findITerm $pin] getNet]
  lassign [source_net $net] source parity
  set place [centre $flop]
  set best {}
  foreach entry [tree_nets $source] {
    lassign $entry other_net inverted
    if {$inverted != $parity || $other_net eq $net || [llength [$other_net getBTerms]] > 0 || \
          [input_loads $other_net] >= $::clock_fanout_limit} {
      continue
    }
    foreach iterm [$other_net getITerms] {
      set length [distance [centre [$iterm getInst]] $place]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $other_net]
      }
    }
  }
  if {$best ne ""} {
    set target [lindex $best 1]
    set kept [$target isDoNotTouch]
    set kept_here [$net isDoNotTouch]
    $target setDoNotTouch 0
    $net setDoNotTouch 0
    lappend ::edited_nets $net
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $target
    $target setDoNotTouch $kept
    $net setDoNotTouch $kept_here
    puts "ECO: [$flop getName]/$pin joins [$target getName], a cell of it [microns [lindex $best 0]] um away"
  }
}
foreach flop $new_flops {
  nearest_equal $flop RESET_B
  nearest_equal $flop SCE
}

# Read the base layout's chains
set chain_source [dict create]
set handle [open $build/update/chains.txt]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "flop"} {
    dict set chain_source [lindex $fields 1] [lrange $fields 3 4]
  }
}
close $handle
set chain_next [dict create]
set chain_of [dict create]
set chain_length [dict create]
dict for {name source} $chain_source {
  if {[lindex $source 0] eq "flop"} {
    dict set chain_next [lindex $source 1] $name
  }
}
dict for {name source} $chain_source {
  if {[lindex $source 0] eq "port"} {
    set chain [lindex $source 1]
    set flop $name
    while {1} {
      dict set chain_of $flop $chain
      dict incr chain_length $chain
      if {![dict exists $chain_next $flop]} {
        break
      }
      set flop [dict get $chain_next $flop]
    }
  }
}

# Join each new flip-flop to the nearest link of a chain that is shortest at the time
# The chains stay within one flip-flop of each other, as the floorplan check demands, even where that
# takes a link from a chain farther off than the one next to the flip-flop. The new flip-flop takes the
# scan input of the link's second flip-flop and feeds that pin itself. Only links without buffers or
# delay cells between the two flip-flops are cut, and none behind a flip-flop that drives a port, whose
# clock-to-output the added scan load would slow.
proc drives_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [$master getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return 0
}

foreach flop $new_flops {
  set place [centre $flop]
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set best {}
  dict for {name next} $chain_next {
    if {[dict get $chain_length [dict get $chain_of $name]] > $shortest} {
      continue
    }
    set previous [$block findInst $name]
    set length [distance [centre $previous] $place]
    if {$best ne "" && $length >= [lindex $best 0]} {
      continue
    }
    set successor [$block findInst $next]
    set link [[$previous findITerm Q] getNet]
    if {$link ne "NULL" && [[$successor findITerm SCD] getNet] eq $link && ![drives_port $link]} {
      set best [list $length $previous $successor]
    }
  }
  if {$best eq ""} {
    error "ECO: no chain link for [$flop getName]"
  }
  lassign $best length previous successor
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm Q] connect $output
  }
  set scan_data [$flop findITerm SCD]
  if {[$scan_data getNet] ne "NULL"} {
    lappend edited_nets [$scan_data getNet]
    $scan_data disconnect
  }
  $scan_data connect [[$previous findITerm Q] getNet]
  [$successor findITerm SCD] disconnect
  [$successor findITerm SCD] connect $output
  set chain [dict get $chain_of [$previous getName]]
  dict set chain_of [$flop getName] $chain
  dict set chain_next [$flop getName] [$successor getName]
  dict set chain_next [$previous getName] [$flop getName]
  dict incr chain_length $chain
  puts "ECO: [$flop getName] joins chain $chain behind [$previous getName], [microns $length] um away"
}
set lengths [dict values $chain_length]
puts "ECO: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"


# Keep the repairs off every cell and net that the ECO has not touched
# A cell is touched if the ECO added or changed it, and a net if it joins such a cell. The rest, the
# clock tree among it, is marked dont_touch until the end, so that repairs size, buffer and move only
# the new logic and its nets.
proc touched {inst} {
  global before
  set name [$inst getName]
  expr {![dict exists $before $name] || \
          [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}
}
proc freeze_untouched {} {
  set block [ord::get_db_block]
  set open_nets [dict create]
  set frozen 0
  foreach inst [$block getInsts] {
    if {[touched $inst]} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set open_nets [[$iterm getNet] getName] 1
        }
      }
    } else {
      $inst setDoNotTouch 1
      incr frozen
    }
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {![dict exists $open_nets [$net getName]]}]
  }
  puts "ECO: $frozen untouched cells and their nets kept out of the repairs"
}
proc thaw {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# Legalize the new and changed cells beside their logic
# Repairs shift untouched neighbours aside to make room for their buffers, so those cells go back to
# their places first. Every cell that the ECO has not touched is then locked, so that only the new and
# changed ones move.
proc place_changes {} {
  global before changed
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $inst in $changed} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] eq $master && ([$inst getLocation] ne $location || [$inst getOrient] ne $orient)} {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
          [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
place_changes
check_clock_tree "the placement"

# Take the router's own repair settings where the make include names them
if {[info exists ::env(FLOW_ECO_REPAIR)]} {
  source $::env(FLOW_ECO_REPAIR)
}

# Repair the new logic's loads and timing on estimated wires
# The patch brings the new gates in at their smallest sizes, with no buffer on their wide nets.
freeze_untouched
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
place_changes

# Route again the nets of every cell that has changed since the last route, and the nets named
proc route_changes {nets} {
  global before routed reports
  set touched [dict create]
  foreach net $nets {
    dict set touched [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $state} {
      continue
    }
    dict set routed $name $state
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}
set routed $before
route_changes $edited_nets

# Extract the routed wires at each corner and time them
# Each timing of the routed layout writes its worst setup ends and paths to eco_routed_N.rpt
set routed_timings 0
proc time_routed {} {
  global corners build reports routed_timings
  foreach corner $corners {
    extract_parasitics -ext_model_file [corner_rules $corner]
    write_spef $build/update/$corner.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build/update/$corner.spef
  }
  free_test_controls
  set slacks [list [worst_slack -max] [worst_slack -min]]
  puts [format "ECO: routed setup slack %.3f ns, hold slack %.3f ns with the test controls free" {*}$slacks]
  incr routed_timings
  set handle [open $reports/eco_routed_$routed_timings.rpt w]
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout}
  }
  puts $handle $text
  close $handle
  return $slacks
}
set_extraction_vias lef
lassign [time_routed] setup hold

# Repair on the extracted wires where the change missed
# The rounds aim at the routed repair's margin, as the base layout's did, and stop once setup meets it.
# If the new logic alone cannot reach the margin, the untouched cells on the paths under it are freed
# for the next round too, up to the settings' number, and count among the ECO's resized cells. A round
# that may resize only the new logic loads its shared nets more and can lose slack on base paths.
for {set round 1} {$round <= 3 && ($setup < $routed_setup_margin || $hold < $routed_hold_margin)} {incr round} {
  global_route -start_incremental
  freeze_untouched
  if {$setup < $routed_setup_margin && $round > 1} {
    set freed [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $routed_setup_margin -group_path_count 1000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
        if {$inst eq "NULL"} {
          continue
        }
        if {[$inst isDoNotTouch] && [dict size $freed] < $eco_freed_cells} {
          $inst setDoNotTouch 0
          dict set freed [$inst getName] 1
        }
      }
    }
    puts "ECO: [dict size $freed] untouched cells on failing paths freed for repair"
  }
  if {$setup < $routed_setup_margin} {
    repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp
  }
  if {$hold < $routed_hold_margin} {
    repair_timing -hold -hold_margin $routed_hold_margin
  }
  place_changes
  route_changes {}
  lassign [time_routed] setup hold
}
check_clock_tree "the repair"
thaw
if {$setup < 0} {
  puts [format "ECO: setup still missed by %.3f ns after the routed repair" [expr {-$setup}]]
}

# Protect the gates on the new long wires
global_route -start_incremental
repair_antennas $antenna_cell -diode_only -ratio_margin $antenna_margin
place_changes
route_changes {}
check_antennas -report_file $reports/eco_antennas.rpt

# Lay the fill again
# Fillers that overlap no cell go back under their names, and new ones fill the rest.
set boxes [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master location orient
  set master [[ord::get_db] findMaster $master]
  lassign $location x y
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $boxes $y]} {
    foreach span [dict get $boxes $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
check_placement -verbose
puts "ECO: [llength $fillers] fillers lifted, $restored laid back as they were"

# Join new cells to the supplies
global_connect

# Count the cells that the ECO added, removed, moved and resized
set counts [dict create added 0 removed 0 moved 0 resized 0]
set now [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    dict incr counts resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict incr counts moved
  }
}
dict for {name state} $before {
  if {![dict exists $now $name] && [[[ord::get_db] findMaster [lindex $state 0]] getType] ne "CORE_SPACER"} {
    dict incr counts removed
  }
}
puts "ECO: cells added [dict get $counts added], removed [dict get $counts removed],\
  moved [dict get $counts moved], resized [dict get $counts resized]"
if {[dict get $counts moved] + [dict get $counts resized] > $eco_change_limit} {
  error "ECO: [expr {[dict get $counts moved] + [dict get $counts resized]}] cells moved or resized, over $eco_change_limit"
}

# Report the loop and the functional mode
hold_test_controls
ordering_report eco

# Report the paths of the new flip-flops, and the key match through the new logic behind them
# The key match reaches the new logic only on its way to the entries' own registers, not to the decision
# registers, so these paths end anywhere.
set new_logic {}
foreach cell [get_fanout -flat -only_cells -from [get_pins [lmap flop $new_flops {format %s/Q [$flop getName]}]]] {
  if {![dict exists $before [[sta::sta_to_db_inst $cell] getName]]} {
    lappend new_logic $cell
  }
}
set match [get_cells {ordering.entry*.table_entry.primary_equal* ordering.entry*.table_entry.secondary_equal*
  ordering.entry*.table_entry.primary_pick_equal* ordering.entry*.table_entry.secondary_pick_equal*}]
set handle [open $reports/eco_limit.rpt w]
foreach {label from through} [list "new flip-flops onward" [get_cells [lmap flop $new_flops {$flop getName}]] {} \
    "key match through the limit" $match [get_pins -of_objects $new_logic -filter "direction == output"]] {
  set options [list -from $from -path_delay max -fields {slew cap fanout}]
  if {[llength $through] > 0} {
    lappend options -through $through
  }
  with_output_to_variable text {
    report_checks {*}$options
  }
  set slack unconstrained
  regexp {(-?[0-9.]+) +slack \((MET|VIOLATED)\)} $text -> slack
  puts [format "Paths: %-28s worst setup slack %s" $label $slack]
  puts $handle $text
  with_output_to_variable ends {
    report_checks {*}$options -group_path_count 20 -format end
  }
  puts $handle $ends
}
close $handle

# Save the ECO's routing
write_db $build/route.odb
write_def $build/route.def
