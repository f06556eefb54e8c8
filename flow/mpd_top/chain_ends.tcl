# SCAN CHAIN ENDS AND UNLOADED BUFFERS ON THE ROUTED TOP
# Sourced by chain_fix.tcl on the routed top, ahead of the extraction and
# the last repair; names in ::edited_nets every net whose pins change.
#
# A spare flop's data input is tied low, and the kit's setup and hold checks
# on SDFH's scan input are conditioned on the data input and the shift
# enable, so at a chain's scan input or output a spare flop makes the port's
# check differ between the functional and the shift mode, and with it the
# level's two timing views. The stitch by clock leaf after the tree puts
# the spare flops, each alone on its leaf, where the nearest-leaf walk
# meets them, which was the head and the tail of the top's chain 16 in
# release 1.2. Here the other flop of the chain nearest to the scan input
# port, with an even number of inverters on its outgoing link, is taken out
# of its place and put in front of the head spares, and the one nearest to
# the scan output port behind the tail spares, so that no chain starts or
# ends on a spare flop. The chain keeps its members, its length and its
# polarity.
#
# A flop's scan link may pass buffers and inverters that a repair put in
# (BUF*, HB*, INV*); its scan output is QN, which the flop's logic reads
# too, so only scan inputs and link buffers are moved, never a QN net.
set block [ord::get_db_block]
set ::edited_nets {}

proc chain_spare {inst} {
  string match spare_*_sdfh* [$inst getName]
}

proc chain_edit {net} {
  if {$net ne "NULL" && $net ne ""} {
    lappend ::edited_nets [$net getName]
  }
}

# The scan input that a net reaches through link cells, and the number of
# inverters on the way, or {} when it reaches none or more than one.
proc chain_next {net} {
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverters depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $iterm $inverters]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $depth < 10} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out [expr {$inverters + [string match INV* $master]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    return {}
  }
  lindex $found 0
}

# The chain from a scan input port: a list of {flop inverters-into-it}.
proc chain_members {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set link [chain_next [$bterm getNet]]
  set members {}
  while {[llength $link]} {
    lassign $link iterm inverters
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return {}
    }
    lappend members [list $inst $inverters]
    set link [chain_next [[$inst findITerm QN] getNet]]
    if {[llength $members] > 100000} {
      error "chain from $port does not end"
    }
  }
  return $members
}

# Takes a flop out of its chain: the next flop's scan input moves to the
# net that reaches the flop's own scan input.
proc chain_take_out {inst} {
  set in [[$inst findITerm SI] getNet]
  set link [chain_next [[$inst findITerm QN] getNet]]
  if {![llength $link]} {
    error "[$inst getName] has no next link"
  }
  set next [lindex $link 0]
  chain_edit [$next getNet]
  $next disconnect
  $next connect $in
  chain_edit $in
  [$inst findITerm SI] disconnect
}

proc chain_range {from to} {
  set indices {}
  for {set index $from} {$index < $to} {incr index} {
    lappend indices $index
  }
  return $indices
}

# Of the chain's places given, the flop nearest to the port that is no
# spare and whose outgoing link has an even number of inverters.
proc chain_pick {members port indices} {
  lassign [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] found x y
  set pick ""
  set place ""
  set best 0
  foreach index $indices {
    set inst [lindex $members $index 0]
    if {[chain_spare $inst] || $index + 1 >= [llength $members]} continue
    if {[lindex $members [expr {$index + 1}] 1] % 2} continue
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$pick eq "" || $distance < $best} {
      set pick $inst
      set place $index
      set best $distance
    }
  }
  list $pick $place
}

# The buffers between a moved end flop and its port were placed and sized
# for the spare flop that was there; they go, so that the port's net runs
# straight to the new end flop and the last repair (route_fix.tcl) buffers
# and pads it for the new distance. A cell is taken only while it is a
# buffer that drives nothing else and is free to change; an inverter stops
# the walk, so that the chain keeps its polarity.
proc chain_link_cell {inst} {
  expr {![$inst isDoNotTouch] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc chain_bare_input {flop} {
  set iterm [$flop findITerm SI]
  set net [$iterm getNet]
  set taken {}
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![chain_link_cell $driver] || [llength [$net getITerms]] != 2} break
    lappend taken $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $taken]} {
    return 0
  }
  chain_edit $net
  $iterm disconnect
  foreach inst $taken {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  $iterm connect $net
  llength $taken
}

proc chain_bare_output {flop port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  # The port's own buffer stays; the walk starts at its input.
  set port_buffer ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set port_buffer [$other getInst] }
  }
  if {$port_buffer eq ""} {
    return 0
  }
  set input [$port_buffer findITerm A]
  set net [$input getNet]
  set taken {}
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || $driver eq $flop || ![chain_link_cell $driver] || [llength [$net getITerms]] != 2} break
    lappend taken $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $taken] || $net ne [[$flop findITerm QN] getNet]} {
    return 0
  }
  chain_edit $net
  $input disconnect
  foreach inst $taken {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  $input connect $net
  llength $taken
}

set moved 0
for {set chain 0} {$chain < 64} {incr chain} {
  set port "scan_in\[$chain\]"
  if {[$block findBTerm $port] eq "NULL"} break
  set members [chain_members $port]
  if {![llength $members]} continue

  # HEAD
  if {[chain_spare [lindex $members 0 0]]} {
    set head [lindex $members 0 0]
    lassign [chain_pick $members $port [chain_range 1 [llength $members]]] pick index
    if {$pick eq ""} {
      error "chain $chain has no flop to put in front of its spare flops"
    }
    chain_take_out $pick
    set in [[$head findITerm SI] getNet]
    [$head findITerm SI] disconnect
    [$pick findITerm SI] connect $in
    [$head findITerm SI] connect [[$pick findITerm QN] getNet]
    chain_edit $in
    chain_edit [[$pick findITerm QN] getNet]
    puts "chain $chain: [$pick getName] moved from place $index to the head, before [$head getName],\
      [chain_bare_input $pick] buffers from the port taken out"
    incr moved
    set members [chain_members $port]
  }

  # TAIL
  if {[chain_spare [lindex $members end 0]]} {
    set tail [lindex $members end 0]
    set last [expr {[llength $members] - 1}]
    lassign [chain_pick $members "scan_out\[$chain\]" [chain_range 1 $last]] pick index
    if {$pick eq ""} {
      error "chain $chain has no flop to put behind its spare flops"
    }
    chain_take_out $pick
    set out [[$tail findITerm QN] getNet]
    set pick_out [[$pick findITerm QN] getNet]
    if {[llength [$out getBTerms]]} {
      error "[$tail getName] drives the scan output port without a buffer"
    }
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $pick_out
    }
    [$pick findITerm SI] connect $out
    chain_edit $out
    chain_edit $pick_out
    puts "chain $chain: [$pick getName] moved from place $index to the tail, after [$tail getName],\
      [chain_bare_output $pick "scan_out\[$chain\]"] buffers to the port taken out"
    incr moved
    set members [chain_members $port]
  }

  set head [lindex $members 0 0]
  set tail [lindex $members end 0]
  if {[chain_spare $head] || [chain_spare $tail]} {
    error "chain $chain still starts or ends on a spare flop"
  }
  set inverters 0
  foreach member $members {
    incr inverters [lindex $member 1]
  }
  puts "chain $chain: [llength $members] flops from [$head getName] to [$tail getName], $inverters link inverters"
}
puts "Chain ends: $moved flops moved"

# UNLOADED BUFFERS
# Buffers and inverters whose output reaches nothing (the old links above,
# and strings that a repair left on a scan input that the stitch by leaf
# moved) are taken out, back to the live net. Spares, cells kept from the
# repairs and cells on clock nets stay.
set removed 0
while {1} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] || [llength [$output getITerms]] > 1)} continue
    lappend found [list $inst $input $output]
  }
  if {![llength $found]} break
  foreach item $found {
    lassign $item inst input output
    chain_edit $input
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "Unloaded buffers: $removed taken out"
set ::edited_nets [lsort -unique $::edited_nets]
