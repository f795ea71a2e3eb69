# Database of the metal revision

source flow/settings.tcl
set views_only 1
source flow/libraries.tcl
set build $::env(FLOW_BUILD)

# Read the spliced layout and save it as the routed database
read_def $build/update/spliced.def
write_db $build/route.odb
write_def $build/route.def

# Check the spliced layout's wiring
# The scratch route's own report also lists each branch pin's short with its held wire and slivers of
# the held wires written as special wiring, neither of which reaches the spliced layout, so the
# revision's report comes from the spliced layout.
set_thread_count $thread_count
set report $build/reports/m1_route_drc.rpt
drt::check_drc -output_file $report
set handle [open $report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
puts "M1: $violations router violations in the spliced layout, in $report"
