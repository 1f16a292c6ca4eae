Run 12: first release candidate
===============================

Run 12 cloned commit ``93ddf2f``, the first candidate for release 1.0, into a folder beside the locked limits, linked ``build/`` to an empty folder and ran ``make signoff`` with an empty HOME. It rebuilt every result from the committed files: cases, bench runs, synthesis, equivalence, the layout to GDS, the whole sign-off, the own checks and the hand-off views. It took 35 minutes 38 seconds and ended with exit code 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  lvs          7 of 7 items passed, 299 s
    PASS  drc          3 of 3 items passed, 615 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars were then run on the same clone with ``signoff run signoff/dpd.toml --release``, which also passed with nothing open (``SIGNOFF PASS dpd: 29 passed``, ``"release": true`` in its report, no check left unrun) in 11 minutes 23 seconds.

The layout is the layout of run 11: the routed DEF has the same checksum, and every figure of sign-off equals that of run 11 (setup +28.0 ps at SS, hold +8.4 ps at FF, 60.0 mW, 0.86% drop on each rail, die 153.468 x 109.620 um). The views match those of run 11 line for line below their first line, which names the generator. Every own check passed:

=====================================  ==================================================================
Check                                  Result
=====================================  ==================================================================
SLVT share                             4.2% of 38,215 cells
Utilization                            53.2% at the floorplan, 54.2% placed, 55.4% routed
Clock report                           6,328 sinks, skew 21.7 ps at SS and 13.2 ps at FF
Slice check                            749 registers at 0.000 um, in bit order
Floorplan and scan, routed             24 of 24 items
Per-stage slack                        worst +28.0 ps at SS, stage 16
Four-state reset                       outputs known and zero from edge 2 on RTL, synthesis and routing
Scan shift                             16 chains of 394 to 396 flops flush as traced
Hand-off constraints against sign-off  within 0.001 ps in both modes at SS and FF
Liberty against flat timing            within 0.372 ps at SS and 0.184 ps at FF
Abstract against the DEF               5 of 5 items
Placement script in a trial top        6 of 6 items
=====================================  ==================================================================

CI (``.ci/run``) passed on the same commit from a clean clone with an empty HOME in 12 minutes 21 seconds, four of them in the mutant proofs.

The figures that touch the SRAM macros are estimates, because the macro has a typical-only model and no layout. LVS took the macros as black boxes, and the DRC deck ran on 36 of the die's 176 windows. No SoC-level run has used the views.

After this run, ``make views -j4`` from another clean clone of the same commit stopped in the layout flow with ``cp: cannot stat '.../5_3_fillcell.odb'``. The flow include calls the flow's Makefile with several steps in one call, and under ``-j`` those steps ran side by side. The plain ``make`` of this run was not affected. ``flow/flow.mk`` now calls the flow with ``-j1``, and release 1.0 moved to the commit with that fix.
