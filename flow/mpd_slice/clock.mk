# CLOCK TREE
# Strong buffers keep the tree shallow, and clock wires are estimated on M5.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/wire_rc.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R
export PRE_CTS_TCL = $(COMMON_FLOW)/sram_clock_detach.tcl

# REPAIR AFTER THE TREE
# The flow's own repair would run before the port budgets follow the tree, so
# it is skipped and post_cts.tcl repairs once the constraints are read again.
# The SRAMs ask for 50 ps of hold on every input, and flat timing reads hold
# inside a block a few ps worse than alone, hence the hold margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mpd_slice_func.sdc
export HOLD_SLACK_MARGIN = 15
