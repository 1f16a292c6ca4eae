Run 20: the recovered layout of release 1.2
===========================================

Run 20 builds the layout of release 1.2 with every lever that paid in run 19 (``doc/plan.rst``, section Power and area) and signs it off. The RTL (``f07e236``), the netlist, the floorplan, the outline, the pins and the spare population are those of release 1.1. ``make layout`` rebuilt the layout from the netlist with the committed flow, placement priced for power, the lighter clock tree, the chains stitched by leaf, the early macro clocks, downsizing after the tree and threshold recovery after the global route.

The first build (commit ``07c5170``, DEF ``36cc2097``, the same as trial B1 of run 19) failed electrical at sign-off::

    FAIL  electrical   11 of 13 items passed, 190 s
            fail slew/func/SS: 24 pins over; worst u_static.u_slope_mul._7920_/A1 0.3241 ns (at most 0.32), ...
    OPEN  goals        12 of 13 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 26 passed; failed: electrical; open: goals

The net is driven by ``u_static.u_slope_mul._7914_``, an INVx3 in run 14 that downsizing had taken to INVx1. The estimate after the tree put the net at 0.90 of its slew limit, the global route at 1.10 and sign-off at 1.01, so a check against the limit itself at the tree let it through. Downsizing and threshold recovery now take back every move that puts a net they drive above 0.7 of a slew or capacitance limit (``DPD_RECOVERY_LOAD_SHARE``, in ``flow/scripts/load_share.tcl`` at that commit and ``flow/scripts/recovery.tcl`` since). The rows that this first sign-off wrote to ``runs/signoff.csv`` were discarded.

The second build (commit ``b6f4114``, DEF ``6b563e9e``) passed every check but the area goal, which is on the pending list, and its figures were recorded with ``--record``::

    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 166 s
    PASS  power        3 of 3 items passed, 537 s
    PASS  drc          3 of 3 items passed, 543 s
    PASS  ir           2 of 2 items passed, 708 s
    OPEN  goals        12 of 13 items passed, 0 s
            fail cell_area_um2: 6125.3 (at most 6050) [open: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dpd (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 11 minutes 57 seconds.

==================================  =====================  =====================  ==============
Figure                              Run 14 (release 1.1)   Run 20                 Target
==================================  =====================  =====================  ==============
Power on the workload at SS         60.69 mW               58.35 mW               at most 58.5
  registers (sequential)            11.49 mW               10.67 mW
  clock tree                        3.70 mW                2.91 mW
  logic (combinational)             10.79 mW               10.07 mW
  leakage, cells and macros         1.39 mW                1.22 mW
Hold buffers                        2,204                  391                    at most 1,100
Cell area                           6,306 um²              6,125 um²              at most 6,050
Setup at SS                         +19.3 ps               +20.5 ps               at least +10
Hold at FF                          +9.4 ps                +8.9 ps                met
SLVT share                          5.5%                   3.4%                   at most 5.5%
Cells in the routed layout          39,841                 38,134
Utilization, routed                 56.5%                  55.4%
Wire length                         205,796 um             208,438 um
Clock insertion, SS / TT / FF       284.3 / 202.3 / 155.7  272.8 / 190.6 / 144.3
Clock skew (sign-off)               18.0 ps                18.6 ps
Clock slew at TT                    26.3 ps                32.3 ps                at most 60
Static IR drop, VDD / VSS           0.73% / 1.03%          0.73% / 1.19%          at most 3%
==================================  =====================  =====================  ==============

The macros are clocked 61.5 to 70.0 ps ahead of the registers' mean at SS and 33.9 to 39.6 ps at FF (``scripts/clock_report.tcl``), and no hold buffer serves a macro input. ``scripts/stage_slack.tcl`` gives the macro inputs +248.5 ps of setup at SS (run 14: +264.6 ps) and the read paths +452.7 ps (+318.6 ps). The read paths' worst hold at FF, read in an OpenSTA session on sign-off's FF parasitics with the functional constraints, is +139.3 ps (run 14: +180.4 ps).

The worst setup path is in the static slope multiplier's final add (``u_static.u_slope_mul.pair_r[41]`` to ``product_q_r[40]``), and the worst hold path is a scan path between two stage-12 registers of the static path, as in run 14. The VSS drop peaks at a leaf clock buffer in the channel, as it did in run 14.

Own checks on the layout passed: SLVT share 3.4% of 38,134 cells, utilization 53.2% at the floorplan, 55.2% placed and 55.4% routed, the slice check (749 registers at 0.000 um), the spare check (81 clusters, 3.14% of 36,070 logic cells, farthest register 13.59 um), the hold-buffer count (391 against 1,100: 216 on 175 scan inputs, 175 on 97 register data inputs), the floorplan and scan check (24 of 24, chains of 394 to 396), the four-state reset check on the RTL and both netlists, and the scan shift of all 16 chains.

The area goal stays open. Against run 14 the layout lost 181 um² of cells, and what remains is fixed by the netlist (``doc/plan.rst``, section Power and area).

Hand-off views
--------------

The first ``make views`` on this layout failed the check of the hand-off constraints at SS, in both modes::

    handoff_sdc: SS mean arrival 272.758 ps, gen_lane[2].u_lane.u_cmul.product_q_r[20]$_DFF_P_ at 250.251 to 295.547 ps, spread 22.648 ps
    FAIL compare_timing: 8 beyond 0.05 ps or unpaired: in_* setup differs by +0.141 ps; in_* hold differs by -0.141 ps; ...

Sign-off counts the port budgets from the register nearest the mean arrival, and the hand-off files wrote the mean itself as that register's arrival. In run 14 the nearest register lay within 0.002 ps of the mean. Here it lies 0.141 ps away at SS (midpoint 272.899 ps) and 0.001 ps at FF. ``flow/scripts/handoff_sdc.tcl`` now writes that register's own midpoint as ``clock_arrival``, and the mean only in a comment.

The rerun of ``make views`` wrote all 13 views and passed all 8 checks in 10 minutes 18 seconds: the hand-off constraints agree with sign-off's within 0.001 ps in both modes at SS and FF, and the Liberty models agree with flat timing within 0.283 ps at SS and 0.367 ps at FF.

Metal-only ECO on this layout
-----------------------------

``make eco`` repeated the rehearsal of run 15 on this layout. The patch again took 38 spare gates, ``eco_logic.py`` proved the patched netlist against the new one, and 92 nets were routed again with 0 cells added, removed, resized or moved. Its sign-off failed only ``record``, because the rows of ``dpd-eco`` in ``runs/signoff.csv`` still held release 1.1's cell area and power (6,306 um² and 60.71 mW, now 6,125 um² and 58.37 mW). The run with ``--record`` gave ``SIGNOFF PASS dpd-eco: 29 passed``, with +20.5 ps of setup and +8.9 ps of hold, and ``make eco-stage-slack`` passed on the patched layout.

