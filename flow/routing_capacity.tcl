# Global routing capacity

# Cut every layer by its base share
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Find the rows of cells, outside the SRAMs, their halos and the hard blockages, as rectangles
# The core is cut into bands at every edge, and each band keeps the stretches that nothing covers.
proc free_core_rectangles {halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / double($units)}]
  set bottom [expr {[$core yMin] / double($units)}]
  set right [expr {[$core xMax] / double($units)}]
  set top [expr {[$core yMax] / double($units)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {max($left, [$box xMin] / double($units) - $halo)}] \
      [expr {max($bottom, [$box yMin] / double($units) - $halo)}] \
      [expr {min($right, [$box xMax] / double($units) + $halo)}] \
      [expr {min($top, [$box yMax] / double($units) + $halo)}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
  }
  set edges [list $bottom $top]
  foreach box $boxes {
    lappend edges [lindex $box 1] [lindex $box 3]
  }
  set edges [lsort -real -unique $edges]
  set rectangles {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      if {[lindex $box 1] < $high && [lindex $box 3] > $low} {
        lappend covered [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set x $left
    foreach span [lsort -real -index 0 $covered] {
      if {[lindex $span 0] > $x} {
        lappend rectangles [list $x $low [lindex $span 0] $high]
      }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < $right} {
      lappend rectangles [list $x $low $right $high]
    }
  }
  return $rectangles
}

# Turn the free rectangles into whole gcells, each gcell in one rectangle at most
# The router cuts every gcell that a region touches, once for each region, so rectangles that meet
# inside a gcell cut it two or three times. A gcell takes the further cut once when any part of it lies
# over rows of cells; runs of such gcells along a row, repeated over the next rows, make one rectangle,
# drawn a tenth of a micron inside its gcells' outer edges.
proc gcell_rectangles {rectangles size} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set origin_x [expr {[$die xMin] / double($units)}]
  set origin_y [expr {[$die yMin] / double($units)}]
  set columns [expr {int(ceil(([$die xMax] / double($units) - $origin_x) / $size))}]
  set rows [expr {int(ceil(([$die yMax] / double($units) - $origin_y) / $size))}]
  set free [dict create]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x1 - $x0 < 1e-6 || $y1 - $y0 < 1e-6} { continue }
    set first_column [expr {int(floor(($x0 - $origin_x) / $size))}]
    set last_column [expr {min($columns - 1, int(ceil(($x1 - $origin_x) / $size)) - 1)}]
    set first_row [expr {int(floor(($y0 - $origin_y) / $size))}]
    set last_row [expr {min($rows - 1, int(ceil(($y1 - $origin_y) / $size)) - 1)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        dict set free $row,$column 1
      }
    }
  }
  # Runs along each row, as column pairs
  set runs {}
  for {set row 0} {$row < $rows} {incr row} {
    set row_runs {}
    set start -1
    for {set column 0} {$column <= $columns} {incr column} {
      set is_free [expr {$column < $columns && [dict exists $free $row,$column]}]
      if {$is_free && $start < 0} {
        set start $column
      } elseif {!$is_free && $start >= 0} {
        lappend row_runs [list $start [expr {$column - 1}]]
        set start -1
      }
    }
    lappend runs $row_runs
  }
  # Rows with the same runs merge into one rectangle per run
  set result {}
  set first_row 0
  for {set row 1} {$row <= $rows} {incr row} {
    if {$row < $rows && [lindex $runs $row] eq [lindex $runs $first_row]} { continue }
    foreach run [lindex $runs $first_row] {
      lassign $run first_column last_column
      lappend result [list \
        [expr {$origin_x + $first_column * $size + 0.1}] \
        [expr {$origin_y + $first_row * $size + 0.1}] \
        [expr {$origin_x + ($last_column + 1) * $size - 0.1}] \
        [expr {$origin_y + $row * $size - 0.1}]]
    }
    set first_row $row
  }
  return $result
}

# Keep the pin-access share on the rows of cells alone
# Metal2 and Metal3 lose tracks to the cells' pins, so the router counts less of them among the cells.
# The halos and the blocked gaps beside the SRAMs hold no cells, and every wire that crosses a row of
# SRAMs passes there, so they keep the base share (none on Metal2 and Metal3) and the rows of cells
# take the further cut.
set free_rectangles [gcell_rectangles [free_core_rectangles $macro_halo] $gcell_size]
foreach {layer share} $cell_area_adjustments {
  set base [dict get $layer_adjustments $layer]
  set further [expr {1.0 - (1.0 - $share) / (1.0 - $base)}]
  foreach rectangle $free_rectangles {
    set_global_routing_region_adjustment $rectangle -layer $layer -adjustment $further
  }
}
puts [format "Routing: %d cell-area rectangles of whole gcells cut further on %s" [llength $free_rectangles] \
  [join [dict keys $cell_area_adjustments] " and "]]

# The router's gcells must be those that the rectangles were drawn on
# Call after global_route: it fails where the router's grid does not start at the die's corner or
# does not step by gcell_size, since the cuts would then fall across gcells again.
proc check_gcell_grid {size} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "Routing: the router left no gcell grid to check the capacity rectangles against"
  }
  set die [$block getDieArea]
  set step [expr {round($size * $units)}]
  foreach {name lines origin} [list x [$grid getGridX] [$die xMin] y [$grid getGridY] [$die yMin]] {
    if {[lindex $lines 0] != $origin} {
      error "Routing: the router's gcells start at $name = [lindex $lines 0], not at the die's corner $origin"
    }
    foreach low [lrange $lines 0 end-1] high [lrange $lines 1 end] {
      if {$high - $low != $step && $high != [lindex $lines end]} {
        error "Routing: the router's gcells step by [expr {$high - $low}] in $name, not by $step"
      }
    }
  }
  puts [format "Routing: the router's gcells are %.2f um squares from the die's corner, as assumed" $size]
}
