# Release 1.1: the BYPASSED counter as a functional ECO on the released top layout.
# The released RTL, bench and flow stay as they are. The ECO's RTL and bench
# changes are patches in eco/, applied here to copies under $(ECO_BUILD).

ECO_BUILD := $(BUILD)/cpe_eco1
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco1-src

# Patched copies of rtl/ and tb/. Only files whose content changes are written,
# so that builds that read the copies see their dates move only on a change.
eco1-src:
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r rtl tb $(ECO_BUILD)/src.new/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/src.new < $$patch_file || { echo "eco1-src: $$patch_file does not apply"; exit 1; }; \
	done
	@find $(ECO_BUILD)/src.new -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco1-src: patch left .orig or .rej files"; exit 1; } || true
	@for dir in rtl tb; do \
	  mkdir -p $(ECO_BUILD)/$$dir; \
	  (cd $(ECO_BUILD)/src.new && find $$dir -type f) | while read -r file; do \
	    mkdir -p $(ECO_BUILD)/$$(dirname $$file); \
	    cmp -s $(ECO_BUILD)/src.new/$$file $(ECO_BUILD)/$$file || cp $(ECO_BUILD)/src.new/$$file $(ECO_BUILD)/$$file; \
	  done; \
	  (cd $(ECO_BUILD) && find $$dir -type f) | while read -r file; do \
	    test -f $(ECO_BUILD)/src.new/$$file || rm -f $(ECO_BUILD)/$$file; \
	  done; \
	done
	@rm -rf $(ECO_BUILD)/src.new
	@echo "eco1-src: $(ECO_BUILD)/rtl and $(ECO_BUILD)/tb patched by $(ECO_PATCHES)"

# Layout ECO on the released database
# The stage reads the released final layout, its flow constraints and
# extraction, and the netlist patch, and writes 5_route.odb with fill under
# $(ECO_BUILD); the final stage then runs the released flow's finish and GDS
# steps on it, as the top's final stage does.
ECO_RESULTS := $(abspath $(BUILD))/cpe_eco1
ECO_FLOW = $(TOP_FLOW) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_RESULTS)/logs REPORTS_DIR=$(ECO_RESULTS)/reports \
  OBJECTS_DIR=$(ECO_RESULTS)/objects
ECO_LAYOUT_INPUTS = $(addprefix $(BUILD)/cpe/,6_final.odb 6_final.sdc 6_final.spef) $(ECO_BUILD)/patch/eco_patch.json \
  flow/scripts/eco1_layout.tcl flow/scripts/spef_without_nets.py flow/eco1.mk $(TOP_STAGE_INPUTS)
.PHONY: eco1-layout eco1-layout-run eco1-final eco1-final-run

eco1-layout:
	$(call stage,eco1-layout,$(ECO_LAYOUT_INPUTS),$(ECO_BUILD)/5_route.odb $(ECO_BUILD)/5_route.sdc,top-final eco1-netlist)

eco1-layout-run:
	mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports $(ECO_RESULTS)/objects
	cp $(BUILD)/cpe/6_final.odb $(ECO_RESULTS)/eco1_start.odb
	cp $(BUILD)/cpe/6_final.sdc $(ECO_RESULTS)/eco1_start.sdc
	rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) NUM_CORES=6 TOP_SCRIPTS_DIR=$(CURDIR)/flow/scripts DETAILED_ROUTE_END_ITERATION=12 \
	  ECO1_PATCH=$(ECO_RESULTS)/patch/eco_patch.json ECO1_SPEF=$(abspath $(BUILD))/cpe/6_final.spef ECO1_HOLD_MARGIN=10 \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco1_layout.tcl RUN_LOG_NAME_STEM=5_eco1

eco1-final:
	$(call stage,eco1-final,$(ECO_LAYOUT_INPUTS),$(addprefix $(ECO_BUILD)/,6_final.odb 6_final.gds 6_final.v 6_final.spef),eco1-layout)

eco1-final-run:
	rm -f $(addprefix $(ECO_RESULTS)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds)
	$(ECO_FLOW) do-finish
	$(ECO_FLOW) do-gds

# Picture of the ECO's top with the new cells ringed
.PHONY: eco1-image
eco1-image:
	klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -rd png=$(ECO_RESULTS)/cpe_eco1_routed.png \
	  -rd cells=$(ECO_RESULTS)/eco1_cells.boxes -r flow/scripts/eco1_image.py

# The SPEF copy that the layout ECO reads: a named net's section must go and the
# other stay, and a name with no section must stop the script
.PHONY: eco1-spef-check
eco1-spef-check:
	@mkdir -p $(ECO_BUILD)/spef_check
	@printf 'u_x.q[3]\n' > $(ECO_BUILD)/spef_check/names.txt
	python3 flow/scripts/spef_without_nets.py tests/cases/spef_two_nets.spef $(ECO_BUILD)/spef_check/names.txt \
	  $(ECO_BUILD)/spef_check/kept.spef
	test "$$(grep -c '^\*D_NET' $(ECO_BUILD)/spef_check/kept.spef)" -eq 1
	grep -q '^\*D_NET \*1 ' $(ECO_BUILD)/spef_check/kept.spef
	@printf 'u_x.q[3]\nno_such_net\n' > $(ECO_BUILD)/spef_check/names_bad.txt
	! python3 flow/scripts/spef_without_nets.py tests/cases/spef_two_nets.spef $(ECO_BUILD)/spef_check/names_bad.txt \
	  $(ECO_BUILD)/spef_check/kept_bad.spef 2> $(ECO_BUILD)/spef_check/bad.log
	grep -q "1 named nets have no \*D_NET section .* no_such_net" $(ECO_BUILD)/spef_check/bad.log
	@echo "eco1-spef-check: a named net left out, an unknown name refused"
