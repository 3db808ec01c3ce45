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
