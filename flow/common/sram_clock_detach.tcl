# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers that feed them, which costs hold buffers on every
# input. Their clock pins leave the clock net here and are hung on the
# register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
  puts "SRAM clock: [$inst getName] taken off [$net getName] for the tree"
}

source [file join [file dirname [info script]] spare_release.tcl]
