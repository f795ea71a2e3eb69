# Ordering controller fence

# Round a length in microns to database units on the row grid
proc ordering_snap {microns origin pitch} {
  set units [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {$origin + round(double($units - $origin) / $pitch) * $pitch}
}

# Tell whether a cell without a unit prefix belongs to the ordering loop
# Synthesis gives the loop's cross-module gates, such as the valid gates and the hit reductions, no unit
# prefix. Such a cell joins the fence when most cells on its signal nets are ordering controller cells.
proc ordering_neighbour {inst} {
  set inside 0
  set total 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} {
        continue
      }
      incr total
      if {[string match "ordering.*" [$cell getName]]} {
        incr inside
      }
    }
  }
  expr {$total > 0 && 2 * $inside > $total}
}

# Fence the ordering controller
# The fence lies between the lookup block's south row and the hold buffer, west of the VC table. It is
# exclusive and filled a little below the core's average, so its free sites stay free for the ECO's cells.
proc ordering_fence {} {
  global ordering_pattern ordering_fence_box
  if {[llength $ordering_fence_box] == 0} {
    puts "Place: no ordering fence"
    return
  }
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set pitch [[$row getSite] getHeight]
  set origin [lindex [$row getOrigin] 1]
  set step [[$row getSite] getWidth]
  set core [$block getCoreArea]
  lassign $ordering_fence_box left bottom right top
  set x0 [ordering_snap $left [$core xMin] $step]
  set x1 [ordering_snap $right [$core xMin] $step]
  set y0 [ordering_snap $bottom $origin $pitch]
  set y1 [ordering_snap $top $origin $pitch]
  set region [odb::dbRegion_create $block ordering_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region ordering_group]
  set named 0
  set loose 0
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[string match $ordering_pattern $name]} {
      incr named
    } elseif {[string first . $name] < 0 && [ordering_neighbour $inst]} {
      incr loose
    } else {
      continue
    }
    $group addInst $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set micron [$block getDbUnitsPerMicron]
  puts [format "Place: fence %.1f %.1f %.1f %.1f um holds %d ordering cells and %d loop gates at %.0f%% utilization" \
    [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] [expr {double($x1) / $micron}] [expr {double($y1) / $micron}] \
    $named $loose [expr {100.0 * $area / $box_area}]]
}

# Add the new cells inside the fence to its group
# Repair and clock buffers join no group, and legalization would move those inside an exclusive fence
# out of it. Each cell whose centre lies in the fence therefore joins the group before legalization.
proc ordering_adopt {} {
  set block [ord::get_db_block]
  set region [$block findRegion ordering_region]
  if {$region eq "NULL"} {
    return
  }
  set group [$block findGroup ordering_group]
  set box [lindex [$region getBoundaries] 0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "Place: $adopted new cells joined the ordering fence"
}

# Remove the fence before the tree is built
proc ordering_unfence {} {
  set block [ord::get_db_block]
  set group [$block findGroup ordering_group]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  set region [$block findRegion ordering_region]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Report the path from the key match to the decision registers
proc ordering_report {stage} {
  global reports
  set match [get_cells {ordering.entry*.table_entry.primary_equal* ordering.entry*.table_entry.secondary_equal* ordering.entry*.table_entry.primary_pick_equal* ordering.entry*.table_entry.secondary_pick_equal*}]
  set decision [get_cells {ordering.decision* ordering.descriptor_link*}]
  if {[llength $match] == 0 || [llength $decision] == 0} {
    error "Paths: no key match or decision registers"
  }
  with_output_to_variable text {report_checks -from $match -to $decision -path_delay max -format end -group_path_count 1}
  set slack unconstrained
  regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
  puts [format "Paths: %-28s worst setup slack %s" "key match to decision" $slack]
  set handle [open $reports/${stage}_loop.rpt w]
  with_output_to_variable path {report_checks -from $match -to $decision -path_delay max -fields {slew cap fanout}}
  puts $handle $path
  with_output_to_variable ends {report_checks -from $match -to $decision -path_delay max -group_path_count 30 -format end}
  puts $handle $ends
  close $handle
}

# Keep the decision registers beside the logic that computes them
# The decision registers feed the hold buffer and the egress, and timing-driven placement pulled some of
# them a millimetre toward those loads, so that the key match's last gates drove that wire inside the
# loop. Each goes to the cell that drives its D input, and the wire to its loads starts from the register.
proc ordering_pull_decision {} {
  global decision_pattern
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $decision_pattern { if {[string match $pattern $name]} { set pattern } else continue }]]} {
      continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach other [[$data getNet] getITerms] {
      if {[$other isOutputSignal]} {
        $inst setLocation {*}[[$other getInst] getLocation]
        incr moved
        break
      }
    }
  }
  if {$moved == 0} {
    error "Place: no decision registers match $decision_pattern"
  }
  puts "Place: $moved decision registers moved to the cells that drive them"
}
