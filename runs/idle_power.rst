.. ------------------------------------------------------------------
.. idle_power.rst   Run 18, idle over sustained standard-cell power
.. ------------------------------------------------------------------

=====================================
Run 18: Idle over Sustained Power
=====================================

``make idle-power`` simulated the routed netlist of run 13 (commit 87b24b5)
under the testbench, once with test=workload and once with test=idle, with
Verilator and zero delays, and dumped the activity of the bench's own windows
(workload traffic 6,571 to 14,572 ns, idle 2,067 to 10,067 ns). OpenSTA then
read the netlist, the extracted SPEF and the func constraints at SS and at FF
and subtracted the eight SRAMs from the total. Every pin was annotated from
the dump, and the bench passed its self-checks on the netlist in both runs.
The lines below are the script's own.

::

    corner run        test      window ns     annotated  total mW  macros mW  cells mW
    SS     sustained  workload  6571-14572       100.0%    38.593     22.551    16.042
    SS     idle       idle      2067-10067       100.0%    25.575     22.551     3.024
    FF     sustained  workload  6571-14572       100.0%    47.754     22.551    25.203
    FF     idle       idle      2067-10067       100.0%    26.483     22.551     3.932

    FAIL SS idle: 3.024 mW of standard cells is 18.9% of 16.042 mW sustained, limit 15%
    FAIL FF idle: 3.932 mW of standard cells is 15.6% of 25.203 mW sustained, limit 15%

The idle power is mostly clock power that no gate stops, as the table below
shows (mW, from the script's breakdown of the same run).

===========================  =====  =======  =======
Part                         Cells  SS idle  FF idle
===========================  =====  =======  =======
clock tree above the gates   182    1.355    2.281
flops on ungated clocks      580    0.566    0.865
clock dummy loads            639    0.272    0.370
SRAM clock branches          15     0.165    0.263
gated flops (leakage)        10770  0.269    0.019
other cells (leakage)        29444  0.204    0.013
clock gates and the rest     1484   0.192    0.121
===========================  =====  =======  =======

Of the ungated flops, those of the register file (131), the insert engine
(117) and the AXI slave (114) take 0.33 mW at SS. They are ungated by the
clock-gate plan of the block specification, section 7.1. The dummy loads are
the clock tree builder's, added only to balance branches.

The miss needs an RTL change: enables for the ungated registers of the
register file, the insert engine and the AXI slave, which also removes their
leaves from the clock tree, and a tree built without dummy loads. Together
these take about 0.9 mW of the 3.0 mW at SS, which would bring the ratio to
about 13%. Neither change has been made, and the rebuilt block of runs 19 to
21 has the same clock-gate plan.

The sustained figure has no glitch power, because the simulation has no
delays, so the ratio is pessimistic by the glitch share of the workload.
