source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 938 [get_ports clk]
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
if { ![info exists ::env(SCAN_CONTROLS_FREE)] } {
  # functional mode holds scan shift off; the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds test mode off
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads, left out of the timing views so that the top does not count them twice
if { ![info exists ::env(TIMING_VIEW)] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
  set_load 5 [all_outputs]
}

# every port but clk, test_mode, scan_en and the chain ends is registered in
# the tile, and the spine takes 563 ps (60% of the period) outside it.
set outside [at_mean_arrival clk]
set budget 563

# The top balances its tree to the tile's insertion delay, so a spine
# register launches at the mean arrival here too. Its fastest clock to output
# is 22 ps (DFFHQNx1 SLVT at FF, least load), 21 ps after the early derate,
# and the wire only adds to it, so no registered input changes within 20 ps.
set earliest 20

# dispatch
set_input_delay {*}$outside -max $budget [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports disp_credit]
set_output_delay {*}$outside -min 0 [get_ports disp_credit]

# line requests
set_output_delay {*}$outside -max $budget [get_ports {req_valid req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports req_credit]
set_input_delay {*}$outside -min $earliest [get_ports req_credit]

# line returns
set_input_delay {*}$outside -max $budget [get_ports {ret_valid ret_data[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports ret_free]
set_output_delay {*}$outside -min 0 [get_ports ret_free]

# pixel pairs
set_output_delay {*}$outside -max $budget [get_ports {pix_valid pix_last pix_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pix_valid pix_last pix_data[*]}]
set_input_delay {*}$outside -max $budget [get_ports pix_credit]
set_input_delay {*}$outside -min $earliest [get_ports pix_credit]

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min $earliest [get_ports rst_n]

# test and scan
set_input_delay {*}$outside -max $budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
