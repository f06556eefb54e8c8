# SCAN ENABLE TIMING
# Sign-off holds scan_en by case analysis in both modes, so the change of
# the enable between shift and capture is timed here, in the level's shift
# constraints with the case analysis taken off, at one corner a session.
# Settings come from the environment: ENABLE_LEVEL (mpd_slice, mpd_top or
# mpd_top_eco), ENABLE_CORNER (SS or FF), ENABLE_SLICE and ENABLE_TOP (the
# levels' sign-off folders, ENABLE_TOP for the top levels only) and
# ENABLE_REPORT. The top is timed flat with the slice's netlist and
# parasitics under each of its eight instances. The session fails on a
# missing file, on a clock without enable endpoints, on an untimed enable
# pin, on negative slack and, at the top, on a slice pin that gets the
# enable sooner than the slice's budget allows.
set platform $::env(PLATFORM_DIR)
set level $::env(ENABLE_LEVEL)
set corner $::env(ENABLE_CORNER)

# BUDGETS
# Input delay of scan_en in ps against each shift clock, from the register
# nearest its mean arrival (doc/integration.rst, section Test). The slice's
# minimum is what the top's enable tree must keep to every slice pin.
set budgets {
  mpd_slice {min 200 max 7000}
  mpd_top {min 0 max 2000}
}
set slice_min [dict get $budgets mpd_slice min]

set slice_netlist $::env(ENABLE_SLICE)/layout/final.v
set slice_spef $::env(ENABLE_SLICE)/parasitics/$corner.spef
if {$level eq "mpd_slice"} {
  set sdc constraints/mpd_slice_shift.sdc
  set files [list $slice_netlist $slice_spef $sdc]
} elseif {$level in {mpd_top mpd_top_eco}} {
  set sdc constraints/mpd_top_shift.sdc
  set top_netlist $::env(ENABLE_TOP)/layout/final.v
  set top_spef $::env(ENABLE_TOP)/parasitics/$corner.spef
  set files [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc]
} else {
  puts "SCAN ENABLE FAIL: unknown level $level"
  exit 1
}
foreach file $files {
  if {![file readable $file]} {
    puts "SCAN ENABLE FAIL: $file is missing"
    exit 1
  }
}
set budget [dict get $budgets [expr {$level eq "mpd_slice" ? "mpd_slice" : "mpd_top"}]]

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

# NETLISTS AND PARASITICS
read_verilog $slice_netlist
if {$level eq "mpd_slice"} {
  link_design $level
  read_spef $slice_spef
  set slices {}
} else {
  read_verilog $top_netlist
  link_design -hier mpd_top
  set slices [lsort -unique [lmap cell [get_cells u_slice*] {
    if {![regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> slice]} continue
    set slice
  }]]
  if {[llength $slices] != 8} {
    puts "SCAN ENABLE FAIL: [llength $slices] slice instances linked, not 8"
    exit 1
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# CONSTRAINTS
# The budgets count from the mean arrival of the propagated tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set enable [get_ports scan_en]
unset_case_analysis $enable

# Both clocks get their delay on the one port. Each clock's paths are then
# reported from that clock only, so the launch on one clock into the other
# clock's flops, which the shift SDC bounds as a crossing, stays out.
source /opt/signoff/sdc.tcl
set add {}
foreach clock {clk fe_clk} {
  set reference [at_mean_arrival $clock]
  set_input_delay {*}$reference -max [dict get $budget max] {*}$add $enable
  set_input_delay {*}$reference -min [dict get $budget min] -add_delay $enable
  set add -add_delay
}

# ENDPOINTS
# Every pin in the enable's fan-out that has a check, on a register or a
# clock gate, is given to the clock that captures it.
set sinks [get_fanout -from $enable -flat -endpoints_only]
set sink_names [lmap pin $sinks { get_full_name $pin }]

# SLACKS
set report [open $::env(ENABLE_REPORT) w]
set failed 0
set captured [dict create]
foreach clock {clk fe_clk} {
  set line [format "%s shift %s %s:" $level $corner $clock]
  set result [dict create max {} min {}]
  set pins {}
  foreach side {max min} {
    set paths [find_timing_paths -from [get_clocks $clock] -to $sinks -path_delay $side \
      -group_path_count [expr {[llength $sinks] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set count 0
    set negative 0
    foreach path $paths {
      if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if {$start ne "scan_en"} {
        puts $report "  $side path from $start to $end"
        set failed 1
        continue
      }
      dict set captured $end {}
      if {$side eq "max"} {
        lappend pins [get_property $path endpoint]
      }
      set slack [get_property $path slack]
      incr count
      if {$slack < 0} {
        incr negative
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $end]
      }
    }
    dict set result $side [list $count $negative {*}$worst]
  }
  lassign [dict get $result max] setup_count setup_negative setup setup_pin
  lassign [dict get $result min] hold_count hold_negative hold hold_pin
  if {!$setup_count || !$hold_count} {
    puts $report "$line no enable endpoints"
    set failed 1
    continue
  }
  if {$setup_count != $hold_count || $setup < 0 || $hold < 0} {
    set failed 1
  }
  puts $report [format "%s setup %.1f ps, hold %.1f ps, %d endpoints (%d for hold), %d and %d negative" $line \
    $setup $hold $setup_count $hold_count $setup_negative $hold_negative]
  puts $report "  worst setup at $setup_pin"
  puts $report "  worst hold at $hold_pin"
  set_cmd_units -time ns
  report_checks -from [get_clocks $clock] -to $pins -path_delay min_max -format full_clock_expanded -digits 3
  set_cmd_units -time ps
}
set untimed {}
foreach name $sink_names {
  if {![dict exists $captured $name]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  puts $report "[llength $untimed] of [llength $sink_names] enable pins captured by neither clock: [lrange $untimed 0 4]"
  set failed 1
}

# SLICE PINS
# The slice is signed off with the minimum above, so at the top the enable
# must reach each slice's pin no sooner than that after the port. The delay
# is the earliest arrival at the slice's first loads less the port's.
if {[llength $slices]} {
  set port_pin [sta::get_port_pin $enable]
  set start [tcl::mathfunc::min [get_property $port_pin arrival_min_rise] [get_property $port_pin arrival_min_fall]]
  foreach slice $slices {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $slice/scan_en]] {
      set name [get_full_name $pin]
      if {[string match $slice/* $name] && $name ne "$slice/scan_en"} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} {
      puts $report "  $slice: no loads on scan_en"
      set failed 1
      continue
    }
    set earliest ""
    foreach pin $loads {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_min_$edge]
        if {$earliest eq "" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
    }
    set delay [expr {$earliest - $start}]
    set verdict [expr {$delay >= $slice_min ? "kept" : "short"}]
    puts $report [format "%s shift %s %s/scan_en: min delay from the port %.1f ps, slice budget %d ps, %s" \
      $level $corner $slice $delay $slice_min $verdict]
    if {$delay < $slice_min} {
      set failed 1
    }
  }
}
close $report

set channel [open $::env(ENABLE_REPORT)]
puts -nonewline [read $channel]
close $channel
if {$failed} {
  puts "SCAN ENABLE FAIL: $level at $corner"
  exit 1
}
puts "SCAN ENABLE PASS: $level at $corner"
