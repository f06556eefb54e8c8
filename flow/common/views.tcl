# BLOCK VIEWS
# One corner is loaded in each session, so the view holds that corner's
# clock-to-output delays alone (VIEW_CORNER SS, TT or FF, VIEW_ROLE slow,
# typical or fast). The LEF is written in the slow session.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
# The kit's folder holds a second SIMPLE_RVT_FF file of another date, so
# the files are named one by one.
foreach vt {R L SL} {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                   OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                   SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Hardened blocks inside the level are timed by their own view of the same
# corner (VIEW_MACRO_LIBS).
if {[info exists ::env(VIEW_MACRO_LIBS)]} {
  foreach lib $::env(VIEW_MACRO_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)
set name [[ord::get_db_block] getName]

# CONSTRAINTS
# A driving cell on the ports would be counted into every arc of the view,
# so the copy that is read here leaves those lines out.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set copy $::env(VIEW_OUT)/${name}_$::env(VIEW_ROLE).sdc
set channel [open $copy w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel

# PARASITICS
# Extraction reaches the timer only through a SPEF file, which is read after
# the constraints, since a load set later is timed wrongly. The constraints
# are read first with ideal clocks so that the clock nets are known. Where
# sign-off's parasitics of the corner are given (VIEW_SPEF), they are read in
# place of the router's own extraction, so that the top's sign-off, its flow
# and flat timing see the slice alike.
read_sdc $copy
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
} else {
  set spef $::env(VIEW_OUT)/${name}_$::env(VIEW_ROLE).spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
read_spef $spef

# VIEWS
# The tree's own delay stays in the arcs, and the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$::env(VIEW_ROLE) -cell_name $name $::env(VIEW_OUT)/${name}_$::env(VIEW_ROLE).lib
if {$::env(VIEW_ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$name.lef
}

# INSERTION
source [file join [file dirname [info script]] clock_insertion.tcl]
