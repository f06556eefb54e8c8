# INPUTS
# One mode and one corner a session. HANDOFF_SIGNOFF is the level's sign-off
# folder, whose timing step of the same mode and corner names the Liberty
# files read here, and HANDOFF_MACRO_LIB stands in for the view of the
# hardened block inside the level that sign-off read.
set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set signoff $::env(HANDOFF_SIGNOFF)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set macro_lef [expr {[info exists ::env(HANDOFF_MACRO_LEF)] ? $::env(HANDOFF_MACRO_LEF) : ""}]
set macro_lib [expr {[info exists ::env(HANDOFF_MACRO_LIB)] ? $::env(HANDOFF_MACRO_LIB) : ""}]
set spef $signoff/parasitics/$corner.spef
set step $signoff/timing/$mode/$corner/sta.tcl
set draft $out.draft
file delete -force $out $draft

proc fail {message} {
  file delete -force $::draft
  puts "HANDOFF VIEW FAIL: $message"
  exit 1
}

foreach file [concat [list $netlist $sdc $spef $step] $macro_lef $macro_lib] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# SIGN-OFF'S LIBERTY
# Sign-off corrects some of the kit's files and reads its own copies from
# its liberty folder, so the list is taken from its timing step. The
# copies are found in this build's sign-off folder, and the hardened
# block's view is replaced by its hand-off view.
set channel [open $step]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> quoted]} {
  fail "$step names no Liberty files"
}
set libs {}
set replaced 0
foreach path [regexp -all -inline {"[^"]*"} $quoted] {
  set path [string trim $path \"]
  if {[regexp {/build/signoff/[^/]+/(liberty/.*)$} $path -> below]} {
    set path $signoff/$below
  } elseif {[regexp {/build/[^/]+/views/[^/]+\.lib$} $path]} {
    if {$macro_lib eq ""} {
      fail "sign-off read the block view $path, and no hand-off view replaces it"
    }
    set path $macro_lib
    incr replaced
  }
  if {![file readable $path]} {
    fail "$path is missing"
  }
  lappend libs $path
}
if {$macro_lib ne "" && $replaced != 1} {
  fail "sign-off read $replaced block views in place of one"
}
foreach lib $libs {
  puts "LIBERTY $lib"
  read_liberty $lib
}
# The hardened block's early view serves the min analysis inside the level.
if {$macro_lib ne ""} {
  set macro_early [file rootname $macro_lib]_early.lib
  if {![file readable $macro_early]} {
    fail "$macro_early is missing"
  }
  puts "LIBERTY MIN $macro_early"
  read_liberty -min $macro_early
}

# NETLIST AND PARASITICS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$macro_lef ne ""} {
  read_lef $macro_lef
}
read_verilog $netlist
link_design $design
read_spef $spef

# CONSTRAINTS
# A driving cell on the ports would be counted into every arc of the view,
# so the copy that is read here leaves those lines out. The output loads are
# left out too: the constraints ask for clock arrivals while they are read,
# the timer then keeps each net's reduced model with the load in it, and the
# model adds the chip's load on top of that. Case analysis stays, and the
# view holds only the arcs of this mode.
set channel [open $sdc]
set lines_of_sdc [split [read $channel] "\n"]
close $channel
set copy [file rootname $out].sdc
set channel [open $copy w]
set dropped 0
set unloaded 0
foreach line $lines_of_sdc {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  if {[string match "set_load*" [string trim $line]]} {
    incr unloaded
    continue
  }
  puts $channel $line
}
close $channel
if {!$dropped || !$unloaded} {
  fail "$sdc has no set_driving_cell or no set_load to leave out"
}
set ::clock_tree_built 1
puts "CONSTRAINTS BEGIN"
if {[catch {source $copy} message]} {
  puts $::errorInfo
  fail "$copy: $message"
}
puts "CONSTRAINTS END"
set_propagated_clock [all_clocks]

# VIEW
set library ${design}_$corner
write_timing_model -library_name $library -cell_name $design $draft

# CHECKS
# The view must have every port of the level and some arcs.
set channel [open $draft]
set text [read $channel]
close $channel
set arcs [regexp -all {timing_type} $text]
if {$arcs == 0} {
  fail "$draft has no timing arc"
}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name {} bus
  if {![regexp "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $name]\"?\\s*\\)" $text]
      && ![regexp "bus\\s*\\(\\s*\"?$bus\"?\\s*\\)" $text]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "$draft lacks ports [lrange $missing 0 9]"
}

# DERATED CHECKS
# The timer sets the derates aside while it writes a model, so the setup and
# hold arcs of the inputs would leave out the block's own derates on its data
# paths and clock tree, which the chip's derates do not reach either. Each
# arc is timed again as the timer defines it, from an input delay of zero on
# a virtual twin of the capturing clock, with the derates and without, and
# is moved by the difference. The figure without derates must repeat the
# model's. The clock-to-output arcs stay underived, since the chip's derates
# reach them.
proc input_margins {inputs {latencies_name ""}} {
  if {$latencies_name ne ""} {
    upvar $latencies_name latencies
  }
  set margins [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_check] && ![$end is_path_delay]} continue
          set clock [get_name [$end target_clk]]
          if {[get_name [get_property $end startpoint_clock]] ne "twin_$clock"} continue
          set data [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set check [$end margin]
          set value [expr {1e12 * ($side eq "max" ? $data - $latency + $check : $latency - $data + $check)}]
          set key [list $name $clock [expr {$side eq "max" ? "setup" : "hold"}] $rf]
          if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
            dict set margins $key $value
            if {$latencies_name ne ""} {
              dict set latencies $key [expr {1e12 * $latency}]
            }
          }
        }
      }
    }
  }
  return $margins
}

# PORTS TIMED WITHOUT LATENCY
# A port bounded by set_max_delay -ignore_clock_latency (the resets) is timed
# without the clock's latency at either end, while the model's setup arc has
# the capturing clock's latency taken off, which read 472 ps too optimistic
# on rst_n at SS. That latency, derated, is put back into those arcs.
set unlatched {}
foreach line $lines_of_sdc {
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency.*-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
    lappend unlatched {*}$names
  }
}
set restored 0

set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
foreach clock [all_clocks] {
  set twin twin_[get_name $clock]
  create_clock -name $twin -period [get_property $clock period]
  set_input_delay 0 -clock $twin -add_delay $inputs
  group_path -name $twin -from [get_clocks $twin]
}
set latencies [dict create]
set derated [input_margins $inputs latencies]
unset_timing_derate
set underived [input_margins $inputs]

set lines {}
set moved 0
set largest 0.0
set pin ""
set clock ""
set kind ""
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    set clock $related
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    set kind [expr {$type eq "setup_rising" ? "setup" : $type eq "hold_rising" ? "hold" : ""}]
  } elseif {[regexp {(rise|fall)_constraint} $line -> rf]} {
    set edge $rf
  } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail] && $kind ne ""} {
    set key [list $pin $clock $kind $edge]
    if {![dict exists $underived $key] || ![dict exists $derated $key]} {
      fail "no timing of the $kind arc of $pin to $clock ($edge)"
    }
    if {abs([dict get $underived $key] - $value) > 0.01} {
      fail "the $kind arc of $pin to $clock ($edge) is $value ps in the model and [dict get $underived $key] ps timed again"
    }
    set shift [expr {[dict get $derated $key] - [dict get $underived $key]}]
    set largest [expr {max($largest, abs($shift))}]
    if {$pin in $unlatched && $kind eq "setup"} {
      set shift [expr {$shift + [dict get $latencies $key]}]
      incr restored
    }
    set line $head[format %.5f [expr {$value + $shift}]]$tail
    incr moved
  }
  lappend lines $line
}
if {$moved != [dict size $underived]} {
  fail "$moved check arcs in the model against [dict size $underived] timed again"
}
set channel [open $draft w]
puts -nonewline $channel [join $lines "\n"]
close $channel

# EARLY VIEW
# The model holds one clock-to-output delay for each arc, the late one, and a
# chip's hold analysis would take that too. A second file, for the timer's min
# analysis, moves each such arc by the gap between the early and the late
# arrival of its output, underived and without an external load as the model
# was measured.
set_load 0 [all_outputs]
proc output_arrival {clock port rf side} {
  set ends [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $side \
    -unconstrained -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]
}

set early_lines {}
set shifted 0
set widest 0.0
set pin ""
set clock ""
set kind ""
set table ""
set shift ""
foreach line [split [join $lines "\n"] "\n"] {
  if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set line [string map [list $name ${name}_early] $line]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    set clock $related
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    set kind $type
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    set shift ""
    if {$kind eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set late [output_arrival $clock [get_ports $pin] $rf max]
      set early [output_arrival $clock [get_ports $pin] $rf min]
      if {$late eq "" || $early eq ""} {
        fail "no $rf arrival of $pin from $clock"
      }
      set shift [expr {$early - $late}]
      if {$shift > 0.001} {
        fail "the early $rf arrival of $pin is later than the late one"
      }
      set widest [expr {max($widest, -$shift)}]
      incr shifted
    }
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail] && $shift ne ""} {
    set moved_values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $shift}] }]
    set line $head[join $moved_values ,]$tail
  }
  lappend early_lines $line
}
if {!$shifted} {
  fail "$draft has no clock-to-output arc"
}
set early_out [file rootname $out]_early.lib
set channel [open $early_out.draft w]
puts -nonewline $channel [join $early_lines "\n"]
close $channel

# REFERENCE ARRIVALS
# Sign-off counts each port budget from the clock arrival at a reference pin,
# the late one for setup and the early one for hold. Both are measured here
# for the pins of sign-off's written constraints, with the driving cells and
# derates of the level's constraints back in place.
foreach line $lines_of_sdc {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate)\s} $line]} {
    eval $line
  }
}
set written $signoff/timing/$mode/$corner/effective.sdc
if {![file readable $written]} {
  fail "$written is missing"
}
set channel [open $written]
set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
if {![llength $pins]} {
  fail "$written names no reference pin"
}
sta::worst_slack_cmd max
set channel [open [file rootname $out].reference w]
foreach item $pins {
  regexp {\{([^\}]+)\}} $item -> name
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      fail "no clock arrival at $name"
    }
    lappend arrivals [format %.4f [expr {1e12 * [$path arrival]}]]
  }
  puts $channel [join [concat [list $name] $arrivals] \t]
}
close $channel

file rename -force $early_out.draft $early_out
file rename -force $draft $out
puts "HANDOFF VIEW DONE: $out, $arcs arcs, [llength $libs] Liberty files as sign-off's $mode $corner step,\
  $moved check arcs derated by up to [format %.1f $largest] ps, $restored with the clock latency of [llength $unlatched] ports put back, $shifted clock-to-output tables\
  moved by up to [format %.1f $widest] ps in $early_out, [llength $pins] reference pins"
