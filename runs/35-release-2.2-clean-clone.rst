Run 35: clean-clone make signoff with the register-file derivative
==================================================================

Run 35 cloned commit ``eb114b5`` into an empty folder, linked ``build/`` to an empty folder outside the clone, and ran ``make signoff`` with an empty ``HOME``. The 1228.8 MHz grade built beside the 1474.56 MHz grade and then the derivative, as the Makefile now orders them, and CI (``.ci/run``) ran at a lower priority in a second clone of the same commit for the first 21 minutes.

``make signoff`` exited 0 after 3,984 s (66 minutes 24 seconds). It rebuilt all five routed DEFs:

=============================  ======================================  ==================
Layout                         Folder                                  SHA-256 of the DEF
=============================  ======================================  ==================
1228.8 MHz, release 2.0        ``build/flow/results``                  ``c620f832``
1474.56 MHz, release 2.0       ``build/1474/flow/results``             ``404a518f``
1228.8 MHz, release 2.1        ``build/eco-return/flow/results``       ``f599d3f5``
1474.56 MHz, release 2.1       ``build/1474/eco-return/flow/results``  ``a1bb5f12``
Register-file derivative, 2.2  ``build/rf/flow/results``               ``e6e8ae8b``
=============================  ======================================  ==================

The first four are the released DEFs, and the fifth is the derivative's of run 34. Sign-off gave::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

With no reference folder beside the clone, ``lock`` is not applicable there. Every own check passed on all five layouts, each wrote its 13 views with their 8 checks, and the LEF checks passed::

    PASS lef_compare: outline, pins and obstructions are the same
    PASS lef_pin_order: 103 pins on the same edges and in the same order

The derivative's own checks in this run:

::

    PASS vt_share: SLVT is 3.3% of 35946 cells, ceiling 35%
    PASS utilization: core sized at 53.0% for the starting 53%, then 3_place 55.1%, 6_final 55.5%
    PASS zone_density: west 46.2%, channel 58.9%, east 58.1%, north 41.4%
    PASS clock_report: dpd_clk tree reaches 5446 sinks, register skew 7.4 ps at SS and 12.9 ps at FF
    PASS slice_check: 681 registers within 2 um of their slots and in bit order, farthest 0.000 um
    PASS reach: largest 14.21 um, from u_static.u_slope_mul.pair_r[31]$_DFF_P_ to the centre of spare_6_5, limit 15 um, 0 of 5359 registers beyond
    PASS hold_buffers: 488 hold buffers, limit 1100
    PASS register_check: 5359 registers, none constant or unobserved, none equal to another
    PASS stage_slack: every register in one of stages 0 to 19, worst setup slack +24.0 ps at SS in row 16
    PASS pin_slack: 16 pins, worst setup slack +131.55 ps at SS
    PASS pin_slack: 16 pins, worst hold slack +161.92 ps at FF
    check_floorplan: 24 passed, 0 failed
    reset_check: PASS final: out_valid, out_i and out_q known and zero from edge 2 in both runs
    scan_shift: PASS 16 chains of 334 to 335 flops flush as traced
    gate-mutant: PASS, the bench passes on the original copy and fails 2 of 2 runs on the mutant

The figures of the 2.1 layouts are those of run 30, as their DEFs are, and the derivative's those of run 34.

``--release`` on the clone, each level in a run of its own, then gave::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items in each and ``frozen`` 7 of 7 in both 2.1 layouts. In the working copy, where ``lock`` applies, ``--release`` gave ``SIGNOFF PASS dpd-rf: 29 passed`` (run 34).

CI on the second clone passed in 20 minutes 51 seconds (``ci: passed``). The proofs of release 2.1's survivors on its own RTL (``make formal-r21``) joined CI after this run, at ``4e35e2a``.
