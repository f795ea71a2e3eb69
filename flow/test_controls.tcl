# Test controls in repair

# The functional constraints hold scan_en and scan_mode low and cut the scan ports off. Repairs free the
# controls, because nets of ports under case analysis are left unbuffered, and that also times the shift
# paths along the chains. The scan ports get their hold checks back as well, so that hold repair covers
# each scan input's path into the first flip-flop of its chain, which the shift mode times. Their setup
# stays cut, because the shift budget of 8 ns exceeds the functional period.
proc free_test_controls {} {
  global scan_enable_port scan_input_port scan_output_port
  unset_case_analysis [get_ports $scan_enable_port]
  unset_case_analysis [get_ports scan_mode]
  unset_path_exceptions -hold -from [get_ports $scan_input_port*]
  unset_path_exceptions -hold -to [get_ports $scan_output_port*]
}

# Hold the test controls low again for the functional reports
proc hold_test_controls {} {
  global scan_enable_port scan_input_port scan_output_port
  set_case_analysis 0 [get_ports $scan_enable_port]
  set_case_analysis 0 [get_ports scan_mode]
  set_false_path -hold -from [get_ports $scan_input_port*]
  set_false_path -hold -to [get_ports $scan_output_port*]
}
