# INPUTS
# Only hand-off files are read: the netlist, the kit's Liberty of one corner
# with the Liberty of any hardened block inside (HANDOFF_MACRO_LIBS), the
# stand-alone SDC and, where HANDOFF_SPEF is set, the parasitics, after which
# every port path is timed into HANDOFF_REPORT.
set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set netlist $::env(HANDOFF_NETLIST)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set macro_libs [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : {}}]
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : ""}]

proc fail {message} {
  puts "HANDOFF TIMING FAIL: $message"
  exit 1
}

foreach file [concat [list $netlist $sdc] $macro_libs [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# VIEWS
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# CONSTRAINTS
puts "CONSTRAINTS BEGIN"
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
puts "CONSTRAINTS END"

# ROUND TRIP
# The constraints as this session holds them are written out again and must
# give the commands of the file, in the same order.
proc commands {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set found {}
  foreach line [split $text "\n"] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line] || [string match "set_units *" $line]} {
      continue
    }
    lappend found $line
  }
  return $found
}

set written [file rootname $::env(HANDOFF_CHECK)].written.sdc
write_sdc -no_timestamp $written
set given [commands $sdc]
set held [commands $written]
set differ 0
foreach a $given b $held {
  if {$a ne $b} {
    if {[incr differ] <= 5} {
      puts "  file:     $a"
      puts "  session:  $b"
    }
  }
}
set channel [open $::env(HANDOFF_CHECK) w]
puts $channel "[llength $given] commands in [file tail $sdc], [llength $held] held by the timer, $differ differ"
close $channel
if {$differ} {
  fail "$differ of [llength $given] commands of $sdc are not held as written"
}
puts "HANDOFF ROUND TRIP PASS: [llength $given] commands of $sdc"
if {$spef eq ""} {
  exit 0
}

# PARASITICS
read_spef $spef

# PORT PATHS
# Every endpoint's worst path in each path group, kept where it starts or
# ends at a port, and the worst slack through each data port.
set ports [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] 1
}
set report [open $::env(HANDOFF_REPORT) w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    if {![dict exists $ports $endpoint] && ![dict exists $ports $startpoint]} {
      continue
    }
    puts $report [join [list path $side [$end check_role] [format %.4f [sta::time_sta_ui [$end slack]]] $endpoint $startpoint] "\t"]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach name [lsort [dict keys $ports]] {
  if {$name in $clock_ports} {
    continue
  }
  set port [get_ports $name]
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $report [join [list port $side [get_property $port direction] [format %.4f $slack] $name] "\t"]
    }
  }
}
close $report
puts "HANDOFF TIMING DONE: $design at $corner"
