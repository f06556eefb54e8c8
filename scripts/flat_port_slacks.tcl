# WORST SLACK OF EACH PORT IN FLAT TIMING
# A level is read flat with its sign-off parasitics (scripts/flat_design.tcl).
# Every port delay is set from the level's sign-off table of the same mode and
# corner (PORTS_SIGNOFF, its sta.tsv), with the value, clock and reference pin
# that sign-off used, so that a port's budget is the same as in sign-off and
# only the paths inside the slices are timed differently.
# PORTS_OUT receives one row a port and side (max|min, port, worst slack in ps
# or none) with the budget's driving cell and loads. FLAT_CONDITIONS names
# further conditions as NAME:TRANSITION:LOAD (ps, fF), each with that input
# transition on every data input and that load on every output, written to
# PORTS_OUT with .NAME before its extension.
source [file join [file dirname [info script]] flat_design.tcl]

set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "mpd_top"}]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set signoff $::env(FLAT_SIGNOFF)
set slice_signoff [expr {[info exists ::env(FLAT_SLICE)] ? $::env(FLAT_SLICE) : ""}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/${level}_$mode.sdc"}]
set conditions [expr {[info exists ::env(FLAT_CONDITIONS)] ? $::env(FLAT_CONDITIONS) : ""}]
set out $::env(PORTS_OUT)

proc fail {message} {
  puts "FLAT PORTS FAIL: $message"
  exit 1
}

read_flat_design $level $signoff $slice_signoff $mode $corner
set budgets [signoff_budgets $::env(PORTS_SIGNOFF)]

# CONSTRAINTS
set copy [file rootname $out].sdc
set environment [constraints_copy $sdc $copy]
source $copy
if {$level ne "mpd_slice"} {
  slice_derates $::env(FLAT_SLICE_SDC)
}
set clock_ports {}
set data_inputs {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend clock_ports $port
  } else {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
foreach driver [dict get $environment set_driving_cell] {
  {*}$driver $clock_ports
}
flat_analysis
set ::clock_tree_built 1

# A read of the parasitics times the whole level again, so the first
# condition's load is set before the first read.
set first_load [dict get $environment set_load]
if {[regexp {^\w+:[0-9.]+:([0-9.]+)} [lindex $conditions 0] -> load]} {
  set first_load [list "set_load $load"]
}
foreach load $first_load {
  {*}$load $outputs
}
read_flat_parasitics
set port_spef [file rootname $out].ports.spef
write_port_spef $::flat_spef $port_spef

# SIGN-OFF'S PORT BUDGETS
set ports_with_budget [dict create]
foreach budget $budgets {
  lassign $budget command value clock side pin port
  set pins [get_pins -quiet [list $pin]]
  if {[llength $pins] != 1} {
    fail "reference pin $pin of $port is not in the flat netlist"
  }
  $command $value -clock [get_clocks $clock] $side -reference_pin $pins [get_ports [list $port]]
  dict set ports_with_budget $port 1
}

# WORST SLACK OF EACH PORT
# Ports without a budget (the resets and scan_en) are reported as well, and
# a port without a path of a side gets 'none', which the comparison fails
# where sign-off or the view has one. The timer gives a port held by case
# analysis a slack of zero, so such a port gets 'none' too.
proc write_slacks {file} {
  set channel [open $file.draft w]
  set names {}
  foreach port [concat $::data_inputs $::outputs] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort -unique $names] {
    set port [get_ports [list $name]]
    set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
    foreach side {max min} {
      set slack [expr {$held ? "" : [port_slack $port slack_$side]}]
      if {$slack eq ""} {
        puts $channel "$side\t$name\tnone"
      } else {
        puts $channel [format "%s\t%s\t%.4f" $side $name $slack]
      }
    }
  }
  close $channel
  file rename -force $file.draft $file
}

# The budget's driving cell overrides any input transition, so the other
# conditions come first. The port nets are read again after every change of
# load or drive.
set written {}
foreach condition [split $conditions] {
  if {![regexp {^(\w+):([0-9.]+):([0-9.]+)$} $condition -> name transition load]} {
    fail "condition $condition not understood"
  }
  set_input_transition $transition $data_inputs
  if {[llength $written]} {
    set_load $load $outputs
    read_spef $port_spef
  }
  write_slacks [file rootname $out].$name[file extension $out]
  lappend written "$name ($transition ps, $load fF)"
}
foreach driver [dict get $environment set_driving_cell] {
  {*}$driver $data_inputs
}
if {[llength $written]} {
  foreach load [dict get $environment set_load] {
    {*}$load $outputs
  }
  read_spef $port_spef
}
write_slacks $out
set slews {}
foreach port $data_inputs {
  if {[dict exists $ports_with_budget [get_full_name $port]]} {
    lappend slews [get_property $port slew_max]
  }
}
set slews [lsort -real $slews]
set median [lindex $slews [expr {[llength $slews] / 2}]]
file delete -force $port_spef
puts "FLAT PORTS DONE: $level $mode at $corner, [llength $budgets] port delays of sign-off on\
  [dict size $ports_with_budget] ports, [llength [concat $data_inputs $outputs]] ports timed with the budget's\
  drive and loads (input transition [format %.1f [lindex $slews 0]] to [format %.1f [lindex $slews end]] ps,\
  median [format %.1f $median] ps) and in [llength $written] more conditions: [join $written {, }]"
