Run 23: the layout of the second freeze on its own outline
===========================================================

Run 23 lays out the netlist of run 22 (RTL ``bf986dc``) on the outline that the plan derives from it, 2,765 sites by 395 rows (149.310 by 106.650 um), with every lever of release 1.2, and runs the whole sign-off once without ``--record``. The flow files are those of commit ``a1631b1``. The routed DEF is ``c620f832``.

Floorplan
---------

The new netlist places 5,226 um² of cells at the floorplan, and with the macros 8,116 um². Sized by the plan's rule, the core is 2,727 sites by 387 rows, and ``scripts/utilization.tcl`` measures 52.7% at the floorplan. That core is too low for the columns to rest on the south edge with a 14 um north strip (13.19 um), so the floorplan stands them over the full core height, 6.000 um apart, with the rows in the gaps cut (``doc/plan.rst``, section Macro columns). The grid builder first found the west zone, the channel and the east zone cut off from each other and built the grid again, after which one M8 strap of each net passes through a gap and joins them, and sign-off's ``grid`` check passed.

Global route
------------

The global route ended with no overflow, from 5,631 tracks on 1,657 gcell edges after the first routes (run 20: 5,591 on 1,004). Usage is 18.5%, and the tightest area is at (33.1, 28.5) um, beside the west column, at 73% of what detailed routing can fill. The threshold recovery after it stopped at first, because the timer's check report refused a net with no load (the unused output of a full adder), which the old netlist did not have. The recovery steps now skip such nets (``flow/scripts/recovery.tcl``). It then moved 7,595 cells one flavour up and left the worst setup slack at +17.6 ps and hold at +10.6 ps in the flow's estimate. The tree step inserted 279 hold buffers.

Sign-off
--------

``signoff run signoff/dpd.toml`` took 8 minutes 19 seconds. Every check of the layout, timing, function and decks passed:

::

    PASS  electrical   13 of 13 items passed, 140 s
    PASS  slack        36 of 36 items passed, 143 s
    PASS  clocks       10 of 10 items passed, 333 s
    PASS  gatesim      20 of 20 items passed, 390 s
    PASS  power        3 of 3 items passed, 430 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  drc          3 of 3 items passed, 462 s
    PASS  ir           2 of 2 items passed, 492 s
    FAIL  goals        12 of 14 items passed, 0 s
            fail die_area_um2/min: 15924 (at least 16650)
            fail pending/die_area_um2: nothing fails under the pending row dpd:goals:die_area_um2: remove the row
    FAIL  record       12 of 19 items passed, 0 s
            fail cell_area_um2: 5549.3, recorded as 6125.3 (within 123)
            fail core_area_um2: 15387, recorded as 16271 (within 325)
            fail die_area_um2: 15924, recorded as 16823 (within 336)
            fail power_mw: 56.503, recorded as 58.35 (within 1.17)
            fail synth_cells: 31361, recorded as 33636 (within 673)
            fail timed_endpoints: 22712, recorded as 25024 (within 500)
            fail wire_length_um: 2.014e+05, recorded as 2.0844e+05 (within 4.17e+03)
    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Two items are expected and one was a fault of the pending list. The die-area bound of the locked limits still holds the outline of release 1.2, so ``die_area_um2/min`` fails until the limits are restated. The pending row named the goal without its bound, so it covered nothing, and it now reads ``dpd:goals:die_area_um2/min``. The record fails because the main figures moved by more than 2% from those of run 20, as they were meant to, and it is renewed with ``--record`` on the release run. The cell-area and power goals of release 1.2 both pass.

==================================  =====================  =====================  ==============
Figure                              Run 20 (release 1.2)   Run 23                 Target
==================================  =====================  =====================  ==============
Die                                 153.468 x 109.620 um   149.310 x 106.650 um   1.400:1
Die area                            16,823 um²             15,924 um²             see above
Registers                           6,320                  5,358
Cells, sign-off's count             33,606                 31,344
Cells in the routed layout          38,134                 34,586
Utilization, floorplan / routed     53.2% / 55.4%          52.7% / 54.8%          53% at the start
Power on the workload at SS         58.35 mW               56.50 mW               at most 58.5
  registers (sequential)            10.67 mW               9.46 mW
  logic (combinational)             10.07 mW               9.82 mW
  clock tree                        2.91 mW                2.51 mW
Cell area                           6,125 um²              5,549 um²              at most 6,050
Hold buffers                        391                    379                    at most 1,100
Setup at SS                         +20.5 ps               +28.9 ps               at least +10
Hold at FF                          +8.9 ps                +9.8 ps                met
SLVT share                          3.4%                   3.4%                   at most 5.5%
Wire length                         208,438 um             201,400 um
Clock insertion, SS / TT / FF       272.8 / 190.6 / 144.3  273.4 / 191.0 / 144.8
Register skew, SS / FF              18.6 / 12.4 ps         22.7 / 13.3 ps
Clock slew at TT                    32.3 ps                31.9 ps                at most 60
Static IR drop, VDD / VSS           0.73% / 1.19%          0.70% / 0.99%          at most 3%
==================================  =====================  =====================  ==============

The worst setup path now runs in the static gain multiplier's final add (``u_static.u_gain_mul.pair_r[71]`` to ``product_i_r[19]``), and the worst hold path at FF is a scan path between two product registers of that multiplier (``product_i_r[27]`` to the scan input of ``product_i_r[28]``). The macros are clocked 47.1 to 61.7 ps ahead of the registers' mean at SS and 23.6 to 33.4 ps at FF (``scripts/clock_report.tcl``), less early than in run 20 (33.9 to 39.6 ps at FF), and one macro input needed a hold buffer. The VDD drop peaks at the SRAM of kernel pair 1 in the west column and the VSS drop at a leaf clock buffer in the channel.

Own checks
----------

Every own check passed on the routed layout: the SLVT share (3.4% of 34,586 cells), the utilization (52.7% at the floorplan, 54.5% placed and 54.8% routed), the slice check (681 registers at 0.000 um, fewer than 749 because the adder tree lost its constant bits), the spare check (62 clusters, 2.58% of 33,594 logic cells, farthest register 14.83 um against 15 um), the hold-buffer count (379: 164 endpoints on scan inputs, 99 on register data, 1 on a macro input), the floorplan and scan check (24 of 24, chains of 334 to 335, every macro end with no rows, a channel of 14.04 um), the register check, the clock report, the stage slack (every register in one of stages 0 to 19, worst +28.9 ps in stage 16), the power breakdown, the four-state reset check on the RTL and both netlists, and the scan shift of all 16 chains.

Rebuild on a new machine
------------------------

The build folder of the first run was lost with its machine. On a new machine, ``make layout`` at ``a1631b1`` and ``make signoff`` at ``b1160fe`` (same RTL and flow files, with the pending row corrected) rebuilt the routed DEF to the same checksum, ``c620f832``, in 5 minutes from synthesis to GDS, and sign-off gave the same figures:

::

    PASS  ir           2 of 2 items passed, 600 s
            fail die_area_um2/min: 15924 (at least 16650) [open: 15924 um2 against the locked 16650 to 16900 um2, ...]
    FAIL  record       12 of 19 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 27 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed again with the figures above. ``make signoff`` then built the 13 hand-off views of this outline, and all 8 view checks passed: the LEF against the routed DEF (outline 149.310 by 106.650 um, 103 signal pins, 81 M9 shapes a supply net), the placement script with three copies, the Liberty models against flat timing within 0.392 ps at SS and 0.122 ps at FF, and the hand-off constraints against sign-off's within 0.001 ps in both modes at both corners. The views are not handed off before the release.

Metal-only ECO
--------------

``make eco`` applied ``eco/symmetric_saturation.patch`` to the layout. The script found the same two changed registers as before (bit 0 of ``out_i_r`` and ``out_q_r``), proved the other 5,980 compare points unchanged, fed the patch from 44 existing nets and built it from 38 spares (AOI22x1 1, INVx2 9, NAND2x1 6, NAND3x1 9, NOR2x1 5, NOR3x1 8) in 10 clusters. The router drew 91 nets anew (92 on the layout of release 1.2). The patched netlist is equivalent to the patched RTL, the spare check counts 38 spares used and 830 still tied, and the floorplan and scan check passes 24 of 24.

The sign-off of the patched layout passed every check of the layout, timing, function, decks and the frozen base layers (``frozen`` 7 of 7) and failed on the same two items as the block:

::

    FAIL  goals        10 of 11 items passed, 0 s
            fail die_area_um2/min: 15924 (at least 16650)
    FAIL  record       12 of 19 items passed, 0 s
    SIGNOFF FAIL dpd-eco (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

The pending row ``dpd:goals:die_area_um2/min`` does not cover the configuration ``dpd-eco``, so the die-area goal of the rehearsal failed rather than stood open. ``signoff/pending`` now has a row of its own for it. With that row, ``make eco-signoff`` gave:

::

    SIGNOFF FAIL dpd-eco (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

The record of the rehearsal holds the figures of release 1.2 and is renewed with the release, as the block's is.

``make signoff`` now runs ``make eco`` after the views (``doc/design_review.rst``, R3-14). A whole ``make signoff`` at ``e133f65`` took 33 minutes on the built layout and printed both verdicts, ``SIGNOFF FAIL dpd (not signed off): 27 passed; failed: record; open: goals`` and ``SIGNOFF FAIL dpd-eco (not signed off): 28 passed; failed: record; open: goals``, with every own check and view check passing, and so ended with an error on the two records.

Open after this run
-------------------

- The die-area goal, until the locked limits are restated to this outline (``signoff/pending``).
- The record, which the release run renews.
- The spare reach is 14.83 um against 15 um, close to its bound on this die.
- The hand-off views were built and checked but not handed off. The clean-clone run, the record and the release row of the README belong to the release.
