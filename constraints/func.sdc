# Functional mode constraints

# Core clock
create_clock -name clk_core -period 6.430 [get_ports clk_core]
set_clock_uncertainty -setup 0.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Hold the test controls inactive, because the functional mode runs with scan and the reset bypass off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# MAC streams
set mac_inputs [get_ports {mac_valid* mac_sop* mac_eop* mac_error* mac_data* mac_empty*}]
set mac_outputs [get_ports {mac_ready*}]
set_input_delay {*}$core_arrival -max 2.600 $mac_inputs
set_input_delay {*}$core_arrival -min 0.000 $mac_inputs
set_output_delay {*}$core_arrival -max 2.600 $mac_outputs
set_output_delay {*}$core_arrival -min 0.000 $mac_outputs

# SAR streams
set sar_inputs [get_ports {sar_ready*}]
set sar_outputs [get_ports {sar_valid* sar_sop* sar_eop* sar_error* sar_data* sar_empty* sar_descriptor*}]
set_input_delay {*}$core_arrival -max 2.900 $sar_inputs
set_input_delay {*}$core_arrival -min 0.000 $sar_inputs
set_output_delay {*}$core_arrival -max 2.900 $sar_outputs
set_output_delay {*}$core_arrival -min 0.000 $sar_outputs

# Control stream
set ctrl_inputs [get_ports {ctrl_in_valid ctrl_in_last ctrl_in_data* ctrl_out_ready}]
set ctrl_outputs [get_ports {ctrl_in_ready ctrl_out_valid ctrl_out_last ctrl_out_data*}]
set_input_delay {*}$core_arrival -max 3.200 $ctrl_inputs
set_input_delay {*}$core_arrival -min 0.000 $ctrl_inputs
set_output_delay {*}$core_arrival -max 3.200 $ctrl_outputs
set_output_delay {*}$core_arrival -min 0.000 $ctrl_outputs

# Scan data ports
set_input_delay {*}$core_arrival -max 8.000 [get_ports {scan_in*}]
set_input_delay {*}$core_arrival -min 0.000 [get_ports {scan_in*}]
set_output_delay {*}$core_arrival -max 8.000 [get_ports {scan_out*}]
set_output_delay {*}$core_arrival -min 0.000 [get_ports {scan_out*}]

# The scan data ports only carry data while scan_en is high, which this mode holds low.
# Their 8 ns shift budget is timed in the shift mode, so no functional budget applies.
set_false_path -from [get_ports {scan_in*}]
set_false_path -to [get_ports {scan_out*}]

# Reset
# rst_core_n is asserted asynchronously and released through the reset synchronizer, so it has no
# clocked budget. Its wires to the synchronizer are bounded to one period instead, and have no hold check.
set_max_delay 6.430 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
