# hand-off views of both levels in build/handoff/LEVEL, never committed, from
# the databases that sign-off reads
HANDOFF := build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_WORK := $(CURDIR)/$(HANDOFF)/work

HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(HANDOFF_WORK) FLOW_VARIANT=handoff \
  NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TILE_VIEWS := $(TILE_HANDOFF)/cancale_tile.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/cancale_tile_$(corner).lib)
# the top's hand-off database holds RVT cells (flow/top/eco_hold_vt.tcl)
HANDOFF_TOP_ORFS = $(HANDOFF_ORFS) DESIGN_CONFIG=$(TOP_CONFIG) ASAP7_USE_VT='LVT SLVT RVT' TILE_LEF=$(abspath $(word 1,$(HANDOFF_TILE_VIEWS))) \
  TILE_LIB_SLOW=$(abspath $(word 2,$(HANDOFF_TILE_VIEWS))) TILE_LIB_TYPICAL=$(abspath $(word 3,$(HANDOFF_TILE_VIEWS))) \
  TILE_LIB_FAST=$(abspath $(word 4,$(HANDOFF_TILE_VIEWS)))

.PHONY: handoff handoff-tile handoff-top

# $(1) level, $(2) design, $(3) database folder, $(4) flow command, $(5) further inputs
define handoff_level
	@for file in $(3)/6_final.odb $(3)/6_final.gds constraints/$(1)/func.sdc constraints/$(1)/shift.sdc $(5); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(CURDIR)/$(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2).gds
	for mode in func shift; do cp constraints/$(1)/$$mode.sdc $(HANDOFF)/$(1)/$(2)_$$mode.sdc || exit 1; done
	$(4) HANDOFF_DB=$(abspath $(3)/6_final.odb) HANDOFF_OUT=$(abspath $(HANDOFF)/$(1)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout run
	for corner in $(HANDOFF_CORNERS); do \
	  $(4) HANDOFF_DB=$(abspath $(3)/6_final.odb) HANDOFF_OUT=$(abspath $(HANDOFF)/$(1)) HANDOFF_CORNER=$$corner \
	    HANDOFF_SDC=$(CURDIR)/constraints/$(1)/func.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/common/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_timing_$$corner run || exit 1; \
	done
	@cd $(HANDOFF)/$(1) && for file in $(2).gds $(2).lef $(2).v $(2)_physical.v $(2)_func.sdc $(2)_shift.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
	  $(foreach edge,north east south west,$(2)_pins_$(edge).csv); do \
	  [ -s $$file ] || { echo "handoff: $(HANDOFF)/$(1)/$$file was not written" >&2; exit 1; }; \
	  sha256sum $$file; \
	done > $(2).sha256
	@revision=$$(git rev-parse --short HEAD) && \
	{ echo "database $(abspath $(3)/6_final.odb)"; echo "commit $$revision"; \
	  git diff --quiet HEAD || echo "the checkout has uncommitted changes"; } > $(HANDOFF)/$(1)/source.txt
	@cat $(HANDOFF)/$(1)/source.txt
	@ls -l $(HANDOFF)/$(1)
endef

HANDOFF_TILE_STEPS = $(call handoff_level,tile,cancale_tile,$(TILE_HANDOFF),$(HANDOFF_ORFS) DESIGN_CONFIG=$(TILE_CONFIG))
HANDOFF_TOP_STEPS = $(call handoff_level,top,cancale_tex,$(TOP_HANDOFF),$(HANDOFF_TOP_ORFS),$(HANDOFF_TILE_VIEWS))

# one level after the other in a single recipe, so that make -j never runs
# more than HANDOFF_THREADS threads
handoff:
	$(HANDOFF_TILE_STEPS)
	$(HANDOFF_TOP_STEPS)

handoff-tile:
	$(HANDOFF_TILE_STEPS)

handoff-top:
	$(HANDOFF_TOP_STEPS)
