# Floorplan of shortcut_engine

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set_thread_count $thread_count

# Read the netlist and the functional constraints
read_verilog $::env(FLOW_NETLIST)
link_design $design
set_wire_values
read_sdc constraints/func.sdc

# Measure the synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core at the frozen outline
set site_width 0.48
set row_height 3.78
set sites $core_sites
set rows $core_rows
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site CoreSite
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]
puts [format "Floorplan: core %.2f x %.2f um at %.1f%% utilization" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# Lay the routing tracks on the cells' grid
# The kit's own track offsets miss the cell pins, so every signal layer takes the site width across and
# the Metal1 pitch up, counted from the core's corner rather than the die's.
set die [$block getDieArea]
set track_x [expr {round(1000 * fmod($core_left - [$die xMin] / double($units), 0.48)) / 1000.0}]
set track_y [expr {round(1000 * fmod($core_bottom - [$die yMin] / double($units), 0.42)) / 1000.0}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $track_x -x_pitch 0.48 -y_offset $track_y -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Find the macros
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set lookup_ways [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist $lookup_pattern]
set shortcut_ways [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist $shortcut_pattern]
set vc_table [find_macros RM_IHPSG13_1P_256x48_c2_bm_bist]
set hold_macros [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist]
foreach {group count} {lookup_ways 4 shortcut_ways 2 vc_table 1 hold_macros 8} {
  if {[llength [set $group]] != $count} {
    error "Floorplan: expected $count macros for $group, found [llength [set $group]]: [set $group]"
  }
}

# Snap to the row and site grid
# Positions are rounded away from the channels and halos, so that no gap ends up below its setting.
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$origin + $steps * $step}
}
proc snap_x {x direction} {
  global core_left site_width
  snap $x $core_left $site_width $direction
}
proc snap_y {y direction} {
  global core_bottom row_height
  snap $y $core_bottom $row_height $direction
}

# Place one macro and fix it
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "Floorplan: %-60s %s at %.2f %.2f" $name $orientation $x $y]
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# Place the lookup rows along the north edge
# Every signal pin of these SRAMs is on the bottom edge, so the row above the channel stays R0 and the row
# below it is mirrored (MX) to face up. The LE-ARP ways sit west, over the header processor pool. Every
# wire between the channel and the logic below passes between the macros or beside the row, so the gaps
# are wider than two halos.
lassign [macro_size [lindex $lookup_ways 0]] cache_width cache_height
set upper_row [list [lindex $lookup_ways 0] [lindex $lookup_ways 1] [lindex $shortcut_ways 0]]
set lower_row [list [lindex $lookup_ways 2] [lindex $lookup_ways 3] [lindex $shortcut_ways 1]]
set upper_y [snap_y [expr {$core_top - $macro_halo - $cache_height}] down]
set lower_y [snap_y [expr {$upper_y - $lookup_channel - $cache_height}] down]
set x [snap_x [expr {$core_left + $lookup_west_space}] up]
set channels {}
foreach upper $upper_row lower $lower_row {
  put_macro $upper $x $upper_y R0
  put_macro $lower $x $lower_y MX
  lappend channels [list $x [expr {$lower_y + $cache_height}] [expr {$x + $cache_width}] $upper_y]
  set lookup_east [expr {$x + $cache_width}]
  set x [snap_x [expr {$lookup_east + $macro_gap}] up]
}
if {$lookup_east + $macro_halo > $core_right} {
  error "Floorplan: the lookup rows end at [format %.0f $lookup_east] um, beyond the core"
}

# Place the hold buffer in the south-east
# Each bank's two macros face each other across a channel, R0 above and MX below, so the bottom row shows
# its pinless edge to the south halo. Banks 0 and 1 form the upper pair, west and east.
lassign [macro_size [lindex $hold_macros 0]] hold_width hold_height
set east_column [snap_x [expr {$core_right - $egress_strip - $hold_width}] down]
set west_column [snap_x [expr {$east_column - $macro_gap - $hold_width}] down]
if {$west_column < $core_left + $macro_halo} {
  error "Floorplan: the hold buffer does not fit beside the egress strip"
}
set y [snap_y [expr {$core_bottom + $macro_halo}] up]
foreach {west_bank east_bank} {2 3 0 1} {
  set facing_y [snap_y [expr {$y + $hold_height + $hold_channel}] up]
  foreach bank [list $west_bank $east_bank] x [list $west_column $east_column] {
    put_macro [lindex $hold_macros [expr {2 * $bank}]] $x $facing_y R0
    put_macro [lindex $hold_macros [expr {2 * $bank + 1}]] $x $y MX
    lappend channels [list $x [expr {$y + $hold_height}] [expr {$x + $hold_width}] $facing_y]
  }
  set y [snap_y [expr {$facing_y + $hold_height + 2 * $macro_halo}] up]
}
set hold_gap [list [expr {$west_column + $hold_width}] $core_bottom $east_column [expr {$y - $macro_halo}]]

# Place the VC table above the hold buffer, pins up
lassign [macro_size [lindex $vc_table 0]] vc_width vc_height
if {$y + $vc_height + 2 * $macro_halo > $lower_y} {
  error "Floorplan: the VC table overlaps the lookup rows; the core is too short"
}
put_macro [lindex $vc_table 0] [snap_x [expr {$east_column + $hold_width - $vc_width}] down] $y MX

# Clear the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the gaps beside the SRAMs for wires
# Every wire across a row of SRAMs passes between two macros or west of the lookup rows, and cells there
# would take Metal2 and Metal3 from those wires, so hard blockages cover the gaps.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($units)} }]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 0 }]]
set gap_count 0
foreach box $macro_boxes {
  lassign $box left bottom right top
  set gap_left {}
  foreach other $macro_boxes {
    if {abs([lindex $other 1] - $bottom) < 0.01 && [lindex $other 2] < $left && $left - [lindex $other 2] <= $macro_gap + 1.0} {
      set gap_left [lindex $other 2]
    }
  }
  if {$gap_left eq "" && abs($left - $west_edge) < 0.01 && $top > $lower_y} {
    set gap_left $core_left
  }
  if {$gap_left eq ""} { continue }
  set gap_bottom [expr {max($core_bottom, $bottom - $macro_halo)}]
  set gap_top [expr {min($core_top, $top + $macro_halo)}]
  lassign [lmap value [list $gap_left $gap_bottom $left $gap_top] { expr {int(round($value * $units))} }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  incr gap_count
}

# Keep the gap between the hold columns free from bottom to top
# Between the channels it leaves pockets of rows that only the gap's own wires reach, and registers
# placed there took their clock edge from above the columns, 0.29 ns slow at the slow corner.
lassign [lmap value $hold_gap { expr {int(round($value * $units))} }] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
incr gap_count
puts "Floorplan: $gap_count gaps beside SRAMs kept free of cells"

# Keep the placer off the halos
# The rows under the halos are cut, but global placement still spreads cells into the strips between
# stacked SRAMs, and legalization then pulls them up to 200 um apart (the egress multiplexers in the
# 40 um strip between hold banks 2 and 0 read -1.58 ns at placement). Hard blockages cover each halo.
foreach box $macro_boxes {
  lassign $box left bottom right top
  set halo_box [list [expr {max($core_left, $left - $macro_halo)}] [expr {max($core_bottom, $bottom - $macro_halo)}] \
    [expr {min($core_right, $right + $macro_halo)}] [expr {min($core_top, $top + $macro_halo)}]]
  lassign [lmap value $halo_box { expr {int(round($value * $units))} }] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Keep logic out of the SRAM channels
# The channels carry every wire of the facing pins, so the placer may put only the SRAMs' own flip-flops
# there. Soft blockages keep other cells out of global placement and still let legalization use the rows.
foreach channel $channels {
  lassign [lmap value $channel { expr {int(round($value * $units))} }] left bottom right top
  set blockage [odb::dbBlockage_create $block $left $bottom $right $top]
  $blockage setSoft
}

# Constrain the pins by interface
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}
set pin_floor [expr {$core_bottom + $macro_halo}]
set lookup_floor [expr {$lower_y - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching $mac_pins] -region left:$pin_floor-$lookup_floor
set_io_pin_constraint -pin_names [ports_matching $sar_pins] -region right:*
set_io_pin_constraint -pin_names [ports_matching $ctrl_pins] -region top:[expr {$lookup_east + $macro_halo}]-[expr {$core_right - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching $south_pins] -region bottom:[expr {$core_left + $macro_halo}]-[expr {$west_column - $macro_halo}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Swap in scan flip-flops
# Swap before the power grid is built, since scan replacement under a finished grid has crashed the tool.
source flow/scan_swap.tcl

# Build the power grid
source flow/grid.tcl

# Save the floorplan
write_db $build/floorplan.odb
write_def $build/floorplan.def
set record [open $build/floorplan.area w]
puts $record [format "cell_area_um2 %.3f\nmacro_area_um2 %.3f" $cell_area $macro_area]
close $record
