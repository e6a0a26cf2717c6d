SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci-flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
NUM_CORES ?= 6
export TMPDIR ?= /tmp

# the platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and
# repair brings in SLVT where slack needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# tile
TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_VARIANT ?= base
TILE_LANES ?= 2
TILE_WORK := $(CURDIR)/build/tile
TILE_RESULTS := build/tile/results/asap7/cancale_tile/$(TILE_VARIANT)
TILE_STAMPS := build/tile/stamps/$(TILE_VARIANT)
TILE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))

# the flow's steps must run one after another, whatever -j the caller gives
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
  NUM_CORES=$(NUM_CORES) TILE_LANES=$(TILE_LANES) TILE_RTL="$(abspath $(TILE_RTL))"

TILE_SETTINGS := $(FLOW_HOME) $(TILE_VARIANT) LANES=$(TILE_LANES) $(TILE_RTL) $(DONT_USE)

# each stage reads the part of config.mk above the section of the next stage
tile_config_before = sed '/^\# $(1)$$/,$$d' flow/tile/config.mk
TILE_SYNTH_CONFIG := $(call tile_config_before,floorplan)
TILE_PLACE_CONFIG := $(call tile_config_before,clock tree)
TILE_CTS_CONFIG := $(call tile_config_before,global route)
TILE_GRT_CONFIG := $(call tile_config_before,detailed route)
TILE_ROUTE_CONFIG := cat flow/tile/config.mk

TILE_SYNTH_INPUTS := $(TILE_RTL)
TILE_FLOORPLAN_INPUTS := flow/tile/pins.tcl flow/tile/floorplan.tcl flow/tile/pdn.tcl \
  flow/common/scan_swap.tcl constraints/tile/func.sdc
TILE_PLACE_INPUTS := flow/common/scan_stitch.tcl flow/common/supply_connect.tcl
TILE_GLOBAL_PLACE_INPUTS := $(TILE_PLACE_INPUTS) flow/common/global_place_supplies.tcl
TILE_CTS_INPUTS := flow/tile/clock_tree.tcl flow/common/macro_clock_detach.tcl flow/common/cts_repair.tcl \
  flow/common/scan_reorder.tcl \
  constraints/tile/func.sdc
TILE_FINAL_INPUTS := flow/tile/final_timing.tcl
TILE_VIEW_INPUTS := flow/common/abstract.tcl constraints/tile/func.sdc

# a stage runs again when the content of its inputs, its settings or the
# stage before it changes. Dates are not used, since the checkout is laid
# anew over a build folder that persists. Synthesis reads only the settings
# above the floorplan section of config.mk, and the floorplan takes the
# constraints afresh, so that a constraint change does not synthesise again.
# $(1) stamp, $(2) inputs, $(3) stamp of the stage before, $(4) settings, $(5) command,
# $(6) optional command that prints further settings
define staged
	@mkdir -p $(dir $(1))
	@digest=$$( { echo '$(4)'; $(if $(6),$(6);) cat $(2) $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$digest" = "$$(cat $(1))" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1) && $(5) && echo $$digest > $(1); \
	fi
endef

.PHONY: tile-synth tile-floorplan tile-place tile-global-place tile-cts tile-grt tile-route tile-final tile-eco tile-views \
  tile-abstract tile-checks tile-timing check-floorplan ci-flow ci-tile-checks ci-check-floorplan

tile-synth:
	$(call staged,$(TILE_STAMPS)/synth,$(TILE_SYNTH_INPUTS),,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth,$(TILE_SYNTH_CONFIG))

tile-floorplan: tile-synth
	$(call staged,$(TILE_STAMPS)/floorplan,$(TILE_FLOORPLAN_INPUTS),$(TILE_STAMPS)/synth,$(TILE_SETTINGS),cp constraints/tile/func.sdc $(TILE_RESULTS)/1_synth.sdc && $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan,$(TILE_PLACE_CONFIG))

tile-place: tile-floorplan
	$(call staged,$(TILE_STAMPS)/place,$(TILE_PLACE_INPUTS),$(TILE_STAMPS)/floorplan,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place,$(TILE_PLACE_CONFIG))

# global placement alone, with the chains stitched, for CI. The full flow
# connects supplies after detailed placement, so a copy of this database
# (3_global_place) gets the same connections for the placed checks.
tile-global-place: tile-floorplan
	$(call staged,$(TILE_STAMPS)/global_place,$(TILE_GLOBAL_PLACE_INPUTS),$(TILE_STAMPS)/floorplan,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && $(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common/global_place_supplies.tcl RUN_LOG_NAME_STEM=3_global_place run,$(TILE_PLACE_CONFIG))

tile-cts: tile-place
	$(call staged,$(TILE_STAMPS)/cts,$(TILE_CTS_INPUTS),$(TILE_STAMPS)/place,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts,$(TILE_CTS_CONFIG))

tile-grt: tile-cts
	$(call staged,$(TILE_STAMPS)/grt,,$(TILE_STAMPS)/cts,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt,$(TILE_GRT_CONFIG))

tile-route: tile-grt
	$(call staged,$(TILE_STAMPS)/route,,$(TILE_STAMPS)/grt,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TILE_ROUTE_CONFIG))

# final report with extracted parasitics, netlist, DEF and GDS
tile-final: tile-route
	$(call staged,$(TILE_STAMPS)/final,$(TILE_FINAL_INPUTS),$(TILE_STAMPS)/route,$(TILE_SETTINGS),$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds,$(TILE_ROUTE_CONFIG))

# timing views and abstract of a stage, each corner in a session of its own
define tile_views
	for corner in slow typical fast; do \
	  $(TILE_ORFS) $(2) DONT_USE_CELLS='$(DONT_USE)' ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(1) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
endef

# timing repair on the routed tile, as the fill stage of the eco variant,
# then the flow's final report and stream out there
TILE_ECO_RESULTS := build/tile/results/asap7/cancale_tile/eco
TILE_ECO_ORFS = $(TILE_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(DONT_USE)'
TILE_ECO_SETUP_MARGIN ?= 10
tile-eco: tile-final
	$(call staged,$(TILE_STAMPS)/eco,flow/common/eco_repair.tcl $(TILE_FINAL_INPUTS),$(TILE_STAMPS)/final,$(TILE_SETTINGS) $(TILE_ECO_SETUP_MARGIN),\
	  mkdir -p $(TILE_ECO_RESULTS) && cp $(TILE_RESULTS)/5_route.sdc $(TILE_ECO_RESULTS)/ && \
	  $(TILE_ECO_ORFS) ECO_SOURCE=$(CURDIR)/$(TILE_RESULTS) ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair run && \
	  $(TILE_ECO_ORFS) do-6_final.sdc do-6_report do-gds,$(TILE_ROUTE_CONFIG))

tile-views: tile-eco
	$(call staged,$(TILE_STAMPS)/views,$(TILE_VIEW_INPUTS),$(TILE_STAMPS)/eco,$(TILE_SETTINGS),$(call tile_views,6_final,FLOW_VARIANT=eco))

# early views of the placed tile, for the top's first floorplans
tile-abstract: tile-place
	$(call staged,$(TILE_STAMPS)/abstract,$(TILE_VIEW_INPUTS),$(TILE_STAMPS)/place,$(TILE_SETTINGS),$(call tile_views,3_place))

# unconstrained endpoints, constraints that match nothing, macros and
# supplies. Endpoints are judged in func alone: with test_mode held at 1 in
# shift, OpenSTA passes no clock edge through a clock gate, so the gated
# registers show as unclocked there. Cell legality is judged only where
# detailed placement has run.
# $(1) stage, $(2) 1 after detailed placement, else 0, $(3) log name
define tile_checks
	for mode in func shift; do \
	  $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' CHECK_STAGE=$(1) CHECK_LEGAL=$(2) CHECK_SDC=$(CURDIR)/constraints/tile/$$mode.sdc \
	    CHECK_ENDPOINTS=$$([ $$mode = func ] && echo 1 || echo 0) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/placed_checks.tcl RUN_LOG_NAME_STEM=$(3)_$$mode run || exit 1; \
	done
endef

tile-checks: tile-place
	$(call tile_checks,3_place,1,placed_checks)

# slow-corner timing of the placed tile, with the ten worst paths and the
# alignment loop's
TILE_LOOP ?= u_alignment.residue* u_alignment.pointer*
tile-timing: tile-place
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' REPORT_STAGE=3_place REPORT_SDC=$(CURDIR)/constraints/tile/func.sdc \
	  REPORT_FILE=$(CURDIR)/build/tile/reports/asap7/cancale_tile/$(TILE_VARIANT)/3_place_timing.txt REPORT_LOOP='$(TILE_LOOP)' \
	  RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_report run
	head -40 build/tile/reports/asap7/cancale_tile/$(TILE_VARIANT)/3_place_timing.txt

TILE_CHECKED_STAGE ?= 3_place
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --config flow/tile/config.mk --results $(TILE_RESULTS) \
	  --placed $(TILE_CHECKED_STAGE).odb

# CI's flow, up to global placement, and its checks
ci-flow: ci-tile-checks ci-check-floorplan

ci-tile-checks: tile-global-place
	$(call tile_checks,3_global_place,0,global_place_checks)

ci-check-floorplan: tile-global-place
	$(MAKE) --no-print-directory check-floorplan TILE_CHECKED_STAGE=3_global_place

# top level. Its rules come from flow/top/top.mk, which can reuse staged,
# DONT_USE, NUM_CORES and the tile's views below.
TILE_VIEWS := $(TILE_RESULTS)/cancale_tile.lef $(TILE_RESULTS)/cancale_tile_slow.lib $(TILE_RESULTS)/cancale_tile_fast.lib

ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
else
top-%:
	@echo "the top level has no flow yet (flow/top/top.mk)"; exit 1
endif

include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
