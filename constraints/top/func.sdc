source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 938 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  # functional mode holds scan shift off; the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
  # functional mode holds test mode off, so the reset synchronisers and clock gates are in use
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# filter output and ready
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 610 [get_ports tex_ready]
set_input_delay {*}$outside -min 0 [get_ports tex_ready]
set_output_delay {*}$outside -max 610 [get_ports {tex_valid tex_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tex_valid tex_data[*]}]

# l1 request and return
set_input_delay {*}$outside -max 420 [get_ports {l1_req_ready l1_ret_valid l1_ret_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {l1_req_ready l1_ret_valid l1_ret_data[*]}]
set_output_delay {*}$outside -max 420 [get_ports {l1_req_valid l1_req_data[*] l1_ret_credit}]
set_output_delay {*}$outside -min 0 [get_ports {l1_req_valid l1_req_data[*] l1_ret_credit}]

# span input
set_input_delay {*}$outside -max 375 [get_ports {span_valid span_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {span_valid span_data[*]}]
set_output_delay {*}$outside -max 375 [get_ports span_ready]
set_output_delay {*}$outside -min 0 [get_ports span_ready]

# apb
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# test and scan
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  # chain 18 shifts on pclk, the others on clk
  set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17]}]
  set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
    scan_out[15] scan_out[16] scan_out[17]}]
  set_input_delay {*}$outside -max 469 $clk_scan_in
  set_input_delay {*}$outside -min 0 $clk_scan_in
  set_output_delay {*}$outside -max 469 $clk_scan_out
  set_output_delay {*}$outside -min 0 $clk_scan_out
  set_input_delay {*}$apb_outside -max 469 [get_ports {scan_in[18]}]
  set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[18]}]
  set_output_delay {*}$apb_outside -max 469 [get_ports {scan_out[18]}]
  set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[18]}]

  # scan_en and test_mode switch only under the shift mode's 10 ns clocks,
  # so the flow gives them that mode's half period, and keeps their hold
  set_input_delay {*}$outside -max 0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
  set_max_delay 5000 -from [get_ports {test_mode scan_en}]
  # test_mode also reaches apb_pready through the core reset synchroniser's
  # bypass, a path that ends outside after the port's 5 ns output delay, so
  # it gets the whole shift period
  set_max_delay 10000 -from [get_ports test_mode] -to [get_ports apb_pready]
  # The core reset takes apb_pready low during an open CTRL write, on the APB
  # side. With test_mode free, rst_n reaches apb_pready through the same
  # bypass, and a fall of rst_n at a pclk edge has the time of a path that
  # the edge launches: the pclk period less the port's 5 ns output delay.
  # With test_mode held at 0, as in sign-off's modes, the only path left is
  # the synchroniser's asynchronous clear, an arc that the timer does not
  # trace, so the bound has no path there and stands in this branch alone.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports apb_pready]
} else {
  # The chains carry no data while scan_en is held at 0, so their ports are
  # bounded like asynchronous pins here, and shift mode times them.
  set_max_delay 938 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay 938 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# resets
# Both resets assert asynchronously at any time and are released through
# their synchronisers, so they have no hold check. One core period bounds the
# pin to every synchroniser and to the outputs that the core reset forces low.
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clock crossings
# Every path between clk and pclk ends on a two-flop synchroniser or on the
# active set, which loads from the stable shadow only after the commit
# toggle has passed its synchroniser. One core period keeps the bits of each
# crossing within one capture edge of each other.
set_max_delay 938 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
