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

# DELAYED INPUTS
# Two inputs get delay cells behind their port buffers, kept out of the
# repairs. Timed flat, the mean arrival of fe_clk counts the slices' own
# registers, which the tree clocks about 130 ps before the top's, and the
# input of scan chain 17 then misses hold by 34 ps at FF; two cells (about
# 80 ps at FF) leave its budget of 400 ps ample room. The capture register
# of sr_cca_hold is timed against a reference register on another branch of
# the tree, so the derates leave it a narrow window: on extracted wires it
# missed hold by 4 ps at FF where setup kept 49 ps at SS. One small cell
# (about 15 ps at FF, 35 ps at SS) goes in before the flow's own hold repair.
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
  puts "Delayed input: $port behind $stages $cell"
}

delay_input {scan_in[17]} HB4xp67_ASAP7_75t_R 2
delay_input sr_cca_hold HB1xp67_ASAP7_75t_R 1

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
