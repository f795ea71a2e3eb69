# Scan chain stitching by location

# The die is cut into one upright stripe per chain, each holding an equal share of the scan flip-flops.
# A chain climbs the west half of its stripe and comes back down the east half, so that both of its ends
# lie near the south edge, where the scan pins are.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect the scan flip-flops with their places
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "Scan: only $flop_count scan flip-flops for $scan_chains chains"
}

# Cut the stripes and order each chain
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
}

# Keep synchronizer flip-flops off the chain ends
# A chain that ends on a synchronizer's first stage would hand a metastable value straight to scan_out,
# so such a flip-flop trades places with its neighbour.
proc is_synchronizer {inst} {
  global synchronizer_pattern
  string match $synchronizer_pattern [$inst getName]
}
set chains [lmap chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [is_synchronizer [lindex $chain $end]]} {
    set chain [lreplace $chain [expr {$end - 1}] $end [lindex $chain $end] [lindex $chain [expr {$end - 1}]]]
    incr end -1
  }
  if {[is_synchronizer [lindex $chain end]]} {
    error "Scan: a chain holds only synchronizer flip-flops"
  }
  set chain
}]

# Find or make the net on an output pin
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drop a constant driver that no longer drives anything
proc remove_if_idle {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Wire each chain from its scan input to its scan output
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  lappend lengths [llength $members]

  # Feed the first flip-flop from the scan input
  set input [$block findBTerm "$scan_input_port\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_input_port\[$chain\]"]
    $input connect $net
  }
  set previous_net $net

  # Link each flip-flop's output to the next one's scan input
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    set old [$scan_data getNet]
    $scan_data disconnect
    remove_if_idle $old
    $scan_data connect $previous_net
    set previous_net [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # Drive the scan output through a buffer beside the last flip-flop
  set output [$block findBTerm "$scan_output_port\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  remove_if_idle $old
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $output connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_${chain}_out_buffer"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED
}

puts "Scan: $flop_count flip-flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
