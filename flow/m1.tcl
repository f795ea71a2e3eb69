# Metal revision on the routed base

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
set base $::env(FLOW_BASE)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports $build/update

read_db $base/route.odb
source flow/m1_taps.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect the spare cells by master
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set used [dict create]

# Skip the spares whose pins the router could not reach in an earlier round
set unreachable [dict create]
if {[file exists $build/update/unreachable.txt]} {
  set handle [open $build/update/unreachable.txt]
  foreach name [split [string trim [read $handle]]] {
    if {![string match point:* $name]} {
      dict set unreachable $name 1
    }
  }
  close $handle
  puts "M1: [dict size $unreachable] spares skipped as unreachable"
}
set changes {}
set lost [dict create]
set new_pins [dict create]

# Take the free spare of a master nearest to a point
proc take_spare {master point} {
  global spares used unreachable
  set best ""
  foreach inst [dict get $spares $master] {
    if {[dict exists $used [$inst getName]] || [dict exists $unreachable [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance || ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "M1: no free $master left"
  }
  dict set used [$best getName] 1
  return $best
}

# Centre of an instance in microns
proc centre {inst} {
  global units
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Find a net, or make a new one
proc signal_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Move one pin to a net, and note both nets and the spare's change
proc join_pin {inst pin name} {
  global changes lost new_pins
  # The spares, their ties and the reset trees are kept from the layout tools' changes, not from this one
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set lost $old_name 1
  }
  set net [signal_net $name]
  $net setDoNotTouch 0
  $iterm connect $net
  dict lappend new_pins $name [list [$inst getName] $pin]
  if {[string match spare_* [$inst getName]]} {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    lappend changes [list [$inst getName] [[$inst getMaster] getName] $group $pin $old_name $name]
  }
}

# Place of a net's driver
proc driver_point {name} {
  global block
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "M1: $name has no driver"
}

# Drive a net from a tap through a buffer of the wanted polarity, the nearest free one to the tap's driver
# Each tapped net gains exactly one spare input. Inverters come from inv, nand2, nor2 and o21ai cells
# with their inputs joined, and from xnor2 with one input left tied low; buffers from xor2 likewise, and
# from buf_4 where the tap's buffer drives the way across the unit.
proc tap_buffer {tap positive wanted output {strong 0}} {
  set point [driver_point $tap]
  if {$positive == $wanted} {
    set master [expr {$strong ? "sg13g2_buf_4" : "sg13g2_xor2_1"}]
    set inst [take_spare $master $point]
    join_pin $inst A $tap
    join_pin $inst X $output
    return $inst
  }
  set best ""
  foreach master {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_xnor2_1} {
    if {[catch {take_spare $master $point} inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
    if {$best ne ""} {
      if {$distance >= $best_distance} {
        dict unset ::used [$inst getName]
        continue
      }
      dict unset ::used [$best getName]
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "M1: no inverter left for $tap"
  }
  switch [[$best getMaster] getName] {
    sg13g2_inv_1 { join_pin $best A $tap }
    sg13g2_nand2_1 - sg13g2_nor2_1 { join_pin $best A $tap; join_pin $best B $tap }
    sg13g2_o21ai_1 { join_pin $best A1 $tap; join_pin $best B1 $tap }
    sg13g2_xnor2_1 { join_pin $best A $tap }
  }
  join_pin $best Y $output
  return $best
}

# Make the held bits of each uplink
# Flag = word taken from the bank and sop. The skid bits load while busy unless their word waits, the
# output bit loads with the output register, and each bit's reset comes from a new leaf of the core
# reset tree. The logic lies nearest to the skid buffer's count, each tap's buffer nearest to its driver.
dict for {uplink setup} $m1_uplinks {
  set point [dict get $setup anchor]
  set prefix m1_uplink${uplink}
  set taps [dict get $setup tap]
  lassign [dict get $taps pop] pop pop_positive
  lassign [dict get $taps sop] sop sop_positive
  lassign [dict get $taps empty] empty empty_positive
  lassign [dict get $taps full] full full_positive
  lassign [dict get $taps output_load] load load_positive
  lassign [dict get $taps busy] busy busy_positive

  # Flip-flops
  set flops {}
  foreach bit {skid1 skid0 output} {
    set flop [take_spare sg13g2_sdfrbp_1 $point]
    dict set flops $bit $flop
    join_pin $flop D ${prefix}_${bit}_next
    dict set held $uplink $bit [[[$flop findITerm Q] getNet] getName]
  }
  set q1 [dict get $held $uplink skid1]
  set q0 [dict get $held $uplink skid0]
  set qo [dict get $held $uplink output]

  # Flag
  set gate [take_spare sg13g2_nor2_1 $point]
  join_pin $gate A ${prefix}_pop_n
  join_pin $gate B ${prefix}_sop_n
  join_pin $gate Y ${prefix}_flag

  # Second skid bit: hold while full or idle
  set gate [take_spare sg13g2_inv_1 $point]
  join_pin $gate A ${prefix}_full
  join_pin $gate Y ${prefix}_full_n
  set gate [take_spare sg13g2_nand2_1 $point]
  join_pin $gate A ${prefix}_busy
  join_pin $gate B ${prefix}_full_n
  join_pin $gate Y ${prefix}_skid1_hold
  set gate [take_spare sg13g2_mux2_1 $point]
  join_pin $gate S ${prefix}_skid1_hold
  join_pin $gate A0 ${prefix}_flag
  join_pin $gate A1 $q1
  join_pin $gate X ${prefix}_skid1_next

  # First skid bit: hold while a word waits or idle, else take the second's flag or the new one
  set gate [take_spare sg13g2_a21oi_1 $point]
  join_pin $gate A1 ${prefix}_full
  join_pin $gate A2 $q1
  join_pin $gate B1 ${prefix}_flag
  join_pin $gate Y ${prefix}_skid0_value_n
  set gate [take_spare sg13g2_inv_1 $point]
  join_pin $gate A ${prefix}_skid0_value_n
  join_pin $gate Y ${prefix}_skid0_value
  set gate [take_spare sg13g2_o21ai_1 $point]
  join_pin $gate A1 ${prefix}_empty
  join_pin $gate A2 ${prefix}_output_load
  join_pin $gate B1 ${prefix}_busy
  join_pin $gate Y ${prefix}_skid0_hold
  set gate [take_spare sg13g2_mux2_1 $point]
  join_pin $gate S ${prefix}_skid0_hold
  join_pin $gate A0 ${prefix}_skid0_value
  join_pin $gate A1 $q0
  join_pin $gate X ${prefix}_skid0_next

  # Output bit: load with the output register while busy
  set gate [take_spare sg13g2_mux2_1 $point]
  join_pin $gate S ${prefix}_empty
  join_pin $gate A0 $q0
  join_pin $gate A1 ${prefix}_flag
  join_pin $gate X ${prefix}_output_value
  set gate [take_spare sg13g2_nand2_1 $point]
  join_pin $gate A ${prefix}_busy
  join_pin $gate B ${prefix}_output_load
  join_pin $gate Y ${prefix}_output_hold
  set gate [take_spare sg13g2_mux2_1 $point]
  join_pin $gate S ${prefix}_output_hold
  join_pin $gate A0 ${prefix}_output_value
  join_pin $gate A1 $qo
  join_pin $gate X ${prefix}_output_next

  # Taps, each through its own buffer
  foreach {net positive wanted output} [list $pop $pop_positive 0 ${prefix}_pop_n $sop $sop_positive 0 ${prefix}_sop_n \
      $empty $empty_positive 1 ${prefix}_empty $full $full_positive 1 ${prefix}_full \
      $load $load_positive 1 ${prefix}_output_load] {
    tap_buffer $net $positive $wanted $output
  }
  tap_buffer $busy $busy_positive 1 ${prefix}_busy 1

  # Port: the output bit drives the port buffer through a drive-4 buffer
  set port_buffer [$block findInst [dict get $setup port_buffer]]
  set driver [take_spare sg13g2_buf_4 [centre [dict get $flops output]]]
  join_pin $driver A $qo
  join_pin $driver X ${prefix}_port
  join_pin $port_buffer A ${prefix}_port

  # Reset leaf from the nearest level-2 net of the core reset tree
  set leaf [take_spare sg13g2_buf_4 $point]
  lassign [centre $leaf] leaf_x leaf_y
  set best ""
  foreach net [$block getNets] {
    if {![string match reset_tree4_level2_net* [$net getName]] || [llength [$net getITerms]] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  join_pin $leaf A [$best getName]
  join_pin $leaf X ${prefix}_reset_n
  dict for {bit flop} $flops {
    join_pin $flop RESET_B ${prefix}_reset_n
  }
  puts [format "M1: uplink %d reset leaf %s on %s, %.0f um away" $uplink [$leaf getName] [$best getName] $best_distance]
}

# Identity: bit 1 = old OR select, bit 0 = old AND NOT select, at the reply register's inputs
set point [dict get $m1_identity anchor]
set select [dict get $m1_identity select]
set load [dict get $m1_identity load]
set reply0 [$block findInst [dict get $m1_identity reply 0]]
set reply1 [$block findInst [dict get $m1_identity reply 1]]
set old0 [[[$reply0 findITerm D] getNet] getName]
set old1 [[[$reply1 findITerm D] getNet] getName]

set gate [take_spare sg13g2_inv_1 $point]
join_pin $gate A $old0
join_pin $gate Y m1_identity_bit0_n
set gate [take_spare sg13g2_a21oi_1 $point]
join_pin $gate A1 $load
join_pin $gate A2 $select
join_pin $gate B1 m1_identity_bit0_n
join_pin $gate Y m1_identity_bit0
join_pin $reply0 D m1_identity_bit0

set gate [take_spare sg13g2_nand2_1 $point]
join_pin $gate A $load
join_pin $gate B $select
join_pin $gate Y m1_identity_read_n
set gate [take_spare sg13g2_inv_1 $point]
join_pin $gate A $old1
join_pin $gate Y m1_identity_bit1_n
set gate [take_spare sg13g2_nand2_1 $point]
join_pin $gate A m1_identity_bit1_n
join_pin $gate B m1_identity_read_n
join_pin $gate Y m1_identity_bit1
join_pin $reply1 D m1_identity_bit1

# Sort the changed nets: new or losing pins (routed again whole), or only gaining pins (a branch)
# The wires of a net that loses a pin are checked against the base's layers by the wiring script.
set routed {}
set branches {}
dict for {name pins} $new_pins {
  if {[dict exists $lost $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend routed $name
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [centre [$block findInst [lindex $pin 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $pins]}]
  set centre_y [expr {$sum_y / [llength $pins]}]
  set target ""
  foreach iterm [$net getITerms] {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$pin in $pins} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$target eq "" || $distance < $target_distance} {
      set target $pin
      set target_distance $distance
    }
  }
  lappend branches [list $name $target $pins]
}
dict for {name flag} $lost {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
puts "M1: [dict size $used] spare cells used, [llength $routed] nets routed whole, [llength $branches] nets gain a branch"

# Write the change lists and the patched layout
set handle [open $reports/spares_used.tsv w]
puts $handle "instance\tmaster\tgroup\tpin\tbase_net\tnet"
foreach change $changes {
  puts $handle [join $change \t]
}
close $handle
set handle [open $build/update/nets.tsv w]
foreach name [lsort $routed] {
  puts $handle "route\t$name"
}
foreach branch [lsort -index 0 $branches] {
  lassign $branch name target new_pins
  puts $handle "branch\t$name\t[join $target " "]\t[join [lmap pin $new_pins {join $pin " "}] ,]"
}
close $handle
write_def $build/update/patched.def
