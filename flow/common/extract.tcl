# EXTRACTION FOR THE LAST REPAIR
# OpenRCX with the platform's rules and its via resistances, which the cuts
# take from setRC.tcl. The router's own extraction leaves the cuts without
# resistance, and read the worst hold end of the top 6 to 11 ps better.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list {*}[lmap vt {R L SL} { set _ $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
    $platform/lef/fakeram_256x128.lef {*}$::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilo_ohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTION DONE"
