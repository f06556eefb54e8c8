# STAGE TIMING
# One corner a session (TIMING_CORNER, SS by default) with the committed
# constraints, so the derates, uncertainty and port budgets are the sign-off
# ones. Behind the tree the clocks are propagated and the port budgets count
# from the registers' mean arrival. Routed stages are extracted.
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS)/$::env(STAGE).odb

# The constraints are read twice behind the tree: first with ideal clocks, so
# that the clock nets are known when the wires are estimated, then again so
# that the port budgets count from the mean arrival with those wires.
set stage [lindex [split $::env(STAGE) _] 0]
read_sdc $::env(SDC)
source flow/common/wire_rc.tcl
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 5 && ![string match 5_1_* $::env(STAGE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage >= 5} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
