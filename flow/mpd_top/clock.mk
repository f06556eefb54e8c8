# CLOCK TREE
# Strong buffers keep the tree shallow across the strip. The slices' clock
# pins are sinks whose insertion delay comes from the slice's Liberty, so the
# tree reaches them earlier than the top's own registers by that much.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_R

# REPAIR AFTER THE TREE
# The flow's own repair would run before the port budgets follow the tree, so
# it is skipped and post_cts.tcl repairs once the constraints are read again.
# Flat timing reads hold inside a slice a few ps worse than the slice's view
# does, hence the hold margin at the top too.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mpd_top_func.sdc
export TOP_FLOW_DIR = $(TOP_FLOW)
export HOLD_SLACK_MARGIN = 10
