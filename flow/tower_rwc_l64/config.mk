export DESIGN_NAME     = tower_rwc_l64
export DESIGN_NICKNAME = tower_rwc_l64
export PLATFORM        = asap7

# Both grades run the scripts of the common flow library.
FLOW_LIB = flow/common

# SOURCES AND CONSTRAINTS
export VERILOG_FILES  ?= $(sort $(wildcard rtl/*.sv)) rtl/l64/tower_rwc_l64.sv
export SDC_FILE       ?= constraints/flow.sdc

# ORFS drops SDC_FILE after synthesis, and the clock tree step reads the constraints again.
export BLOCK_SDC_FILE  = $(SDC_FILE)

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
# The fakeram views are typical only, so the same file serves both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# ORFS takes the ABC clock period from the text of the SDC, and the flow constraints only source
# the block's own file.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ABC's area script maps for delay here, and it pushes the SLVT share towards the 35% limit.
export ABC_AREA        = 0

# FLOORPLAN
# Core 2:1 tall, sized so that the cells (scan flops included) and macros fill 56% of it. The first
# floorplan measured 11,591 um2 of cells and 7,022 um2 of macros. The die is 76 x 1.728 um wide and
# 30 x 8.64 um tall, so that abutted instances see the same tracks.
export CORE_AREA       = 1.08 1.08 130.248 258.12
export DIE_AREA        = 0 0 131.328 259.2

export POST_FLOORPLAN_TCL = $(FLOW_LIB)/floorplan.tcl
export IO_CONSTRAINTS  = $(FLOW_LIB)/pins.tcl
export PDN_TCL         = $(FLOW_LIB)/pdn.tcl

# The lag array, code line and dump take 7,655 um2 and the north band's units 3,374 um2 with scan
# (tools/band_area.py). At 65% of the height outside the bank band, the south and north bands are
# at the same density, with the queues in the north band.
export SOUTH_BAND_SHARE = 0.65

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# PLACEMENT
export PLACE_DENSITY   = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/detail_place.tcl

# CLOCK TREE
# clock.tcl runs on both sides of clock_tree_synthesis. Timing repair waits for its second
# pass, which reads the constraints again against the built tree.
export PRE_CTS_TCL     = $(FLOW_LIB)/clock.tcl
export POST_CTS_TCL    = $(FLOW_LIB)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST    = BUFx12_ASAP7_75t_L
# Leaf clusters. clock.tcl passes them on, since its CTS_ARGS replace the step's own list. The tree is
# built for 54 ps of clock pin slew at TT on the routed block, a tenth under sign-off's 60. From one
# placement, with clock wires estimated from global routing at TT, clusters of 30 sinks within 60 um
# had a leaf pin at 75.5 ps (57.6 to 59.5 ps once routed, in earlier runs), 24 and 50 um 65.3 ps,
# 20 and 40 um 61.4 ps, 16 and 35 um 53.4 ps, and 20 and 30 um 42.7 ps, with the lowest clk mean
# (330.3 ps at SS against 335.8) and the fewest hold buffers (4,521 against 4,855) of the five
# (run cts-clusters).
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 30
# Hold is repaired with 15 ps to spare, the closure ECO's own margin between registers, so that
# the ECO repairs only what routing takes. Repaired here with 10 ps, a clean clone of 1f33eb8 read
# +3.4 ps at sign-off (run clone-1f33eb8), and the ECO of run release-1.1 found 4,565 endpoints
# under its 15 ps on the routed block and inserted 5,107 buffers (runs/17_release_1_1.rst).
# The abutted pair timed flat reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 15
# Each SRAM clock pin gets a leaf buffer of its own (flow/common/clock.tcl). Hung on a channel leaf
# of 20 registers, the 25 fF pin of bank2 took three clock pins to 55.4 ps at TT on the routed block,
# over the tree's 54 ps (run l64-first-pass).
export SRAM_OWN_LEAF   = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route.tcl
