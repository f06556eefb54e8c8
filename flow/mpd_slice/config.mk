export DESIGN_NAME = mpd_slice
export DESIGN_NICKNAME = mpd_slice
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW := $(PROJECT_ROOT)/flow/mpd_slice
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/mpd_slice/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mpd_slice_func.sdc

# LIBRARIES
# RVT gives the flops and clock buffers. LVT and SLVT are there for repair only.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/outline.tcl
export MAX_ROUTING_LAYER = M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 0 fe_clk 1
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.62
# Timed global placement kept the 1,110 buffers of its trial repair (91 um2),
# which is more than the tree's repair adds without it.
export GPL_TIMING_DRIVEN = 0
export TNS_END_PERCENT = 100

# SPARE CELLS
# About 1% of the logic's area, at the centroids of 22 um tiles with at least
# 100 cells, more on 10 um tiles in the replay control, and wherever a cell
# would otherwise lie over 40 um from a cluster (doc/spares.rst).
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export SPARE_TILE = 22
export SPARE_REACH = 40
export SPARE_MIN_CELLS = 100
export SPARE_DENSE = {^u_replay\\?\.} 10 30

# LATER STAGES
# Kept in files of their own, so that a change there redoes only its stages.
include $(SLICE_FLOW)/clock.mk
include $(SLICE_FLOW)/route.mk

# RUN
export NUM_CORES = 6
export SKIP_REPORT_METRICS = 1
