Run 15: metal-only ECO rehearsal
================================

Run 15 rehearses a late fix on the routed layout of release 1.1 (run 14) with the base layers frozen. The change is symmetric output saturation (``eco/symmetric_saturation.patch``): each output clips to -32767 .. 32767, and a result of -32768 becomes -32767. It is a rehearsal only, and the release keeps the specification's saturation. ``make eco`` ran every step from the patch (``doc/plan.rst``, section Metal-only ECO), and sign-off judged the result with ``signoff/dpd-eco.toml``, which includes the locked limits and freezes the base layers, the placement, the clock tree, the pins, their order, the outline and the ports against the routed DEF of run 14.

The patched RTL passed the ten bench runs with the cases of the model's ``--symmetric-saturation`` switch, and six of those runs fail on the release RTL, so the bench sees the change. ``scripts/eco_logic.py`` compared 6,944 points of the routed netlist with the synthesis of the patched RTL, by 65,536 random patterns and then by proof, and found two changed registers, ``u_output.out_i_r[0]`` and ``u_output.out_q_r[0]``. It fed the patch from 44 nets of the routed netlist, each match proved, and mapped it onto 38 spare gates. The routed netlist with the patch was then proved equal to the new netlist at every point::

    eco_logic: patch: 38 cells (AOI22x1_ASAP7_75t_L 1, INVx2_ASAP7_75t_L 9, NAND2x1_ASAP7_75t_L 6, NAND3x1_ASAP7_75t_L 9, NOR2x1_ASAP7_75t_L 5, NOR3x1_ASAP7_75t_L 8)
    eco_logic: simulation: 65536 fresh patterns, 0 of 6944 points differ from the new netlist, 0 of 7023 other points differ from the old netlist
    eco_logic: proof of the patched netlist against the new netlist at 6944 points: proved
    PASS eco_logic: 2 changed registers, 38 spare cells (AOI22x1 1, INVx2 9, NAND2x1 6, NAND3x1 9, NOR2x1 5, NOR3x1 8)

``flow/scripts/eco_route.tcl`` placed each gate on the nearest free spare of its master, 38 spares of 11 clusters in the three easternmost columns of the grid (``build/eco/flow/reports/eco_spares.csv``), rewired them and routed the 92 touched nets again with an incremental global route and a detailed route, in 3 seconds and with no violation left. The flow's own final steps wrote the netlist, the DEF and the GDS. The netlist is equal to the patched RTL in the equivalence checker, and the spare check (38 spares used, 1,096 unused and tied), the floorplan and scan check (24 of 24) and the scan shift (16 chains of 394 to 396 flops) pass on the patched layout.

The first sign-off failed only ``record``, since ``runs/signoff.csv`` had no row for ``dpd-eco``. The second run wrote the rows with ``--record`` and passed (DEF ``9c2db519``)::

    PASS  bench        13 of 13 items passed, 114 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  frozen       7 of 7 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  drc          3 of 3 items passed, 710 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================================  =====================  =====================
Figure                                     Run 14 (release 1.1)   Run 15 (rehearsal)
=========================================  =====================  =====================
Cells added, removed, resized, moved       (start)                0, 0, 0, 0
Nets routed again                          (start)                92
Spare gates used                           0 of 1,053             38 of 1,053
Spares, distance to the register fed       (none)                 7.3 to 51.4 um, mean 25.9
Spares, distance to an output register     (none)                 4.0 to 32.7 um
Setup at SS, ``out_i_r[0]`` D (ps)         +287.4                 +375.6
Setup at SS, ``out_q_r[0]`` D (ps)         +276.0                 +395.9
Hold at FF, ``out_i_r[0]`` D (ps)          +36.0                  +57.8
Hold at FF, ``out_q_r[0]`` D (ps)          +37.5                  +50.9
Setup at SS, stage 19, worst (ps)          +269.6                 +257.5
Setup at SS, output ports, worst (ps)      +244.0                 +243.7
Setup at SS, whole block (ps)              +19.3                  +19.3
Hold at FF, whole block (ps)               +9.4                   +9.4
Wire length (um)                           205,796                206,930
Power on the workload (mW)                 60.69                  60.71
Static IR drop, VDD and VSS                0.73% and 1.03%        0.73% and 1.03%
=========================================  =====================  =====================

The block-wide figures come from the two sign-offs (``runs/signoff.csv``, rows ``dpd`` and ``dpd-eco``). The slack of the two changed registers and of ``out_i_r[1]`` comes from OpenROAD with the functional constraints on each layout's own sign-off parasitics, read one corner at a time. The patch reads the stage-18 sum registers directly, so bit 0 no longer waits for the old saturation logic, and its setup slack grew by 88 ps (I) and 120 ps (Q). The 44 feeding nets carry one more load each, which cost the unchanged bits up to 12 ps of setup at stage 19 (``out_i_r[1]`` from +287.7 to +276.9 ps) and no path of the block more than that.

Not done or not met:

- The patch is not the smallest. Fed from the old D inputs of the output registers, the same change needs about 18 gates, but the search stops at the first nets that the routed netlist already has, which here are the outputs of the sum registers. It took 38 gates, with NAND3 and NOR3 drawn from nine clusters because each cluster holds one of each, and one gate lies 51 um from the register that it feeds.
- The scripts do not place a spare flop. A change that adds a register stops ``eco_logic.py``, as it did on a patch with a new register.
- ``make views`` was not run on the patched layout, because the rehearsal is not released. Its parasitics lookup names the release's DEF path, so it would need ``VIEWS_RESULTS`` and its own sign-off folder.
