set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(SLICE_DB)

# CONSTRAINTS
# The slice's driving cells would be counted into every arc of the view, so
# those lines are left out of the copy that is read here.
set channel [open $::env(SLICE_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set copy $::env(OUT)/mpd_slice_views.sdc
set channel [open $copy w]
foreach line $lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
read_sdc $copy
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# One corner is loaded in this session, so the view holds that corner's
# clock-to-output delays alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mpd_slice_$::env(VIEW_ROLE) -cell_name mpd_slice $::env(OUT)/mpd_slice_$::env(VIEW_ROLE).lib
if {$::env(VIEW_ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/mpd_slice.lef
}
