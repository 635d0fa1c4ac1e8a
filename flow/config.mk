# pyr_top in IHP SG13G2, ORFS design settings by stage

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR    := $(PROJECT_DIR)/flow
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM        := RM_IHPSG13_2P_512x32_c2_bm_bist

export DESIGN_NAME     = pyr_top
export DESIGN_NICKNAME = pyr_top
export PLATFORM        = ihp-sg13g2

# Design
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE       = $(FLOW_DIR)/constraints/pyr_top_func.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# The flow leaves scan_en and scan_mode free, so that shift paths are timed in the functional session
export PYR_TEST_FREE = 1

# SRAM views at every corner
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS              = slow fast

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
# Unpacked arrays stay flops. Some are written on per-entry gated clocks, which no yosys memory can map.
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export VERILOG_TOP_PARAMS    ?= LANES 2

# Floorplan
# The core was sized at RTL freeze (7708444) from 1,782,108 um2 of cells and SRAMs at 52% and 1.6:1, and the
# outline is held there since, so that later RTL changes leave the die of the specification's limits.
export OUTLINE_CORE        = 2341.92 1466.64
export OUTLINE_UTILIZATION = 52
export CORE_MARGIN         = 4
export MAKE_TRACKS         = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/scripts/fastroute.tcl
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/keepouts.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/pdn_done.tcl
export PIN_ORDER_FILE      = $(RESULTS_DIR)/pin_order.csv
export SUPPLY_PIN_FILE     = $(RESULTS_DIR)/supply_pins.csv
export SPARE_MAP_FILE      = $(RESULTS_DIR)/spare_map.csv

# Macro stacks and keep-outs (um)
export SRAM_MASTER        = $(SRAM)
export SRAM_GROUP_A       = *u_sram_a* *group_a*
export SRAM_GROUP_B       = *u_sram_b* *group_b*
export SRAM_CHANNEL       = 80
export SRAM_PAIR_GAP      = 20
export EDGE_COLUMN        = 40
export SRAM_HALO_X        = 5
export SRAM_HALO_Y        = 8
export FEEDTHROUGH_CORRIDOR = 80
export SPARE_PITCH        = 120
# 100 um less the 5.7 um by which the spare script's 8 um sample lattice can miss the worst point
export SPARE_REACH        = 94

# Scan chains in scan_in order, one clock each
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab pclk

# Placement
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_done.tcl
export SCAN_CHAIN_FILE       = $(RESULTS_DIR)/scan_chains.csv
export PRE_RESIZE_TCL        = $(FLOW_DIR)/scripts/resize_start.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supplies.tcl
# Design repair here and after global routing leaves 30% of every slew and capacitance limit free, because
# routed wires come out longer and antenna diodes add load: at no margin, sign-off found 84 pins over the
# slew limit (4.8 ns on the spare flops' scan enable) and 52 over 300 fF. At 50% the added buffers left 19
# overflowed edges in global routing, in the channel mouths of stack A and the west column.
export SLEW_MARGIN           = 30
export CAP_MARGIN            = 30

# Clock
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The builder keeps its buffers off the SRAMs by default and then strings 600 to 1,000 um wires from the central
# region into the channels and edge columns. Placed over the SRAMs, they are legalized into the nearest channel
# instead. CTS_ARGS replaces the two settings above, so they are repeated here.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets -no_obstruction_aware
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
# Margins for the extracted parasitics of sign-off, which missed hold at the fast corner by 70 ps on a
# feedthrough scan path at 0.03 ns. Hold buffers crowd the edge columns, so the hold margin stays small.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.1
export TNS_END_PERCENT        = 100

# Routing
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
# Antenna diodes beside every SRAM input and every gate that an SRAM output drives, then the routing resources
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/sram_diodes.tcl
# The last few overflowed edges in the channel mouths took more than the stock 30 rip-up iterations
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# Clock loads and nets that the last incremental routes left over their limits are mended before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
# Decap cells break the kit's M1.b rule, so rows are filled with plain filler cells only. They go in after the
# antenna repair that follows detailed routing, because the diode legalizer allows no filler.
export FILL_CELLS           = sg13g2_fill_2 sg13g2_fill_1

# Final
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_parasitics.tcl
