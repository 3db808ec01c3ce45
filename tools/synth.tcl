# env: DESIGN_TOP RTL_FILES SDC_FILE SYNTH_DIR THREADS PLATFORM_DIR WRITE_QUEUE_DEPTH
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
set_thread_count $::env(THREADS)

# slow corner, LVT first so that it sets the units and gives flops and clock cells
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# cells kept out
# Every flop must have a scan twin with the same clock edge, so DFFHQx4 and the falling-edge flops
# stay out. Flops, latches and clock cells come from LVT alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHL* DLL* SDF*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
    CKINVDC*_ASAP7_75t_R CKINVDC*_ASAP7_75t_SL
}

# registers as written
set_design_rules -same_polarity -needed_arms
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter WRITE_QUEUE_DEPTH=$::env(WRITE_QUEUE_DEPTH) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
write_register_record -flat $out/registers.tsv

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
