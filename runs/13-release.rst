Run 13: release 1.0
===================

Release 1.0 is commit ``3ecc11a``. The repository names releases by commit and holds no tag for them. It differs from the candidate of run 12 only in the flow include, which now calls the flow's Makefile with ``-j1``, and in the README and run records. Run 13 cloned it into a folder beside the locked limits, linked ``build/`` to an empty folder and ran ``make signoff`` with an empty HOME, which rebuilt every result from the committed files in 32 minutes 14 seconds and ended with exit code 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 176 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  drc          3 of 3 items passed, 644 s
    PASS  ir           2 of 2 items passed, 718 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dpd.toml --release`` then passed on the same clone in 11 minutes 10 seconds, with nothing open (``"release": true`` and no check left unrun in its report).

The routed DEF has the checksum of run 11's, and every sign-off figure equals run 11's: setup +28.0 ps at SS, hold +8.4 ps at FF, 60.0 mW, 0.86% drop on each rail, die 153.468 x 109.620 um, 33,606 cells. The views equal those of run 11 line for line below their first line. Every own check and every view check passed:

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

On the same commit, ``make views -j4`` from another clean clone, with no sign-off run, built the layout, had sign-off extract the parasitics alone and built all 13 views with their 8 checks passing in 11 minutes 23 seconds. The views were the same as above, and the SPEF differed only in its date line. CI (``.ci/run``) passed from a clean clone with an empty HOME in 10 minutes 11 seconds.

The figures that touch the SRAM macros are estimates, because the macro has a typical-only model and no layout. LVS took the macros as black boxes, and the DRC deck ran on 36 of the die's 176 windows. No SoC-level run has used the views.
