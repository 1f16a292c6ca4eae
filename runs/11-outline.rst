Run 11: outline at 1.400:1
==========================

The frozen die was 152.851 by 109.753 um, 1.393:1, because the margins between die and core were unequal (1.0 um at the sides, 1.1 and 1.2 um at the south and north). Its core was 1.404:1. The locked limits now hold the die, which is the outline that chip integration sees, at 1.395 to 1.405 and at 16,650 to 16,900 um². Run 11 lays the die on the placement grid at 2,842 sites by 406 rows, which is exactly 1.400:1, with a core of 2,804 sites by 398 rows (derivation in ``doc/plan.rst``, section Outline). The core keeps its height and gains 0.594 um of width, all of it in the east zone. The RTL and the netlist are those of the freeze (``f07e236``), and the layout was rebuilt from the floorplan with no other change to the settings.

The macro columns, the channel, the keep-out and the pin order stay as designed. The columns moved 0.096 um east with the west share of the wider core, and the channel rows came to 14.04 um on the site grid, against 14.09 um before. Both are above the 14 um minimum that the floorplan check holds.

::

    PASS  slack        36 of 36 items passed, 197 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  drc          3 of 3 items passed, 631 s
    PASS  ir           2 of 2 items passed, 730 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first sign-off of this layout failed only ``record``, because ``die_aspect_ratio`` was a new figure with no recorded value. The second run wrote the figures with ``--record`` and passed.

==========================  ===================  ===================
Figure                      Run 09 (frozen)      Run 11
==========================  ===================  ===================
Die (um)                    152.851 x 109.753    153.468 x 109.620
Die width to height         1.393                1.400
Setup at SS (ps)            +14.5                +28.0
Hold at FF (ps)             +7.8                 +8.4
Static IR drop, VDD         0.74%                0.86%
Static IR drop, VSS         0.92%                0.86%
Utilization, floorplan      53.4%                53.2%
Utilization, routed         56.8%                55.9%
Wire length (um)            205,775              204,253
Placed cells                39,604               38,215
Hold buffers                2,092                1,858
SLVT share of cells         10.4%                4.2%
Power on the workload (mW)  61.1                 60.0
==========================  ===================  ===================

Utilization is sign-off's figure. ``scripts/utilization.tcl``, which leaves out tap cells, gives 53.2% at the floorplan and 55.4% routed. Nothing was burned down: no class of check failed on the new outline. Setup gained 13.5 ps because placement found a different arrangement of the east zone, and the worst path moved from stage 10 of the basis unit to the final add of the static gain multiplier at stage 16. With less to repair, timing repair used fewer SLVT cells and fewer hold buffers. The VDD drop rose by 0.12 points and now peaks at an input register at the west edge, while the VSS drop fell by 0.06 points.

The own checks all passed on this layout: SLVT share, utilization, the clock report (skew 21.7 ps at SS and 13.2 ps at FF on sign-off's parasitics), the slice check (749 registers at 0.000 um), the floorplan and scan check on the placed and the routed layout (24 of 24), the four-state reset check on the RTL, the synthesized and the routed netlist, the scan shift through 16 chains of 394 to 396 flops, and the per-stage slack.
