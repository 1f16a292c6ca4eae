Albula-DPD integration
======================

The block ``dpd`` is the transmit digital predistorter of one radio chain, delivered as one flat hard block on ASAP7. The SoC contains eight copies, each placed between crest-factor reduction on its west side and the interpolator on its east side. Its function and the behaviour of every port are given in the interface specification (Albula-DPD interface). This page gives what you need to place, connect and time the block. Its figures come from the sign-off of the frozen design (``runs/signoff.csv``) unless another source is named.

Views
-----

``make`` (or ``make layout``) runs synthesis and the layout flow from a clean checkout and writes the layout views to ``build/flow/results/``. tools/ names the tools that run each step.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - View
     - Contents
     - Where
   * - GDS
     - routed layout, with the cell layouts merged and the SRAM macros as their abstracts
     - ``build/flow/results/6_final.gds``
   * - DEF
     - routed layout, with the outline, pins and supply straps
     - ``build/flow/results/6_final.def``
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
     - ``build/flow/results/6_final.v``
   * - SPEF
     - parasitics of the routed block, extracted by the flow
     - ``build/flow/results/6_final.spef``
   * - SDC
     - constraints of the block for the ``func`` and ``shift`` modes
     - ``flow/constraints/dpd_func.sdc``, ``flow/constraints/dpd_shift.sdc``
   * - Placement script
     - the script that places the bit-sliced registers of the multipliers and the adder tree
     - ``flow/scripts/slices.tcl``
   * - LEF
     - abstract with the signal pins, M1 to M7 obstructed outside the keep-out, VDD and VSS pins on M8 and M9
     - ``build/views/dpd.lef``
   * - Liberty SS, Liberty FF
     - timing models of the routed block, one corner each
     - ``build/views/dpd_ss.lib``, ``build/views/dpd_ff.lib``

``make views`` collects every view under ``build/views/`` (``dpd.lef``, ``dpd_ss.lib``, ``dpd_ff.lib``, ``dpd.v``, ``dpd.gds``, ``dpd.def``, ``dpd.spef`` and ``dpd.sdc``, the last a copy of the functional SDC). Each Liberty model is written in a session of its own, from the functional SDC without its ``set_driving_cell`` lines, so that the fast view carries fast delays and no driver is counted into its arcs. It takes the sign-off parasitics of its corner when they are newer than the routed database, and the flow's SPEF otherwise. The models include the block's derates but not the clock uncertainty, so time the SoC with your own derate and uncertainty, and with propagated clocks. ``rst_n`` has a setup arc and no hold arc, because its hold check is waived at the synchronizer. The macro arcs inside the models are estimates, because the SRAM macros have only a typical timing model.

The kit provides the SRAM macro as an abstract only, so the GDS holds no layout inside the macro outlines. The SDC files are the constraints of the repository and are not built. They take the mean clock arrival from the helper that the sign-off command installs. The flow also writes ``6_final.sdc``, its own variant with ``scan_en`` left free for hold repair. Do not use it to time the block in the SoC. The sign-off extracts its own parasitics for each corner into ``build/signoff/full/parasitics/``, and its timing rests on those, not on the flow's SPEF.

Outline and pins
----------------

The outline is a rectangle of 152.851 by 109.753 um (16,775.9 um², width to height 1.393), fixed at RTL freeze. The core inside it is 150.822 by 107.460 um. The views assume the block is placed unrotated (R0). Any other orientation moves the keep-out away from the north-east corner and reverses the pin order along an edge.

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
     - y = 33.276 to 75.276 at a pitch of 1.2, ``dpd_clk`` at y = 54.876, mid-height
   * - East
     - ``out_i[15:0]``, ``out_q[15:0]``, ``out_valid``, from south to north
     - M4
     - y = 2.700 to 87.180 at a pitch of 2.64, the top pin 2.57 below the keep-out
   * - South
     - ``scan_in[k]`` then ``scan_out[k]`` for *k* = 0 to 15, from west to east, with ``rst_n`` and ``scan_en`` between chain 7 and chain 8
     - M5
     - x = 3.468 to 14.892 and x = 69.324 to 149.436, about 2.86 apart, clear of the macros that rest on the south edge between x = 17.3 and 68.9
   * - North
     - none
     -
     -

Each bus is in bit order along its edge, bit 0 first. The exact pin shapes are those of the DEF.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block, and the SoC grid connects to them. The straps are 1.2 um wide and 1.5 um apart, with VDD and VSS alternating, so each net has a strap every 5.4 um. Each net has 28 straps, and each runs over the full height of the block. Below them the block has M8 straps 0.12 um wide, VDD and VSS 5.4 um apart, so each net repeats every 10.8 um. The block uses M8 and M9 for power only and routes signals on M2 to M7.

The block holds its static IR drop to 3% of 0.63 V, 18.9 mV on each rail at the SS corner, measured with each net fed over its M9 straps along their whole length. Any drop in the SoC grid up to those straps adds to it, and you must budget the share of the SoC grid on top of that of the block.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Static drop of the block, VDD
     - 0.74% (4.64 mV)
   * - Static drop of the block, VSS
     - 0.92% (5.82 mV)
   * - Left for the SoC grid at the block's pins, worst rail
     - 2.08%
   * - Total power on the sustained workload, SS corner
     - 61.1 mW
   * - Of which in the eight SRAM macros
     - 34.7 mW

The analysis takes each SRAM as read in each cycle at 0.9 mW, and the macros have only a typical model. Their power, and with it the drop, are estimates.

Keep-out
--------

The 20 by 20 um corner at the north-east of the block, from (132.851, 89.753) to (152.851, 109.753) um, is kept free for the thermal and process monitor of the chain. The block has no cells, rows or M1 to M7 shapes there. Its M8 and M9 straps cross the corner with no via below M8. Place the monitor in the corner and route its connections on M1 to M7 out across the block's north or east edge.

Clock and latency
-----------------

``dpd_clk`` is the only clock. It runs at 1228.8 MHz in function and at up to 100 MHz in scan shift. The Liberty models carry the insertion delay. The figures below are those of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - Mean insertion delay from ``dpd_clk`` to the register clock pins (ps)
     - 257.8
     - 183.4
     - 141.5
   * - Port registers, farthest from the mean arrival (ps)
     - 6.3
     - 5.3
     - 6.0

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
   * - 0 to 3, 5 to 7, 9 to 15
     - 395
     - inverted
   * - 4
     - 394
     - not inverted
   * - 8
     - 396
     - not inverted

The lengths and polarities are those that the scan shift simulation flushed through the routed netlist (``scripts/scan_shift.py``).

Timing at the ports
-------------------

The port delays count from the mean clock arrival at the registers of the block. Each input passes one buffer at its pin and goes straight into a register beside it at the west edge, and each output comes straight from a register at the east pins through one buffer.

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
     - +191.6 ps, +21.2 ps
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``func``
     - output delay 410 ps at most, 0 ps at least
     - 5 fF
     - +245.9 ps, +43.5 ps
   * - ``rst_n``
     - all
     - asynchronous, at most 813.8 ps from the pin to the first synchronizer flop
     - driven by ``BUFx2_ASAP7_75t_R``
     - +763.3 ps, not checked
   * - ``scan_in``
     - ``shift``
     - input delay 330 ps at most, 0 ps at least, at a 10 ns period
     - driven by ``BUFx2_ASAP7_75t_R``
     - +9,412 ps, +16.3 ps
   * - ``scan_out``
     - ``shift``
     - output delay 410 ps at most, 0 ps at least, at a 10 ns period
     - 5 fF
     - +9,416 ps, +37.5 ps

``scan_en`` is held by case analysis in each mode and is not timed as a data input. The slacks are the worst of each group at sign-off of the frozen design, with 5% OCV and the parasitics that sign-off extracted. The setup slack at FF and the hold slack at SS are larger in every group.
