# Own checks: scan shift, four-state reset, register file area, flat timing

CHECKS_BUILD ?= $(CURDIR)/build/checks
CHECKS_TILE_RESULTS ?= $(CURDIR)/build/cpe_tile/results

# Netlists and databases, newest stage first
SCAN_TILE_NETLIST ?=
SCAN_TOP_NETLIST ?=
XCHECK_NETLIST ?= $(firstword $(wildcard $(CURDIR)/build/signoff/cpe/layout/final.v $(CURDIR)/build/cpe/6_final.v))
XCHECK_TILE_NETLIST ?= $(firstword $(wildcard $(CURDIR)/build/signoff/cpe_tile/layout/final.v $(CHECKS_TILE_RESULTS)/6_final.v))
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

.PHONY: checks checks-bad check-scan-tile check-scan-tile-bad check-scan-top check-scan-top-bad \
  check-xcheck-rtl check-xcheck-rtl-bad check-xcheck-netlist check-regfile check-regfile-bad \
  check-flat-timing check-flat-timing-bad

checks: check-scan-tile check-xcheck-rtl check-regfile

checks-bad: check-scan-tile-bad check-scan-top-bad check-xcheck-rtl-bad check-regfile-bad check-flat-timing-bad check-flat-timing-cases-bad \
  check-clocks-top-bad check-top-final-bad check-tile-clock-guides-bad

# Scan shift through every chain
SCAN_BUILD ?= $(CHECKS_BUILD)
SCAN_TILE_ARGS = $(if $(SCAN_TILE_NETLIST),--netlist $(SCAN_TILE_NETLIST))
SCAN_TOP_ARGS = $(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST)) \
  $(if $(SCAN_TILE_NETLIST),--tile-netlist $(SCAN_TILE_NETLIST)) --timeout 1800

check-scan-tile:
	python3 scripts/scan_shift.py tile $(SCAN_TILE_ARGS) --work $(SCAN_BUILD)/scan_tile

check-scan-top:
	python3 scripts/scan_shift.py top $(SCAN_TOP_ARGS) --work $(SCAN_BUILD)/scan_top

# A cut chain and a swapped pair of chain connections must both fail in simulation
scan_bad = python3 scripts/scan_shift.py $(1) --damage $(2) $(3) --work $(SCAN_BUILD)/scan_$(1)_$(2) \
  >$(SCAN_BUILD)/scan_$(1)_$(2).out; status=$$?; cat $(SCAN_BUILD)/scan_$(1)_$(2).out; \
  test $$status -ne 0 && grep -q "^SCAN simulation FAIL" $(SCAN_BUILD)/scan_$(1)_$(2).out

check-scan-tile-bad:
	mkdir -p $(SCAN_BUILD)
	$(call scan_bad,tile,cut,$(SCAN_TILE_ARGS))
	$(call scan_bad,tile,swap,$(SCAN_TILE_ARGS))

check-scan-top-bad:
	mkdir -p $(SCAN_BUILD)
	$(call scan_bad,top,cut,$(SCAN_TOP_ARGS))
	$(call scan_bad,top,swap,$(SCAN_TOP_ARGS))

# Four-state reset check
check-xcheck-rtl:
	scripts/xcheck.sh

check-xcheck-netlist:
	scripts/xcheck.sh --netlist "$(XCHECK_NETLIST)" --tile-netlist "$(XCHECK_TILE_NETLIST)" \
	  --work $(CHECKS_BUILD)/xcheck_netlist

# pos_valid loses its reset in a copy of the RTL
check-xcheck-rtl-bad:
	rm -rf $(CHECKS_BUILD)/xcheck_bad_rtl
	mkdir -p $(CHECKS_BUILD)/xcheck_bad_rtl
	cp rtl/*.sv $(CHECKS_BUILD)/xcheck_bad_rtl/
	sed -i -e '/if (!handshake_enable) begin/,/end/d' -e 's/else if (head_load)/if (head_load)/' \
	  $(CHECKS_BUILD)/xcheck_bad_rtl/cpe_egress.sv
	! cmp -s rtl/cpe_egress.sv $(CHECKS_BUILD)/xcheck_bad_rtl/cpe_egress.sv
	! scripts/xcheck.sh --rtl $(CHECKS_BUILD)/xcheck_bad_rtl --work $(CHECKS_BUILD)/xcheck_bad

# Register file share of tile cell area, from the final tile layout
REGFILE_ODB ?= $(CHECKS_TILE_RESULTS)/6_final.odb
REGFILE_TOP_NETLIST ?= $(CURDIR)/build/cpe/6_final.v
REGFILE_REPORT ?= $(CHECKS_BUILD)/regfile_area.txt
regfile_run = REGFILE_ODB=$(1) REGFILE_TOP_NETLIST=$(2) \
  openroad -no_init -no_splash -threads 1 -exit scripts/regfile_area.tcl >$(3) 2>&1

check-regfile:
	mkdir -p $(dir $(REGFILE_REPORT))
	$(call regfile_run,$(REGFILE_ODB),$(REGFILE_TOP_NETLIST),$(REGFILE_REPORT)); status=$$?; \
	  cat $(REGFILE_REPORT); test $$status -eq 0 && grep -q "^REGFILE PASS" $(REGFILE_REPORT)

# The same tile with its register file names dropped, and a top with a second tile master
check-regfile-bad:
	mkdir -p $(CHECKS_BUILD)
	TILE_ODB=$(REGFILE_ODB) BAD_ODB=$(CHECKS_BUILD)/regfile_unnamed.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/regfile_unnamed.tcl
	! $(call regfile_run,$(CHECKS_BUILD)/regfile_unnamed.odb,$(REGFILE_TOP_NETLIST),$(CHECKS_BUILD)/regfile_unnamed.txt)
	cat $(CHECKS_BUILD)/regfile_unnamed.txt
	grep -q "^REGFILE FAIL: group 'storage flops' is empty" $(CHECKS_BUILD)/regfile_unnamed.txt
	! $(call regfile_run,$(REGFILE_ODB),tests/cases/regfile_two_masters.v,$(CHECKS_BUILD)/regfile_two_masters.txt)
	cat $(CHECKS_BUILD)/regfile_two_masters.txt
	grep -q "^REGFILE FAIL: the top's tile masters are" $(CHECKS_BUILD)/regfile_two_masters.txt

# Flat timing, one session for each mode and corner
check-flat-timing:
	@mkdir -p $(CHECKS_BUILD); \
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	      >$(CHECKS_BUILD)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep "^FLAT" $(CHECKS_BUILD)/flat_$${mode}_$${corner}.log || { echo "FLAT FAIL: no result in $$mode $$corner"; status=1; }; \
	  done; \
	done; \
	exit $$status

# The placed tile netlist without any parasitics must fail on the missing SPEF
check-flat-timing-bad:
	mkdir -p $(CHECKS_BUILD)
	PLACED_ODB=$(CHECKS_TILE_RESULTS)/3_place.odb PLACED_NETLIST=$(CHECKS_BUILD)/cpe_tile_placed.v \
	  openroad -no_init -no_splash -exit tests/cases/placed_netlist.tcl
	! TILE_NETLIST=$(CHECKS_BUILD)/cpe_tile_placed.v TILE_SPEF=$(CHECKS_BUILD)/missing.spef \
	  sta -no_splash -exit scripts/flat_timing.tcl >$(CHECKS_BUILD)/flat_bad.log 2>&1
	cat $(CHECKS_BUILD)/flat_bad.log
	grep -q "^FLAT FAIL: .*spef does not exist" $(CHECKS_BUILD)/flat_bad.log

# Three planted netlists that the shift mode must fail at both corners: a hold miss
# that ends at a register behind a clock gate, a register that no clock reaches, and
# a register whose data input no timed path reaches
FLAT_CASES = tests/cases/flat_gated
flat_case = FLAT_MODE=shift FLAT_CORNER=$(2) TOP_NETLIST=$(FLAT_CASES)/cpe_$(1).v TILE_NETLIST=$(FLAT_CASES)/cpe_tile.v \
  TOP_SPEF=$(FLAT_CASES)/cpe.spef TILE_SPEF=$(FLAT_CASES)/cpe_tile.spef \
  sta -no_splash -exit scripts/flat_timing.tcl >$(CHECKS_BUILD)/flat_$(1)_$(2).log 2>&1; status=$$?; \
  grep "^FLAT" $(CHECKS_BUILD)/flat_$(1)_$(2).log; \
  test $$status -ne 0 && grep -q "^FLAT FAIL: $(3)" $(CHECKS_BUILD)/flat_$(1)_$(2).log

.PHONY: check-flat-timing-cases-bad
check-flat-timing-cases-bad:
	mkdir -p $(CHECKS_BUILD)
	$(call flat_case,gated_hold,slow,negative slack in shift)
	$(call flat_case,gated_hold,fast,negative slack in shift)
	$(call flat_case,unclocked,slow,unclocked registers)
	$(call flat_case,unclocked,fast,unclocked registers)
	$(call flat_case,unconstrained,slow,unclocked registers or unconstrained endpoints)
	$(call flat_case,unconstrained,fast,unclocked registers or unconstrained endpoints)

# Clock tree and Vt mix of each level, one session a corner
CLOCKS_BUILD ?= $(CURDIR)/build/checks_clocks
CLOCKS_CORNERS ?= slow fast
CLOCKS_TILE_ODB ?= $(firstword $(wildcard $(addprefix $(CHECKS_TILE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CLOCKS_TOP_ODB ?= $(firstword $(wildcard $(addprefix $(CURDIR)/build/cpe/,6_final.odb 5_route.odb 5_2_route.odb 4_cts.odb)))
CLOCKS_TILE_VIEWS ?= $(TILE_ABSTRACT)

# Sign-off extracts its SPEF from the final layout, so it fits no earlier stage.
CLOCKS_TILE_SPEF_DIR ?= $(if $(filter %/6_final.odb,$(CLOCKS_TILE_ODB)),$(wildcard $(CURDIR)/build/signoff/cpe_tile/parasitics))
CLOCKS_TOP_SPEF_DIR ?= $(if $(filter %/6_final.odb,$(CLOCKS_TOP_ODB)),$(wildcard $(CURDIR)/build/signoff/cpe/parasitics))

clocks_run = mkdir -p $(CLOCKS_BUILD); status=0; \
  for corner in $(CLOCKS_CORNERS); do \
    case $$corner in slow) process=SS ;; fast) process=FF ;; *) process=none ;; esac; \
    CLOCKS_LEVEL=$(1) CLOCKS_CORNER=$$corner CLOCKS_ODB="$(2)" CLOCKS_SPEF="$(if $(3),$(3)/$$process.spef)" \
      CLOCKS_TILE_VIEWS="$(CLOCKS_TILE_VIEWS)" openroad -no_init -no_splash -threads 4 -exit scripts/check_clocks.tcl \
      >$(CLOCKS_BUILD)/$(1)_$$corner.log 2>&1 || status=1; \
    grep "^CLOCKS" $(CLOCKS_BUILD)/$(1)_$$corner.log || { echo "CLOCKS FAIL: no result for $(1) $$corner"; status=1; }; \
  done; \
  exit $$status

.PHONY: check-clocks-tile check-clocks-top check-clocks-top-bad

check-clocks-tile:
	@$(call clocks_run,tile,$(CLOCKS_TILE_ODB),$(CLOCKS_TILE_SPEF_DIR))

check-clocks-top:
	@$(call clocks_run,top,$(CLOCKS_TOP_ODB),$(CLOCKS_TOP_SPEF_DIR))

# The first SRAM clocked from the port past its gate must fail
check-clocks-top-bad:
	mkdir -p $(CLOCKS_BUILD)
	test -n "$(CLOCKS_TOP_ODB)"
	TOP_ODB=$(CLOCKS_TOP_ODB) BAD_ODB=$(CLOCKS_BUILD)/cpe_sram_ungated.odb \
	  openroad -no_init -no_splash -exit tests/cases/clock_sram_ungated.tcl
	! CLOCKS_LEVEL=top CLOCKS_CORNER=slow CLOCKS_ODB=$(CLOCKS_BUILD)/cpe_sram_ungated.odb CLOCKS_TILE_VIEWS="$(CLOCKS_TILE_VIEWS)" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/check_clocks.tcl >$(CLOCKS_BUILD)/top_bad.log 2>&1
	grep "^CLOCKS" $(CLOCKS_BUILD)/top_bad.log
	grep -q "^CLOCKS FAIL sram_gates: 3 of 4 " $(CLOCKS_BUILD)/top_bad.log
