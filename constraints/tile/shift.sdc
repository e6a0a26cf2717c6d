source /opt/signoff/sdc.tcl

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the buffer SRAM has a typical view only, so it is derated by 10% at both
# corners: its delays, and its setup and hold checks, which a cell-delay
# derate does not reach. A check derate above 1 raises the requirement of
# either check, so the early one, which hold reads, is 1.10 as well.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# test controls
# shift mode holds scan shift on
set_case_analysis 1 [get_ports scan_en]
# shift mode holds test mode on, which opens every clock gate and bypasses reset synchronisers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# every port at half the shift period outside the tile
set outside [at_mean_arrival clk]
set budget 5000

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, launched by spine registers that shift too, so they hold
# for the same 20 ps as in func
set_input_delay {*}$outside -max $budget [get_ports {rst_n disp_valid disp_data[*] req_credit ret_valid ret_data[*] pix_credit}]
set_input_delay {*}$outside -min 20 [get_ports {rst_n disp_valid disp_data[*] req_credit ret_valid ret_data[*] pix_credit}]
set_output_delay {*}$outside -max $budget [get_ports {disp_credit req_valid req_data[*] ret_free pix_valid pix_last pix_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {disp_credit req_valid req_data[*] ret_free pix_valid pix_last pix_data[*]}]
