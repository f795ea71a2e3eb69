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
set moved 0
set halo [expr {int($macro_halo * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
  dict for {inst x} [sram_flops $macro] {
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] $y
    incr moved
  }
}

puts "Place: $moved flip-flops moved beside their SRAM pins"
