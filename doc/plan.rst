Albula-DPD plan
===============

The block ``dpd`` is the transmit digital predistorter of one radio chain. It is hardened as one flat block on ASAP7 and runs at 1228.8 MHz, ten times the NR base rate. It takes one word a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle to the interpolator on its east edge. The SoC contains eight copies, one for each transmit chain.

The result is the sum of a static term and a set of kernel lanes. The static term multiplies x(n) by a complex gain G(\|x\|), which is linearly interpolated from a table of gain and slope indexed by the sample magnitude. Each lane multiplies one selected basis term, x(n-1) to x(n-4) or x(n)^2 conj(x(n-1)), by a complex gain read from a kernel table at the same index. All coefficients sit in SRAM banks that are written in band by configuration packets and swapped at a frame mark without losing a sample. The block does not stall and has no ready signal.

Everything that you can see at the ports is specified in the interface specification (Albula-DPD interface): the word formats, the arithmetic to the last bit, the packets, the banks, reset, and the outcome wherever two requests meet. This plan describes how the block implements those rules. tools/ names the tools that run synthesis, placement and routing, simulation and the equivalence check.

Level, clock and modes
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Item
     - Name
     - Value
   * - Level and top module
     - ``dpd``
     - one flat block, no sub-partitions
   * - Clock
     - ``dpd_clk``
     - 813.8 ps in ``func``, 10 ns in ``shift``, on the same pin
   * - Modes
     - ``func``, ``shift``
     - ``scan_en`` is held at 0 in ``func`` and 1 in ``shift`` by case analysis
   * - Reset
     - ``rst_n``
     - active low, asynchronous at the pin, synchronous inside
   * - Size parameter
     - ``LANES``
     - 4 in the plan, 2 to 6 accepted
   * - Memory
     - ``fakeram7_128x64``
     - 128 words of 64 bits, single port, behind the wrapper ``dpd_sram_128x64``

Number formats
--------------

All truncations drop low bits, and they happen only where the interface specification places them. The only rounding is at the output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - x(n) and the result
     - signed Q1.15, I and Q
   * - Magnitude m
     - unsigned 15 bits, clipped to 32767, with index m[14:8] and fraction m[7:0]
   * - Static table entry
     - gain and slope, complex, signed Q2.14
   * - frac·x
     - signed 24 bits (Q1.23), kept whole
   * - Basis terms 1 to 5
     - signed Q1.11, I and Q
   * - Kernel table entry
     - two complex gains, one for each lane of the pair, signed Q1.15
   * - Gain product
     - 33 bits with 29 fraction bits, shifted to 37 fraction bits in the sum
   * - Slope product
     - 41 bits with 37 fraction bits
   * - Lane product
     - 29 bits (Q3.26), shifted to 37 fraction bits in the sum
   * - Sum
     - 44 bits with 37 fraction bits
   * - Output
     - sum rounded half up at bit 22 and saturated to signed 16 bits

The interpolation is distributed. The static term is formed as::

   G(m) x = gain x + slope (frac x) / 256

frac·x is formed at its full 24 bits in stages 11 and 12, while the macros are read. The table word then feeds a 16 by 16 gain multiplier and a 16 by 24 slope multiplier side by side, and neither waits for the other. Because nothing is dropped before the output, the result equals G(m)·x(n) rounded once. This form is what keeps the static path inside the latency.

Pipeline
--------

Stage *k* is the register that holds a slot during its *k*-th cycle. Stage 0 is the input register and stage 19 is the output register, which makes the latency 19 cycles for any value of ``LANES``. The specification allows 26. The plan keeps 22 as its own ceiling and spends the difference only on timing fixes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 24 52

   * - Stage
     - Unit
     - Module
     - Work
   * - 0
     - input
     - ``dpd``
     - port registers, slot flags, commit header decode, swap, bank tag and bypass bit of each slot
   * - 1 to 3
     - magnitude
     - ``dpd_magnitude``
     - I^2 + Q^2, partial products and compression in stages 1 and 2, final add in stage 3
   * - 4 to 10
     - magnitude
     - ``dpd_magnitude``
     - 15 square-root iterations, clip to 32767, index and fraction registered at stage 10
   * - 1 to 12
     - basis
     - ``dpd_basis``
     - delay line, x(n)^2, product with conj(x(n-1)), truncation, five terms registered at stage 12
   * - 10 to 11
     - configuration
     - ``dpd_config``, ``dpd_tables``
     - table packet decode of the stage-10 slot, registered with the read address at stage 11 in the macro channel
   * - 11 to 12
     - static
     - ``dpd_static``
     - frac·x at full precision
   * - 12
     - tables
     - ``dpd_sram_128x64``
     - read of the slot's bank, write of the shadow bank
   * - 12 to 13
     - lanes
     - ``dpd_select``
     - selects of the slot's bank, select packet write, gate enables
   * - 13
     - tables
     - ``dpd_tables``
     - bank multiplexer and bypass force into the read-data registers
   * - 13
     - lanes
     - ``dpd_lane``
     - select multiplexer of each lane into its term register
   * - 14 to 16
     - static, lanes
     - ``dpd_static``, ``dpd_lane``, ``dpd_cmul``
     - complex products in three stages, product registers in bit-sliced columns
   * - 17 to 18
     - output
     - ``dpd_output``
     - adder tree over the static term and ``LANES`` lane terms
   * - 19
     - output
     - ``dpd_output``
     - round half up, saturate, output register

The five basis candidates, 24 bits each, fan out to the select multiplexer of each lane. Each lane registers its selected term at stage 13, so the fanout and the multiplexer share one stage and the multiplier starts from a local register. The term register holds the Booth-recoded operand. If the basis registers still set the clock after placement, they are duplicated for each lane pair.

Stage budget
~~~~~~~~~~~~

Each stage in the table is checked against the logic budget below, at the SS corner (0.63 V, 100 C).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period at 1228.8 MHz
     - 813.8
   * - Setup uncertainty
     - -25
   * - 5% derate, 35 ps on a launch path of about 700 ps and 15 ps on about 300 ps of clock branch below the common point
     - -50
   * - LVT scan flop, clock to output plus setup
     - -118
   * - Left for logic and wire in one stage
     - 620

An RVT scan flop takes 159 ps and would leave 579 ps, which is why the flops are LVT. SLVT cells are left to timing repair, within the specification's limit of 35% of cells.

Two stages needed this budget to be planned in detail. The sum of squares takes 648 ps as one tree and is spread over three stages. A square-root iteration takes about 233 ps at 9 bits and 260 ps at 17 bits, and two fit in a stage. Fifteen iterations over seven stages leave one stage with three, and that stage must hold the first and narrowest iterations.

Configuration path
------------------

A configuration word takes one sample slot and rides the registers that carry x(n), from stage 0 to stage 13, with its slot flags. With no separate write pipeline, each write takes effect in stream order with the samples around it. The decoder follows the packet rules of the interface specification (section Configuration).

Commit headers are recognized at stage 0, because the swap must be armed before the next frame-marked sample enters.

Table packets are decoded by ``dpd_config`` from the slot at stage 10, beside the macros. The decoder outputs are registered at stage 11 in ``dpd_tables``, in the same address, data and enable registers that serve the reads, and the macro takes the write at the stage-12 edge. Because samples and idle cycles may fall between the words of a packet, the decoder holds the header and the first data word of an open packet in two hold registers. These registers are clocked through the configuration clock gate and are not reset. Only the packet state is reset.

Select packets are taken by ``dpd_select`` from the slot at stage 12 and written into the shadow bank of selects at the stage-13 edge.

A write goes to the shadow bank of the slot that carries the last word of the packet. A packet whose words straddle a swap lands entirely in the new shadow bank.

Banks, the swap and bypass
--------------------------

The static table, each kernel pair and the lane selects have two banks. Each slot carries a bank tag and a bypass bit, set at stage 0 and carried down the pipeline with it. The bank state at stage 0 is ``tag_r`` (reset to 0), ``armed_r`` (reset to 0) and ``bypass_r`` (reset to 1). A commit header sets ``armed_r``. A sample with ``in_frame`` high while ``armed_r`` is set swaps the bank. ``tag_r`` then toggles, and ``armed_r`` and ``bypass_r`` clear. The swapping sample itself already carries the new tag and bypass off.

A stage that reads banked state uses the bits of the slot in it, not the stage-0 state. When a swap happens, older samples are still in flight, and they must finish on the old bank and with the old bypass.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Stage
     - Banked state
     - Bit used
   * - 10 to 11
     - macro enables, read of one bank and write of the other
     - tag of the stage-10 slot
   * - 12
     - lane selects
     - tag of the stage-12 slot
   * - 13
     - bank multiplexer of the read data
     - tag of the stage-12 slot
   * - 13
     - static word forced to gain 1.0
     - bypass of the stage-12 slot

After reset bypass is on. The static read-data register then loads gain 1.0 (``16'h4000``) and zero for the other three fields in place of the macro word. The output equals x(n), and no unwritten macro word reaches it. The lanes are off as well, since both banks of selects reset to zero and select packets reach only the shadow bank. The first swap clears bypass until the next reset.

The selects are banked like the tables so that a select packet takes effect at the swap, together with the tables it belongs to. At a swap the selects of the new active bank are copied into the other bank, at the edge where the first slot with the new tag enters stage 13 (``dpd_select`` keeps the last tag it saw, reset to 0). Without the copy, a later update that writes only tables would swap to a bank whose selects still hold zero, and all lanes would go off. The copy cannot coincide with a select write. The first slot with the new tag is the swapping sample, and any select packet ahead of it writes at an earlier edge.

The tables are not copied. A packet changes only the entry that it writes. Before a bank of a table first becomes active, you must write all of its entries that a sample can read. This applies to bank 0 as much as bank 1, because bank 0 is bypassed until the first swap and is not written before it.

Delay line
----------

``dpd_basis`` holds the four taps, x(n-1) to x(n-4). The line shifts only when a sample passes its stage, not for a configuration word or an idle slot. x(n-1) is always the previous sample. While it shifts, its taps hold the history of the sample passing that stage. A reset clears the taps to zero, and the first four samples after it see zero history, as in the reference model. The taps are the only reset registers in the basis unit.

Reset
-----

``rst_n`` is asynchronous at the pin. ``dpd_reset_sync`` passes it through two plain flops and drives the active-high ``rst``, which all reset registers take as a synchronous reset. ASAP7 has no scan flop with an asynchronous reset. No register in the block has one, and the clock must run for a reset to act.

Only control state is reset:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Registers
     - Module
     - Value after reset
   * - ``valid_r[0]`` and the slot flags of all stages
     - ``dpd``
     - 0
   * - ``tag_r``, ``armed_r``, ``bypass_r``
     - ``dpd``
     - 0, 0, 1
   * - packet state
     - ``dpd_config``
     - no packet open
   * - macro enables (``ce``, ``we``) at stage 11
     - ``dpd_tables``
     - 0
   * - selects of both banks, last tag seen
     - ``dpd_select``
     - 0
   * - lane-active bits, stages 13 to 16
     - ``dpd_select``
     - 0
   * - delay-line taps
     - ``dpd_basis``
     - 0
   * - ``out_valid_r``, ``out_i_r``, ``out_q_r``
     - ``dpd_output``
     - 0

The datapath is not reset: the x(n) registers, the magnitude and basis arithmetic, the macro address and write-data registers, the decoder hold registers, the read-data registers, the lane and multiplier registers and the adder tree. The macro contents are kept. After power-up these registers hold X in simulation until a slot passes through them. The reset valid and lane-active bits keep those values away from the output, and the output registers load zero whenever ``out_valid`` is low.

Because ``valid_r[0]`` is reset, no word enters while ``rst`` is high. ``rst`` falls one edge after the second synchronizer flop loads a 1. The first word accepted is the one presented at the second edge after ``rst_n`` is first sampled high. The interface specification (section Reset) gives the edge counts that the testbench checks.

Clock and clock gating
----------------------

``dpd_clk`` enters at mid-height of the west edge, and the tree reaches the west zone, the macro channel and the east zone over similar distances from there. The clock pins of the macros are in the channel and must be clocked with the channel registers, not ahead of them, because an early macro clock adds directly to the 50 ps hold that the macro inputs need.

Each lane has one clock gate (``dpd_clock_gate``, a wrapper of the ASAP7 ICG cell). It clocks the term register of the lane at stage 13 and its multiplier registers at stages 14 to 16. Because the ICG latches its enable while the clock is low, the enable in a cycle must cover all slots that the next edge loads into the lane:

::

   gate_enable[l] = on12[l] | active13[l] | active14[l] | active15[l]

``on12`` is the slot entering the lane. It is a sample whose select, read at stage 12 from the bank of its tag, is 1 to 5. Leaving it out would stop the first sample after a gap. With no active slot in the lane, the gate would block the edge that loads its term, and the sample would be multiplied with the term of the previous sample. The slot at stage 16 needs no edge from the gate, because the next edge moves it into the free-running adder tree. The adder tree masks each lane product with the ``active16`` bit of the slot. Stale registers of a stopped lane do not reach the output.

The gated branches exchange data with free-running registers on both sides. The term register loads from the basis registers, and the products feed the adder tree. The tree must balance the gated branches against the free ones to avoid hold repair on those paths.

A second gate in ``dpd_config`` clocks the hold registers of the decoder. Its enable is ``valid & config`` of the stage-10 slot, which is true only when a configuration word enters the decoder.

``scan_en`` drives the test enable of all gates and holds them open during shift. No register behind a gate is reset. If a gated register ever needs a reset, its gate enable must include ``rst``, because a synchronous reset acts only on an edge that the gate lets through.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The ports are declared in the RTL with ``scan_out`` tied low, so that the RTL and the abstract agree. Synthesis maps each register to a plain flop with a scan equivalent. After the floorplan, a script swaps each flop for the LVT scan flop, and after global placement the chains are stitched by location into 16 chains of about equal length.

The ASAP7 scan flop has only an inverting output (QN), and each flop in a chain inverts the data. The scan shift simulation allows for the parity of the length of each chain.

No chain ends on the first stage of the reset synchronizer, because the clock-domain crossing check at sign-off rejects a chain that does. The stitch places the two synchronizer flops next to each other, first stage then second, so that the first stage drives only the second.

``scan_en`` fans out to all scan flops and clock gates and is given a separate buffer tree. It is timed only in ``shift`` at 10 ns.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.4 to 1. The core holds the cells and the macros at the specification's starting utilization of 53%, counting the macros and the cells against the core area:

::

   W x H = (cell area + macros x 361.2 um^2) / 0.53,   W = 1.4 H

One ``fakeram7_128x64`` is 16.72 by 21.6 um (361.2 um²). The cell area is the synthesized area with each flop counted as the scan flop that replaces it after the floorplan. The scan flop is 1.35 by 0.27 um against 1.08 by 0.27 um for the plain flop. Each flop grows by 0.073 um² in the swap. The edge margin of the floorplan script is left out below.

With the plan's estimate of about 5,500 um² of cells and six macros, the core is about 14,470 um², or 142 by 102 um. The outline is fixed at RTL freeze from the first synthesis at the chosen ``LANES``. Until then these sizes are the plan's estimate.

The 20 by 20 um keep-out takes 400 um² of the core, which raises the density of the remaining area to about 54.5% at the estimate.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - West zone
     - input registers at the pins, stage-0 decode, magnitude unit, basis unit
   * - Macro band
     - two facing macro columns, bank 0 of the tables in one and bank 1 in the other
   * - Macro channel
     - between the columns: address and write-data registers, table-write decoder and its hold registers, bank and bypass multiplexers, read-data registers, and the hold buffers of the macro inputs
   * - East zone
     - static and lane multipliers with their bit-sliced product columns, the adder tree, and the output registers at the pins
   * - Strips
     - rows above and below the macro band that carry data from the west zone to the east zone
   * - North-east corner
     - 20 by 20 um keep-out for the thermal and process monitor of the chain

The split of width between the west and east zones is set from the density map of the first placement.

Macro columns
~~~~~~~~~~~~~

Bank 0 of all tables sits in the west column, mirrored so that its pins face east. Bank 1 sits in the east column with its pins facing west. The two banks of a table are at the same height and face the same address, data and read-data registers across the channel. The static table sits at the top of each column, with the kernel pairs below it in pair order. The macros are only mirrored, not rotated, because their pins are on M4, which runs horizontally, and a rotated macro would present its pins along a horizontal edge.

The channel between the columns keeps at least 14 um of rows, with a halo of 2 um on each macro side. Rows narrower than 14 um beside a macro get no tap cells, and the same minimum applies to the strips. The band is therefore 2 x 16.72 + 2 + 14 + 2 = 51.4 um wide, about 52 um for any ``LANES``, and the 53% bound sets the outline, not the macros.

At ``LANES`` = 4 the channel needs about 330 um² of cells (an estimate): about 340 flops in the stage-11, read-data and hold registers, the bank and bypass multiplexers, and about five hold buffers for each of the 73 inputs of each macro. It has 14 by 64.8 um, about 900 um², of rows beside the columns and stays below 40% full.

The macros block only M1 to M4. Data from the west reaches the east zone through the strips and over the macros on M5 to M7.

Strips
~~~~~~

A column holds one macro for the static table and one for each kernel pair, 21.6 um each, and the macros of a column abut. The columns are centred vertically while that leaves at least 14 um of rows in both strips, and placed flush with the south core edge when it does not.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 20 34

   * - ``LANES``
     - Macros a column
     - Column height (um)
     - Placement
     - Strips at the plan's estimate
   * - 2
     - 2
     - 43.2
     - centred
     - about 27 um each, core about 97 um high
   * - 3, 4
     - 3
     - 64.8
     - centred
     - 18.4 um each, core 101.7 um high
   * - 5, 6
     - 4
     - 86.4
     - flush with the south edge
     - one strip of 19.9 um to the north, core about 106 um high

The strip widths include the 2 um halo above or below the column. Centred columns of four macros would leave only about 10 um above and below, which is why the columns move south at 5 and 6 lanes. The floorplan script chooses the placement from the strip widths, which gives the table above at the plan's estimate, and the floorplan check fails on any strip or channel with less than 14 um of rows. Note that four macros a column need a core at least 86.4 + 2 + 14 = 102.4 um high. At 53% that takes at least about 4,900 um² of cells. With less, the strip rule sets the core and utilization falls below 53%.

Keep-out
~~~~~~~~

The rows under the 20 by 20 um north-east corner are cut before the tap cells and the power grid are made, so that no followpin or via stack enters it. A placement blockage and routing blockages on M1 to M7 cover the corner. Only the M8 and M9 straps cross it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - West
     - ``dpd_clk``, ``in_valid``, ``in_config``, ``in_frame``, ``in_i[15:0]``, ``in_q[15:0]`` (36 pins)
     - bit order, ``dpd_clk`` at mid-height
   * - East
     - ``out_valid``, ``out_i[15:0]``, ``out_q[15:0]`` (33 pins)
     - bit order, south of the keep-out, about 80 um of edge
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (34 pins)
     - bit order, on either side of the macro band when the columns rest on the south edge
   * - North
     - none
     -

The supply pins are the M9 straps (next section).

Bit-sliced placement
~~~~~~~~~~~~~~~~~~~~

The slice script places the registers of the static multipliers, of each lane and of the adder tree in bit-ordered columns, one column group for each lane, aligned to the east pins. The rest of the logic is placed around them. After routing, the floorplan check confirms that each scripted register sits within 2 um of its slot and in bit order.

Power grid
----------

Cells take VDD and VSS from the M1 and M2 followpins of their rows. Straps run only on M8 (horizontal) and M9 (vertical), and M3 to M7 stay free for signals. Via stacks join the M9 straps to the followpins and to the M4 supply stripes of the macros. The supply pins of the block are its M9 straps, where the SoC grid connects. There is no via stack in the keep-out, because its rows are cut.

Static IR drop is held to 3% of 0.63 V, 18.9 mV on each rail, at the SS corner. Each macro is taken as read in each cycle at 0.9 mW, 1.43 mA at 0.63 V, which is 8.6 mA for six macros and 11.4 mA for eight. The macro figure rests on the typical-only SRAM model and is an estimate. The current of the logic comes from the activity of the sustained workload run.

Timing budget
-------------

Ports
~~~~~

Port delays count from the mean clock arrival at the registers of the block.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Path
     - Left in the block
     - Derivation
   * - Input pin to input register
     - 459 ps
     - 813.8 ps period, less 330 ps outside and 25 ps uncertainty
   * - Output register to output pin
     - 379 ps
     - 813.8 ps period, less 410 ps outside and 25 ps uncertainty

Neither budget is tight for a register at the pin, and that is the point. The input registers sit at the west pins with no logic ahead of them, and the output registers sit at the east pins with no logic behind them. The margin then covers the setup, clock to output and wire of the register, and any offset of its clock from the mean arrival, at both corners. The minimum input and output delays are 0. Hold at the input registers also needs their clock close to the mean arrival.

Macros
~~~~~~

The macros have a typical view only, so they carry a 10% derate. Their clock to output of 218 ps becomes about 240 ps. The read stage then has 813.8 - 25 - 50 - 240 = about 500 ps for the bank multiplexer, the bypass force, the wire to the read-data registers and their setup, which is ample. Each macro input has 50 ps of setup and 50 ps of hold. All macro figures rest on the typical-only model and are estimates.

Hold
~~~~

Hold is checked at the FF corner with 8 ps of uncertainty. Between flops it is met by placement and a few buffers. At the macro inputs, the 50 ps hold and 8 ps uncertainty face a clock to output of only about 30 ps from the stage-11 registers at FF. The difference comes from hold buffers on each input. The channel keeps room for about five buffers an input.

Size
----

The plan estimates the cell count of each unit at ``LANES`` = 4. The first synthesis replaces these figures.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Unit
     - Cells, plan's estimate
     - First synthesis
   * - Magnitude
     - 4,000
     - not yet measured
   * - Basis
     - 5,000
     - not yet measured
   * - Static path
     - 8,500
     - not yet measured
   * - Four lanes
     - 9,500
     - not yet measured
   * - Tables, configuration, alignment, output
     - 6,000
     - not yet measured
   * - Total
     - 33,000
     - not yet measured

The total falls short of the specification's estimate of 48,000 cells. ASAP7 maps to small cells, and the first synthesis decides. The floorplan above uses the plan's estimate of about 5,500 um² of cells. The six macros add 2,167 um².

LANES
-----

``LANES`` is set after the first synthesis, within 2 to 6, to the value whose cell count is nearest 48,000. The outline is then derived from that synthesis and fixed at RTL freeze. Throughput stays at one sample a cycle and the latency stays at 19 cycles for all values.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 20 20 20

   * - ``LANES``
     - Kernel pairs
     - Macros
     - Macros a column
     - Column height (um)
     - Terms in the adder tree
   * - 2
     - 1
     - 4
     - 2
     - 43.2
     - 3
   * - 3
     - 2
     - 6
     - 3
     - 64.8
     - 4
   * - 4
     - 2
     - 6
     - 3
     - 64.8
     - 5
   * - 5
     - 3
     - 8
     - 4
     - 86.4
     - 6
   * - 6
     - 3
     - 8
     - 4
     - 86.4
     - 7

These change together with ``LANES``:

* the number of kernel pairs, ceil(``LANES``/2), and with it the macro count and the column height
* the placement of the columns and the outline
* the lane clock gates and the bit-sliced columns
* the width of the adder tree
* the length of the scan chains

The select packet keeps its format, and the fields of lanes that the block does not have are ignored.

At the plan's estimate of about 2,400 cells a lane, even ``LANES`` = 6 comes to about 38,000 cells. The rule would then choose 6, with four macros a column and the columns on the south edge, unless the first synthesis comes out larger than the estimate.

Verification
------------

The reference model is bit-exact and written from the interface specification. The self-checking testbench compares the RTL and the netlists with the model, and its runs are listed in the design review. The sustained workload run prints ``FIGURE samples_per_cycle R`` over a stream with a sample in each cycle. Each run that carries samples prints ``FIGURE latency_cycles N``, counted from the edge that loads a sample into the input register to the edge that loads its result into the output register. The locked limits hold both as goals, and a missing line fails.

The project's scripts check the targets that sign-off does not measure: the SLVT share, utilization, the slice positions, the scan shift simulation, the four-state reset simulation, and the floorplan and scan check in CI.
