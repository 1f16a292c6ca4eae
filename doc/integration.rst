Albula-DPD integration
======================

The block ``dpd`` is the transmit digital predistorter of one radio chain, delivered as one flat hard block on ASAP7. The SoC contains eight copies, each placed between crest-factor reduction on its west side and the interpolator on its east side. Its function and the behaviour of every port are given in the interface specification (Albula-DPD interface). This page gives what you need to place, connect and time the block from its views alone.

The figures come from run 11 (``runs/11-outline.rst``): the sign-off of the routed layout on the 1.400:1 outline, recorded in ``runs/signoff.csv``, and ``make views`` on the same layout. Release 1.0 repeats them from a clean clone (README, section Release 1.0).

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
     - routed netlist with the scan chains stitched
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
     - x = 3.468 to 14.988 and x = 69.420 to 150.012 at a pitch of 2.88, clear of the macros that rest on the south edge between x = 17.424 and 68.992
   * - North
     - none
     -
     -

Each bus is in bit order along its edge, bit 0 first. The exact pin shapes are those of the DEF and the LEF.

Placing the block
~~~~~~~~~~~~~~~~~

Source ``dpd_place.tcl`` once your floorplan has rows and tracks, and call ``place_dpd NAME X Y`` for each copy, with the lower-left corner in microns. The script moves the corner to the first point at or above and to the right of X Y where it lies on your row and site grid and every pin of the block lands on one of your M4 or M5 tracks. It then places the copy FIRM, in R0, with a halo of 2 um on every side. It refuses any other orientation and a copy that comes within the halo of another, and it stops if the abstract that you read is not the size of the routed block. The keep-out lies inside the outline of the block, so a monitor placed there overlaps the instance (``place_macro -allow_overlap``).

``scripts/placement_check.tcl`` places three copies in a trial top with the script and the kit's tracks. In run 11 they landed at x = 7.776, 164.592 and 322.272 um and y = 8.640 um, each on the grid with all 103 pins on tracks, and the script refused MX and a copy inside another's halo.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block, and the SoC grid connects to them. The straps are 1.2 um wide and 1.5 um apart, with VDD and VSS alternating, so each net has a strap every 5.4 um. Each net has 28 straps, and each runs over the full height of the block. Below them the block has M8 straps 0.12 um wide, VDD and VSS 5.4 um apart, so each net repeats every 10.8 um. The M8 straps are not pins, and the LEF obstructs M8 over the whole block. The block uses M8 and M9 for power only and routes signals on M2 to M7.

The block holds its static IR drop to 3% of 0.63 V, 18.9 mV on each rail at the SS corner, measured with each net fed over its M9 straps along their whole length. Any drop in the SoC grid up to those straps adds to it, so the SoC grid must stay within the difference at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (sign-off, run 11)
     - Value
   * - Static drop of the block, VDD
     - 0.86% (5.40 mV), at an input register at the west edge
   * - Static drop of the block, VSS
     - 0.86% (5.45 mV), at a macro clock buffer in the channel
   * - Left for the SoC grid at the block's pins, worst rail
     - 2.14% (13.5 mV)
   * - Total power on the sustained workload, SS corner
     - 60.0 mW
   * - Of which in the eight SRAM macros
     - 34.7 mW
   * - Leakage at SS
     - 1.3 mW

For each SRAM, sign-off counts the power of its Liberty view at the workload's activity and adds 0.9 mW on top, so the eight macros count 34.7 mW, about 4.3 mW each, and the drop above is measured at that load. The macros have only a typical model, so their power, and with it the drop, are estimates.

Keep-out
--------

The 20 by 20 um corner at the north-east of the block, from (133.468, 89.620) to (153.468, 109.620) um, is kept free for the thermal and process monitor of the chain. The block has no cells, rows or M1 to M7 shapes there, and the LEF has no obstruction and no pin on M1 to M7 there. Its M8 and M9 straps cross the corner with no via below M8. Place the monitor in the corner and route its connections on M1 to M7 out across the block's north or east edge.

Clock and latency
-----------------

``dpd_clk`` is the only clock. It runs at 1228.8 MHz in function and at up to 100 MHz in scan shift. The Liberty models carry the insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (sign-off, run 11)
     - SS
     - TT
     - FF
   * - Mean insertion delay from ``dpd_clk`` to the register clock pins (ps)
     - 253.6
     - 179.5
     - 137.7
   * - Port registers, farthest from the mean arrival (ps)
     - 10.0
     - 8.6
     - 7.9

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
   * - 0 to 4, 6, 7, 9 to 15
     - 395
     - inverted
   * - 5
     - 394
     - not inverted
   * - 8
     - 396
     - not inverted

The lengths and polarities are those that the scan shift simulation flushed through the routed netlist of run 11 (``scripts/scan_shift.py``).

Timing at the ports
-------------------

The port budgets count from the mean clock arrival at the registers of the block. Each input passes one buffer at its pin and goes straight into a register beside it at the west edge, and each output comes straight from a register at the east pins through one buffer.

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
     - +233.8 ps, +10.7 ps
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``func``
     - output delay 410 ps at most, 0 ps at least
     - 5 fF
     - +239.3 ps, +46.3 ps
   * - ``rst_n``
     - all
     - asynchronous, at most 813.8 ps from the pin to the first synchronizer flop
     - driven by ``BUFx2_ASAP7_75t_R``
     - +760.8 ps, not checked
   * - ``scan_in``
     - ``shift``
     - input delay 330 ps at most, 0 ps at least, at a 10 ns period
     - driven by ``BUFx2_ASAP7_75t_R``
     - +9,412.4 ps, +15.6 ps
   * - ``scan_out``
     - ``shift``
     - output delay 410 ps at most, 0 ps at least, at a 10 ns period
     - 5 fF
     - +9,393.0 ps, +38.7 ps

``scan_en`` is held by case analysis in each mode and is not timed as a data input. The slacks are the worst of each group in run 11, flat on the routed netlist with 5% OCV and the parasitics that sign-off extracted, from the tables that ``make views`` writes. The worst slack of the whole block is +28.0 ps for setup at SS and +8.4 ps for hold at FF.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The block's own constraints (``flow/constraints/``) count every port budget from the mean clock arrival at the registers, which a helper of the sign-off command measures on the built tree while the constraints are read. The hand-off files carry the same constraints with that arrival written as numbers, so that they stand alone: clock, uncertainty, derates, case analysis of ``scan_en``, port budgets, drivers and loads, and the bound on ``rst_n``. ``flow/scripts/handoff_sdc.tcl`` writes them from the routed netlist, the sign-off parasitics of the corner and the block's own constraints, in the open timer that sign-off runs, and says so in each file's first line.

The arrival depends on the corner, so there is one file for each mode and corner. Read the file of the corner that a session times, with that corner alone loaded, as sign-off does. A file read at another corner shifts every port budget by the difference in arrival, 116 ps between SS and FF. Each file sets two numbers. ``clock_arrival`` is the mean arrival of the clock at the registers, counted from the edge at ``dpd_clk``. ``clock_spread`` is half the difference between the late and the early arrival, under the 5% derates, at the register nearest that mean. Sign-off counts a maximum delay from that register's late arrival and a minimum delay from its early arrival, at inputs and outputs alike, so the files set the input delays to the budget plus ``clock_arrival``, plus ``clock_spread`` for the maximum and minus it for the minimum, and the output delays to the budget less ``clock_arrival``, less ``clock_spread`` for the maximum and plus it for the minimum.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Corner
     - ``clock_arrival`` (ps)
     - ``clock_spread`` (ps)
     - Register nearest the mean (run 11)
   * - SS
     - 253.612
     - 21.852
     - ``u_basis.cubic_rows_r[151]``
   * - FF
     - 137.712
     - 11.697
     - ``gen_lane[5].u_lane.u_cmul.rows_r[163]``

The arrival is measured in functional mode, and the shift files take the same numbers, because the clock gates are open in shift and the tree is the same. ``make views`` times the routed netlist flat with each hand-off file and with the block's own file of that mode, at each corner, on the sign-off parasitics, and requires the worst setup and hold slack of every port group, and the worst overall, to agree within 0.05 ps. In run 11 they agreed within 0.001 ps:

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
     - 28.010
     - 24.770
     - 0.001
   * - ``shift``
     - SS
     - 760.768
     - 24.770
     - 0.000
   * - ``func``
     - FF
     - 294.283
     - 8.448
     - 0.001
   * - ``shift``
     - FF
     - 786.352
     - 8.448
     - 0.001

With ``clock_arrival`` raised by 2 ps in ``dpd_func_ss.sdc`` the comparison fails, with each port group 2 ps off (run on the layout of run 09). OpenSTA passes no clock through the kit's clock gate while its SE input is held at 1, as long as the CLK to GCLK arc keeps its ``when`` condition, and the gated registers are then untimed in shift mode. Sign-off and the check above read the clock gates without that condition. Do the same if you time the shift mode flat.

Using the views together
~~~~~~~~~~~~~~~~~~~~~~~~

To time the SoC with the Liberty models, read ``dpd_ss.lib`` or ``dpd_ff.lib`` with the kit's libraries of that corner, and the LEF for the placement. The models already hold the block's interior, its clock tree and its port registers. Constrain the SoC with your own clocks. The block's port budgets then become your paths to and from the models' pins, and ``dpd_func_*.sdc`` shows what the block assumed about them (330 ps of input delay and 410 ps of output delay counted from the block's mean clock arrival). Hold ``scan_en`` at 0 by case analysis in function and at 1 in shift. Time with the same 5% cell derate on every cell, the copies of ``dpd`` included, and with propagated clocks.

To time the SoC flat, read ``dpd.v`` for each copy, and ``dpd_ss.spef`` or ``dpd_ff.spef`` with ``read_spef -path`` and the instance name. To time the block alone, read ``dpd.v``, the SPEF of the corner and ``dpd_func_*.sdc`` or ``dpd_shift_*.sdc`` of that corner, with that corner alone loaded. This gives the slacks of sign-off.

Parasitics
~~~~~~~~~~

``dpd_ss.spef`` and ``dpd_ff.spef`` are the parasitics that sign-off extracted from the routed layout and timed, one file for each corner, and the Liberty models and the checks rest on them. The flow's own ``6_final.spef`` is not handed off. ASAP7 has one set of extraction rules, so the two files have the same content, and both are given so that a flow can read one file for each corner. A run of sign-off's extraction alone gives files that differ from the whole run's only in the date line.

Port timing of the models
~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty model is written in a session with one corner loaded, from the functional hand-off file of that corner without its ``set_driving_cell`` lines, so that the fast model has fast delays and no driver is counted into its arcs. ``scan_en`` is left free, so that the models also hold the arcs of ``scan_en`` and of the shift paths. The models come from the place-and-route tool's ``write_timing_model``. OpenROAD's own models of the same layout missed flat timing by 13 to 42 ps (layout of run 09) and are not used.

``make views`` compares each model with flat timing of the routed block at the same corner and with the same constraints. Both sessions give every data port a budget of zero, with no uncertainty and no setup exception, so that each slack gives the arc at the clock pin. For an input, setup and hold are the times that the input needs before and after the edge at ``dpd_clk``. For an output, setup is the longest and hold the shortest delay from that edge. The check requires 1 ps. The table gives the worst of each port group in run 11.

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
     - -45.760
     - -45.802
     - +0.042
     - -39.200
     - -39.237
     - +0.037
   * - ``in_*``
     - hold
     - 170.580
     - 170.659
     - -0.079
     - 102.750
     - 102.823
     - -0.073
   * - ``scan_in*``
     - setup
     - -36.840
     - -36.903
     - +0.063
     - -37.140
     - -37.120
     - -0.020
   * - ``scan_in*``
     - hold
     - 166.740
     - 166.821
     - -0.081
     - 99.390
     - 99.444
     - -0.054
   * - ``scan_en``
     - setup
     - 388.510
     - 388.572
     - -0.062
     - 186.510
     - 186.467
     - +0.043
   * - ``scan_en``
     - hold
     - 89.550
     - 89.591
     - -0.041
     - 47.100
     - 47.147
     - -0.047
   * - ``rst_n``
     - setup
     - -174.010
     - -174.091
     - +0.081
     - -96.740
     - -96.801
     - +0.061
   * - ``out_*``
     - setup
     - 397.993
     - 397.621
     - +0.372
     - 208.120
     - 207.987
     - +0.133
   * - ``out_*``
     - hold
     - 324.877
     - 324.919
     - -0.042
     - 174.200
     - 174.316
     - -0.116
   * - ``scan_out*``
     - setup
     - 430.485
     - 430.142
     - +0.343
     - 226.203
     - 226.019
     - +0.184
   * - ``scan_out*``
     - hold
     - 308.143
     - 308.298
     - -0.155
     - 166.701
     - 166.765
     - -0.064

The input arcs differ by up to 0.08 ps either way. On the layout of run 09, the SS model equalled the place-and-route tool's own flat timing at the inputs within 0.004 ps, so that difference is its delay calculation against OpenSTA's. Leave 0.1 ps for it. At the outputs the models give up to 0.37 ps more delay on the setup side and up to 0.16 ps less on the hold side, the safe direction in both. That difference stayed with a load of 11.52 fF, a point of the models' load table, so it comes from the way the model folds the output stage and its net into a table and not from interpolation.

The setup and hold arcs of the models hold the block's 5% derates. The clock-to-output arcs are written without them and take the cell derate of your constraints (``out_*`` at SS on the layout of run 09: 377.6 ps without a derate, 396.5 ps under a late derate of 1.05). The models hold no clock uncertainty. ``rst_n`` has a setup arc and no hold arc, because its hold check is waived at the synchronizer. The arcs through the SRAM macros rest on their typical-only model and are estimates.

Abstract check
~~~~~~~~~~~~~~

``make views`` holds ``dpd.lef`` to the routed DEF with ``scripts/lef_check.tcl``. It passes when these hold:

* The macro is CLASS BLOCK, with the size of the die.
* Every signal pin has the name, direction, layer and position of the DEF's pin, and no pin is missing on either side.
* VDD and VSS have USE POWER and GROUND, and their shapes are exactly the M9 straps of their nets, every shape on a strap and every strap covered.
* Every shape of the layout (cells and macros by their outline on each layer that they use, supply wiring and routed wires) lies under an obstruction or a pin of its layer, no obstruction leaves the die, and no layer is obstructed where the layout has nothing.
* M1 to M7 carry no obstruction and no pin in the north-east keep-out, and the layout has no shape there.

In run 11 all five items pass: 103 signal pins, 84 M9 shapes on 28 straps for each supply, and 1,246,801 shapes of the layout from M1 to M9, none of them in the keep-out on M1 to M7. With one pin moved up by one M4 track the check fails on ``signal_pins``, and the earlier abstract, which gave every M8 shape of a supply as part of its pin, fails on ``supply_pins`` (both on the layout of run 09).

Not tried
---------

* No SoC-level run has used the views. The placement script was tried only in a trial top of three copies, and the models, the hand-off constraints and the SPEF only against the block's own flat timing.
* Flat timing of the block inside an SoC clock tree has not been measured. Hold inside a block can read a few picoseconds worse there than alone, and the block keeps +8.4 ps of hold at FF.
* The SRAM macros have a typical timing model and no layout. Every figure that touches them (their paths, power and IR drop) is an estimate, the GDS holds only their outlines, and LVS takes them as black boxes.
* The kit's DRC deck ran on a sample of 36 of the die's 176 windows.
