# a violation that the router left between a routed net and a held one, appended to its report
set file [open $::env(HELD_DIR)/route_drc.rpt a]
puts $file "violation type: Short"
puts $file "\tsrcs: net:[lindex $::routed_nets 0] net:VSS"
puts $file "\tbbox = (10.0000, 10.0000) - (10.0180, 10.0180) on Layer M2"
close $file
