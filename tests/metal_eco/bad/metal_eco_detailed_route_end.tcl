# the changed register moved by one site after routing, which the stage must refuse
set inst [[ord::get_db_block] findInst {u_registers.cmd_op$_DFFE_PP_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
