.. ------------------------------------------------------------------
.. clock_tree.rst   Run 28, clock tree trials and gate balancing
.. ------------------------------------------------------------------

=============================================
Run 28: Clock Tree Trials and Gate Balancing
=============================================

The block of run 21 had a core_clk skew of 135 ps at SS and 2,710 hold
buffers, and one port register 53.9 ps ahead of the mean against 50 ps. The
clock report (``make clock-report``, one session a corner) found the cause in
the clock gates: the tree builder balances each gate's subtree on its own and
puts the gates at different depths, so whole gated groups land together
ahead of or behind the mean. On the block of run 21 at SS, the write-data
groups of levels 1, 3 and 4 were 64, 37 and 49 ps ahead of the mean and that
of level 2 was 32 ps behind, each with a spread of only 4 to 14 ps. The
flow's port-register step had measured at FF alone, where the offsets are
about half those at SS, so it added no buffer.

The tree of the stitched block of run 19 was then built again three ways on
two threads each, and read on placement parasitics with the latency at SS
(latest arrival).

================================  ============  ===========  ==================
Tree                              Clock         Dummy        core_clk registers
                                  buffers       loads        at SS, ps
================================  ============  ===========  ==================
as in run 19                      1,379         642          320.4 to 464.4
no dummy loads                    1,379         0            315.2 to 459.8
no dummy loads, balance_levels    1,379         0            315.2 to 459.8
================================  ============  ===========  ==================

Dummy loads changed the spread by a few ps only, so the tree is now built
without them, which also takes their idle clock power away (0.27 mW at SS in
run 18). The tree builder's ``-balance_levels`` changed nothing.

A new step after the tree (``delay_early_gates``) then puts buffers ahead of
the clock pin of each gate whose group is more than 20 ps ahead of the mean at
any corner, measured as the port budgets are (midway between early and late,
each corner against its own mean). On the tree without dummy loads it added 63
BUFx2 in 52 s, 1 or 2 per gate, about 22 ps each, mostly ahead of the hash
row gates of the register file and the hash, stash and level 4 payload gates.
The register latencies at SS then spanned 341.4 to 431.6 ps, 90 ps against
145 ps, and no port register was more than 40 ps ahead of the mean, so the
port step added no buffer. Groups that land late are not moved.
