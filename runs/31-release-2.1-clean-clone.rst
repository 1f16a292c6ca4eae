Run 31: release 2.1 from a clean clone
======================================

Run 31 rebuilt release 2.1 (commit ``e8e8ce9``) from a clean clone, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and an environment of ``PATH`` alone. ``make signoff`` built the two grades side by side: for each, the base of release 2.0 with its sign-off, own checks and views, then release 2.1 in metal (``make eco-release``) with its bench, patch, routing, equivalence proof, own checks, sign-off, stage and pin slack, views and the comparison of its LEF with the base's. At the end it compared the 1474.56 MHz LEF with the 1228.8 MHz one. All runs used the thread counts that the configuration and the make files set. No reference folder stood beside the clone, so sign-off's ``lock`` check was not applicable. In the working copy ``signoff lock`` passes with 5 of 5 locked files.

The machine also ran, for part of the time, the CI run below, two release-bar sign-offs of the bases and three equivalence proofs of run 30, so the time is longer than on an idle machine.

Result
------

``make signoff`` ended with exit 2 after 5,376 s (89 minutes 36 seconds). Every build, proof, sign-off and own check passed, and every layout rebuilt to the DEF of run 30 or of the release, but the hand-off constraints of all four layouts failed::

    handoff_sdc: FAIL flow/constraints/dpd_shift.sdc has a line that needs the sign-off helper: set design_file [expr {[info exists ::env(DPD_DESIGN)] ...
    make[2]: *** [flow/views.mk:116: build/views/dpd_func_ss.sdc] Error 1
    signoff: failed, see above and build/1474/signoff-grade.log

The shift-mode constraints read the grade's period from its design file since commit ``3aec6f3`` of this release, and the hand-off writer (``flow/scripts/handoff_sdc.tcl``) refused those lines, as it refuses every line that only sign-off's helpers can read. No run of the views in the working copy had met it. Commit ``0f3df5d`` lets the writer read the period from the design file and write ``functional_period`` as a number, as it writes the functional period. The layouts, the sign-off and every other check are unchanged by it, because neither file is read by the flow or changes what sign-off times.

The layouts:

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

Sign-off::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with ``record`` and, for the 2.1 layouts, ``frozen`` passing. Both patches came out as in run 30 (19 gates and 20 gates, each with ``return_armed_r`` on ``spare_0_3_flop_0``), and the equivalence checker proved both 2.1 netlists equal to the patched RTL.

Views after the fix
-------------------

The clone was brought to ``0f3df5d`` (``git pull``, the build kept) and the views of the four layouts were built again in it, with the comparison of each 2.1 LEF with its base's (``make views eco-views eco-lef-compare`` at each grade). This is not a clean-clone ``make signoff`` of ``0f3df5d``, which is still to be run.

Each of the four layouts gave 13 views with their 8 checks passed (``views: 13 views in build/eco-return/views, 8 checks passed`` and likewise for ``build/views``, ``build/1474/views`` and ``build/1474/eco-return/views``), in 17 and 18 minutes for the two grades side by side. Both 2.1 LEFs are byte for byte the LEF of their base, and all four LEFs are the same file (``cmp``), so ``lef_compare`` passed at both grades. The Liberty models of the 2.1 layouts agree with flat timing within 0.383 ps (1228.8 MHz) and 0.546 ps (1474.56 MHz), and their hand-off constraints with sign-off's within 0.001 ps. The shift-mode hand-off SDC of each grade writes ``set functional_period 813.8`` or ``678.1``.


CI
--

``.ci/run`` on a clean clone of ``e8e8ce9`` with an empty ``HOME`` passed in 44 minutes 58 seconds, at a lower priority beside this run, and on a clean clone of ``197a731`` (the last change to a script before the records) in 14 minutes 16 seconds on an otherwise idle machine. It runs the proofs at both settings, then for each grade the lock, design and bench checks (with mutants and coverage for the 1228.8 MHz grade), synthesis, the register check, the flow through placement, the placed equivalence, the early sign-off, the floorplan check and the bench on the patched RTL of release 2.1. The ECO stage itself, routing and all that follows run only in ``make signoff``.

Not done
--------

- ``make signoff`` from a clean clone of ``0f3df5d`` was not run in this session. It is the record that release 2.1 still needs. Run 32 (``runs/32-release-2.1-clean-clone.rst``) is that record, on a clone of ``6f9603d``, which holds the code of ``0f3df5d``.
- ``--release`` was run in the working copy (run 30) and not again on the clone.
- The rehearsal (``make eco-rehearsal``) is not part of ``make signoff`` and was not run here.
