# BLOCK VIEWS
# One corner is loaded in each session, so the view holds that corner's
# clock-to-output delays alone (VIEW_CORNER SS, TT or FF, VIEW_ROLE slow,
# typical or fast). The LEF is written in the slow session.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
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
read_sdc $copy
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]

# VIEWS
# The tree's own delay stays in the arcs, and the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$::env(VIEW_ROLE) -cell_name $name $::env(VIEW_OUT)/${name}_$::env(VIEW_ROLE).lib
if {$::env(VIEW_ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$name.lef
}
