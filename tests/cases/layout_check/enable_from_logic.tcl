set block [ord::get_db_block]
set flop [$block findInst {u_merge_readout.reading$_SDFFE_PP0P_}]
set enable [$flop findITerm SE]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_enable_tie]
set low [odb::dbNet_create $block case_enable_low]
[$tie findITerm L] connect $low
$enable disconnect
$enable connect $low
