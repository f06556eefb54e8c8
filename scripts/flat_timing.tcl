# FLAT TIMING ACROSS THE HIERARCHY
# The top and every slice copy are timed as one netlist, each level with its
# own final netlist and extracted parasitics, one mode and corner a session
# as sign-off times each level alone. Settings come from the environment:
# FLAT_MODE (func or shift), FLAT_CORNER (SS or FF), FLAT_TOP and
# FLAT_SLICE (a level's sign-off folder, holding layout/final.v and
# parasitics/CORNER.spef), FLAT_REPORT. The session fails on a missing file
# or on any negative setup or hold slack.
set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP)/layout/final.v
set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set slice_netlist $::env(FLAT_SLICE)/layout/final.v
set slice_spef $::env(FLAT_SLICE)/parasitics/$corner.spef
set sdc constraints/mpd_top_$mode.sdc
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc] {
  if {![file readable $file]} {
    puts "FLAT TIMING FAIL: $file is missing"
    exit 1
  }
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLISTS
# The slice's netlist defines the module that the top instantiates, so no
# view of the slice is read and its cells are timed where they stand.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier mpd_top
set slices [lsort -unique [lmap cell [get_cells u_slice*] {
  if {![regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> slice]} continue
  set slice
}]]
if {[llength $slices] != 8} {
  puts "FLAT TIMING FAIL: [llength $slices] slice instances linked, not 8"
  exit 1
}

# CONSTRAINTS AND PARASITICS
# The SRAM inside each slice has a typical view only, so it gets the slice's
# own 10% derates, which the top's constraints do not set.
proc read_constraints {sdc} {
  read_sdc $sdc
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
  set_propagated_clock [all_clocks]
}

read_constraints $sdc
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
# Port budgets count from the mean arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_constraints $sdc

# REPORTS
set report [open $::env(FLAT_REPORT) w]
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set total_setup [sta::total_negative_slack_cmd max]
puts $report [format "mode %s corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [expr {$worst_setup * 1e12}] [expr {$total_setup * 1e12}] [expr {$worst_hold * 1e12}]]
close $report

# REFERENCE PINS
# The port budgets count from the register nearest the mean arrival of the
# whole flat netlist, the slices' registers included, which can lie away
# from the mean of the top's own registers that its sign-off uses.
foreach {clock budget} [list clk $core fe_clk $front_end] {
  set at [lsearch -exact $budget -reference_pin]
  if {$at < 0} {
    puts "FLAT TIMING FAIL: no reference pin for $clock"
    exit 1
  }
  puts "reference pin of $clock: [get_full_name [lindex $budget [expr {$at + 1}]]]"
}
puts "WORST HOLD PATH"
report_checks -path_delay min -format full_clock_expanded -digits 2

set boundary [get_pins -quiet [lmap slice $slices { string cat $slice "/*" }]]
puts "WORST SETUP PATHS ACROSS THE SLICE BOUNDARY"
report_checks -path_delay max -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1
puts "WORST HOLD PATHS ACROSS THE SLICE BOUNDARY"
report_checks -path_delay min -through $boundary -group_path_count 5 -format full_clock_expanded -digits 1
puts "WORST PATHS"
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators

set channel [open $::env(FLAT_REPORT)]
puts [read $channel]
close $channel
if {$worst_setup < 0 || $worst_hold < 0} {
  puts "FLAT TIMING FAIL: negative slack in $mode at $corner"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner"
