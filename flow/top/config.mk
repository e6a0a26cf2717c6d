TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = cancale_tex
export DESIGN_NICKNAME = cancale_tex
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(TOP_ROOT)/rtl/cancale_tex.sv \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/top/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# tile views, given by the make rules: the placed tile's abstract or the stand-in
export TILE_LEF ?= $(TOP_ROOT)/build/top_flow/abstract/cancale_tile.lef
export TILE_LIB_SLOW ?= $(TOP_ROOT)/build/top_flow/abstract/cancale_tile.lib
export TILE_LIB_FAST ?= $(TOP_ROOT)/build/top_flow/abstract/cancale_tile.lib
export TILE_GDS ?=
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)

# libraries: LVT first for flops and clock buffers, SLVT for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 938
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0

# floorplan
export TOP_SPINE_HEIGHT ?= 65
export TOP_NORTH_STRIP ?= 4.32
export TOP_CHANNEL_WIDTH ?= 10
export TOP_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TOP_ROOT)/flow/top/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/tiles.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_ROOT)/flow/top/pdn.tcl
export POST_PDN_TCL = $(TOP_ROOT)/flow/top/pdn_check.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl

# scan, two clk chains and one pclk chain on scan_in[18:16]
export SCAN_CHAINS = 16 clk 17 clk 18 pclk
export SCAN_SYNC_FIRST_STAGE = *sync*stage_1*
export SCAN_CONTROLS_FREE = 1

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/top/spine.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_ROOT)/flow/top/pins.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/top/global_place_post.tcl
export TOP_OUTPUT_STAGE_WIDTH = 30
export PRE_RESIZE_TCL = $(TOP_ROOT)/flow/top/port_buffers.tcl
# Repair buffers that global placement leaves over the tiles are legalised
# into the spine or the north strip, up to 100 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 100}
export POST_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/common/supply_connect.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_ROOT)/flow/top/fastroute.tcl

# clock tree
# LVT BUFx12 buffers with clock wires estimated on M5. The tree is built for
# the registers alone, and the tiles get a balanced trunk of their own
# (flow/top/tile_clock.tcl).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_ROOT)/flow/top/clock_tree.tcl


# timing repair after the tree, once the port budgets follow it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/top/cts_repair.tcl
# output register leaves no more than 5 ps before 15 ps after the mean arrival
export TOP_OUTPUT_CLOCK_CELL = BUFx12_ASAP7_75t_L
export TOP_OUTPUT_CLOCK_OFFSET = 15
export TOP_OUTPUT_CLOCK_TOLERANCE = 5
# The routed top read 34 ps worse in setup than its global route, and the
# L1 return inputs' hold at SS 17 ps worse than the flow's estimate, so both
# repairs keep those margins from here on.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 25

# global route
# Slew and timing are repaired again with the global route's parasitics,
# which see the M7 wires over the tiles that placement underestimates.
export SKIP_INCREMENTAL_REPAIR = 0
# The flow reads FASTROUTE_TCL at the floorplan alone, where the layer
# adjustments are kept in the database but the region adjustments are not,
# and the tiles are not yet placed, so it is read again here for the closed
# north channels.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/top/fastroute.tcl
# Sign-off's extraction read up to 531 ps of slew on wires that the repair
# here had left under 320 ps, so slew is repaired to 20% below the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# detailed route, signals on M2 to M7 alone
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 5
export PRE_DETAIL_ROUTE_TCL = $(TOP_ROOT)/flow/top/detail_route_layers.tcl
# plain fillers only, as in the tile
override export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# final report and stream out, with the tiles' layout merged
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/top/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/top/final_timing.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# timing views, slow, typical and fast
export TILE_LIB_TYPICAL ?= $(TILE_LIB_SLOW)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_LIB_TYPICAL)
