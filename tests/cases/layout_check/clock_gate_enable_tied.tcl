set block [ord::get_db_block]
set enable [[$block findInst u_gate_warp.u_icg] findITerm SE]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_gate_tie]
set low [odb::dbNet_create $block case_gate_low]
[$tie findITerm L] connect $low
$enable disconnect
$enable connect $low
