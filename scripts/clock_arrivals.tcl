# CLOCK ARRIVALS AT EACH LEVEL
# Insertion delay and skew of each clock over a level's registers, with the
# registers on port paths apart, from the level's final netlist and
# extracted parasitics in its sign-off folder, at one corner a session.
# Settings come from the environment: ARRIVAL_LEVEL (mpd_slice or mpd_top),
# ARRIVAL_CORNER (SS or FF), ARRIVAL_SLICE (the slice's sign-off folder),
# ARRIVAL_TOP (the top's, for mpd_top only) and ARRIVAL_REPORT. For the top
# the slices' netlists and parasitics are read under it, so that their
# registers count where they stand. The session fails on a missing file, on
# a clock without registers and on any register whose clock is not
# propagated to it. It judges no limit: the sign-off command's clock checks
# do that.
set platform $::env(PLATFORM_DIR)
set level $::env(ARRIVAL_LEVEL)
set corner $::env(ARRIVAL_CORNER)
set slice_netlist $::env(ARRIVAL_SLICE)/layout/final.v
set slice_spef $::env(ARRIVAL_SLICE)/parasitics/$corner.spef
set files [list $slice_netlist $slice_spef constraints/${level}_func.sdc]
if {$level eq "mpd_top"} {
  set top_netlist $::env(ARRIVAL_TOP)/layout/final.v
  set top_spef $::env(ARRIVAL_TOP)/parasitics/$corner.spef
  lappend files $top_netlist $top_spef
} elseif {$level ne "mpd_slice"} {
  puts "CLOCK ARRIVALS FAIL: unknown level $level"
  exit 1
}
foreach file $files {
  if {![file readable $file]} {
    puts "CLOCK ARRIVALS FAIL: $file is missing"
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

# NETLISTS AND PARASITICS
read_verilog $slice_netlist
if {$level eq "mpd_top"} {
  read_verilog $top_netlist
}
link_design -hier $level
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
if {$level eq "mpd_top"} {
  read_spef $top_spef
  set slices [lsort -unique [lmap cell [get_cells u_slice*] {
    if {![regexp {^(u_slice[0-9]+)/} [get_full_name $cell] -> slice]} continue
    set slice
  }]]
  if {[llength $slices] != 8} {
    puts "CLOCK ARRIVALS FAIL: [llength $slices] slice instances linked, not 8"
    exit 1
  }
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
} else {
  read_spef $slice_spef
}

# PORT REGISTERS
# A register launching to an output or capturing from a data input, found by
# tracing the ports' fan-in and fan-out to the first register.
set port_registers [dict create]
set data_inputs [get_ports -quiet [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk fe_clk}} continue
  set name
}]]
foreach cell [concat [get_fanin -flat -to [all_outputs] -startpoints_only -only_cells] \
                [get_fanout -flat -from $data_inputs -endpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] {}
}
proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

proc line {label values} {
  if {![llength $values]} {
    return [format "  %-20s %6d" $label 0]
  }
  lassign [summary $values] count low mean high
  format "  %-20s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]
}

# ARRIVALS
# Late rising arrival at each register's clock pin, in the kit's unit of
# ps, from the clock port. Clock gates and SRAMs are not registers here.
set report [open $::env(ARRIVAL_REPORT) w]
set failed 0
puts $report "$level at $corner, late rising clock arrival in ps"
foreach clock {clk fe_clk} {
  set groups [dict create "other registers" {} "port registers" {}]
  if {$level eq "mpd_top"} {
    dict set groups "slice registers" {}
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "fakeram*" [get_property $cell ref_name]]} continue
    if {[string match "ICG*" [get_property $cell ref_name]]} continue
    set instance [get_full_name $cell]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      puts $report "  $instance: no propagated arrival"
      set failed 1
      continue
    }
    if {$level eq "mpd_top" && [string match u_slice* $instance]} {
      dict lappend groups "slice registers" $arrival
    } elseif {[dict exists $port_registers $instance]} {
      dict lappend groups "port registers" $arrival
    } else {
      dict lappend groups "other registers" $arrival
    }
  }
  set own [concat [dict get $groups "other registers"] [dict get $groups "port registers"]]
  if {![llength $own]} {
    puts $report "  $clock: no registers"
    set failed 1
    continue
  }
  puts $report [format "%s %24s %8s %8s %8s %8s" $clock count min mean max spread]
  dict for {label values} $groups {
    puts $report [line $label $values]
  }
  lassign [summary $own] count low mean high
  set worst 0.0
  foreach value [dict get $groups "port registers"] {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  puts $report [format "  the level's own registers: insertion delay %.1f ps (mean), arrivals spread over %.1f ps" \
    $mean [expr {$high - $low}]]
  puts $report [format "  port registers from that mean: at most %.1f ps" $worst]
  if {$level eq "mpd_top"} {
    lassign [summary [dict get $groups "slice registers"]] count low high_mean high
    puts $report [format "  slice registers from that mean: %+.1f to %+.1f ps" [expr {$low - $mean}] [expr {$high - $mean}]]
  }
}
close $report

set channel [open $::env(ARRIVAL_REPORT)]
puts [read $channel]
close $channel
if {$failed} {
  puts "CLOCK ARRIVALS FAIL: $level at $corner"
  exit 1
}
puts "CLOCK ARRIVALS DONE: $level at $corner"
