# Nets on the base revision's paths with little setup slack, which the metal revision's taps avoid

set corners {slow fast}
source flow/settings.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set out $::env(M1_CRITICAL)
set_thread_count $thread_count

# Read the base's routed layout with its extracted slow and fast parasitics
read_db $build/route.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.$corner.spef
}

# Every net on a setup path of clk_core with less than the margin of slack
set margin 0.5
set nets [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 10 -slack_max $margin]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set net [get_nets -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
}
set handle [open $out w]
foreach net [lsort [dict keys $nets]] {
  puts $handle $net
}
close $handle
puts "Critical: [llength $paths] paths with less than $margin ns, [dict size $nets] nets, in $out"
