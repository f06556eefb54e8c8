# STAGE TIMING
# One corner a session (TIMING_CORNER, SS by default) with the committed
# constraints, so the derates, uncertainty and port budgets are the sign-off
# ones. Behind the tree the clocks are propagated and the port budgets count
# from the registers' mean arrival. Routed stages are extracted.
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
# The kit's folder holds a second SIMPLE_RVT_FF file of another date, so
# the files are named one by one.
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS)/$::env(STAGE).odb

# Behind the tree the constraints are read twice: first with ideal clocks,
# so that the clock nets are known when the wires are priced, then again so
# that the port budgets count from the mean arrival with those wires. A load
# set after the parasitics is timed wrongly, so they are made again then.
proc stage_parasitics {stage} {
  if {$stage >= 5 && ![string match 5_1_* $::env(STAGE)]} {
    # Extraction reaches the timer only through a SPEF file.
    set spef $::env(RESULTS)/$::env(STAGE).timing.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } elseif {$stage >= 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

set stage [lindex [split $::env(STAGE) _] 0]
read_sdc $::env(SDC)
source flow/common/wire_rc.tcl
if {[string match 5_1_* $::env(STAGE)]} {
  global_route
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
  stage_parasitics $stage
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
stage_parasitics $stage

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area
