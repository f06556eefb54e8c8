# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPARE FLOPS
# They stay free from here on: a chain link into a spare flop can need hold
# padding at its scan input, which the repair cannot add at a dont_touch
# instance (one such link missed hold by 6.3 ps at FF). The spare check
# confirms that they keep their size.

source $::env(TOP_FLOW_DIR)/clock_balance.tcl

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
