# Release 1.1 synthesis of the patched RTL and the netlist patch

.PHONY: eco1-synth eco1-synth-run eco1-netlist eco1-netlist-run eco1-netlist-bad

# Patched synthesis
# The released top's synthesis, with the patched sources and its own folders.
# Variables given later on make's command line win, so these replace the ones
# that TOP_FLOW sets for build/cpe.
ECO1_SYNTH := $(abspath $(ECO_BUILD))/synth
ECO1_RTL = $(sort $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(wildcard rtl/*.sv)) $(wildcard $(ECO_BUILD)/rtl/*.sv))
ECO1_SYNTH_FLOW = $(TOP_FLOW) \
  VERILOG_FILES='$(abspath $(ECO1_RTL))' \
  RESULTS_DIR=$(ECO1_SYNTH) \
  LOG_DIR=$(ECO1_SYNTH)/logs \
  REPORTS_DIR=$(ECO1_SYNTH)/reports \
  OBJECTS_DIR=$(ECO1_SYNTH)/objects
ECO1_SYNTH_INPUTS = $(ECO1_RTL) $(ECO_PATCHES) flow/cpe/config.mk flow/top.mk flow/eco1_synth.mk \
  flow/scripts/top_synth_blackbox.tcl $(wildcard constraints/cpe_*.sdc)

eco1-synth: eco1-src
	$(call stage,eco1-synth,$(ECO1_SYNTH_INPUTS),$(ECO_BUILD)/1_synth.v,)

# The flow's synth target also writes 1_synth.odb, which reads the tile LEF, so
# we ask for the netlist alone. The configuration still sizes the die from the
# tile LEF when it is read, and without build/cpe_tile tclsh complains about the
# missing file. Synthesis reads neither, so the message is harmless. The old
# results go first, since the flow keeps a netlist that is newer than its sources.
eco1-synth-run:
	@test -f $(TILE_ABSTRACT)/cpe_tile.lef || echo "eco1-synth: no tile LEF in $(TILE_ABSTRACT), which synthesis does not read"
	rm -f $(ECO1_SYNTH)/1_1_yosys_canonicalize.rtlil $(ECO1_SYNTH)/1_2_yosys.v $(ECO_BUILD)/1_synth.v
	$(ECO1_SYNTH_FLOW) $(ECO1_SYNTH)/1_2_yosys.v
	cp $(ECO1_SYNTH)/1_2_yosys.v $(ECO_BUILD)/1_synth.v

# Netlist patch
# The patch is derived from the released and the patched netlist, and written
# only once the released netlist with the patch applied compares equal with the
# patched one. The variables let eco1-netlist-bad run the same steps on its cases.
ECO1_RELEASED ?= $(BUILD)/cpe/1_synth.v
ECO1_PATCHED ?= $(ECO_BUILD)/1_synth.v
ECO1_PATCH := $(abspath $(ECO_BUILD))/patch
ECO1_WORK ?= $(ECO1_PATCH)
ECO1_DAMAGE ?=
ECO1_TOOLS = scripts/eco1_netlist.py flow/scripts/eco1_read_netlist.tcl flow/scripts/eco1_equiv.tcl
ECO1_STEP = python3 scripts/eco1_netlist.py --released $(ECO1_WORK)/released.json --patched $(ECO1_WORK)/patched.json \
  --work $(ECO1_WORK)
ECO1_YOSYS = $(TOP_FLOW) RESULTS_DIR=$(ECO1_WORK)/yosys LOG_DIR=$(ECO1_WORK)/yosys REPORTS_DIR=$(ECO1_WORK)/yosys \
  OBJECTS_DIR=$(ECO1_WORK)/yosys run-yosys
eco1_logged = $(2) > $(ECO1_WORK)/$(1).log 2>&1 || \
  { tail -n 12 $(ECO1_WORK)/$(1).log; echo "eco1-netlist: $(1) failed, see $(ECO1_WORK)/$(1).log"; exit 1; }

eco1-netlist: eco1-synth
	$(call stage,eco1-netlist,$(ECO1_RELEASED) $(ECO1_PATCHED) $(ECO1_TOOLS) rtl/cpe_tile.sv flow/eco1_synth.mk flow/top.mk \
	  flow/cpe/config.mk,$(ECO1_WORK)/eco_patch.json $(ECO1_WORK)/cells.rpt,eco1-synth)

# New registers, their cones, the released registers that change, and the read
# select, synthesized like the top
define eco1_derive
@test -s $(ECO1_RELEASED) || { echo "eco1-netlist: no released synthesis $(ECO1_RELEASED) (make top-synth)"; exit 1; }
@test -s $(ECO1_PATCHED) || { echo "eco1-netlist: no patched synthesis $(ECO1_PATCHED) (make eco1-synth)"; exit 1; }
rm -rf $(ECO1_WORK)
mkdir -p $(ECO1_WORK)/yosys
@$(call eco1_logged,read,ECO1_READ="$(abspath $(ECO1_RELEASED)) $(ECO1_WORK)/released.json cpe \
  $(abspath $(ECO1_PATCHED)) $(ECO1_WORK)/patched.json cpe" ECO1_TILE_RTL=$(CURDIR)/rtl/cpe_tile.sv \
  $(ECO1_YOSYS) RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/eco1_read_netlist.tcl")
$(ECO1_STEP) derive
@$(call eco1_logged,release_cuts,ECO1_CUTS=$(ECO1_WORK)/release_cuts $(ECO1_YOSYS) \
  RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/eco1_equiv.tcl")
$(ECO1_STEP) select
@$(call eco1_logged,select_synth,$(TOP_FLOW) DESIGN_NAME=eco1_read_select \
  VERILOG_FILES=$(ECO1_WORK)/select/eco1_read_select.v RESULTS_DIR=$(ECO1_WORK)/select \
  LOG_DIR=$(ECO1_WORK)/select/logs REPORTS_DIR=$(ECO1_WORK)/select/reports OBJECTS_DIR=$(ECO1_WORK)/select/objects \
  $(ECO1_WORK)/select/1_2_yosys.v)
@$(call eco1_logged,select_read,ECO1_READ="$(ECO1_WORK)/select/1_2_yosys.v $(ECO1_WORK)/select.json eco1_read_select" \
  ECO1_TILE_RTL=$(CURDIR)/rtl/cpe_tile.sv $(ECO1_YOSYS) RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/eco1_read_netlist.tcl")
endef

# The patch, and its check against the patched synthesis
define eco1_assemble
rm -f $(ECO1_WORK)/eco_patch.json $(ECO1_WORK)/cells.rpt
$(ECO1_STEP) assemble --select $(ECO1_WORK)/select.json $(if $(ECO1_DAMAGE),--damage $(ECO1_DAMAGE))
@$(call eco1_logged,patch_cuts,ECO1_CUTS=$(ECO1_WORK)/patch_cuts $(ECO1_YOSYS) \
  RUN_YOSYS_ARGS="-c $(CURDIR)/flow/scripts/eco1_equiv.tcl")
$(ECO1_STEP) finish --released-synth $(abspath $(ECO1_RELEASED)) --patched-synth $(abspath $(ECO1_PATCHED))
endef

eco1-netlist-run:
	$(eco1_derive)
	$(eco1_assemble)

.PHONY: eco1-netlist-assemble
eco1-netlist-assemble:
	$(eco1_assemble)

# Bad cases, each of which must stop the patch with its message: a released
# register renamed in the patched netlist (an 18th new register), the event
# register on the collector's gated clock, and two rewires swapped in a copy of
# the good run, which the final comparison must catch.
ECO1_BAD := $(abspath $(ECO_BUILD))/patch_bad
eco1_expect_failure = $(MAKE) --no-print-directory $(1) > $(ECO1_BAD)/$(2).log 2>&1 \
  && { echo "eco1-netlist-bad: the $(2) case passed"; exit 1; } \
  || { grep -q "$(3)" $(ECO1_BAD)/$(2).log || { tail -n 12 $(ECO1_BAD)/$(2).log; \
    echo "eco1-netlist-bad: the $(2) case failed without '$(3)'"; exit 1; }; grep "^eco1-netlist: " $(ECO1_BAD)/$(2).log; }

eco1-netlist-bad: eco1-netlist
	rm -rf $(ECO1_BAD)
	mkdir -p $(ECO1_BAD)/renamed $(ECO1_BAD)/gated
	sed -f tests/cases/eco1_register_renamed.sed $(ECO1_PATCHED) > $(ECO1_BAD)/renamed/1_synth.v
	@$(call eco1_expect_failure,eco1-netlist-run ECO1_PATCHED=$(ECO1_BAD)/renamed/1_synth.v ECO1_WORK=$(ECO1_BAD)/renamed/patch,renamed,18 new registers in the patched synthesis)
	sed -f tests/cases/eco1_gated_clock.sed $(ECO1_PATCHED) > $(ECO1_BAD)/gated/1_synth.v
	@$(call eco1_expect_failure,eco1-netlist-run ECO1_PATCHED=$(ECO1_BAD)/gated/1_synth.v ECO1_WORK=$(ECO1_BAD)/gated/patch,gated,is clocked from u_collector.u_word_gate.u_icg/GCLK)
	mkdir -p $(ECO1_BAD)/swapped
	cp $(addprefix $(ECO1_PATCH)/,released.json patched.json derive.json select.json) $(ECO1_BAD)/swapped/
	@$(call eco1_expect_failure,eco1-netlist-assemble ECO1_WORK=$(ECO1_BAD)/swapped ECO1_DAMAGE=tests/cases/eco1_rewires_swapped.json,swapped,differs from the patched synthesis at 2 of)
