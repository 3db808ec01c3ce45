# Read after the functional constraints in the layout flow only. Scan shift and scan mode are
# left free so that repair also sees the shift paths, which need hold buffers between flops.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

# The enables themselves are constant in both sign-off modes, so their own paths are not repaired.
set_false_path -from [get_ports {scan_en scan_mode}]
