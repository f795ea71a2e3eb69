# Early SRAM clock taps

# The SRAMs' read paths have little to spare beside their clock to output time, and their address and
# data pins need long hold. Each SRAM clock pin therefore gets a buffer of its own in front of the pin,
# fed from a net the settings' number of levels further up the built tree, so that the SRAM is clocked
# ahead of the flip-flops. The buffer keeps the long tap wire off the pin's slew.
# The VC table stays on its leaf, because its read has time to spare and its address setup binds.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Count the loads of a net
proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

set units [$block getDbUnitsPerMicron]
set sram_clock_feed_buffer [[ord::get_db] findMaster $sram_clock_feed_cell]
set moved 0
set fed 0
set lowered 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set excluded 0
  foreach pattern $sram_clock_excluded {
    if {[string match $pattern [$macro getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    puts "Clock: [$macro getName] stays on its leaf of the tree"
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *_CLK $pin] || [string match *BIST* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }

    # Climb the tree
    set net [$iterm getNet]
    set path {}
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      lappend path $net
    }

    # Step back down to a net with room for one more load
    # Taps of neighbouring SRAMs meet on the same upper nets, and the kit's fanout limit holds on clocks too.
    while {[llength $path] > 1 && [net_loads [lindex $path end]] >= $clock_fanout_limit} {
      set path [lrange $path 0 end-1]
      incr lowered
    }
    if {[llength $path] == 0 || [net_loads [lindex $path end]] >= $clock_fanout_limit} {
      puts "Clock: [$macro getName]/$pin keeps its leaf, with no buffer of the tree above it that has room"
      continue
    }
    set net [lindex $path end]

    # Put a buffer in front of the pin on the earlier net
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$moved"]
    set tap [odb::dbNet_create $block "sram_clock_$moved"]
    $iterm disconnect
    $iterm connect $tap
    [$buffer findITerm X] connect $tap
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Start a long tap at the tree's buffer
    # A tap wire of several hundred microns on an upper net of the tree slows every register below that
    # net. A second buffer beside the net's driver takes the long wire off the tree.
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $sram_clock_tap_reach * $units} {
      set feed [odb::dbInst_create $block $sram_clock_feed_buffer "sram_clock_feed_buffer_$moved"]
      set feed_net [odb::dbNet_create $block "sram_clock_feed_$moved"]
      [$feed findITerm A] connect $net
      [$feed findITerm X] connect $feed_net
      [$buffer findITerm A] connect $feed_net
      $feed setLocation $driver_x $driver_y
      $feed setPlacementStatus PLACED
      incr fed
    } else {
      [$buffer findITerm A] connect $net
    }
    incr moved
  }
}
puts "Clock: $moved SRAM clock pins tapped up to $sram_clock_levels levels up the tree through their own buffers,\
  $lowered steps lower for the fanout limit of $clock_fanout_limit, $fed of them fed from beside the tree's buffer"

# Remove the tree's buffers that the taps left without a load
# A leaf buffer that clocked only SRAMs drives nothing once their pins are tapped, and then neither may
# the buffer above it.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]] || $input eq "NULL" || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" || ($net ne "NULL" && [net_loads $net] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "Clock: $removed buffers of the tree left without a load by the taps removed"
