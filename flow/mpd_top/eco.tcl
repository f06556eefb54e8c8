# HYSTERESIS ECO ON THE ROUTED TOP
# Adds the change's registers and the patch logic (ECO_CELLS, written by
# eco_netlist.py) to the routed top, places only the new cells, and routes
# the nets whose pins changed. Every other cell, the slices, the pins and the
# clock tree stay where they are, and fill keeps its names wherever no new
# cell lands. Settings: ECO_DB (the routed top), ECO_CELLS, ECO_SDC, ECO_OUT
# (the patched database) and ECO_REPORT.
set platform $::env(PLATFORM_DIR)

# LIBRARIES
# Setup is repaired at SS and hold at FF, so both corners are loaded.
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
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(ECO_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# The database keeps bus brackets in instance names escaped.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  return $net
}

# The one register whose name starts with the given path and a '$'.
proc register {path} {
  set found {}
  set prefix "[escaped $path]\$"
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [string match *DF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] registers named $path"
  }
  return [lindex $found 0]
}

# FILL
# Fill takes every free site, so it leaves before the new cells are placed.
# Each fill cell is put back under its own name at the end unless a new cell
# now covers part of it.
set fill_cells {}
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fill_cells [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    lappend fill_masters $master
    odb::dbInst_destroy $inst
  }
}
set fill_masters [lsort -unique $fill_masters]
puts $report "fill cells taken out: [llength $fill_cells]"

# The router keeps the global routes of every net it is not told of.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# NEW REGISTERS
# Each joins the clock leaf, scan enable and chain of a register beside it
# in the frozen top, and stands in the chain just before that register.
set new_registers {}
set added {}
proc add_register {name neighbour} {
  set master [$::db findMaster SDFHx1_ASAP7_75t_R]
  set inst [odb::dbInst_create $::block $master [escaped $name]]
  set next [find_inst $neighbour]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$next findITerm $pin] getNet]
  }
  set chain_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  set output [odb::dbNet_create $::block "eco_[string map {. _ \[ _ \] _ \$ _} $name]_qn"]
  [$inst findITerm QN] connect $output
  [$next findITerm SI] connect $output
  $inst setLocation {*}[$next getLocation]
  lappend ::new_registers [escaped $name]
  lappend ::added $inst
  return $output
}

set field_q {}
set go_q {}
set early_q {}
set read_q {}
foreach bit {0 1} {
  lappend field_q [add_register "u_config.cfg_hysteresis\[$bit\]\$_DFFE_PP_" [register u_config.cfg_enable]]
  lappend go_q [add_register "u_detect.go_hysteresis\[$bit\]\$_DFF_P_" [register "u_detect.go_config\[0\]"]]
  lappend early_q [add_register "u_detect.early_hysteresis\[$bit\]\$_DFF_P_" [register "u_detect.early_config\[0\]"]]
  lappend read_q [add_register "u_detect.read_hysteresis\[$bit\]\$_DFF_P_" [register "u_detect.read_threshold\[0\]"]]
}
set carry_q [add_register "u_detect.u_sequencer.winner_carry\$_DFF_P_" [register "u_detect.u_sequencer.winner\[0\]"]]
set metric_sign_reg [register "u_detect.u_sequencer.decide_metric\[31\]"]
set invert_q [add_register "u_detect.u_sequencer.decide_invert\$_DFF_P_" $metric_sign_reg]
set shift_q {}
foreach bit {0 1 2} {
  lappend shift_q [add_register "u_detect.u_sequencer.decide_shift\[$bit\]\$_DFF_P_" $metric_sign_reg]
}

# PORTS OF THE PATCH LOGIC
# Inputs take the inverted outputs of frozen registers, since every register
# keeps its value's polarity and has only QN.
set port_net [dict create]
proc qn_of {path} {
  return [pin_net [register $path] QN]
}
foreach bit {0 1} {
  dict set port_net "cfg_hysteresis_n\[$bit\]" [lindex $field_q $bit]
  dict set port_net "go_hysteresis_n\[$bit\]" [lindex $go_q $bit]
  dict set port_net "early_hysteresis_n\[$bit\]" [lindex $early_q $bit]
  dict set port_net "read_hysteresis_n\[$bit\]" [lindex $read_q $bit]
  dict set port_net "packet_field_n\[$bit\]" [qn_of "u_config.packet\[[expr {$bit + 1}]\]"]
}
dict set port_net winner_carry_n $carry_q
dict set port_net decide_invert_n $invert_q
foreach bit {0 1 2} {
  dict set port_net "decide_shift_n\[$bit\]" [lindex $shift_q $bit]
}
dict set port_net metric_sign [pin_net $metric_sign_reg D]
dict set port_net winner_valid_n [qn_of u_detect.u_sequencer.winner_valid]
for {set hyp 0} {$hyp < 5} {incr hyp} {
  dict set port_net "winner_hyp_n\[$hyp\]" [qn_of "u_detect.u_sequencer.winner_hyp\[$hyp\]"]
  dict set port_net "slot_decide_n\[$hyp\]" [qn_of "u_detect.frame_pipe\[[expr {13 + $hyp}]\]"]
}
dict set port_net packet_valid_n [qn_of u_config.packet_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_net "packet_head_n\[$bit\]" [qn_of "u_config.packet\[[expr {24 + $bit}]\]"]
}
dict set port_net core_rst_n_n [qn_of u_reset_ctrl.u_core_sync.stage2]

# The frozen logic forms the take inverted and inverts it for the winner's
# clock gate, while the winner's hypothesis reads the inverted form. The
# patch therefore goes on the inverted take: its driver keeps a new net, and
# the patch drives the old net and so every load of either form.
proc only_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "ECO: [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}
# Hold repair may put delay cells between the inverter and the gate.
set take [pin_net u_detect.u_sequencer.u_winner_gate.u_icg ENA]
set take_inverter [[only_driver $take] getInst]
while {[regexp {^(BUF|HB)} [[$take_inverter getMaster] getName]]} {
  set take_inverter [[only_driver [[$take_inverter findITerm A] getNet]] getInst]
}
if {![string match INV* [[$take_inverter getMaster] getName]]} {
  error "ECO: the winner gate's enable comes from [[$take_inverter getMaster] getName], not an inverter"
}
set take_n [[$take_inverter findITerm A] getNet]
set take_driver [only_driver $take_n]
set take_base_n [odb::dbNet_create $block eco_take_base_n]
$take_driver disconnect
$take_driver connect $take_base_n
dict set port_net take_base_n $take_base_n
dict set port_net take_n $take_n

# Outputs drive the data inputs of the registers, which leave their old nets.
# The metric comes straight from its register's output, ahead of the hold
# delay cells that the old data path of winner carries.
set rewired {}
proc drive_data {port inst_name} {
  set iterm [[find_inst $inst_name] findITerm D]

  # Hold cells that serve the register alone stay in front of it, and the
  # patch drives the first of them.
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match hold* [$driver getName]]} break
    set iterm [$driver findITerm A]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::rewired [$old getName]
    $iterm disconnect
  }
  set net [odb::dbNet_create $::block "eco_[string map {\[ _ \] _} $port]"]
  $iterm connect $net
  dict set ::port_net $port $net
  return $old
}
# The frozen inverter that drove each bit of winner goes on driving the
# compare, and gives the adder the true metric.
for {set bit 0} {$bit < 32} {incr bit} {
  set metric [drive_data "winner_d\[$bit\]" [register "u_detect.u_sequencer.winner\[$bit\]"]]
  if {$metric eq "NULL"} {
    error "ECO: winner\[$bit\] had no data input"
  }
  dict set port_net "decide_metric\[$bit\]" $metric
  dict set port_net "decide_metric_n\[$bit\]" [qn_of "u_detect.u_sequencer.decide_metric\[$bit\]"]
}
drive_data winner_carry_d [escaped "u_detect.u_sequencer.winner_carry\$_DFF_P_"]
drive_data decide_invert_d [escaped "u_detect.u_sequencer.decide_invert\$_DFF_P_"]
foreach bit {0 1 2} {
  drive_data "decide_shift_d\[$bit\]" [escaped "u_detect.u_sequencer.decide_shift\[$bit\]\$_DFF_P_"]
}
foreach bit {0 1} {
  drive_data "cfg_hysteresis_d\[$bit\]" [escaped "u_config.cfg_hysteresis\[$bit\]\$_DFFE_PP_"]
  drive_data "go_hysteresis_d\[$bit\]" [escaped "u_detect.go_hysteresis\[$bit\]\$_DFF_P_"]
  drive_data "early_hysteresis_d\[$bit\]" [escaped "u_detect.early_hysteresis\[$bit\]\$_DFF_P_"]
  drive_data "read_hysteresis_d\[$bit\]" [escaped "u_detect.read_hysteresis\[$bit\]\$_DFF_P_"]
  set reply [register "u_config.reply_word\[[expr {$bit + 1}]\]"]
  dict set port_net "reply_base\[$bit\]" [drive_data "reply_d\[$bit\]" $reply]
}

foreach port $eco_ports {
  if {![dict exists $port_net [lindex $port 0]]} {
    error "ECO: port [lindex $port 0] of the patch logic has no net"
  }
}

# DRIVERS OF THE PATCH'S INPUTS
# A frozen inverter that now drives the patch too becomes an INVx1, which has
# the footprint of INVxp33 and INVxp67 and so keeps its place. An INVxp33 on
# a metric bit took 137 ps at SS to drive the adder and its four old loads,
# and that path missed setup by 6.8 ps in sign-off.
dict for {port net} $port_net {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^INVxp(33|67)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      $driver swapMaster [$db findMaster INVx1_ASAP7_75t_$flavour]
      puts $report "resized [$driver getName] from $master to INVx1_ASAP7_75t_$flavour"
    }
  }
}

# PATCH LOGIC
# The adder's cells carry the names of their generate blocks. Dots and
# brackets in a flat name would read as hierarchy in the parasitics, so they
# become underscores.
proc plain {name} {
  return [string trim [string map {\\ "" . _ \[ _ \] _} $name] _]
}

set internal [dict create]
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "eco_hysteresis_[plain $name]"]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {[dict exists $port_net $net_name]} {
      set net [dict get $port_net $net_name]
    } else {
      if {![dict exists $internal $net_name]} {
        dict set internal $net_name [odb::dbNet_create $block "eco_hysteresis_[plain $net_name]"]
      }
      set net [dict get $internal $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# DEAD LOGIC
# Cells whose outputs no longer reach any pin are removed, repeatedly. Nets
# are followed by name, since a removed net's handle is gone.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  set next {}
  foreach name [lsort -unique $rewired] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength $drivers] != 1} {
      lappend next $name
      continue
    }
    set inst [lindex $drivers 0]
    if {[string match "*\$*" [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      lappend next $name
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend next [$input getName]
      }
    }
    puts $report "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
  set rewired $next
}
# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# SEQUENCER FENCE
# The cells that gather inside the fence that was left free for them join
# it, so legalizing keeps them beside the winner loop. The field's logic
# gathers at the configuration registers instead, outside the fence.
set fence [$block findGroup sequencer]
if {$fence eq "NULL"} {
  error "ECO: the database has no sequencer fence"
}
set fence_boxes {}
foreach box [[$fence getRegion] getBoundaries] {
  lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_fence {inst} {
  lassign [$inst getLocation] x y
  foreach box $::fence_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# PLACEMENT
# The patch logic starts at the centre of the winner register, and each
# cell then moves to the mean of the cells it connects to over nets of a
# few pins, five times over, so that it gathers between its registers. Only
# new cells are then legalized; every other instance is locked meanwhile.
set xs {}
set ys {}
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [[find_inst [register "u_detect.u_sequencer.winner\[$bit\]"]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre [list [expr {round([tcl::mathop::+ {*}$xs] / 32.0)}] [expr {round([tcl::mathop::+ {*}$ys] / 32.0)}]]
foreach inst $added {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setLocation {*}$centre
  }
}
foreach round {1 2 3 4 5} {
  foreach inst $added {
    if {[string match SDF* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 8} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
    }
  }
}
set fenced 0
foreach inst $added {
  if {[in_fence $inst]} {
    $fence addInst $inst
    incr fenced
  }
}
puts $report "new cells in the sequencer fence: $fenced of [llength $added]"
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# TIMING REPAIR OF THE PATCH
# Repair may size the new cells and buffer the nets that reach them, which
# also splits the new loads off the frozen registers' outputs. Every other
# instance and net is held meanwhile. Buffers it adds join the new cells and
# the fence. The setup margin keeps the frozen compare, whose register now
# drives the adder too, above its own.
foreach inst $added {
  set is_new([$inst getName]) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {[info exists is_new([[$iterm getInst] getName])]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])]} {
    $inst setDoNotTouch 1
  }
}
set before [llength [$block getInsts]]
source flow/common/wire_rc.tcl
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -sequence sizeup,vt_swap,buffer
repair_timing -hold -hold_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  } elseif {!($inst in $added)} {
    lappend added $inst
    if {[in_fence $inst]} {
      $fence addInst $inst
    }
    $inst setPlacementStatus PLACED
  }
}
puts $report "repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts $report "placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $added} {
      set touched 1
      break
    }
  }
  if {$touched || [string match eco_* [$net getName]] || $net eq $take_n} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts $report "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# FILL BACK
# A fill cell returns under its own name where no new cell overlaps it. The
# sites left over are filled anew under their own prefix.
set boxes {}
foreach inst $added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set returned 0
foreach fill $fill_cells {
  lassign $fill name master_name x y orient status
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set covered 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      set covered 1
      break
    }
  }
  if {$covered} {
    puts $report "fill taken away: $name $master_name at $x $y"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr returned
}
puts $report "fill cells put back under their names: $returned of [llength $fill_cells]"
set before [llength [$block getInsts]]
filler_placement -prefix ECO_FILLER_ $fill_masters
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    puts $report "fill added: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
puts $report "fill cells added: [expr {[llength [$block getInsts]] - $before}]"
global_connect

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_propagated_clock [all_clocks]
puts $report [format "setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(ECO_REPORT).hold
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $::env(ECO_REPORT).setup
report_checks -path_delay max -corner slow -from [get_cells {u_detect.u_sequencer.decide_metric*}] -group_path_count 3 -digits 1 > $::env(ECO_REPORT).metric
puts $report "cells added: [llength $added], removed: $removed"
close $report
write_db $::env(ECO_OUT)
