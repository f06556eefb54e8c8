# INPUTS
# STANDALONE_SPEF and STANDALONE_MACRO_LIBS name one file a corner, with
# @CORNER@ standing for the corner.
set platform $::env(PLATFORM_DIR)
set design $::env(STANDALONE_DESIGN)
set netlist $::env(STANDALONE_NETLIST)
set sdc $::env(STANDALONE_SDC)
set out $::env(STANDALONE_OUT)
set corners $::env(STANDALONE_CORNERS)
set macro_lefs [expr {[info exists ::env(STANDALONE_MACRO_LEFS)] ? $::env(STANDALONE_MACRO_LEFS) : {}}]
set macro_libs [expr {[info exists ::env(STANDALONE_MACRO_LIBS)] ? $::env(STANDALONE_MACRO_LIBS) : {}}]
set draft $out.draft
file delete -force $out $draft

proc fail {message} {
  file delete -force $::draft
  puts "STANDALONE SDC FAIL: $message"
  exit 1
}

proc at_corner {pattern corner} {
  string map [list @CORNER@ $corner] $pattern
}

set files [list $netlist $sdc {*}$macro_lefs]
foreach corner $corners {
  lappend files [at_corner $::env(STANDALONE_SPEF) $corner]
  foreach lib $macro_libs {
    lappend files [at_corner $lib $corner]
  }
}
foreach file $files {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef $macro_lefs {
  read_lef $lef
}

# Every corner is loaded in one session, so at_mean_arrival picks the
# register nearest the mean arrival at all of them at once.
define_corners {*}$corners
foreach corner $corners {
  foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                     OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  foreach lib $macro_libs {
    read_liberty -corner $corner [at_corner $lib $corner]
  }
}

# NETLIST AND PARASITICS
read_verilog $netlist
link_design $design
foreach corner $corners {
  read_spef -corner $corner [at_corner $::env(STANDALONE_SPEF) $corner]
}

# CONSTRAINTS
set ::clock_tree_built 1
puts "CONSTRAINTS BEGIN"
if {[catch {source $sdc} message]} {
  puts $::errorInfo
  fail "$sdc: $message"
}
puts "CONSTRAINTS END"
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $draft

# COMMANDS AS THE TIMER HOLDS THEM
# Continued lines are joined, so that each command stands on one line, and
# the timer's section titles are kept in capitals. The SRAM's typical view
# is read once for each corner, so the timer writes its derates once for
# each, and the copies are dropped.
set channel [open $draft]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set lines {}
set commands {}
set section ""
set seen [dict create]
foreach line [split $text "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^# ([A-Z][a-z]+( [A-Za-z]+)*)$} $line -> title]} {
    set section "# [string toupper $title]"
    continue
  }
  if {$line eq "" || [string match "#*" $line] || [dict exists $seen $line]} {
    continue
  }
  if {$section ne ""} {
    lappend lines "" $section
    set section ""
  }
  dict set seen $line 1
  lappend lines $line
  lappend commands $line
}

# CHECKS
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set referenced [dict create]
set budgets 0
foreach line $commands {
  if {[regexp {(^|[\s\{\["])(/|\./|\.\./|~)} $line]} {
    fail "a path in: $line"
  }
  if {[regexp {^(source|read_sdc|include)\M|\m(at_mean_arrival|mean_clock_arrival|clock_arrival)\M} $line]} {
    fail "a sourced file or sign-off procedure in: $line"
  }
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  incr budgets
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
    fail "a port budget without a reference pin: $line"
  }
  set found [get_pins -quiet $name]
  if {[llength $found] != 1 || ![dict exists $register_pins [get_full_name $found]]} {
    fail "reference pin $name is not one register clock pin"
  }
  dict set referenced $name 1
}
if {!$budgets} {
  fail "$sdc sets no port budget"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# OUTPUT
# The file is written under its own name only when every check has passed.
set channel [open $draft w]
puts $channel "# Generated from [file tail $sdc] on the routed $design at corners [join $corners {, }]."
puts $channel "# Each port budget counts from the register clock pin that lies nearest the"
puts $channel "# mean clock arrival at every one of these corners. Do not edit."
puts $channel "set_units -time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
puts $channel [join $lines "\n"]
close $channel
file rename -force $draft $out
puts "STANDALONE SDC DONE: $out, $budgets port budgets against [join [lsort [dict keys $referenced]] {, }]"
