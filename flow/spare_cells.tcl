# Spare cells

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cut the core into the grid of regions
set columns [expr {max(1, round([$core dx] / ($spare_region_size * $units)))}]
set region_rows [expr {max(1, round([$core dy] / ($spare_region_size * $units)))}]
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $region_rows}]

# Find the pattern of a unit where late changes fall that a cell's name matches
proc late_pattern {name} {
  global spare_late_patterns
  foreach pattern $spare_late_patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# Add an area to a region's sum
proc add_area {name key area} {
  upvar $name sums
  if {[dict exists $sums $key]} {
    set area [expr {[dict get $sums $key] + $area}]
  }
  dict set sums $key $area
}

# Read a region's sum
proc region_area {sums key} {
  expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}
}

# Sum the placed cell area of each region, and the share of it in the late-change units
set cell_area [dict create]
set late_area [dict create]
set late_cells [dict create]
foreach pattern $spare_late_patterns {
  dict set late_cells $pattern 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $region_width)))}]
  set row [expr {min($region_rows - 1, max(0, int(($y - [$core yMin]) / $region_height)))}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  add_area cell_area "$column $row" $area
  set pattern [late_pattern [$inst getName]]
  if {$pattern ne ""} {
    add_area late_area "$column $row" $area
    dict incr late_cells $pattern
  }
}
dict for {pattern count} $late_cells {
  if {$count == 0} {
    error "Spares: no cells match $pattern"
  }
  puts "Spares: $count placed cells match $pattern"
}

# Note the rows, and the areas that no spare may take
# Rows are already cut around the macros and their halos. The blockages keep the gaps beside the SRAMs
# free for wires and the SRAM channels for the capture flip-flops.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] \
    [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set site_width [lindex [lindex [dict get $row_spans [lindex $row_ys 0]] 0] 4]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Lay out one group as lines of cells, one line a row, widest cells first
# Each line holds about an equal share of the group's width, so the group is a small block a few rows high.
set members {}
set total_width 0
foreach {kind master_name count} $spare_group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Spares: no cell $master_name in the library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind $index $master [$master getWidth]]
    incr total_width [$master getWidth]
  }
}

# List the inputs of the group that its ties hold, low and high
set low_pins {}
set high_pins {}
foreach member $members {
  lassign $member kind index master
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || $pin in $spare_flow_pins} {
      continue
    }
    if {$pin in $spare_high_pins} {
      lappend high_pins [list $kind $index $pin]
    } else {
      lappend low_pins [list $kind $index $pin]
    }
  }
}
set low_ties [expr {([llength $low_pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set high_ties [expr {([llength $high_pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
foreach {kind master_name count} [list tielo $spare_tie_low $low_ties tiehi $spare_tie_high $high_ties] {
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $kind $index $master [$master getWidth]]
    incr total_width [$master getWidth]
  }
}
set widest [tcl::mathfunc::max {*}[lmap member $members { lindex $member 3 }]]
set line_width [expr {max($widest, int(ceil(1.1 * $total_width / $spare_group_rows / $site_width)) * $site_width)}]
set lines {}
set line_used {}
foreach member [lsort -integer -decreasing -index 3 $members] {
  set placed 0
  for {set line 0} {$line < [llength $lines]} {incr line} {
    if {[lindex $line_used $line] + [lindex $member 3] <= $line_width} {
      lset lines $line [concat [lindex $lines $line] [list $member]]
      lset line_used $line [expr {[lindex $line_used $line] + [lindex $member 3]}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend lines [list $member]
    lappend line_used [lindex $member 3]
  }
}
set footprint_width [tcl::mathfunc::max {*}$line_used]
set footprint_height [expr {[llength $lines] * $row_height}]

# Tell whether two boxes overlap
proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && \
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Find the row span at a height that holds a stretch of the row
proc row_span {y left right} {
  global row_spans
  if {![dict exists $row_spans $y]} {
    return {}
  }
  foreach span [dict get $row_spans $y] {
    if {[lindex $span 0] <= $left && $right <= [lindex $span 1]} {
      return $span
    }
  }
  return {}
}

# Tell whether a group fits with its lower left corner on a row and site
proc group_fits {row_index x region} {
  global row_ys lines line_used footprint_width footprint_height obstacles taken row_height
  set y [lindex $row_ys $row_index]
  set box [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_height}]]
  if {[lindex $box 0] < [lindex $region 0] || [lindex $box 1] < [lindex $region 1] || \
      [lindex $box 2] > [lindex $region 2] || [lindex $box 3] > [lindex $region 3]} {
    return 0
  }
  for {set line 0} {$line < [llength $lines]} {incr line} {
    if {[lindex $row_ys [expr {$row_index + $line}]] != $y + $line * $row_height} {
      return 0
    }
    set span [row_span [lindex $row_ys [expr {$row_index + $line}]] $x [expr {$x + [lindex $line_used $line]}]]
    if {$span eq "" || ($x - [lindex $span 3]) % [lindex $span 4] != 0} {
      return 0
    }
  }
  foreach other [concat $obstacles $taken] {
    if {[overlap $box $other]} {
      return 0
    }
  }
  return 1
}

# Find the free place nearest a point, inside the region
# Candidates are row starts at every tenth site, tried by distance from the point.
proc find_place {x y region} {
  global row_ys site_width spare_search units core
  set reach [expr {round($spare_search * $units)}]
  set step [expr {10 * $site_width}]
  set origin [$core xMin]
  set candidates {}
  for {set index 0} {$index < [llength $row_ys]} {incr index} {
    set dy [expr {abs([lindex $row_ys $index] - $y)}]
    if {$dy > $reach} {
      continue
    }
    set start [expr {$origin + (($x - $origin) / $step) * $step}]
    for {set dx [expr {-$reach / $step * $step}]} {$dx <= $reach} {incr dx $step} {
      set left [expr {$start + $dx}]
      lappend candidates [list [expr {abs($left - $x) + $dy}] $index $left]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance index left
    if {[group_fits $index $left $region]} {
      return [list $index $left]
    }
  }
  return {}
}

# Choose each region's groups
# A region whose cells cover less than the settings' share of it lies over SRAMs or channels and gets
# none. A region where the ordering controller and the control registers hold the settings' share of the
# cells is split into smaller regions with a group each.
set plan {}
set anchors {}
for {set row 0} {$row < $region_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set region [list [expr {round([$core xMin] + $column * $region_width)}] [expr {round([$core yMin] + $row * $region_height)}] \
      [expr {round([$core xMin] + ($column + 1) * $region_width)}] [expr {round([$core yMin] + ($row + 1) * $region_height)}]]
    set area [region_area $cell_area "$column $row"]
    set logic_share [expr {$area * $units * $units / $region_width / $region_height}]
    set late_share [expr {$area > 0 ? [region_area $late_area "$column $row"] / $area : 0.0}]
    if {$logic_share < $spare_logic_share} {
      set split 0
    } elseif {$late_share >= $spare_late_share} {
      set split $spare_late_split
    } else {
      set split 1
    }
    lappend plan [list $column $row $region $logic_share $late_share [expr {$split * $split}]]
    for {set part_y 0} {$part_y < $split} {incr part_y} {
      for {set part_x 0} {$part_x < $split} {incr part_x} {
        set x [expr {round([lindex $region 0] + ($part_x + 0.5) * ([lindex $region 2] - [lindex $region 0]) / $split)}]
        set y [expr {round([lindex $region 1] + ($part_y + 0.5) * ([lindex $region 3] - [lindex $region 1]) / $split)}]
        lappend anchors [list $column $row $region [expr {$x - $footprint_width / 2}] [expr {$y - $footprint_height / 2}]]
      }
    }
  }
}

# Find the nets that the flow wires to the spare flip-flops
set clock_net NULL
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set clock_net [$bterm getNet]
    }
  }
}
if {$clock_net eq "NULL"} {
  error "Spares: no clock port with a net"
}
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# Make, place and wire each group
# Every input is held by a tie of its own group, so that a metal change cuts the tie and wires the pin.
# The flip-flops take the root clock, which the tree's builder spreads over its leaves, and scan_en,
# and the stitcher puts them on the chains.
set taken {}
set cells 0
set area 0.0
set group 0
set handle [open $reports/spare_cells.tsv w]
foreach region_plan $plan {
  lassign $region_plan column row region logic_share late_share groups
  puts $handle [format "region\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.3f\t%.3f\t%d" $column $row \
    {*}[lmap value $region { expr {$value / double($units)} }] $logic_share $late_share $groups]
}
foreach anchor $anchors {
  lassign $anchor column row region x y
  set place [find_place $x $y $region]
  if {$place eq ""} {
    error "Spares: no free place for a group within $spare_search um of ([expr {$x / $units}], [expr {$y / $units}])"
  }
  lassign $place row_index left
  set prefix "${spare_prefix}_${group}"
  lappend taken [list $left [lindex $row_ys $row_index] [expr {$left + $footprint_width}] \
    [expr {[lindex $row_ys $row_index] + $footprint_height}]]

  # Place the cells line by line
  set cell [dict create]
  for {set line 0} {$line < [llength $lines]} {incr line} {
    set y [lindex $row_ys [expr {$row_index + $line}]]
    set x $left
    foreach member [lindex $lines $line] {
      lassign $member kind index master width
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$index"]
      $inst setOrient [lindex [row_span $y $x [expr {$x + $width}]] 2]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cell "$kind $index" $inst
      incr x $width
      incr cells
      set area [expr {$area + double($width) * $row_height / $units / $units}]
    }
  }

  # Tie the inputs
  set tie_nets {}
  foreach {kind pins output} [list tielo $low_pins L_LO tiehi $high_pins L_HI] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set index [expr {$first / $spare_tie_fanout}]
      set net [odb::dbNet_create $block "${prefix}_${kind}_net_$index"]
      [[dict get $cell "$kind $index"] findITerm $output] connect $net
      foreach pin [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        lassign $pin member_kind member_index name
        [[dict get $cell "$member_kind $member_index"] findITerm $name] connect $net
      }
      lappend tie_nets $net
    }
  }

  # Clock the flip-flops from the root and enable their scan
  dict for {key inst} $cell {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SCE] connect $enable_net
    }
  }

  # Keep the repairs off the cells and their ties
  # The flip-flops stay free, because the tree's builder and the stitcher must still connect their clock
  # and scan inputs, and the layout tool refuses to connect a pin of a dont_touch cell.
  dict for {key inst} $cell {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  puts $handle [format "group\t%d\t%d\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $group $column $row \
    [expr {$left / double($units)}] [expr {[lindex $row_ys $row_index] / double($units)}] \
    [expr {($left + $footprint_width) / double($units)}] [expr {([lindex $row_ys $row_index] + $footprint_height) / double($units)}]]
  incr group
}
close $handle

# Report the spares' share
set all_cells 0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr all_cells
    set all_area [expr {$all_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
set split_regions [llength [lsearch -all -index 5 -exact $plan [expr {$spare_late_split * $spare_late_split}]]]
set empty_regions [llength [lsearch -all -index 5 -exact $plan 0]]
puts [format "Spares: %d groups in %d regions of %.0f x %.0f um, %d of them split and %d without logic" \
  $group [llength $plan] [expr {$region_width / $units}] [expr {$region_height / $units}] $split_regions $empty_regions]
puts [format "Spares: %d cells of %.1f um2, %.2f%% of the cells and %.2f%% of the cell area at placement" \
  $cells $area [expr {100.0 * $cells / $all_cells}] [expr {100.0 * $area / $all_area}]]
