# Release 1.1 sign-off and own checks on the ECO layout

ECO1_LAYOUT = $(abspath $(ECO_BUILD))
ECO1_SIGNOFF = $(abspath $(BUILD))/signoff/cpe_eco1
ECO1_CHECKS = $(abspath $(BUILD))/checks_eco1

.PHONY: signoff-eco1 signoff-eco1-run checks-eco1 check-scan-top-eco1 check-xcheck-netlist-eco1 \
  check-flat-timing-eco1 check-clocks-top-eco1 check-top-final-eco1

# Sign-off
# The bench and RTL are the patched copies, and the frozen check reads the
# released database, so both count as inputs.
SIGNOFF_ECO1_INPUTS = $(SIGNOFF_INPUTS) $(sort $(shell find eco $(ECO_BUILD)/rtl $(ECO_BUILD)/tb -type f 2>/dev/null))
SIGNOFF_ECO1_LAYOUT = $(addprefix $(ECO_BUILD)/,1_synth.v 6_final.odb 6_final.gds 6_final.v 6_final.spef) \
  $(BUILD)/cpe/6_final.odb \
  $(addprefix $(BUILD)/cpe_tile/,cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib results/6_final.gds) \
  $(BUILD)/signoff/cpe_tile/report.json

signoff-eco1:
	$(call stage,signoff-eco1,$(SIGNOFF_ECO1_INPUTS) $(SIGNOFF_ECO1_LAYOUT),$(BUILD)/signoff/cpe_eco1/report.json,eco1-final signoff-tile)

signoff-eco1-run:
	signoff run signoff/cpe_eco1.toml -j 8 --out $(BUILD)/signoff/cpe_eco1 $(SIGNOFF_ARGS)

# Files of the ECO layout
ECO1_NETLIST ?= $(firstword $(wildcard $(ECO1_SIGNOFF)/layout/final.v) $(ECO1_LAYOUT)/6_final.v)
ECO1_ODB ?= $(ECO1_LAYOUT)/6_final.odb
ECO1_PARASITICS ?= $(ECO1_SIGNOFF)/parasitics
ECO1_TILE_NETLIST ?= $(firstword $(wildcard $(abspath $(BUILD))/signoff/cpe_tile/layout/final.v) \
  $(abspath $(BUILD))/cpe_tile/results/6_final.v)
ECO1_TILE_PARASITICS ?= $(abspath $(BUILD))/signoff/cpe_tile/parasitics

# Own checks, the released ones on the ECO's files
checks-eco1: check-scan-top-eco1 check-xcheck-netlist-eco1 check-flat-timing-eco1 check-clocks-top-eco1 check-top-final-eco1

check-scan-top-eco1:
	$(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST=$(ECO1_NETLIST) SCAN_TILE_NETLIST=$(ECO1_TILE_NETLIST) \
	  SCAN_BUILD=$(ECO1_CHECKS)

check-xcheck-netlist-eco1:
	$(MAKE) --no-print-directory check-xcheck-netlist XCHECK_NETLIST=$(ECO1_NETLIST) XCHECK_TILE_NETLIST=$(ECO1_TILE_NETLIST) \
	  CHECKS_BUILD=$(ECO1_CHECKS)

# The flat timing script reads one SPEF for each level, so each corner is a run of its own.
check-flat-timing-eco1:
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) extraction=SS ;; fast) extraction=FF ;; esac; \
	  $(MAKE) --no-print-directory check-flat-timing FLAT_CORNERS=$$corner CHECKS_BUILD=$(ECO1_CHECKS)/flat_timing \
	    TOP_NETLIST=$(ECO1_NETLIST) TOP_SPEF=$(ECO1_PARASITICS)/$$extraction.spef \
	    TILE_NETLIST=$(ECO1_TILE_NETLIST) TILE_SPEF=$(ECO1_TILE_PARASITICS)/$$extraction.spef || status=1; \
	done; \
	exit $$status

# Sign-off's parasitics are named outright, so that a missing SPEF fails the
# check instead of leaving it on placement estimates.
check-clocks-top-eco1:
	$(MAKE) --no-print-directory check-clocks-top CLOCKS_TOP_ODB=$(ECO1_ODB) CLOCKS_TOP_SPEF_DIR=$(ECO1_PARASITICS) \
	  CLOCKS_BUILD=$(ECO1_CHECKS)/clocks

check-top-final-eco1:
	@mkdir -p $(ECO1_CHECKS)/top_final
	TOP_ODB=$(ECO1_ODB) TOP_CONFIG=$(TOP_CONFIG) openroad -no_init -no_splash -exit -threads 4 scripts/check_top_floorplan.tcl \
	  >$(ECO1_CHECKS)/top_final/floorplan.log 2>&1; status=$$?; \
	  cat $(ECO1_CHECKS)/top_final/floorplan.log; \
	  test $$status -eq 0 && grep -q "^check_top_floorplan: all rules hold" $(ECO1_CHECKS)/top_final/floorplan.log
