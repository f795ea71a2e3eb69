# Timing views by corner

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
}

# Read the cells' and SRAMs' timing views of one corner
proc read_corner_views {corner} {
  global corner_views kit memories
  if {![dict exists $corner_views $corner]} {
    error "no timing views for corner $corner"
  }
  lassign [dict get $corner_views $corner] cell_view memory_view
  read_liberty [view lib $kit/sg13g2_stdcell/lib/$cell_view.lib]
  foreach memory $memories {
    read_liberty [view lib $kit/sg13g2_sram/lib/${memory}_$memory_view.lib]
  }
}

# Name the final step's parasitics of one corner
# The final step extracts at nominal RC, which is the typical corner, and with the capacitance scaled
# for the slow and fast corners.
proc corner_parasitics {build design corner} {
  if {$corner eq "typical"} {
    return $build/final/$design.spef
  }
  return $build/final/$design.$corner.spef
}
