export PLATFORM        = asap7
export DESIGN_NAME     = mf_partition
export DESIGN_NICKNAME = mf_partition

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/mf_partition
export FLOW_LIB  := $(PROJECT_DIR)/flow/lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_DIR)/constraints/mf_partition/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# TIMING CORNERS
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The SDC leaves scan_en free in the flow, so that shift paths are repaired too.
export FLOW_SCAN_ENABLE_FREE = 1

# FLOORPLAN
export CORE_UTILIZATION  = 53
export TOP_STRAP_PITCH   = 10.8
export TOP_CHANNEL       = 12
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export FOOTPRINT_TCL     = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(BLOCK_DIR)/pdn.tcl

# The outline that releases 1.1 and 1.2 signed off, which the top and the die-area goals were made against
export PARTITION_DIE_AREA  = 0 0 89.748 96.000
export PARTITION_CORE_AREA = 1.080 1.080 88.668 94.770

# Supply straps on M6 alternate VDD and VSS at this pitch, VDD first, from this height above the die's south edge.
export SUPPLY_STRAP_PITCH = 5.4
export SUPPLY_STRAP_START = 2.7

# SCAN
export SYNCHRONIZER_MODULES  = mf_sync mf_reset_sync
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synchronizers.tcl
export SCAN_CHAIN_CLOCKS     = clk clk clk ring_clk
export ASYNC_INPUTS          = rst_n ring_rst_n
export POST_FLOORPLAN_TCL    = $(FLOW_LIB)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl

# SPARE CELLS
# Islands of spare cells, made after global placement by flow/lib/spares.tcl from this plan
export SPARE_PLAN = $(BLOCK_DIR)/spares.csv

# PLACEMENT
export PLACE_DENSITY     = 0.65
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# CLOCK TREE, ROUTING AND FINISH
include $(BLOCK_DIR)/backend.mk
