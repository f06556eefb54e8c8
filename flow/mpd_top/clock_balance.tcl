# CLOCK BALANCE
# Corrections to the built tree, mostly at the slow corner's late arrivals.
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

# SLICE REGISTERS
# The tree builder takes one insertion delay for a hardened block, the same
# for each of its clock pins and not the mean of the slice's registers, so
# the top's registers come late against the slices' own: by about 150 ps on
# fe_clk, whose tree inside the slice is short, and by some 30 ps on clk.
# Timed flat, the slices' registers set the mean arrival that the top's port
# budgets count from. The slice's view folder gives each clock's mean
# arrival at its registers (SLICE_INSERTION, slow corner), and the top's
# registers of a clock that are late by more than 10 ps against the slices'
# are brought back to them.
set insertion [dict create]
set channel [open $::env(SLICE_INSERTION)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set insertion {*}$line
  }
}
close $channel

set slices [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mpd_slice"} continue
  set inst
}]
proc slice_arrival {clock slices insertion} {
  mean [lmap slice $slices {
    expr {[pin_arrival [$slice findITerm $clock]] + [dict get $insertion $clock]}
  }]
}

proc top_lateness {clock slices insertion} {
  set own [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    get_property $pin arrival_max_rise
  }]
  set inside [lmap slice $slices {
    expr {[pin_arrival [$slice findITerm $clock]] + [dict get $insertion $clock]}
  }]
  set late [expr {[mean $own] - [mean $inside]}]
  puts [format "Clock balance: %s registers of the top at %.1f ps, the slices' at %.1f ps" $clock [mean $own] [mean $inside]]
  return $late
}

# The lateness is made up at the eight slice pins, each of which gets one
# more clock buffer in front of it a round, until the top's registers lie
# within 10 ps of the slices'. Moving the top's own leaves up their branches
# instead spread the top's fe_clk registers over 93 ps.
set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set pin_buffers 0
foreach clock [dict keys $insertion] {
  set late [top_lateness $clock $slices $insertion]
  for {set round 0} {$round < 10 && $late > 10} {incr round} {
    foreach slice $slices {
      set pin [$slice findITerm $clock]
      set net [$pin getNet]
      set buffer [odb::dbInst_create $block $pin_buffer slice_clock_buffer_$pin_buffers]
      set inner [odb::dbNet_create $block slice_clock_$pin_buffers]
      $inner setSigType CLOCK
      set box [$pin getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      $pin disconnect
      $pin connect $inner
      [$buffer findITerm Y] connect $inner
      incr pin_buffers
    }
    estimate_parasitics -placement
    set late [top_lateness $clock $slices $insertion]
  }
}
puts "Clock balance: $pin_buffers buffers in front of the slices' clock pins"

# PORT REGISTERS
# Port budgets count from the mean arrival of all registers at each corner,
# and sign-off takes it one corner at a time. A port register whose leaf is
# mostly wire reaches the mean at the slow corner and comes late at the fast
# one, which closes the window of a tight port such as sr_cca_hold. Each
# port register that lies more than 15 ps off the mean at either corner is
# hung on the leaf net of its own branch, within 40 um, whose registers lie
# nearest the mean at both corners. A leaf takes at most four more
# registers, so its own arrival stays as measured. The arrivals are those of
# the port budgets' own helper, midway between early and late.
proc corner_arrivals {} {
  set arrivals [dict create]
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict for {pin latency} $pins {
      dict set arrivals [get_full_name $pin] $corner $latency
    }
  }
  return $arrivals
}

proc pin_name {iterm} {
  get_full_name [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Largest distance from the corners' means of a set of clock pins' mean.
proc corner_offset {arrivals means names} {
  set worst 0.0
  dict for {corner mean} $means {
    set own [mean [lmap name $names { dict get $arrivals $name $corner }]]
    set worst [expr {max($worst, abs($own - $mean))}]
  }
  return $worst
}

set arrivals [corner_arrivals]
set means [dict create]
foreach corner [dict keys [dict get $arrivals [lindex [dict keys $arrivals] 0]]] {
  dict set means $corner [mean [lmap {name corners} $arrivals { dict get $corners $corner }]]
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set names [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} continue
    set name [pin_name $iterm]
    if {![dict exists $arrivals $name]} continue
    set name
  }]
  if {![llength $names]} continue
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net $x $y [corner_offset $arrivals $means $names] [branch_root $net]]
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
set unmoved {}
set taken [dict create]
set reach [expr {40 * $dbu}]
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![dict exists $arrivals [pin_name $clock_pin]]} continue
  set off [corner_offset $arrivals $means [list [pin_name $clock_pin]]]
  if {$off <= 15} continue
  set root [branch_root [$clock_pin getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_off $off
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_off leaf_root
    if {$leaf_root ne $root || abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
    if {$leaf_off < $best_off - 10} {
      set best $net
      set best_off $leaf_off
    }
  }
  if {$best ne "" && $best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr taken [$best getName]
    incr rehung
    puts [format "Clock balance: port register %s %.1f ps off the mean, hung on %s (%.1f ps)" $name $off [$best getName] $best_off]
  } else {
    lappend unmoved $clock_pin
  }
}
puts [format "Clock balance: %d of %d port registers hung on leaves nearer the mean at every corner" $rehung \
  [dict size $port_registers]]
estimate_parasitics -placement

# LATE PORT REGISTERS
# Port registers that are late at the slow corner and found no leaf nearer
# the mean move with their leaf: its buffer goes up its branch to the net
# that makes up for the leaf's lateness best.
set slow_corner [lindex [dict keys $means] 0]
set slow_mean [dict get $means $slow_corner]
set late_leaves [dict create]
foreach clock_pin $unmoved {
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set names [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set name [pin_name $iterm]
    if {![dict exists $arrivals $name]} continue
    set name
  }]
  set late [expr {[mean [lmap name $names { dict get $arrivals $name $slow_corner }]] - $slow_mean}]
  if {$late > 15} {
    dict set late_leaves [$net getName] [list $driver $late]
  }
}
set lifted 0
dict for {net entry} $late_leaves {
  lassign $entry driver late
  set above [lift_clock_pin [[$driver getInst] findITerm A] $late]
  if {$above ne ""} {
    incr lifted
    puts [format "Clock balance: leaf %s of port registers %.1f ps late, moved up to %s" $net $late $above]
  }
}
puts "Clock balance: $lifted of [dict size $late_leaves] late leaves of port registers moved up their branches"
estimate_parasitics -placement
set target [mean [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match u_slice* [get_full_name $pin]]} continue
  get_property $pin arrival_max_rise
}]]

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
