# PLACED TIMING
# The slow corner alone, with the committed constraints, so the derates,
# uncertainty and port budgets are the sign-off ones.
set platform $::env(PLATFORM_DIR)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS)/$::env(STAGE).odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
