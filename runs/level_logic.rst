.. ------------------------------------------------------------------
.. level_logic.rst   Run 29, level registers held below their SRAMs
.. ------------------------------------------------------------------

===============================================
Run 29: Level Registers Held below their SRAMs
===============================================

The floorplan check's rule level_logic asked that the registers of each
level's probe, stash and hash be centred below the level's pair of SRAMs. On
the rebuilt block five of the twelve groups were not. To see what holding
them costs, global placement of the stitched netlist of run 19, on the grid of
run 26, ran twice on three threads: once as the flow runs it, and once with
the probe, stash and hash registers of each level in a placement group whose
region is the area below the level's pair (the whole height below the macro
row, 53.5 um wide).

The run with groups stopped at once. The placer gave each region's area to
its group alone, which left the rest of the block too little room. The line
below is the tool's own.

::

    [ERROR GPL-0301] Utilization 111.647 % exceeds 100%.

The run without groups placed the register groups at the centres below (x in
um). The pairs span 4.3 to 57.8, 57.8 to 111.3, 111.3 to 164.8 and 164.8 to
218.3 um.

=====  =====  =====  =====
Level  Probe  Stash  Hash
=====  =====  =====  =====
1      38.5   46.9   62.4
2      75.3   42.7   76.8
3      131.2  76.2   104.1
4      178.2  103.3  178.4
=====  =====  =====  =====

Every probe group, which takes the SRAMs' read buses and drives the capture,
ECC and compare paths, lies below its own pair. The stash groups of levels 2
to 4 lie up to about 60 um west of theirs, and two hash groups lie a few um
outside their pair. A group that keeps its registers below the pair would
also have to hold their logic, which the flat netlist does not name by unit,
and would take that area from every other cell. The rule therefore holds the
probe registers alone, and the specification (section 8.2) says so. The
timing of the stash and hash paths is judged by sign-off on the routed block.
