# Release 1.1 bench on the patched copies

.PHONY: eco1-bench eco1-bench-build eco1-bench-one eco1-bench-run eco1-bench-saturation eco1-bench-netlist \
  eco1-bench-bad

ECO1_DESIGN := designs/cpe_eco1.json
ECO1_BENCH_DIR := $(ECO_BUILD)/tb_top
ECO1_BENCH_BIN := $(ECO1_BENCH_DIR)/obj/bench
ECO1_BENCH_JOBS ?= 4
ECO1_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(ECO1_DESIGN))

# The design names its sources under build/, which stands for $(BUILD) here
eco1_paths = $(patsubst build/%,$(BUILD)/%,$(shell jq -r '$(1)' $(ECO1_DESIGN)))
ECO1_BENCH_RTL := $(call eco1_paths,.files[])
ECO1_BENCH_TB := $(call eco1_paths,.bench.files[])
ECO1_BENCH_RUNS := $(shell jq -r '.bench.plusargs[] | gsub("[+]"; "") | gsub(" "; ",")' $(ECO1_DESIGN))
ECO1_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ECO1_MODELS := $(ECO_BUILD)/tb/models/fakeram_256x64.v $(ECO1_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Same options as the released bench, so that run times compare
ECO1_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -j $(ECO1_BENCH_JOBS) --threads 1 --top-module cpe_tb -o bench --assert -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# One run: $(1) bench, $(2) log folder, $(3) run name (test=bypass_timing,seed=10)
eco1_run = args="$$(echo "$(3)" | sed 's/^/+/; s/,/ +/g')"; log=$(2)/run.$(3).log; \
  $(1) +verilator+seed+1 $$args +period_ns=$(ECO1_PERIOD_NS) > $$log 2>&1; \
  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
  verdict=$$(grep -v -e '^FIGURE' -e '^- ' $$log | tail -n 1); \
  echo "$(3): $$verdict ($$cpu s)"; \
  grep -q -x 'BENCH PASS' <<< "$$verdict" && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log

# Bench on the patched RTL

eco1-bench-build: eco1-src
	@$(MAKE) --no-print-directory $(ECO1_BENCH_BIN)

$(ECO1_BENCH_BIN): $(ECO1_BENCH_TB) $(ECO1_BENCH_RTL) $(ECO1_MODELS)
	@mkdir -p $(ECO1_BENCH_DIR)
	@echo "verilator: building the release 1.1 bench in $(ECO1_BENCH_DIR)"
	@$(ECO1_VERILATOR) --Mdir $(ECO1_BENCH_DIR)/obj $(ECO1_BENCH_TB) $(ECO1_BENCH_RTL) $(ECO1_MODELS) \
	  > $(ECO1_BENCH_DIR)/build.log 2>&1 || (grep -m5 '%Error' $(ECO1_BENCH_DIR)/build.log; exit 1)

eco1-bench-run:
	@test -x $(ECO1_BENCH_BIN) || { echo "eco1-bench: no bench at $(ECO1_BENCH_BIN)"; exit 1; }
	@$(call eco1_run,$(ECO1_BENCH_BIN),$(ECO1_BENCH_DIR),$(RUN))

# One run: make eco1-bench-one RUN=test=bypass_timing,seed=10
eco1-bench-one: eco1-bench-build
	@$(MAKE) --no-print-directory eco1-bench-run RUN='$(RUN)'

eco1-bench: eco1-bench-build
	@failed=0; \
	for run in $(ECO1_BENCH_RUNS); do \
	  $(MAKE) --no-print-directory eco1-bench-run RUN=$$run || failed=1; \
	done; \
	for run in $(ECO1_BENCH_RUNS); do sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(ECO1_BENCH_DIR)/run.$$run.log; done | \
	  awk '{ total += $$1 } END { printf "eco1-bench: %d runs, %.1f s of Verilator time together\n", NR, total }'; \
	exit $$failed

# Saturation at 0xFFFF takes 65,535 bypassed words. They arrive at about 0.8 a cycle,
# so the run lasts about 82,000 cycles and 12 s, more than the sign-off bench has room
# for beside its other runs, and it stands here on its own.
ECO1_SATURATION_RUN := test=bypass_saturation,seed=12

eco1-bench-saturation: eco1-bench-build
	@$(MAKE) --no-print-directory eco1-bench-run RUN=$(ECO1_SATURATION_RUN)

# Bench on a gate-level top

# The top netlist runs on the kit's cell models, mapped as the scan shift check maps
# them for Verilator, and the tiles on their RTL. scan_en and test_mode stay at 0.
ECO1_NETLIST ?= $(ECO_BUILD)/6_final.v
ECO1_NETLIST_DIR := $(ECO_BUILD)/tb_netlist
ECO1_NETLIST_RUNS ?= test=bypass_timing,seed=10 test=bypass_count,seed=11 $(ECO1_SATURATION_RUN)
ECO1_TILE_RTL = $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(shell jq -r '.files[]' designs/cpe_tile.json))
ECO1_NETLIST_MODELS = $(wildcard $(ECO1_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v) $(ECO1_CELL_MODELS)/empty.v \
  $(ECO_BUILD)/tb/models/fakeram_256x64.v

define ECO1_MAP_NETLIST
import os
import sys
sys.path.insert(0, "scripts")
import scan_shift

netlist, work = sys.argv[1:3]
scan_shift.kit_cells()
sequential = set()
text = scan_shift.map_cells(scan_shift.netlist_text(netlist, work, "cpe"), sequential, True)
with open(os.path.join(work, "cpe_sim.v"), "w") as out:
    out.write(scan_shift.rename_instances(text, "cpe"))
scan_shift.write_verilator_cells(sequential, os.path.join(work, "cells_sim.v"))
endef
export ECO1_MAP_NETLIST

eco1-bench-netlist: eco1-src
	@test -s $(ECO1_NETLIST) || { echo "eco1-bench-netlist: no netlist at $(ECO1_NETLIST)"; exit 1; }
	@rm -rf $(ECO1_NETLIST_DIR)
	@mkdir -p $(ECO1_NETLIST_DIR)
	python3 -c "$$ECO1_MAP_NETLIST" $(ECO1_NETLIST) $(ECO1_NETLIST_DIR)
	@echo "verilator: building the release 1.1 bench on $(ECO1_NETLIST) in $(ECO1_NETLIST_DIR)"
	@$(ECO1_VERILATOR) -Wno-SPECIFYIGN -fno-dfg --Mdir $(ECO1_NETLIST_DIR)/obj $(ECO1_BENCH_TB) \
	  $(ECO1_NETLIST_DIR)/cells_sim.v $(ECO1_NETLIST_DIR)/cpe_sim.v $(ECO1_TILE_RTL) $(ECO1_NETLIST_MODELS) \
	  > $(ECO1_NETLIST_DIR)/build.log 2>&1 || (grep -m5 '%Error' $(ECO1_NETLIST_DIR)/build.log; exit 1)
	@failed=0; \
	for run in $(ECO1_NETLIST_RUNS); do \
	  ( $(call eco1_run,$(ECO1_NETLIST_DIR)/obj/bench,$(ECO1_NETLIST_DIR),$$run) ) || failed=1; \
	done; \
	exit $$failed

# Bad cases

# Copies of the patched RTL that count each word a cycle early, and that clock the
# event register from the collector's gated word clock. The entry and pause cases
# of the bypass_timing run must each report their fault.
ECO1_BAD_DIR := $(ECO_BUILD)/bad
ECO1_BAD_RUN := test=bypass_timing,seed=10
ECO1_BAD_SAYS_count_early := in cycle c+1 of a word that entered the egress FIFO
ECO1_BAD_SAYS_event_gated := in a pause after 2 bypassed words back to back

eco1-bench-bad: eco1-bench-bad-count_early eco1-bench-bad-event_gated

eco1-bench-bad-%: eco1-src
	@rm -rf $(ECO1_BAD_DIR)/$*
	@mkdir -p $(ECO1_BAD_DIR)/$*
	@cp -r $(ECO_BUILD)/rtl $(ECO1_BAD_DIR)/$*/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO1_BAD_DIR)/$* < tests/cases/eco1_$*.patch
	@echo "verilator: building the release 1.1 bench on the $* copy in $(ECO1_BAD_DIR)/$*"
	@$(ECO1_VERILATOR) --Mdir $(ECO1_BAD_DIR)/$*/obj $(ECO1_BENCH_TB) \
	  $(patsubst $(ECO_BUILD)/rtl/%,$(ECO1_BAD_DIR)/$*/rtl/%,$(ECO1_BENCH_RTL)) $(ECO1_MODELS) \
	  > $(ECO1_BAD_DIR)/$*/build.log 2>&1 || (grep -m5 '%Error' $(ECO1_BAD_DIR)/$*/build.log; exit 1)
	@! ( $(call eco1_run,$(ECO1_BAD_DIR)/$*/obj/bench,$(ECO1_BAD_DIR)/$*,$(ECO1_BAD_RUN)) )
	@grep -m4 '^ERROR' $(ECO1_BAD_DIR)/$*/run.$(ECO1_BAD_RUN).log
	@grep -q '$(ECO1_BAD_SAYS_$*)' $(ECO1_BAD_DIR)/$*/run.$(ECO1_BAD_RUN).log || \
	  { echo "eco1-bench-bad: $* did not raise '$(ECO1_BAD_SAYS_$*)'"; exit 1; }
	@echo "eco1-bench-bad: $* fails with '$(ECO1_BAD_SAYS_$*)'"
