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
# so the copy that is read here leaves those lines out. Case analysis stays,
# and the view holds only the arcs of this mode.
set channel [open $sdc]
set lines [split [read $channel] "\n"]
close $channel
set copy [file rootname $out].sdc
set channel [open $copy w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $channel $line
}
close $channel
if {!$dropped} {
  fail "$sdc has no set_driving_cell to leave out"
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
proc input_margins {inputs} {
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
          }
        }
      }
    }
  }
  return $margins
}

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
set derated [input_margins $inputs]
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

file rename -force $draft $out
puts "HANDOFF VIEW DONE: $out, $arcs arcs, [llength $libs] Liberty files as sign-off's $mode $corner step,\
  $moved check arcs derated by up to [format %.1f $largest] ps"
