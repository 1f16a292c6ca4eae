Run 28: the 1474.56 MHz grade signed off
========================================

Run 28 laid out the 1474.56 MHz grade from commit ``0368725``, the deep pipeline with the release's split of the sum of squares (``runs/27-first-1474-layout.rst``), and signed it off. The flow, the floorplan, the constraints and every flow setting are those of the 1228.8 MHz grade. Only the design file differs: ``design-1474.json`` defines ``DPD_DEEP_PIPELINE`` and gives the period of 0.6781 ns, which the shared functional SDC reads. All runs used the thread counts that the configuration and the make files set.

Synthesis gave 33,236 cells and 6,480 registers (release 1.3: 31,369 and 5,358), and the register check passed. Global routing ended with 3 tracks of overflow on 3 gcell edges (release 1.3: 1), which detailed routing cleared with no DRC marker, and the routed DEF has the SHA-256 checksum ``404a518fb91c4e79c1522ec805b49dbe0d7a397250e7c3d58e628469f0b04763``. The flow's own timing of the routed layout met setup by +6.5 ps, and sign-off, with its own extraction, by +11.7 ps.

Sign-off
--------

``signoff run signoff/dpd-1474.toml`` failed only on the record, which had no row for the grade yet. ``signoff/dpd-1474.toml`` then gained a goal of at least +10 ps on ``setup_slack_ns``, for late metal fixes, and the record was written::

    signoff run signoff/dpd-1474.toml --record --out build/1474/signoff/full
    PASS  slack        36 of 36 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``power_mw`` 71.17 (at most 74), of which 41.44 mW in the macros, ``ir_drop_pct`` 1.027 (at most 1.5) and the rails at ``0.83063 % (at most 3), 5.23 mV at u_tables.gen_pair[0].u_kernel_bank0.u_macro`` and ``1.027 % (at most 3), 6.47 mV``. Setup is met by +11.65 ps at SS and hold by +10.07 ps at FF. Coverage is 100% of 274 lines and 70 branches, and the mutants are 96.7% and 85% caught. The survivors are those of the 1228.8 MHz grade in the tables and the decoder, which ``make formal`` covers at both settings, and the decoder's clock-gate enable, for which a proof was added.

The record was committed (``e2d98d0``), and the release bars were run on it::

    signoff run signoff/dpd-1474.toml --release --out build/1474/signoff/release
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-1474: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1228.8 MHz grade, with its sign-off settings split between ``signoff/dpd.block.toml`` and ``signoff/dpd.1228.toml``, kept its release record::

    signoff run signoff/dpd.toml --release --out build/signoff/release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO rehearsal was not run again in this build. The clean-clone run that follows rebuilds it.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``scripts/vt_share.tcl``
     - 4.3% SLVT of 36,969 cells
   * - ``scripts/utilization.tcl``
     - 55.8% at the floorplan (bound 57%), 57.8% placed, 58.3% routed
   * - ``scripts/zone_density.tcl`` on the placed layout
     - west 45.5%, channel 61.5%, east 57.3% (release 1.3: 45.6%, 55.4%, 51.9%)
   * - ``scripts/hold_buffers.tcl``
     - 481 (limit 1,100)
   * - ``scripts/spare_check.tcl``
     - 2.41% of 35,977 logic cells, farthest register 14.82 um from a cluster
   * - ``scripts/slice_check.tcl``
     - 681 of 681 within 2 um, in bit order
   * - ``scripts/check_floorplan.tcl``
     - 24 of 24, chains of 404 to 406 flops
   * - ``scripts/scan_shift.py``
     - 16 chains flush
   * - ``scripts/reset_check.py``
     - outputs known and zero from edge 2 on the RTL and both netlists
   * - ``scripts/clock_report.tcl``
     - 6,550 sinks, register skew 22.9 ps at SS and 15.1 ps at FF
   * - ``scripts/stage_slack.tcl``
     - stages 0 to 23, worst +11.7 ps at stage 3 (the add of the sum of squares), next +15.8 ps at stage 19 (a lane product's add)
   * - ``scripts/register_check.py``
     - 6,480 registers, none constant, unobserved or equal

Views
-----

``make GRADE=1474 views`` took the parasitics of the recorded sign-off and wrote the 13 views with their 8 checks passing: the Liberty models within 0.539 ps of flat timing at SS and 0.113 ps at FF, and the hand-off SDC within 0.001 ps of sign-off in both modes. ``make GRADE=1474 lef-compare`` then compared the grade's LEF with that of the 1228.8 MHz grade's views::

    lef_compare: 105 pins with 265 shapes, 27 obstruction shapes, size 149.31 x 106.65
    PASS lef_compare: outline, pins and obstructions are the same

The two files are byte for byte equal. With ``out_i[3]`` moved up one M4 track in a copy of the grade's LEF the check gives ``FAIL lef_compare: 1 differences between the abstracts``.

The hand-off SDC of these views still held the lines of the functional SDC that read the period from the design file, so at chip level it would have read ``design.json`` from the working folder and timed the grade at 813.8 ps. ``flow/scripts/handoff_sdc.tcl`` now writes the period of the session's clock in their place (``set period 678.1``), which a run of the writer on this layout's SS parasitics showed, and the clean-clone run rebuilds both grades' views with it.

The 1228.8 MHz grade
--------------------

With the parameter at 0 the synthesized netlist is byte for byte that of release 1.3 (SHA-256 ``a9ac194e``), and ``make equiv-release`` proves it equal to the RTL of commit ``e264160``: the equivalence checker found no difference and exited 0, with registers paired by function, ``scan_en`` held at 0 and the eight macros compared at their pins.

The 1228.8 MHz layout, rebuilt after the constraints began to read the period from the design file, came out as the released DEF (SHA-256 ``c620f832``).
