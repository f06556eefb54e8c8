# LAST REPAIR ON THE ROUTED TOP
# The estimate that the repairs before routing work from reads a gated
# branch of the tree up to 60 ps later than extraction does, so a few hold
# ends that it passes miss after routing, and a scan enable net ended 3 ps
# over the slew limit. This stage times the routed top on extracted wires,
# repairs slew, setup and hold with the slice's views of both corners, places only
# the new cells and routes only the nets whose pins changed. Settings:
# FIX_DB (the routed top, written back), FIX_SPEF (its extraction), FIX_SDC
# and FIX_REPORT.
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
read_db $::env(FIX_DB)
set ::clock_tree_built 1
read_sdc $::env(FIX_SDC)
set_propagated_clock [all_clocks]
# The ports get the sign-off budget's driver, so that slews reach the cells
# behind them as in sign-off.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Sign-off checks the slews of the scan enable tree in both modes, and the
# timer gives a net held by case analysis no slew, so the enable is left free.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(FIX_REPORT) w]

# MARGINS
# The goals are 5 ps of hold at FF and 20 ps of setup at SS, in sign-off and
# in flat timing. On this extraction the worst hold end read as sign-off read
# it (-14.6 against -14.5 ps), and the worst setup path as flat timing read it
# (6.8 ps, sign-off 13.2), so 2 ps are kept over the hold goal and 7 ps over
# the setup goal. Setup repair only sizes and swaps thresholds. Slews keep 3%
# of the limit in hand.
set hold_margin 7
set setup_margin 27
set slew_margin 3

proc timing_line {label} {
  puts $::report [format "%s: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  flush $::report
}

# PARASITICS
# The routed top as flow/common/extract.tcl extracts it (FIX_SPEF), which is
# how sign-off extracts it.
read_spef $::env(FIX_SPEF)
timing_line "routed"
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(FIX_REPORT).hold_before

# FILL
# Fill takes every free site, so it leaves before repair and comes back after.
set fill_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fill_masters $master
    odb::dbInst_destroy $inst
  }
}
set fill_masters [lsort -unique $fill_masters]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# REPAIR
# Every cell keeps its place; new cells are placed in the gaps beside them.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# DELAYED INPUTS
# The delay cells behind sr_cca_hold's port buffer (post_place.tcl) are
# chosen here, on the routed top, among the kit's hold buffers of each
# threshold: sign-off's window on that path is set by the derated clock
# latencies of its reference register and its capture register, which
# exist only now. Sign-off takes the reference register nearest the mean
# at each corner on its own, and this session one for both, so the slacks
# are corrected by the difference of those registers' arrivals. Flat timing
# takes its reference among the slices' registers too, and read this path's
# setup 12.5 ps under sign-off in release 1.2, so setup aims at 20 + 13 + 3
# ps and hold at 5 + 3 ps, and the choice maximizes the smaller of the two
# surpluses, the hold one weighed by 2.2, what a delay costs at SS for what
# it gives at FF. Release 1.2 kept the HB4xp67 in RVT (+25.9 ps of setup at
# SS and +14.3 ps of hold at FF in sign-off, +13.4 ps of setup flat); every
# candidate's slacks are in the log. The low threshold flavours take less
# at SS for what they give at FF, which widens the window.
proc corner_reference_shift {port} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set arrivals [::clock_arrival::sinks clk]
  set channel [open $::env(FIX_SDC)]
  set used ""
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_input_delay*" $line] && [string match "*\{$port\}*" $line] &&
        [regexp -- {-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin]} {
      set used $pin
    }
  }
  close $channel
  if {$used eq ""} {
    error "$port has no reference pin in $::env(FIX_SDC)"
  }
  set shifts [dict create]
  dict for {corner pins} $arrivals {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set nearest ""
    set gap 1e9
    set used_at ""
    dict for {pin time} $pins {
      if {abs($time - $mean) < $gap} {
        set gap [expr {abs($time - $mean)}]
        set nearest $time
      }
      if {[get_full_name $pin] eq $used} {
        set used_at $time
      }
    }
    if {$used_at eq ""} {
      error "reference pin $used has no arrival at $corner"
    }
    dict set shifts $corner [expr {$nearest - $used_at}]
  }
  return $shifts
}

proc path_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner]
  if {![llength $paths]} {
    error "no $kind path to $pin at $corner"
  }
  get_property [lindex $paths 0] slack
}

set delay_cells [lsort [lmap inst [$block getInsts] {
  if {![string match *_delay_* [$inst getName]] || ![$inst isDoNotTouch]} continue
  $inst getName
}]]
if {[llength $delay_cells]} {
  set shifts [corner_reference_shift sr_cca_hold]
  set capture {u_detect.cca_hold_q$_SDFF_PP0_/D}
  set options {}
  foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {R L SL} {
      lappend options ${size}_ASAP7_75t_$vt
    }
  }
  set chosen {}
  set best_score -1e9
  foreach inst_name $delay_cells {
    [$block findInst $inst_name] setDoNotTouch 0
  }
  set first [lindex $delay_cells 0]
  set second [lindex $delay_cells 1]
  foreach a $options {
    foreach b [expr {$second eq "" ? [list ""] : $options}] {
      replace_cell $first $a
      if {$second ne ""} {
        replace_cell $second $b
      }
      set setup [expr {[path_slack $capture max slow] - [dict get $shifts slow]}]
      set hold [expr {[path_slack $capture min fast] + [dict get $shifts fast]}]
      set score [expr {min($setup - 36.0, 2.2 * ($hold - 8.0))}]
      puts [format "delayed input candidate %s %s: setup %.1f ps, hold %.1f ps" $a $b $setup $hold]
      if {$score > $best_score} {
        set best_score $score
        set chosen [list $a $b $setup $hold]
      }
    }
  }
  lassign $chosen a b setup hold
  replace_cell $first $a
  if {$second ne ""} {
    replace_cell $second $b
  }
  foreach inst_name $delay_cells {
    [$block findInst $inst_name] setDoNotTouch 1
  }
  puts $report [format "delayed input: %s as %s, setup at SS %.1f ps, hold at FF %.1f ps (reference shift %.1f / %.1f ps)" \
    [join $delay_cells " and "] [string trim "$a $b"] $setup $hold [dict get $shifts slow] [dict get $shifts fast]]
}

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -sequence size,vt_swap -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    puts $report "added $name [[$inst getMaster] getName]"
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    puts $report "resized $name [dict get $before $name] to [[$inst getMaster] getName]"
  }
}

# ROUTING
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $changed} {
      set touched 1
      break
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts $report "cells added or resized: [llength $changed], nets routed again: $rerouted"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

filler_placement $fill_masters
global_connect

timing_line "repaired, new nets without wire"
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $::env(FIX_REPORT).hold_after
close $report
write_db $::env(FIX_DB)
