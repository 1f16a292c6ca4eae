Run 14: spare cells in the base layers
======================================

Release 1.0 had no spare cells, so any late fix to the block would have needed new base layers for all eight copies in the SoC. Run 14 adds a designed population of spares (``doc/plan.rst``, section Spare cells) and keeps everything else of run 11: the RTL of the freeze (``f07e236``), the netlist, the outline, the pins, the macro columns, the channel, the strip and the keep-out. ``flow/scripts/spares.tcl`` runs after global placement as the hook before repair, and the layout was rebuilt from there. The floorplan is unchanged, so its utilization stays at 53.2%.

The grid has 11 by 8 points, 13.77 by 13.43 um apart. Points on a macro, its halo or the keep-out move to the nearest row. Seven points were dropped: the six below the north strip on the east macro column, which would have moved to within 5 um of the next column, and the one in the keep-out. Each of the 81 clusters holds 13 gates, one scan flop and two tie cells.

The first build left the clock pins of the spare flops open, because the script skipped every pin whose LEF use is CLOCK, and sign-off's structure check stopped on them::

    FAIL  structure    5 of 6 items passed, 71 s
            fail undriven: 81 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_0_flop_0.CLK, ...

The script now skips only supply pins, and each spare flop's clock pin is on the functional clock before the tree is built. The second build passed every check but ``record``, because the cell area had grown by 3.1%. The third run renewed the record with ``--record`` (commit b429e3c, DEF ``e9588f32``)::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 355 s
    PASS  drc          3 of 3 items passed, 657 s
    PASS  ir           2 of 2 items passed, 762 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  =====================  ===================
Figure                       Run 11 (release 1.0)   Run 14
===========================  =====================  ===================
Setup at SS (ps)             +28.0                  +19.3
Hold at FF (ps)              +8.4                   +9.4
Hold buffers                 1,858                  2,204
Utilization, floorplan       53.2%                  53.2%
Utilization, placed          54.2%                  55.2%
Utilization, routed          55.4%                  56.5%
Cell area (um²)              6,119                  6,306
Wire length (um)             204,253                205,796
Cells in the routed layout   38,215                 39,841
Spare cells                  0                      1,134 and 162 ties
SLVT share of cells          4.2%                   5.5%
Power on the workload (mW)   60.0                   60.7
Static IR drop, VDD          0.86%                  0.73%
Static IR drop, VSS          0.86%                  1.03%
Clock insertion, SS (ps)     253.6                  284.3
Clock insertion, FF (ps)     137.7                  155.7
Clock skew, SS and FF (ps)   21.7 and 13.2          22.6 and 21.0
===========================  =====================  ===================

Utilization is that of ``scripts/utilization.tcl``, which leaves out taps and fillers. The cell area grows by 187 um², of which the spares take 155 um² and the rest is repair. The spare flops sit on the clock tree as 81 more sinks spread over the whole core. The mean insertion delay rose by 31 ps at SS and the skew at FF by 7.8 ps, and hold repair added 346 buffers. Setup lost 8.7 ps, and the worst path is now in the basis unit at stage 10 (``u_basis.previous_i_r[3]`` to ``u_basis.cubic_rows_r[42]``). The spares move the placement of every zone, so no single cause was isolated for either change. The VSS drop now peaks at a leaf clock buffer in the channel at (36.8, 70.7) um, beside one of the channel's clusters. Every figure stays inside its target.

The own checks pass on this layout: SLVT share, utilization, the clock report, the slice check (749 registers at 0.000 um), the spare check (81 clusters of the full mix, 3.00% of 37,777 logic cells, every spare tied and open, none in the keep-out or on a macro, the farthest register 13.43 um from its nearest cluster), the floorplan and scan check (24 of 24, with the 81 spare flops named and left out of the chains), the four-state reset check on the RTL, the synthesized and the routed netlist, the scan shift through 16 chains of 394 to 396 flops, and the per-stage slack. The per-stage slack first failed on the 81 spare flops, which match no stage of the pipeline, and now counts them apart.

The spare check was seen to fail on bad copies of the layout: a spare moved into the keep-out, an input taken off its tie net, a cluster short of its XOR, and an output register moved 18 um from every cluster each fail their own item.

