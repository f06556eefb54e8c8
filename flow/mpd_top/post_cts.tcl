# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPARE FLOPS
# They were free for the tree builder; no repair may touch them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source $::env(TOP_FLOW_DIR)/clock_balance.tcl

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
