# SPARE FLOPS
# The tree builder stops at a dont_touch sink, so the spare flops are free
# while it runs. post_cts.tcl holds them again.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}
