# env: PLATFORM_DIR PATCH_FILE PATCH_TOP PATCH_CELLS PATCH_OUT
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}

# only the masters of free spares
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)
set_port_buffer -none

read_rtl -top $::env(PATCH_TOP) $::env(PATCH_FILE)
synthesize -goal area
write_netlist -noattr $::env(PATCH_OUT)
report_cell_usage
