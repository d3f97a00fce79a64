# The load of chain 3's scan input buffer (its first flop, or a hold
# buffer in front of it) takes chain 4's buffer instead, so scan_out[3]
# repeats the pattern of chain 4 and never its own
# expect FAIL both chain 3 core_clk
s/\.\(SI\|A\)(scan_in_buf_3_net)/.\1(scan_in_buf_4_net)/
