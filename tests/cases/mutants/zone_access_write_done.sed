# file: rtl/zone_access.v
# run: zone_access
# A zone write ends one clk_smp cycle later: its end compares the count with 0 in place of 1. The
# sign-off command's full draw takes this mutant (bit 0 of the constant inverted). The bench that
# sign-off runs no longer reaches it; zone_access must fail on it, by the read at edge R1+2 after a
# clk_cfg reset pulsed while the write is under way.
s/(write_count == 3'd1)/(write_count == 3'd0)/
