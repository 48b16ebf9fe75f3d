# Cluster position engine: build, test and sign-off

SHELL := /bin/bash
BUILD := build

.PHONY: all test ci signoff signoff-levels tile-flow signoff-tile signoff-top views

all: test

test: ci

# The test command of CI
ci:
	bash scripts/ci.sh

# One flow stage through scripts/stage.sh: $(1) stage, $(2) input files, $(3) output
# files, $(4) stages before it. The stage's own recipe is the target $(1)-run. The
# key also holds the variables given on make's command line, but for SIGNOFF_ARGS,
# which only decides whether a sign-off run renews runs/signoff.csv.
STAMPS = $(BUILD)/stamps
stage = +@STAGE_OVERRIDES='$(filter-out SIGNOFF_ARGS=%,$(MAKEOVERRIDES))' bash scripts/stage.sh $(STAMPS) $(1) "$(2)" "$(3)" "$(4)" \
  $(MAKE) --no-print-directory $(1)-run

include model/model.mk
include flow/tile.mk
include flow/top.mk
include flow/gate.mk
include scripts/checks.mk
include scripts/handoff.mk
include flow/eco1.mk
include flow/eco1_synth.mk
include eco/bench.mk
include scripts/checks_eco1.mk
include scripts/handoff_eco1.mk
include tb/bench.mk
include tb/cpe_tile_bench.mk

# Every level from a clean checkout to GDS, then sign-off and the own checks.
# The tile's sign-off run (four threads) goes side by side with the top's flow,
# which needs only the tile's layout and views; the own checks follow both.
# Each level's stages run one after another (-j1), since they share databases.
# The own checks, each with files of its own, run four at a time beside the
# views, which are built before their constraints are timed (signoff-views).
# A failed level or check does not stop the others (-k), so that one run reports every
# miss; the target fails if anything failed.
signoff:
	$(MAKE) --no-print-directory -k -j3 signoff-levels; levels=$$?; \
	$(MAKE) -k -j4 --no-print-directory checks check-scan-top check-xcheck-netlist check-clocks-tile check-clocks-top \
	  check-top-final check-flat-timing check-lef checks-eco1 signoff-views; checks=$$?; \
	echo "signoff levels: exit $$levels; own checks and views: exit $$checks"; \
	test $$levels -eq 0 && test $$checks -eq 0

.PHONY: signoff-views
signoff-views:
	$(MAKE) -j1 --no-print-directory views check-handoff-sdc

signoff-levels: signoff-tile signoff-top signoff-eco1

tile-flow:
	$(MAKE) -j1 --no-print-directory tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract

# SIGNOFF_ARGS=--record makes a run renew runs/signoff.csv from its figures, as a
# release run does; without it the run compares its figures with the file.
SIGNOFF_ARGS ?=

# The sign-off runs are stages too: a run that passed is kept while the sources it
# reads (everything the configurations name) and the layouts are unchanged.
SIGNOFF_INPUTS = $(sort $(shell find signoff designs constraints rtl tb model tests -type f -not -name '*.pyc' 2>/dev/null))
SIGNOFF_TILE_LAYOUT = $(addprefix $(BUILD)/cpe_tile/results/,1_2_yosys.v 6_final.gds 6_final.odb)
SIGNOFF_TOP_LAYOUT = $(addprefix $(BUILD)/cpe/,1_synth.v 6_final.gds 6_final.odb bump_sources.toml) \
  $(addprefix $(BUILD)/cpe_tile/,cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib results/6_final.gds) \
  $(BUILD)/signoff/cpe_tile/report.json
.PHONY: signoff-tile-run signoff-top-run

signoff-tile: tile-flow
	$(call stage,signoff-tile,$(SIGNOFF_INPUTS) $(SIGNOFF_TILE_LAYOUT),$(BUILD)/signoff/cpe_tile/report.json,tile-final)

signoff-tile-run:
	signoff run signoff/cpe_tile.toml -j 4 --out $(BUILD)/signoff/cpe_tile $(SIGNOFF_ARGS)

# The top's flow runs once for both top layouts: release 1.0's sign-off and the
# ECO of release 1.1 (flow/eco1.mk) go side by side after it. The patched RTL's
# synthesis needs no layout and goes beside the tile's flow.
.PHONY: top-flow eco1-flow
top-flow: tile-flow
	$(MAKE) -j1 --no-print-directory top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-2 top-final top-bumps top-abstract-views

eco1-flow: top-flow eco1-synth
	$(MAKE) -j1 --no-print-directory eco1-netlist eco1-layout eco1-final eco1-abstract-views

signoff-eco1: eco1-flow signoff-tile

signoff-top: top-flow signoff-tile
	$(call stage,signoff-top,$(SIGNOFF_INPUTS) $(SIGNOFF_TOP_LAYOUT),$(BUILD)/signoff/cpe/report.json,top-final)

signoff-top-run:
	signoff run signoff/cpe.toml -j 8 --out $(BUILD)/signoff/cpe $(SIGNOFF_ARGS)

# Hand-off views of both levels: release 1.1 with the ECO's top in build/views,
# release 1.0 with the released top in build/views-1.0
views: eco1-abstract-views handoff-sdc-1.1
	$(call handoff_views,1.1)

views-1.0: handoff-sdc-1.0
	$(call handoff_views,1.0)
