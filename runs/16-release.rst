Run 16: release 1.1
===================

Release 1.1 is commit ``4050b8a``. The repository names releases by commit and holds no tag for them. Run 16 cloned it into a folder beside the locked limits, linked ``build/`` to an empty folder and ran ``make signoff`` with an empty HOME, which rebuilt every result from the committed files in 31 minutes 36 seconds and ended with exit code 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 302 s
    PASS  drc          3 of 3 items passed, 619 s
    PASS  ir           2 of 2 items passed, 714 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/dpd.toml --release`` then passed on the same clone in 13 minutes 53 seconds, with nothing open (``"release": true`` and no check left unrun in its report)::

    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF has the checksum of run 14's (``e9588f32``), and every sign-off figure equals run 14's: setup +19.3 ps at SS, hold +9.4 ps at FF, 60.7 mW, 0.73% and 1.03% drop on VDD and VSS, die 153.468 x 109.620 um, 33,606 cells. The LEF, the Liberty models, the hand-off constraints and the netlist equal those of run 14 line for line below their first line. Every own check and every view check passed:

=====================================  ==================================================================
Check                                  Result
=====================================  ==================================================================
SLVT share                             5.5% of 39,841 cells
Utilization                            53.2% at the floorplan, 55.2% placed, 56.5% routed
Clock report                           6,409 sinks, skew 22.6 ps at SS and 21.0 ps at FF
Slice check                            749 registers at 0.000 um, in bit order
Spare check                            81 clusters, 3.00% of 37,777 logic cells, all tied and open, none in
                                       the keep-out or on a macro, farthest register 13.43 um
Floorplan and scan, routed             24 of 24 items, 81 spare flops named and left out of the chains
Per-stage slack                        worst +19.3 ps at SS, stage 10, 81 spare flops counted apart
Four-state reset                       outputs known and zero from edge 2 on RTL, synthesis and routing
Scan shift                             16 chains of 394 to 396 flops flush as traced
Hand-off constraints against sign-off  within 0.002 ps in both modes at SS and FF
Liberty against flat timing            within 0.417 ps at SS and 0.177 ps at FF
Abstract against the DEF               5 of 5 items
Placement script in a trial top        6 of 6 items
=====================================  ==================================================================

``make eco`` then ran on the same clone in 19 minutes 17 seconds and ended with exit code 0. It repeated the rehearsal of run 15 from the committed patch: the same 38 spare gates, and a patched DEF with the checksum of run 15's (``9c2db519``). The equivalence checker proved the patched netlist equal to the patched RTL, the spare check listed the 38 used spares and passed, and the rehearsal's sign-off passed with its recorded figures::

    PASS  frozen       7 of 7 items passed, 242 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed from another clean clone of the same commit with an empty HOME in 12 minutes 50 seconds.

The figures that touch the SRAM macros are estimates, because the macro has a typical-only model and no layout. LVS took the macros as black boxes, and the DRC deck ran on 36 of the die's 176 windows. No SoC-level run has used the views.
