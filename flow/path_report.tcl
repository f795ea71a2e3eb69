# Path groups of the plan

# Writes the worst setup path of each group that the plan watches to $reports/${stage}_paths.rpt, with a
# summary line per group in the log.
proc report_group {name from to} {
  global reports stage
  if {[llength $from] == 0 || [llength $to] == 0} {
    puts "Paths: $name matches no cells"
    return
  }
  with_output_to_variable text {report_checks -from $from -to $to -path_delay max -format end -group_path_count 1}
  set slack "unconstrained"
  regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
  puts [format "Paths: %-28s worst setup slack %s" $name $slack]
  set handle [open $reports/${stage}_paths.rpt a]
  puts $handle "# $name"
  with_output_to_variable path {report_checks -from $from -to $to -path_delay max -fields {slew cap fanout}}
  puts $handle $path
  close $handle
}
close [open $reports/${stage}_paths.rpt w]

# Find the groups
set macros [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
set registers [all_registers -edge_triggered]
set ingress [get_cells $ingress_pattern]
set processors [get_cells $processor_pattern]
set egress [get_cells $egress_pattern]
set hold [get_cells $hold_pattern]
set ordering [get_cells $ordering_pattern]

# SRAM reads and writes
foreach macro $macros {
  report_group "read [get_full_name $macro]" $macro $registers
}
report_group "SRAM address and data" $registers $macros

# Crossbars
report_group "MAC to header processors" $ingress $processors
report_group "header processors to egress" $processors $egress
report_group "header processors to hold" $processors $hold
report_group "hold to egress" $hold $egress

# Ordering loop
report_group "ordering loop" $ordering $ordering
report_group "lookup to ordering" [get_cells $lookup_unit_pattern] $ordering
