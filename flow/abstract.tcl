# Abstract of shortcut_engine

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set handoff $build/handoff
file mkdir $handoff

# Read the routed layout
read_def $build/final/$design.def
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set left [expr {[$die xMin] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Block every routing layer up to TopMetal1 and keep the pins
# TopMetal2 is left free for the top, which reaches the TopMetal1 supply pins from it.
set abstract $handoff/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Collect the supply straps on TopMetal1, counted from the die's lower left corner
set straps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_top_layer} {
        lappend straps [list [expr {[$box xMin] / double($dbu) - $left}] [expr {[$box yMin] / double($dbu) - $bottom}] \
          [expr {[$box xMax] / double($dbu) - $left}] [expr {[$box yMax] / double($dbu) - $bottom}]]
      }
    }
  }
}
set straps [lsort -real -index 1 $straps]
set straps [lsort -real -index 0 $straps]

# Block TopMetal1 around the straps rather than over them
# A blockage over the supply pins can keep the top's grid from dropping vias onto them, and TopMetal1
# holds nothing but these straps. A strap may be pinned in pieces along its length, and the blockage
# then fills the space between the pieces.
set supply_blockages {}
set from 0.0
set column {}
foreach strap [concat $straps [list {}]] {
  if {[llength $column] && ($strap eq "" || [lindex $strap 0] != [lindex $column 0 0])} {
    lassign [lindex $column 0] x0 - x1
    if {$x0 < $from} {
      error "Abstract: supply straps overlap at x $x0 um"
    }
    if {$x0 > $from} {
      lappend supply_blockages [list $from 0.0 $x0 $height]
    }
    set y 0.0
    foreach piece $column {
      if {[lindex $piece 2] != $x1} {
        error "Abstract: supply strap pieces of different widths at x $x0 um"
      }
      if {[lindex $piece 1] > $y} {
        lappend supply_blockages [list $x0 $y $x1 [lindex $piece 1]]
      }
      set y [expr {max($y, [lindex $piece 3])}]
    }
    if {$y < $height} {
      lappend supply_blockages [list $x0 $y $x1 $height]
    }
    set from $x1
    set column {}
  }
  if {$strap ne ""} {
    lappend column $strap
  }
}
if {$from < $width} {
  lappend supply_blockages [list $from 0.0 $width $height]
}

# Move the macro's origin to the die's lower left corner
# The abstract counts from the layout's origin, which lies 0.08 um left of and 1.34 um below the die,
# so its outline would be that much too large. The shapes are shifted onto the die, and FOREIGN names
# the die corner's place in the GDS, so that the GDS and the abstract still coincide at the top.
set handle [open $abstract]
set text [read $handle]
close $handle
file delete $abstract
set lines {}
set layer {}
set obstructions 0
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$obstructions && $layer eq $supply_top_layer} {
      lappend lines $line
      foreach blockage $supply_blockages {
        lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$blockage]
      }
      continue
    }
  } elseif {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$obstructions && $layer eq $supply_top_layer} {
      continue
    }
    set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
      [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 - $left}] [expr {$y1 - $bottom}]]
  } elseif {[regexp {^(\s*)FOREIGN\s+(\S+)} $line -> indent name]} {
    set line [format "%sFOREIGN %s %.3f %.3f ;" $indent $name $left $bottom]
  } elseif {[regexp {^(\s*)SIZE\s} $line -> indent]} {
    set line [format "%sSIZE %.3f BY %.3f ;" $indent $width $height]
  }
  lappend lines $line
}
set handle [open $handoff/$design.lef w]
puts -nonewline $handle [join $lines \n]
close $handle
puts [format "Abstract: %s, %.3f x %.3f um, %d pins, origin moved by %.3f %.3f um" \
  $handoff/$design.lef $width $height [llength [[ord::get_db_block] getBTerms]] $left $bottom]
puts "Abstract: [llength $straps] supply straps on $supply_top_layer, [llength $supply_blockages] blockages between them"
