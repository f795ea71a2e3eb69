# Scan shift mode constraints

# Core clock at the tester's shift rate
create_clock -name clk_core -period 20.000 [get_ports clk_core]
set_clock_uncertainty -setup 0.200 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Hold scan and test mode on, because this mode times only the shift through the chains
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains
set_input_delay {*}$core_arrival -max 8.000 [get_ports {scan_in*}]
set_input_delay {*}$core_arrival -min 0.000 [get_ports {scan_in*}]
set_output_delay {*}$core_arrival -max 8.000 [get_ports {scan_out*}]
set_output_delay {*}$core_arrival -min 0.000 [get_ports {scan_out*}]

# Functional ports at the tester
set stream_inputs [get_ports {mac_valid* mac_sop* mac_eop* mac_error* mac_data* mac_empty* sar_ready* ctrl_in_valid ctrl_in_last ctrl_in_data* ctrl_out_ready}]
set stream_outputs [get_ports {mac_ready* sar_valid* sar_sop* sar_eop* sar_error* sar_data* sar_empty* sar_descriptor* ctrl_in_ready ctrl_out_valid ctrl_out_last ctrl_out_data*}]
set_input_delay {*}$core_arrival -max 8.000 $stream_inputs
set_input_delay {*}$core_arrival -min 0.000 $stream_inputs
set_output_delay {*}$core_arrival -max 8.000 $stream_outputs
set_output_delay {*}$core_arrival -min 0.000 $stream_outputs

# Reset
# In scan mode rst_core_n reaches every flip-flop's reset directly and is asserted asynchronously, so it
# has no clocked budget. Its tree is bounded to one functional period instead, and has no hold check.
set_max_delay 6.430 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
