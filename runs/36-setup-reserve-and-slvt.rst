Run 36: the setup reserve, the SLVT ceiling and each grade's latency held by their checks
==========================================================================================

Run 36 cloned commit ``366c7a7`` into an empty folder, linked ``build/`` to an empty folder outside the clone, and built the three base layouts with an empty ``HOME`` (``make all`` for the 1228.8 MHz grade beside ``make GRADE=1474 all`` and then ``make GRADE=rf all``). The clone then took commit ``a9c435f``, which adds:

- the goal ``setup_slack_ns`` of at least 0.010 ns to ``signoff/dpd.1228.toml``, which ``dpd``, ``dpd-return`` and ``dpd-eco`` include;
- goals that hold ``bench_max_latency_cycles`` at the interface specification's latency, 19 cycles in ``signoff/dpd.1228.toml`` and ``signoff/dpd-rf.toml`` and 23 in ``signoff/dpd.1474.toml``;
- the grade's SLVT ceiling in ``DPD_SLVT_LIMIT`` (5.5% for the 1228.8 MHz grade, its ECO layouts and the derivative, 35% for the 1474.56 MHz grade), which ``scripts/vt_share.tcl`` now holds, and its stops (``make vt-share-stops``).

None of these is an input of a layout, so the stamps left every layout as built, and ``make signoff`` then ran with an empty ``HOME``, followed by ``make eco-rehearsal``. CI (``.ci/run``) ran at a lower priority in a second clone of ``a9c435f`` beside the first 24 minutes of ``make signoff``, and passed in 24 minutes 4 seconds.

Layouts
-------

The three base layouts took about 6 minutes together, and ``make signoff`` exited 0 after 3,758 s (62 minutes 38 seconds). The DEFs are those of runs 30, 34 and 35:

=============================  ======================================  ==================
Layout                         Folder                                  SHA-256 of the DEF
=============================  ======================================  ==================
1228.8 MHz, release 2.0        ``build/flow/results``                  ``c620f832``
1474.56 MHz, release 2.0       ``build/1474/flow/results``             ``404a518f``
1228.8 MHz, release 2.1        ``build/eco-return/flow/results``       ``f599d3f5``
1474.56 MHz, release 2.1       ``build/1474/eco-return/flow/results``  ``a1bb5f12``
Register-file derivative, 2.2  ``build/rf/flow/results``               ``e6e8ae8b``
Rehearsal, not released        ``build/eco-saturation/flow/results``   ``64dc047d``
=============================  ======================================  ==================

Sign-off
--------

``make signoff`` gave::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The new goals on each level:

================  =======================================  ==================================
Level             ``setup_slack_ns`` (at least 0.010 ns)   ``bench_max_latency_cycles``
================  =======================================  ==================================
dpd               0.028885                                  19 (19 to 19)
dpd-return        0.012585                                  19 (19 to 19)
dpd-1474          0.01165                                   23 (23 to 23)
dpd-1474-return   0.011123                                  23 (23 to 23)
dpd-rf            0.023952                                  19 (19 to 19)
dpd-eco           0.00079, fail                             19 (19 to 19)
================  =======================================  ==================================

The rehearsal (``make eco-rehearsal``, 515 s) took 28 spare gates (INVx2 8, NAND2x1 2, NAND3x1 5, NOR2x1 8, NOR3x1 5), passed ``frozen`` 7 of 7 and every own check, and its sign-off gave, before ``signoff/pending`` listed the goal::

    SIGNOFF FAIL dpd-eco (not signed off): 27 passed; failed: goals; open: record; not applicable: lock, antenna, rebuilt, levels, faults

Its worst setup path at SS is the one of run 32, from ``u_reset_sync.sync_r`` to ``u_output.out_i_r[0]`` at +0.79 ps, with five spare gates in series behind ``u_output._1874_``, which arrives at 887 ps. The record still fails on the same figure (+0.79 ps against the recorded +28.8 ps), so both rows stand in ``signoff/pending`` (commit ``9f52200``).

SLVT
----

``scripts/vt_share.tcl`` on each layout, with the grade's ceiling::

    PASS vt_share: SLVT is 3.4% of 34586 cells, ceiling 5.5%       (1228.8 MHz, release 2.0)
    PASS vt_share: SLVT is 3.4% of 34586 cells, ceiling 5.5%       (1228.8 MHz, release 2.1)
    PASS vt_share: SLVT is 4.3% of 36969 cells, ceiling 35%        (1474.56 MHz, release 2.0)
    PASS vt_share: SLVT is 4.3% of 36969 cells, ceiling 35%        (1474.56 MHz, release 2.1)
    PASS vt_share: SLVT is 3.3% of 35946 cells, ceiling 5.5%       (register-file derivative)
    PASS vt_share: SLVT is 3.4% of 34586 cells, ceiling 5.5%       (rehearsal)

In CI, ``make vt-share-stops`` moved every fifth cell of the 1228.8 MHz placed layout to its SLVT twin::

    PASS vt_share stops: layout_at_5.5 pass: PASS vt_share: SLVT is 4.1% of 34214 cells, ceiling 5.5%
    PASS vt_share stops: moved_at_5.5 fail: FAIL vt_share: SLVT is 23.3% of 34214 cells, ceiling 5.5%
    PASS vt_share stops: moved_at_35 pass: PASS vt_share: SLVT is 23.3% of 34214 cells, ceiling 35%
    PASS vt_share stops: ceiling_above_35 fail: FAIL vt_share: the SLVT ceiling DPD_SLVT_LIMIT of 40% is above the specification's 35.0%
    PASS vt_share stops: no_ceiling fail: FAIL vt_share: no SLVT ceiling in DPD_SLVT_LIMIT ('')
    PASS vt_share stops: 5 of 5, the moved layout at 23.3% SLVT

The same stops with the script of ``366c7a7`` in place of the new one end at the second: ``FAIL vt_share stops: moved_at_5.5 gave pass, not fail``.

Release bars
------------

The clone then took ``9f52200``, with the goal's row in ``signoff/pending``. The rehearsal's sign-off gave::

    SIGNOFF OPEN dpd-eco (not signed off): 27 passed; open: goals, record; not applicable: lock, antenna, rebuilt, levels, faults

``--release`` on the clone, each level in a run of its own, gave::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-rf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items on each. With no reference folder beside the clone, ``lock`` is not applicable there. In the working copy ``signoff lock`` gave ``LOCK PASS`` with the locked limits unchanged.
