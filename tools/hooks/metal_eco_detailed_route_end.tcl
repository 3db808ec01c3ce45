# The router's own check of the whole layout once the new wires are spliced in. The held session
# never sees the non-default spacing of the nets that it holds as special wiring, so this check is
# what finds a new wire too close to one of them; any violation stops the step.
detailed_route -check_only -output_drc $::env(STAGE_DIR)/reports/spliced_drc.rpt
set violations [exec wc -l < $::env(STAGE_DIR)/reports/spliced_drc.rpt]
if {$violations > 0} { error "metal ECO: the router's check found violations after the splice ($violations report lines)" }
puts "metal ECO: the router's check found no violations after the splice"
