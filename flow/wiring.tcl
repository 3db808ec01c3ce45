foreach kind {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_opcodes [set ::odb::dbWireDecoder_$kind] $kind
}

# a net's wire as a list of decoder steps, each point and via with its junction id
proc wire_steps {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while {[set kind [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $kind {
            PATH { lappend steps [list $kind [[$decoder getLayer] getName] [$decoder getWireType]] }
            JUNCTION { lappend steps [list $kind [$decoder getJunctionValue] [$decoder getWireType]] }
            SHORT - VWIRE {
                lappend steps [list $kind [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            }
            POINT { lappend steps [list $kind [$decoder getJunctionId] {*}[$decoder getPoint]] }
            POINT_EXT { lappend steps [list $kind [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
            VIA { lappend steps [list $kind [$decoder getJunctionId] [[$decoder getVia] getName]] }
            TECH_VIA { lappend steps [list $kind [$decoder getJunctionId] [[$decoder getTechVia] getName]] }
            RECT { lappend steps [list $kind {*}[$decoder getRect]] }
            ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list $kind [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            }
            BTERM { lappend steps [list $kind [[$decoder getBTerm] getName]] }
            RULE {
                set rule [$decoder getRule]
                lappend steps [list $kind [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $steps
}

# the steps again, junction ids left out, which the encoder numbers for itself
proc wire_shape_steps {steps} {
    lmap step $steps {
        if {[lindex $step 0] in {JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA}} { lreplace $step 1 1 } else { set step }
    }
}

# a new wire for the net from the steps of another session's database
proc encode_wire {net steps} {
    set block [$net getBlock]
    set tech [$block getTech]
    if {[$net getWire] ne "NULL"} { error "wiring: net [$net getName] has wires already" }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    for {set index 0} {$index < [llength $steps]} {incr index} {
        set values [lassign [lindex $steps $index] kind]
        # a non-default rule comes as the step after the path that it belongs to
        set rule {}
        if {$kind in {PATH JUNCTION SHORT VWIRE} && [lindex $steps $index+1 0] eq "RULE"} {
            lassign [lindex $steps [incr index]] - name layer
            set ndr [$block findNonDefaultRule $name]
            if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule $name] }
            set rule [$ndr getLayerRule [$tech findLayer $layer]]
        }
        switch $kind {
            PATH {
                lassign $values layer type
                $encoder newPath [$tech findLayer $layer] $type {*}$rule
            }
            JUNCTION {
                lassign $values junction type
                $encoder newPath [dict get $junctions $junction] $type {*}$rule
            }
            SHORT {
                lassign $values junction layer type
                $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
            }
            VWIRE {
                lassign $values junction layer type
                $encoder newPathVirtualWire [dict get $junctions $junction] [$tech findLayer $layer] $type {*}$rule
            }
            POINT - POINT_EXT { dict set junctions [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]] }
            VIA { dict set junctions [lindex $values 0] [$encoder addVia [$block findVia [lindex $values 1]]] }
            TECH_VIA { dict set junctions [lindex $values 0] [$encoder addTechVia [$tech findVia [lindex $values 1]]] }
            RECT { $encoder addRect {*}$values }
            ITERM { $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]] }
            BTERM { $encoder addBTerm [$block findBTerm [lindex $values 0]] }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# A wire's steps as elements, each drawn on its own: a segment between two points of a path, a via
# at a point, or a patch beside one. Each element keeps the steps that redraw it alone, with the
# rule of its path, and its metal boxes for the connectivity that trimming follows.
proc wire_elements {net steps} {
    set block [$net getBlock]
    set tech [$block getTech]
    set elements {}
    set junctions [dict create]
    set layer ""
    set type ""
    set rule {}
    set previous {}
    for {set index 0} {$index < [llength $steps]} {incr index} {
        set values [lassign [lindex $steps $index] kind]
        switch $kind {
            PATH - JUNCTION {
                if {$kind eq "PATH"} {
                    lassign $values layer type
                    set previous {}
                } else {
                    lassign $values junction type
                    lassign [dict get $junctions $junction] layer previous
                }
                set rule {}
                if {[lindex $steps $index+1 0] eq "RULE"} { set rule [lindex $steps [incr index]] }
            }
            POINT - POINT_EXT {
                set point [lrange $values 1 end]
                if {$previous ne ""} {
                    lappend elements [list segment $layer [list [list PATH $layer $type] {*}[expr {$rule eq {} ? {} : [list $rule]}] \
                        [list [lindex $previous 0] 0 {*}[lindex $previous 1]] [list $kind 1 {*}$point]] \
                        [segment_box $tech $layer $rule [lindex $previous 1] $point]]
                }
                set previous [list $kind $point]
                dict set junctions [lindex $values 0] [list $layer $previous]
            }
            VIA - TECH_VIA {
                if {$previous eq ""} { error "wiring: a via without a point on [$net getName]" }
                set via [expr {$kind eq "VIA" ? [$block findVia [lindex $values 1]] : [$tech findVia [lindex $values 1]]}]
                lassign [lindex $previous 1] x y
                set boxes {}
                set layers {}
                foreach box [$via getBoxes] {
                    set box_layer [[$box getTechLayer] getName]
                    lappend layers $box_layer
                    lappend boxes [list $box_layer [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                }
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                lappend elements [list via [lsort -unique $layers] [list [list PATH $layer $type] [list POINT 0 $x $y] [list $kind 1 [lindex $values 1]]] $boxes]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set previous [list POINT [list $x $y]]
                dict set junctions [lindex $values 0] [list $layer $previous]
            }
            RECT {
                if {$previous eq ""} { error "wiring: a patch without a point on [$net getName]" }
                lassign [lindex $previous 1] x y
                lassign $values x0 y0 x1 y1
                lappend elements [list patch $layer [list [list PATH $layer $type] [list POINT 0 $x $y] [list RECT {*}$values]] \
                    [list [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]]
            }
            ITERM - BTERM {}
            default { error "wiring: step $kind of [$net getName] is not handled" }
        }
    }
    return $elements
}

# the box of a segment, from its path's width or rule, each end extended by half the width unless given
proc segment_box {tech layer rule from to} {
    set tech_layer [$tech findLayer $layer]
    set width [$tech_layer getWidth]
    if {$rule ne ""} {
        set ndr [$tech findNonDefaultRule [lindex $rule 1]]
        if {$ndr eq "NULL"} { set ndr [[ord::get_db_block] findNonDefaultRule [lindex $rule 1]] }
        if {$ndr ne "NULL"} { set width [[$ndr getLayerRule $tech_layer] getWidth] }
    }
    set half [expr {$width / 2}]
    lassign $from x0 y0 ext0
    lassign $to x1 y1 ext1
    if {$ext0 eq ""} { set ext0 $half }
    if {$ext1 eq ""} { set ext1 $half }
    if {$x0 == $x1} {
        set low [expr {min($y0, $y1)}]
        set high [expr {max($y0, $y1)}]
        set low_ext [expr {$y0 <= $y1 ? $ext0 : $ext1}]
        set high_ext [expr {$y0 <= $y1 ? $ext1 : $ext0}]
        return [list [list $layer [expr {$x0 - $half}] [expr {$low - $low_ext}] [expr {$x0 + $half}] [expr {$high + $high_ext}]]]
    }
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set low_ext [expr {$x0 <= $x1 ? $ext0 : $ext1}]
    set high_ext [expr {$x0 <= $x1 ? $ext1 : $ext0}]
    return [list [list $layer [expr {$low - $low_ext}] [expr {$y0 - $half}] [expr {$high + $high_ext}] [expr {$y0 + $half}]]]
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} { return 1 }
        }
    }
    return 0
}

# the metal boxes of an instance pin, as placed
proc iterm_boxes {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The branches of a net's wire that led to pins it has lost. An element that lies on a lost pin is
# taken away first; then, from there, an element that touches no pin left on the net and at most one
# other element is taken away, and so on along the branch, but only on the given layers (a via counts
# by all its layers). What the branch has above them stays where it is, with the element that it
# lands on. Returns the elements kept,
# those taken, and whether the kept ones still join every old pin left on the net.
proc trim_wire {net lost_boxes layers {new_pins {}}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list {} {} 1] }
    set elements [wire_elements $net [wire_steps $wire]]
    # the pins that the wire joins; a pin new to the net gets a branch of its own later
    set kept_pins {}
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $new_pins} continue
        lappend kept_pins [iterm_boxes $iterm]
    }
    foreach bterm [$net getBTerms] { lappend kept_pins [bterm_boxes $bterm] }
    set count [llength $elements]
    set neighbours [dict create]
    for {set i 0} {$i < $count} {incr i} { dict set neighbours $i {} }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch [lindex $elements $i 3] [lindex $elements $j 3]]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    set on_pin [dict create]
    for {set i 0} {$i < $count} {incr i} {
        foreach pin $kept_pins {
            if {[boxes_touch [lindex $elements $i 3] $pin]} { dict set on_pin $i 1; break }
        }
    }
    set taken [dict create]
    set queue {}
    for {set i 0} {$i < $count} {incr i} {
        if {![boxes_touch [lindex $elements $i 3] $lost_boxes]} continue
        if {[llength [lmap layer [lindex $elements $i 1] { expr {$layer in $layers ? [continue] : $layer} }]] == 0} {
            dict set taken $i 1
            lappend queue {*}[dict get $neighbours $i]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue i]
        if {[dict exists $taken $i] || [dict exists $on_pin $i]} continue
        if {[llength [lmap layer [lindex $elements $i 1] { expr {$layer in $layers ? [continue] : $layer} }]]} continue
        set others [lmap j [dict get $neighbours $i] { expr {[dict exists $taken $j] ? [continue] : $j} }]
        if {[llength $others] > 1} continue
        # the element that joins a part above the layers stays, so that part keeps its landing
        set upper 0
        foreach j $others {
            if {[llength [lmap layer [lindex $elements $j 1] { expr {$layer in $layers ? [continue] : $layer} }]]} { set upper 1 }
        }
        if {$upper} continue
        dict set taken $i 1
        lappend queue {*}$others
    }
    set kept {}
    set removed {}
    set index_of [dict create]
    for {set i 0} {$i < $count} {incr i} {
        if {[dict exists $taken $i]} { lappend removed [lindex $elements $i] } else { dict set index_of $i [llength $kept]; lappend kept [lindex $elements $i] }
    }
    # every pin left on the net in one piece of the kept wire
    set parent [dict create]
    foreach i [dict keys $index_of] { dict set parent $i $i }
    proc find_root {parent_var i} {
        upvar $parent_var parent
        while {[dict get $parent $i] != $i} { set i [dict get $parent $i] }
        return $i
    }
    foreach i [dict keys $index_of] {
        foreach j [dict get $neighbours $i] {
            if {![dict exists $index_of $j]} continue
            set a [find_root parent $i]
            set b [find_root parent $j]
            if {$a != $b} { dict set parent $a $b }
        }
    }
    set roots {}
    foreach pin $kept_pins {
        set root ""
        foreach i [dict keys $index_of] {
            if {[boxes_touch [lindex $elements $i 3] $pin]} { set root [find_root parent $i]; break }
        }
        lappend roots $root
    }
    set connected [expr {[llength $kept_pins] < 2 || ("" ni $roots && [llength [lsort -unique $roots]] == 1)}]
    return [list $kept $removed $connected]
}

# a wire redrawn from elements, each as a path of its own
proc element_steps {elements} {
    set steps {}
    foreach element $elements { lappend steps {*}[lindex $element 2] }
    return $steps
}

# a segment element as its track: layer, whether vertical, track, low and high end, width, box
proc segment_track {element} {
    lassign [lrange [lindex $element 2] end-1 end] from to
    lassign [lrange $from 2 3] x0 y0
    lassign [lrange $to 2 3] x1 y1
    lassign [lindex $element 3 0] layer bx0 by0 bx1 by1
    if {$x0 == $x1 && $y0 != $y1} {
        return [list $layer 1 $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] [expr {$bx1 - $bx0}] [lindex $element 3 0]]
    }
    return [list $layer 0 $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] [expr {$by1 - $by0}] [lindex $element 3 0]]
}

# whether the boxes, each across the whole track, cover the box along it
proc box_covered {box boxes vertical} {
    lassign $box - x0 y0 x1 y1
    set spans {}
    foreach other $boxes {
        lassign $other - ox0 oy0 ox1 oy1
        if {$vertical && $ox0 <= $x0 && $ox1 >= $x1} { lappend spans [list $oy0 $oy1] }
        if {!$vertical && $oy0 <= $y0 && $oy1 >= $y1} { lappend spans [list $ox0 $ox1] }
    }
    set reach [expr {$vertical ? $y0 : $x0}]
    foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $reach} break
        set reach [expr {max($reach, [lindex $span 1])}]
    }
    return [expr {$reach >= ($vertical ? $y1 : $x1)}]
}

# The steps of a branch, less the metal that the kept wire of its net draws already. The router
# covers the pin that stands in for the kept segment with wire of its own, and a branch can also end
# along the segment's track, so a branch segment on a kept segment of the same layer and track, at no
# more than its width, keeps only its parts off that segment. A part whose removal would take metal
# away from the net stays as routed. Returns the steps and the number of segments trimmed.
proc branch_off_kept {net kept_steps branch_steps} {
    set tech [[$net getBlock] getTech]
    set tracks [dict create]
    foreach element [wire_elements $net $kept_steps] {
        if {[lindex $element 0] ne "segment"} continue
        set line [segment_track $element]
        dict lappend tracks [lrange $line 0 2] [lrange $line 3 end]
    }
    set elements {}
    set trimmed 0
    foreach element [wire_elements $net $branch_steps] {
        if {[lindex $element 0] ne "segment"} { lappend elements $element; continue }
        lassign [segment_track $element] layer vertical track low high width box
        set key [list $layer $vertical $track]
        set covers {}
        if {[dict exists $tracks $key]} {
            foreach kept [dict get $tracks $key] {
                lassign $kept kept_low kept_high kept_width
                if {$kept_width >= $width && $kept_low < $high && $kept_high > $low} { lappend covers $kept }
            }
        }
        if {[llength $covers] == 0} { lappend elements $element; continue }

        # the parts of the segment off every covering one
        set pieces [list [list $low $high]]
        foreach kept $covers {
            lassign $kept kept_low kept_high
            set pieces [concat {*}[lmap piece $pieces {
                lassign $piece a b
                set parts {}
                if {$a < $kept_low} { lappend parts [list $a [expr {min($b, $kept_low)}]] }
                if {$b > $kept_high} { lappend parts [list [expr {max($a, $kept_high)}] $b] }
                set parts
            }]]
        }

        # an end that stays keeps its own point, with any extension; a cut end is a plain point
        set head [lrange [lindex $element 2] 0 end-2]
        set rule [expr {[lindex $head 1 0] eq "RULE" ? [lindex $head 1] : {}}]
        set ends [dict create]
        foreach point [lrange [lindex $element 2] end-1 end] {
            dict set ends [lindex $point [expr {$vertical ? 3 : 2}]] $point
        }
        set replacement {}
        foreach piece $pieces {
            set points {}
            foreach at $piece side {0 1} {
                if {[dict exists $ends $at]} {
                    set point [lreplace [dict get $ends $at] 1 1 $side]
                } else {
                    set point [expr {$vertical ? [list POINT $side $track $at] : [list POINT $side $at $track]}]
                }
                lappend points $point
            }
            set from [lrange [lindex $points 0] 2 end]
            set to [lrange [lindex $points 1] 2 end]
            lappend replacement [list segment $layer [concat $head $points] [segment_box $tech $layer $rule $from $to]]
        }
        set boxes [concat {*}[lmap piece $replacement { lindex $piece 3 }] [lmap kept $covers { lindex $kept 3 }]]
        if {![box_covered $box $boxes $vertical]} { lappend elements $element; continue }
        lappend elements {*}$replacement
        incr trimmed
    }
    if {$trimmed == 0} { return [list $branch_steps 0] }
    return [list [element_steps $elements] $trimmed]
}
