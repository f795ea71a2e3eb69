# Netlist patch of the hold-limit ECO
#
# Applies the patch that scripts/eco_patch.py writes from the base's own netlist ($eco_patch): new cells,
# their pins, and base pins moved to new nets. No base cell is added, removed, moved or resized here.
# Each new cell then starts at the centre of the placed cells that it joins, over rounds, so that the
# compare of a flush entry starts beside the entry's count and take gates; the legalizer and the
# flip-flop placement below take it from there. Nets of more than $eco_patch_wide pins (the limit bits)
# do not pull, except in the last two rounds, for the cells that join nothing else.

set eco_patch_wide 16
proc eco_patch_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
proc eco_patch_pin {block cell pin} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "ECO patch: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO patch: $cell has no pin $pin"
  }
  return $iterm
}
proc eco_apply_patch {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set new_cells {}
  set counts [dict create cell 0 connect 0 reconnect 0]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      cell {
        lassign $fields kind name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "ECO patch: no cell type $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
          error "ECO patch: cell $name is in the base already"
        }
        lappend new_cells [odb::dbInst_create $block $master $name]
      }
      connect {
        lassign $fields kind cell pin net
        set iterm [eco_patch_pin $block $cell $pin]
        if {[$iterm getNet] ne "NULL"} {
          error "ECO patch: $cell/$pin is joined already"
        }
        # The reset trees' nets are dont_touch: the mark is lifted while the pin joins
        set target [eco_patch_net $block $net]
        set kept [$target isDoNotTouch]
        $target setDoNotTouch 0
        $iterm connect $target
        $target setDoNotTouch $kept
      }
      reconnect {
        lassign $fields kind cell pin net
        set iterm [eco_patch_pin $block $cell $pin]
        if {[$iterm getNet] eq "NULL"} {
          error "ECO patch: $cell/$pin is not joined"
        }
        lappend ::edited_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [eco_patch_net $block $net]
      }
      default {
        error "ECO patch: unknown line: $line"
      }
    }
    dict incr counts [lindex $fields 0]
  }
  close $handle
  puts "ECO patch: [dict get $counts cell] cells added, [dict get $counts connect] pins joined,\
    [dict get $counts reconnect] base pins moved to new nets"

  # Start each new cell at the centre of the placed cells on its nets
  set placed [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set wide [expr {$round <= 8 ? $::eco_patch_wide : 1000000}]
    set moved 0
    foreach inst $new_cells {
      if {$round > 8 && [dict exists $placed [$inst getName]]} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} {
            continue
          }
          if {[dict exists $placed [$cell getName]] || \
                ([$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED")} {
            set box [$cell getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        incr moved
      }
    }
  }
  set unplaced 0
  foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    error "ECO patch: $unplaced new cells join no placed cell"
  }
}
eco_apply_patch $eco_patch
