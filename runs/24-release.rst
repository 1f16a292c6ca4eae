Run 24: release 1.3 signed off with a renewed record
=====================================================

Run 24 signs off the layout of run 23 (routed DEF ``c620f832``) as release 1.3. It changed no RTL, netlist, flow setting or layout file. The locked limits were restated to the outline of the second freeze (``die_area_um2`` from 15,840 to 16,010 um², the dies of 7k sites by k rows for k = 394 to 396), and ``signoff/dpd.limits.toml`` is their copy. ``signoff lock`` passes. The die-area goal of run 23 (15,923.9 um²) lies inside the new window, so both rows of ``signoff/pending`` were removed, and the file with them. ``signoff/dpd.block.toml``, which the release and the ECO rehearsal both include, gained a goal of at most 1.5% on ``ir_drop_pct``. That figure is the drop of the worse rail, so the goal holds each rail to the block's share of the 3% limit. The report gives each rail's own drop only as an item of the ``ir`` check, not as a figure.

The build folder was that of run 23 on the same machine, so ``make`` found every result up to date by content and rebuilt nothing. All runs used the thread counts that the configuration and the make files set.

Record
------

``signoff run signoff/dpd.toml --record`` took 13 minutes 27 seconds and wrote the 17 recorded figures of ``dpd`` to ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 796 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include ``die_area_um2/min: 15924 (at least 15840)``, ``die_area_um2/max: 15924 (at most 16010)`` and ``ir_drop_pct: 0.99175 (at most 1.5)``. The two rails read ``0.69587 % (at most 3), 4.38 mV at u_tables.gen_pair[1].u_kernel_bank0.u_macro`` and ``0.99175 % (at most 3), 6.25 mV at clkbuf_leaf_46_dpd_clk``.

``make eco-sim eco-equiv eco-checks`` then rebuilt the ECO rehearsal, because the inputs of its logic step now include ``scripts/liberty_function.py``. The patch came out as in run 23: two changed registers, 38 spares (AOI22x1 1, INVx2 9, NAND2x1 6, NAND3x1 9, NOR2x1 5, NOR3x1 8), 91 nets routed again, routed DEF ``ea2afb19``. Its equivalence, spare check, floorplan and scan check and scan shift passed. ``signoff run signoff/dpd-eco.toml --record`` took 12 minutes 31 seconds::

    SIGNOFF PASS dpd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``frozen`` 7 of 7 against the release DEF.

The record was committed (``runs/signoff.csv``), and the release bars were run on the committed record::

    signoff run signoff/dpd.toml --release --out build/signoff/release
    PASS  goals        14 of 14 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 11 minutes 4 seconds.

Views
-----

``make views`` found the release views of run 23 up to date: they were written from the same DEF, and the parasitics that this run's sign-off extracted differ from those of run 23 in the ``*DATE`` line of the SPEF alone. All 13 views and 8 checks stand as in run 23. The views of the ECO layout, not built since release 1.1, were written with::

    make views VIEWS_RESULTS=build/eco/flow/results VIEWS_SIGNOFF=build/signoff/eco VIEWS_DIR=build/eco/views

in 15 minutes 35 seconds, and all 8 checks passed::

    lef_check: 5 passed, 0 failed
    placement_check: 6 passed, 0 failed
    PASS compare_timing: 12 rows agree within 1.0 ps, largest difference 0.387 ps
    PASS compare_timing: 12 rows agree within 1.0 ps, largest difference 0.122 ps
    views: 13 views in build/eco/views, 8 checks passed

=================================================  ====================  ====================
Figure                                             Release 1.3           ECO rehearsal
=================================================  ====================  ====================
Routed DEF                                         ``c620f832``          ``ea2afb19``
Mean clock arrival at SS, spread (ps)              273.420, 23.095       273.454, 20.971
Mean clock arrival at FF, spread (ps)              144.777, 10.806       144.796, 11.313
Hand-off against sign-off, largest (ps)            0.001                 0.001
Liberty against flat at SS, largest (ps)           0.392                 0.387
Liberty against flat at FF, largest (ps)           0.122                 0.122
``out_*`` setup slack at SS, functional (ps)       +201.463              +197.689
Setup at SS, hold at FF, whole block (ps)          +28.9, +9.8           +28.8, +9.7
Power on the workload at SS (mW)                   56.503                56.525
``dpd.lef``, ``dpd_place.tcl``                     (reference)           equal, byte for byte
=================================================  ====================  ====================

The outline, the pins and the placement script did not change, as a metal-only change must not. The output slack fell by 3.8 ps because the patch puts the saturation logic in front of the output registers. The per-stage slack of the rehearsal (``make eco-stage-slack``) is +28.8 ps at worst, in stage 16 as for the release.

Not run here
------------

The own checks of the release layout (``make checks``, the register check, per-stage slack, power breakdown, routed floorplan, reset and scan checks) were not run again in this run. They passed on the same DEF in run 23, and the clean-clone release run repeats them all.
