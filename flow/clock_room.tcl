# Room on the clock leaves for late changes

# A late change adds its flip-flops beside the control registers and the ordering controller, and joins
# them to the nearest clock leaf that drives fewer than the fanout limit. A full leaf there is split in
# two by a copy of its buffer on the same upper net, so that both halves keep the leaf's delay and have room.
set block [ord::get_db_block]

# Count the loads of a net
proc room_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Find the full leaves whose registers are mostly in the named units
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $sinks] < $clock_fanout_limit} {
    continue
  }
  set matched 0
  foreach iterm $sinks {
    foreach pattern $clock_room_patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        incr matched
        break
      }
    }
  }
  if {2 * $matched >= [llength $sinks]} {
    lappend leaves $net
  }
}

# Split each leaf whose upper net has room
set split 0
set full 0
foreach net $leaves {
  set leaf [[$net getFirstOutput] getInst]
  set upper [[$leaf findITerm A] getNet]
  if {[room_loads $upper] >= $clock_fanout_limit} {
    incr full
    continue
  }

  # Give the copy the sinks on the far side of the leaf's mean x
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  set sorted [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [[$iterm getInst] getLocation] 0] $iterm }]]
  set moved [lmap entry [lrange $sorted [expr {[llength $sorted] / 2}] end] { lindex $entry 1 }]
  set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_room"]
  set copy_net [odb::dbNet_create $block "[$net getName]_room"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $upper
  [$copy findITerm X] connect $copy_net
  set xs {}
  set ys {}
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  incr split
}
puts "Clock: $split full leaves of [join $clock_room_patterns {, }] split in two, $full kept for want of room above them"
