set tile [[ord::get_db_block] findInst u_tile_3]
set status [$tile getPlacementStatus]
set location [$tile getLocation]
$tile setPlacementStatus PLACED
$tile setLocation [expr { [lindex $location 0] + 2500 }] [lindex $location 1]
$tile setPlacementStatus $status
