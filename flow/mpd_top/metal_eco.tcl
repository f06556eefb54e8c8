# DETECTED BIT ON SPARE CELLS
set platform $::env(PLATFORM_DIR)

# LIBRARIES
define_corners slow fast
foreach {corner suffix slice_lib} [list slow SS $::env(SLICE_LIB) fast FF $::env(SLICE_LIB_FAST)] {
  foreach vt {R L SL} {
    foreach group [list AO_${vt}VT_${suffix}_nldm_211120.lib.gz INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz \
                     OA_${vt}VT_${suffix}_nldm_211120.lib.gz SEQ_${vt}VT_${suffix}_nldm_220123.lib \
                     SIMPLE_${vt}VT_${suffix}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $slice_lib
}
read_db $::env(METAL_DB)
read_sdc $::env(METAL_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(METAL_REPORT) w]

proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal patch: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal patch: no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal patch: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "metal patch: [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# The one register whose name starts with the given path and a '$'.
proc register {path} {
  set found {}
  set prefix "[escaped $path]\$"
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [string match *DF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal patch: [llength $found] registers named $path"
  }
  return [lindex $found 0]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {hypot($inst_x - $x, $inst_y - $y)}]
}

# FUNCTIONAL NETS
# Registers are found by name. The three decodes have synthesis names only,
# so their drivers are checked here, and the equivalence check proves the
# rest.
set conf_valid_n [pin_net [register u_detect.conf_valid] QN]
set packet_bit4_n [pin_net [register "u_config.packet\[4\]"] QN]
set status_write [find_net u_config._0412_]
set address_other [find_net u_config._0126_]
set read [find_net u_config._0118_]
set status_write_driver [driver $status_write]
if {![string match NOR2* [[[$status_write_driver getInst] getMaster] getName]] ||
    [pin_net [$status_write_driver getInst] A] ne $address_other} {
  error "metal patch: u_config._0412_ is not the NOR of the STATUS address decode"
}
if {![string match INV* [[[[driver $read] getInst] getMaster] getName]]} {
  error "metal patch: u_config._0118_ is not driven by an inverter"
}
set reply_register [register "u_config.reply_word\[4\]"]
set reply_base [pin_net $reply_register D]

# STATUS REGISTERS
set status_leaves {}
set sum_x 0
set sum_y 0
foreach bit {0 1 2 3} {
  set inst [register "u_config.status\[$bit\]"]
  lappend status_leaves [pin_net $inst CLK]
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set status_x [expr {$sum_x / 4}]
set status_y [expr {$sum_y / 4}]

# SPARE CLUSTERS
# The state goes to the cluster whose flop is on a clock leaf of the STATUS
# registers, nearest them. The read-back ends at the cluster nearest
# reply_word[4], where one gate joins the new term to the frozen data input.
set state_cluster ""
set best 1e12
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_sdfhx2_0$} [$inst getName] -> cluster]} continue
  if {[pin_net $inst CLK] ni $status_leaves} continue
  set gap [distance $inst $status_x $status_y]
  if {$gap < $best} {
    set best $gap
    set state_cluster $cluster
  }
}
if {$state_cluster eq ""} {
  error "metal patch: no spare flop on a clock leaf of the STATUS registers"
}
lassign [$reply_register getLocation] reply_x reply_y
set reply_cluster ""
set best 1e12
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_ao22x1_0$} [$inst getName] -> cluster] || $cluster == $state_cluster} continue
  set gap [distance $inst $reply_x $reply_y]
  if {$gap < $best} {
    set best $gap
    set reply_cluster $cluster
  }
}
puts $report "state cluster: spare_$state_cluster, read-back cluster: spare_$reply_cluster"

# CORE RESET
# The synchronizer's QN is high in reset. Its tree of buffers and inverters
# is walked for the branch of that polarity with a sink nearest the new
# gate, so that the reset joins locally.
set reset_gate [find_inst spare_${state_cluster}_aoi21x1_0]
lassign [$reset_gate getLocation] gate_x gate_y
set reset_root [pin_net [register u_reset_ctrl.u_core_sync.stage2] QN]
set queue [list [list $reset_root 1]]
set core_reset ""
set best 1e12
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net asserted_high
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$asserted_high} {
      set gap [distance $inst $gate_x $gate_y]
      if {$gap < $best} {
        set best $gap
        set core_reset $net
      }
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {[string match INV* $master] ? !$asserted_high : $asserted_high}]]
      }
    }
  }
}
puts $report [format "core reset branch: %s, a sink %.1f um from the gate" [$core_reset getName] [expr {$best / double($dbu)}]]

# READ DECODE
# The decode's inverter drives two repair buffers beside it. A new load on
# its own net took that net over the slew limit at SS (0.335 ns at the spare
# gate), so the gate takes the buffered branch with a sink nearest to it.
set read_gate [find_inst spare_${state_cluster}_and2x2_0]
lassign [$read_gate getLocation] gate_x gate_y
set queue [list $read]
set best 1e12
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend queue $output
    foreach sink [$output getITerms] {
      if {[$sink isOutputSignal]} continue
      set gap [distance [$sink getInst] $gate_x $gate_y]
      if {$gap < $best} {
        set best $gap
        set read_branch $output
      }
    }
  }
}
if {![info exists read_branch]} {
  error "metal patch: u_config._0118_ has no buffered branch"
}
set read $read_branch
puts $report [format "read decode branch: %s, a sink %.1f um from the gate" [$read getName] [expr {$best / double($dbu)}]]

# The router keeps the global routes of every net it is not told of.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# RECONNECTION
# Spare cells and their tie nets are dont_touch, which forbids any change of
# their pins, so the flag is lifted for the patch and set again after it.
set touched {}
set spares {}
set tie_nets {}
foreach cluster [list $state_cluster $reply_cluster] {
  foreach level {lo hi} {
    set net [find_net spare_${cluster}_$level]
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
proc rewire {inst_name pin net} {
  set inst [find_inst $inst_name]
  if {$inst ni $::spares} {
    lappend ::spares $inst
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  puts $::report "connect $inst_name/$pin to [$net getName], was [expr {$old eq {NULL} ? {open} : [$old getName]}]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}

# Every used gate must still be free: inputs tied low and output open.
foreach name [list invx2_0 ao22x1_0 aoi21x1_0 nor2x1_0 and2x2_0] {
  set inst [find_inst spare_${state_cluster}_$name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" ||
        [$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "spare_${state_cluster}_lo"} {
      error "metal patch: spare_${state_cluster}_$name is in use"
    }
  }
}
if {[[[find_inst spare_${reply_cluster}_ao22x1_0] findITerm Y] getNet] ne "NULL"} {
  error "metal patch: spare_${reply_cluster}_ao22x1_0 is in use"
}

# detected is held by the spare flop, whose QN gives detected_n:
#   kept_n = (status_write & packet[4]) | detected_n
#   next   = ~((conf_valid_n & kept_n) | core_reset)
set spare spare_$state_cluster
set flop [find_inst ${spare}_sdfhx2_0]
set detected_n [pin_net $flop QN]
set packet_bit4 [new_net metal_packet_bit4]
set kept_n [new_net metal_detected_kept_n]
set detected_next [new_net metal_detected_next]
rewire ${spare}_invx2_0 A $packet_bit4_n
rewire ${spare}_invx2_0 Y $packet_bit4
rewire ${spare}_ao22x1_0 A1 $status_write
rewire ${spare}_ao22x1_0 A2 $packet_bit4
rewire ${spare}_ao22x1_0 B1 $detected_n
rewire ${spare}_ao22x1_0 B2 [find_net ${spare}_hi]
rewire ${spare}_ao22x1_0 Y $kept_n
rewire ${spare}_aoi21x1_0 A1 $conf_valid_n
rewire ${spare}_aoi21x1_0 A2 $kept_n
rewire ${spare}_aoi21x1_0 B $core_reset
rewire ${spare}_aoi21x1_0 Y $detected_next
rewire ${spare}_sdfhx2_0 D $detected_next

# STATUS reads 0 in bit 4 of the base, so the reply's bit 4 only gains
#   status_detected = ~(address_other | detected_n)
#   status_read     = read & status_detected
#   reply[4]        = base | status_read
set status_detected [new_net metal_status_detected]
set status_read [new_net metal_status_read]
rewire ${spare}_nor2x1_0 A $address_other
rewire ${spare}_nor2x1_0 B $detected_n
rewire ${spare}_nor2x1_0 Y $status_detected
rewire ${spare}_and2x2_0 A $read
rewire ${spare}_and2x2_0 B $status_detected
rewire ${spare}_and2x2_0 Y $status_read
set spare spare_$reply_cluster
set reply_bit4 [new_net metal_reply_bit4]
rewire ${spare}_ao22x1_0 A1 $status_read
rewire ${spare}_ao22x1_0 A2 [find_net ${spare}_hi]
rewire ${spare}_ao22x1_0 B1 $reply_base
rewire ${spare}_ao22x1_0 B2 [find_net ${spare}_hi]
rewire ${spare}_ao22x1_0 Y $reply_bit4
[$reply_register findITerm D] disconnect
[$reply_register findITerm D] connect $reply_bit4
puts $report "connect [$reply_register getName]/D to metal_reply_bit4, was [$reply_base getName]"

foreach inst $spares {
  $inst setDoNotTouch 1
  puts $report "spare [$inst getName] [[$inst getMaster] getName]"
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
foreach name [lsort $rerouted] {
  puts $report "rerouted $name"
}
puts $report "nets routed again: [llength $rerouted]"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_propagated_clock [all_clocks]
puts $report [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set new_ends [get_pins [list spare_${state_cluster}_sdfhx2_0/D "[$reply_register getName]/D"]]
report_checks -path_delay max -corner slow -to $new_ends -group_path_count 4 -digits 1 > $::env(METAL_REPORT).setup
report_checks -path_delay min -corner fast -to $new_ends -group_path_count 4 -digits 1 > $::env(METAL_REPORT).hold
close $report
write_db $::env(METAL_OUT)
