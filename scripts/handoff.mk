# Hand-off views for chip integration: standalone constraints and their checks, LEF checks

HANDOFF_VIEWS ?= $(CURDIR)/$(BUILD)/views
HANDOFF_WORK ?= $(CURDIR)/$(BUILD)/handoff

# Final databases, the tile's timing views and sign-off's parasitics (one SPEF a process
# corner). Without sign-off's SPEF the flow's own extraction beside the database is used.
HANDOFF_TILE_ODB ?= $(CURDIR)/$(BUILD)/cpe_tile/results/6_final.odb
HANDOFF_TOP_ODB ?= $(CURDIR)/$(BUILD)/cpe/6_final.odb
HANDOFF_TILE_SPEF_DIR ?= $(CURDIR)/$(BUILD)/signoff/cpe_tile/parasitics
HANDOFF_TOP_SPEF_DIR ?= $(CURDIR)/$(BUILD)/signoff/cpe/parasitics
HANDOFF_TILE_VIEWS ?= $(CURDIR)/$(BUILD)/cpe_tile

# Sign-off's own copies of kit Liberty files, read in place of the kit's. Empty: the kit's.
HANDOFF_TILE_LIBERTY_DIR ?= $(CURDIR)/$(BUILD)/signoff/cpe_tile/liberty
HANDOFF_TOP_LIBERTY_DIR ?= $(CURDIR)/$(BUILD)/signoff/cpe/liberty

HANDOFF_ODB_cpe_tile = $(HANDOFF_TILE_ODB)
HANDOFF_ODB_cpe = $(HANDOFF_TOP_ODB)
HANDOFF_SPEF_DIR_cpe_tile = $(HANDOFF_TILE_SPEF_DIR)
HANDOFF_SPEF_DIR_cpe = $(HANDOFF_TOP_SPEF_DIR)
HANDOFF_LIBERTY_cpe_tile = $(HANDOFF_TILE_LIBERTY_DIR)
HANDOFF_LIBERTY_cpe = $(HANDOFF_TOP_LIBERTY_DIR)

# Project constraints of each view
HANDOFF_SOURCE_cpe_tile_func = constraints/cpe_tile.sdc
HANDOFF_SOURCE_cpe_tile_shift = constraints/cpe_tile_shift.sdc
HANDOFF_SOURCE_cpe_func = constraints/cpe_func.sdc
HANDOFF_SOURCE_cpe_shift = constraints/cpe_shift.sdc
HANDOFF_SDC_VIEWS := cpe_tile_func cpe_tile_shift cpe_func cpe_shift

HANDOFF_PROCESS_slow = SS
HANDOFF_PROCESS_typical = TT
HANDOFF_PROCESS_fast = FF

# View name to level and mode, and the SPEF of a level at a process corner
handoff_mode = $(lastword $(subst _, ,$(1)))
handoff_level = $(patsubst %_$(call handoff_mode,$(1)),%,$(1))
handoff_spef = $(firstword $(wildcard $(HANDOFF_SPEF_DIR_$(1))/$(2).spef) \
  $(wildcard $(dir $(HANDOFF_ODB_$(1)))6_final.spef))

# One OpenROAD session of scripts/handoff_sdc.tcl; $(1) view, $(2) log name, then settings
handoff_session = (HANDOFF_LEVEL=$(call handoff_level,$(1)) HANDOFF_MODE=$(call handoff_mode,$(1)) \
  HANDOFF_ODB=$(HANDOFF_ODB_$(call handoff_level,$(1))) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY_$(call handoff_level,$(1))) \
  HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) $(3) \
  openroad -no_init -no_splash -threads 4 -exit $(CURDIR)/scripts/handoff_sdc.tcl >$(HANDOFF_WORK)/$(2).log 2>&1; \
  status=$$?; grep "^HANDOFF SDC" $(HANDOFF_WORK)/$(2).log || echo "HANDOFF SDC FAIL: no result in $(HANDOFF_WORK)/$(2).log"; \
  test $$status -eq 0)

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad check-lef check-lef-bad \
  $(addprefix handoff-sdc-,$(HANDOFF_SDC_VIEWS)) $(addprefix check-handoff-sdc-,$(HANDOFF_SDC_VIEWS))

handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SDC_VIEWS))

# Clock arrivals at each corner, then one resolved file for each corner
HANDOFF_CORNERS := slow typical fast
handoff_file = $(HANDOFF_VIEWS)/$(1)$(if $(filter-out slow,$(2)),_$(2)).sdc

$(addprefix handoff-sdc-,$(HANDOFF_SDC_VIEWS)): handoff-sdc-%:
	@mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_WORK)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$*,$*_arrivals_$(corner),HANDOFF_STEP=measure \
	  HANDOFF_CORNER=$(corner) HANDOFF_SOURCE=$(HANDOFF_SOURCE_$*) \
	  HANDOFF_SPEF=$(call handoff_spef,$(call handoff_level,$*),$(HANDOFF_PROCESS_$(corner))) \
	  HANDOFF_OUTPUT=$(HANDOFF_WORK)/$*_arrivals_$(corner).tcl) &&) true
	@$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STEP=write HANDOFF_CORNER=$(corner) HANDOFF_LEVEL=$(call handoff_level,$*) \
	  HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_SOURCE=$(HANDOFF_SOURCE_$*) \
	  HANDOFF_OUTPUT=$(call handoff_file,$*,$(corner)) \
	  HANDOFF_ARRIVALS="$(foreach arrivals,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$*_arrivals_$(arrivals).tcl)" \
	  tclsh scripts/handoff_sdc.tcl &&) true

# Each hand-off file against the project SDC at its own corner on the final layout.
# HANDOFF_CHECK_SDC replaces the slow file.
HANDOFF_CHECK_SDC ?=
HANDOFF_CHECK_CORNERS ?= $(HANDOFF_CORNERS)

check-handoff-sdc: $(addprefix check-handoff-sdc-,$(HANDOFF_SDC_VIEWS))

$(addprefix check-handoff-sdc-,$(HANDOFF_SDC_VIEWS)): check-handoff-sdc-%:
	@mkdir -p $(HANDOFF_WORK)
	@$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(call handoff_session,$*,$*_$(corner)_reference,HANDOFF_STEP=check \
	  HANDOFF_ROLE=reference HANDOFF_CORNER=$(corner) HANDOFF_SDC=$(CURDIR)/$(HANDOFF_SOURCE_$*) \
	  HANDOFF_SPEF=$(call handoff_spef,$(call handoff_level,$*),$(HANDOFF_PROCESS_$(corner))) \
	  HANDOFF_OUTPUT=$(HANDOFF_WORK)/$*_$(corner)_reference.tcl) && \
	  $(call handoff_session,$*,$*_$(corner)_check,HANDOFF_STEP=check HANDOFF_ROLE=handoff \
	  HANDOFF_CORNER=$(corner) \
	  HANDOFF_SDC=$(or $(if $(filter slow,$(corner)),$(HANDOFF_CHECK_SDC)),$(call handoff_file,$*,$(corner))) \
	  HANDOFF_SPEF=$(call handoff_spef,$(call handoff_level,$*),$(HANDOFF_PROCESS_$(corner))) \
	  HANDOFF_REFERENCE=$(HANDOFF_WORK)/$*_$(corner)_reference.tcl HANDOFF_OUTPUT=$(HANDOFF_WORK)/$*_$(corner)_check.tcl) &&) true

# The tile's functional file with a misspelt port must fail
check-handoff-sdc-bad:
	@mkdir -p $(HANDOFF_WORK)
	test -s $(HANDOFF_VIEWS)/cpe_tile_func.sdc
	sed -f tests/cases/handoff_sdc_misspelt_port.sed $(HANDOFF_VIEWS)/cpe_tile_func.sdc \
	  >$(HANDOFF_WORK)/cpe_tile_func_misspelt.sdc
	! cmp -s $(HANDOFF_VIEWS)/cpe_tile_func.sdc $(HANDOFF_WORK)/cpe_tile_func_misspelt.sdc
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc-cpe_tile_func HANDOFF_CHECK_CORNERS=slow \
	  HANDOFF_CHECK_SDC=$(HANDOFF_WORK)/cpe_tile_func_misspelt.sdc
	grep -q "^HANDOFF SDC FAIL cpe_tile func slow: warning while reading: .*cin_credt" \
	  $(HANDOFF_WORK)/cpe_tile_func_slow_check.log

# Pins and pin-layer obstructions of both abstracts
HANDOFF_TILE_LEF ?= $(CURDIR)/$(BUILD)/cpe_tile/cpe_tile.lef
HANDOFF_TOP_LEF ?= $(CURDIR)/$(BUILD)/cpe/cpe.lef

lef_check = (mkdir -p $(HANDOFF_WORK); CHECK_LEF=$(1) openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_lef.tcl \
  >$(HANDOFF_WORK)/$(2).log 2>&1; status=$$?; grep "^LEF" $(HANDOFF_WORK)/$(2).log || \
  echo "LEF FAIL: no result in $(HANDOFF_WORK)/$(2).log"; test $$status -eq 0)

check-lef:
	@status=0; \
	$(call lef_check,$(HANDOFF_TILE_LEF),lef_tile) || status=1; \
	$(call lef_check,$(HANDOFF_TOP_LEF),lef_top) || status=1; \
	exit $$status

# A pin without a shape, one inside the die, one beyond it and an obstruction without a rule
check-lef-bad:
	! $(call lef_check,$(CURDIR)/tests/cases/lef_faults.lef,lef_bad)
	grep -q "^LEF FAIL lef_faults: pin shapeless_in has no shape" $(HANDOFF_WORK)/lef_bad.log
	grep -q "^LEF FAIL lef_faults: signal pins off the die edge: 1, inner_out" $(HANDOFF_WORK)/lef_bad.log
	grep -q "^LEF FAIL lef_faults: pins reaching beyond the die: 1, for example {outside_out" $(HANDOFF_WORK)/lef_bad.log
	grep -q "^LEF FAIL lef_faults: 1 of 1 obstructions on the pin layer M4 have no DESIGNRULEWIDTH" \
	  $(HANDOFF_WORK)/lef_bad.log

# Integration notes from the build's reports, for the runs named
# (make integration-notes TOP_RUN=r1 TILE_RUN=r1)
.PHONY: integration-notes integration-notes-bad
integration-notes:
	@test -n "$(TOP_RUN)" -a -n "$(TILE_RUN)" || { echo "name the runs: TOP_RUN=... TILE_RUN=..."; exit 1; }
	python3 scripts/integration_notes.py --top-run $(TOP_RUN) --tile-run $(TILE_RUN) --build $(BUILD)

# A build with no reports must stop the script, and leave no notes behind
integration-notes-bad:
	rm -rf $(BUILD)/integration_bad && mkdir -p $(BUILD)/integration_bad
	! python3 scripts/integration_notes.py --top-run bad --tile-run bad --build $(BUILD)/integration_bad \
	  --output $(BUILD)/integration_bad/integration.rst 2>$(BUILD)/integration_bad/error.txt
	cat $(BUILD)/integration_bad/error.txt
	grep -q "^integration_notes: no " $(BUILD)/integration_bad/error.txt
	test ! -e $(BUILD)/integration_bad/integration.rst
