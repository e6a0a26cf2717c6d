# one corner per session. With several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the next level.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design $::env(DESIGN_NAME)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# extraction, ahead of the constraints, which measure the clock arrival as
# they are read
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# The ports' driving cells and loads are dropped while the constraints are
# read, because write_timing_model counts a driving cell into every arc and
# the integrator's own driver would then be counted twice.
set dropped 0
rename set_driving_cell ""
rename set_load ""
proc set_driving_cell { args } {
  incr ::dropped
}
proc set_load { args } {
  incr ::dropped
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_clock_latency -source 0 [all_clocks]
puts "handoff: $dropped driving cell and load commands left out of $::env(HANDOFF_SDC)"

write_timing_model $out/${design}_$corner.lib
