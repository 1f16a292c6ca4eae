Albula-DPD integration
======================

The block ``dpd`` is the transmit digital predistorter of one radio chain, delivered as one flat hard block on ASAP7. The SoC contains eight copies, each placed between crest-factor reduction on its west side and the interpolator on its east side. Its function and the behaviour of every port are given in the interface specification (Albula-DPD interface). This page gives what you need to place, connect and time the block from its views alone.

This page describes release 1.2 (commit ``f14ece3``), whose layout is that of run 20 (``runs/20-recovery-release.rst``). Release 1.2 keeps the RTL, the synthesized netlist, the outline, the pins and their order, the macro columns, the channel, the strip, the keep-out and the 81 clusters of spare cells of release 1.1 (run 14, commit ``4050b8a``), and takes power and area out of its layout. Placement is priced for power, the clock tree is lighter, the SRAM macros are clocked ahead of the registers, the scan chains are stitched again leaf by leaf once the clock tree stands, and cells are downsized or moved to a higher threshold voltage where their slack allows. The figures come from the sign-off of the routed layout of run 20, recorded in ``runs/signoff.csv``, from the block's own checks and from ``make views`` on the same layout. Sign-off passed every check and left one goal open, the area of the standard cells (6,125 um² against 6,050). The routed DEF that sign-off read, and that ``make views`` hands off as ``dpd.def``, has the SHA-256 checksum ``6b563e9e8ce98a418295122e3126e7e0a71a1ba7ae6a0a882381f7c4efb99592``.

The head of the repository is a candidate for release 1.3, which is not yet handed off. Plan for its footprint now: the die shrinks to 149.310 by 106.650 um (2,765 sites by 395 rows), the pins keep their sides and order but move with the smaller edges (the east outputs at a pitch of 2.544 um instead of 2.64 um), the macro columns stand over the full core height, and the keep-out stays in the north-east corner. Each copy took 56.50 mW on the workload at SS in run 23, and the static drop was 0.70% on VDD and 0.99% on VSS (``runs/23-outline.rst``). From release 1.3 the 3% drop limit of each rail is split into 1.5% for the block and 1.5% for the SoC grid up to the block's M9 pins, in place of the remainder that earlier releases left to the SoC. The views, the placement script and this page move to release 1.3 when it is released.

If you have integrated release 1.1, the footprint of the block stands. ``dpd.lef`` and ``dpd_place.tcl`` are byte for byte those of release 1.1, and the pins, rows and tracks of ``dpd.def`` are unchanged, so your floorplan, the placement of the copies and your routing to the pins stay as they are. Take every other view again. The Liberty models have new arcs, and the hand-off constraints a new clock arrival (272.899 ps at SS against 284.252 ps, section Hand-off constraints). The order of the flops inside each scan chain has changed, and chains 5 to 8 changed length (section Scan), so scan patterns must be generated again from the new netlist. Each copy takes 58.35 mW on the workload at SS instead of 60.7 mW, and the static drop on VSS grew from 1.03% to 1.19%, which leaves 1.81% to the SoC grid instead of 1.97% (section Supply). The SRAM macros are now clocked 34 to 40 ps ahead of the registers at FF. That offset lies inside the block, does not reach a pin and is already in the models and constraints, so the SoC delivers ``dpd_clk`` to the pin as before.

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

The outline and the pins are those of releases 1.0 and 1.1. Every figure of this section was checked again in the LEF and the DEF of run 20, so a floorplan made for an earlier release takes release 1.2 as it is.

The outline is a rectangle of 153.468 by 109.620 um (16,823.2 um², width to height 1.400). It is 2,842 sites by 406 rows of the ASAP7 placement grid (0.054 by 0.270 um), so a copy placed on the grid stays on it. The core inside is 151.416 by 107.460 um, 1.026 um in from the west and east edges and 1.080 um from the south and north edges. Place the block unrotated (R0). Any other orientation moves the keep-out away from the north-east corner and reverses the pin order along an edge.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Pins
     - Layer
     - Position (um, from the south-west corner)
   * - West
     - ``in_config``, ``in_frame``, ``in_i[15:0]``, ``dpd_clk``, ``in_q[15:0]``, ``in_valid``, from south to north
     - M4
     - y = 33.228 to 75.228 at a pitch of 1.2, ``dpd_clk`` at y = 54.828, mid-height
   * - East
     - ``out_i[15:0]``, ``out_q[15:0]``, ``out_valid``, from south to north
     - M4
     - y = 2.604 to 87.084 at a pitch of 2.64, the top pin 2.536 below the keep-out
   * - South
     - ``scan_in[k]`` then ``scan_out[k]`` for *k* = 0 to 15, from west to east, with ``rst_n`` and ``scan_en`` between chain 7 and chain 8
     - M5
     - x = 3.468 to 14.988 and x = 69.420 to 150.012 at a pitch of 2.88 (2.832 from ``scan_en`` to ``scan_in[8]``), clear of the macros that rest on the south edge between x = 17.424 and 68.992
   * - North
     - none
     -
     -

Each bus is in bit order along its edge, bit 0 first. The exact pin shapes are those of the DEF and the LEF.

Placing the block
~~~~~~~~~~~~~~~~~

Source ``dpd_place.tcl`` once your floorplan has rows and tracks, and call ``place_dpd NAME X Y`` for each copy, with the lower-left corner in microns. The script moves the corner to the first point at or above and to the right of X Y where it lies on your row and site grid and every pin of the block lands on one of your M4 or M5 tracks. It then places the copy FIRM, in R0, with a halo of 2 um on every side. It refuses any other orientation and a copy that comes within the halo of another, and it stops if the abstract that you read is not the size of the routed block. The keep-out lies inside the outline of the block, so a monitor placed there overlaps the instance (``place_macro -allow_overlap``).

``scripts/placement_check.tcl`` places three copies in a trial top with the script and the kit's tracks. In run 20 they landed at x = 7.776, 164.592 and 322.272 um and y = 8.640 um, each on the grid with all 103 pins on tracks, and the script refused MX and a copy inside another's halo.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block, and the SoC grid connects to them. The straps are 1.2 um wide and 1.5 um apart, with VDD and VSS alternating, so each net has a strap every 5.4 um. Each net has 28 straps, and each runs over the full height of the block. Below them the block has M8 straps 0.12 um wide, VDD and VSS 5.4 um apart, so each net repeats every 10.8 um. The M8 straps are not pins, and the LEF obstructs M8 over the whole block. The block uses M8 and M9 for power only and routes signals on M2 to M7.

The block holds its static IR drop to 3% of 0.63 V, 18.9 mV on each rail at the SS corner, measured with each net fed over its M9 straps along their whole length. Any drop in the SoC grid up to those straps adds to it, so the SoC grid must stay within the difference at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (sign-off, run 20)
     - Value
   * - Static drop of the block, VDD
     - 0.73% (4.60 mV), at the SRAM of kernel pair 0, bank 0, in the west macro column
   * - Static drop of the block, VSS
     - 1.19% (7.52 mV), at a leaf clock buffer in the channel
   * - Left for the SoC grid at the block's pins, worst rail
     - 1.81% (11.4 mV)
   * - Total power on the sustained workload, SS corner
     - 58.35 mW
   * - Of which in the eight SRAM macros
     - 34.7 mW
   * - Leakage at SS
     - 1.2 mW

For each SRAM, sign-off counts the power of its Liberty view at the workload's activity and adds 0.9 mW on top, so the eight macros count 34.7 mW, about 4.3 mW each, and the drop above is measured at that load. The macros have only a typical model, so their power, and with it the drop, are estimates.

Keep-out
--------

The 20 by 20 um corner at the north-east of the block, from (133.468, 89.620) to (153.468, 109.620) um, is kept free for the thermal and process monitor of the chain. The block has no cells, rows or M1 to M7 shapes there, spare cells included, and the LEF has no obstruction and no pin on M1 to M7 there. Its M8 and M9 straps cross the corner with no via below M8. Place the monitor in the corner and route its connections on M1 to M7 out across the block's north or east edge.

Clock and latency
-----------------

``dpd_clk`` is the only clock. It runs at 1228.8 MHz in function and at up to 100 MHz in scan shift. The Liberty models carry the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (run 20)
     - SS
     - TT
     - FF
   * - Mean insertion delay from ``dpd_clk`` to the register clock pins (ps)
     - 272.8
     - 190.6
     - 144.3
   * - Clock skew, earliest to latest register clock pin (ps)
     - 18.6
     -
     - 12.4
   * - Clock slew at the register clock pins (ps)
     -
     - 32.3
     -
   * - Port registers, farthest from the mean arrival (ps)
     - 9.2
     - 6.1
     - 5.7
   * - SRAM macro clock pins, ahead of the registers' mean (ps)
     - 61.5 to 70.0
     -
     - 33.9 to 39.6

The insertion delay, the clock slew, the port registers and the skew at SS come from the sign-off of run 20. The skew at FF and the macro clock pins come from ``scripts/clock_report.tcl`` on the same layout with the parasitics that sign-off extracted. The macros are clocked early on purpose, so that their inputs meet hold without hold buffers. Their clocks are branches of the block's own tree and reach no pin, and the models already hold the paths through them.

The latency is fixed at 19 cycles from the input register to the output register, for all samples, all configurations and any value of ``LANES``. A sample presented at rising edge *n* gives its result at edge *n* + 19. A configuration word or an idle cycle at the input gives one cycle with ``out_valid`` low at the output, so the output stream keeps the spacing of the input stream.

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
   * - 0 to 5, 8 to 15
     - 395
     - inverted
   * - 6
     - 394
     - not inverted
   * - 7
     - 396
     - not inverted

The lengths and polarities are those that the scan shift simulation flushed through the routed netlist of run 20 (``scripts/scan_shift.py``), and the floorplan and scan check traced the same lengths. The chains hold the 6,320 flops of the design, and the 81 spare flops are in no chain. Release 1.2 stitches each chain again once the clock tree stands, leaf by leaf, with the same ports and lengths of 394 to 396 flops. The order of the flops inside each chain is new, and the short and the long chain are now chains 6 and 7, where they were chains 5 and 8 in release 1.1.

Timing at the ports
-------------------

The port budgets count from the clock at the register nearest the mean clock arrival of the block's registers (section Hand-off constraints). Each data input passes a buffer at its pin and three or four hold buffers into a register beside it at the west edge, and each output comes from a register at the east pins through an inverter and one buffer.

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
     - +231.8 ps, +15.3 ps
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``func``
     - output delay 410 ps at most, 0 ps at least
     - 5 fF
     - +210.0 ps, +52.5 ps
   * - ``rst_n``
     - all
     - asynchronous, at most 813.8 ps from the pin to the first synchronizer flop
     - driven by ``BUFx2_ASAP7_75t_R``
     - +752.6 ps, not checked
   * - ``scan_in``
     - ``shift``
     - input delay 330 ps at most, 0 ps at least, at a 10 ns period
     - driven by ``BUFx2_ASAP7_75t_R``
     - +9,442.0 ps, +9.5 ps
   * - ``scan_out``
     - ``shift``
     - output delay 410 ps at most, 0 ps at least, at a 10 ns period
     - 5 fF
     - +9,271.9 ps, +57.9 ps

``scan_en`` is held by case analysis in each mode and is not timed as a data input. The slacks are the worst of each group in run 20, flat on the routed netlist with 5% OCV and the parasitics that sign-off extracted, from the tables that ``make views`` writes. The worst slack of the whole block is +20.5 ps for setup at SS and +8.9 ps for hold at FF.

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
     - Register nearest the mean (run 20)
   * - SS
     - 272.758
     - 272.899
     - 22.648
     - ``gen_lane[2].u_lane.u_cmul.product_q_r[20]``
   * - FF
     - 144.331
     - 144.332
     - 11.078
     - ``u_static.u_gain_mul.rows_r[97]``

The register need not lie at the mean. In run 20 it lies 0.141 ps from it at SS and 0.001 ps at FF, and files that wrote the mean as ``clock_arrival`` failed the check below at SS by about 0.141 ps in every port group, so the register's own midpoint is written instead.

The arrival is measured in functional mode, and the shift files take the same numbers, because the clock gates are open in shift and the tree is the same. ``make views`` times the routed netlist flat with each hand-off file and with the block's own file of that mode, at each corner, on the sign-off parasitics, and requires the worst setup and hold slack of every port group, and the worst overall, to agree within 0.05 ps. In run 20 they agreed within 0.001 ps. The table gives the worst slacks under the block's own constraints.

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
     - 20.468
     - 28.546
     - 0.001
   * - ``shift``
     - SS
     - 752.626
     - 28.546
     - 0.000
   * - ``func``
     - FF
     - 231.694
     - 8.883
     - 0.001
   * - ``shift``
     - FF
     - 781.919
     - 8.883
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

``make views`` compares each model with flat timing of the routed block at the same corner and with the same constraints. Both sessions give every data port a budget of zero, with no uncertainty and no setup exception, so that each slack gives the arc at the clock pin. For an input, setup and hold are the times that the input needs before and after the edge at ``dpd_clk``. For an output, setup is the longest and hold the shortest delay from that edge. The check requires 1 ps. The table gives the worst of each port group in run 20.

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
     - -67.680
     - -67.703
     - +0.023
     - -48.310
     - -48.309
     - -0.001
   * - ``in_*``
     - hold
     - 186.880
     - 187.010
     - -0.130
     - 107.800
     - 107.790
     - +0.010
   * - ``scan_in*``
     - setup
     - -87.000
     - -87.049
     - +0.049
     - -54.540
     - -54.512
     - -0.028
   * - ``scan_in*``
     - hold
     - 194.450
     - 194.519
     - -0.069
     - 112.970
     - 113.022
     - -0.052
   * - ``scan_en``
     - setup
     - 449.310
     - 449.393
     - -0.083
     - 207.460
     - 207.373
     - +0.087
   * - ``scan_en``
     - hold
     - 106.510
     - 106.502
     - +0.008
     - 50.530
     - 50.649
     - -0.119
   * - ``rst_n``
     - setup
     - -187.660
     - -187.726
     - +0.066
     - -100.070
     - -100.124
     - +0.054
   * - ``out_*``
     - setup
     - 453.034
     - 453.036
     - -0.002
     - 230.119
     - 230.136
     - -0.017
   * - ``out_*``
     - hold
     - 369.184
     - 369.445
     - -0.261
     - 189.781
     - 189.857
     - -0.076
   * - ``scan_out*``
     - setup
     - 577.371
     - 577.256
     - +0.115
     - 297.769
     - 297.402
     - +0.367
   * - ``scan_out*``
     - hold
     - 379.579
     - 379.862
     - -0.283
     - 195.027
     - 195.208
     - -0.181

The input arcs differ by up to 0.13 ps either way, the most at the hold of ``in_*`` at SS and of ``scan_en`` at FF. On the layout of run 09, the SS model equalled the place-and-route tool's own flat timing at the inputs within 0.004 ps, so that difference is its delay calculation against OpenSTA's. Leave 0.2 ps for it. On the hold side of the outputs the models give up to 0.28 ps less delay than flat timing, the safe direction, at both corners. On the setup side they give up to 0.37 ps more at ``scan_out``, also safe, but at ``out_*`` they give 0.002 ps less at SS and 0.017 ps less at FF, which the same 0.2 ps covers. The output difference stayed with a load of 11.52 fF, a point of the models' load table, so it comes from the way the model folds the output stage and its net into a table and not from interpolation (layout of run 09).

The setup and hold arcs of the models hold the block's 5% derates. The clock-to-output arcs are written without them and take the cell derate of your constraints (``out_*`` at SS on the layout of run 09: 377.6 ps without a derate, 396.5 ps under a late derate of 1.05). The models hold no clock uncertainty. ``rst_n`` has a setup arc and no hold arc, because its hold check is waived at the synchronizer. The arcs through the SRAM macros rest on their typical-only model and are estimates.

Abstract check
~~~~~~~~~~~~~~

``make views`` holds ``dpd.lef`` to the routed DEF with ``scripts/lef_check.tcl``. It passes when these hold:

* The macro is CLASS BLOCK, with the size of the die.
* Every signal pin has the name, direction, layer and position of the DEF's pin, and no pin is missing on either side.
* VDD and VSS have USE POWER and GROUND, and their shapes are exactly the M9 straps of their nets, every shape on a strap and every strap covered.
* Every shape of the layout (cells and macros by their outline on each layer that they use, supply wiring and routed wires) lies under an obstruction or a pin of its layer, no obstruction leaves the die, and no layer is obstructed where the layout has nothing.
* M1 to M7 carry no obstruction and no pin in the north-east keep-out, and the layout has no shape there.

In run 20 all five items pass: 103 signal pins, 84 M9 shapes on 28 straps for each supply, and 1,294,979 shapes of the layout from M1 to M9, none of them in the keep-out on M1 to M7. With one pin moved up by one M4 track the check fails on ``signal_pins``, and the earlier abstract, which gave every M8 shape of a supply as part of its pin, fails on ``supply_pins`` (both on the layout of run 09).

Spare cells and metal-only fixes
--------------------------------

Every copy of ``dpd`` carries unused spare cells in its base layers, so that a late fix to the block can be made in metal alone and the base layers of the SoC stay as they are. The eight copies share one layout, so a fix changes all of them alike.

The spares stand in 81 clusters on a grid of 11 columns by 8 rows over the core, 13.77 by 13.43 um apart, with 14 clusters in the west zone, 14 in the macro channel, 6 in the north strip above the macros and 47 in the east zone. Each cluster holds 13 LVT gates (two ``INVx2``, one ``BUFx2``, two ``NAND2x1``, two ``NOR2x1``, and one each of ``NAND3x1``, ``NOR3x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and ``XOR2x1``), one ``SDFHx1`` scan flop, and a ``TIEHIx1`` and a ``TIELOx1``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (spare check, run 20)
     - Value
   * - Spare gates and flops
     - 1,134 (1,053 gates and 81 flops), and 162 tie cells
   * - Share of the block's logic cells
     - 3.14% of 36,070
   * - Spares in the keep-out or over a macro
     - none
   * - Register farthest from its nearest cluster
     - 13.59 um, every register within 15 um (cell centre to cluster centre, Manhattan)

In ``dpd.v`` and ``dpd.def`` the spares are the instances ``spare_<column>_<row>_*`` (for example ``spare_8_2_nand2_1``). Every spare input is tied low by its cluster's tie cell and every spare output is open. A check of the SoC netlist that reports constant inputs or unloaded outputs will list them, and they must be left as they are. The figures of this page include the spares, their leakage and their clock load.

The spare flops are on the clock tree. Each clock pin is on a leaf of the ungated functional clock, and the tree was built and balanced with them (6,409 clock pins in all), so a fix that takes a spare flop rewires only its D and QN. Their D, SI and SE are tied low, so they are in no scan chain. The 16 chains of 394 to 396 flops hold only the registers of the design (section Scan). A register added in metal is in no chain unless a chain is also rewired through it, so its logic is not covered by scan until then.

A fix in metal alone can reach the following:

* A change to the next-state logic of existing registers with up to a few tens of gates in one place. The four clusters round any point hold 52 gates and four flops. The spares were sized for a change of the output saturation or rounding, an opcode or packet rule of the configuration decoder, and a select code of the lanes or its default after reset.
* A new register bit for each spare flop within reach, on the ungated clock. A flop that needs the clock of a lane gate or of the configuration gate must also have its clock pin moved in metal onto a leaf of that gate, and the move must be timed at both corners.

The macro columns hold no spares, and spares are thin in the north-east corner round the keep-out. The registers beside the macros are served from the west zone, the channel and the strips. These changes need new base layers:

* a change of the SRAM macros or of their number
* a new or moved pin
* a new pipeline stage of a wide word, because there are only 81 spare flops, about four within reach of any place
* a change inside a multiplier or the adder tree that needs more than a few tens of gates
* a timing fix that needs larger cells than the spares offer

The block team makes a metal-only fix with ``make eco`` on the routed layout of the release, which it leaves unchanged. The fix is signed off with the release's limits and with the base layers, the placement, the clock tree, the pins, their order, the outline and the ports frozen against the release's routed layout. The views of a fixed layout are written again by ``make views`` with ``VIEWS_RESULTS`` pointed at the fixed layout and ``VIEWS_SIGNOFF`` at its sign-off folder, and every check of the views runs on them again. Run 18 did so for the rehearsal of run 15 (``runs/18-eco-views.rst``), with all 13 views written and all 8 checks passed. The views change as follows:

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
     - unchanged, with the same pins, pin order and outline (byte for byte in run 18)

Your floorplan, the placement of the copies and your routing to the block therefore stand. You merge the new GDS and time the SoC again with the new models, or with the new netlist and parasitics.

A rehearsal on the layout of release 1.1 (run 15, ``runs/15-eco-rehearsal.rst``) made a symmetric output saturation in metal. It used 38 spare cells, rerouted 92 nets, added, moved or resized no cell, and passed its own sign-off with the base layers frozen. ``make eco`` was run again with the same change on the layout of release 1.2 in run 20. The patch again took 38 spare gates and rerouted 92 nets, sign-off found no change to the base layers, the placement, the clock tree, the pins, their order, the outline or the ports against the DEF of release 1.2, and all 29 checks passed, with +20.5 ps of setup at SS and +8.9 ps of hold at FF. Neither fix was released, and the views of the second were not written.

Not tried
---------

* No SoC-level run has used the views. The placement script was tried only in a trial top of three copies, and the models, the hand-off constraints and the SPEF only against the block's own flat timing.
* Flat timing of the block inside an SoC clock tree has not been measured. Hold inside a block can read a few picoseconds worse there than alone, and the block keeps +8.9 ps of hold at FF.
* No metal-only fix has been handed off. The views of the rehearsal on release 1.1 (run 18) were checked only against the block's own flat timing, as the release's were, and the fix on release 1.2 (run 20) has no views.
* The SRAM macros have a typical timing model and no layout. Every figure that touches them (their paths, power and IR drop) is an estimate, the GDS holds only their outlines, and LVS takes them as black boxes.
* The kit's DRC deck ran on a sample of 36 of the die's 176 windows in run 20.
