# The dont_touch marks of the spares and their tie nets in a routed database: every spare cell keeps
# its mark, used or not, and so does every tie net that still holds a spare.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(OUT_FILE) w]
set faults 0
set counts [dict create used_marked 0 used_unmarked 0 free_marked 0 free_unmarked 0 ties_marked 0 ties_unmarked 0]
set used [split [string trim $::env(USED_SPARES)]]

# the bad case clears one cell's mark in this session alone
if {[info exists ::env(CLEAR_MARK)] && $::env(CLEAR_MARK) ne ""} {
    [$block findInst $::env(CLEAR_MARK)] setDoNotTouch 0
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set kind [expr {$name in $used ? "used" : "free"}]
    if {[$inst isDoNotTouch]} {
        dict incr counts ${kind}_marked
    } else {
        dict incr counts ${kind}_unmarked
        puts $out "FAULT $kind spare $name has no dont_touch"
        incr faults
    }
}

foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^spare_.*_(low|high)$} $name]} continue
    if {[llength [$net getITerms]] < 2} continue
    if {[$net isDoNotTouch]} {
        dict incr counts ties_marked
    } else {
        dict incr counts ties_unmarked
        puts $out "FAULT tie net $name has no dont_touch"
        incr faults
    }
}

dict for {key value} $counts { puts $out "$key $value" }
if {[llength $used] == 0 || [dict get $counts used_marked] + [dict get $counts used_unmarked] != [llength $used]} {
    puts $out "FAULT [llength $used] used spares given, [expr {[dict get $counts used_marked] + [dict get $counts used_unmarked]}] found"
    incr faults
}
puts $out [expr {$faults ? "spare dont_touch: FAIL" : "spare dont_touch: PASS"}]
close $out
