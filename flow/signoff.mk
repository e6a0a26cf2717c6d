# whole sign-off of both levels from the committed sources, outside CI: the
# builds, the sign-off command on each level and the project's own checks.
# Every step runs, and the target fails at the end if any of them failed.
SIGNOFF_THREADS ?= 12
SIGNOFF_RUNS := build/signoff_runs
TILE_HANDOFF := $(TILE_ECO_RESULTS)
TOP_HANDOFF := $(TOP_HANDOFF_RESULTS)
OWN_CHECKS := own-scan-tile own-scan-top own-reset-tile own-reset-top own-flat-timing own-port-skew \
  own-loop-report own-vt-share

.PHONY: signoff signoff-builds signoff-tile signoff-top own-checks $(OWN_CHECKS) own-reset-tile-synth \
  own-reset-top-synth

signoff:
	@failed=""; \
	for step in signoff-builds signoff-tile signoff-top $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-builds:
	$(MAKE) --no-print-directory tile-views NUM_CORES=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory top-views TOP_TILE_VIEWS=placed TOP_THREADS=$(SIGNOFF_THREADS)

signoff-tile:
	signoff run signoff/cancale_tile.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUNS)/tile

signoff-top:
	signoff run signoff/cancale_tex.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUNS)/top

own-checks: $(OWN_CHECKS)

own-scan-tile:
	$(PYTHON_EXE) scripts/scan_shift.py --level tile --tile-netlist $(TILE_HANDOFF)/6_final.v

own-scan-top:
	$(PYTHON_EXE) scripts/scan_shift.py --level top --tile-netlist $(TILE_HANDOFF)/6_final.v \
	  --top-netlist $(TOP_HANDOFF)/6_final.v

own-reset-tile:
	$(PYTHON_EXE) scripts/reset_xcheck.py --level tile --tile-netlist $(TILE_HANDOFF)/6_final.v

own-reset-top:
	$(PYTHON_EXE) scripts/reset_xcheck.py --level top --tile-netlist $(TILE_HANDOFF)/6_final.v \
	  --top-netlist $(TOP_HANDOFF)/6_final.v

# the same on the synthesised netlists, outside make signoff
own-reset-tile-synth:
	$(PYTHON_EXE) scripts/reset_xcheck.py --level tile --tile-netlist $(TILE_RESULTS)/1_2_yosys.v \
	  --work build/sim_own/reset_tile_synth

own-reset-top-synth:
	$(PYTHON_EXE) scripts/reset_xcheck.py --level top --tile-netlist $(TILE_RESULTS)/1_2_yosys.v \
	  --top-netlist $(TOP_RESULTS)/1_2_yosys.v --work build/sim_own/reset_top_synth

own-flat-timing:
	$(PYTHON_EXE) scripts/flat_timing.py --level top --top-netlist $(TOP_HANDOFF)/6_final.v \
	  --top-spef $(TOP_HANDOFF)/6_final.spef --tile-netlist $(TILE_HANDOFF)/6_final.v \
	  --tile-spef $(TILE_HANDOFF)/6_final.spef

own-port-skew:
	$(PYTHON_EXE) scripts/port_skew.py --odb $(TOP_HANDOFF)/6_final.odb --spef $(TOP_HANDOFF)/6_final.spef \
	  --tile-views $(TILE_HANDOFF)

own-loop-report:
	$(PYTHON_EXE) scripts/loop_report.py --netlist $(TILE_HANDOFF)/6_final.v --spef $(TILE_HANDOFF)/6_final.spef

own-vt-share:
	$(PYTHON_EXE) scripts/vt_share.py --netlist cancale_tile=$(TILE_HANDOFF)/6_final.v \
	  cancale_tex=$(TOP_HANDOFF)/6_final.v

# the testbench's resets swept over every cycle of the commit transfer, a
# bench run of its own that neither CI nor make signoff runs
RESET_SWEEP_THREADS ?= 4
.PHONY: reset-sweep
reset-sweep:
	$(PYTHON_EXE) scripts/reset_sweep.py --threads $(RESET_SWEEP_THREADS) --work build/reset_sweep
