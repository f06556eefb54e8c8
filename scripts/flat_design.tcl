# Reads one level flat in OpenSTA, with the Liberty files of its sign-off
# timing step. The slice is read alone with its own parasitics. A top is read
# with the eight slice netlists in place of the slice's view, and each slice
# instance gets the slice's sign-off parasitics.

proc flat_fail {message} {
  puts "FLAT DESIGN FAIL: $message"
  exit 1
}

proc read_flat_design {level signoff slice_signoff mode corner} {
  set step $signoff/timing/$mode/$corner/sta.tcl
  set netlist $signoff/layout/final.v
  set spef $signoff/parasitics/$corner.spef
  set files [list $step $netlist $spef]
  if {$level ne "mpd_slice"} {
    lappend files $slice_signoff/layout/final.v $slice_signoff/parasitics/$corner.spef
  }
  foreach file $files {
    if {![file readable $file]} {
      flat_fail "$file is missing"
    }
  }

  # OpenROAD's hierarchical link leaves every net that crosses a slice pin
  # without wire (report_net gave 0 fF on u_slice3/scan_out[1] and on
  # u_slice3/fe_clk), while OpenSTA joins the two levels' parts at the pin.
  if {[info commands ord::get_db_block] ne ""} {
    flat_fail "run in sta, which keeps the parasitics of nets across the slice pins"
  }

  # SIGN-OFF'S LIBERTY
  # Sign-off's corrected sequential files, with which a clock gate held in
  # shift passes the clock, stand in the level's sign-off folder. The slice
  # view that a top's step lists is left out, since the slices are read whole.
  set channel [open $step]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> quoted]} {
    flat_fail "$step names no Liberty files"
  }
  set views 0
  foreach path [regexp -all -inline {"[^"]*"} $quoted] {
    set path [string trim $path \"]
    if {[regexp {/build/signoff/[^/]+/(liberty/.*)$} $path -> below]} {
      set path $signoff/$below
    } elseif {[regexp {/views/[^/]+\.lib$} $path]} {
      incr views
      continue
    }
    if {![file readable $path]} {
      flat_fail "$path is missing"
    }
    read_liberty $path
  }
  set expected [expr {$level eq "mpd_slice" ? 0 : 1}]
  if {$views != $expected} {
    flat_fail "$step lists $views slice views in place of $expected"
  }

  # NETLISTS
  if {$level ne "mpd_slice"} {
    read_verilog $slice_signoff/layout/final.v
  }
  read_verilog $netlist
  link_design $level
  set slices {}
  if {$level ne "mpd_slice"} {
    set slices [lsort -unique [lmap cell [get_cells u_slice*] {
      if {![regexp {^(u_slice[0-9]+)} [get_full_name $cell] -> slice]} continue
      set slice
    }]]
    if {[llength $slices] != 8} {
      flat_fail "[llength $slices] slice instances linked, not 8"
    }
  }
  set ::flat_slices $slices
  set ::flat_spef $spef
  set ::flat_slice_spef [expr {$level eq "mpd_slice" ? "" : "$slice_signoff/parasitics/$corner.spef"}]
}

proc read_flat_parasitics {} {
  read_spef $::flat_spef
  foreach slice $::flat_slices {
    read_spef -path $slice $::flat_slice_spef
  }
}

# Sign-off times every clock propagated, on chip variation, with recovery and
# clock gating checks.
proc flat_analysis {} {
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# SIGN-OFF'S PORT BUDGETS
# Rows of the timing table: sdc, set_input_delay or set_output_delay, value in
# ns, -clock, clocks:NAME, -min or -max, -add_delay, -reference_pin, pins:PIN,
# ports:PORT. Each becomes {command ps clock side pin port}.
proc signoff_budgets {table} {
  if {![file readable $table]} {
    flat_fail "$table is missing"
  }
  set channel [open $table]
  set budgets {}
  set port_clock [dict create]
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
      close $channel
      flat_fail "$table: port delay row not understood: $line"
    }
    if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
      close $channel
      flat_fail "$port has delays of [dict get $port_clock $port] and $clock"
    }
    dict set port_clock $port $clock
    lappend budgets [list $command [expr {[lindex $fields 2] * 1000.0}] $clock [lindex $fields 5] $pin $port]
  }
  close $channel
  if {![llength $budgets]} {
    flat_fail "$table holds no port delay"
  }
  return $budgets
}

# CONSTRAINTS WITHOUT THE PORT ENVIRONMENT
# A copy of the mode's constraints without driving cells, loads and port
# budgets, and without the arrival requests that those budgets make, which
# would time the whole level before its parasitics are read. The driving cell
# and load commands are returned without their objects, which are all inputs
# and all outputs.
proc constraints_copy {sdc out} {
  if {![file readable $sdc]} {
    flat_fail "$sdc is missing"
  }
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set environment [dict create set_driving_cell {} set_load {}]
  set kept {}
  foreach line $lines {
    set trimmed [string trim $line]
    foreach {command objects} {set_driving_cell all_inputs set_load all_outputs} {
      if {[string match "$command *" $trimmed]} {
        if {![regexp "^($command .*) \\\[$objects\\\]\$" $trimmed -> head]} {
          flat_fail "$sdc: $command not on $objects: $line"
        }
        dict lappend environment $command $head
        set trimmed ""
      }
    }
    if {$trimmed eq "" && $line ne ""} continue
    if {[regexp {^(set_input_delay|set_output_delay)\s} $trimmed]
        || [string match "*at_mean_arrival*" $trimmed] || [string match "source *" $trimmed]} {
      continue
    }
    lappend kept $line
  }
  foreach command {set_driving_cell set_load} {
    if {![llength [dict get $environment $command]]} {
      flat_fail "$sdc has no $command"
    }
  }
  set channel [open $out w]
  puts $channel [join $kept "\n"]
  close $channel
  return $environment
}

# The slices' own derates on their SRAMs, which the top's constraints lack.
proc slice_derates {sdc} {
  set channel [open $sdc]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      uplevel #0 $line
      incr count
    }
  }
  close $channel
  if {!$count} {
    flat_fail "$sdc has no derate on a library cell"
  }
}

# The level's port nets alone, read again after the loads change: the timer
# keeps each net's reduced model with the load that it had when first timed.
# No port of the top connects straight to a slice pin, so these nets lie in
# the top's extraction alone. The top's parasitics are read before the
# slices': read after them, they cut the slices' part of every net across a
# slice pin (up to 90 ps on the scan chains at SS).
proc write_port_spef {in out} {
  set source [open $in]
  set sink [open $out w]
  set head 1
  set kept 0
  set block {}
  set port 0
  while {[gets $source line] >= 0} {
    if {[string match "\\*D_NET *" $line]} {
      set head 0
      set block [list $line]
      set port 0
      continue
    }
    if {$head} {
      puts $sink $line
      continue
    }
    lappend block $line
    if {[string match "\\*P *" $line]} {
      set port 1
    }
    if {$line eq "*END"} {
      if {$port} {
        puts $sink [join $block "\n"]\n
        incr kept
      }
      set block {}
    }
  }
  close $source
  close $sink
  if {!$kept} {
    flat_fail "$in has no port net"
  }
  return $kept
}

# Worst slack of a port's side and edge in ps, or "" where it has no path.
proc port_slack {port property} {
  set slack [get_property $port $property]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}
