export DESIGN_NAME     = tower_rwc_pair
export DESIGN_NICKNAME = tower_rwc_pair
export PLATFORM        = asap7

# Both grades' pairs run the scripts of the pair flow library.
PAIR_LIB = flow/pair
export BLOCK_DESIGN = tower_rwc

# SOURCES AND CONSTRAINTS
export VERILOG_FILES  ?= rtl/pair/tower_rwc_pair.sv
export SDC_FILE       ?= constraints/tower_rwc_pair_flow.sdc

# BLOCK VIEWS
# The block enters as its hand-off views. Another set can stand in for them while the block is
# not routed (make pair-route PAIR_VIEWS=...).
PAIR_VIEWS            ?= build/tower_rwc/views
export BLOCK_LEF       = $(PAIR_VIEWS)/tower_rwc.lef
export ADDITIONAL_LEFS = $(BLOCK_LEF)
export ADDITIONAL_GDS  = $(PAIR_VIEWS)/tower_rwc.gds
export ADDITIONAL_LIBS = $(PAIR_VIEWS)/tower_rwc_ss.lib

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PAIR_VIEWS)/tower_rwc_ss.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PAIR_VIEWS)/tower_rwc_ff.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT    = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# FLOORPLAN
# The two instances abut in a row between two bands of 32 rows for the result, AXI4-Lite, clock,
# reset and scan buffers, and between two strips of 32 sites for the stream buffers. The band height
# is a multiple of the rows and of the M4 to M8 track pitches, and the strip width a multiple of the
# site and of the M1 to M7 vertical pitches (1.728 um), so that the pins of both instances stay on
# the tracks of the pair. The die follows the block abstract.
BLOCK_SIZE            := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(BLOCK_LEF) 2>/dev/null)
BAND_HEIGHT            = 8.64
STRIP_WIDTH            = 1.728
PAIR_WIDTH            := $(shell echo $(BLOCK_SIZE) | awk '{ printf "%.3f", 2 * $$1 + 2 * $(STRIP_WIDTH) }')
PAIR_HEIGHT           := $(shell echo $(BLOCK_SIZE) | awk '{ printf "%.3f", $$2 + 2 * $(BAND_HEIGHT) }')
export BAND_HEIGHT
export STRIP_WIDTH
export DIE_AREA        = 0 0 $(PAIR_WIDTH) $(PAIR_HEIGHT)

# The rows stop two rows short of the south and north edges, so that the rails and the band
# straps keep clear of the M5 port pins there.
CORE_TOP              := $(shell echo $(PAIR_HEIGHT) | awk '{ printf "%.3f", $$1 - 0.54 }')
export CORE_AREA       = 0 0.54 $(PAIR_WIDTH) $(CORE_TOP)

export POST_FLOORPLAN_TCL = $(PAIR_LIB)/floorplan.tcl
export IO_CONSTRAINTS  = $(PAIR_LIB)/pins.tcl
export PDN_TCL         = $(PAIR_LIB)/pdn.tcl
export POST_PDN_TCL    = $(PAIR_LIB)/pdn_unblock.tcl

# Rows and band straps end two rows short of the instances, clear of their M5 pins. Strip rows
# run up to the instances' west and east edges.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0 0

# PLACEMENT
# Only port buffers are placed, and the timing-driven placer would remove them first.
export PLACE_DENSITY   = 0.30
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PAIR_LIB)/port_buffers.tcl

# CLOCK TREE
# The pair has no register that at_mean_arrival could measure, so its port budgets count from the
# clock ports, while the instance registers are clocked later by the block's own insertion delay.
# Input hold and output setup therefore read that much worse than in flat timing. Repair would add
# hold buffers and upsize output paths for misses that the flat pair does not have, so timing
# repair is left out.
export PRE_CTS_TCL     = $(PAIR_LIB)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_INCREMENTAL_REPAIR = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(PAIR_LIB)/seam_wires.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = $(PAIR_LIB)/layer_rc.tcl
