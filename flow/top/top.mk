# top level
TOP_CONFIG := $(CURDIR)/flow/top/config.mk
TOP_VARIANT ?= base
TOP_THREADS ?= 4
TOP_WORK := $(CURDIR)/build/top
TOP_RESULTS := build/top/results/asap7/cancale_tex/$(TOP_VARIANT)
TOP_STAMPS := build/top/stamps/$(TOP_VARIANT)
TOP_RTL := rtl/cancale_tex.sv $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv))

# Tile views: the tile's abstract from TOP_TILE_DIR, where the tile's own
# rules write it, or a stand-in outline with the tile's ports and estimated
# timing while the tile is not placed yet. The top reads a copy of the tile's
# views, in which a view written before the tile's tree loses its clock tree
# path (flow/top/tile_views.py).
TOP_TILE_VIEWS ?= standin
TOP_TILE_DIR ?= $(TILE_ECO_RESULTS)
ifeq ($(TOP_TILE_VIEWS),placed)
TOP_TILE_DEPENDENCY := top-tile-views
TOP_TILE_FILES := build/top_flow/tile_views/cancale_tile.lef build/top_flow/tile_views/cancale_tile_slow.lib \
  build/top_flow/tile_views/cancale_tile_fast.lib
else
TOP_TILE_DEPENDENCY := top-standin
TOP_TILE_FILES := build/top_flow/abstract/cancale_tile.lef build/top_flow/abstract/cancale_tile.lib build/top_flow/abstract/cancale_tile.lib
endif
TOP_TILE_GDS := $(TOP_TILE_DIR)/6_final.gds

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) \
  TILE_LEF=$(abspath $(word 1,$(TOP_TILE_FILES))) TILE_LIB_SLOW=$(abspath $(word 2,$(TOP_TILE_FILES))) \
  TILE_LIB_FAST=$(abspath $(word 3,$(TOP_TILE_FILES))) TILE_GDS=$(abspath $(TOP_TILE_GDS))

TOP_SETTINGS := $(FLOW_HOME) $(TOP_VARIANT) $(TOP_TILE_VIEWS) $(TOP_RTL) $(DONT_USE)

# each stage reads the part of config.mk above the section of the next stage
top_config_before = sed '/^\# $(1)$$/,$$d' flow/top/config.mk
TOP_SYNTH_INPUTS := $(TOP_RTL) $(word 1,$(TOP_TILE_FILES))
TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl flow/top/tiles.tcl flow/top/pdn.tcl flow/top/pdn_check.tcl flow/top/fastroute.tcl \
  flow/common/scan_swap.tcl constraints/top/func.sdc
TOP_PLACE_INPUTS := flow/top/spine.tcl flow/top/pins.tcl flow/top/port_buffers.tcl flow/common/scan_stitch.tcl \
  flow/top/global_place_post.tcl flow/top/output_stage.tcl \
  flow/common/supply_connect.tcl
TOP_ROUTE_INPUTS := flow/top/global_route.tcl constraints/top/func.sdc
TOP_CTS_INPUTS := flow/top/clock_tree.tcl flow/top/cts_repair.tcl flow/top/tile_clock.tcl \
  flow/common/macro_clock_detach.tcl \
  constraints/top/func.sdc $(wordlist 2,3,$(TOP_TILE_FILES))
TOP_FINAL_INPUTS := flow/top/layer_rc.tcl flow/top/final_timing.tcl

.PHONY: top-tile-views top-standin top-synth top-floorplan top-place top-global-route top-cts top-grt top-route \
  top-final top-eco top-eco-fix top-eco-swap top-eco-trim top-eco-split top-eco-vt top-eco-split2 top-eco-vt2 top-eco-skew top-eco-clock-vt top-eco-branch top-eco-hold-vt top-views top-power-sources top-checks top-picture top-final-picture

TOP_STANDIN_WIDTH ?= 64
TOP_STANDIN_HEIGHT ?= 81

top-tile-views: flow/top/tile_views.py
	$(PYTHON_EXE) flow/top/tile_views.py --source $(TOP_TILE_DIR) --out build/top_flow/tile_views --period 938

top-standin: doc/interface.rst flow/top/placeholder_abstract.py
	$(PYTHON_EXE) flow/top/placeholder_abstract.py --interface doc/interface.rst \
	  --width $(TOP_STANDIN_WIDTH) --height $(TOP_STANDIN_HEIGHT) --out build/top_flow/abstract

top-synth: $(TOP_TILE_DEPENDENCY)
	$(call staged,$(TOP_STAMPS)/synth,$(TOP_SYNTH_INPUTS),,$(TOP_SETTINGS),$(TOP_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth,$(call top_config_before,floorplan))

top-floorplan: top-synth
	$(call staged,$(TOP_STAMPS)/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth,$(TOP_SETTINGS),cp constraints/top/func.sdc $(TOP_RESULTS)/1_synth.sdc && $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan,$(call top_config_before,clock tree))

top-place: top-floorplan
	$(call staged,$(TOP_STAMPS)/place,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan,$(TOP_SETTINGS),$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place,$(call top_config_before,clock tree))

# global route of the placed top: spine congestion, placed timing and pictures
top-global-route: top-place
	$(call staged,$(TOP_STAMPS)/global_route,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/place,$(TOP_SETTINGS),\
	  $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/top/global_route.tcl RUN_LOG_NAME_STEM=global_route run)

# clock tree, timing repair at both corners, global and detailed route
top-cts: top-place
	$(call staged,$(TOP_STAMPS)/cts,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place,$(TOP_SETTINGS),$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts,$(call top_config_before,global route))

top-grt: top-cts
	$(call staged,$(TOP_STAMPS)/grt,flow/top/fastroute.tcl,$(TOP_STAMPS)/cts,$(TOP_SETTINGS),$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_1_grt,$(call top_config_before,detailed route))

top-route: top-grt
	$(call staged,$(TOP_STAMPS)/route,flow/top/detail_route_layers.tcl,$(TOP_STAMPS)/grt,$(TOP_SETTINGS),$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,cat flow/top/config.mk)

# final report with extracted parasitics, netlist, DEF and the GDS with the
# tiles' layout merged
# hand-off views of the top, each corner in a session of its own
TOP_VIEW_INPUTS := flow/common/abstract.tcl constraints/top/func.sdc
top-views: top-eco-hold-vt
	$(call staged,$(TOP_STAMPS)/views,$(TOP_VIEW_INPUTS),$(TOP_STAMPS)/eco_hold_vt,$(TOP_SETTINGS) $(TOP_RVT),\
	  for corner in slow typical fast; do \
	    $(TOP_ORFS) FLOW_VARIANT=eco_hold_vt $(TOP_RVT) TILE_LIB_TYPICAL=$(abspath $(TOP_TILE_DIR)/cancale_tile_typical.lib) DONT_USE_CELLS='$(DONT_USE)' \
	      ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=6_final RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	      RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	  done)

top-final: top-route
	@[ -f $(TOP_TILE_GDS) ] || { echo "tile layout $(TOP_TILE_GDS) is missing"; exit 1; }
	$(call staged,$(TOP_STAMPS)/final,$(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/route,$(TOP_SETTINGS),$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish do-gds,cat flow/top/config.mk)

# Repair on the routed top: slew, setup and hold with margins over the
# flow's extraction, rerouting what changed (flow/top/eco_route.tcl). The
# result is the eco variant, whose final report and stream out merge the
# tiles' layout.
TOP_ECO_RESULTS := build/top/results/asap7/cancale_tex/eco
TOP_ECO_SETTINGS := ECO_REPAIRS='output_register design setup hold' \
  ECO_OUTPUT_INPUT_MARGIN=10 ECO_OUTPUT_OUTPUT_MARGIN=15 ECO_OUTPUT_MAX_OFFSET=40 ECO_PORT_EARLY=35 \
  ECO_SLEW_MARGIN=20 ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=10 ECO_REROUTE=all
top-eco: top-final
	$(call staged,$(TOP_STAMPS)/eco,flow/top/eco_route.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/final,$(TOP_SETTINGS) $(TOP_ECO_SETTINGS),\
	  mkdir -p $(TOP_ECO_RESULTS) && cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS) $(TOP_ECO_SETTINGS) \
	    RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl RUN_LOG_NAME_STEM=eco_route run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Second repair on the routed top, judged on the first ECO's extraction at
# the slow, typical and fast corners (flow/top/eco_fix.tcl): larger buffers
# and no hold buffers that hold no longer needs on paths short of setup,
# buffers on long wires, clock leaves over the clock slew split, a delay
# buffer in front of the clock leaves of registers still short of setup
# (within the port-register window), the nets in the closed strips routed
# again, an incremental global route with the flow's settings, then a full
# detailed route. Its result is the eco_fix variant.
TOP_FIX_RESULTS := build/top/results/asap7/cancale_tex/eco_fix
TOP_FIX_SETTINGS := ECO_FIX_SETUP_MARGIN=5 ECO_FIX_HOLD_MARGIN=8 ECO_FIX_SIZE_GAIN=1 ECO_FIX_WIRE_DELAY=45 \
  ECO_FIX_REPEATER=BUFx6f_ASAP7_75t_SL ECO_FIX_CLOCK_SLEW=54 ECO_FIX_SPLIT_HOLD=25 ECO_FIX_CHANNEL_LENGTH=20 \
  ECO_FIX_SKEW_CELLS='BUFx2_ASAP7_75t_L:19.9:22.6:15.8:12.1 BUFx2_ASAP7_75t_SL:16.7:18.7:13.5:10.7' ECO_FIX_SKEW_HOLD=4 ECO_FIX_SKEW_WINDOW=42
TOP_THREE_CORNERS = CORNERS='slow typical fast' TILE_LIB_TYPICAL=$(abspath $(TOP_TILE_DIR)/cancale_tile_typical.lib)
top-eco-fix: top-eco
	$(call staged,$(TOP_STAMPS)/eco_fix,flow/top/eco_fix.tcl flow/top/fastroute.tcl flow/top/detail_route_layers.tcl \
	  $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco,$(TOP_SETTINGS) $(TOP_FIX_SETTINGS),\
	  mkdir -p $(TOP_FIX_RESULTS) && cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_FIX_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_fix DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_ECO_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_FIX_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=eco_fix run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_fix DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Threshold-voltage swaps on the second repair's routed top, judged on its
# extraction at three corners (flow/top/eco_swap.tcl). No wire changes.
TOP_SWAP_RESULTS := build/top/results/asap7/cancale_tex/eco_swap
TOP_SWAP_SETTINGS := ECO_SWAP_SETUP_MARGIN=3 ECO_SWAP_HOLD_MARGIN=3 ECO_SWAP_WINDOW=42
top-eco-swap: top-eco-fix
	$(call staged,$(TOP_STAMPS)/eco_swap,flow/top/eco_swap.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_fix,$(TOP_SETTINGS) $(TOP_SWAP_SETTINGS),\
	  mkdir -p $(TOP_SWAP_RESULTS) && cp $(TOP_FIX_RESULTS)/5_route.sdc $(TOP_SWAP_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_swap DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_FIX_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_SWAP_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_swap.tcl RUN_LOG_NAME_STEM=eco_swap run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_swap DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Last routed repair, judged on the swap stage's extraction at three corners
# (flow/top/eco_trim.tcl): a clock delay buffer in front of single registers
# still short of setup, and a delay buffer in front of data pins whose hold
# from an input port is short of the margin that the flat timing of both
# levels needs; the changed nets get new guides, the others keep theirs, and
# detailed routing starts again. The buffer delays in TOP_TRIM_SETTINGS are the range that a
# trial measured on placement estimates (SLVT), and scaled from the second
# repair's figures (LVT).
TOP_TRIM_RESULTS := build/top/results/asap7/cancale_tex/eco_trim
TOP_TRIM_SETTINGS := ECO_TRIM_SETUP_MARGIN=4 ECO_TRIM_HOLD=4 ECO_TRIM_WINDOW=42 \
  ECO_TRIM_INPUT_HOLD='slow:20 typical:15 fast:11' \
  ECO_TRIM_CELLS='BUFx2_ASAP7_75t_SL:15:18:11:13.5:9:11 BUFx2_ASAP7_75t_L:18:21.5:13:16:10:12.5'
top-eco-trim: top-eco-swap
	$(call staged,$(TOP_STAMPS)/eco_trim,flow/top/eco_trim.tcl flow/top/fastroute.tcl flow/top/detail_route_layers.tcl \
	  $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_swap,$(TOP_SETTINGS) $(TOP_TRIM_SETTINGS),\
	  mkdir -p $(TOP_TRIM_RESULTS) && cp $(TOP_SWAP_RESULTS)/5_route.sdc $(TOP_TRIM_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_trim DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_SWAP_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_TRIM_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_trim.tcl RUN_LOG_NAME_STEM=eco_trim run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_trim DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Load split on the last repair's routed top (flow/top/eco_split.tcl),
# judged on its extraction at three corners: a buffer-driven net with many
# loads and a long wire on a path short of setup gets copies of its driver
# for its far loads, sized by placement estimates where setup gains and hold
# and the flat timing's input hold margin allow. The changed nets get new
# guides, and every signal net is routed again in detail. Its result is the
# eco_split variant.
TOP_SPLIT_RESULTS := build/top/results/asap7/cancale_tex/eco_split
TOP_SPLIT_SETTINGS := ECO_SPLIT_SETUP_MARGIN=5 ECO_SPLIT_WIRE_DELAY=20 ECO_SPLIT_MIN_LOADS=16 ECO_SPLIT_GROUP=30 \
  ECO_SPLIT_HOLD=3 ECO_SPLIT_INPUT_HOLD='slow:20 typical:15 fast:11' ECO_SPLIT_SIZES='12f:12f 12f:6f 12f:4f 6f:6f 6f:4f'
top-eco-split: top-eco-trim
	$(call staged,$(TOP_STAMPS)/eco_split,flow/top/eco_split.tcl flow/top/fastroute.tcl flow/top/detail_route_layers.tcl \
	  $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_trim,$(TOP_SETTINGS) $(TOP_SPLIT_SETTINGS),\
	  mkdir -p $(TOP_SPLIT_RESULTS) && cp $(TOP_TRIM_RESULTS)/5_route.sdc $(TOP_SPLIT_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_split DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_TRIM_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_SPLIT_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_split.tcl RUN_LOG_NAME_STEM=eco_split run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_split DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Threshold-voltage swaps on the load split's routed top
# (flow/top/eco_vt.tcl), judged on its extraction at three corners: the
# driver of a pin over its slew limit goes to SLVT, then the LVT cells on
# paths short of setup, where hold, and hold from input ports at the flat
# timing's margin, allow. No wire changes. Its result is the eco_vt
# variant (the sixth attempt's hand-off in the closure build).
TOP_VT_RESULTS := build/top/results/asap7/cancale_tex/eco_vt
TOP_VT_SETTINGS := ECO_VT_HOLD_MARGIN=3 ECO_VT_SETUP_MARGIN=3 ECO_VT_INPUT_HOLD='slow:20 typical:15 fast:11'
top-eco-vt: top-eco-split
	$(call staged,$(TOP_STAMPS)/eco_vt,flow/top/eco_vt.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_split,$(TOP_SETTINGS) $(TOP_VT_SETTINGS),\
	  mkdir -p $(TOP_VT_RESULTS) && cp $(TOP_SPLIT_RESULTS)/5_route.sdc $(TOP_VT_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_vt DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_SPLIT_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_VT_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_vt DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Second load split and swaps, on the eco_vt variant: the load split's full
# reroute moved other tex_ready enable nets (worst -2.0 ps at SS as the
# swap stage reads the constraints, through a 31-load copy of an enable
# buffer), so the split runs once more on the swapped database, with a wider
# setup margin, followed by the threshold-voltage swaps again. Their results
# are the eco_split2 and eco_vt2 variants; the branch skew stage starts from
# eco_vt2.
TOP_SPLIT2_RESULTS := build/top/results/asap7/cancale_tex/eco_split2
TOP_SPLIT2_SETTINGS := ECO_SPLIT_SETUP_MARGIN=8 ECO_SPLIT_WIRE_DELAY=15 ECO_SPLIT_MIN_LOADS=16 ECO_SPLIT_GROUP=30 \
  ECO_SPLIT_HOLD=3 ECO_SPLIT_INPUT_HOLD='slow:20 typical:15 fast:11' ECO_SPLIT_SIZES='12f:12f 12f:6f 12f:4f 6f:6f 6f:4f'
top-eco-split2: top-eco-vt
	$(call staged,$(TOP_STAMPS)/eco_split2,flow/top/eco_split.tcl flow/top/fastroute.tcl flow/top/detail_route_layers.tcl \
	  $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_vt,$(TOP_SETTINGS) $(TOP_SPLIT2_SETTINGS),\
	  mkdir -p $(TOP_SPLIT2_RESULTS) && cp $(TOP_VT_RESULTS)/5_route.sdc $(TOP_SPLIT2_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_split2 DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_VT_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_SPLIT2_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_split.tcl RUN_LOG_NAME_STEM=eco_split run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_split2 DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)
TOP_VT2_RESULTS := build/top/results/asap7/cancale_tex/eco_vt2
top-eco-vt2: top-eco-split2
	$(call staged,$(TOP_STAMPS)/eco_vt2,flow/top/eco_vt.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_split2,$(TOP_SETTINGS) $(TOP_VT_SETTINGS),\
	  mkdir -p $(TOP_VT2_RESULTS) && cp $(TOP_SPLIT2_RESULTS)/5_route.sdc $(TOP_VT2_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_vt2 DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_SPLIT2_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_VT_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_vt2 DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Clock sink moves on the routed top after the threshold-voltage swaps
# (flow/top/eco_skew.tcl), judged on its extraction at three corners: the
# clock pin of a register still short of setup moves to a nearby leaf of the
# same tree that arrives later, within the port-register window and where
# hold, and hold from input ports at the flat timing's margin, allow; then
# every signal net is routed again from its guides. Tried in the closure
# build's seventh attempt and kept off the hand-off's path: its model of the
# moved pin's arrival leaves out the clock reconvergence credit that a scan
# link loses and the load that the moves shift between branches, and the
# result missed hold by 10.1 ps at FF (runs/top_closure.rst, *Seventh
# attempt*).
TOP_SKEW_RESULTS := build/top/results/asap7/cancale_tex/eco_skew
TOP_SKEW_SETTINGS := ECO_SKEW_SETUP_MARGIN=8 ECO_SKEW_HOLD=4 ECO_SKEW_WINDOW=42 ECO_SKEW_RADIUS=15 \
  ECO_SKEW_MAX_ADDED=3 ECO_SKEW_INPUT_HOLD='slow:20 typical:15 fast:11'
top-eco-skew: top-eco-vt
	$(call staged,$(TOP_STAMPS)/eco_skew,flow/top/eco_skew.tcl flow/top/fastroute.tcl flow/top/detail_route_layers.tcl \
	  $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_vt,$(TOP_SETTINGS) $(TOP_SKEW_SETTINGS),\
	  mkdir -p $(TOP_SKEW_RESULTS) && cp $(TOP_VT_RESULTS)/5_route.sdc $(TOP_SKEW_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_skew DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_VT_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_SKEW_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_skew.tcl RUN_LOG_NAME_STEM=eco_skew run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_skew DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Clock-buffer threshold-voltage swaps on the eco_vt top
# (flow/top/eco_clock_vt.tcl), judged on its extraction at three corners:
# the clock buffers above a register short of setup go one step slower
# (SLVT to LVT, LVT to RVT), where hold, hold from input ports at the flat
# timing's margin, launch setup, the port-register window and clock slew
# allow. An RVT cell has the outline, pins and wiring of its LVT twin, so no
# wire changes. The variant's libraries, layout and stream out take the RVT
# cells in (TOP_RVT). Tried in the closure build's eighth attempt and kept
# off the hand-off's path: the worst endpoint's leaf could not take the
# swap within the port-register window (runs/top_closure.rst, *Eighth
# attempt*).
TOP_CLOCK_VT_RESULTS := build/top/results/asap7/cancale_tex/eco_clock_vt
TOP_RVT := ASAP7_USE_VT='LVT SLVT RVT'
TOP_CLOCK_VT_SETTINGS := ECO_CLOCK_VT_SETUP_MARGIN=5 ECO_CLOCK_VT_HOLD_MARGIN=3 ECO_CLOCK_VT_WINDOW=42 \
  ECO_CLOCK_VT_CLOCK_SLEW=50 ECO_CLOCK_VT_LEVELS=3 ECO_CLOCK_VT_INPUT_HOLD='slow:20 typical:15 fast:11'
top-eco-clock-vt: top-eco-vt
	$(call staged,$(TOP_STAMPS)/eco_clock_vt,flow/top/eco_clock_vt.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_vt,$(TOP_SETTINGS) $(TOP_CLOCK_VT_SETTINGS) $(TOP_RVT),\
	  mkdir -p $(TOP_CLOCK_VT_RESULTS) && cp $(TOP_VT_RESULTS)/5_route.sdc $(TOP_CLOCK_VT_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_clock_vt $(TOP_RVT) DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_VT_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_CLOCK_VT_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_clock_vt.tcl RUN_LOG_NAME_STEM=eco_clock_vt run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_clock_vt $(TOP_RVT) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Useful skew between the register tree's branches on the eco_vt2 top
# (flow/top/eco_branch.tcl), judged on its extraction at three corners: a
# clock buffer at the root of a branch goes to SLVT where the port budgets,
# whose reference moves with the mean clock arrival, gain more than the
# paths between registers lose, with hold kept and the port-register
# window within 46 ps (sign-off's limit is 5% of the period, 46.9 ps). No
# wire changes. Its result is the eco_branch variant.
TOP_BRANCH_RESULTS := build/top/results/asap7/cancale_tex/eco_branch
TOP_BRANCH_SETTINGS := ECO_BRANCH_MIN_REGS=200 ECO_BRANCH_HOLD_MARGIN=3 ECO_BRANCH_WINDOW=46 \
  ECO_BRANCH_PORTS='tex_ready tex_valid tex_data[*] l1_req_ready l1_ret_valid l1_ret_data[*] l1_req_valid l1_req_data[*] l1_ret_credit span_valid span_data[*] span_ready'
top-eco-branch: top-eco-vt2
	$(call staged,$(TOP_STAMPS)/eco_branch,flow/top/eco_branch.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_vt2,$(TOP_SETTINGS) $(TOP_BRANCH_SETTINGS),\
	  mkdir -p $(TOP_BRANCH_RESULTS) && cp $(TOP_VT2_RESULTS)/5_route.sdc $(TOP_BRANCH_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_branch DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_VT2_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_BRANCH_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_branch.tcl RUN_LOG_NAME_STEM=eco_branch run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_branch DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

# Threshold-voltage swaps for hold from input ports on the eco_branch top
# (flow/top/eco_hold_vt.tcl), judged on its extraction at three corners: the
# top alone times input paths from the register nearest the mean clock
# arrival of its own registers, the project's flat timing from the one
# nearest that of every register of both levels, whose arrival was 12.8 ps
# earlier at FF and 17.1 ps at SS on the eco_branch database (the same
# input hold paths read both ways), so the figures below are that offset
# and about 2 ps. The cells of input hold
# paths below ECO_HOLD_VT_INPUT_HOLD go one step slower (SLVT to LVT, LVT to
# RVT) where setup, hold and slew allow. No wire or clock changes. The
# variant's libraries, layout and stream out take the RVT cells in (TOP_RVT).
# Its result, the eco_hold_vt variant, is the top's hand-off.
TOP_HOLD_VT_RESULTS := build/top/results/asap7/cancale_tex/eco_hold_vt
TOP_HOLD_VT_SETTINGS := ECO_HOLD_VT_SETUP_MARGIN=3 ECO_HOLD_VT_HOLD_MARGIN=3 \
  ECO_HOLD_VT_INPUT_HOLD='slow:20 typical:15 fast:15' ECO_HOLD_VT_STEPS='SL:L L:R'
top-eco-hold-vt: top-eco-branch
	$(call staged,$(TOP_STAMPS)/eco_hold_vt,flow/top/eco_hold_vt.tcl $(TOP_FINAL_INPUTS) $(TOP_TILE_GDS),$(TOP_STAMPS)/eco_branch,$(TOP_SETTINGS) $(TOP_HOLD_VT_SETTINGS) $(TOP_RVT),\
	  mkdir -p $(TOP_HOLD_VT_RESULTS) && cp $(TOP_BRANCH_RESULTS)/5_route.sdc $(TOP_HOLD_VT_RESULTS)/ && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_hold_vt $(TOP_RVT) DONT_USE_CELLS='$(DONT_USE)' ECO_SOURCE=$(CURDIR)/$(TOP_BRANCH_RESULTS) \
	    $(TOP_THREE_CORNERS) $(TOP_HOLD_VT_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold_vt.tcl RUN_LOG_NAME_STEM=eco_hold_vt run && \
	  $(TOP_ORFS) FLOW_VARIANT=eco_hold_vt $(TOP_RVT) DONT_USE_CELLS='$(DONT_USE)' do-6_final.sdc do-6_report do-gds,cat flow/top/config.mk)

TOP_HANDOFF_RESULTS := $(TOP_HOLD_VT_RESULTS)

# feed points of the chip grid for sign-off's drop analysis, from the straps
top-power-sources: top-global-route flow/top/power_sources.py
	$(PYTHON_EXE) flow/top/power_sources.py --def build/top/reports/asap7/cancale_tex/$(TOP_VARIANT)/global_route/global_route.def \
	  --out signoff/cancale_tex.power.toml

# Unconstrained endpoints, constraints that match nothing, macros and
# supplies. Endpoints are judged in func alone, since OpenSTA passes no clock
# edge through a clock gate whose test enable is held at 1 in shift.
top-checks: top-place
	for mode in func shift; do \
	  $(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' CHECK_STAGE=3_place CHECK_SDC=$(CURDIR)/constraints/top/$$mode.sdc \
	    CHECK_ENDPOINTS=$$([ $$mode = func ] && echo 1 || echo 0) \
	    RUN_SCRIPT=$(CURDIR)/flow/common/placed_checks.tcl RUN_LOG_NAME_STEM=placed_checks_$$mode run || exit 1; \
	done

# picture of the globally routed top, without the supply mesh
TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$(abspath $(word 1,$(TOP_TILE_FILES)))
top-picture: top-global-route
	klayout -zz -r flow/top/picture.py -rd layout=build/top/reports/asap7/cancale_tex/$(TOP_VARIANT)/global_route/global_route.def \
	  -rd lefs=$(TOP_PICTURE_LEFS) -rd out=build/top/reports/asap7/cancale_tex/$(TOP_VARIANT)/global_route/placement.png

# picture of the routed top from its merged hand-off GDS: the top cell's own
# routing, without the supply mesh above M7
top-final-picture: top-eco-hold-vt flow/top/final_picture.py
	klayout -zz -r flow/top/final_picture.py -rd layout=$(TOP_HANDOFF_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd out=$(TOP_HANDOFF_RESULTS)/routed.png
