# CHAINS
# Every scan flop of the tile joins one of its chains from scan_in[k].
stitch_scan_chains [scan_input_nets $scan_chain_count] [scan_flops]
