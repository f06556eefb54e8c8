# WORST SLACK OF EACH TOP PORT IN FLAT TIMING
# The top and its eight slices are read as one hierarchy, each level with its
# own final netlist and sign-off parasitics. Every port delay is then set again
# from the top's sign-off table of the same mode and corner (PORTS_SIGNOFF, its
# sta.tsv), with the value, clock and reference pin that sign-off used, so that
# a port's budget is the same as in sign-off and only the paths inside the
# slices are timed differently. Settings come from the environment:
# FLAT_MODE, FLAT_CORNER, FLAT_TOP, FLAT_SLICE, PORTS_SIGNOFF and PORTS_OUT,
# which receives one row a port and side: max|min, port, worst slack in ps
# (or none). The session fails on a missing file, a port delay row that it
# does not understand, a port with delays of two clocks, or a reference pin
# that the flat netlist lacks.
set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP)/layout/final.v
set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set slice_netlist $::env(FLAT_SLICE)/layout/final.v
set slice_spef $::env(FLAT_SLICE)/parasitics/$corner.spef
set table $::env(PORTS_SIGNOFF)
set step [file dirname $table]/sta.tcl
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mpd_top_$mode.sdc"}]
foreach file [list $top_netlist $top_spef $slice_netlist $slice_spef $sdc $table $step] {
  if {![file readable $file]} {
    puts "FLAT PORTS FAIL: $file is missing"
    exit 1
  }
}

# OpenROAD's hierarchical link leaves every net that crosses a slice pin
# without wire (report_net gave 0 fF on u_slice3/scan_out[1] and on
# u_slice3/fe_clk), while OpenSTA joins the two levels' parts at the pin, so
# the session must run in OpenSTA.
if {[info commands ord::get_db_block] ne ""} {
  puts "FLAT PORTS FAIL: run in sta, which keeps the parasitics of nets across the slice pins"
  exit 1
}

# SIGN-OFF'S LIBERTY
# The top's timing step names the files, among them sign-off's corrected
# sequential files, with which a clock gate held in shift passes the clock.
# The slice view that it lists is left out, since the slices are read whole.
set channel [open $step]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> quoted]} {
  puts "FLAT PORTS FAIL: $step names no Liberty files"
  exit 1
}
set views 0
foreach path [regexp -all -inline {"[^"]*"} $quoted] {
  set path [string trim $path \"]
  if {[regexp {/build/signoff/[^/]+/(liberty/.*)$} $path -> below]} {
    set path $::env(FLAT_TOP)/$below
  } elseif {[regexp {/views/[^/]+\.lib$} $path]} {
    incr views
    continue
  }
  if {![file readable $path]} {
    puts "FLAT PORTS FAIL: $path is missing"
    exit 1
  }
  read_liberty $path
}
if {$views != 1} {
  puts "FLAT PORTS FAIL: $step lists $views slice views in place of one"
  exit 1
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design mpd_top
set slices [lsort -unique [lmap cell [get_cells u_slice*] {
  if {![regexp {^(u_slice[0-9]+)} [get_full_name $cell] -> slice]} continue
  set slice
}]]
if {[llength $slices] != 8} {
  puts "FLAT PORTS FAIL: [llength $slices] slice instances linked, not 8"
  exit 1
}

proc read_constraints {sdc} {
  read_sdc $sdc
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}
read_constraints $sdc
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
set ::clock_tree_built 1
read_constraints $sdc

# SIGN-OFF'S PORT BUDGETS
# Rows: sdc, set_input_delay or set_output_delay, value in ns, -clock,
# clocks:NAME, -min or -max, -add_delay, -reference_pin, pins:PIN, ports:PORT.
set channel [open $table]
set budgets 0
array set port_clock {}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "sdc"} continue
  set command [lindex $fields 1]
  if {$command ni {set_input_delay set_output_delay}} continue
  if {[llength $fields] != 10 || [lindex $fields 3] ne "-clock" || [lindex $fields 6] ne "-add_delay"
      || [lindex $fields 7] ne "-reference_pin" || [lindex $fields 5] ni {-min -max}
      || ![regexp {^clocks:(\S+)$} [lindex $fields 4] -> clock]
      || ![regexp {^pins:(.+)$} [lindex $fields 8] -> pin]
      || ![regexp {^ports:(.+)$} [lindex $fields 9] -> port]
      || ![string is double -strict [lindex $fields 2]]} {
    puts "FLAT PORTS FAIL: $table: port delay row not understood: $line"
    exit 1
  }
  if {[info exists port_clock($port)] && $port_clock($port) ne $clock} {
    puts "FLAT PORTS FAIL: $port has delays of $port_clock($port) and $clock"
    exit 1
  }
  set port_clock($port) $clock
  set pins [get_pins -quiet [list $pin]]
  if {[llength $pins] != 1} {
    puts "FLAT PORTS FAIL: reference pin $pin of $port is not in the flat netlist"
    exit 1
  }
  $command [expr {[lindex $fields 2] * 1000.0}] -clock [get_clocks $clock] [lindex $fields 5] \
    -reference_pin $pins [get_ports [list $port]]
  incr budgets
}
close $channel
if {$budgets == 0} {
  puts "FLAT PORTS FAIL: $table holds no port delay"
  exit 1
}

# WORST SLACK OF EACH PORT
# Ports without a budget (the resets and scan_en) are reported as well.
set names {}
foreach object [concat [all_inputs] [all_outputs]] {
  if {![sta::is_clock_src [sta::get_port_pin $object]]} {
    lappend names [get_full_name $object]
  }
}
set out [open $::env(PORTS_OUT) w]
foreach port [lsort -unique $names] {
  set object [get_ports [list $port]]
  set direction [get_property $object direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $object -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $object -path_delay $side -group_path_count 1]
    }
    # A port without a path of this side gets 'none'; the comparison fails
    # it where sign-off has one.
    if {[llength $paths] == 0} {
      puts $out "$side\t$port\tnone"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    foreach path $paths {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    puts $out [format "%s\t%s\t%.4f" $side $port $slack]
  }
}
close $out
puts "FLAT PORTS DONE: $budgets port delays of sign-off on [array size port_clock] ports, [llength $names] ports timed, $mode at $corner"
