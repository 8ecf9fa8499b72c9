export PLATFORM        = asap7
export DESIGN_NAME     = bosten_mf
export DESIGN_NICKNAME = bosten_mf

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export BLOCK_DIR := $(PROJECT_DIR)/flow/bosten_mf
export FLOW_LIB  := $(PROJECT_DIR)/flow/lib
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/mf_partition/views

# SYNTHESIS
# The partitions come in as their abstract and timing views.
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(PROJECT_DIR)/constraints/bosten_mf/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The abstract comes without its M6 obstruction, which floorplan.tcl puts back as the top's own, since the
# global router would take all of M7 over it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(WORK_HOME)/route_views/mf_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_VIEWS)/mf_partition_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64

# The partition's boundary figures at FF, for the clock stage
export PARTITION_BOUNDARY = $(PARTITION_VIEWS)/mf_partition_fast.boundary

# TIMING CORNERS
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(PARTITION_VIEWS)/mf_partition_fast.lib

# The SDC leaves scan_en free in the flow, so that shift paths are repaired too.
export FLOW_SCAN_ENABLE_FREE = 1

# FLOORPLAN
# The band holds the top's cells at BAND_UTILIZATION, the partitions stand in a 2 x 2 grid above it.
export BAND_UTILIZATION  = 50
export TOP_STRAP_PITCH   = 10.8
export TOP_CHANNEL       = 12
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/setup.tcl
export FOOTPRINT_TCL     = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL           = $(BLOCK_DIR)/pdn.tcl
export FASTROUTE_TCL     = $(BLOCK_DIR)/fastroute.tcl

# The partitions' M6 supply straps alternate VDD and VSS at this pitch, VDD first, from this height above
# the partition's south edge.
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
export PLACE_DENSITY     = 0.60

# Each pin of the north pair that a net from the band reaches gets a buffer at the band's north edge and one
# in the row channel below the pin (north_buffers.tcl). A driver for about 110 um of wire, and a receiver.
export NORTH_DRIVER_CELL   = BUFx8_ASAP7_75t_R
export NORTH_RECEIVER_CELL = BUFx2_ASAP7_75t_R

# Nets from the band to the north pair run 110 um and more, and were over the slew limit after routing
# though repaired at global route. Slew and load are repaired with 20% to spare.
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE, ROUTING AND FINISH
include $(BLOCK_DIR)/backend.mk
