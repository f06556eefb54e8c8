# HYSTERESIS PATCH PICTURE
# The sequencer fence and the strip around it, drawn with only the new cells
# (NEW_CELLS lists their names) and the wires of the nets that reach them,
# since the frozen cells and fill would hide them.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)
set block [ord::get_db_block]

set channel [open $::env(NEW_CELLS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set is_new($name) 1
}
close $channel

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    continue
  }
  set reaches_new 0
  foreach iterm [$net getITerms] {
    if {[info exists is_new([[$iterm getInst] getName])]} {
      set reaches_new 1
      break
    }
  }
  if {!$reaches_new && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(PICTURE)
