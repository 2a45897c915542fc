# ============================================================================
# config.mk : ORFS settings of the engine top level
# ============================================================================

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export COMMON_DIR       = $(PROJECT_DIR)/flow/common
export ENGINE_DIR       = $(PROJECT_DIR)/flow/bfp_engine

export PLATFORM         = asap7
export DESIGN_NAME      = bfp_engine
export DESIGN_NICKNAME  = bfp_engine

# ----------------------------------------------------------------------------
# Sources, views and constraints
# ----------------------------------------------------------------------------

# bfp_tile is a black box from the abstract's Liberty, so its RTL stays out.
# The clock-gate wrapper's latch model gives way to one ICG cell.
export RTL_PACKAGE      ?= $(PROJECT_DIR)/rtl/bfp_pkg.sv
export RTL_FILES         = $(filter-out %/bfp_pkg.sv %/bfp_clock_gate.sv %/bfp_tile.sv %/bfp_tile_%.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES     = $(RTL_PACKAGE) $(RTL_FILES) $(COMMON_DIR)/bfp_clock_gate_icg.v
export SYNTH_BLACKBOXES  = bfp_tile
export SDC_FILE         ?= $(PROJECT_DIR)/flow/constraints/bfp_engine.sdc

# Tile abstract, from the tile flow
export TILE_LEF         ?= $(PROJECT_DIR)/build/tile/base/abstract/bfp_tile.lef
export TILE_SLOW_LIB    ?= $(PROJECT_DIR)/build/tile/base/abstract/bfp_tile_ss.lib
export TILE_FAST_LIB    ?= $(patsubst %_ss.lib,%_ff.lib,$(TILE_SLOW_LIB))
export TILE_GDS         ?= $(PROJECT_DIR)/build/orfs/results/asap7/bfp_tile/base/6_final.gds

# The SRAMs have a typical view only, which stands in both corner lists.
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS  = $(TILE_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS  = $(TILE_SLOW_LIB) $(SRAM_LIBS)

# The tile's layout goes into the engine's GDS. The kit's SRAMs are
# abstracts without a layout, and stay empty cells in it.
export ADDITIONAL_GDS   = $(TILE_GDS)
export GDS_ALLOW_EMPTY  = fakeram.*

export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIBS)

# The SDC sets its period by variable, which the stock period lookup can't read.
export ABC_CLOCK_PERIOD_IN_PS = 938

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_SCRIPT            = $(COMMON_DIR)/synth.tcl
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS    = 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# die.tcl sets DIE_AREA and CORE_AREA from the tile abstract's size, and
# pins.tcl places every port, so the stock pin placer stands aside.
export PRE_FLOORPLAN_TCL    = $(ENGINE_DIR)/die.tcl
export FOOTPRINT_TCL        = $(ENGINE_DIR)/pins.tcl

export MACRO_PLACEMENT_TCL  = $(ENGINE_DIR)/macros.tcl
export TAPCELL_TCL          = $(ENGINE_DIR)/rows.tcl
export PDN_TCL              = $(ENGINE_DIR)/pdn.tcl
export POST_PDN_TCL         = $(ENGINE_DIR)/post_pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
# Clock nets route on M4 to M7. With M6 and M7 alone, the layers that the
# tree stage's estimate uses, global route had not cleared its overflow
# after 29 congestion iterations (80 minutes); the tiles' long clock wires
# keep their own drivers and double-width rule instead (post_cts.tcl).
export MIN_CLK_ROUTING_LAYER = M4

# Detailed routing ends after six iterations. In engine-drt-1 the count
# fell to 49 by the sixth and then held at 46 to 49 through four more
# iterations of 8 minutes each; 36 of those are M5 rect-only marks on the
# tiles' double-width clock wires, which the router does not clear.
export DETAILED_ROUTE_END_ITERATION = 6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL        = $(COMMON_DIR)/global_place.tcl
export SCAN_ORDER                   = gate
export SCAN_CHAINS                  = 4:clk 5:clk 6:clk 7:hclk
export POST_DETAIL_PLACE_TCL        = $(COMMON_DIR)/supply_connect.tcl
export SCAN_ENABLE_PORT             = scan_en
export SCAN_TIE_CELL                = $(TIELO_CELL_AND_PORT)
export PLACE_DENSITY                = 0.50
export TNS_END_PERCENT              = 100

# Repair puts buffers for the far tiles' pins over the tiles, where there
# are no rows. The legalizer may move them as far as the spine's edge.
export DETAIL_PLACEMENT_ARGS = -max_displacement {150 60}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The SRAMs' clock pins are held off the tree builder's macro tree and hung
# on the register tree after it (pre_cts.tcl, post_cts.tcl). The tiles stay
# on the builder's macro tree, which allows for their insertion delay from
# their Liberty. The constraints are read again on the built tree before
# the stage's only timing repair.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
export PRE_CTS_TCL            = $(ENGINE_DIR)/pre_cts.tcl
# Leaf clusters of at most 16 registers within 25 um: the result path's
# gated leaves spread 24 registers wide and gave 110 ps of clock slew at TT
# (engine-route-1, limit 60 ps).
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 16 \
                                -sink_clustering_max_diameter 25 -repair_clock_nets -no_insertion_delay
export TILE_CLOCK_LATENCY    ?= $(shell cat $(patsubst %.lib,%.latency,$(TILE_SLOW_LIB)) 2>/dev/null)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ENGINE_DIR)/post_cts.tcl
export POST_CTS_SDC           = $(PROJECT_DIR)/flow/constraints/bfp_engine.sdc

# The SRAMs' clock comes 60 ps before the registers' (50 ps of hold at
# their inputs and 10 ps of margin). Hold repair may add as many buffers
# as there are instances, so that the stage always ends and its misses can
# be read.
export SRAM_CLOCK_ADVANCE     = 60
export POST_CTS_REPAIR_ARGS   = -max_buffer_percent 100

# Slew and capacitance repair aims 20% and 10% under the limits, since
# placement and global-route wires came out longer once routed: 410 pins
# missed the 320 ps slew limit at SS in engine-route-1.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10

# The mend rounds repair setup at the tiles' edges with this much more
# margin (eco.tcl, tile_edge_margin): the tile's view was 43 to 45 ps
# optimistic against flat timing of engine-eco-12 on inputs behind a slow
# edge, and u_tile_7's clock, routed again straight, takes about 20 ps more
# from its inputs there (the tile's first clock buffer took 55.7 ps behind
# the slow edge, and 35.9 ps in u_tile_3 behind a straight wire).
export TILE_EDGE_MARGIN      ?= 55

# The trade session steps the paths of engine outputs fed from a tile
# output to this much more than its setup margin (eco.tcl,
# step_port_thresholds): flat timing of engine-release read scan_out[0],
# behind u_tile_7's scan_out_buffer_0, 68.3 ps worse than the engine's view
# (-1.6 against +66.7 ps at SS).
export TILE_PORT_MARGIN      ?= 70

# ----------------------------------------------------------------------------
# Routing and reports
# ----------------------------------------------------------------------------

# After global route the clock gates are trimmed against the registers'
# mean (clock_trim.tcl), timing is repaired again, and tile outputs that
# still fail get planned relays (tile_outputs.tcl). A delay buffer in front
# of a gate is taken as CLOCK_DELAY_STEP ps, and leaf nets are split above
# CLOCK_LEAF_SLEW ps of clock slew at the slow corner (60 ps at TT).
export POST_GLOBAL_ROUTE_TCL  = $(ENGINE_DIR)/post_grt.tcl
# The stock repair after global route is left to post_grt.tcl's repair on
# the trimmed clock. With the transition limit on the tiles' pins, the
# stock slew repair inserted its buffers one incremental route at a time
# and had reached 12,000 of 27,000 nets after 26 minutes (engine-grt-7).
export SKIP_INCREMENTAL_REPAIR = 1
export CLOCK_DELAY_STEP       = 20
export CLOCK_LEAF_SLEW        = 50

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021); final_rc.tcl gives them the extraction rules'.
export PRE_FINAL_REPORT_TCL   = $(ENGINE_DIR)/final_rc.tcl
export SKIP_REPORT_METRICS    = 1
