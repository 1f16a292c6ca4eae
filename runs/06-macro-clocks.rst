Run 06: sign-off pass, macro clocks on their own buffers
=========================================================

Run 06 carried the grid of run 05's record and passed the whole sign-off::

    PASS  slack        36 of 36 items passed, 256 s
    PASS  clocks       10 of 10 items passed, 515 s
    PASS  drc          3 of 3 items passed, 709 s
    PASS  ir           2 of 2 items passed, 840 s
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

One figure sat close to its limit. The clock slew at the typical corner was 57.7 ps at
``u_tables.kernel_word_r[124]$_DFF_P_/CLK``, against 60 ps. That register hangs on the leaf that also took the
clock pin of ``gen_pair[2].u_kernel_bank1``. A macro's clock pin loads 25 fF, about fifty register clock pins,
so each of the eight leaves that took a macro drove far more than the tree builder had sized it for.

In run 07 each macro clock gets a leaf buffer of its own. It copies the nearest register leaf buffer, stands
beside it and hangs on the same branch net, so the macro stays clocked with its neighbours and no leaf carries
a macro. The run needed 2,057 hold buffers against 2,198, because the macro inputs no longer wait for a slow
leaf.

===============================  ==========  ==========
Figure (sign-off)                Run 06      Run 07
===============================  ==========  ==========
Clock slew at TT (ps)            57.7        26.0
Clock skew (ps)                  29.8        14.4
Port registers from mean (ps)    19.9        5.0
Setup at SS (ps)                 +21.7       +26.6
Hold at FF (ps)                  +7.5        +9.1
Hold buffers                     2,198       2,057
Design area (um2)                9,314       9,306
===============================  ==========  ==========

The whole sign-off of run 07 then passed again (``SIGNOFF PASS dpd: 28 passed``), with 0.77% of IR drop on
either rail and 61.4 mW on the workload. Its figures are recorded in ``runs/signoff.csv``.
