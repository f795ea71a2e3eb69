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

# Distance between two points in microns
proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Origin of a tap, where its first stage goes: the driver, or the load whose farthest pod is nearer
# The base's wire already runs to every load, so a first stage beside a load toward the pods adds only a
# short branch. Beside the driver it can lie on the far side from the pods: uplink 3's clock gate enable
# (a nand4_1 400 um west of its clock gate) got the nearest free inverter 355 um farther west and lost
# 3.2 ns.
proc tap_point {name pods} {
  global block
  set best [driver_point $name]
  set best_reach 0.0
  dict for {pod point} $pods {
    set best_reach [expr {max($best_reach, [distance $best $point])}]
  }
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set place [centre [$iterm getInst]]
    set reach 0.0
    dict for {pod point} $pods {
      set reach [expr {max($reach, [distance $place $point])}]
    }
    if {$reach < $best_reach} {
      set best $place
      set best_reach $reach
    }
  }
  return $best
}

# Take the free spare of the first master in a list of kinds nearest to a point
proc take_nearest {masters point} {
  global used
  set best ""
  foreach master $masters {
    if {[catch {take_spare $master $point} inst]} {
      continue
    }
    set inst_distance [distance [centre $inst] $point]
    if {$best ne ""} {
      if {$inst_distance >= $best_distance} {
        dict unset used [$inst getName]
        continue
      }
      dict unset used [$best getName]
    }
    set best $inst
    set best_distance $inst_distance
  }
  if {$best eq ""} {
    error "M1: no free cell of $masters"
  }
  return $best
}

# Make NOR(a, b) beside a point: the nearest free nor2, or, where that lies beyond m1_local_reach and
# an a21oi lies within it, the a21oi with its A1 and A2 joined (NOT((a AND a) OR b))
proc nor_at {a b output point} {
  global m1_local_reach used
  set gate [take_spare sg13g2_nor2_1 $point]
  if {[distance [centre $gate] $point] > $m1_local_reach && ![catch {take_spare sg13g2_a21oi_1 $point} other]} {
    if {[distance [centre $other] $point] <= $m1_local_reach} {
      dict unset used [$gate getName]
      join_pin $other A1 $a
      join_pin $other A2 $a
      join_pin $other B1 $b
      join_pin $other Y $output
      return $other
    }
    dict unset used [$other getName]
  }
  # An o21ai with B1 on its group's tie-high net: NOT((a OR b) AND 1)
  if {[distance [centre $gate] $point] > $m1_local_reach && ![catch {take_spare sg13g2_o21ai_1 $point} other]} {
    global block
    set high [$block findNet spare_[group_of $other]_tiehi_net_0]
    if {[distance [centre $other] $point] <= $m1_local_reach && $high ne "NULL"} {
      dict unset used [$gate getName]
      join_pin $other A1 $a
      join_pin $other A2 $b
      join_pin $other B1 [$high getName]
      join_pin $other Y $output
      return $other
    }
    dict unset used [$other getName]
  }
  join_pin $gate A $a
  join_pin $gate B $b
  join_pin $gate Y $output
  return $gate
}

# Drive a net with the complement of another through the nearest spare that inverts
# Inverters come from inv, nand2, nor2 and o21ai cells with their inputs joined, and from xnor2 with one
# input left tied low. Where the wire runs far, only the stronger inv and nand2 cells are taken.
proc invert_at {input output point {far 0}} {
  global used
  set kinds [expr {$far ? {sg13g2_inv_1 sg13g2_nand2_1} : {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 sg13g2_xnor2_1}}]
  set inst [take_nearest $kinds $point]
  # An inv, which the pods' logic leaves free, is taken where it lies within 25 um of the nearest cell
  if {[[$inst getMaster] getName] ne "sg13g2_inv_1" && ![catch {take_spare sg13g2_inv_1 $point} inverter]} {
    if {[distance [centre $inverter] $point] <= [distance [centre $inst] $point] + 25.0} {
      dict unset used [$inst getName]
      set inst $inverter
    } else {
      dict unset used [$inverter getName]
    }
  }
  switch [[$inst getMaster] getName] {
    sg13g2_inv_1 { join_pin $inst A $input }
    sg13g2_nand2_1 - sg13g2_nor2_1 { join_pin $inst A $input; join_pin $inst B $input }
    sg13g2_o21ai_1 { join_pin $inst A1 $input; join_pin $inst B1 $input }
    sg13g2_xnor2_1 { join_pin $inst A $input }
  }
  join_pin $inst Y $output
  return $inst
}

# Bring a tap to the pods of logic that use it, in the wanted polarity
# Each tapped net gains exactly one spare input, the first stage, taken nearest to the tap's origin once
# the pods' logic has its cells. Where a pod lies more than m1_strong_distance from the driver, the
# first stage is a spare drive-4 buffer within m1_buffer_reach of the origin if one is free. Otherwise
# it is an inverter (only inv and nand2 where a pod lies more than m1_far_distance from the driver), or,
# where the tap already has the wanted polarity and lies near, an xor2 with one input tied low as a
# buffer. A pod that wants the other polarity than the first stage gives reads it through an inverter
# of its own.
proc tap_plan {key tap positive wanted name pods} {
  global m1_far_distance m1_strong_distance m1_late_taps
  # The distances that choose the first stage's kind run from the driver, where the tap's trip begins,
  # and only its place moves to the origin
  set driver [driver_point $tap]
  set origin [tap_point $tap $pods]
  set far 0
  dict for {pod point} $pods {
    if {[distance $driver $point] > $m1_far_distance} {
      set far 1
    }
  }
  set nets [dict create]
  dict for {pod point} $pods {
    dict set nets $pod ${name}_$pod
  }
  set strong 0
  dict for {pod point} $pods {
    set limit [dict get $m1_strong_distance [expr {[dict exists $m1_strong_distance $key] ? $key : "default"}]]
    if {[distance $driver $point] > $limit} {
      set strong 1
    }
  }
  return [dict create tap $tap positive $positive wanted $wanted name $name pods $pods origin $origin far $far \
    strong $strong nets $nets]
}

# Move every pin of one net onto another, and drop the first
proc merge_net {from to} {
  global block new_pins lost
  set net [$block findNet $from]
  foreach iterm [$net getITerms] {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $to
  }
  dict unset new_pins $from
  dict unset lost $from
  odb::dbNet_destroy $net
}

proc tap_build {plan} {
  global used m1_buffer_reach
  set buffer ""
  dict with plan {}
  set line ${name}_line
  if {$buffer ne ""} {
    join_pin $buffer A $tap
    join_pin $buffer X $line
    set line_positive $positive
  } elseif {$positive != $wanted} {
    invert_at $tap $line $origin $far
    set line_positive [expr {!$positive}]
  } else {
    set buffer [take_spare sg13g2_xor2_1 $origin]
    join_pin $buffer A $tap
    join_pin $buffer X $line
    set line_positive $positive
  }
  dict set plan line $line
  dict set plan line_positive $line_positive
  return $plan
}

# Each pod reads a tap's line, or its complement through an inverter of its own
proc tap_pods {plan} {
  set inverters {}
  dict with plan {}
  dict for {pod net} $nets {
    if {$line_positive == $wanted} {
      merge_net $net $line
    } elseif {[dict exists $inverters $pod]} {
      set inverter [dict get $inverters $pod]
      foreach pin [expr {[[$inverter getMaster] getName] eq "sg13g2_inv_1" ? {A} : {A B}}] {
        join_pin $inverter $pin $line
      }
      join_pin $inverter Y $net
    } else {
      invert_at $line $net [dict get $pods $pod] 1
    }
  }
}

# Inverters of the pods that read a buffered tap inverted, kept beside the pods before any first stage
# takes a cell, since these lie on the tap's path and the first stages may lie farther off
proc tap_reserve {plan} {
  set buffer ""
  dict with plan {}
  if {$buffer eq "" || $positive == $wanted} {
    return $plan
  }
  dict for {pod point} $pods {
    dict set plan inverters $pod [take_nearest {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1} $point]
  }
  return $plan
}


# Taps that arrive late in the cycle, the distance from a tap's driver to a pod beyond which the tap
# may get a drive-4 buffer, and the farthest that the buffer may lie from the tap's origin, in um
set m1_late_taps {sop output_load busy}
set m1_far_distance 150.0
# The sop, the latest of all, takes a buffer from a shorter distance on
set m1_strong_distance {sop 250.0 default 400.0}
set m1_missing_mux 200.0
set m1_local_reach 30.0
set m1_buffer_reach 200.0

# Free spares of one master by group
proc free_by_group {master} {
  global spares used unreachable
  set free [dict create]
  foreach inst [dict get $spares $master] {
    set name [$inst getName]
    if {[dict exists $used $name] || [dict exists $unreachable $name]} {
      continue
    }
    regexp {^spare_(\d+)_} $name -> group
    dict lappend free $group $inst
  }
  return $free
}

# The free flip-flops of one group nearest to a point, where each of the two holds (or muxes) that the
# pod needs and the group cannot make (with a mux2, or once with an xor2, nand2 and xnor2), and each of
# its two NORs that the group cannot make (with a nor2, or in pod B an a21oi), counts as m1_missing_mux
# um more, since it then lies in another group
proc take_flops {count point {holds 2} {nor_count 2} {shun ""}} {
  global used m1_missing_mux claimed
  set free [free_by_group sg13g2_sdfrbp_1]
  set muxes [free_by_group sg13g2_mux2_1]
  set xors [free_by_group sg13g2_xor2_1]
  set xnors [free_by_group sg13g2_xnor2_1]
  set nands [free_by_group sg13g2_nand2_1]
  set nors [free_by_group sg13g2_nor2_1]
  set aois [free_by_group sg13g2_a21oi_1]
  set oais [free_by_group sg13g2_o21ai_1]
  set best ""
  dict for {group insts} $free {
    if {[llength $insts] < $count || $group eq $shun} {
      continue
    }
    set have [expr {[dict exists $muxes $group] ? [llength [dict get $muxes $group]] : 0}]
    if {[dict exists $xors $group] && [dict exists $xnors $group] && [dict exists $nands $group]} {
      incr have
    }
    set nor_have [expr {[dict exists $nors $group] ? [llength [dict get $nors $group]] : 0}]
    if {$count == 1} {
      foreach others [list $aois $oais] {
        if {[dict exists $others $group]} {
          incr nor_have [llength [dict get $others $group]]
        }
      }
    }
    # Less what the pods already chosen in the group will take
    if {[dict exists $claimed $group]} {
      lassign [dict get $claimed $group] claimed_holds claimed_nors
      set have [expr {$have - $claimed_holds}]
      set nor_have [expr {$nor_have - $claimed_nors}]
    }
    set missing [expr {max(0, $holds - $have) + max(0, $nor_count - $nor_have)}]
    set pair_distance [expr {[distance [centre [lindex $insts 0]] $point] + $missing * $m1_missing_mux}]
    if {$best eq "" || $pair_distance < $best_distance} {
      set best [lrange $insts 0 [expr {$count - 1}]]
      set best_distance $pair_distance
    }
  }
  if {$best eq ""} {
    error "M1: no group with $count free flip-flops left"
  }
  foreach inst $best {
    dict set used [$inst getName] 1
  }
  return $best
}

# Holds that a group can still make: its free mux2 cells, and one of an xor2, a nand2 and an xnor2
proc group_holds {group} {
  set have 0
  foreach master {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_nand2_1} {
    set free [free_by_group $master]
    dict set count $master [expr {[dict exists $free $group] ? [llength [dict get $free $group]] : 0}]
  }
  set have [dict get $count sg13g2_mux2_1]
  if {[dict get $count sg13g2_xor2_1] && [dict get $count sg13g2_xnor2_1] && [dict get $count sg13g2_nand2_1]} {
    incr have
  }
  return $have
}

# Note the holds and NORs that a pod will take from its flip-flop's group
proc claim {inst holds nors} {
  global claimed
  set group [group_of $inst]
  lassign [expr {[dict exists $claimed $group] ? [dict get $claimed $group] : {0 0}}] old_holds old_nors
  dict set claimed $group [list [expr {$old_holds + $holds}] [expr {$old_nors + $nors}]]
}

proc group_of {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> group
  return $group
}

# Net that a pod reads for a tap
proc tap_net {key pod} {
  upvar plans plans
  dict get [dict get $plans $key] nets $pod
}

# The hold of a held bit: next = load ? value : q, at its flip-flop
# A free mux2 within m1_local_reach of the flip-flop makes it. Where its group has none left, as where
# fixed wiring shuts a mux's output in, an xor2, a nand2 and an xnor2 of the group make it as
# next = XNOR(q, NAND(load, XOR(value, q))), and only where those are missing too a mux of another group.
proc hold_bit {name load value q flop} {
  global m1_local_reach used
  set point [centre $flop]
  set mux [take_spare sg13g2_mux2_1 $point]
  if {[distance [centre $mux] $point] <= $m1_local_reach} {
    join_pin $mux S $load
    join_pin $mux A0 $q
    join_pin $mux A1 $value
    join_pin $mux X $name
    return
  }
  set cells {}
  foreach master {sg13g2_xor2_1 sg13g2_nand2_1 sg13g2_xnor2_1} {
    if {![catch {take_spare $master $point} cell]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] == 3 && [tcl::mathfunc::max {*}[lmap cell $cells {distance [centre $cell] $point}]] <= $m1_local_reach} {
    dict unset used [$mux getName]
    lassign $cells xor nand xnor
    join_pin $xor A $value
    join_pin $xor B $q
    join_pin $xor X ${name}_change
    join_pin $nand A $load
    join_pin $nand B ${name}_change
    join_pin $nand Y ${name}_keep
    join_pin $xnor A $q
    join_pin $xnor B ${name}_keep
    join_pin $xnor Y $name
    return
  }
  foreach cell $cells {
    dict unset used [$cell getName]
  }
  join_pin $mux S $load
  join_pin $mux A0 $q
  join_pin $mux A1 $value
  join_pin $mux X $name
}

# Make the held bits of each uplink
# The sop and the output load arrive last, so the logic gathers at their drivers' midpoint: the skid
# bits' flip-flops are the free pair of one group nearest to it (pod A, with the skid logic), the output
# bit's the nearest other free flip-flop (pod B, with the output logic). Each pod forms its own flag.
# Flag = word taken from the bank and sop. The skid bits load while busy unless their word waits, the
# output bit loads with the output register while busy, and the three bits' resets come from a new
# leaf of the core reset tree.
set claimed [dict create]
dict for {uplink setup} $m1_uplinks {
  set prefix m1_uplink${uplink}
  set taps [dict get $setup tap]
  set sop_point [driver_point [lindex [dict get $taps sop] 0]]
  set load_point [driver_point [lindex [dict get $taps output_load] 0]]

  set late_point [lmap a $sop_point b $load_point {expr {($a + $b) / 2.0}}]

  # Flip-flops of the two pods, nearest to the midpoint of the sop's and the output load's drivers, the
  # two latest taps
  lassign [take_flops 2 $late_point] flop_skid1 flop_skid0
  # Where pod A's group can make only one hold, the second skid bit takes the nearest free flip-flop of
  # a group that can make its hold (pod S), with its own load and, unless it shares pod B's group and
  # so pod B's flag, its own flag: a hold in another group than its flip-flop cost 0.6 ns of wire there
  # and back (uplink 3)
  set split 0
  if {[group_holds [group_of $flop_skid0]] < 2} {
    dict unset used [$flop_skid1 getName]
    claim $flop_skid0 1 1
    set split 1
  } else {
    claim $flop_skid0 2 2
  }
  set flop_output [take_flops 1 $late_point]
  claim $flop_output 2 2
  if {$split} {
    set flop_skid1 [take_flops 1 $late_point 1 1 [group_of $flop_skid0]]
    claim $flop_skid1 1 1
  }
  set point_a [centre $flop_skid0]
  set point_b [centre $flop_output]
  set point_s [centre $flop_skid1]
  set shared_flag [expr {$split && [group_of $flop_skid1] eq [group_of $flop_output]}]
  set flops [dict create skid1 $flop_skid1 skid0 $flop_skid0 output $flop_output]
  dict for {bit flop} $flops {
    join_pin $flop D ${prefix}_${bit}_next
    dict set held $uplink $bit [[[$flop findITerm Q] getNet] getName]
  }
  set q1 [dict get $held $uplink skid1]
  set q0 [dict get $held $uplink skid0]
  set qo [dict get $held $uplink output]
  puts [format "M1: uplink %d pods at (%.0f, %.0f) and (%.0f, %.0f), sop at (%.0f, %.0f), output load at (%.0f, %.0f)" \
    $uplink {*}$point_a {*}$point_b {*}$sop_point {*}$load_point]
  if {$split} {
    puts [format "M1: uplink %d second skid bit at (%.0f, %.0f), %s" $uplink {*}$point_s \
      [expr {$shared_flag ? "with pod B's flag" : "with its own flag"}]]
  }

  # Plan the taps: which pods take each, and the net each pod reads
  set both [dict create a $point_a b $point_b]
  set flag_pods $both
  set full_pods [dict create a $point_a]
  set busy_pods $both
  if {$split} {
    dict set full_pods s $point_s
    dict set busy_pods s $point_s
    if {!$shared_flag} {
      dict set flag_pods s $point_s
    }
  }
  set plans [dict create]
  # Pop, sop, empty, output load and busy are read inverted, full as it is
  foreach {key wanted pods} [list pop 0 $flag_pods sop 0 $flag_pods empty 0 $both full 1 $full_pods \
      output_load 0 $both busy 0 $busy_pods] {
    lassign [dict get $taps $key] tap positive
    dict set plans $key [tap_plan $key $tap $positive $wanted ${prefix}_$key $pods]
  }

  dict set uplink_plans $uplink $plans
  dict set uplink_points $uplink [list $point_a $point_b $point_s]
  dict set uplink_split $uplink [list $split $shared_flag]
  dict set uplink_flops $uplink $flops
}

# Drive-4 buffers of the strong taps of every uplink: pairs of a tap and a free buffer within reach of
# its origin are taken shortest wire first (from the origin through the buffer to the tap's farthest
# pod), the late taps' before the others', so that no tap takes the buffer that lies next to another's
# origin, nor one on the far side of its origin from its pods
set pairs {}
dict for {uplink plans} $uplink_plans {
  dict for {key plan} $plans {
    if {![dict get $plan strong]} {
      continue
    }
    foreach inst [dict get $spares sg13g2_buf_4] {
      if {[dict exists $used [$inst getName]] || [dict exists $unreachable [$inst getName]]} {
        continue
      }
      set reach [distance [centre $inst] [dict get $plan origin]]
      if {$reach <= $m1_buffer_reach} {
        # The wire runs from the origin through the buffer to the farthest pod
        set pod_reach 0.0
        dict for {pod point} [dict get $plan pods] {
          set pod_reach [expr {max($pod_reach, [distance [centre $inst] $point])}]
        }
        lappend pairs [list [expr {$key in $m1_late_taps ? 0 : 1}] [expr {$reach + $pod_reach}] $uplink $key $inst]
      }
    }
  }
}
# lsort is stable: by lateness, then wire, then key and uplink
set pairs [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 3 [lsort -integer -index 2 $pairs]]]]
set buffered [dict create]
foreach pair $pairs {
  lassign $pair late reach uplink key inst
  if {[dict exists $buffered "$uplink $key"] || [dict exists $used [$inst getName]]} {
    continue
  }
  dict set used [$inst getName] 1
  dict set buffered "$uplink $key" 1
  dict set uplink_plans $uplink $key buffer $inst
}


# Logic of the pods of every uplink, beside its flip-flops
dict for {uplink setup} $m1_uplinks {
  set prefix m1_uplink${uplink}
  set plans [dict get $uplink_plans $uplink]
  lassign [dict get $uplink_points $uplink] point_a point_b point_s
  lassign [dict get $uplink_split $uplink] split shared_flag
  set flops [dict get $uplink_flops $uplink]
  set flop_skid1 [dict get $flops skid1]
  set flop_skid0 [dict get $flops skid0]
  set flop_output [dict get $flops output]
  set q1 [dict get $held $uplink skid1]
  set q0 [dict get $held $uplink skid0]
  set qo [dict get $held $uplink output]

  # Pod A, the skid bits. Flag = NOR(NOT pop, NOT sop). The second bit loads the flag while busy and not
  # full. The first bit loads flag OR (full AND second bit), formed as NOT((NOT pop OR NOT sop) AND
  # NAND(full, second bit)), while busy and either empty or loading the output, so that the sop passes
  # two gates to either flip-flop.
  set gate [take_spare sg13g2_nor2_1 $point_a]
  join_pin $gate A [tap_net pop a]
  join_pin $gate B [tap_net sop a]
  join_pin $gate Y ${prefix}_flag_a
  if {!$split} {
    set gate [take_spare sg13g2_nor2_1 $point_a]
    join_pin $gate A [tap_net busy a]
    join_pin $gate B [tap_net full a]
    join_pin $gate Y ${prefix}_skid1_load
  }
  set gate [take_spare sg13g2_nand2_1 $point_a]
  join_pin $gate A [tap_net full a]
  join_pin $gate B $q1
  join_pin $gate Y ${prefix}_full_skid1_n
  set gate [take_spare sg13g2_o21ai_1 $point_a]
  join_pin $gate A1 [tap_net pop a]
  join_pin $gate A2 [tap_net sop a]
  join_pin $gate B1 ${prefix}_full_skid1_n
  join_pin $gate Y ${prefix}_skid0_value
  set gate [take_spare sg13g2_a21oi_1 $point_a]
  join_pin $gate A1 [tap_net empty a]
  join_pin $gate A2 [tap_net output_load a]
  join_pin $gate B1 [tap_net busy a]
  join_pin $gate Y ${prefix}_skid0_load
  hold_bit ${prefix}_skid0_next ${prefix}_skid0_load ${prefix}_skid0_value $q0 $flop_skid0
  # The first bit's value passes one gate more, so its hold takes the group's mux first
  if {!$split} {
    hold_bit ${prefix}_skid1_next ${prefix}_skid1_load ${prefix}_flag_a $q1 $flop_skid1
  } else {
    # Pod S, the second skid bit beside its own flip-flop
    if {$shared_flag} {
      set flag_s ${prefix}_flag_b
    } else {
      set flag_s ${prefix}_flag_s
      nor_at [tap_net pop s] [tap_net sop s] $flag_s $point_s
    }
    nor_at [tap_net busy s] [tap_net full s] ${prefix}_skid1_load $point_s
    hold_bit ${prefix}_skid1_next ${prefix}_skid1_load $flag_s $q1 $flop_skid1
  }

  # Pod B, the output bit: loads the flag when the skid buffer is empty, else the first skid bit, while
  # busy and loading the output
  nor_at [tap_net pop b] [tap_net sop b] ${prefix}_flag_b $point_b
  set gate [take_spare sg13g2_mux2_1 $point_b]
  join_pin $gate S [tap_net empty b]
  join_pin $gate A0 ${prefix}_flag_b
  join_pin $gate A1 $q0
  join_pin $gate X ${prefix}_output_value
  nor_at [tap_net busy b] [tap_net output_load b] ${prefix}_output_load_enable $point_b
  hold_bit ${prefix}_output_next ${prefix}_output_load_enable ${prefix}_output_value $qo $flop_output

}

# Taps of every uplink, after the pods have taken their cells: the sop's, the latest of all, first,
# then the pods' own inverters of the other buffered taps, every other first stage nearest to its
# origin, then the pods' connections
dict for {uplink plans} $uplink_plans {
  dict set uplink_plans $uplink sop [tap_build [tap_reserve [dict get $plans sop]]]
}
foreach key {busy output_load pop empty full} {
  dict for {uplink plans} $uplink_plans {
    dict set uplink_plans $uplink $key [tap_reserve [dict get $plans $key]]
  }
}
foreach key {busy output_load pop empty full} {
  dict for {uplink plans} $uplink_plans {
    dict set uplink_plans $uplink $key [tap_build [dict get $plans $key]]
  }
}
foreach key {busy sop output_load pop empty full} {
  dict for {uplink plans} $uplink_plans {
    tap_pods [dict get $plans $key]
  }
}

# Port and reset leaf of every uplink
dict for {uplink setup} $m1_uplinks {
  set prefix m1_uplink${uplink}
  lassign [dict get $uplink_points $uplink] point_a point_b
  set flops [dict get $uplink_flops $uplink]
  set qo [dict get $held $uplink output]

  # Port: the output bit drives the port buffer through a drive-4 buffer
  set port_buffer [$block findInst [dict get $setup port_buffer]]
  set driver [take_spare sg13g2_buf_4 $point_b]
  join_pin $driver A $qo
  join_pin $driver X ${prefix}_port
  join_pin $port_buffer A ${prefix}_port

  # Reset leaf from the nearest level-2 net of the core reset tree
  set leaf [take_spare sg13g2_buf_4 $point_a]
  lassign [centre $leaf] leaf_x leaf_y
  set best ""
  foreach net [$block getNets] {
    if {![string match reset_tree4_level2_net* [$net getName]] || [llength [$net getITerms]] >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      set net_distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
      if {$best eq "" || $net_distance < $best_distance} {
        set best $net
        set best_distance $net_distance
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
# A pin moved twice (onto a pod's net, then with it onto the tap's) is listed once, from its base net
set pin_changes [dict create]
foreach change $changes {
  lassign $change instance master group pin old_name name
  if {[dict exists $pin_changes [list $instance $pin]]} {
    set old_name [lindex [dict get $pin_changes [list $instance $pin]] 4]
  }
  dict set pin_changes [list $instance $pin] [list $instance $master $group $pin $old_name $name]
}
dict for {key change} $pin_changes {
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
