# HOLD SLACK BY ENDPOINT AT FF
# GAP_SOURCE=estimate reads the database of global route, routes it again
# and times it on the estimate that the repair there uses. GAP_SOURCE=spef
# reads the final database with sign-off's FF parasitics. Every endpoint
# with less than 40 ps of hold is written to GAP_OUT with its slack in ps.
set platform $::env(PLATFORM_DIR)
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_FF_nldm_211120.lib.gz INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
                   OA_${vt}VT_FF_nldm_211120.lib.gz SEQ_${vt}VT_FF_nldm_220123.lib \
                   SIMPLE_${vt}VT_FF_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(GAP_DB)
source flow/common/wire_rc.tcl

set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
set_propagated_clock [all_clocks]
if {$::env(GAP_SOURCE) eq "estimate"} {
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  read_spef $::env(GAP_SPEF)
}

set paths [find_timing_paths -path_delay min -slack_max 40 -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "HOLD GAP FAIL: no endpoint under 40 ps"
  exit 1
}
set channel [open $::env(GAP_OUT) w]
foreach path $paths {
  puts $channel "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
close $channel
puts "HOLD GAP: [llength $paths] endpoints written to $::env(GAP_OUT)"
