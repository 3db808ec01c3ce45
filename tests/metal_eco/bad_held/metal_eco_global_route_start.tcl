# the held session's own hook, as the flow runs it
source [file dirname [info script]]/../../../tools/hooks/metal_eco_global_route_start.tcl
