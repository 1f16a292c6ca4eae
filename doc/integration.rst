Albula-DPD integration
======================

The block ``dpd`` is the transmit digital predistorter of one radio chain, delivered as one flat hard block on ASAP7. The SoC contains eight copies, each placed between crest-factor reduction on its west side and the interpolator on its east side. Its function and the behaviour of every port are given in the interface specification (Albula-DPD interface). This page gives what you need to place, connect and time the block. Figures that are not measured yet are marked as filled from the first routed run.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - routed layout, with the cell and macro layouts merged
   * - LEF
     - abstract with the outline, the signal pins, the M9 supply pins and the obstructions, leaving M1 to M7 open in the keep-out
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
   * - Liberty SS
     - timing model at 0.63 V and 100 C, for setup
   * - Liberty FF
     - timing model at the fast corner, for hold
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints of the block for the ``func`` and ``shift`` modes
   * - Placement script
     - the script that places the bit-sliced registers of the multipliers and the adder tree

The Makefile of the repository builds all views from a clean checkout, and tools/ names the tools that run each step. The SRAM macros have only a typical timing model, and the macro arcs inside the Liberty views are therefore estimates.

Outline and pins
----------------

The outline is a rectangle of 1.4 to 1. Its size is filled from the first routed run. The plan's estimate at ``LANES`` = 4 is a core of about 142 by 102 um. The views assume the block is placed unrotated (R0). Any other orientation moves the keep-out away from the north-east corner and reverses the pin order along an edge.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Edge
     - Pins
     - Notes
   * - West
     - ``dpd_clk``, ``in_valid``, ``in_config``, ``in_frame``, ``in_i[15:0]``, ``in_q[15:0]``
     - in bit order, ``dpd_clk`` at mid-height
   * - East
     - ``out_valid``, ``out_i[15:0]``, ``out_q[15:0]``
     - in bit order, south of the keep-out
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in bit order
   * - North
     - none
     -

The exact pin positions are those of the LEF.

Supply
------

The supply pins ``VDD`` and ``VSS`` are the vertical M9 straps of the block, and the SoC grid connects to them. The block uses M8 and M9 for power only and routes signals on M1 to M7. The strap pitch and width are filled from the first routed run.

The block holds its static IR drop to 3% of 0.63 V, 18.9 mV on each rail at the SS corner, measured from its M9 pins. Any drop in the SoC grid up to those pins adds to it, and you must budget the share of the SoC grid on top of that of the block. The analysis takes each SRAM as read in each cycle at 0.9 mW (an estimate from the typical-only model). The block's total power is filled from the first routed run, with the activity of the sustained workload.

Keep-out
--------

The 20 by 20 um corner at the north-east of the block is kept free for the thermal and process monitor of the chain. The block has no cells, rows or M1 to M7 shapes there. Its M8 and M9 straps cross the corner with no via below M8. Place the monitor in the corner and route its connections on M1 to M7 out across the block's north or east edge.

Clock and latency
-----------------

``dpd_clk`` is the only clock. It runs at 1228.8 MHz in function and at up to 100 MHz in scan shift. The clock insertion delay and the spread of clock arrivals at the port registers are filled from the first routed run. The Liberty views carry the insertion delay, so balance the SoC clock to the block's pin with it.

The latency is fixed at 19 cycles from the input register to the output register, for all samples, all configurations and any value of ``LANES``. A sample presented at rising edge *n* gives its result at edge *n* + 19. A configuration word or an idle cycle at the input gives one cycle with ``out_valid`` low at the output, so the output stream keeps the spacing of the input stream.

Reset
-----

``rst_n`` is active low and asynchronous. The block synchronizes it with two flops and then resets itself synchronously. ``dpd_clk`` must therefore run while ``rst_n`` is low. Shortly after ``rst_n`` goes low, ``out_valid`` falls, ``out_i`` and ``out_q`` read zero, every word in flight is dropped and new words are ignored. After ``rst_n`` rises, the first word accepted is the one presented at the second edge after ``rst_n`` is first sampled high. A reset keeps the table contents, makes bank 0 active and turns bypass on, so the output equals the input until the first swap. The interface specification (section Reset) gives the exact edges.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are on the south edge and serve 16 scan chains, chain *k* running from ``scan_in[k]`` to ``scan_out[k]``. The chains shift on ``dpd_clk`` at up to 100 MHz while ``scan_en`` is high, and ``scan_en`` also opens every clock gate in the block. Hold ``scan_en`` low in function. The scan flop of the kit has an inverting output, so a chain inverts its data when its length is odd. The chain lengths are filled from the first routed run.

Timing at the ports
-------------------

The port delays count from the mean clock arrival at the registers of the block. Each input goes straight into a register at the west pins, and each output comes straight from a register at the east pins.

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - Ports
     - Mode
     - Budget outside the block
     - Drive or load
   * - ``in_valid``, ``in_config``, ``in_frame``, ``in_i``, ``in_q``
     - ``func``
     - input delay 330 ps at most, 0 ps at least
     - driven by ``BUFx2_ASAP7_75t_R``
   * - ``out_valid``, ``out_i``, ``out_q``
     - ``func``
     - output delay 410 ps at most, 0 ps at least
     - 5 fF
   * - ``rst_n``
     - all
     - asynchronous, synchronized inside
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``shift``
     - 10 ns period, as set in the SDC of the block
     -

The slack at the ports at both corners is filled from the first routed run.
