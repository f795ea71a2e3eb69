# SRAM flip-flop placement

# The flip-flops that take an SRAM's read data, or drive its pins straight from Q, go to the first row
# past the halo in front of that SRAM's pins, under the mean x of their pins there. The read path has
# about 0.5 ns beside the SRAM's clock to output time, which a wire across the core would take, and
# legalization spreads the flip-flops along the channel from there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# List the flip-flops wired straight to a macro or through one buffer, each with the mean x of its pins there
proc sram_flops {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set wanted [expr {[$iterm isOutputSignal] ? "D" : "Q"}]
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set loads [$net getITerms]
    foreach other $loads {
      if {[string match sg13g2_buf_* [[[$other getInst] getMaster] getName]] && ![$other isOutputSignal]} {
        set through [[[$other getInst] findITerm X] getNet]
        if {$through ne "NULL"} {
          lappend loads {*}[$through getITerms]
        }
      }
    }
    foreach other $loads {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {$inst eq $macro || [$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
        continue
      }
      if {[[$other getMTerm] getName] eq $wanted} {
        dict lappend found $inst $pin_x
      }
    }
  }
  return [dict map {inst xs} $found { expr {[tcl::mathop::+ {*}$xs] / [llength $xs]} }]
}

# Move the flip-flops
# Each keeps its macro and the mean x of its pins for the tiling below.
set moved 0
set halo [expr {int($macro_halo * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_flop_targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
  dict for {inst x} [sram_flops $macro] {
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] $y
    if {[$inst getName] ni [lmap entry $sram_flop_targets { lindex $entry 0 }]} {
      lappend sram_flop_targets [list [$inst getName] $x $macro]
    }
    incr moved
  }
}

puts "Place: $moved flip-flops moved beside their SRAM pins"

# Tile the SRAM flip-flops on legal sites in the rows beside their pins, and hold them there
# All of one macro's flip-flops start in one row, where they overlap. Left to the legalizer beside
# cells placed near 90% density, some went 350 um away (run r38's second base: three VC table captures
# missed setup by up to 0.11 ns). Before each legalization they therefore take, in order of x, the free
# place nearest their pins' mean x in the first rows beyond the halo, counting a row's height against
# distance along it, and stay FIRM while the other cells are legalized round them.
proc sram_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  return $rows
}
proc sram_taken {rows} {
  set block [ord::get_db_block]
  set taken [dict create]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || $status ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  # The soft blockages of the SRAM channels keep out only global placement
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    dict for {y segments} $rows {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}
proc sram_flops_tile {} {
  global sram_flop_targets halo row_height
  set block [ord::get_db_block]
  set rows [sram_rows]
  set taken [sram_taken $rows]
  set farthest 0
  foreach entry [lsort -integer -index 1 $sram_flop_targets] {
    lassign $entry name target macro
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set box [$macro getBBox]
    set best {}
    if {[$macro getOrient] eq "R0"} {
      set near [lsort -integer -decreasing [lmap y [dict keys $rows] {
        expr {$y + $row_height <= [$box yMin] - $halo ? $y : [continue]}
      }]]
    } else {
      set near [lsort -integer [lmap y [dict keys $rows] {
        expr {$y >= [$box yMax] + $halo ? $y : [continue]}
      }]]
    }
    for {set step 0} {$step < min(8, [llength $near])} {incr step} {
      set y [lindex $near $step]
      set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      foreach segment [dict get $rows $y] {
        lassign $segment left right site orient
        set left [expr {max($left, [$box xMin])}]
        set right [expr {min($right, [$box xMax])}]
        set gaps {}
        set x $left
        foreach span [lsort -integer -index 0 $used] {
          lassign $span span_left span_right
          if {$span_right <= $x || $span_left >= $right} {
            continue
          }
          if {$span_left > $x} {
            lappend gaps [list $x $span_left]
          }
          set x [expr {max($x, $span_right)}]
        }
        if {$x < $right} {
          lappend gaps [list $x $right]
        }
        foreach gap $gaps {
          lassign $gap gap_left gap_right
          set gap_left [expr {$left + (($gap_left - $left + $site - 1) / $site) * $site}]
          if {$gap_right - $gap_left < $width} {
            continue
          }
          set x [expr {$left + (($target - $width / 2 - $left) / $site) * $site}]
          set x [expr {max($gap_left, min($gap_right - $width, $x))}]
          set x [expr {$left + (($x - $left) / $site) * $site}]
          if {$x < $gap_left} {
            incr x $site
          }
          if {$x + $width > $gap_right} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $target) + $step * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
        }
      }
    }
    if {$best eq ""} {
      error "Place: no free site beside its SRAM's pins for $name"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set farthest [expr {max($farthest, $cost)}]
  }
  puts [format "Place: %d SRAM flip-flops tiled beside their pins, the farthest %.1f um from its pins' mean x, rows counted" \
    [llength $sram_flop_targets] [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
}
proc sram_flops_release {} {
  global sram_flop_targets
  set block [ord::get_db_block]
  foreach entry $sram_flop_targets {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}
