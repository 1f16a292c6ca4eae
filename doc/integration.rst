Albula-DPD integration
======================

The block ``dpd`` is the transmit digital predistorter of one radio chain, delivered as one flat hard block on ASAP7. The SoC contains eight copies, each placed between crest-factor reduction on its west side and the interpolator on its east side. Its function and the behaviour of every port are given in the interface specification (Albula-DPD interface). This page gives what you need to place, connect and time the block from its views alone.

This page describes release 1.3, whose layout is that of run 23 (``runs/23-outline.rst``), recorded and signed off in run 24 on the same routed DEF. Its RTL is the second freeze (commit ``bf986dc``), which takes out every register that served no function, so the netlist holds 5,358 registers instead of the 6,320 of release 1.2 and the outline was derived anew from it. The pins keep their sides and their order, the macro columns now stand over the full core height, the keep-out stays in the north-east corner, and the base layers carry 62 clusters of spare cells. Every lever of release 1.2 that takes power and area out of the layout is kept. The figures come from the sign-off of run 24, recorded in ``runs/signoff.csv``, from the block's own checks on the layout of run 23 and from ``make views`` on the same layout. Sign-off passed every check and every goal (``SIGNOFF PASS dpd: 28 passed``). The routed DEF that sign-off read, and that ``make views`` hands off as ``dpd.def``, has the SHA-256 checksum ``c620f832833a44aff7e9e9c17bc1e3d0c0b09992e1bf221ae6b6d5ab50fe9ada``.

If you have integrated release 1.2, section Moving from release 1.2 lists what changes for you. Release 2.0 adds a 1474.56 MHz grade that fills the same slot with the same LEF, and section Speed grade 1474.56 MHz gives what differs. The 1228.8 MHz grade of release 2.0 is the layout of release 1.3, rebuilt to the same DEF. Release 2.1 adds the return to bypass to both grades in metal alone, and section Moving from release 2.0 lists what changes for you.

Views
-----

``make views`` writes every view into ``build/views/``. It reads the routed layout of ``make layout`` and the parasitics that sign-off extracted from that layout. Sign-off's report holds the checksum of the DEF that it read, and the target takes the parasitics of the whole sign-off run only when that checksum is the layout's. Otherwise it has sign-off extract them alone, with the same rules, into ``build/signoff/views/``. Each view is written in a session of its own, and the target then runs the checks below. ``make signoff`` runs it after the sign-off and the own checks. tools/ names the tool behind each step.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``dpd.gds``
     - routed layout, with the cell layouts merged and the SRAM macros as their abstracts
   * - ``dpd.lef``
     - abstract: signal pins, VDD and VSS as the M9 straps, M8 obstructed over the whole block, M1 to M7 obstructed outside the keep-out
   * - ``dpd_ss.lib``, ``dpd_ff.lib``
     - timing models of the routed block, one corner each
   * - ``dpd.v``
     - routed netlist with the scan chains stitched and the spare cells tied off
   * - ``dpd.def``
     - routed layout, with the outline, pins and supply straps
   * - ``dpd_ss.spef``, ``dpd_ff.spef``
     - parasitics of the routed block as sign-off extracted and timed them
   * - ``dpd_func_ss.sdc``, ``dpd_func_ff.sdc``, ``dpd_shift_ss.sdc``, ``dpd_shift_ff.sdc``
     - stand-alone constraints of the block, one file for each mode and corner
   * - ``dpd_place.tcl``
     - placement script for an OpenROAD flow

``build/views/work/`` holds the logs and the tables of the checks. The kit provides the SRAM macro as an abstract only, so the GDS holds no layout inside the macro outlines.

Outline and pins
----------------

The outline of release 1.3 is sized from its netlist (Albula-DPD plan, section Outline). Every figure of this section was read from the LEF and the DEF of run 23.

The outline is a rectangle of 149.310 by 106.650 um (15,923.9 um², width to height 1.400). It is 2,765 sites by 395 rows of the ASAP7 placement grid (0.054 by 0.270 um), so a copy placed on the grid stays on it. The core inside is 147.258 by 104.490 um, 1.026 um in from the west and east edges and 1.080 um from the south and north edges. Place the block unrotated (R0). Any other orientation moves the keep-out away from the north-east corner and reverses the pin order along an edge.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Pins
     - Layer
     - Position (um, pin centre from the south-west corner)
   * - West
     - ``in_config``, ``in_frame``, ``in_i[15:0]``, ``dpd_clk``, ``in_q[15:0]``, ``in_valid``, from south to north
     - M4
     - y = 31.740 to 73.740 at a pitch of 1.2, ``dpd_clk`` at y = 53.340, the track nearest mid-height
   * - East
     - ``out_i[15:0]``, ``out_q[15:0]``, ``out_valid``, from south to north
     - M4
     - y = 2.652 to 84.060 at a pitch of 2.544, the top pin 2.590 below the keep-out
   * - South
     - ``scan_in[k]`` then ``scan_out[k]`` for *k* = 0 to 15, from west to east, with ``rst_n`` and ``scan_en`` between chain 7 and chain 8
     - M5
     - x = 3.420 to 14.412 (five pins, ``scan_in[0]`` to ``scan_in[2]``) and x = 68.748 to 145.884 (the other 29), 2.736 to 2.784 apart, on either side of the macro columns, which stand between x = 17.088 and 68.656
   * - North
     - none
     -
     -

Each bus is in bit order along its edge, bit 0 first. The south pins keep clear of the columns by 2.676 um on the west side and 0.092 um on the east side (pin centre to column edge). The exact pin shapes are those of the DEF and the LEF.

The two macro columns stand over the full core height, from y = 1.104 to 105.504 um, the west one from x = 17.088 to 33.808 um and the east one from x = 51.936 to 68.656 um. They lie under the block's obstructions like the rest of its layout, so the LEF does not show them.

Placing the block
~~~~~~~~~~~~~~~~~

Source ``dpd_place.tcl`` once your floorplan has rows and tracks, and call ``place_dpd NAME X Y`` for each copy, with the lower-left corner in microns. The script moves the corner to the first point at or above and to the right of X Y where it lies on your row and site grid and every pin of the block lands on one of your M4 or M5 tracks. It then places the copy FIRM, in R0, with a halo of 2 um on every side. It refuses any other orientation and a copy that comes within the halo of another, and it stops if the abstract that you read is not the size of the routed block. The keep-out lies inside the outline of the block, so a monitor placed there overlaps the instance (``place_macro -allow_overlap``).

``scripts/placement_check.tcl`` places three copies in a trial top with the script and the kit's tracks. In run 23 they landed at x = 7.776, 160.704 and 313.632 um and y = 8.640 um, each on the grid with all 103 pins on tracks, and the script refused MX and a copy inside another's halo.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block, and the SoC grid connects to them. The straps are 1.2 um wide and 1.5 um apart, with VDD and VSS alternating, so each net has a strap every 5.4 um. Each net has 27 straps in the DEF of run 23, and each runs over the full height of the block. Below them the block has M8 straps 0.12 um wide, VDD and VSS 5.4 um apart, so each net repeats every 10.8 um. The M8 straps are not pins, and the LEF obstructs M8 over the whole block. The block uses M8 and M9 for power only and routes signals on M2 to M7.

The static IR drop of each rail is limited to 3% of 0.63 V (18.9 mV) at the SS corner. From release 1.3 that limit is split in two fixed shares. The block takes 1.5% (9.45 mV) from its M9 pins to its cells, measured with each net fed over its M9 straps along their whole length. The SoC grid takes the other 1.5% (9.45 mV) up to the block's M9 pins, and it must stay within that share at every copy. Sign-off holds each rail to the whole 3% and holds ``ir_drop_pct``, the drop of the worse rail, to the block's 1.5% as a goal.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (sign-off, run 24)
     - Value
   * - Static drop of the block, VDD
     - 0.70% (4.38 mV), at the SRAM of kernel pair 1, bank 0, in the west macro column, (25.448, 39.504) um
   * - Static drop of the block, VSS
     - 0.99% (6.25 mV), at a leaf clock buffer in the channel, (49.41, 24.84) um
   * - Block's share of each rail
     - 1.5% (9.45 mV), met on both rails, with 0.51 points to spare on VSS
   * - SoC grid's share of each rail, up to the block's M9 pins
     - 1.5% (9.45 mV), not measured by the block
   * - Total power on the sustained workload, SS corner
     - 56.50 mW
   * - Of which in the eight SRAM macros
     - 34.7 mW
   * - Leakage at SS
     - 1.2 mW

For each SRAM, sign-off counts the power of its Liberty view at the workload's activity and adds 0.9 mW on top, so the eight macros count 34.7 mW, about 4.3 mW each, and the drop above is measured at that load. The macros have only a typical model, so their power, and with it the drop, are estimates.

Keep-out
--------

The 20 by 20 um corner at the north-east of the block, from (129.310, 86.650) to (149.310, 106.650) um in the LEF and the DEF of run 23, is kept free for the thermal and process monitor of the chain. The block has no cells, rows or M1 to M7 shapes there, spare cells included, and the LEF has no obstruction and no pin on M1 to M7 there. Its M8 and M9 straps cross the corner with no via below M8. Place the monitor in the corner and route its connections on M1 to M7 out across the block's north or east edge.

Clock and latency
-----------------

``dpd_clk`` is the only clock. It runs at 1228.8 MHz in function, or at 1474.56 MHz in the grade of that rate (section Speed grade 1474.56 MHz), and at up to 100 MHz in scan shift. The Liberty models carry the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - Mean insertion delay from ``dpd_clk`` to the register clock pins (ps)
     - 273.4
     - 191.0
     - 144.8
   * - Clock skew, earliest to latest register clock pin (ps)
     - 22.7
     -
     - 13.3
   * - Clock slew at the register clock pins (ps)
     -
     - 31.9
     -
   * - Port registers, farthest from the mean arrival (ps)
     - 13.4
     - 8.5
     - 5.6
   * - SRAM macro clock pins, ahead of the registers' mean (ps)
     - 47.1 to 61.7
     -
     - 23.6 to 33.4

The insertion delay, the clock slew, the port registers and the skew at SS come from the sign-off of run 24. The skew at FF and the macro clock pins come from ``scripts/clock_report.tcl`` on the layout of run 23 with the parasitics that sign-off extracted. The macros are clocked early on purpose, so that their inputs meet hold with almost no hold buffers (one macro input needed one in run 23). Their clocks are branches of the block's own tree and reach no pin, and the models already hold the paths through them.

The latency is fixed at 19 cycles (23 in the 1474.56 MHz grade) from the input register to the output register, for all samples, all configurations and any value of ``LANES``. A sample presented at rising edge *n* gives its result at edge *n* + 19. A configuration word or an idle cycle at the input gives one cycle with ``out_valid`` low at the output, so the output stream keeps the spacing of the input stream.

Reset
-----

``rst_n`` is active low and asynchronous. The block synchronizes it with two flops and then resets itself synchronously. ``dpd_clk`` must therefore run while ``rst_n`` is low. Shortly after ``rst_n`` goes low, ``out_valid`` falls, ``out_i`` and ``out_q`` read zero, every word in flight is dropped and new words are ignored. After ``rst_n`` rises, the first word accepted is the one presented at the second edge after ``rst_n`` is first sampled high. A reset keeps the table contents, makes bank 0 active and turns bypass on, so the output equals the input until the first swap. The interface specification (section Reset) gives the exact edges.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are on the south edge and serve 16 scan chains, chain *k* running from ``scan_in[k]`` to ``scan_out[k]``. The chains shift on ``dpd_clk`` at up to 100 MHz while ``scan_en`` is high, and ``scan_en`` also opens every clock gate in the block. Hold ``scan_en`` low in function. The scan flop of the kit has an inverting output, so a chain inverts its data when its length is odd.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - Length (flops)
     - At ``scan_out``
   * - 0 and 7
     - 334
     - not inverted
   * - 1 to 6, 8 to 15
     - 335
     - inverted

The lengths and polarities are those that the scan shift simulation flushed through the routed netlist of run 23 (``scripts/scan_shift.py``), and the floorplan and scan check traced the same lengths. The chains hold the 5,358 flops of the design, and the 62 spare flops are in no chain. Each chain is still stitched again leaf by leaf once the clock tree stands, but it holds fewer flops than in release 1.2 and their order is new.

Timing at the ports
-------------------

The port budgets count from the clock at the register nearest the mean clock arrival of the block's registers (section Hand-off constraints). Each data input passes a buffer at its pin and three hold buffers into a register beside it at the west edge, and each output comes from a register at the east pins through an inverter and one buffer.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 20 18

   * - Ports
     - Mode
     - Budget outside the block
     - Drive or load
     - Slack, setup at SS and hold at FF
   * - ``in_valid``, ``in_config``, ``in_frame``, ``in_i``, ``in_q``
     - ``func``
     - input delay 330 ps at most, 0 ps at least
     - driven by ``BUFx2_ASAP7_75t_R``
     - +236.5 ps, +22.1 ps
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``func``
     - output delay 410 ps at most, 0 ps at least
     - 5 fF
     - +201.5 ps, +52.3 ps
   * - ``rst_n``
     - all
     - asynchronous, at most 813.8 ps from the pin to the first synchronizer flop
     - driven by ``BUFx2_ASAP7_75t_R``
     - +757.1 ps, not checked
   * - ``scan_in``
     - ``shift``
     - input delay 330 ps at most, 0 ps at least, at a 10 ns period
     - driven by ``BUFx2_ASAP7_75t_R``
     - +9,429.5 ps, +14.7 ps
   * - ``scan_out``
     - ``shift``
     - output delay 410 ps at most, 0 ps at least, at a 10 ns period
     - 5 fF
     - +9,250.6 ps, +60.8 ps

``scan_en`` is held by case analysis in each mode and is not timed as a data input. The slacks are the worst of each group in run 23, flat on the routed netlist with 5% OCV and the parasitics that sign-off extracted, from the tables that ``make views`` writes. The worst slack of the whole block is +28.9 ps for setup at SS and +9.8 ps for hold at FF, which the sign-off of run 24 also gives.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints (``flow/constraints/``) count every port budget from the clock at the register nearest the mean clock arrival at the registers, which a helper of the sign-off command measures on the built tree while the constraints are read. The hand-off files carry the same constraints with that arrival written as numbers, so that they stand alone: clock, uncertainty, derates, case analysis of ``scan_en``, port budgets, drivers and loads, and the bound on ``rst_n``. ``flow/scripts/handoff_sdc.tcl`` writes them from the routed netlist, the sign-off parasitics of the corner and the block's own constraints, in the open timer that sign-off runs, and says so in each file's first line.

The arrival depends on the corner, so there is one file for each mode and corner. Read the file of the corner that a session times, with that corner alone loaded, as sign-off does. A file read at another corner shifts every port budget by the difference in arrival, 128.6 ps between SS and FF. Each file sets two numbers, both for the register nearest the mean arrival of the clock at the registers. ``clock_arrival`` is the arrival of the clock at that register, counted from the edge at ``dpd_clk`` and taken midway between its late and its early arrival under the 5% derates. ``clock_spread`` is half the difference between those two arrivals. The mean itself appears only in a comment. Sign-off counts a maximum delay from that register's late arrival and a minimum delay from its early arrival, at inputs and outputs alike, so the files set the input delays to the budget plus ``clock_arrival``, plus ``clock_spread`` for the maximum and minus it for the minimum, and the output delays to the budget less ``clock_arrival``, less ``clock_spread`` for the maximum and plus it for the minimum.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 42

   * - Corner
     - Mean arrival (ps)
     - ``clock_arrival`` (ps)
     - ``clock_spread`` (ps)
     - Register nearest the mean (run 23)
   * - SS
     - 273.420
     - 273.421
     - 23.095
     - ``gen_lane[0].u_lane.u_cmul.pair_r[65]``
   * - FF
     - 144.777
     - 144.777
     - 10.806
     - ``u_magnitude.radicand_r[5][22]``

The register need not lie at the mean. In run 23 it lies 0.001 ps from it at SS and less than 0.001 ps at FF. In run 20 it lay 0.141 ps away at SS, and files that wrote the mean as ``clock_arrival`` failed the check below by about that much in every port group, so the register's own midpoint is written instead.

The arrival is measured in functional mode, and the shift files take the same numbers, because the clock gates are open in shift and the tree is the same. ``make views`` times the routed netlist flat with each hand-off file and with the block's own file of that mode, at each corner, on the sign-off parasitics, and requires the worst setup and hold slack of every port group, and the worst overall, to agree within 0.05 ps. In run 23 they agreed within 0.001 ps. The table gives the worst slacks under the block's own constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 38

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Largest difference of a port group (ps)
   * - ``func``
     - SS
     - 28.885
     - 29.935
     - 0.001
   * - ``shift``
     - SS
     - 757.133
     - 29.935
     - 0.001
   * - ``func``
     - FF
     - 238.635
     - 9.755
     - 0.001
   * - ``shift``
     - FF
     - 784.123
     - 9.755
     - 0.001

With ``clock_arrival`` raised by 2 ps in ``dpd_func_ss.sdc`` the comparison fails, with each port group 2 ps off (run on the layout of run 09). OpenSTA passes no clock through the kit's clock gate while its SE input is held at 1, as long as the CLK to GCLK arc keeps its ``when`` condition, and the gated registers are then untimed in shift mode. Sign-off and the check above read the clock gates without that condition. Do the same if you time the shift mode flat.

Using the views together
~~~~~~~~~~~~~~~~~~~~~~~~

To time the SoC with the Liberty models, read ``dpd_ss.lib`` or ``dpd_ff.lib`` with the kit's libraries of that corner, and the LEF for the placement. The models already hold the block's interior, its clock tree and its port registers. Constrain the SoC with your own clocks. The block's port budgets then become your paths to and from the models' pins, and ``dpd_func_*.sdc`` shows what the block assumed about them (330 ps of input delay and 410 ps of output delay counted from ``clock_arrival``). Hold ``scan_en`` at 0 by case analysis in function and at 1 in shift. Time with the same 5% cell derate on every cell, the copies of ``dpd`` included, and with propagated clocks.

To time the SoC flat, read ``dpd.v`` for each copy, and ``dpd_ss.spef`` or ``dpd_ff.spef`` with ``read_spef -path`` and the instance name. To time the block alone, read ``dpd.v``, the SPEF of the corner and ``dpd_func_*.sdc`` or ``dpd_shift_*.sdc`` of that corner, with that corner alone loaded. This gives the slacks of sign-off.

Parasitics
~~~~~~~~~~

``dpd_ss.spef`` and ``dpd_ff.spef`` are the parasitics that sign-off extracted from the routed layout and timed, one file for each corner, and the Liberty models and the checks rest on them. The flow's own ``6_final.spef`` is not handed off. ASAP7 has one set of extraction rules, so the two files have the same content, and both are given so that a flow can read one file for each corner. On the layout of release 1.0, a run of sign-off's extraction alone gave files that differ from the whole run's only in the date line (run 13).

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model is written in a session with one corner loaded, from the functional hand-off file of that corner without its ``set_driving_cell`` lines, so that the fast model has fast delays and no driver is counted into its arcs. ``scan_en`` is left free, so that the models also hold the arcs of ``scan_en`` and of the shift paths. The models come from the place-and-route tool's ``write_timing_model``. OpenROAD's own models of the same layout missed flat timing by 13 to 42 ps (layout of run 09) and are not used.

``make views`` compares each model with flat timing of the routed block at the same corner and with the same constraints. Both sessions give every data port a budget of zero, with no uncertainty and no setup exception, so that each slack gives the arc at the clock pin. For an input, setup and hold are the times that the input needs before and after the edge at ``dpd_clk``. For an output, setup is the longest and hold the shortest delay from that edge. The check requires 1 ps. The table gives the worst of each port group in run 23.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 12 12 12 12

   * - Ports
     - Arc
     - SS model
     - SS flat
     - SS difference
     - FF model
     - FF flat
     - FF difference
   * - ``in_*``
     - setup
     - -72.330
     - -72.389
     - +0.059
     - -49.120
     - -49.073
     - -0.047
   * - ``in_*``
     - hold
     - 173.700
     - 173.824
     - -0.124
     - 101.420
     - 101.414
     - +0.006
   * - ``scan_in*``
     - setup
     - -79.230
     - -79.270
     - +0.040
     - -51.990
     - -51.999
     - +0.009
   * - ``scan_in*``
     - hold
     - 188.190
     - 188.277
     - -0.087
     - 108.930
     - 108.963
     - -0.033
   * - ``scan_en``
     - setup
     - 344.300
     - 344.359
     - -0.059
     - 164.940
     - 164.909
     - +0.031
   * - ``scan_en``
     - hold
     - 133.390
     - 133.415
     - -0.025
     - 69.200
     - 69.203
     - -0.003
   * - ``rst_n``
     - setup
     - -190.070
     - -190.106
     - +0.036
     - -103.270
     - -103.278
     - +0.008
   * - ``out_*``
     - setup
     - 463.619
     - 463.557
     - +0.062
     - 232.138
     - 232.086
     - +0.052
   * - ``out_*``
     - hold
     - 372.617
     - 372.865
     - -0.248
     - 190.723
     - 190.731
     - -0.008
   * - ``scan_out*``
     - setup
     - 601.014
     - 600.622
     - +0.392
     - 291.042
     - 291.025
     - +0.017
   * - ``scan_out*``
     - hold
     - 383.066
     - 383.343
     - -0.277
     - 199.027
     - 199.149
     - -0.122

The input arcs differ by up to 0.124 ps either way, the most at the hold of ``in_*`` at SS. On the layout of run 09, the SS model equalled the place-and-route tool's own flat timing at the inputs within 0.004 ps, so that difference is its delay calculation against OpenSTA's. Leave 0.2 ps for it. At the outputs the models lie on the safe side at both corners in run 23. They give up to 0.39 ps more delay than flat timing on the setup side (``scan_out`` at SS) and up to 0.28 ps less on the hold side. On the layout of run 20 the setup side of ``out_*`` came out up to 0.017 ps short, which the same 0.2 ps covers. The output difference comes from the way the model folds the output stage and its net into a table and not from interpolation, because it stayed with a load of 11.52 fF, a point of the models' load table (layout of run 09).

The setup and hold arcs of the models hold the block's 5% derates. The clock-to-output arcs are written without them and take the cell derate of your constraints (``out_*`` at SS on the layout of run 09: 377.6 ps without a derate, 396.5 ps under a late derate of 1.05). The models hold no clock uncertainty. ``rst_n`` has a setup arc and no hold arc, because its hold check is waived at the synchronizer. The arcs through the SRAM macros rest on their typical-only model and are estimates.

Abstract check
~~~~~~~~~~~~~~

``make views`` holds ``dpd.lef`` to the routed DEF with ``scripts/lef_check.tcl``. It passes when these hold:

* The macro is CLASS BLOCK, with the size of the die.
* Every signal pin has the name, direction, layer and position of the DEF's pin, and no pin is missing on either side.
* VDD and VSS have USE POWER and GROUND, and their shapes are exactly the M9 straps of their nets, every shape on a strap and every strap covered.
* Every shape of the layout (cells and macros by their outline on each layer that they use, supply wiring and routed wires) lies under an obstruction or a pin of its layer, no obstruction leaves the die, and no layer is obstructed where the layout has nothing.
* M1 to M7 carry no obstruction and no pin in the north-east keep-out, and the layout has no shape there.

In run 23 all five items pass: an outline of 149.310 by 106.650 um on both sides, 103 signal pins, 81 M9 shapes on 27 straps for each supply, and 1,186,412 shapes of the layout from M1 to M9, none of them in the keep-out on M1 to M7. With one pin moved up by one M4 track the check fails on ``signal_pins``, and the earlier abstract, which gave every M8 shape of a supply as part of its pin, fails on ``supply_pins`` (both on the layout of run 09).

Spare cells and metal-only fixes
--------------------------------

Every copy of ``dpd`` carries unused spare cells in its base layers, so that a late fix to the block can be made in metal alone and the base layers of the SoC stay as they are. The eight copies share one layout, so a fix changes all of them alike.

The spares stand in 62 clusters on a grid of 10 columns by 7 rows over the core, 14.726 by 14.927 um apart, with 7 clusters in the west zone, 14 in the macro channel and 41 in the east zone. Grid points on a macro column are moved beside it or dropped, and the point in the keep-out is dropped (Albula-DPD plan, section Spread). Each cluster holds 13 LVT gates (two ``INVx2``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, and one each of ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``), one ``SDFHx1`` scan flop, and a ``TIEHIx1`` and a ``TIELOx1``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (spare check, run 23)
     - Value
   * - Spare gates and flops
     - 868 (806 gates and 62 flops), and 124 tie cells
   * - Share of the block's logic cells
     - 2.58% of 33,594
   * - Spares in the keep-out or over a macro
     - none
   * - Register farthest from its nearest cluster
     - 14.83 um, every register within 15 um (cell centre to cluster centre, Manhattan)

In ``dpd.v`` and ``dpd.def`` the spares are the instances ``spare_<column>_<row>_*`` (for example ``spare_8_2_nand2_1``). Every spare input is tied low by its cluster's tie cell and every spare output is open. A check of the SoC netlist that reports constant inputs or unloaded outputs will list them, and they must be left as they are. The figures of this page include the spares, their leakage and their clock load.

The spare flops are on the clock tree. Each clock pin is on a leaf of the ungated functional clock, and the tree was built and balanced with them (5,428 clock pins in all with the eight macros, by the clock report of run 23), so a fix that takes a spare flop rewires only its D, QN, SI and SE. Their D, SI and SE are tied low, so they are in no scan chain. The 16 chains of release 2.0 hold only the registers of the design (section Scan). ``make eco`` stitches a register that it adds on a spare flop into the chain whose link passes nearest, so full scan holds, as release 2.1 does (section Moving from release 2.0).

A fix in metal alone can reach the following:

* A change to the next-state logic of existing registers with up to a few tens of gates in one place. The four clusters round any point hold 52 gates and four flops. The spares were sized for a change of the output saturation or rounding, an opcode or packet rule of the configuration decoder, and a select code of the lanes or its default after reset.
* A new register bit for each spare flop within reach, on the ungated clock, which ``make eco`` wires and stitches into a chain. A flop that needs the clock of a lane gate or of the configuration gate would need its clock pin moved in metal onto a leaf of that gate, which ``make eco`` refuses.

The macro columns hold no spares, and spares are thin in the north-east corner round the keep-out. The registers beside the macros are served from the west zone, the channel and the east zone. These changes need new base layers:

* a change of the SRAM macros or of their number
* a new or moved pin
* a new pipeline stage of a wide word, because there are only 62 spare flops, about four within reach of any place
* a change inside a multiplier or the adder tree that needs more than a few tens of gates
* a timing fix that needs larger cells than the spares offer

The block team makes a metal-only fix with ``make eco`` on the routed layout of the release, which it leaves unchanged. The fix is signed off with the release's limits and with the base layers, the placement, the clock tree, the pins, their order, the outline and the ports frozen against the release's routed layout. The views of a fixed layout are written again by ``make views`` with ``VIEWS_RESULTS`` pointed at the fixed layout and ``VIEWS_SIGNOFF`` at its sign-off folder, and every check of the views runs on them again. Run 18 did so for the rehearsal of run 15 (``runs/18-eco-views.rst``), and run 24 for the rehearsal on release 1.3, each time with all 13 views written and all 8 checks passed. The views change as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - After a metal-only fix
   * - ``dpd.gds``
     - new metal and vias over the base layers of the release
   * - ``dpd.v``, ``dpd.def``
     - rewired spares, with the same cells in the same places
   * - ``dpd_ss.spef``, ``dpd_ff.spef``
     - extracted again by sign-off
   * - ``dpd_ss.lib``, ``dpd_ff.lib``
     - written again and compared with flat timing
   * - ``dpd_func_*.sdc``, ``dpd_shift_*.sdc``
     - written again from the new netlist and parasitics and compared with the block's own constraints
   * - ``dpd.lef``, ``dpd_place.tcl``
     - unchanged, with the same pins, pin order and outline (byte for byte in runs 18 and 24)

Your floorplan, the placement of the copies and your routing to the block therefore stand. You merge the new GDS and time the SoC again with the new models, or with the new netlist and parasitics.

The rehearsal makes a symmetric output saturation in metal. It was first made on the layout of release 1.1 (run 15, ``runs/15-eco-rehearsal.rst``) and again on that of release 1.2 (run 20), each time from 38 spare gates with 92 nets routed again. On the layout of release 1.3, ``make eco`` found the same two changed registers (bit 0 of ``out_i_r`` and ``out_q_r``), built the patch from 38 spares in 10 clusters near the output registers and routed 91 nets again (runs 23 and 24). The sign-off of the patched layout in run 24 passed all 29 checks (``SIGNOFF PASS dpd-eco: 29 passed``). It found no change to the base layers, the placement, the clock tree, the pins, their order, the outline or the ports against the DEF of release 1.3, and gave +28.8 ps of setup at SS, +9.7 ps of hold at FF and a static drop of 0.99% on the worse rail. The views of the patched layout (``build/eco/views/``) agree with flat timing within 0.387 ps at SS and 0.122 ps at FF for the Liberty models and within 0.001 ps for the hand-off constraints, whose ``clock_arrival`` is 273.445 ps at SS and 144.797 ps at FF. None of these fixes was released. With the search of release 2.1 the same rehearsal takes 28 spare gates and meets setup at only +0.79 ps at SS, below the +10 ps that the grade keeps for late metal fixes, so its sign-off is open on that goal and on its record (run 36, ``signoff/pending``).

Moving from release 1.2
-----------------------

Release 1.3 has the function, the ports, the latency of 19, the clocking, the reset and the scan architecture of release 1.2, but a new netlist on a smaller die, so its footprint is new. Place the copies again at the new size, and route again to every pin, because the pins keep their sides and order but move with the shorter edges. The keep-out moves with the north-east corner, so the monitor of each chain moves with it. The macro columns now stand over the full core height instead of on the south edge with a strip of rows above them. They lie under the block's obstructions and do not show in the LEF, but the gap in the row of south pins moves with them.

Take every view again. The abstract, the placement script, the DEF and the GDS carry the new outline and pins, and the netlist, the parasitics, the Liberty models and the hand-off constraints are those of the new netlist, with a new clock arrival. Every chain is shorter and the order of its flops is new (section Scan), so scan patterns must be generated again from the new netlist. The SoC grid now has a fixed share of 1.5% of each rail up to the block's pins, where release 1.2 left it the remainder of the block's drop (1.81% on VSS).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.2 (run 20)
     - Release 1.3 (runs 23 and 24)
   * - Die
     - 153.468 x 109.620 um, 2,842 sites x 406 rows
     - 149.310 x 106.650 um, 2,765 sites x 395 rows
   * - Die area
     - 16,823.2 um²
     - 15,923.9 um²
   * - Core
     - 151.416 x 107.460 um
     - 147.258 x 104.490 um
   * - West pins (y)
     - 33.228 to 75.228 um at 1.2 um
     - 31.740 to 73.740 um at 1.2 um
   * - ``dpd_clk`` (y)
     - 54.828 um
     - 53.340 um
   * - East pins (y)
     - 2.604 to 87.084 um at 2.64 um
     - 2.652 to 84.060 um at 2.544 um
   * - South pins (x)
     - 3.468 to 14.988 and 69.420 to 150.012 um at 2.88 um
     - 3.420 to 14.412 and 68.748 to 145.884 um, 2.736 to 2.784 um apart
   * - Macro columns
     - on the south edge, between x = 17.424 and 68.992 um
     - over the full core height, between x = 17.088 and 68.656 um
   * - Keep-out
     - (133.468, 89.620) to (153.468, 109.620) um
     - (129.310, 86.650) to (149.310, 106.650) um
   * - M9 straps of each supply
     - 28
     - 27
   * - Scan chains
     - 394 to 396 flops, 6,320 in all
     - 334 to 335 flops, 5,358 in all
   * - Spare clusters
     - 81
     - 62
   * - ``clock_arrival``, SS and FF
     - 272.899 and 144.332 ps
     - 273.421 and 144.777 ps
   * - Power on the workload at SS
     - 58.35 mW
     - 56.50 mW
   * - Static drop, VDD and VSS
     - 0.73% and 1.19%
     - 0.70% and 0.99%
   * - Worst setup at SS, worst hold at FF
     - +20.5 ps, +8.9 ps
     - +28.9 ps, +9.8 ps

Speed grade 1474.56 MHz
-----------------------

The block also comes in a 1474.56 MHz grade, for chains that run at twelve times the NR base rate. It fills the same slot with the same abstract: ``make GRADE=1474 views`` writes its views into ``build/1474/views/``, and its ``dpd.lef`` is byte for byte the LEF of the 1228.8 MHz grade (``scripts/lef_compare.py``, which fails on any difference of outline, pin or obstruction). Everything else on this page holds for it except what the table below gives. Its figures come from the sign-off of run 28 (``signoff run signoff/dpd-1474.toml --release``: ``SIGNOFF PASS dpd-1474: 29 passed``) and from ``make GRADE=1474 views`` on the same routed DEF, whose SHA-256 checksum is ``404a518fb91c4e79c1522ec805b49dbe0d7a397250e7c3d58e628469f0b04763``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1228.8 MHz grade (release 1.3)
     - 1474.56 MHz grade (run 28)
   * - ``dpd_clk`` in function
     - 813.8 ps
     - 678.1 ps
   * - Latency, input register to output register
     - 19 cycles
     - 23 cycles
   * - Last table write that a reset keeps
     - edge *k* - 10
     - edge *k* - 13
   * - First result after reset, for the word presented at edge *j* + 2
     - edge *j* + 21
     - edge *j* + 25
   * - ``clock_arrival`` of the hand-off SDC at SS and FF
     - 273.421 ps and 144.777 ps
     - 275.287 ps and 145.764 ps
   * - Register skew at SS and FF
     - 22.7 ps and 13.3 ps
     - 22.9 ps and 15.1 ps
   * - Worst slack of the block, setup at SS and hold at FF
     - +28.9 ps and +9.8 ps
     - +11.7 ps and +10.1 ps
   * - Input ports, setup at SS and hold at FF
     - +236.5 ps and +22.1 ps
     - +72.0 ps and +27.5 ps
   * - Output ports, setup at SS and hold at FF
     - +201.5 ps and +52.3 ps
     - +73.4 ps and +50.5 ps
   * - Liberty models against flat timing
     - within 0.392 ps at SS and 0.122 ps at FF
     - within 0.539 ps at SS and 0.113 ps at FF
   * - Power on the workload at SS
     - 56.50 mW (bound 58.5 mW)
     - 71.17 mW (bound 74 mW), 41.44 mW of it in the SRAMs at 1.08 mW each
   * - Static drop, VDD and VSS
     - 0.70% and 0.99%
     - 0.83% and 1.03%, against the block's share of 1.5%
   * - Registers and scan chains
     - 5,358 registers, chains of 334 to 335 flops
     - 6,480 registers, chains of 404 to 406 flops
   * - Cells
     - 34,586 cells, 5,549 um² (3.4% SLVT)
     - 36,969 cells, 6,076 um² (4.3% SLVT)

The outline (149.310 x 106.650 um), the pins with their sides, order and positions, the keep-out, the M9 supply straps, the placement script, the scan ports and the reset scheme are the same. The GDS has the same footprint, but its cells differ, and so do the netlist, the Liberty models and the parasitics. A top that swaps the grades keeps its floorplan and wiring and must take the grade's netlist, Liberty, SPEF and hand-off SDC, generate its scan patterns again for the grade's chains, and allow for the four cycles of latency in the chain's feedback alignment. The port budgets are the same in time (330 ps west, 410 ps east), so the ports leave less slack inside the block at the shorter period, as the table shows. The hand-off constraints of each grade write its period as a number.

Moving from release 2.0
-----------------------

Release 2.1 adds the return to bypass, opcode 5 (the interface specification, section Banks, the swap and bypass), to both grades in metal alone. The base layers of release 2.0 stay as they are, and so does everything that the SoC floorplan and wiring see. The figures below come from the sign-off of run 30 on the 2.1 layouts (``signoff/dpd-return.toml`` and ``signoff/dpd-1474-return.toml``, SIGNOFF PASS with the base layers frozen) and from ``make eco-views`` on the same DEFs.

What changes:

* The GDS, in the metal and via layers only. Spare cells and one spare flop of each grade are wired into the logic (19 gates and two buffers at 1228.8 MHz, 20 gates, three buffers and one pair of inverters at 1474.56 MHz, where the buffers and the pair take long wires off nets with little setup slack), and the touched nets (53 and 55) are routed again. No cell is added, moved or resized.
* The netlist, the SPEF, the Liberty models and the hand-off constraints' clock arrival, which follow the new wiring. Take them again from ``build/eco-return/views/`` (``build/1474/eco-return/views/`` for the 1474.56 MHz grade).
* Scan: the new register ``return_armed_r`` (instance ``spare_0_3_flop_0`` in both grades) is stitched into chain 1, which grows by one flop and no longer inverts at ``scan_out[1]``. The scan patterns must be generated again from the new netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Chain 1
     - Release 2.0
     - Release 2.1
   * - 1228.8 MHz
     - 335 flops, inverted at ``scan_out[1]``
     - 336 flops, not inverted
   * - 1474.56 MHz
     - 405 flops, inverted at ``scan_out[1]``
     - 406 flops, not inverted

* Function: opcode 5 arms a return to bypass. A host that never sends opcode 5 sees the function of release 2.0. A host that sent opcode 5 to release 2.0, where it was ignored, now cancels an armed commit with it and turns bypass on at the next frame mark, so check the host's software for it before you move.
* Setup margin: the 2.1 layouts keep +12.6 ps at 1228.8 MHz (release 2.0: +28.9 ps) and +11.1 ps at 1474.56 MHz (+11.65 ps) at SS, and hold is unchanged at FF (+9.8 ps and +10.1 ps).

What stays: the LEF (byte for byte that of release 2.0 in both grades, ``scripts/lef_compare.py``), the pins and their order, the footprint and the placement script, the base layers, the latency (19 and 23 cycles), the reset scheme, the clocking and the hand-off SDC's constraints, whose only number that moves is the clock arrival. Power on the workload stays at 56.51 mW and 71.18 mW, and the static drop of the worse rail at 0.99% and 1.03%.

Register-file derivative
------------------------

Release 2.2 adds a derivative of the 1228.8 MHz grade for an SoC whose memory plan has the two-port register file ``fakeregfile_128x64`` and no single-port 128x64 macro. It holds eight register files in place of the eight SRAMs, has the function of release 2.1 (opcode 5 included, in its base layers) and comes on an outline of its own. ``make GRADE=rf views`` writes its views into ``build/rf/views/``. The figures below come from its sign-off (``signoff run signoff/dpd-rf.toml --release``: ``SIGNOFF PASS dpd-rf: 29 passed``, run 34) and from ``make GRADE=rf views`` on the same routed DEF, whose SHA-256 checksum is ``e6e8ae8b58471bd4...``. All 13 views were written and their 8 checks passed.

What stays as in release 2.1 at 1228.8 MHz: the ports and their bit order, the side of every pin and the order of the pins along each edge, the function, the latency of 19 cycles, the reset scheme, the modes, the scan ports and their 16 chains, the keep-out in the north-east corner and the constraints, whose port budgets (330 ps west, 410 ps east) and clock are the same. ``scripts/lef_pin_order.py`` holds the derivative's LEF to that of release 2.0 (``make GRADE=rf lef-pin-order``) and fails on a pin that changes its edge or its place in the order.

What differs: the LEF, the footprint, the GDS, the netlist, the Liberty models, the SPEF, the hand-off SDC's clock arrival and the scan patterns. A top that takes the derivative needs a slot of its own size and must generate its scan patterns from its own netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - 1228.8 MHz grade, release 2.1
     - Register-file derivative, release 2.2
   * - Outline
     - 149.310 x 106.650 um, 2,765 sites by 395 rows
     - 143.262 x 102.330 um (14,660.0 um², 1.400), 2,653 sites by 379 rows, core 141.210 x 100.170 um from (1.026, 1.080)
   * - Keep-out
     - (129.310, 86.650) to the north-east corner
     - (123.262, 82.330) to the north-east corner
   * - West pins, M4
     - y = 31.740 to 73.740 at 1.2, ``dpd_clk`` at 53.340
     - y = 29.580 to 71.580 at 1.2, ``dpd_clk`` at 51.180, the track nearest mid-height
   * - East pins, M4
     - y = 2.652 to 84.060 at 2.544
     - y = 2.796 to 79.596 at 2.4, the top pin 2.734 below the keep-out
   * - South pins, M5, in the same order
     - x = 3.420 to 14.412 (5 pins) and 68.748 to 145.884 (29 pins)
     - x = 3.564 to 15.996 (5 pins), 35.916 to 51.420 in the channel between the macro columns (6 pins) and 71.340 to 139.692 (23 pins), about 3.1 apart
   * - Macros
     - eight ``fakeram7_128x64``, two columns over the full core height
     - eight ``fakeregfile_128x64``, two double columns on the south core edge, x = 17.112 to 33.896 and 52.056 to 68.840 um, y = 1.104 to 69.264 um
   * - ``clock_arrival`` of the hand-off SDC at SS and FF
     - 273.421 ps and 144.777 ps (release 2.0)
     - 324.216 ps and 178.178 ps
   * - Register skew at SS and FF
     - 22.7 ps and 13.3 ps
     - 7.4 ps and 12.9 ps
   * - Worst slack of the block, setup at SS and hold at FF
     - +12.6 ps and +9.8 ps
     - +23.95 ps and +9.30 ps
   * - Input ports, setup at SS and hold at FF
     - +236.5 ps and +22.1 ps (release 2.0)
     - +219.5 ps and +15.2 ps
   * - Output ports, setup at SS and hold at FF
     - +201.5 ps and +52.3 ps (release 2.0)
     - +203.9 ps and +53.7 ps
   * - Liberty models against flat timing
     - within 0.383 ps
     - within 0.491 ps at SS and 0.226 ps at FF
   * - Power on the workload at SS
     - 56.51 mW
     - 41.83 mW, 19.84 mW of it in the register files
   * - Static drop, VDD and VSS
     - 0.70% and 0.99%
     - 1.07% and 0.76%, against the block's share of 1.5%
   * - Registers and scan chains
     - 5,359 registers (``return_armed_r`` in a spare flop), chains of 334 to 336 flops
     - 5,359 registers, chains of 334 to 335 flops
   * - Cells
     - 5,549 um² (3.4% SLVT)
     - 35,946 cells, 5,606 um² (3.3% SLVT)

Each register file's read and write clocks pass clock gates of their own, which the read and write enables open only for the edge that uses the port. The gates' enables keep +131.55 ps of setup at SS and +161.92 ps of hold at FF, and the 16 macro clock pins arrive 53.6 to 73.3 ps ahead of the registers' mean at FF. With ``scan_en`` high every gate is open, so the register files are clocked in shift, as the SRAMs are. The register file's timing model is typical only, as the SRAM's is, and the hand-off constraints give it the same 10% derate.

Not tried
---------

* No SoC-level run has used the views. The placement script was tried only in a trial top of three copies, and the models, the hand-off constraints and the SPEF only against the block's own flat timing.
* Flat timing of the block inside an SoC clock tree has not been measured. Hold inside a block can read a few picoseconds worse there than alone, and the block keeps +9.8 ps of hold at FF.
* The views of release 2.1, the first fix in metal that is handed off, were checked only against the block's own flat timing, as those of every release were. The views of the rehearsals on release 1.1 (run 18) and release 1.3 (run 24) were checked the same way.
* The drop of the SoC grid up to the block's pins is not measured by the block. Its share of 1.5% is a requirement on the SoC.
* The derivative's views were checked only against its own flat timing, and its LEF against release 2.0's pin sides and order. No top has placed it.
* The SRAM macros and the register files have a typical timing model and no layout. Every figure that touches them (their paths, power and IR drop) is an estimate, the GDS holds only their outlines, and LVS takes them as black boxes.
* The kit's DRC deck ran on a sample of 36 of the die's 165 windows in run 24.
