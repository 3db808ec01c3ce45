# one bank macro moved onto its neighbour
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]]
set moved [$block findInst [lindex $macros 0]]
set other [$block findInst [lindex $macros 1]]
$moved setPlacementStatus PLACED
$moved setLocation [[$other getBBox] xMin] [[$other getBBox] yMin]
$moved setPlacementStatus FIRM
