# Cluster position engine top

export DESIGN_NAME     = cpe
export DESIGN_NICKNAME = cpe
export PLATFORM        = asap7

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts

# Tile abstract
TILE_ABSTRACT ?= $(TOP_ROOT)/build/cpe_tile
export TILE_LEF      = $(TILE_ABSTRACT)/cpe_tile.lef
export TILE_SLOW_LIB = $(TILE_ABSTRACT)/cpe_tile_slow.lib
export TILE_FAST_LIB = $(TILE_ABSTRACT)/cpe_tile_fast.lib

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# Synthesis
# The tiles are black boxes made from their RTL. Their Liberty views stay out
# of synthesis, since slang gives each black box cell the tile's parameters,
# which a Liberty cell lacks, and the placement corners read them instead.
export VERILOG_FILES        = $(wildcard $(TOP_ROOT)/rtl/*.sv)
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_BLACKBOXES     = cpe_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/top_synth_blackbox.tcl
export SDC_FILE             = $(TOP_ROOT)/constraints/cpe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 959.6
export CORNER               = WC
export ASAP7_USE_VT         = LVT RVT
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc

# Corners and estimates
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_wire_rc.tcl

# Floorplan
export DIE_AREA           := $(shell tclsh $(TOP_SCRIPTS)/top_outline.tcl $(TILE_LEF) die)
export CORE_AREA          := $(shell tclsh $(TOP_SCRIPTS)/top_outline.tcl $(TILE_LEF) core)
export PRE_FLOORPLAN_TCL   = $(TOP_SCRIPTS)/scan_swap.tcl
export FOOTPRINT_TCL       = $(TOP_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_SCRIPTS)/top_keepout.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(TOP_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl
export POST_RESIZE_TCL       = $(TOP_SCRIPTS)/top_place_repair.tcl
# Slew repair aims at 80% of the limit. In run p5, 89 pins of long top nets
# passed the flow's repair and broke the 0.32 ns limit at SS in sign-off, on
# the extracted wires.
export SLEW_MARGIN           = 20

# Clock tree
# Timing repair waits for POST_CTS_TCL, which reads the constraints again once
# the tree stands, so that the port budgets count from its mean arrival.
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# A buffer at least every 60 um of tree wire. In run p5, upper tree nets of
# 110 to 190 um (half perimeter) drove leaf buffers with 0.38 ns of slew at TT.
export CTS_BUF_DISTANCE       = 60
export HOLD_SLACK_MARGIN      = 10
export TOP_SDC                = $(TOP_ROOT)/constraints/cpe_func.sdc

# Setup repair works on the worst tenth of the failing endpoints. Repair of
# every endpoint ran over ten minutes a stage here while the worst path, at a
# clock gate enable, stayed where it was.
export TNS_END_PERCENT = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_pre_grt.tcl
# The stage stops where a tile tree load lies on guides far longer than its
# direct distance from its buffer, as in run r1.
export POST_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_post_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_tile_obstructions.tcl
# Antenna repair runs after global and after detailed routing. ASAP7's LEF has
# no antenna rules, so both rounds find nothing to mend here.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_final_rc.tcl
TILE_GDS ?= $(TILE_ABSTRACT)/results/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
