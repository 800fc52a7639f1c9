# bank 5 turned upright in the north row
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank5* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}
