# The router's own check of the whole layout once the new wires are spliced in. The held session
# never sees the non-default spacing of the nets that it holds as special wiring, so this check is
# what finds a new wire too close to one of them. A rule violation stops the step. The check also
# lists two wiring findings that break no rule, and they are counted apart: an overlap where a branch
# ends on the segment of the net that it joins, and a dead end where a trimmed branch keeps the stub
# that lands its part above the ECO's masks. Either stops the step on a net that the ECO did not change.
detailed_route -check_only -output_drc $::env(STAGE_DIR)/reports/spliced_drc.rpt
set report [open $::env(STAGE_DIR)/reports/spliced_drc.rpt]
set text [read $report]
close $report
set rule_violations 0
set findings [dict create]
foreach spliced_entry [lrange [split [regsub -all {violation type:} $text "\x01"] "\x01"] 1 end] {
    set kind [string trim [lindex [split $spliced_entry \n] 0]]
    if {![regexp {srcs:([^\n]*)} $spliced_entry - sources]} { error "metal ECO: a finding without its sources in spliced_drc.rpt" }
    set nets [lmap {- net} [regexp -all -inline {net:(\S+)} $sources] { set net }]
    set touched [expr {[llength $nets] == 1 && [dict exists $::changed [lindex $nets 0]]}]
    if {$kind in {Overlap DeadEnd} && $touched} {
        dict incr findings "$kind [lindex $nets 0]"
    } else {
        incr rule_violations
        if {$rule_violations <= 10} { puts "metal ECO: after the splice: $kind on [join $nets {, }]" }
    }
}
set counted [regexp -all -line {^violation type:} $text]
if {$counted != $rule_violations + [tcl::mathop::+ 0 {*}[dict values $findings]]} {
    error "metal ECO: $counted entries in spliced_drc.rpt, not all read"
}
if {$rule_violations > 0} { error "metal ECO: the router's check found $rule_violations violations after the splice" }
set overlaps [lmap key [dict keys $findings] { expr {[lindex $key 0] eq "Overlap" ? [lindex $key 1] : [continue]} }]
set dead_ends [lmap key [dict keys $findings] { expr {[lindex $key 0] eq "DeadEnd" ? [lindex $key 1] : [continue]} }]
puts "metal ECO: the router's check found no violations after the splice; wiring findings on changed nets: [llength $overlaps] nets with a branch overlapping the segment it joins, [llength $dead_ends] nets with a kept stub ([join $dead_ends {, }])"
