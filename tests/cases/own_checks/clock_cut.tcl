# The clock port cut off from its tree, so that clk reaches no register
[[ord::get_db_block] findBTerm clk] disconnect
