set block [ord::get_db_block]
[[$block findInst scan_lockup_5] findITerm D] disconnect
