.. ------------------------------------------------------------------
.. eco_incremental.rst   Run 27, ECO routing of the changed nets only
.. ------------------------------------------------------------------

=============================================
Run 27: ECO Routing of the Changed Nets Only
=============================================

Every cell that the ECO stage adds has cost a whole detailed route of about
50 minutes (run 21), because two earlier trials of routing only the changed
nets left the router with about 875,000 markers on the kept wiring. Those
trials, and the threshold-swap stage of run 24 that lost 7 M2 shapes at LVS
(run 25), had extracted parasitics in the same session before writing the
database. Extraction drops the router's patches (the small M2 shapes that
mend minimum area and step), as the sign-off command's own help states. The
ECO stage now reads a SPEF written by a session of its own (flow/extract.tcl),
and the final stage writes its database and DEF before it extracts.

This run tried routing only the changed nets again, with that fix, on the
routed block of run 20. Hold repair at SS, TT and FF inserted 7 buffers for 11
endpoints. The nets of every cell within 2 um of a new cell (295) lost their
wires, the global route was updated incrementally, and detailed routing ran on
eight threads. The lines below are the router's own.

::

    [ERROR DRT-1231] Pin u_regs.g_hash_row\[16\].row_value\[13\]$_DFF_P_/SE
        does not have access point
    Completing 100% with 2438 violations.      (iteration 0, second attempt)
    Completing 100% with 1350 violations.      (iteration 1)
    [ERROR DRT-1231] Pin u_insert.g_path\[5\].path_step\[3\]$_DFF_P_/SI
        does not have access point
    Completing 90% with 3364 violations.       (iteration 0, third attempt)

Each DRT-1231 names a pin of an untouched net far from the new cells. After
it, the wires of that pin's net were removed and routing started again, with
eight minutes of pin access each time. The markers on the kept wiring fell
from about 875,000 to a few thousand with the patches kept, but the run did
not converge within 62 minutes and was stopped. The ECO stage therefore keeps
the whole detailed route after any added or resized cell, which ended with
no marker in run 21, and keeps threshold swaps within a footprint, which need
no routing. The margins of the repair at global route are set so that the
first detailed route should need no added cell (record of the closure
rebuild, section 3).
