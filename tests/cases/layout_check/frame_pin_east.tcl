set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east [expr { double([$die xMax]) / $dbu }]
set middle [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
place_pin -pin_name {s_axis_frame_tdata[0]} -layer M4 -location [list $east $middle] -pin_size {0.192 0.024} -force_to_die_boundary
