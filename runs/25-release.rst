Run 25: release 1.3 from a clean clone
======================================

Run 25 cloned the commit titled "Release 1.3" (``e264160``) into a fresh folder, linked ``build/`` to an empty folder, and ran ``make signoff`` and then sign-off with ``--release`` there, with an empty HOME and no environment but ``PATH``. No reference folder lay beside the clone, so sign-off reported ``lock`` as not applicable, as it does in CI. Every step used the thread counts that the make files and the configuration set.

``make signoff`` rebuilt every result from the committed files in 41 minutes 11 seconds and ended with exit code 0: the cases, the ten bench runs, synthesis and its equivalence proof, the layout, the whole sign-off, every own check, the 13 hand-off views with their 8 checks, and the ECO rehearsal with its own checks and sign-off. The routed DEF came out as in runs 23 and 24, SHA-256 ``c620f832833a44aff7e9e9c17bc1e3d0c0b09992e1bf221ae6b6d5ab50fe9ada``, and so did the patched DEF of the rehearsal (``ea2afb19``)::

    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    ...
    views: 13 views in build/views, 8 checks passed
    ...
    PASS  frozen       7 of 7 items passed, 224 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The own checks printed::

    PASS vt_share: SLVT is 3.4% of 34586 cells, ceiling 35%
    PASS utilization: core sized at 52.7% for the starting 53%, then 3_place 54.5%, 6_final 54.8%
    PASS clock_report: dpd_clk tree reaches 5428 sinks, register skew 22.7 ps at SS and 13.3 ps at FF
    PASS slice_check: 681 registers within 2 um of their slots and in bit order, farthest 0.000 um
    PASS reach: largest 14.83 um, from gen_lane[4].u_lane.u_cmul.product_q_r[13]$_DFF_P_ to the centre of spare_6_4, limit 15 um, 0 of 5358 registers beyond
    PASS hold_buffers: 379 hold buffers, limit 1100
    PASS register_check: 5358 registers, none constant or unobserved, none equal to another
    PASS stage_slack: every register in one of stages 0 to 19, worst setup slack +28.9 ps at SS in row 16, ...
    check_floorplan: 24 passed, 0 failed
    reset_check: PASS final: out_valid, out_i and out_q known and zero from edge 2 in both runs
    scan_shift: PASS 16 chains of 334 to 335 flops flush as traced

The spare check also passed its count (2.58% of 33,594 logic cells) and its tie check, and the reset check passed on the RTL and the synthesized netlist as well. The hand-off views equal those of run 24 byte for byte, but for the ``*DATE`` line of the two SPEF files and the time stamps of the GDS, which ``strmcmp`` finds otherwise equal.

Sign-off with ``--release`` on the same clone took 8 minutes 37 seconds::

    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

In the working copy, where the reference folder lies beside it, the same ``--release`` run counted ``lock`` as a 29th pass (run 24), and ``signoff lock`` passes there.

=============================  ================================  ================================
Figure                         Run 24                            Run 25 (clean clone)
=============================  ================================  ================================
Routed DEF                     ``c620f832``                      ``c620f832``
ECO rehearsal DEF              ``ea2afb19``                      ``ea2afb19``
Sign-off                       SIGNOFF PASS, 28 passed           SIGNOFF PASS, 28 passed
``--release``                  SIGNOFF PASS, 29 passed           SIGNOFF PASS, 28 passed (lock N/A)
ECO rehearsal                  SIGNOFF PASS, 29 passed           SIGNOFF PASS, 29 passed
Power on the workload at SS    56.50 mW                          56.50 mW
Cell area                      5,549.3 um²                       5,549.3 um²
Setup at SS / hold at FF       +28.9 / +9.8 ps                   +28.9 / +9.8 ps
Static drop, worse rail        0.99% (VSS)                       0.99% (VSS)
Hold buffers                   379                               379
=============================  ================================  ================================

The views of the ECO layout are not part of ``make signoff`` and were not built again in this run. They were built and checked in run 24.
