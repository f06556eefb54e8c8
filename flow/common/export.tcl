# STAGE EXPORT
# A stage's database leaves as DEF and Verilog, and as a Verilog copy without
# the scan outputs for the equivalence check.
read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUT).noscan.v
