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

# Keep the pin-access share on the rows of cells alone
# Metal2 and Metal3 lose tracks to the cells' pins, so the router counts less of them among the cells.
# The halos and the blocked gaps beside the SRAMs hold no cells, and every wire that crosses a row of
# SRAMs passes there, so they keep the base share and the rows of cells take the further cut.
set free_rectangles [free_core_rectangles $macro_halo]
foreach {layer share} $cell_area_adjustments {
  set base [dict get $layer_adjustments $layer]
  set further [expr {1.0 - (1.0 - $share) / (1.0 - $base)}]
  foreach rectangle $free_rectangles {
    set_global_routing_region_adjustment $rectangle -layer $layer -adjustment $further
  }
}
puts [format "Routing: %d cell-area rectangles cut further on %s" [llength $free_rectangles] \
  [join [dict keys $cell_area_adjustments] " and "]]
