# SCAN SWAP
# Every rising-edge flop becomes the scan flop of the same drive and threshold
# (DFFHQNx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_L). The scan flop keeps CLK, D and
# QN, so the new instance takes over the old one's name and nets. Flops with an
# asynchronous reset, which only the reset synchronizers use, have no scan
# twin and stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
    set scan_cell [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_cell eq "NULL"} {
      error "no scan flop SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $scan_cell $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  } elseif {[regexp {^(DFF|SDF|ASYNC)} $cell]} {
    lappend kept "[$inst getName] ($cell)"
  }
}

puts "Scan swap: $swapped flops now scan flops"
foreach flop $kept {
  puts "Scan swap: left as it is: $flop"
}
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQx4|DFFLQ)} [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
