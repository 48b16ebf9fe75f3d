# Top level flow of the engine

TOP_BUILD     := $(abspath $(BUILD))/cpe
TOP_CONFIG    := $(abspath flow/cpe/config.mk)
TILE_ABSTRACT ?= $(abspath $(BUILD))/cpe_tile

# Four threads for every stage, whatever the machine has
TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  TILE_ABSTRACT=$(TILE_ABSTRACT) \
  NUM_CORES=4 \
  RESULTS_DIR=$(TOP_BUILD) \
  LOG_DIR=$(TOP_BUILD)/logs \
  REPORTS_DIR=$(TOP_BUILD)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: check-top-final check-top-final-bad check-tile-clock-guides check-tile-clock-guides-bad top-eco top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco-2 top-final \
  top-bumps top-timing top-check top-early top-image top-routed-image top-abstract-views


# Stages: each runs its -run target through scripts/stage.sh, which keeps it when
# the content of its inputs and the stages before it is unchanged since it passed.
# Every stage reads the whole top flow, the RTL, the constraints and the tile's
# views and layout. The first ECO round is known by its extraction, since the
# second writes the same database.
TOP_STAGES := top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-2 top-final top-bumps top-abstract-views
TOP_RESULTS = $(BUILD)/cpe
# Scripts that only one later stage reads count for that stage alone, so that a
# change to the ECO keeps the stages before it.
TOP_LATE_SCRIPTS = $(addprefix flow/scripts/,top_eco.tcl top_bumps.tcl top_abstract.tcl)
TOP_STAGE_INPUTS = $(sort $(filter-out $(TOP_LATE_SCRIPTS),$(wildcard rtl/*.sv flow/cpe/* flow/scripts/scan_* flow/scripts/supply_* \
  flow/scripts/top_* constraints/cpe_*.sdc))) flow/top.mk $(addprefix $(BUILD)/cpe_tile/,cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib results/6_final.gds)
.PHONY: $(addsuffix -run,$(TOP_STAGES))

top-synth: top-abstract
	$(call stage,top-synth,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/1_synth.v,)
top-floorplan: top-synth
	$(call stage,top-floorplan,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/2_floorplan.odb,top-synth)
top-place: top-floorplan
	$(call stage,top-place,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/3_place.odb,top-floorplan)
top-cts: top-place
	$(call stage,top-cts,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/4_cts.odb,top-place)
top-grt: top-cts
	$(call stage,top-grt,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/5_1_grt.odb,top-cts)
top-route: top-grt
	$(call stage,top-route,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/5_2_route.odb,top-grt)
top-eco:
	$(call stage,top-eco,$(TOP_STAGE_INPUTS) flow/scripts/top_eco.tcl,$(TOP_RESULTS)/5_4_eco.spef,top-route)
top-eco-2:
	$(call stage,top-eco-2,$(TOP_STAGE_INPUTS) flow/scripts/top_eco.tcl,$(TOP_RESULTS)/5_route.odb,top-eco)
top-final:
	$(call stage,top-final,$(TOP_STAGE_INPUTS),$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds,top-eco-2)
top-bumps:
	$(call stage,top-bumps,$(TOP_STAGE_INPUTS) flow/scripts/top_bumps.tcl,$(TOP_RESULTS)/bump_sources.toml,top-final)
top-abstract-views:
	$(call stage,top-abstract-views,$(TOP_STAGE_INPUTS) flow/scripts/top_abstract.tcl,$(addprefix $(TOP_RESULTS)/,cpe.lef cpe_slow.lib cpe_typical.lib cpe_fast.lib),top-final)

top-abstract:
	@test -f $(TILE_ABSTRACT)/cpe_tile.lef || { echo "no tile abstract in $(TILE_ABSTRACT)"; exit 1; }
	@test -f $(TILE_ABSTRACT)/cpe_tile_slow.lib || { echo "no slow tile view in $(TILE_ABSTRACT)"; exit 1; }
	@test -f $(TILE_ABSTRACT)/cpe_tile_fast.lib || { echo "no fast tile view in $(TILE_ABSTRACT)"; exit 1; }

top-synth-run:
	$(TOP_FLOW) synth
	cp $(TOP_BUILD)/1_2_yosys.v $(TOP_BUILD)/1_synth.v

top-floorplan-run:
	$(TOP_FLOW) floorplan

top-place-run:
	$(TOP_FLOW) place

top-cts-run:
	$(TOP_FLOW) cts

top-grt-run:
	$(TOP_FLOW) grt

# Detailed routing takes eight threads, the other stages four
top-route-run:
	$(TOP_FLOW) NUM_CORES=8 route

# Timing and electrical repair on the detail-routed top, routing of the nets it
# touched or the router left with markers, and fill. It replaces the route
# stage's own database.
top-eco-run:
	$(TOP_FLOW) NUM_CORES=8 TOP_SCRIPTS_DIR=$(CURDIR)/flow/scripts DETAILED_ROUTE_END_ITERATION=12 \
	  SETUP_SLACK_MARGIN=5 TOP_ECO_SETUP_MARGIN=20 run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# A second round on the first one's result, for what the first left on its
# final extraction
top-eco-2-run:
	$(TOP_FLOW) NUM_CORES=8 TOP_SCRIPTS_DIR=$(CURDIR)/flow/scripts DETAILED_ROUTE_END_ITERATION=12 TOP_ECO_ROUND=2 \
	  SETUP_SLACK_MARGIN=5 TOP_ECO_SETUP_MARGIN=20 run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_5_eco

top-final-run:
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

# Extracted timing of the final layout, one corner a session, both modes
top-timing:
	$(foreach corner,slow fast,$(foreach mode,func shift,\
	  $(TOP_FLOW) CORNERS=$(corner) TOP_MODE_SDC=$(CURDIR)/constraints/cpe_$(mode).sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_corner_timing.tcl RUN_LOG_NAME_STEM=7_timing_$(corner)_$(mode) run &&)) true

# Feed points of the chip's bumps on the final grid, for the sign-off's [power] sources
top-bumps-run:
	TOP_ODB=$(TOP_BUILD)/6_final.odb BUMP_SOURCES=$(TOP_BUILD)/bump_sources.toml \
	  openroad -no_init -no_splash -exit flow/scripts/top_bumps.tcl

# Views for the chip, each corner in a session of its own. TOP_SPEF_slow, _typical
# and _fast can take each corner's SPEF from sign-off (build/signoff/cpe/parasitics).
TOP_VIEW_ODB ?= $(TOP_BUILD)/6_final.odb
TOP_VIEW_DIR ?= $(TOP_BUILD)
TOP_VIEW_SDC ?= $(CURDIR)/constraints/cpe_view.sdc
TOP_SPEF ?= $(TOP_BUILD)/6_final.spef
TOP_CORNERS := slow typical fast

# The top's configuration has no typical corner, so its libraries are given here.
top-abstract-views-run:
	@for view in cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib; do \
	  test -s $(TILE_ABSTRACT)/$$view || { echo "no $$view in $(TILE_ABSTRACT)"; exit 1; }; done
	@$(foreach corner,$(TOP_CORNERS),test -s "$(or $(TOP_SPEF_$(corner)),$(TOP_SPEF))" || \
	  { echo "no parasitics for the $(corner) view: '$(or $(TOP_SPEF_$(corner)),$(TOP_SPEF))'"; exit 1; };)
	$(foreach corner,$(TOP_CORNERS),$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl \
	  CORNERS=$(corner) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(TILE_ABSTRACT)/cpe_tile_typical.lib' \
	  TOP_VIEW_ODB=$(TOP_VIEW_ODB) TOP_VIEW_SDC=$(TOP_VIEW_SDC) TOP_VIEW_DIR=$(TOP_VIEW_DIR) \
	  TOP_SPEF=$(or $(TOP_SPEF_$(corner)),$(TOP_SPEF)) RUN_LOG_NAME_STEM=7_abstract_$(corner) &&) true
	@for view in cpe.lef cpe_slow.lib cpe_typical.lib cpe_fast.lib; do \
	  test -s $(TOP_VIEW_DIR)/$$view || { echo "no $$view in $(TOP_VIEW_DIR)"; exit 1; }; done

# Holds the placed top to the floorplan rules
top-check: top-place
	TOP_ODB=$(TOP_BUILD)/3_place.odb TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_top_floorplan.tcl

# The same rules on the final layout, with its routing in the keep-out
check-top-final:
	TOP_ODB=$(TOP_BUILD)/6_final.odb TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_top_floorplan.tcl

# The same rules on the final layout with the keep-out open on M3, which must fail
check-top-final-bad:
	@mkdir -p $(BUILD)/checks
	TOP_ODB=$(TOP_BUILD)/6_final.odb BAD_ODB=$(CURDIR)/$(BUILD)/checks/top_keepout_open.odb \
	  openroad -no_init -no_splash -exit tests/cases/top_keepout_open.tcl
	@if TOP_ODB=$(CURDIR)/$(BUILD)/checks/top_keepout_open.odb TOP_CONFIG=$(TOP_CONFIG) \
	  openroad -no_init -no_splash -exit -threads 4 scripts/check_top_floorplan.tcl > $(BUILD)/checks/top_keepout_open.log 2>&1; \
	  then echo "check-top-final passed a keep-out open on M3"; exit 1; \
	  else grep "FAIL" $(BUILD)/checks/top_keepout_open.log; fi

# The tile tree's route guides on the global-routed top, as the global-route
# stage checks them, and on a copy with a detour in one net's guides, which must fail
TILE_GUIDES_ODB ?= $(TOP_BUILD)/5_1_grt.odb
check-tile-clock-guides:
	@mkdir -p $(BUILD)/checks
	TOP_ODB=$(TILE_GUIDES_ODB) REPORT=$(abspath $(BUILD))/checks/tile_clock_guides.txt \
	  openroad -no_init -no_splash -exit scripts/check_tile_clock_guides.tcl

check-tile-clock-guides-bad:
	@mkdir -p $(BUILD)/checks
	TOP_ODB=$(TILE_GUIDES_ODB) BAD_ODB=$(abspath $(BUILD))/checks/tile_clock_detour.odb \
	  openroad -no_init -no_splash -exit tests/cases/tile_clock_detour.tcl
	@if TOP_ODB=$(abspath $(BUILD))/checks/tile_clock_detour.odb REPORT=$(abspath $(BUILD))/checks/tile_clock_detour.txt \
	  openroad -no_init -no_splash -exit scripts/check_tile_clock_guides.tcl > $(BUILD)/checks/tile_clock_detour.log 2>&1; \
	  then echo "check-tile-clock-guides passed a detour"; exit 1; \
	  else grep "FAIL" $(BUILD)/checks/tile_clock_detour.log; grep -q "FLW-0941" $(BUILD)/checks/tile_clock_detour.log; fi

top-early: top-place
	signoff run signoff/cpe.toml --early $(TOP_BUILD)/3_place.odb

# Picture of the placed top
top-image: top-place
	TOP_ODB=$(TOP_BUILD)/3_place.odb TOP_SHAPES=$(TOP_BUILD)/reports/place_shapes.txt \
	  openroad -no_init -no_splash -exit flow/scripts/top_image.tcl
	$(PYTHON_EXE) flow/scripts/top_image.py $(TOP_BUILD)/reports/place_shapes.txt $(TOP_BUILD)/place.png

# Picture of the routed top with the tiles' layout
top-routed-image:
	klayout -zz -rd gds=$(TOP_BUILD)/6_final.gds -rd png=$(TOP_BUILD)/cpe_routed.png \
	  -r flow/scripts/top_routed_image.py
