Run 32: release 2.1 from a clean clone of its final commit
==========================================================

Run 32 rebuilt release 2.1 from a clean clone of commit ``6f9603d``, whose code is that of ``0f3df5d`` (the commits after it change documents, drop two helpers of ``scripts/eco_logic.py`` that nothing called and let ``scripts/eco_spares.py`` read the placement with the reader of the patch step). ``build/`` was linked to an empty folder under ``/var/cache``, ``HOME`` was an empty folder and the environment held ``PATH`` alone. No reference folder stood beside the clone, so sign-off's ``lock`` check was not applicable; in the working copy ``signoff lock`` passes.

``make signoff`` built the two grades side by side: for each, the base of release 2.0 with its sign-off, own checks and views, then release 2.1 in metal (``make eco-release``) with its bench, patch, routing, equivalence proof, own checks, sign-off, stage and pin slack, views and the comparison of its LEF with the base's; at the end it compared the 1474.56 MHz LEF with the 1228.8 MHz one. All runs used the thread counts that the configuration and the make files set. The machine ran nothing else of weight while it ran.

Result
------

``make signoff`` exited 0 after 6,193 s (103 minutes 13 seconds). No own check printed a ``FAIL`` line. Run 31 stopped at the views and so did not build them; this run built the views of all four layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layout
     - SHA-256 of the routed DEF
   * - 1228.8 MHz base (release 2.0)
     - ``c620f832833a44aff7e9e9c17bc1e3d0c0b09992e1bf221ae6b6d5ab50fe9ada``
   * - 1474.56 MHz base (release 2.0)
     - ``404a518fb91c4e79c1522ec805b49dbe0d7a397250e7c3d58e628469f0b04763``
   * - 1228.8 MHz, release 2.1
     - ``f599d3f5a9ef6aa82a4f76b8d2e6ccbf6f5391dcf209faad20c3d39ea7917172``
   * - 1474.56 MHz, release 2.1
     - ``a1bb5f12c0da53c730ebf65f82a225630aa52fdad540134946a9ed4ca043938c``

All four are the DEFs of runs 30 and 31; the bases are the released ones, which ``make eco-base`` confirmed before each patch (``eco-base: .../build/flow/results/6_final.def is the released layout (c620f832)``, and ``404a518f`` at 1474.56 MHz).

Sign-off::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` 19 of 19 and, for the 2.1 layouts, ``frozen`` 7 of 7.

Figures of the 2.1 layouts, from sign-off's reports of this run, equal those of run 30:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1228.8 MHz
     - 1474.56 MHz
   * - Setup at SS, hold at FF
     - +12.585 ps, +9.755 ps
     - +11.123 ps, +10.066 ps
   * - Power, worse rail's IR drop
     - 56.51 mW, 0.99%
     - 71.18 mW, 1.03%
   * - Cell area
     - 5,549.3 um2
     - 6,075.6 um2
   * - Cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 54
     - 0, 0, 0, 0; 56
   * - Registers
     - 5,359
     - 6,481
   * - Patch
     - 19 spare gates (INVx2 4, NAND2x1 5, NAND3x1 2, NOR2x1 4, NOR3x1 4), 2 buffers, 1 spare flop
     - 20 spare gates (INVx2 5, NAND2x1 5, NAND3x1 4, NOR2x1 3, NOR3x1 3), 3 buffers, 1 inverter pair, 1 spare flop
   * - Spares after the change
     - 22 taken, 846 free, 2.52%
     - 26 taken, 842 free, 2.34%
   * - Farthest cell on a spare's nets
     - 77.49 um
     - 68.90 um
   * - Chains
     - 16, 334 to 336 flops, ``spare_0_3_flop_0`` in chain 1
     - 16, 404 to 406 flops, ``spare_0_3_flop_0`` in chain 1
   * - Changed pins (``make eco-pin-slack``)
     - setup +18.08 ps at SS, hold +44.89 ps at FF, scan links hold +24.22 ps
     - setup +86.96 ps at SS, hold +45.92 ps at FF, scan links hold +23.93 ps

The equivalence checker proved both 2.1 netlists equal to the patched RTL, and the base netlists equal to the RTL. The reset check passed on the patched RTL, its netlist and the 2.1 netlist at both grades, with ``return_armed_r`` known by the end of the reset. Each of the four layouts gave 13 views with their 8 checks passed (``views: 13 views in build/eco-return/views, 8 checks passed`` and likewise for ``build/views``, ``build/1474/views`` and ``build/1474/eco-return/views``), and ``lef_compare`` passed for each 2.1 LEF against its base's and for the 1474.56 MHz LEF against the 1228.8 MHz one. All four LEFs have the same SHA-256 (``38bbbe4b...``). The Liberty models agree with flat timing within 0.392 and 0.122 ps (1228.8 MHz base, SS and FF), 0.383 and 0.119 ps (its 2.1 layout), 0.539 and 0.113 ps (1474.56 MHz base) and 0.546 and 0.113 ps (its 2.1 layout), and the hand-off constraints agree with sign-off's within 0.001 ps. The shift-mode hand-off SDC writes ``set functional_period 813.8`` at 1228.8 MHz and ``678.1`` at 1474.56 MHz.

Release bar on the clone
------------------------

After ``make signoff``, in the same tree and environment, two at a time:

The four runs of ``signoff run CONFIG --release --out DIR``, the 2.1 layout of a grade then its base, the grades side by side::

    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults        (1,221 s)
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   (1,193 s)
    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults       (1,163 s)
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults  (1,306 s)

Each gave ``record`` 19 of 19, and the 2.1 layouts ``frozen`` 7 of 7. The working copy's ``--release`` runs of run 30 had 30 and 29 passed, with ``lock`` passing; on the clone ``lock`` has no reference folder to compare with.

Pictures
--------

``make eco-picture`` and ``make GRADE=1474 eco-picture``, run afterwards in the same tree at commit ``21fe272`` (which adds the target and ``scripts/eco_picture.py``, and changes no input of a layout), drew the two 2.1 layouts: 53 nets, 21 spare gates and 1 spare flop at 1228.8 MHz, and 55 nets, 25 spare gates and 1 spare flop at 1474.56 MHz. They are ``doc/layout-2.1.png`` and ``doc/layout-1474-2.1.png``.

Rehearsal
---------

``make eco-rehearsal`` (symmetric saturation at 1228.8 MHz, not released and not part of ``make signoff``) then ran in the same tree at ``21fe272``, beside a CI run, and exited 2 after 1,043 s (17 minutes 23 seconds). Its sign-off had not run since the ECO stage was reworked for release 2.1.

- The patch came out as in run 30: 2 changed points, 28 spare gates (INVx2 8, NAND2x1 2, NAND3x1 5, NOR2x1 8, NOR3x1 5). The equivalence checker proved the netlist equal to the patched RTL.
- Every own check passed: 28 spares taken, 840 free (2.50%), farthest cell on the spares' nets 39.58 um; floorplan and scan, chains of 334 to 335; slices; SLVT 3.4%; 379 hold buffers; register check 5,358; reset check on the patched RTL, its netlist and the layout.
- Sign-off failed on its record alone::

      FAIL  record       18 of 19 items passed, 0 s
              fail setup_slack_ns: 0.00079, recorded as 0.028802 (within 0.0163)
      SIGNOFF FAIL dpd-eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

  Setup is met at +0.79 ps at SS, hold +9.745 ps at FF, power 56.52 mW, goals 14 of 14; but setup misses the +10 ps that the grade keeps for late fixes, and the record, made on release 1.3's rehearsal (38 gates, +28.8 ps), no longer holds. ``make ECO=saturation eco-stage-slack`` gives the worst stage as row 19, +0.8 ps, ``u_reset_sync.sync_r`` to ``u_output.out_i_r[0]``.
- Cause, from sign-off's setup report at SS: the patch reads ``u_output._1874_``, whose output arrives at 887 ps of the path's 1,041 ps, late in the output stage's logic behind the reset synchronizer, and puts five spare gates in series behind it (NOR3, NAND3, NOR3, NOR2, INV: 153 ps) before ``out_i_r[0]/D``. The ECO's choice of taps takes the earliest net with at least 80 ps of slack in the flow's timing table, and does not count the depth of the patch behind the tap.
- The miss was then put in ``signoff/pending`` (row ``dpd-eco:record:setup_slack_ns`` with the figure and cause), and ``signoff run signoff/dpd-eco.toml`` on the same layout, in the same tree at ``d840b6e`` with that row, gave ``SIGNOFF OPEN dpd-eco (not signed off): 28 passed; open: record``, exit 0.
- The rehearsal's routed DEF has the SHA-256 ``64dc047d506e8b528521aa0f7e6e539c1f99656872daf440a0bf95834a14eb24``. No fix was tried in this run: the search is shared with release 2.1, whose patches it would change.

After the run
-------------

Commit ``4d7024c`` lets the hand-off writer take the shift mode's functional period from the shift constraints' own lines instead of reading the design file a second time. Run on the four layouts of this run at SS and FF, it wrote all 16 hand-off SDCs (two modes, two corners, four layouts) byte for byte as ``make signoff`` had, below their first line, which names the writer (``set functional_period 813.8`` and ``678.1``). The other views were not built again with it.

CI
--

``.ci/run`` on a clean clone of ``e574217`` (this record without the rehearsal's section) with an empty ``HOME`` passed in 17 minutes 35 seconds, beside the rehearsal's run.
