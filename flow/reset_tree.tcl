# Reset trees of the hold banks

# Split points into groups by location
# Each cut runs across the wider spread of the points and divides them in proportion to the groups on
# either side, so that the groups are compact and nearly even in size.
proc reset_clusters {points fanout} {
  set count [expr {int(ceil([llength $points] / double($fanout)))}]
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set split [expr {round([llength $points] * ($count / 2) / double($count))}]
  return [concat [reset_clusters [lrange $sorted 0 $split-1] $fanout] \
    [reset_clusters [lrange $sorted $split end] $fanout]]
}

# Locate a pin in microns
proc reset_point {pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $pin [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

# Build one bank's tree
proc reset_tree {register tree} {
  global reset_tree_fanouts reset_tree_buffers

  # Find the reset net behind the bypass mux
  set release_net [get_nets -of_objects [get_pins [get_full_name $register]/Q]]
  set bypass [get_cells -of_objects [get_pins -of_objects $release_net -filter "direction == input"]]
  if {[llength $bypass] != 1} {
    error "Place: [get_full_name $register] feeds [llength $bypass] cells, not one bypass mux"
  }
  set bank_net [get_nets -of_objects [get_pins -of_objects $bypass -filter "direction == output"]]
  set sinks [get_pins -of_objects $bank_net -filter "direction == input"]
  if {[llength $sinks] <= [lindex $reset_tree_fanouts 0]} {
    error "Place: [get_full_name $bank_net] has [llength $sinks] loads, too few for a tree"
  }

  # Add levels from the leaves up
  # A buffer goes on the load nearest its group's centroid. Every load is a placed cell, so no buffer
  # lands on an SRAM or in a gap kept free beside one.
  set points [lmap pin $sinks {reset_point $pin}]
  set counts {}
  set buffers {}
  set level 1
  while {[llength $points] > 1} {
    set cell [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers]) - 1}]]
    set fanout [lindex $reset_tree_fanouts [expr {min($level, [llength $reset_tree_fanouts]) - 1}]]
    set next {}
    foreach group [reset_clusters $points $fanout] {
      set pins [lmap point $group {lindex $point 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
      set nearest [lindex [lsort -real -index 0 [lmap point $group {
        list [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}] [lindex $point 1] [lindex $point 2]
      }]] 0]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [lrange $nearest 1 2] \
        -buffer_name reset_tree${tree}_level$level -net_name reset_tree${tree}_level${level}_net]
      lappend buffers $buffer
      lappend next [reset_point [sta::db_to_sta_pin [$buffer findITerm A]]]
    }
    lappend counts [llength $next]
    set points $next
    incr level
  }

  # Mark the tree dont_touch
  # Without the mark, the timing repair sized most of the buffers down to sg13g2_buf_1, and the
  # repairs put buffers of their own in front of about 600 of the reset pins.
  foreach buffer $buffers {
    set_dont_touch [get_full_name [get_nets -of_objects [sta::db_to_sta_pin [$buffer findITerm X]]]]
    set_dont_touch [$buffer getName]
  }
  puts "Place: reset tree of [get_full_name $bank_net], [llength $sinks] resets behind [llength $counts] levels\
    of [join [lreverse $counts] { }] buffers"
  return [llength $buffers]
}

# Build a tree for every bank
proc build_reset_trees {} {
  global reset_tree_registers
  set registers [lsort -dictionary -index 0 [lmap register [get_cells $reset_tree_registers] {
    list [get_full_name $register] $register
  }]]
  if {[llength $registers] == 0} {
    error "Place: no register matches $reset_tree_registers"
  }
  set count 0
  set tree 0
  foreach pair $registers {
    incr count [reset_tree [lindex $pair 1] $tree]
    incr tree
  }
  puts "Place: $count buffers in $tree reset trees"
}
