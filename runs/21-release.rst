Run 21: release 1.2 from a clean clone
======================================

Run 21 cloned the commit titled "Release 1.2" (``f14ece3``) into a fresh folder with an empty build folder, and ran ``make signoff``, sign-off with ``--release`` and ``make eco`` there, with an empty HOME, one after the other.

``make signoff`` rebuilt every result from the committed files in 40 minutes 7 seconds: the cases, the ten bench runs, synthesis, its equivalence proof and the layout, then the whole sign-off, every own check and the hand-off views. The layout came out exactly as in run 20 (DEF ``6b563e9e``), and sign-off gave::

    PASS  record       19 of 19 items passed, 0 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 6125.3 (at most 6050) [open: ...]
    SIGNOFF OPEN dpd (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: SLVT 3.4% of 38,134 cells, utilization 53.2% at the floorplan and 55.4% routed, the clock report (register skew 18.6 ps at SS and 12.4 ps at FF), the slice check, the spare check (4 of 4), the hold-buffer count (391 against 1,100), the per-stage slack (worst +20.5 ps in stage 16), the power breakdown, the floorplan and scan check (24 of 24), the four-state reset check on the RTL and both netlists, and the scan shift of all 16 chains. ``make views`` wrote all 13 views and passed all 8 checks.

Sign-off with ``--release`` on the same clone took 12 minutes 28 seconds and failed, as it must while the area goal is open, because the release bars allow nothing on the pending list::

    FAIL  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 6125.3 (at most 6050) [open: ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed under the release bars.

ECO
---

``make eco`` on the same clone took 19 minutes 17 seconds. It made the same patched layout as ``make eco`` on run 20 (DEF ``6c4d387d``): 38 spare gates, 92 nets routed again, and 0 cells added, removed, resized or moved. Its sign-off passed with the record that run 20 renewed::

    SIGNOFF PASS dpd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with 58.37 mW, +20.5 ps of setup and +8.9 ps of hold, and the ECO's own checks (spare check, floorplan and scan check, scan shift and per-stage slack) passed on the patched layout.

CI (``.ci/run``, empty HOME, clean clone) passed on the release commit in 12 minutes 30 seconds.

=============================  ================================  ================================
Figure                         Run 20                            Run 21 (clean clone)
=============================  ================================  ================================
Routed DEF                     ``6b563e9e``                      ``6b563e9e``
Sign-off                       SIGNOFF OPEN, 27 passed           SIGNOFF OPEN, 28 passed, record
Power on the workload at SS    58.35 mW                          58.35 mW
Cell area                      6,125.3 um²                       6,125.3 um²
Setup at SS / hold at FF       +20.5 / +8.9 ps                   +20.5 / +8.9 ps
Hold buffers                   391                               391
=============================  ================================  ================================
