# Cluster position engine: build, test and sign-off

SHELL := /bin/bash
BUILD := build

.PHONY: all test ci signoff signoff-levels tile-flow signoff-tile signoff-top views

all: test

test: ci

# The test command of CI
ci:
	bash scripts/ci.sh

include model/model.mk
include flow/tile.mk
include flow/top.mk
include flow/gate.mk
include scripts/checks.mk
include scripts/handoff.mk
include tb/bench.mk
include tb/cpe_tile_bench.mk

# Every level from a clean checkout to GDS, then sign-off and the own checks.
# The tile's sign-off run (four threads) goes side by side with the top's flow,
# which needs only the tile's layout and views; the own checks follow both.
# Each level's stages run one after another (-j1), since they share databases.
# A failed level or check does not stop the others (-k), so that one run reports every
# miss; the target fails if anything failed.
signoff:
	$(MAKE) --no-print-directory -k -j2 signoff-levels; levels=$$?; \
	$(MAKE) -k -j1 --no-print-directory checks check-scan-top check-xcheck-netlist check-clocks-tile check-clocks-top \
	  check-top-final check-flat-timing check-lef views check-handoff-sdc; checks=$$?; \
	echo "signoff levels: exit $$levels; own checks and views: exit $$checks"; \
	test $$levels -eq 0 && test $$checks -eq 0

signoff-levels: signoff-tile signoff-top

tile-flow:
	$(MAKE) -j1 --no-print-directory tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-abstract

# SIGNOFF_ARGS=--record makes a run renew runs/signoff.csv from its figures, as a
# release run does; without it the run compares its figures with the file.
SIGNOFF_ARGS ?=

signoff-tile: tile-flow
	signoff run signoff/cpe_tile.toml -j 4 --out $(BUILD)/signoff/cpe_tile $(SIGNOFF_ARGS)

signoff-top: tile-flow
	$(MAKE) -j1 --no-print-directory top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco-2 top-final top-bumps top-abstract-views
	signoff run signoff/cpe.toml -j 8 --out $(BUILD)/signoff/cpe $(SIGNOFF_ARGS)

# Hand-off views of both levels
VIEWS := $(BUILD)/views
TILE_VIEWS := results/6_final.gds results/6_final.v cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib
TOP_VIEWS := 6_final.gds 6_final.v cpe.lef cpe_slow.lib cpe_typical.lib cpe_fast.lib
views: handoff-sdc
	@for view in $(addprefix $(BUILD)/cpe_tile/,$(TILE_VIEWS)) $(addprefix $(BUILD)/cpe/,$(TOP_VIEWS)); do \
	  test -s $$view || { echo "no $$view"; exit 1; }; done
	mkdir -p $(VIEWS)
	cp $(BUILD)/cpe_tile/results/6_final.gds $(VIEWS)/cpe_tile.gds
	cp $(BUILD)/cpe_tile/results/6_final.v $(VIEWS)/cpe_tile.v
	cp $(BUILD)/cpe_tile/cpe_tile.lef $(BUILD)/cpe_tile/cpe_tile_slow.lib $(BUILD)/cpe_tile/cpe_tile_typical.lib \
	  $(BUILD)/cpe_tile/cpe_tile_fast.lib $(VIEWS)/
	cp $(BUILD)/cpe/6_final.gds $(VIEWS)/cpe.gds
	cp $(BUILD)/cpe/6_final.v $(VIEWS)/cpe.v
	cp $(BUILD)/cpe/cpe.lef $(BUILD)/cpe/cpe_slow.lib $(BUILD)/cpe/cpe_typical.lib $(BUILD)/cpe/cpe_fast.lib $(VIEWS)/
	@for view in cpe_tile_func cpe_tile_shift cpe_func cpe_shift; do for corner in "" _typical _fast; do \
	  test -s $(VIEWS)/$$view$$corner.sdc || { echo "no $(VIEWS)/$$view$$corner.sdc"; exit 1; }; done; done
	for level in cpe_tile cpe; do \
	  ls $(BUILD)/signoff/$$level/parasitics/*.spef > /dev/null || { echo "no parasitics of $$level from a sign-off run"; exit 1; }; \
	  for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do cp $$spef $(VIEWS)/$${level}_$$(basename $$spef); done; \
	done
