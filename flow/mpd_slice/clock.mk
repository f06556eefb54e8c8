# CLOCK TREE
# Strong buffers keep the tree shallow, and clock wires are estimated on M5.
# A leaf drives about 18 registers, for which BUFx10 is enough.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/wire_rc.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_R \
  -sink_clustering_buffer BUFx10_ASAP7_75t_R
export PRE_CTS_TCL = $(COMMON_FLOW)/sram_clock_detach.tcl

# Each SRAM bank's own clock buffer is driven from the net two levels above
# the nearest register leaf. Its long wire and the buffer then take about the
# time of the two buffer levels that the registers see, so the bank is
# clocked with the registers that write it.
export SRAM_CLOCK_LEVELS = 2

# REPAIR AFTER THE TREE
# The flow's own repair would run before the port budgets follow the tree, so
# it is skipped and post_cts.tcl repairs once the constraints are read again.
# The hold margin is the sign-off goal of 5 ps plus the largest loss of hold
# seen from the estimate at global route to sign-off's extraction at FF,
# 5.7 ps among the endpoints within 20 ps (make slice-hold-gap).
export SKIP_CTS_REPAIR_TIMING = 1
# Setup repair sizes, swaps pins and thresholds and removes buffers, but adds
# none: with buffering, the estimate after the tree (132 ps short) drew 671
# buffers and 28 um2 more than this, which the spares' area leaves no room for.
export SETUP_MOVE_SEQUENCE = size,unbuffer,swap,vt_swap
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mpd_slice_func.sdc
export HOLD_SLACK_MARGIN = 11
