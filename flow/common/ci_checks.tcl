# PLACEMENT GATE
# Fails on an unconstrained endpoint, an illegal macro or a supply net that is
# not in one piece. The make recipe also fails on any warning that reading the
# constraints gives, between the two markers below.
set platform $::env(PLATFORM_DIR)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(RESULTS)/$::env(STAGE).odb
puts "CONSTRAINTS BEGIN"
read_sdc $::env(SDC)
puts "CONSTRAINTS END"

# CONSTRAINTS
set report $::env(OUT).check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  error "check_setup found gaps in the constraints, listed in $report"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  error "no macro found"
}

# SUPPLIES
# Before detailed placement the cells are off their rows, so only the grid
# itself is checked then.
set grid_args {}
if {[string match {*place_gp*} $::env(STAGE)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_args -error_file $::env(OUT).$net.grid.rpt
}
puts "Placement gate: constraints complete, [llength $macros] macros legal, supplies connected"
