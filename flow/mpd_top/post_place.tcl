# SPARE FLOPS
# A chain may start on a spare flop, whose scan input takes a port buffer
# below, so the spare flops are free here and until the tree is built.
source [file join $::env(TOP_FLOW_DIR) .. common spare_release.tcl]

# PORT BUFFERS
# Every input that reaches logic must meet a buffer at its pin. The flow's
# port buffering leaves fe_rst_n, which reaches only the reset synchronizer's
# asynchronous pins, without one, so such inputs get one here. Inputs that
# reach only the slices' pins need none. The buffers are kept out of the
# repairs, which would take them out again as buffers that do not pay.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk fe_clk}} continue
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^BUF} [$master getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_buffered_$count]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setDoNotTouch 1
  puts "Port buffer: $name on port_buffer_$count"
  incr count
}

# DELAYED INPUT
# The capture register of sr_cca_hold is timed against a reference register
# on another branch of the tree, and sign-off takes that register at each
# corner on its own, so the derates leave the path a window of some 50 ps.
# The flow's repair, which times both corners against one reference, padded
# it up to 28 ps of hold at FF and left 9.5 ps of setup at SS in sign-off,
# and -0.8 ps flat. One delay cell (about 38 ps at FF, 85 ps at SS) goes in
# behind the port buffer instead, and every net from the port to the
# register is kept out of the repairs. Its size and threshold are chosen
# again on the routed top (route_fix.tcl), once the clock arrivals that set
# the window are known.
proc delay_input {port cell stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set net ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$net eq ""} {
    error "$port has no port buffer"
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  regsub -all {[^A-Za-z0-9]+} $port _ label
  set delays {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set delay [odb::dbInst_create $block $master ${label}_delay_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block ${label}_delayed_$stage]
    [$delay findITerm Y] connect $net
    lappend delays $delay
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach delay $delays {
    $delay setDoNotTouch 1
  }

  # Nets with a single load, from the port on to the first register.
  set net [[$block findBTerm $port] getNet]
  set kept 0
  for {set depth 0} {$depth < 12} {incr depth} {
    $net setDoNotTouch 1
    incr kept
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {[regexp {^(SDF|DFF)} [[$load getMaster] getName]]} break
    set output ""
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} break
    set net $output
  }
  puts "Delayed input: $port behind $stages $cell, $kept nets kept out of the repairs"
}

delay_input sr_cca_hold HB4xp67_ASAP7_75t_R 1

# REGIONS AFTER PLACEMENT
# The placer keeps every cell out of a region that it does not belong to,
# and clock, hold and repair buffers join no region, so the clock tree put
# the replay FIFO's leaf buffers outside the east column, up to 60 um from
# their registers. The inclusive regions have served placement and are
# removed. The sequencer's fence stays, to keep its room for the later change.
foreach group [$block getGroups] {
  if {[$group getName] ne "sequencer"} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] ne "sequencer"} {
    odb::dbRegion_destroy $region
  }
}
puts "Regions kept after placement: [lmap region [$block getRegions] { $region getName }]"

source $::env(TOP_FLOW_DIR)/scan_enable.tcl
