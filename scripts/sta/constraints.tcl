# mode constraints with the built tree, read after the parasitics because
# the port delays measure the clock arrival as they are read
set ::clock_tree_built 1
read_sdc $::env(STA_SDC)
set_propagated_clock [all_clocks]

# The buffer SRAM has a typical view only. The tile's constraints derate it
# by 10%, its delays and its setup and hold checks, and the top's do not
# reach it, so flat sessions set it here.
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if { [llength $sram_cells] } {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves every gated register unclocked in shift. The case
# analysis on test_mode is lifted after the constraints are read, so paths
# of both test_mode values are timed, a superset of shift.
if { $::env(STA_MODE) eq "shift" } {
  unset_case_analysis [get_ports test_mode]
}
