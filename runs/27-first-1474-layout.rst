Run 27: first layout of the 1474.56 MHz grade
=============================================

Run 27 built the 1474.56 MHz grade from commit ``ca564b6``: the RTL with ``DEEP_PIPELINE`` set by ``design-1474.json``, the shared constraints that take the period from the design file, and the flow and floorplan of release 1.3 unchanged. In this first version the first compressor of the sum of squares stopped at six rows, as those of the products do.

Synthesis gave 33,084 cells and 6,513 registers, 1,155 more than release 1.3, and the bench passed all ten runs with a latency of 23 cycles (``signoff run signoff/dpd-1474.toml --only design,bench``). The layout met every target of the grade that sign-off measures, on the first try::

    PASS  slack        36 of 36 items passed, 237 s
    PASS  power        3 of 3 items passed, 634 s
    PASS  ir           2 of 2 items passed, 709 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpd-1474 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` had no row for the grade yet. Setup was met by +20.6 ps at SS and hold by +9.3 ps at FF, with 70.90 mW on the workload (bound 74 mW) and a drop of 0.91% on the worse rail. The own checks passed: 3.8% SLVT, a start of 55.9% at the floorplan against the grade's bound of 57%, 457 hold buffers, 2.44% spares with the farthest register 14.71 um from a cluster, 681 of 681 slice registers in place and 24 of 24 floorplan and scan items.

The register check failed::

    FAIL register_check: 2 constant registers (1 with a constant D), 1 registers equal to another without a listed reason
    constant 0 u_magnitude.pair_r[38]
    constant 0 u_magnitude.rows_r[35]
    equal-unlisted u_magnitude.rows_r[140] x_q_r[1][13]

Cause and fix
-------------

At six rows the last level of the first compressor passes two rows through, and one of them carries the +1 bit of a Booth digit of Q, which is bit 13 of the sample itself. That register then equals a bit of the stage-1 sample register, and another bit is zero for every input, as bit 4 of row 1 is at four rows. A split at eight rows, tried in synthesis alone, left two equal registers of the same kind. The sum of squares has no need of the split: its worst stage in run 26 was not the first. It keeps the release's split of four rows and then two in both grades (commit ``0368725``), so the proved constant bit holds in both and no flop repeats a sample bit. The synthesized netlist then has 6,480 registers, and the register check passes. Run 28 lays out that netlist.
