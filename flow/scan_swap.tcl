set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every plain rising-edge flop becomes the scan flop of the same size
# Both have only QN, so the functional data keep their polarity. The asynchronous flops of the
# reset synchronizers have no scan twin and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $scan_flop_swap $from]} continue
    set master [$db findMaster [dict get $scan_flop_swap $from]]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set scan_flop [odb::dbInst_create $block $master ${name}__scan]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped"
