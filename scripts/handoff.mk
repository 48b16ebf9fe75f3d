# Hand-off views for chip integration: the views of each release, standalone
# constraints and their checks, LEF and header checks

# Release 1.1 hands off the ECO's top (build/cpe_eco1) and release 1.0 the released
# one (build/cpe), each with the same tile. HANDOFF_RELEASE=1.0 points the constraint,
# LEF and header targets at release 1.0.
HANDOFF_RELEASE ?= 1.1
ifeq ($(filter $(HANDOFF_RELEASE),1.1 1.0),)
$(error HANDOFF_RELEASE is '$(HANDOFF_RELEASE)', neither 1.1 nor 1.0)
endif

HANDOFF_BUILD = $(abspath $(BUILD))
HANDOFF_VIEWS_1.1 ?= $(HANDOFF_BUILD)/views
HANDOFF_VIEWS_1.0 ?= $(HANDOFF_BUILD)/views-1.0
HANDOFF_WORK_1.1 ?= $(HANDOFF_BUILD)/handoff
HANDOFF_WORK_1.0 ?= $(HANDOFF_BUILD)/handoff-1.0
HANDOFF_LAYOUT_1.1 ?= $(HANDOFF_BUILD)/cpe_eco1
HANDOFF_LAYOUT_1.0 ?= $(HANDOFF_BUILD)/cpe
HANDOFF_SIGNOFF_1.1 ?= $(HANDOFF_BUILD)/signoff/cpe_eco1
HANDOFF_SIGNOFF_1.0 ?= $(HANDOFF_BUILD)/signoff/cpe
HANDOFF_VIEWS = $(HANDOFF_VIEWS_$(HANDOFF_RELEASE))
HANDOFF_WORK = $(HANDOFF_WORK_$(HANDOFF_RELEASE))

# Final databases, the tile's timing views and sign-off's parasitics (one SPEF a process
# corner). Without sign-off's SPEF the flow's own extraction beside the database is used.
HANDOFF_TILE_ODB ?= $(HANDOFF_BUILD)/cpe_tile/results/6_final.odb
HANDOFF_TOP_ODB ?= $(HANDOFF_LAYOUT_$(HANDOFF_RELEASE))/6_final.odb
HANDOFF_TILE_SPEF_DIR ?= $(HANDOFF_BUILD)/signoff/cpe_tile/parasitics
HANDOFF_TOP_SPEF_DIR ?= $(HANDOFF_SIGNOFF_$(HANDOFF_RELEASE))/parasitics
HANDOFF_TILE_VIEWS ?= $(HANDOFF_BUILD)/cpe_tile

# Sign-off's own copies of kit Liberty files, read in place of the kit's. Empty: the kit's.
HANDOFF_TILE_LIBERTY_DIR ?= $(HANDOFF_BUILD)/signoff/cpe_tile/liberty
HANDOFF_TOP_LIBERTY_DIR ?= $(HANDOFF_SIGNOFF_$(HANDOFF_RELEASE))/liberty

HANDOFF_ODB_cpe_tile = $(HANDOFF_TILE_ODB)
HANDOFF_ODB_cpe = $(HANDOFF_TOP_ODB)
HANDOFF_SPEF_DIR_cpe_tile = $(HANDOFF_TILE_SPEF_DIR)
HANDOFF_SPEF_DIR_cpe = $(HANDOFF_TOP_SPEF_DIR)
HANDOFF_LIBERTY_cpe_tile = $(HANDOFF_TILE_LIBERTY_DIR)
HANDOFF_LIBERTY_cpe = $(HANDOFF_TOP_LIBERTY_DIR)

# Paths in headers
# Paths below these folders print as build/ and as relative to the checkout. A build
# folder filled in another checkout can add that checkout's build folder here.
HANDOFF_BUILD_PATHS ?= $(sort $(HANDOFF_BUILD) $(realpath $(BUILD)))
HANDOFF_ROOTS ?= $(sort $(CURDIR) $(realpath $(CURDIR)))
handoff_paths = HANDOFF_BUILD_PATHS="$(HANDOFF_BUILD_PATHS)" HANDOFF_ROOTS="$(HANDOFF_ROOTS)"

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
handoff_session = (HANDOFF_LEVEL=$(call handoff_level,$(1)) HANDOFF_MODE=$(call handoff_mode,$(1)) $(handoff_paths) \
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
	@$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_STEP=write HANDOFF_RELEASE=$(HANDOFF_RELEASE) $(handoff_paths) \
	  HANDOFF_CORNER=$(corner) HANDOFF_LEVEL=$(call handoff_level,$*) \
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
HANDOFF_TILE_LEF ?= $(HANDOFF_TILE_VIEWS)/cpe_tile.lef
HANDOFF_TOP_LEF ?= $(HANDOFF_LAYOUT_$(HANDOFF_RELEASE))/cpe.lef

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

# Views of a release
# $(1) is the release. Once its constraints are written (handoff-sdc-1.1 or -1.0),
# every other view is copied with the paths in its header shortened, and a missing
# source stops the copy before it starts. The SPEF files are sign-off's, one a
# process corner.
HANDOFF_TILE_RESULTS = $(dir $(HANDOFF_TILE_ODB))
handoff_copies = \
  $(HANDOFF_TILE_RESULTS)6_final.gds $(HANDOFF_VIEWS_$(1))/cpe_tile.gds \
  $(HANDOFF_TILE_RESULTS)6_final.v $(HANDOFF_VIEWS_$(1))/cpe_tile.v \
  $(foreach view,cpe_tile.lef cpe_tile_slow.lib cpe_tile_typical.lib cpe_tile_fast.lib,$(HANDOFF_TILE_VIEWS)/$(view) \
    $(HANDOFF_VIEWS_$(1))/$(view)) \
  $(foreach process,SS TT FF,$(HANDOFF_TILE_SPEF_DIR)/$(process).spef $(HANDOFF_VIEWS_$(1))/cpe_tile_$(process).spef) \
  $(HANDOFF_LAYOUT_$(1))/6_final.gds $(HANDOFF_VIEWS_$(1))/cpe.gds \
  $(HANDOFF_LAYOUT_$(1))/6_final.v $(HANDOFF_VIEWS_$(1))/cpe.v \
  $(foreach view,cpe.lef cpe_slow.lib cpe_typical.lib cpe_fast.lib,$(HANDOFF_LAYOUT_$(1))/$(view) $(HANDOFF_VIEWS_$(1))/$(view)) \
  $(foreach process,SS TT FF,$(HANDOFF_SIGNOFF_$(1))/parasitics/$(process).spef $(HANDOFF_VIEWS_$(1))/cpe_$(process).spef)
handoff_sdc_files = $(foreach view,$(HANDOFF_SDC_VIEWS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_VIEWS_$(1))/$(view)$(if $(filter-out slow,$(corner)),_$(corner)).sdc))

define handoff_views
@for view in $(call handoff_sdc_files,$(1)); do test -s $$view || { echo "no $$view"; exit 1; }; done
HANDOFF_STEP=copy $(handoff_paths) tclsh scripts/handoff_sdc.tcl $(call handoff_copies,$(1))
endef

# Either release through the same targets
.PHONY: views-1.0 handoff-sdc-1.1 handoff-sdc-1.0 check-handoff-sdc-1.0 check-lef-1.0 check-view-headers-1.0
handoff-sdc-1.1:
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_RELEASE=1.1

handoff-sdc-1.0 check-handoff-sdc-1.0 check-lef-1.0 check-view-headers-1.0:
	$(MAKE) --no-print-directory $(patsubst %-1.0,%,$@) HANDOFF_RELEASE=1.0

# No header of a view may name a folder of the machine that wrote it
HANDOFF_ABSOLUTE = /var/ /tmp/ /work/ /opt/ $(CURDIR)
view_headers = (mkdir -p $(HANDOFF_WORK); HANDOFF_STEP=headers HANDOFF_ABSOLUTE="$(HANDOFF_ABSOLUTE)" $(handoff_paths) \
  tclsh scripts/handoff_sdc.tcl $(1) >$(HANDOFF_WORK)/$(2).log 2>&1; status=$$?; \
  grep "^VIEW HEADERS" $(HANDOFF_WORK)/$(2).log || echo "VIEW HEADERS FAIL: no result in $(HANDOFF_WORK)/$(2).log"; \
  test $$status -eq 0)

.PHONY: check-view-headers check-view-headers-bad
check-view-headers:
	@$(call view_headers,$(HANDOFF_VIEWS),view_headers)

# A timing view and a constraint file with absolute paths in their headers must fail,
# while a path in the body of the timing view is not flagged
check-view-headers-bad:
	rm -rf $(HANDOFF_WORK)/view_headers_bad && mkdir -p $(HANDOFF_WORK)/view_headers_bad
	cp tests/cases/view_headers_absolute.lib $(HANDOFF_WORK)/view_headers_bad/cpe_slow.lib
	cp tests/cases/view_headers_absolute.sdc $(HANDOFF_WORK)/view_headers_bad/cpe_func.sdc
	! $(call view_headers,$(HANDOFF_WORK)/view_headers_bad,view_headers_bad)
	grep -q "^VIEW HEADERS FAIL cpe_slow.lib:5: .* /var/cache/build/cpe/6_final.odb" $(HANDOFF_WORK)/view_headers_bad.log
	grep -q "^VIEW HEADERS FAIL cpe_slow.lib:7: .* /work/checkout/constraints/cpe_view.sdc" $(HANDOFF_WORK)/view_headers_bad.log
	grep -q "^VIEW HEADERS FAIL cpe_slow.lib:9: .* /opt/orfs/flow/" $(HANDOFF_WORK)/view_headers_bad.log
	grep -q "^VIEW HEADERS FAIL cpe_func.sdc:3: .* /tmp/checkout/constraints/cpe_func.sdc" $(HANDOFF_WORK)/view_headers_bad.log
	grep -q "^VIEW HEADERS FAIL: 4 faults in 2 views" $(HANDOFF_WORK)/view_headers_bad.log

# Integration notes from the build's reports, for the runs named: release 1.0 from
# the released top (make integration-notes TOP_RUN=r2 TILE_RUN=r2), release 1.1 from
# the ECO on it (... ECO_RUN=NAME), with build/cpe_eco1 and build/signoff/cpe_eco1
.PHONY: integration-notes integration-notes-bad
integration-notes:
	@test -n "$(TOP_RUN)" -a -n "$(TILE_RUN)" || { echo "name the runs: TOP_RUN=... TILE_RUN=..., and ECO_RUN=... for release 1.1"; exit 1; }
	python3 scripts/integration_notes.py --top-run $(TOP_RUN) --tile-run $(TILE_RUN) $(if $(ECO_RUN),--eco-run $(ECO_RUN)) \
	  --build $(BUILD)

# A build with no reports must stop the script, and leave no notes behind
integration-notes-bad:
	rm -rf $(BUILD)/integration_bad && mkdir -p $(BUILD)/integration_bad
	! python3 scripts/integration_notes.py --top-run bad --tile-run bad --build $(BUILD)/integration_bad \
	  --output $(BUILD)/integration_bad/integration.rst 2>$(BUILD)/integration_bad/error.txt
	cat $(BUILD)/integration_bad/error.txt
	grep -q "^integration_notes: no " $(BUILD)/integration_bad/error.txt
	test ! -e $(BUILD)/integration_bad/integration.rst
