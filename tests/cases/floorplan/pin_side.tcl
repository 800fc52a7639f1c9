# eq_data[0] moved to the east edge
set term [[ord::get_db_block] findBTerm {eq_data[0]}]
set pin [lindex [$term getBPins] 0]
set box [$pin getBBox]
set die [[ord::get_db_block] getDieArea]
set width [$box dx]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer met3] [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [$box yMax]
$pin setPlacementStatus PLACED
