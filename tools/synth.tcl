set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# Cells come first because the first library sets the time unit (ps), and the
# SRAM view is in ns. SLVT stays out, so only repair can bring it in.
foreach vt {R L} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# CELLS
# SLVT is not read, and is barred too, so that only repair on failing paths
# brings it in. DFFHQx4 has no scan twin, and scan flops and clock gates come
# only from the scan swap and the RTL wrappers.
set_dont_use -quiet {*_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# REGISTERS
# Registers keep their names and values, so the sign-off RTL check and the
# equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg*]

synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 > $out/synth_paths.txt
