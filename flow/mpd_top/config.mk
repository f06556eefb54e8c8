export DESIGN_NAME = mpd_top
export DESIGN_NICKNAME = mpd_top
export PLATFORM = asap7

TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/mpd_top/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mpd_top_func.sdc

# SLICE VIEWS
# The routed slice's views, one Liberty file a corner.
SLICE_LEF ?= $(PROJECT_ROOT)/build/mpd_slice/views/mpd_slice.lef
SLICE_LIB ?= $(PROJECT_ROOT)/build/mpd_slice/views/mpd_slice_slow.lib
SLICE_LIB_FAST ?= $(PROJECT_ROOT)/build/mpd_slice/views/mpd_slice_fast.lib
SLICE_GDS ?= $(PROJECT_ROOT)/build/mpd_slice/final.gds

# LIBRARIES
# Every stage repairs setup at the slow corner and hold at both.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/wire_rc.tcl

# FLOORPLAN
include $(TOP_FLOW)/floorplan.mk
export FLOORPLAN_PLAN = $(TOP_FLOW)/floorplan.tcl
export MAX_ROUTING_LAYER = M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = clk 16 fe_clk 17
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/post_place.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# SPARE CELLS
# About 2.5% of the logic's area: at the centroids of 50 um tiles with at
# least 150 cells, more on 10 um tiles in the configuration and status
# registers, the sequencer and the replay control, and wherever a cell would
# otherwise lie over 50 um from a cluster (doc/spares.rst).
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/spares.tcl
export SPARE_TILE = 50
export SPARE_REACH = 50
export SPARE_MIN_CELLS = 150
export SPARE_DENSE = {^u_config\\?\.} 10 25 {^u_detect\\?\.u_sequencer\\?\.} 10 25 \
  {^u_replay\\?\.(?!u_fifo|u_skid|g_relay)} 10 25

# LATER STAGES
# Kept in files of their own, so that a change there redoes only its stages.
include $(TOP_FLOW)/clock.mk
include $(TOP_FLOW)/route.mk

# RUN
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
