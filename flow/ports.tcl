# Setup repair may take out a port's own buffer, and the electrical checks want a buffer or an
# inverter ahead of every input that switches, so each stage that repairs puts back those it lost.
proc buffer_bare_inputs {buffer_cell} {
    set block [ord::get_db_block]
    set added {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getName] in $::scan_control_ports} continue
        set net [$bterm getNet]
        if {[$net getSigType] ne "SIGNAL"} continue
        set masters [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]
        if {[llength [lsearch -all -inline -not -regexp $masters {^(BUF|INV)}]] == 0} continue
        if {"CLK" in [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }]} continue
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name input_[$bterm getName]
        lappend added [$bterm getName]
    }
    puts "port buffers put back: [llength $added] $added"
    return $added
}
