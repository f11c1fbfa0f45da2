set block [ord::get_db_block]
set third [$block findBTerm {scan_out[3]}]
set fourth [$block findBTerm {scan_out[4]}]
set third_net [$third getNet]
set fourth_net [$fourth getNet]
$third disconnect
$fourth disconnect
$third connect $fourth_net
$fourth connect $third_net
