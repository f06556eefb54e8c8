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
