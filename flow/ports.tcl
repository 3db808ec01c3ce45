# Every port that switches keeps the buffer that buffer_ports gives it, for the electrical checks and
# so that the port's timing stays as the budgets assume. Repair would otherwise resize or take them
# out, so they are set dont_touch as soon as they stand.
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getName] in $::scan_control_ports} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        foreach iterm [$net getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { lappend found $inst }
        }
    }
    return $found
}

proc protect_port_buffers {} {
    set buffers [port_buffers]
    foreach inst $buffers { set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]] }
    puts "port buffers set dont_touch: [llength $buffers]"
}

# an input that switches and reaches anything but a buffer, a delay cell or an inverter stops the stage
proc check_port_buffers {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getName] in $::scan_control_ports} continue
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set masters [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]
        if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|HB|INV)}]] == 0} continue
        if {"CLK" in [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]} continue
        lappend bare [$bterm getName]
    }
    if {[llength $bare]} { error "inputs without a port buffer: [llength $bare] [lrange $bare 0 9]" }
    puts "port buffers: every switching input has one"
}
