# The shared scripts read the kit's views only, so the slice's views are read
# before the scripts named in SCRIPT, which run in turn. Its LEF needs the technology LEF first,
# and the script's own second read of that file only repeats warnings.
if {[info exists ::env(VIEW_LEF)]} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  read_lef $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_LIB)]} {
  read_liberty $::env(VIEW_LIB)
}
foreach script $::env(SCRIPT) {
  source $script
}
