# match bank 1 moved onto match bank 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {bank\D*0\D} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set target [$inst getLocation]
    }
    if {[regexp {bank\D*1\D} [$inst getName]] && [[$inst getMaster] isBlock]} {
        set moved $inst
    }
}
$moved setPlacementStatus PLACED
$moved setLocation {*}$target
check_macros
