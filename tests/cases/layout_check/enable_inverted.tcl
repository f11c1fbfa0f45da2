set block [ord::get_db_block]
set flop [$block findInst {u_merge_readout.reading$_SDFFE_PP0P_}]
set enable [$flop findITerm SE]
set net [$enable getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] case_enable_inverter]
set inverted [odb::dbNet_create $block case_enable_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$enable disconnect
$enable connect $inverted
