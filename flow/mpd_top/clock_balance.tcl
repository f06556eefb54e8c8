# CLOCK BALANCE
# Two corrections to the built tree, at the slow corner's late arrivals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_arrival {iterm} {
  get_property [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The net at the top of a branch of buffers: the clock port's net or a
# clock gate's output.
proc branch_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  expr {[llength $values] ? $sum / [llength $values] : 0.0}
}

# Moves a clock pin up its branch of buffers to the net whose arrival makes
# up best for the given lateness, and returns that net's name, or nothing
# where the pin stays.
proc lift_clock_pin {clock_pin late} {
  set net [$clock_pin getNet]
  if {[net_driver $net] eq ""} {
    return ""
  }
  set here [pin_arrival [net_driver $net]]
  set best $net
  set best_error [expr {abs($late)}]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set above [net_driver $net]
    if {$above eq ""} break
    set error [expr {abs($late - ($here - [pin_arrival $above]))}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq [$clock_pin getNet]} {
    return ""
  }
  $clock_pin disconnect
  $clock_pin connect $best
  $best getName
}

set registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {![string match u_slice* [get_full_name $pin]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set registers [lsort -real $registers]
set median [lindex $registers [expr {[llength $registers] / 2}]]
puts [format "Clock balance: clk registers at %.1f ps (median), %.1f ps (mean)" $median [mean $registers]]

# GATED BRANCHES
# The tree builder hangs every clock gate at the leaf level and builds the
# gate's own tree below it. The replay FIFO's gates each drive a 256-bit
# entry that spans the whole east column, so their registers are clocked up
# to 250 ps after the rest and every scan link between entries needs hold
# buffers. A gate whose registers are late is moved up its branch to the
# net whose arrival makes up for the lateness best.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set late [expr {[mean [lmap iterm [clock_sinks [[$inst findITerm GCLK] getNet]] { pin_arrival $iterm }]] - $median}]
  set net [lift_clock_pin [$inst findITerm CLK] $late]
  if {$net ne ""} {
    incr moved
    puts [format "Clock balance: gate %s %.1f ps late, moved up to %s" [$inst getName] $late $net]
  }
}
puts "Clock balance: $moved gates moved"
estimate_parasitics -placement

# PORT REGISTERS
# Port budgets count from the mean arrival of all registers, and a register
# on a port path must lie within 30 ps of it. Each port register that lies
# further off is hung on the leaf net of its own branch, within 40 um, whose
# registers lie nearest the mean. A leaf takes at most four more registers,
# so its own arrival stays as measured.
set target [mean [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match u_slice* [get_full_name $pin]]} continue
  get_property $pin arrival_max_rise
}]]

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {![llength $sinks]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y [mean [lmap iterm $sinks { pin_arrival $iterm }]] [branch_root $net]]
}

set port_registers [dict create]
set data_ports [get_ports -quiet [lmap port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk fe_clk rst_n fe_rst_n scan_en} || [string match scan_* $name]} continue
  set name
}]]
foreach path_end [concat [find_timing_paths -to $data_ports -group_path_count 100000 -endpoint_path_count 1] \
                    [find_timing_paths -from $data_ports -group_path_count 100000 -endpoint_path_count 1]] {
  foreach end {startpoint endpoint} {
    set pin [get_property $path_end $end]
    if {[get_property -quiet $pin direction] eq ""} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_slice* $name]} {
      dict set port_registers $name {}
    }
  }
}

set rehung 0
set taken [dict create]
set reach [expr {40 * $dbu}]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set off [expr {[pin_arrival $clock_pin] - $target}]
  if {abs($off) <= 15} continue
  set root [branch_root [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_off [expr {abs($off)}]
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y arrival leaf_root
    if {$leaf_root ne $root || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
    if {abs($arrival - $target) < $best_off - 10} {
      set best $net
      set best_off [expr {abs($arrival - $target)}]
    }
  }
  if {$best ne "" && $best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr taken [$best getName]
    incr rehung
  }
}
puts [format "Clock balance: %d of %d port registers hung on leaves nearer the mean of %.1f ps" $rehung \
  [dict size $port_registers] $target]
estimate_parasitics -placement

# EARLY PORT REGISTERS
# Port registers still clocked well before the mean get a buffer on their
# clock pins, shared by those on one leaf net and sized to their number.
# Each round adds one stage where they are still early.
proc delay_cell {loads} {
  set name [expr {$loads <= 4 ? "BUFx2_ASAP7_75t_R" : ($loads <= 12 ? "BUFx4f_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R")}]
  [ord::get_db] findMaster $name
}

set delayed [dict create]
set stages 0
for {set round 0} {$round < 3} {incr round} {
  set early [dict create]
  foreach name [dict keys $port_registers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[pin_arrival $clock_pin] - $target < -25} {
      dict lappend early [[$clock_pin getNet] getName] $clock_pin
    }
  }
  if {![dict size $early]} break
  dict for {leaf pins} $early {
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [delay_cell [llength $pins]] clock_delay_buffer_$stages]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $leaf]
    set net [odb::dbNet_create $block clock_delay_$stages]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach clock_pin $pins {
      $clock_pin disconnect
      $clock_pin connect $net
      dict set delayed [[$clock_pin getInst] getName] {}
    }
    incr stages
  }
  estimate_parasitics -placement
}
puts "Clock balance: [dict size $delayed] early port registers delayed by $stages buffers"
