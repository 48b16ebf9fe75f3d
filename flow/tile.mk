# Tile flow: each target reruns its stage from the database that the previous one saved

TILE_BUILD ?= $(CURDIR)/$(BUILD)/cpe_tile
TILE_CONFIG ?= $(CURDIR)/flow/cpe_tile/config.mk

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a design's
# configuration, so the list goes on the command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Eight threads, so that runs repeat exactly
TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TILE_BUILD) \
  RESULTS_DIR=$(TILE_BUILD)/results \
  LOG_DIR=$(TILE_BUILD)/logs \
  REPORTS_DIR=$(TILE_BUILD)/reports \
  OBJECTS_DIR=$(TILE_BUILD)/objects \
  NUM_CORES=8 \
  DONT_USE_CELLS='$(TILE_DONT_USE)' \
  $(TILE_ARGS)

# Stages: each runs its -run target through scripts/stage.sh, which keeps it when
# the content of its inputs and the stages before it is unchanged since it passed.
# Every stage reads the whole tile flow (this file included), the RTL and the
# tile's constraints; the Makefile, which only calls the stages, is left out.
TILE_STAGES := tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-timing tile-check tile-image \
  tile-final-timing tile-routed-image tile-eco $(addsuffix -run,$(TILE_STAGES))
TILE_STAGE_INPUTS = $(sort $(wildcard rtl/*.sv flow/cpe_tile/* flow/scripts/scan_* flow/scripts/supply_* flow/scripts/tile_* \
  constraints/cpe_tile*.sdc)) flow/tile.mk
TILE_RESULTS = $(BUILD)/cpe_tile/results

tile-synth:
	$(call stage,tile-synth,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/1_synth.odb,)
tile-floorplan:
	$(call stage,tile-floorplan,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/2_floorplan.odb,tile-synth)
tile-place:
	$(call stage,tile-place,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/3_place.odb,tile-floorplan)
tile-cts:
	$(call stage,tile-cts,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/4_cts.odb,tile-place)
tile-grt:
	$(call stage,tile-grt,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/5_1_grt.odb,tile-cts)
tile-route:
	$(call stage,tile-route,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/5_2_route.odb,tile-grt)
tile-eco:
	$(call stage,tile-eco,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/5_route.odb,tile-route)
tile-final:
	$(call stage,tile-final,$(TILE_STAGE_INPUTS),$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds,tile-eco)
tile-abstract:
	$(call stage,tile-abstract,$(TILE_STAGE_INPUTS),$(addprefix $(BUILD)/cpe_tile/,cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib),tile-final)

tile-synth-run:
	$(TILE_FLOW) clean_synth synth

tile-floorplan-run:
	$(TILE_FLOW) do-floorplan

tile-place-run:
	$(TILE_FLOW) do-place

tile-cts-run:
	$(TILE_FLOW) do-cts

tile-grt-run:
	$(TILE_FLOW) do-grt

# Detailed route from the saved global route
tile-route-run:
	$(TILE_FLOW) do-5_2_route

# Reroutes the nets that the router left with markers, fills the rows, and writes the
# routed stage that tile-final reads
tile-eco-run:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_eco.tcl RUN_LOG_NAME_STEM=5_4_eco

tile-final-run:
	$(TILE_FLOW) do-finish
	$(TILE_FLOW) do-gds

# Views for the top, each corner in a session of its own
TILE_SPEF ?= $(TILE_BUILD)/results/6_final.spef
TILE_VIEW_SDC ?= $(CURDIR)/constraints/cpe_tile_view.sdc
TILE_CORNERS := slow typical fast

tile-abstract-run:
	$(foreach corner,$(TILE_CORNERS),$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_abstract.tcl \
	  CORNERS=$(corner) TILE_SPEF=$(TILE_SPEF) TILE_VIEW_SDC=$(TILE_VIEW_SDC) TILE_ABSTRACT_DIR=$(TILE_BUILD) \
	  RUN_LOG_NAME_STEM=7_abstract_$(corner) &&) true
	@for view in cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib; do \
	  test -s $(TILE_BUILD)/$$view || { echo "no $$view in $(TILE_BUILD)"; exit 1; }; done

# Setup and hold on the extracted layout, one corner and mode a session
tile-final-timing:
	$(foreach corner,slow fast,$(foreach mode,cpe_tile cpe_tile_shift, \
	  $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_corner_timing.tcl \
	  CORNERS=$(corner) TILE_STAGE=6_final TILE_SPEF=$(TILE_SPEF) \
	  TILE_MODE_SDC=$(CURDIR)/constraints/$(mode).sdc RUN_LOG_NAME_STEM=6_timing_$(corner)_$(mode) &&)) true

# Setup, hold and the worst register paths of a saved stage
TILE_STAGE ?= 3_place

tile-timing:
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_timing.tcl \
	  TILE_STAGE=$(TILE_STAGE) RUN_LOG_NAME_STEM=$(TILE_STAGE)_timing

# Floorplan and scan targets on the placed tile
tile-check:
	TILE_ODB=$(TILE_BUILD)/results/3_place.odb TILE_CONFIG=$(TILE_CONFIG) \
	  TILE_SYNTH_STAT=$(TILE_BUILD)/reports/synth_stat.txt \
	  openroad -no_init -exit $(CURDIR)/scripts/check_tile_floorplan.tcl

# Picture of the placed tile, cells coloured by block
tile-image:
	TILE_ODB=$(TILE_BUILD)/results/3_place.odb TILE_BOXES=$(TILE_BUILD)/results/3_place.boxes \
	  openroad -no_init -exit $(CURDIR)/flow/scripts/tile_image.tcl
	$(PYTHON_EXE) $(CURDIR)/flow/scripts/tile_image.py $(TILE_BUILD)/results/3_place.boxes $(TILE_BUILD)/cpe_tile_placed.png

# Picture of the routed tile from its GDS
tile-routed-image:
	klayout -zz -rd gds=$(TILE_BUILD)/results/6_final.gds -rd png=$(TILE_BUILD)/cpe_tile_routed.png \
	  -r $(CURDIR)/flow/scripts/tile_routed_image.py
