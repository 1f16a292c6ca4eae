Albula-DPD plan
===============

The block ``dpd`` is the transmit digital predistorter of one radio chain. It is hardened as one flat block on ASAP7 in two speed grades: 1228.8 MHz, ten times the NR base rate, and 1474.56 MHz, twelve times that rate, for radio units that run their chains faster. Both grades have the same function, ports and outline, and either fills the same slot (section Speed grade 1474.56 MHz). Release 2.2 adds a derivative of the 1228.8 MHz grade whose tables sit in two-port register files, with a smaller outline (section Register-file derivative). It takes one word a cycle from crest-factor reduction on its west edge and returns one predistorted sample a cycle to the interpolator on its east edge. The SoC contains eight copies, one for each transmit chain.

The result is the sum of a static term and a set of kernel lanes. The static term multiplies x(n) by a complex gain G(\|x\|), which is linearly interpolated from a table of gain and slope indexed by the sample magnitude. Each lane multiplies one selected basis term, x(n-1) to x(n-4) or x(n)^2 conj(x(n-1)), by a complex gain read from a kernel table at the same index. All coefficients sit in SRAM banks that are written in band by configuration packets and swapped at a frame mark without losing a sample. The block does not stall and has no ready signal.

Everything that you can see at the ports is specified in the interface specification (Albula-DPD interface): the word formats, the arithmetic to the last bit, the packets, the banks, reset, and the outcome wherever two requests meet. This plan describes how the block implements those rules and what the layout of the frozen design measures. tools/ names the tools that run synthesis, placement and routing, simulation and the equivalence check.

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
     - 813.8 ps (1228.8 MHz grade) or 678.1 ps (1474.56 MHz grade) in ``func``, 10 ns in ``shift``, on the same pin
   * - Grade parameter
     - ``DEEP_PIPELINE``
     - 0 in the 1228.8 MHz grade (``design.json``), 1 in the 1474.56 MHz grade (``design-1474.json``, through the define ``DPD_DEEP_PIPELINE``)
   * - Modes
     - ``func``, ``shift``
     - ``scan_en`` is held at 0 in ``func`` and 1 in ``shift`` by case analysis
   * - Reset
     - ``rst_n``
     - active low, asynchronous at the pin, synchronous inside
   * - Size parameter
     - ``LANES``
     - 6, chosen after the first synthesis from the accepted range of 2 to 6 (section LANES)
   * - Memory
     - ``fakeram7_128x64``
     - 128 words of 64 bits, single port, behind the wrapper ``dpd_sram_128x64``
   * - Memory of the derivative
     - ``fakeregfile_128x64``
     - 128 words of 64 bits, one read and one write port, behind the wrapper ``dpd_regfile_128x64``, chosen by the define ``DPD_REGFILE`` in ``design-rf.json``

Modules
-------

Each module is in its own file in ``rtl/``, named after the module. ``rtl/dpd.f`` lists the files in compile order, with the package first.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``dpd``
     - top level, port registers, slot flags, bank state, and the x(n) registers from stage 0 to stage 13
   * - ``dpd_arith_pkg``
     - package of shared functions: Booth digit decode, sign-extension constants, and the count of 3:2 levels
   * - ``dpd_compressor``
     - carry-save tree of 3:2 levels, with one or more independent sums side by side in each row
   * - ``dpd_reset_sync``
     - two-flop reset synchronizer
   * - ``dpd_clock_gate``
     - wrapper of the ASAP7 ICG cell
   * - ``dpd_sram_128x64``
     - wrapper of the ``fakeram7_128x64`` macro
   * - ``dpd_regfile_128x64``
     - wrapper of the ``fakeregfile_128x64`` macro with a clock gate on each port, in the register-file derivative only
   * - ``dpd_magnitude``
     - sum of squares and square root, stages 1 to 10
   * - ``dpd_basis``
     - basis terms and the delay line, stages 7 to 12
   * - ``dpd_config``
     - table packet decoder, its clock gate and its hold registers
   * - ``dpd_tables``
     - macro enables, shared address and write-data registers, the macros, and the read-data registers
   * - ``dpd_select``
     - banked lane selects, lane-active bits and lane gate enables
   * - ``dpd_static``
     - frac·x and the gain and slope multipliers
   * - ``dpd_lane``
     - select multiplexer, term register, lane clock gate and lane multiplier
   * - ``dpd_cmul``
     - complex multiplier in three stages
   * - ``dpd_output``
     - adder tree, rounding, saturation and output registers

Every multiplier, the sum of squares and the adder tree use radix-4 Booth digits from ``dpd_arith_pkg`` and the same ``dpd_compressor``, so a stage of the same depth has the same number of 3:2 levels wherever it occurs.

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

frac·x is formed at its full 24 bits in stages 11 and 12, while the macros are read, and held for stage 13. The table word then feeds a 16 by 16 gain multiplier and a 16 by 24 slope multiplier side by side, and neither waits for the other. Because nothing is dropped before the output, the result equals G(m)·x(n) rounded once. This form is what keeps the static path inside the latency.

Pipeline
--------

Stage *k* is the register that holds a slot during its *k*-th cycle. In the 1228.8 MHz grade, which this section describes, stage 0 is the input register and stage 19 is the output register, which makes the latency 19 cycles for any value of ``LANES``. Section Speed grade 1474.56 MHz gives the stages of the other grade. The specification allows 26. The plan keeps 22 as its own ceiling and spends the difference only on timing fixes. None was needed, and the frozen design has a latency of 19.

.. list-table::
   :header-rows: 1
   :widths: 9 12 21 44 14

   * - Stage
     - Unit
     - Module
     - Work
     - Worst setup slack at SS (ps)
   * - 0
     - input
     - ``dpd``
     - port registers, slot flags, commit header decode, swap, bank tag and bypass bit of each slot
     - +236.5
   * - 1 to 3
     - magnitude
     - ``dpd_magnitude``
     - I^2 + Q^2, 17 Booth rows compressed to four in stage 1 and to two in stage 2, final add in stage 3
     - +33.0
   * - 4 to 10
     - magnitude
     - ``dpd_magnitude``
     - square root, clip to 32767, index and fraction registered at stage 10
     - +30.3
   * - 7 to 12
     - basis
     - ``dpd_basis``
     - x(n)^2, product with conj(x(n-1)), truncation and saturation, five terms registered at stage 12
     - +30.1
   * - 10 to 11
     - configuration
     - ``dpd_config``, ``dpd_tables``
     - table packet decode of the stage-10 slot, registered with the read address at stage 11 in the macro channel
     - +112.2
   * - 11 to 13
     - static
     - ``dpd_static``
     - frac·x at full precision, compressed in stage 11, added in stage 12 and held at stage 13
     - +34.7
   * - 12
     - tables
     - ``dpd_sram_128x64``
     - read of the slot's bank, write of the shadow bank
     - +211.4
   * - 12 to 13
     - lanes
     - ``dpd_select``
     - selects of the slot's bank, select packet write, gate enables
     - +71.2
   * - 13
     - tables
     - ``dpd_tables``
     - bank multiplexer and bypass force into the read-data registers
     - +91.7
   * - 13
     - lanes
     - ``dpd_lane``
     - select multiplexer of each lane into its term register
     - +61.8
   * - 14 to 16
     - static, lanes
     - ``dpd_static``, ``dpd_lane``, ``dpd_cmul``
     - complex products, compressed to four rows in stage 14 and to two in stage 15, added in stage 16, product registers in bit-sliced columns
     - +28.9
   * - 17 to 18
     - output
     - ``dpd_output``
     - adder tree over the static term, ``LANES`` lane terms and the rounding constant, compressed in stage 17 and added in stage 18
     - +44.1
   * - 19
     - output
     - ``dpd_output``
     - saturation and output register
     - +161.5

The last column is the worst setup slack at SS among the registers and clock gates of each row, from ``scripts/stage_slack.tcl`` on the layout of run 23 with the parasitics that sign-off extracted. For the tables at stage 12 it is the slack at the macro inputs. The 62 spare flops belong to no stage, and the script counts them apart.

The square root is a restoring recurrence of 15 steps. Stage 4 holds steps 1 to 3, which are the narrowest. Stages 5 to 9 hold two steps each, steps 4 to 13. Stage 10 holds step 14 and step 15, whose only work is the compare that gives the last bit of the root, followed by the clip and the index and fraction registers. A sum of squares of 2^30 or more clips the magnitude to 32767.

``dpd_basis`` keeps no copy of x(n) of its own. It takes the x registers of the top at stages 6, 7, 9 and 12 and the sample flags at stages 9 and 12, and its own registers span stages 7 to 12. I + Q and I - Q are registered at stage 7, from x at stage 6. The products (I + Q)(I - Q) and I·Q, the latter from x at stage 7, are compressed in stage 8 and added in stage 9, which gives AI and AQ. A register loaded from x at stage 9 whenever a sample passes there holds x(n-1) for the product term. Stage 10 forms and compresses the rows of AI·I1 + AQ·Q1 and AQ·I1 - AI·Q1, stage 11 adds them, and stage 12 saturates term 5. Terms 1 to 4 are the delay line itself (section Delay line).

The five basis candidates, 12 bits each for I and for Q, fan out to the select multiplexer of each lane. Each lane registers its selected term at stage 13, so the fanout and the multiplexer share one stage and the multiplier starts from a local register. The term register holds the plain 12-bit term, and ``dpd_cmul`` recodes it into Booth digits at the start of stage 14. The basis registers were not duplicated for each lane pair, because after routing neither stage sets the clock. In run 14 the worst path into stage 13 of a lane has 127.0 ps of setup slack at SS and ends at the enable of the lane's clock gate, not at a term register. The first multiplier stage of the lanes has 56.4 ps.

Constant and unused bits
~~~~~~~~~~~~~~~~~~~~~~~~

A pipeline register holds only bits that vary and that can reach an output. Where a bit of a carry-save row is the same for every input, the logic after the register takes it as a constant and no flop is built for it. Synthesis keeps every register by name, so a constant bit that the RTL registered stayed in the netlist as a flop with a tied input, and up to release 1.2 that was 768 flops.

The bits are derived at elaboration, from each unit's description of its rows, by functions in ``dpd_arith_pkg``:

* A bit of a partial-product row is known where it lies outside the row: below its Booth multiple and the +1 bit of the row before it, in the zero between them, and above the row's sign. The sign-extension row is known except for the last +1 bits that it carries.
* A 3:2 level gives a known sum bit where its three input bits are known, and a known carry bit where two input bits are known and equal. Bit 0 of each carry row is a known zero (``compress_constant``).
* A bit is needed where it can change a bit that the unit passes on. A pair that is added into a sum of which only the bits from *f* up are kept needs its bits from the lowest place below *f* at which both rows can hold a one, because no carry arises below that place (``add_needed``). ``compress_needed`` takes the needed bits back through the 3:2 levels.
* A register bit is built where it is needed and not known. Every other bit is assigned its constant, or zero where it is not needed.

Three bits are zero for every input although the rule above cannot show it, because it follows from how the input bits depend on each other, not from any one of them: bit 4 of row 1 after the first compressor of the sum of squares, and the top bit of each carry row of frac·x. The RTL lists them, and ``tests/formal/constant_bits.ys`` proves them by SAT on the unit alone (``make formal``, in CI). The slope product leaves out its low 8 bits, because the output sum has no other term below bit 8, so those bits never carry into the rounded result.

Four registers that equalled another were merged in the RTL, 35 bits in all. The low half of the table write word (32 bits) is the sample register of stage 11, which loads the same configuration word on the same edge. AI, the in-phase sum (I + Q)(I − Q) of the basis unit, is registered with 17 bits and sign-extended after the register, which takes out its duplicate sign bit. The low bit of I − Q equals that of I + Q, so the difference keeps only its upper 16 bits (one bit). The last +1 bit of I·Q moved from the sign-extension row into its free row 8, because in the constant row it passed the tree unchanged and its register equalled the sign bit of the top's x register at stage 8 (one bit).

``scripts/register_check.py`` holds the synthesized netlist to this in CI. It propagates constants through the cells' Liberty functions and through registers, traces which registers an output, a macro or a clock gate can observe, and splits the registers into classes of equal ones by the structure of each D cone until no class splits. Every count must be zero, and a register kept equal to another on purpose would need a line with its reason in the list that ``--allowed`` reads. No such register is kept. On the netlist of release 1.2 it gives ``FAIL register_check: 859 constant registers (768 with a constant D), 64 registers that no output observes, 35 registers equal to another without a listed reason``, which is the 958 registers that synthesis without the keep rule removed (run 19).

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

An RVT scan flop takes 159 ps and would leave 579 ps, which is why the flops are LVT. SLVT cells are left to timing repair, within 5.5% of cells at the 1228.8 MHz grade from release 1.2 on and in the derivative, and within the specification's 35% at the 1474.56 MHz grade (``scripts/vt_share.tcl`` against the grade's ``DPD_SLVT_LIMIT``). The routed layout of release 1.3 has 3.4% SLVT cells and that of the 1474.56 MHz grade 4.3% (``scripts/vt_share.tcl``).

Two stages needed this budget to be planned in detail. The sum of squares takes 648 ps as one tree and is spread over three stages. A square-root step takes about 233 ps at 9 bits and 260 ps at 17 bits, and two fit in a stage. The first three steps are only a few bits wide and fit together in stage 4.

The table checks the worst setup path of each grade's current layout against its budget, from the sign-off reports of run 28, which timed the routed DEF of release 1.3 (``c620f832``) and that of the 1474.56 MHz grade (``404a518f``). The logic and wire include their own 5% late derate, so their budget is the 620 ps above plus the 35 ps of derate on the launch path at 1228.8 MHz, and the 508.4 ps of the grade's own budget at 1474.56 MHz (section Speed grade 1474.56 MHz).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Item (ps)
     - Budget, 1228.8 MHz
     - Worst path, 1228.8 MHz
     - Budget, 1474.56 MHz
     - Worst path, 1474.56 MHz
   * - Period
     - 813.8
     - 813.8
     - 678.1
     - 678.1
   * - Setup uncertainty
     - -25
     - -25
     - -25
     - -25
   * - Clock branches below the common point, after pessimism removal
     - -15
     - -12.2
     - -15.9
     - -28.1
   * - Scan flop, clock to output plus setup
     - -118
     - -108.3 (77.4 + 30.9)
     - -128.8
     - -101.0 (76.6 + 24.4)
   * - Logic and wire, with their late derate
     - -655
     - -639.4
     - -508.4
     - -512.3
   * - Setup slack
     - 0
     - +28.9
     - 0
     - +11.7

At 1228.8 MHz the worst path is the final add of the static gain multiplier at stage 16, from ``u_static.u_gain_mul.pair_r[71]`` into ``product_i_r[19]``. Its logic and wire take 15.6 ps less than their budget, its flop 9.7 ps less and its clock branches 2.8 ps less. At 1474.56 MHz it is the final add of the sum of squares at stage 3, from ``u_magnitude.pair_r[37]`` into ``square_r[28]``. Its logic and wire take 3.9 ps more than the budget and its clock branches 12.2 ps more, which its flop, 27.8 ps under the budget, makes up. The next worst stages at 1228.8 MHz are the final add of the static slope multiplier (+26.8 ps), the first stage of the static gain multiplier (+28.7 ps), stage 9 of the basis unit (+29.0 ps) and the final add of a lane multiplier (+29.4 ps). Hold is tightest on a scan path between two stage-12 registers of the static path (section Hold). In the first layouts of release 1.0 (run 14) the worst path was the product term of the basis unit at stage 10, from ``u_basis.previous_i_r[3]`` into ``u_basis.cubic_rows_r[42]``, with +19.3 ps.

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

The four taps of ``dpd_basis``, x(n-1) to x(n-4), are the registers of terms 1 to 4 themselves, 12 bits each for I and for Q. They shift when a sample leaves stage 12, taking the top 12 bits of its x, and never for a configuration word or an idle slot. While a sample sits at stage 12 they therefore hold the four samples before it. The full-width x(n-1) that the product term needs is held in a second register, loaded from x at stage 9 whenever a sample passes there, so it also skips configuration words and idle slots.

A reset clears the taps and the x(n-1) register to zero, and the first four samples after it see zero history, as in the reference model. These two are the only reset registers in the basis unit.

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
   * - slot flags of stages 1 to 16 (``valid_r``, ``sample_r``, ``header_r``, ``slot_tag_r``, ``slot_bypass_r``)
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
   * - delay-line taps and the x(n-1) register
     - ``dpd_basis``
     - 0
   * - sample flags of stages 17 and 18, ``out_valid_r``, ``out_i_r``, ``out_q_r``
     - ``dpd_output``
     - 0

The datapath is not reset: the x(n) registers, the magnitude and basis arithmetic, the macro address and write-data registers, the decoder hold registers, the read-data registers, the lane and multiplier registers and the adder tree. The macro contents are kept. After power-up these registers hold X in simulation until a slot passes through them. The reset valid and lane-active bits keep those values away from the output, and the output registers load zero whenever ``out_valid`` is low.

The stage-0 registers ``valid_r[0]``, ``config_r[0]`` and ``frame_r[0]`` are not reset either, so that every input port drives its flop directly. A word is valid at stage 0 only while ``accept_r`` is set. ``accept_r`` is a plain register that loads the inverse of ``rst`` at every edge, so it is low at the first edge after ``rst`` rises and high again at the first edge after ``rst`` falls. No word therefore enters while ``rst`` is high, at the same edges as if ``valid_r[0]`` itself were reset. ``rst`` falls one edge after the second synchronizer flop loads a 1. The first word accepted is the one presented at the second edge after ``rst_n`` is first sampled high. The interface specification (section Reset) gives the edge counts that the testbench checks. The four-state reset simulation (``scripts/reset_check.py``) shows ``out_valid``, ``out_i`` and ``out_q`` known and zero from the second edge of reset on the RTL, the synthesized netlist and the routed netlist.

Clock and clock gating
----------------------

``dpd_clk`` enters at mid-height of the west edge, and the tree reaches the west zone, the macro channel and the east zone over similar distances from there. The clock pins of the macros are in the channel. The macros are clocked about 50 ps at FF ahead of the registers around them, on purpose: that pays the 50 ps hold of the macro inputs out of their large setup slack and gives the read paths the same time (section Power and area).

Each lane has one clock gate (``dpd_clock_gate``, a wrapper of the ASAP7 ICG cell). It clocks the term register of the lane at stage 13 and its multiplier registers at stages 14 to 16. Because the ICG latches its enable while the clock is low, the enable in a cycle must cover all slots that the next edge loads into the lane:

::

   gate_enable[l] = on12[l] | active13[l] | active14[l] | active15[l]

``on12`` is the slot entering the lane. It is a sample whose select, read at stage 12 from the bank of its tag, is 1 to 5. Leaving it out would stop the first sample after a gap. With no active slot in the lane, the gate would block the edge that loads its term, and the sample would be multiplied with the term of the previous sample. The slot at stage 16 needs no edge from the gate, because the next edge moves it into the free-running adder tree. The adder tree masks each lane product with the ``active16`` bit of the slot. Stale registers of a stopped lane do not reach the output.

The gated branches exchange data with free-running registers on both sides. The term register loads from the basis registers, and the products feed the adder tree. The tree must balance the gated branches against the free ones to avoid hold repair on those paths.

A second gate in ``dpd_config`` clocks the hold registers of the decoder. Its enable is ``valid & config`` of the stage-10 slot, which is true only when a configuration word enters the decoder. ``dpd_config`` and each ``dpd_lane`` take ``scan_en`` as a port for the test enable of their gate.

``scan_en`` drives the test enable of all seven gates and holds them open during shift. No register behind a gate is reset. If a gated register ever needs a reset, its gate enable must include ``rst``, because a synchronous reset acts only on an edge that the gate lets through.

Clock tree
~~~~~~~~~~

The tree builder would put the macros on a tree of their own, clocked ahead of the registers by whatever its own balance gives. The clock pins of the eight macros are therefore taken off ``dpd_clk`` before the tree is built. Once the register tree stands, each macro clock gets a buffer of its own, a copy of the nearest leaf buffer that stands beside it, 3 to 14 um from the macro pin. It hangs on the net above that leaf whose arrival lands the macro clock closest to 50 ps at FF ahead of the registers' mean (``DPD_MACRO_CLOCK_EARLY``, section Power and area). A macro clock pin loads 25 fF, about fifty register clock pins, and on a shared leaf it slowed the edges of that leaf's registers to 57.7 ps of the 60 ps allowed (``runs/06-macro-clocks.rst``).

The tree is built with a skew bound of 30 ps (``CLOCK_SKEW_PS`` in ``flow/flow.mk``), from leaves of up to 40 sinks within 40 um and buffers up to BUFx10, and its wires are estimated as M5 wires. The constraints are read again against the built tree before timing repair, because the port budgets count from the mean clock arrival at the registers. tools/ holds the option that passes the bound to the tree builder.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - Mean insertion delay, pin to register clock pins (ps)
     - 273.4
     - 191.0
     - 144.8
   * - Earliest to latest register clock pin (ps)
     - 265.0 to 287.8
     -
     - 138.3 to 151.6
   * - Macro clock pins, ahead of the registers' mean (ps)
     - 47.1 to 61.7
     -
     - 23.6 to 33.4
   * - Port registers, farthest from the mean arrival (ps)
     - 11.1
     -
     - 5.6
   * - Clock slew at the register clock pins (ps)
     -
     - 31.9
     -

The insertion and slew figures come from the sign-off of run 24 (``runs/signoff.csv`` and its report), which also reports 22.7 ps of clock skew. The earliest and latest arrivals, the macros and the port registers come from ``scripts/clock_report.tcl`` on the same layout (run 23) with the parasitics that sign-off extracted, over 5,420 register clock pins, the 62 spare flops included, and the eight macro clock pins. The routed tree puts the macros 24 to 33 ps ahead at FF, less than the 50 ps aimed at before routing, and one macro input needed a hold buffer. Sign-off allows 5% of the period (40.7 ps) between a port register and the mean arrival, and 60 ps of clock slew at TT.

Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. The ports are declared in the RTL with ``scan_out`` tied low, so that the RTL and the abstract agree. Synthesis maps each register to a plain LVT flop with a scan equivalent. After the floorplan, a script swaps each flop for the scan flop of the same size and threshold voltage. After global placement the flops are cut into 16 strips of equal count from west to east, and each chain runs north along the west half of its strip and back south along the east half, so that it starts and ends near its pins on the south edge. The 5,358 flops make chains of 334 to 335 flops. Once the clock tree stands, each chain keeps its flops and ports but is stitched again leaf by leaf, so that shift neighbours share a leaf wherever they can and need no hold buffers (section Power and area). In release 1.2 a chain then crossed 16 to 33 leaves.

The ASAP7 scan flop has only an inverting output (QN), and each flop in a chain inverts the data. The scan shift simulation (``scripts/scan_shift.py``) allows for the parity of the length of each chain, and all 16 chains flush on the routed netlist.

No chain ends on the first stage of the reset synchronizer, because the clock-domain crossing check at sign-off rejects a chain that does. The stitch places the two synchronizer flops next to each other, first stage then second, so that the first stage drives only the second.

``scan_en`` fans out to all scan flops and clock gates through a buffer tree of its own, which the chain script builds (five levels, at most 26 loads a buffer). It is held by case analysis in both modes and is not timed.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.4 to 1, measured on the die, which is the outline that chip integration sees in the LEF and the DEF. The core holds the cells and the macros at the specification's starting utilization of 53%, counting the macros and the cells against the core area:

::

   core area = (cell area + macros x 361.2 um^2) / 0.53

One ``fakeram7_128x64`` is 16.72 by 21.6 um (361.2 um²). The cell area is the area that the cells take in the rows, from their LEF outlines, with each flop counted as the scan flop that replaces it after the floorplan. The scan flop is 1.35 by 0.27 um against 1.08 by 0.27 um for the plain flop, so each flop grows by 0.073 um² in the swap. Synthesis reports Liberty areas, which for this netlist are 2.9% below the LEF outlines (4,697 against 4,835 um²), so the core is sized from the outlines. With the netlist of the freeze at ``LANES`` = 6 (4,835 um² of cells by their outlines, 5,358 flops and eight macros) the core must hold the following:

::

   cells after the swap   4,835 + 5,358 x 0.073   =  5,226 um^2
   cells and macros       5,226 + 8 x 361.2       =  8,115 um^2
   core at 53%            8,115 / 0.53            = 15,312 um^2 at least

The die and the core are both laid on the placement grid, whose site is 0.054 um wide and whose rows are 0.27 um high. Seven sites are 0.378 um, which is exactly 1.4 row heights, so a die of 7k sites by k rows has a ratio of exactly 1.400. The margin between die and core is 19 sites (1.026 um) at the west and east and 4 rows (1.080 um) at the south and north. The smallest k whose core reaches 15,312 um² is 395:

::

   k = 394   die 2,758 sites x 394 rows   core 2,720 x 386 = 146.880 x 104.220 um = 15,308 um^2, too small
   k = 395   die 2,765 sites x 395 rows   = 149.310 x 106.650 um = 15,924 um^2, ratio 1.400
             core 2,727 sites x 387 rows  = 147.258 x 104.490 um = 15,387 um^2, ratio 1.409
   sizing utilization                     8,115 / 15,387 = 52.7%

Because the die is a whole number of sites and rows, copies of the block placed at any multiple of its size stay on the SoC's placement grid. ``flow/config.mk`` gives the die and the core directly (``DIE_AREA``, ``CORE_AREA``), and ``signoff/dpd.1228.toml`` holds the die's width and height as goals. ``scripts/utilization.tcl`` measures the start at the floorplan, after placement and in the routed layout, as the cells and macros over the whole core area, with taps, fillers and the keep-out left out, as in the sizing above. It holds the start at the floorplan within half a point of 53%. Because k is the smallest that reaches 53%, the start always lies between 53% and the figure of the next smaller die, 52.7% here. The tap cells add 0.5 points, which the check reports apart.

The outline of release 1.2, 153.468 by 109.620 um (2,842 sites by 406 rows), came from the netlist of the first freeze, whose 768 constant registers and their tie cells this netlist no longer has (section RTL freeze). The limits of release 1.3 hold the die area from 15,840 to 16,010 um², the dies of this grid for k = 394 to 396 rows, which keeps this outline in the middle of the window.

The 20 by 20 um keep-out lies 18.974 by 18.920 um inside the core (359 um²). Its rows are cut two row heights further to the south and west (section Keep-out), which takes about 380 um² of rows and raises the density of the remaining core at the floorplan to 54.1%.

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
     - two facing macro columns over the full core height, bank 0 of the tables in one and bank 1 in the other
   * - Macro channel
     - between the columns: address and write-data registers, table-write decoder and its hold registers, bank and bypass multiplexers, read-data registers, and the hold buffers of the macro inputs
   * - East zone
     - static and lane multipliers with their bit-sliced product columns, the adder tree, and the output registers at the pins
   * - Gaps between macros
     - no rows, only routing from the west zone to the channel and the east zone
   * - North-east corner
     - 20 by 20 um keep-out for the thermal and process monitor of the chain

The die is 7k sites by k rows and the core (7k − 38) sites by (k − 8) rows, from (1.026, 1.080) um, so the sizes below are given for a general k and for the die of k = 395.

The west zone takes 0.15 of the width that the band leaves free (``DPD_WEST_SHARE`` in ``flow/config.mk``), which was set from the density maps of the first placements, but never less than 14.04 um of rows, the 14 um row rule rounded up to whole sites. ``flow/scripts/plan.tcl`` works out the free width with the gap between the columns before it is snapped (18.108 um), and snaps the east column to the 48 nm grid after:

::

   free width      0.054 (7k - 38) - 2 x 16.72 - 18.108 - 2 x 2  =  0.378 k - 57.600     91.710 um at k = 395
   west rows       max(0.15 x free width, 14.04)                                     14.040 um
   west column     x = 17.088 (the west rows and the 2 um halo from 1.026, on the 48 nm grid)
   east column     x = 51.936
   east rows       from 70.656 to 0.378 k - 1.026                                    77.628 um

0.15 of the free width reaches 14.04 um only from k = 400, so on this die the row rule sets the west zone and the share has no effect. It acts on larger dies, as on the outline of release 1.2. The share of 0.29 that the cell areas gave there left the west zone at 35% density against 55% in the east in the first placements, because the basis terms pull their logic towards the lanes. Trial placements of this floorplan at k = 391 and 392, with the west zone at the row rule, put the three zones within about 3 points of each other (west 56%, channel 57 to 59%, east 59 to 60%, with the netlist of release 1.2), so the row rule alone leaves no zone crowded on this die.

Macro columns
~~~~~~~~~~~~~

Bank 0 of all tables sits in the west column, mirrored so that its pins face east. Bank 1 sits in the east column with its pins facing west. The two banks of a table are at the same height and face the same address, data and read-data registers across the channel. The static table sits at the top of each column, with the kernel pairs below it in pair order. The macros are only mirrored, not rotated, because their pins are on M4, which runs horizontally, and a rotated macro would present its pins along a horizontal edge.

How a column stands depends on the height of the core. ``flow/scripts/plan.tcl`` tries three placements in turn and takes the first that leaves no rows thinner than 14 um beside a macro:

#. Centred, if that leaves at least 14 um of rows above and below the column.
#. On the south core edge, with the macros 0.96 um apart (``DPD_MACRO_GAP``, 20 M4 tracks), if that leaves at least 14 um of rows to the north.
#. Over the full core height, from the first to the last point of the 48 nm grid inside the core, with the gaps between the macros widened equally on that grid and no rows in them.

With four macros a column the north strip of the second placement is

::

   north strip     0.27 (k - 8) + 1.080 - 1.104 - 89.28 - 2  =  0.27 k - 93.464

which reaches 14 um only from k = 399 (14.266 um). The outline of release 1.2 (k = 406) used the second placement with a strip of 16.16 um. On this die the strip would be 13.186 um, so the columns stand over the full height. The 1.104 is the first point of the 48 nm grid above the core edge:

::

   top of column   T = the last point of the 48 nm grid at or below 0.27 (k - 8) + 1.080     105.552 um
   gap             g = (T - 1.104 - 4 x 21.6) / 3, rounded down to 48 nm                      6.000 um
   macro pitch     21.6 + g                                                                   27.600 um
   macros at       y = 1.104, 28.704, 56.304 and 83.904 (static table)

The lowest read-data pin lies 48 nm above the bottom edge of a macro, and with the macros abutted its access wire ran into the macro below and left spacing and short markers (``runs/04-macro-gap.rst``). The widened gaps leave far more room than the 0.96 um that this needs.

The channel between the columns keeps at least 14 um of rows, with a halo of 2 um on each macro side. Rows narrower than 14 um beside a macro would get no tap cells, so the floorplan leaves none (section Macro ends). Macro corners sit on a 48 nm grid, which puts the M4 pins on their tracks.

::

   gap between columns   14 + 2 x 2 + 2 x 0.054   = 18.108 um, 18.128 um on the 48 nm grid
   rows in the channel   18.128 - 2 x 2           = 14.13 um, 14.04 um on the site grid
   macro band            2 x 16.72 + 18.128       = 51.57 um wide

The band width does not depend on ``LANES``, so the 53% bound sets the outline, not the macros. The macros block only M1 to M4. Data from the west zone reaches the channel and the east zone over the macros on M5 to M7 and through the gaps between the macros, which hold no rows.

Macro ends
~~~~~~~~~~

Each end of a macro either faces a strip of at least 14 um of rows (``DPD_STRIP``) or no rows at all. ``flow/scripts/macros.tcl`` cuts every row under each column and its 2 um halo, from the bottom of the column to its top, before the tap cells and the power grid are made, in the same way as the rows under the keep-out. With the columns over the full height this takes out the rows in the widened gaps, which would otherwise be g − 4 um thick (2.0 um on this die). With the columns on the south edge it cuts what the tap cell step would cut round the macros anyway.

``scripts/check_floorplan.tcl`` measures, for each end of each macro, the rows within the macro's width between that end and the next macro of the column or the core edge. Its item ``macro_ends`` fails on any such strip thinner than 14 um, so a single row left in a gap fails it. The item ``channel`` fails on less than 14 um of rows between the columns, and ``macros`` fails if the macros of a column stand closer than ``DPD_MACRO_GAP`` or at unequal gaps.

Keep-out
~~~~~~~~

The keep-out is the 20 by 20 um north-east corner of the die, from (0.378 k − 20, 0.27 k − 20) to (0.378 k, 0.27 k), which is (129.310, 86.650) to (149.310, 106.650) um. The rows under it are cut before the tap cells and the power grid are made, so that no followpin or via stack enters it. The rows are cut from two row heights (0.54 um) west and south of the corner, because a rail that ends closer sits within the spacing of the M1 and M2 blockages, and the grid then leaves the cells beneath it without that rail. A placement blockage and routing blockages on M1 to M7 cover the corner. Only the M8 and M9 straps cross it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Pins
     - Placement
   * - West
     - ``dpd_clk``, ``in_valid``, ``in_config``, ``in_frame``, ``in_i[15:0]``, ``in_q[15:0]`` (36 pins)
     - on M4, from south to north ``in_config``, ``in_frame``, ``in_i[0]`` to ``in_i[15]``, ``dpd_clk``, ``in_q[0]`` to ``in_q[15]``, ``in_valid``, 1.2 um apart (``DPD_WEST_PIN_PITCH``) from 31.740 to 73.740 um, with ``dpd_clk`` at mid-height (53.340 um), so that the input registers stay beside their pins
   * - East
     - ``out_valid``, ``out_i[15:0]``, ``out_q[15:0]`` (33 pins)
     - on M4, from south to north ``out_i[0]`` to ``out_i[15]``, ``out_q[0]`` to ``out_q[15]``, ``out_valid``, from 2.652 to 84.060 um, below the keep-out at the pitch p below
   * - South
     - ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (34 pins)
     - on M5, from west to east ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``, then ``rst_n``, ``scan_en``, then ``scan_in[8]``, ``scan_out[8]`` to ``scan_out[15]``, spread evenly along the two stretches of the south edge that the band leaves, taken as one length (2.756 um apart on average)
   * - North
     - none
     -

Every pin sits on a track of its layer. The M4 and M5 tracks are 48 nm apart from an offset of 12 nm (y = 0.012 + n x 0.048 um on M4, x likewise on M5), which also puts ``dpd_clk`` at 53.340 um, the track nearest mid-height (53.325 um). The macro corners on the 48 nm grid put the macros' M4 pins on the same tracks. The east pins keep 1 um above the core edge and 2 um below the keep-out. Their pitch is the largest multiple of the M4 track that fits 32 steps into that span, and the row of pins is centred in it and snapped to a track:

::

   span            (0.27 k - 20 - 2) - (1.080 + 1)  =  0.27 k - 24.08     82.570 um
   pitch p         span / 32, rounded down to 48 nm                      2.544 um (53 tracks)

The 2.64 um of release 1.2 needs a span of 84.48 um, which a die below k = 403 does not have. The south stretches run from 1 um inside the west core edge to the west column (15.062 um) and from the east column to 1 um inside the east core edge (78.628 um). The 34 south pins are spread over the 93.690 um of both stretches at 2.756 um, each snapped to its nearest M5 track, so 5 pins fall in the west stretch and 29 in the east one, and neighbours within a stretch stand 2.736 to 2.784 um apart. The supply pins are the M9 straps (section Power grid). The integration notes give the pin positions.

Bit-sliced placement
~~~~~~~~~~~~~~~~~~~~

The slice script (``flow/scripts/slices.tcl``) places the product registers of the static multipliers and of each lane, and the registers of the adder tree, in bit-ordered columns, one column group for each lane, aligned to the east pins. The rest of the logic is placed around them. After routing, the slice check (``scripts/slice_check.tcl``) confirms that each scripted register sits within 2 um of its slot and in bit order. In the routed layout of run 23 all 681 scripted registers (749 before the second freeze) are 0.000 um from their slots.

Spare cells
-----------

The SoC places eight copies of ``dpd``. Once its base layers are committed, a late fix to this block can only be made in metal, so the base layers carry unused spare cells that such a fix can wire up. The spares are added by ``flow/scripts/spares.tcl`` after global placement, before the repair and legalization steps, and are placed and routed with the rest of the design.

Mix
~~~

Every cluster holds the same mix, in LVT like the flops:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - ``INVx2``
     - 2
     - polarity, select and enable inversion
   * - ``BUFx2``
     - 1
     - a new load on a long net, or a delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - compares and enables
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - wide compares in fewer levels
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-way selects and and-or terms
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one inverter (ASAP7 has no MUX2)
   * - ``XOR2x1``
     - 1
     - parity, sign and equality bits
   * - ``SDFHx1``
     - 1
     - a new register bit, as the design's own flops
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - tie-offs of the cluster

A cluster has 14 spare cells (13 gates and one flop) and 7.07 um of cell width, 1.91 um² in all.

Count
~~~~~

The count follows from the fixes that this design is most likely to need after its base layers are committed:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Fix
     - Where
     - Cells
   * - Output stage: the saturation or rounding rule
     - output registers at the east pins
     - a compare of one 16-bit word and its merge, about 15 gates a word and 30 for both
   * - Configuration decoder: an opcode or a packet rule
     - decoder and hold registers in the macro channel
     - 10 to 20 gates and one or two state flops
   * - Lane selects: a select code or its default after reset
     - each lane's term register in the east zone
     - about 6 gates a lane, spread over the six lanes

The largest of these needs about 30 gates in one place. The rehearsal of that fix (section Metal-only ECO) took 38 gates from 11 clusters on the die of release 1.1 and from 10 on this one (run 23), because its search feeds the patch from the nearest nets that already exist rather than from the fewest gates. The four clusters round any point hold 52 gates and four flops, so such a fix can be made from spares within about 30 um of its registers, and a fix of a few gates from the nearest cluster alone. The grid below sets 62 clusters, which makes 868 spare cells and 124 tie cells. The spare check counts the 868 spare gates and flops against the 33,594 logic cells of the routed layout (taps, fillers, ties, macros and spares left out): 2.58% in the routed layout of run 23, against the minimum of 1.5%. Release 1.2 had 81 clusters on its larger die.

Spread
~~~~~~

The clusters stand on a regular grid over the core of 10 columns by 7 rows, 14.726 um by 14.927 um apart (``DPD_SPARE_PITCH`` of 15 um rounded down to a whole division of the core). A grid point that falls on a macro, in its 2 um halo, in a cut gap between macros or in the keep-out moves to the nearest row with 2 um of room on each side, and a point that lands within a third of the pitch of another cluster is dropped. Because the columns stand over the full core height, no point stays above them. The points of column 1 lie in the west zone. Those of column 2 lie on the west macro column and would move beside column 1, so they are dropped. Column 3 lands in the channel, column 4 lies on the east macro column and moves 4.7 um west into the channel, which so holds two columns of clusters, and column 5 lies on the east macro column near its east edge and moves east into the east zone. The point in the keep-out is dropped too. That leaves 62 clusters: 7 in the west zone, 14 in the channel and 41 in the east zone. None lies over a macro, in a gap between macros or in the keep-out.

Every register of the design lies within 15 um (Manhattan, cell centre to cluster centre) of a cluster, which ``DPD_SPARE_REACH`` holds. In the routed layout of release 1.3 the farthest lies 14.83 um from its nearest cluster, a product register of lane 4 in the east zone, against 13.43 um on the die of release 1.2.

Spare flops and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Spare flops sit on the clock tree in the base layers. Their clock pin is on the ungated functional clock before the tree is built, so the tree builder balances them with the other flops and a metal change only rewires D and QN. Their D, SI and SE are tied low, so they are in no scan chain, and the scan check and the scan shift simulation name them and leave them out. The spare gates and the tie cells are ``dont_touch``, so that no repair step removes or resizes them. The flops are left free, because the tree builder stops on a ``dont_touch`` sink.

The spare flops stay on the tree. Taking them off would save about 0.1 mW: 0.080 mW of the 62 flops' own internal power on the clock edge (sign-off's power run of run 23) and about 0.02 mW for the load of their clock pins on the tree. A flop with its clock pin tied has no clock in the timer, so sign-off would have to accept 62 registers without one (not tried), and a later fix would have to hang its flop on a leaf in metal and time that leaf again.

A spare flop that must take a gated clock (a lane's or the configuration path's) needs its clock pin moved in metal onto a leaf net of that gate. The leaves of the tree drive 10 to 43 flops (27 at the median, run 14). One more flop adds its clock pin (about 0.6 fF) and up to 15 um of wire, which is small against a leaf's load, but the move must be timed at both corners, because it changes the arrival at that leaf.

What a metal-only fix can reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix in metal alone can change the next-state logic of existing registers with up to a few tens of gates near one place, and add a register bit on the ungated clock for each spare flop within reach. ``make eco`` works such a fix out from an RTL patch and wires it onto the spares, as the next section describes. A new register is stitched into the nearest scan chain in metal, so full scan holds.

Spares are thin over the macro columns, where there are none, and in the north-east corner round the keep-out. The registers beside the macros are served from the west zone and the channel.

These changes need new base layers: a change of the macros or of their number, a new or moved pin, a new pipeline stage of a wide word (there are only 62 spare flops, about four within reach of any place), a change inside a multiplier or the adder tree that needs more than a few tens of gates, and a timing fix that needs larger cells than the spares offer.

Metal-only ECO
~~~~~~~~~~~~~~

``make eco`` applies a late change to a copy of the design and makes it in metal on the routed layout of a grade's release, which it never changes. The change is a patch under ``eco/`` whose first lines state the change and its reason. ``ECO=return`` (the default) is release 2.1's return to bypass, and ``ECO=saturation`` the rehearsal of symmetric output saturation. Every result goes to ``build/eco-<name>/`` (``build/1474/eco-<name>/`` with ``GRADE=1474``), and ``make signoff`` runs the return at both grades. The rehearsal runs with ``make eco-rehearsal`` at 1228.8 MHz and stays out of ``make signoff``, which it would lengthen by about 40 minutes. The steps are:

1. Check that the rebuilt routed DEF of the grade has the SHA-256 of the released one (c620f832 at 1228.8 MHz, 404a518f at 1474.56 MHz) and stop otherwise, because a patch of another layout would not be the release in metal.
2. Copy the RTL and apply the patch, and synthesize the copy with the grade's design file. Sign-off compares the patched layout with this netlist.
3. Work out the patch (``scripts/eco_logic.py``). The script compares the next-state function of every register, clock-gate enable, macro input and output port of the routed netlist with that of the new netlist, by random simulation and then by proof. A register that only the new netlist has takes the nearest free spare flop to the registers that it talks to, with its QN taken up in the logic and its clock left where the tree put it. It is stitched into the scan chain whose link passes nearest, by rewiring its own SI and SE and the SI of the flop that follows it. The new functions are then searched three ways: by a walk from each changed pin back to the first nets that the routed netlist already has, by functions of the nets nearest the old D inputs (the old D net, those of the same register word and of the neighbouring registers, and the cone just behind), and by gating a net that several changed points share, or one input of the cell that drives it, where no unchanged point reads it. Each function is proved, the two patches are mapped onto the spare masters, and the smaller stands. The routed netlist with the patch is proved equal to the new netlist at every point.
4. Wire the patch onto free spares and route the touched nets again (``flow/scripts/eco_route.tcl``). Each gate takes the free spare of its master nearest to the pins that it serves. Where a patch gate reads a flop's output from more than 8 um away, a free spare buffer beside the flop takes the wire, so that the paths that the flop already drives keep their load. The wires of every touched net are removed, and an incremental global route and a detailed route draw them anew. No cell is added, moved or resized.
5. Write the final reports, the netlist and the GDS with the flow's own final steps. The patched database takes the place of the flow's fill result (``6_1_fill.odb``). On ASAP7 the flow has no metal fill rules, so its fill step only copies the routed database, and the filler cells of the release stay where they are as part of the base layers.
6. Check the result: equivalence with the patched RTL, the spare check (with the used spares listed, and the share and reach counted on the free ones), the floorplan and scan check, the scan shift, the slice, threshold and hold-buffer checks, the register check and the reset check on the patched netlist (which watches the new register), the slack at each changed pin and on the two new scan links (``make eco-pin-slack``), and sign-off with the grade's ECO configuration. That configuration includes the grade's locked limits and goals and freezes the base layers, the placement, the clock tree, the pins, their order, the outline and the ports against the release's routed layout, and runs the bench with cases from the model with the change's switch.

The scripts stop with a message and a non-zero exit when the rebuilt base is not the released layout, when a register would move onto or off a gated clock, when no free spare flop or gate of a needed master lies within 30 um of the pins that it serves, and when the change reaches a macro input or an output port. ``make eco-stops`` feeds each of these a bad input and fails unless each stops with its message.

The rehearsal of run 15 (``runs/15-eco-rehearsal.rst``) made symmetric output saturation on the layout of release 1.1 with 38 gates, because its walk stopped at the outputs of the stage-18 sum registers. Each output bit's new function is the old D of bit 0 or the whole old word equal to 0x8000, and the search from the D nets of the output word finds it.

Release 2.1: return to bypass, in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds opcode 5, a return to bypass at a frame mark (the interface specification, section Banks, the swap and bypass), to the committed base layers of both grades. ``rtl/`` stays the RTL of release 2.0, which builds the bases, and the change is ``eco/return_to_bypass.patch``. The patch decodes opcode 5 at stage 0 beside the commit, adds ``return_armed_r`` beside ``armed_r`` on the ungated clock with a synchronous reset, gives ``armed_r`` and ``bypass_r`` their new next states, and gates each lane's on bit at the select stage (12 at 1228.8 MHz, 14 at 1474.56 MHz) with the slot's bypass bit before it feeds the first active-flag register and the lane's clock-gate enable.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - What changes
     - 1228.8 MHz
     - 1474.56 MHz
   * - New register
     - ``return_armed_r`` on a spare flop of the west zone
     - ``return_armed_r`` on a spare flop of the west zone
   * - Changed next states
     - ``armed_r``, ``bypass_r``, the six ``u_select.active13_r``
     - ``armed_r``, ``bypass_r``, the six ``u_select.on_r``
   * - Changed clock-gate enables
     - six, one for each lane, because the on bit reaches them unregistered
     - none, because ``on_r`` feeds them
   * - Count by hand, spare gates
     - 13 to 24
     - 13 to 24

The count by hand takes the decode of opcode 5 beside the commit decode (two to four gates), the next state of ``return_armed_r`` with its reset (two to four), those of ``armed_r`` and ``bypass_r`` (two to three), and one to two gates for each lane's on bit with an inverter for the bypass bit (seven to thirteen), since the spare mix has no AND2. At 1228.8 MHz the six clock-gate enables follow the on bit where it is gated before it splits, so they cost no more gates. The run record sets the counts of ``make eco`` against these.

Register-file derivative
------------------------

Release 2.2 adds the level ``dpd-rf``, a derivative of the 1228.8 MHz grade whose tables sit in the kit's two-port register file ``fakeregfile_128x64`` in place of the single-port SRAM ``fakeram7_128x64``. It has the function of release 2.1, with the return to bypass (opcode 5) in its base layers rather than in metal. It keeps the ports, the pin sides and bit order, the modes, the scan and reset scheme, the keep-out, the latency of 19 cycles and every target of the 1228.8 MHz grade. What changes is the table macro with its wrapper and clock gates, the outline and the floorplan of the macro band. ``make GRADE=rf`` builds it from ``design-rf.json`` into ``build/rf/``, and its sign-off configuration is ``signoff/dpd-rf.toml`` with the locked limits of ``signoff/dpd-rf.limits.toml``. The derivative is a new layout, not a change in metal, so ``make eco`` does not run on it.

Both macros have every signal pin on the west edge on M4 and supply stripes on M4 across their width. Both have a typical-only timing model with 218 ps from the read clock to data and 50 ps of setup and hold at each input. Each clock pin loads 25 fF and costs 1.345 pJ on every edge, rising or falling, whether its port is used or not.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - ``fakeram7_128x64`` (bases)
     - ``fakeregfile_128x64`` (derivative)
   * - Outline
     - 16.72 x 21.6 um, 361.2 um²
     - 8.36 x 33.6 um, 280.9 um²
   * - Ports
     - one, ``clk``, ``ce_in``, ``we_in``, ``addr_in[6:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``
     - read port ``rclk``, ``ren_in``, ``raddr_in[6:0]``, ``rdata_out[63:0]`` and write port ``wclk``, ``wen_in``, ``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``
   * - Signal pins
     - 138
     - 210
   * - Clock pins
     - 1
     - 2

RTL
~~~

``dpd_regfile_128x64`` wraps the register file with the ports of ``dpd_sram_128x64`` and a test enable. The table unit raises ``ce`` for a write as well as for a read, so the wrapper reads on ``ce`` with ``we`` low and writes on ``we``. Both ports take the one address, and every bit of the write word is written (``wmask_in`` all ones). The read clock and the write clock each pass a clock gate of their own (``dpd_clock_gate``), enabled by the read enable and by ``we``, with ``scan_en`` as test enable. Both enables come from the stage-11 registers of the table unit, so each gate passes exactly the stage-12 edge at which its macro reads or writes. The gate of ``dpd_config`` cannot serve the write clock, because it passes the edge that loads stage 11, one edge before the write.

The eight macros take 16 clock gates, 23 gates in all with those of the lanes and the decoder, and ``scan_en`` holds every one of them open in shift. The address and write-data registers, and the stage-11 sample register that carries the low half of the write word, stay single in the channel and feed every macro, as in the bases.

``dpd_tables`` takes the wrapper from the define ``DPD_REGFILE``, which only ``design-rf.json`` sets, and ``dpd`` then passes ``scan_en`` to it. A generate branch on a parameter would rename the macro instances of the bases, and the define keeps them. The synthesized netlists of release 2.0 are therefore byte for byte the same (SHA-256 beginning a9ac194e at 1228.8 MHz and d2294dab at 1474.56 MHz, checked after the change). Synthesis maps against the macro that the design file names under ``macros``.

The return to bypass stays out of ``rtl/``, which is still the RTL of release 2.0 that builds the bases and that ``eco/return_to_bypass.patch`` applies to. The build copies ``rtl/`` into ``build/rf/rtl`` and applies the patch to the copy, as the ECO stage does, and the derivative's cases come from the model with ``--return-to-bypass`` (``tests/cases/rf/``). The kit's Verilog model of the register file has the pins of a single port, so the testbench has its own model (``tb/models/fakeregfile_128x64.sv``), written from the Liberty pins. It writes the masked bits at ``wclk`` when ``wen_in`` is high, reads at ``rclk`` when ``ren_in`` is high, and holds the read data between reads.

Die and core
~~~~~~~~~~~~

The outline follows the rule of section Outline, with the register file's 280.9 um² in place of the SRAM's 361.2 um². ``scripts/outline.py`` applies the rule to a synthesized netlist and prints the lines below:

::

   python3 scripts/outline.py build/rf/synth/dpd.v \
       --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
             $FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef \
       --macros fakeregfile_128x64

On the netlist of the 1228.8 MHz grade with ``fakeram7_128x64`` it gives k = 395, the outline of release 2.0. The derivative's netlist has 4,840.4 um² of cells by their outlines and 5,359 flops, the 5,358 of the bases and ``return_armed_r``:

::

   cells after the swap   4,840.4 + 5,359 x 0.0729  =  5,231.1 um^2
   cells and macros       5,231.1 + 8 x 280.9       =  7,478.3 um^2
   core at 53%            7,478.3 / 0.53            = 14,110.0 um^2 at least

   k = 378   die 2,646 sites x 378 rows   core 2,608 x 370 = 140.832 x 99.900 um = 14,069.1 um^2, too small
   k = 379   die 2,653 sites x 379 rows   = 143.262 x 102.330 um = 14,660.0 um^2, ratio 1.400
             core 2,615 sites x 371 rows  = 141.210 x 100.170 um = 14,145.0 um^2, ratio 1.410
   sizing utilization                     7,478.3 / 14,145.0 = 52.87%

The core runs from (1.026, 1.080) to (142.236, 101.250) um, which ``flow/config.mk`` sets for ``GRADE=rf``. The locked limits hold the die area from 14,500 to 14,820 um², the dies of this grid for k = 377 to 381, and its aspect from 1.395 to 1.405. ``signoff/dpd-rf.toml`` holds the die's width and height as goals. The keep-out is the north-east corner of section Keep-out, from (123.262, 82.330) to (143.262, 102.330) um on this die.

Macro band
~~~~~~~~~~

Four register files in one column would be 4 x 33.6 = 134.4 um tall, more than the 100.17 um of the core, so each bank stands as a double column of two sub-columns, each of two macros, back to back. A sub-column is 2 x 33.6 + 0.96 = 68.16 um tall. The macros of a sub-column stand ``DPD_MACRO_GAP`` apart, because the lowest read-data pin of the register file also lies 48 nm above its bottom edge. Bank 0 stands west and bank 1 east, as in the bases. The inner sub-column of each double column faces the channel, mirrored (MY) in the west and as drawn (R0) in the east, and the outer one faces its zone, so the two sub-columns meet at their edges without pins. Each table's two banks stand at the same height, and the static table and kernel pair 0 take the inner sub-columns.

Two details of the register file's abstract set the spacing within a double column. Its M4 obstruction leaves 0.1 um free along each side, and its supply stripes end 24 nm inside the pins. Where an M5 track crosses a pin, the router lands a via on it, and the via's M4 pad then reaches the stripes. A macro standing with its west edge on the 48 nm grid has an M5 track across every pin of that edge when it is drawn R0, so ``flow/scripts/plan.tcl`` moves such a macro half a track (24 nm) east, which clears every pin of the tracks. A mirrored macro on the grid has no track across its pins. The sub-columns stand a macro width and a track apart on the grid (8.448 um), which leaves room for the shift and keeps the M1 to M3 obstructions of the two macros 64 nm apart. The SRAM of the bases has M4 obstruction over its whole width, so none of its macros moves. A double column is then 8.448 + 8.36 = 16.808 um wide, 88 nm wider than one SRAM, and the arithmetic of section Regions takes that width:

::

   free width      141.210 - 2 x 16.808 - 18.108 - 4        85.486 um at k = 379
   west rows       max(0.15 x 85.486, 14.04)                14.040 um
   bank 0          outer at x = 17.112 (R0), inner at 25.536 (MY)
   bank 1          inner at x = 52.056 (R0), outer at 60.480 (MY)
   channel         35.896 to 50.056 um, 14.16 um of rows
   east rows       from 70.840 to 142.236                   71.396 um

Centred, the double columns would stand from y = 17.088 um and leave 14.008 um of height below and 14.002 um above their halos. The rows under a column and its halo are cut wherever they cross it, so a strip keeps only whole rows, and each strip would hold 51 rows, 13.77 um, under the 14 um rule. The floorplan script counts the strips in whole rows and takes the second placement of section Macro columns. Both double columns stand on the south core edge, with their macros at y = 1.104 and 35.664 um, which leaves one strip of rows north of the band over its whole width:

::

   north strip     0.27 (k - 8) + 1.080 - 1.104 - 68.16 - 2  =  0.27 k - 72.344    29.986 um at k = 379
   in whole rows   111 rows                                                        29.970 um

The double columns cover a quarter of the south edge, so the reset and scan pins take the channel as well as the two zones there, in the same order as in the bases (section Pins).

Every macro end then faces the north strip, the core edge or the 0.96 um gap within its sub-column, which has no rows. The address, write-data and stage-11 registers stay single in the channel and reach the outer sub-columns from there. The floorplan check holds the strips and the channel with its items ``macro_ends`` and ``channel``.

Clock and power
~~~~~~~~~~~~~~~

The eight register files have 16 clock pins. On the free-running clock they would take 16 x 2 x 1.345 pJ x 1228.8 MHz = 52.9 mW, and with the 0.9 mW a macro that sign-off adds (section Power grid) and their other pins the register files would take about 61 mW. The standard cells of release 2.0 take about 21.8 mW on the workload (56.5 - 34.7 mW), so the block would take about 83 mW against the bound of 58.5 mW (design review, DR-21).

Behind its gate, a clock pin sees an edge only when its port reads or writes. On the workload each sample reads every table of its own bank, so the four read clocks of the active bank run in every cycle that carries a sample (13.2 mW), and the other twelve pins run only for table writes. With the gates the block is expected at about 45 mW.

The 16 gates take the place of the eight SRAM clock pins in the clock tree (section Clock tree). The clock input of each gate is taken off ``dpd_clk`` before the tree is built. Once the register tree stands, each gate gets a buffer of its own off that tree, hung where it brings the macro's clock pin ``DPD_MACRO_CLOCK_EARLY`` (50 ps) ahead of the registers' mean arrival at FF, as the SRAM clocks are. The gate's own delay is measured with the buffer on its first branch, and the branch is then chosen again with that delay added. The RTL's gate (x1) took 83 to 103 ps to drive a clock pin's 25 fF, which left the macro clocks at the registers' mean even from the root of the tree, so the tree step gives these 16 gates the x4 size (``DPD_MACRO_GATE``). Each gate drives one clock pin and nothing else. Sign-off's clock-gating checks time each gate's enable, which comes from a stage-11 register on the register tree, against the early clock of its gate at SS and FF.

Derate
~~~~~~

The register file's timing model is typical only, as the SRAM's is, so its own delays carry the 10% derate of section Macros, and the read stage keeps the budget given there. The constraints (``dpd_func.sdc`` and ``dpd_shift.sdc``) find the macros by a query rather than by the SRAM's name, so that the derate follows whichever macro the design holds:

::

   get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory"]

They stop with an error when the query finds no macro, so a design cannot be timed without the derate.

Layout
~~~~~~

Run 33 placed the derivative first, and its routing showed the via fault at the register files' pins that the half-track shift above mends. Run 34 is the derivative's layout, signed off with ``--release`` (``SIGNOFF PASS dpd-rf: 29 passed``). It meets setup by +23.95 ps at SS and hold by +9.30 ps at FF, takes 41.83 mW on the workload, 19.84 mW of it in the register files, and drops 1.07% on the worse rail. It holds 5,606 um² of cells (3.3% SLVT) and 488 hold buffers, starts at 53.0% at the floorplan and ends at 55.5% routed. After placement the zones stand at 46.2% (west), 58.9% (channel), 58.1% (east) and 41.4% (north strip), so the narrower east zone holds the lanes and the adder tree at the density of the bases. The macro clock pins arrive 53.6 to 73.3 ps ahead of the registers' mean at FF.

Power grid
----------

Cells take VDD and VSS from the M1 and M2 followpins of their rows. Straps run only on M8 (horizontal) and M9 (vertical), and M3 to M7 stay free for signals. The supply pins of the block are its M9 straps, where the SoC grid connects. There is no via stack in the keep-out, because its rows are cut.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Grid as built
   * - M1, M2
     - followpins on every row, 18 nm wide
   * - M8
     - straps 0.12 um wide, VDD and VSS 5.4 um apart, so each net repeats every 10.8 um, each strap centred between two rails, drawn over the rows of each zone
   * - M9
     - straps 1.2 um wide and 1.5 um apart, each net repeating every 5.4 um, 27 straps for each net over the full height of the die, all of them pins
   * - Via stacks
     - from the M2 rails to M9 and from the M4 supply stripes of the macros to M9, two columns of cuts 0.114 um apart

The M8 straps sit between rails, because a strap over a rail cuts the rails beneath it off from M9. Two columns of cuts keep each stack narrow, so that it takes few M3 to M7 tracks under the wide M9 straps. In the stacks over the macros, a full-width stack under a 1.2 um strap left M7 pads wider than the 0.64 um that M7 allows across its direction, and run 05 had 57 such markers. The M9 pitch of 5.4 um a net comes from the same run. At 10.8 um a row of the 14 um channel reached one stack of VSS near its east end, and the clock buffers at its west end dropped 3.18% (``runs/05-power-grid.rst``). At 5.4 um every rail meets a stack of its net within 2.7 um.

With the macro columns over the full core height, the rows fall into three zones, and the grid builder draws the M8 straps across each zone from its west to its east edge, stopping at the macro halos. The straps of the east zone run on over the keep-out to the east core edge, because the zone's outline includes it. The zones are joined inside the block by the M8 straps that pass through a gap between two macros. The grid builder checks after its first build that each net is in one piece. On this die it found the zones cut off from each other and built the grid again, after which one M8 strap of each net runs through a gap. The three gaps of 6.000 um at a pitch of 27.600 um cover every offset of the 10.8 um strap pitch, so on this die a strap of each net always falls into a gap. Whether a strap of each net falls into a gap depends on the die, so sign-off's ``grid`` check, which fails on a net in more than one piece, must pass on every new outline. The M9 straps cross the band as everywhere else, and the macros hang on the straps above them through their own stacks.

Static IR drop is held to 3% of 0.63 V, 18.9 mV on each rail, at the SS corner. The current comes from the power of the sustained workload run. For each macro, sign-off counts the power that its Liberty view gives for the workload's activity and adds the 0.9 mW of the limits (``macro_mw``) on top. The eight macros then count 34.7 mW of the 56.5 mW, about 4.3 mW (6.9 mA at 0.63 V) each, and the drop is measured at that load. The analysis feeds each net over its 27 M9 straps along their whole length (81 pin shapes a net, as sign-off counts them: each strap is written as the full strap and one short shape at each die edge), because that is where the SoC grid lands on the block.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Rail
     - Static drop
     - Budget
     - Worst point
   * - VDD
     - 0.70% (4.38 mV)
     - 3% (18.9 mV)
     - at the SRAM of kernel pair 1, bank 0, in the west macro column, (25.4, 39.5) um
   * - VSS
     - 0.99% (6.25 mV)
     - 3% (18.9 mV)
     - at a leaf clock buffer in the channel, (49.4, 24.8) um

The figures come from the sign-off of run 23 (``runs/23-outline.rst``), with 56.5 mW on the workload at SS. The macro figures rest on the typical-only SRAM model, so the drop and the power are estimates. The drop is measured from the M9 pins of the block. In the SoC the drop of the SoC grid up to those pins adds to it, so the 3% is shared between the two levels by a fixed split:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share of each rail
     - Measured (run 23)
   * - Block, from its M9 pins to its cells
     - 1.5% (9.45 mV)
     - 0.70% VDD, 0.99% VSS
   * - SoC grid, up to the block's M9 pins
     - 1.5% (9.45 mV)
     - not measured here

Sign-off's ``ir`` check holds each rail to the locked 3%, and a goal in ``signoff/dpd.1228.toml`` holds ``ir_drop_pct``, the drop of the worse rail, to the block's 1.5% in the sign-off of the release, of its 2.1 layout and of the ECO rehearsal. The locked limits of the 1474.56 MHz grade and of the derivative hold the same goal.

The requirements assume 0.9 mW for each SRAM, read every cycle. Sign-off adds that figure to the power that each macro's Liberty view gives for the workload, which is the more cautious reading for the drop. With 0.9 mW a macro in place of the 4.3 mW counted, the block would take about 29.0 mW on the workload (56.5 − 34.7 + 8 x 0.9).

Timing budget
-------------

``dpd`` is the only level and contains no hardened sub-block, so the sign-off timing of its flat layout is already its flat timing and no timing crosses a hierarchy boundary.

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

Neither budget is tight for a register at the pin, and that is the point. The input registers sit at the west pins with no logic ahead of them, and the output registers sit at the east pins with no logic behind them. Each port has one buffer at its pin, which sign-off requires. The margin then covers the buffer, the setup, clock to output and wire of the register, and any offset of its clock from the mean arrival, at both corners. The minimum input and output delays are 0. Hold at the input registers also needs their clock close to the mean arrival. The integration notes give the measured slack at each group of ports.

Macros
~~~~~~

The macros have a typical view only, so they carry a 10% derate. Their clock to output of 218 ps becomes about 240 ps. The read stage then has 813.8 - 25 - 50 - 240 = about 500 ps for the bank multiplexer, the bypass force, the wire to the read-data registers and their setup. In run 14 the worst path out of the macros (``rd_out`` to the read-data registers) had 318.6 ps of setup slack at SS and the macro inputs 264.6 ps (``scripts/stage_slack.tcl``). With the macros clocked 62 to 70 ps ahead at SS in run 20, the read paths have 452.7 ps and the macro inputs 248.5 ps. Each macro input has 50 ps of setup and 50 ps of hold. All macro figures rest on the typical-only model and are estimates.

Hold
~~~~

Hold is checked at the FF corner with 8 ps of uncertainty. Between flops it is met by placement and a few buffers. At the macro inputs, the 50 ps hold and 8 ps uncertainty face a clock to output of only about 30 ps from the stage-11 registers at FF. Release 1.1 made up the difference with hold buffers on each input. Release 1.2 clocks the macros about 50 ps ahead of the registers instead, and stitches the scan chains again leaf by leaf after the tree, so that shift neighbours share a leaf (section Power and area). Timing repair then inserted 391 hold buffers (270 after the clock tree and 121 after global routing), against 2,204 in run 14: 216 serve 175 scan inputs and 175 serve 97 register data inputs, and none serves a macro input (``scripts/hold_buffers.tcl``). Sign-off times the scan paths in ``func`` as well, because the scan flop's input multiplexer is not disabled by case analysis.

Power and area
--------------

Release 1.2 takes power and area out of the layout of release 1.1 without changing what the block does or how it is integrated: the RTL, the outline, the pins, the latency and every target of release 1.1 stay. Its own targets are at most 58.5 mW on the workload at SS, at most 6,050 um² of standard cells and setup met with at least +10 ps at SS for later metal fixes, all three goals of ``signoff/dpd.1228.toml``, which the release, its 2.1 layout and the ECO rehearsal include, at most 1,100 hold buffers (``scripts/hold_buffers.tcl`` against ``DPD_HOLD_BUFFER_LIMIT``), hold met at FF, and at most 5.5% SLVT cells (``scripts/vt_share.tcl`` against ``DPD_SLVT_LIMIT``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's 60.69 mW for the layout of release 1.1 (run 14) are 34.70 mW in the macros, their Liberty power and 0.9 mW each from the limits, and 25.99 mW in the standard cells (``runs/17-power-breakdown.rst``). The target therefore asks the cells for 2.2 mW, 8.5% of their power. The registers take 11.39 mW and the clock tree 3.70 mW, nearly all of it on the clock edge, the logic 8.78 mW, the repair buffers 1.43 mW and the hold buffers 0.53 mW. Leakage at SS is only 0.35 mW in the cells. Of the 2,204 hold buffers, 1,405 sat on scan inputs and only 279 on macro inputs: a scan input needed one only where its chain neighbour hung on another leaf of the clock tree (1,178 of 2,318 such pairs), and never where both shared a leaf.

Levers
~~~~~~

Each lever was judged on the layout flow from the placement of run 14, at the clock tree or the global route, with power from an estimate that reads sign-off's activity of the workload pin by pin. On sign-off's parasitics of run 14 it gives sign-off's own figure, and on the flow's parasitics it reads 1.1% high, which foretold sign-off within 0.02 mW on two later layouts. ``runs/19-recovery.rst`` gives every trial.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Lever
     - Measured saving
     - Cost
     - Decision
   * - Chains stitched again leaf by leaf once the tree stands (``post_cts.tcl``)
     - 1,405 hold buffers on scan inputs down to 216
     - scan wires a little longer, no measurable power
     - taken
   * - Macro clocks 50 ps ahead of the registers at FF (``DPD_MACRO_CLOCK_EARLY``)
     - all 279 buffers on macro inputs
     - macro inputs' setup at SS from +264.6 to +248.5 ps, read paths' hold at FF from +180.4 to +139.3 ps; the read paths' setup at SS went from +318.6 to +452.7 ps (run 20)
     - taken
   * - Threshold recovery after the last repair, keeping 20 ps of setup at global route (``post_grt.tcl``)
     - 1.3 mW after the tree, 0.8 mW of it in the registers
     - setup slack above 20 ps given up; run after the tree instead, the repair at global routing took most of it back
     - taken
   * - Downsizing after the repair that follows the tree, keeping 30 ps
     - 24 um²
     - none measured
     - taken
   * - Leaves of up to 40 sinks within 40 um, tree buffers up to BUFx10
     - 0.42 mW and 26 um² on top of the placement below, 0.34 mW and 54 um² without it
     - skew 13 ps before routing (bound 30 ps), 46 ps of clock slew at SS
     - taken
   * - Power-priced placement, the router's own setting (``tools/place_power.tcl``)
     - 0.33 mW and 35 um² alone, 15% less clock wire
     - none measured
     - taken
   * - Delay cells for hold
     - at most about 12 um² on the 391 buffers left
     - the platform bars them with every fractional size, so each other family would have to be barred by name
     - left
   * - Spare flops off the tree
     - about 0.1 mW
     - an unclocked register at sign-off, and a later fix would have to hang the flop on a leaf in metal and time that leaf again
     - left
   * - Synthesis with a price on power
     - none: 34,319 cells and 1.2% more area, 25 ps short of the clock by synthesis's estimate
     -
     - left
   * - Drop the 768 registers whose D is tied to a constant
     - 313 um² with their tie cells, about 0.85 mW
     - the comparison with the RTL pairs registers by name, so dropped registers would leave the logic behind them to random runs; an RTL change needs the constant bits of each compressor derived first
     - left in release 1.2; taken in release 1.3 at the source, in the RTL (section Constant and unused bits)

Each chain keeps the flops and ports that the stitch after global placement gave it, and so its length of 394 to 396. Which two chains are the short and the long one follows the placement of the reset synchronizer, whose second stage joins the chain of its first: chains 6 and 7 in release 1.2, against 5 and 8 in release 1.1. From the scan input the chain goes to the nearest flop left, then through every other flop of that flop's leaf, nearest first, before it moves on, and the reset synchronizer keeps its second stage right behind its first. The macro clock buffer stands beside the nearest leaf buffer as before, but hangs on the net above that leaf whose arrival at the fast corner lands the macro clock closest to 50 ps before the registers' mean. 40 ps would meet the 50 ps hold and 8 ps uncertainty of a macro input against a clock to output of about 30 ps, with 10 ps of margin for the skew among the launching registers. In the layout of release 1.2 the registers' mean arrival at FF is 141.8 ps before routing, and the eight macro clocks are expected at 90.9 to 94.1 ps.

Threshold recovery moves every cell that is not in the clock tree, a spare or under ``dont_touch`` one flavour up (SLVT to LVT, LVT to RVT) while its setup slack at the slow corner is above a falling threshold, and takes a move back whenever a moved cell ends on a path below the margin or fills more than 0.7 of a slew or capacitance limit on a net that it drives. It changes no outline or pin, so the global routes stand. A moved cell can still slow a path that was below the margin through its input load, which cost the worst path up to 2.5 ps at global route. The margin of 20 ps left +20.5 ps at sign-off (run 20). A margin of 12 ps gave only 0.02 mW more.

Downsizing takes a cell one size down in the same flavour while its setup slack stays above 30 ps and its hold slack above ``HOLD_SLACK_MARGIN``, and keeps every net that it drives below 0.7 of its slew and capacitance limits (``DPD_RECOVERY_LOAD_SHARE``). The estimate after the tree reads slews low: in the first build of run 20 a net at 0.90 of its limit there ended at 1.01 at sign-off. The clock tree, the spares, the port and ``scan_en`` buffers and the hold buffers keep their size.

The area target is missed: 6,125 um² against 6,050 (run 20). Against run 14 the area fell by 181 um². The hold buffers gave 124 um² at the global route, downsizing 24 um², and the clock tree and the placement 61 um², while the repairs with the new chains took 27 um² back (trials A, G20, D1 and B1 of run 19). What remains is nearly all fixed by the netlist: 2,306 um² of scan flops, 3,411 um² of logic and 155 um² of spares. The 768 registers with a tied D are what stands between the layout and the target, and release 1.2 keeps them on purpose (last row of the table). Dropping them would also take 1.9 points off the 53.2% at which the fixed outline starts, outside the half point that the floorplan check allows around 53%. Synthesis without the rule that keeps every register gave 5,362 registers and 7,567 um² of cells and macros against 8,017 um², which would take the start down by about 3 points.

Release 1.3 takes those registers out of the RTL (second freeze, section RTL freeze) and derives a smaller outline from the smaller netlist, so the start stays at 53%. On that outline the routed layout of run 23 has 5,549 um² of cells, within the bound of 6,050 um², and takes 56.50 mW on the workload at SS (``runs/23-outline.rst``).

Size
----

The plan estimated the cell count of each unit at ``LANES`` = 4. The table sets the estimate beside the synthesis of the frozen RTL at ``LANES`` = 6 (``build/synth/modules.txt`` from ``make synth``).

.. list-table::
   :header-rows: 1
   :widths: 34 24 18 24

   * - Unit
     - Instances
     - Plan's estimate, ``LANES`` = 4
     - Synthesis, ``LANES`` = 6
   * - Magnitude
     - ``u_magnitude``
     - 4,000
     - 2,239
   * - Basis
     - ``u_basis``
     - 5,000
     - 4,666
   * - Static path
     - ``u_static``
     - 8,500
     - 7,448
   * - Lanes
     - ``gen_lane[*].u_lane``
     - 9,500 (four)
     - 13,068 (six of 2,178)
   * - Tables, configuration, alignment, output
     - ``u_tables`` (eight macros included), ``u_config``, ``u_select``, ``u_output``, ``u_reset_sync``, top level
     - 6,000
     - 3,948
   * - Total
     -
     - 33,000
     - 31,369

The frozen netlist has 5,358 registers and 7,587 um² of cells and macros by their Liberty areas. Its cells are 34.6% LVT, 56.8% RVT and 8.6% SLVT. The netlist of the first freeze had 33,644 cells, 6,320 registers and 8,017 um², and the difference is the registers that served no function (section RTL freeze). Of the 962 registers fewer, 958 are those that synthesis without its keep rule removed, and 4 are the three compressor bits that are zero only by the range of the inputs and one magnitude bit that follows from them, which synthesis could not see (section Constant and unused bits). Before that, the count had fallen from 34,218 when the basis unit stopped keeping its own copy of x(n) and took the registers of the top instead, which removed 372 flops with the same results.

The macros add 2,889 um². The floorplan above is derived from these figures.

The design measures about 31,400 cells with ``LANES`` = 6, and that is the corrected planned size. The locked limits keep the specification's estimate of 48,000 cells as the planned size, and sign-off allows 1.5 times it (72,000).

LANES
-----

``LANES`` is set within 2 to 6 to the value whose cell count is nearest the specification's estimate of 48,000 cells. The first synthesis gave 28,895 cells at ``LANES`` = 4 and 34,218 at 6 (``runs/01-first-synthesis.rst``). A lane cost 2,661 cells in that synthesis (2,178 in the lane itself at the second freeze), so even the largest accepted value stays below the estimate, and ``LANES`` was set to 6. The frozen design has about 31,400 cells. ASAP7 maps the multipliers to fewer cells than the plan assumed, and no logic was added to reach a size. The second freeze took 2,275 cells out, which leaves the choice unchanged. Throughput stays at one sample a cycle and the latency stays at 19 cycles for all values.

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
     - 44.16
     - 3
   * - 3
     - 2
     - 6
     - 3
     - 66.72
     - 4
   * - 4
     - 2
     - 6
     - 3
     - 66.72
     - 5
   * - 5
     - 3
     - 8
     - 4
     - 89.28
     - 6
   * - 6
     - 3
     - 8
     - 4
     - 89.28
     - 7

The column heights include the 0.96 um between macros of a column that stands on the south core edge. A column over the full core height spreads its macros further apart (section Macro columns). These change together with ``LANES``:

* the number of kernel pairs, ceil(``LANES``/2), and with it the macro count and the column height
* the placement of the columns and the outline
* the lane clock gates and the bit-sliced columns
* the width of the adder tree
* the length of the scan chains

The select packet keeps its format, and the fields of lanes that the block does not have are ignored.

RTL freeze
----------

The RTL is frozen at commit ``38e00cc``. As long as ``rtl/`` stays frozen, ``git log -1 --format=%h -- rtl/`` gives that commit, and any other answer means that the RTL has changed. This is the fourth freeze. It adds the table wrapper of the register-file derivative behind the define ``DPD_REGFILE`` (section Register-file derivative), for release 2.2 and the design review's findings DR-21, DR-24 and DR-25. Without the define the synthesized netlists of both grades are byte for byte those of release 2.0. The third freeze, at commit ``0368725``, held for releases 2.0 and 2.1. It added the deeper pipeline of the 1474.56 MHz grade behind ``DEEP_PIPELINE`` (commits ``e6de876`` and ``0368725``, section Speed grade 1474.56 MHz), which the limits of the new grade are the reason for. With the parameter at 0 the synthesized netlist is byte for byte that of the second freeze, and ``make equiv-release`` proves it equal to the RTL of release 1.3. The second freeze, at commit ``bf986dc``, held for release 1.3. The first, at commit ``f07e236``, held for releases 1.0 to 1.2. The record of run 19 then showed that 958 registers of that netlist served no function: 768 with a tied D, 91 constant behind them, 64 that no output observes and 35 equal to another register. That record is the reason for the change. The RTL now leaves those bits out (section Constant and unused bits, ``runs/22-register-cleanup.rst``). The function, the bit-exact results, the latency of 19, the throughput, the ports, the clocking, the scan architecture (16 chains, now of 334 to 335 flops) and reset did not change, and neither did the model, the bench or its cases. ``LANES`` stays at 6, which is still the value within 2 to 6 nearest the estimate of 48,000 cells.

The outline follows the netlist, so it was derived anew from the new synthesis (section Outline). The first outline of the first freeze was sized before the plan laid the die on whole sites and rows, so its ratio came out at 1.393. Before release 1.0 it was laid on the placement grid at exactly 1.400 (2,842 sites by 406 rows), which is the outline of releases 1.0 to 1.2. The die of the second freeze takes the place of that outline in the block's own goals, and the limits of release 1.3 hold its area (section Outline):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - First freeze
     - Releases 1.0 to 1.2
     - Second freeze (release 1.3)
   * - Die width
     - 152.851 um
     - 153.468 um
     - 149.310 um
   * - Die height
     - 109.753 um
     - 109.620 um
     - 106.650 um
   * - Die area
     - 16,775.9 um²
     - 16,823.2 um²
     - 15,923.9 um²
   * - Width to height
     - 1.393
     - 1.400
     - 1.400
   * - Sites by rows
     - 
     - 2,842 by 406
     - 2,765 by 395

A later change to ``rtl/`` needs a reason from a report, a review or a failing test. You must record that reason in the commit message and in the record of the run that follows the change in ``runs/``.

Speed grade 1474.56 MHz
-----------------------

The second grade runs ``dpd_clk`` at 1474.56 MHz, twelve times the NR base rate, so that a chain can take 1474.56 MSPS. It keeps the function, the bit-exact results, the ports, the modes, the scan and reset scheme, the outline, the pins and the keep-out of the 1228.8 MHz grade, so that its LEF is the same and either grade fills the same slot. Only the clock, the latency, the timing views and the power differ. Its sign-off configuration is ``signoff/dpd-1474.toml``, named ``dpd-1474``, with the locked limits of the grade.

Both grades are built from one RTL source. ``design-1474.json`` defines ``DPD_DEEP_PIPELINE``, which sets the package parameter ``DEEP_PIPELINE``, and every register that the deeper pipeline adds stands behind that parameter. With the parameter at 0 the synthesized netlist is byte for byte the netlist of release 1.3, the equivalence checker proves it equal to the RTL of release 1.3 (``make equiv-release``), and the layout rebuilds to the released DEF. The functional SDC takes the period from the grade's design file, so the two grades share one set of constraints, and the port budgets stay the same in time (330 ps west, 410 ps east).

Stage budget
~~~~~~~~~~~~

The budget of a stage at 678.1 ps takes the flop and the clock branches as the worst path of run 14 measured them, not the library's flop figure. The worst path of release 1.3 measures less (108.3 ps and 12.2 ps, section Stage budget), so the budget leans to the cautious side.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period at 1474.56 MHz
     - 678.1
   * - Setup uncertainty
     - -25
   * - Clock branches below the common point, as measured in run 14
     - -15.9
   * - Scan flop, clock to output plus setup, as measured in run 14
     - -128.8
   * - Logic and wire with their 5% late derate
     - 508.4
   * - Logic and wire before the derate
     - 484

Every stage of the 1228.8 MHz grade that is not a port register or the macro input stage had 24 to 107 ps too little at that budget, by its slack at 813.8 ps less the 135.7 ps that the shorter period takes. Two steps of the square root no longer fit a stage from about step 10 on (243 + 247 ps), and the first stage of each multiplier, which recodes, selects and compresses, was the tightest of the products.

A trial layout of the RTL of release 1.3 at 678.1 ps (run 26) met setup in the flow with only +8.3 ps, with 7.7% SLVT cells and 601 hold buffers, because repair filled the stages with faster and larger cells. These shortfalls are therefore not logic delays. They are the slack that threshold recovery and downsizing took up at 813.8 ps, which the flow spends on power wherever a stage has time. The deeper pipeline of run 28 needs 4.3% SLVT cells and 481 hold buffers, and its sign-off slack is +11.7 ps.

Pipeline
~~~~~~~~

The grade spends four of the seven cycles that the specification allows beyond 19. The square root takes three of them and the adder tree one, and the latency is 23 cycles. The plan keeps 24 as its own ceiling for this grade, so that one cycle is left for a timing fix, as the 1228.8 MHz grade keeps 22. The other changes move logic between existing stages. The table gives each stage of the 1474.56 MHz grade and its worst setup slack at SS on the layout of run 28, from ``scripts/stage_slack.tcl`` with the parasitics that sign-off extracted.

.. list-table::
   :header-rows: 1
   :widths: 9 14 59 18

   * - Stage
     - Unit
     - Work
     - Worst setup slack at SS (ps)
   * - 0
     - input
     - port registers, slot flags, commit header decode, swap, bank tag and bypass bit of each slot
     - +72.0
   * - 1 to 3
     - magnitude
     - I^2 + Q^2 as in the 1228.8 MHz grade: 17 Booth rows compressed to four, then to two, final add
     - +11.7 (stage 3)
   * - 4 to 7
     - magnitude
     - square root steps 1 to 3, then two steps a stage up to step 9
     - +31.6
   * - 8 to 13
     - magnitude
     - one square-root step a stage, steps 10 to 14, then the compare of step 15, the clip and the index and fraction registers at stage 13
     - +29.3
   * - 10 to 15
     - basis
     - I + Q and I - Q at 10, x(n)^2 compressed to five rows at 11 and added at 12, the product with conj(x(n-1)) compressed to six rows at 13 and added at 14, saturation and the delay line at 15
     - +18.7
   * - 13 to 14
     - configuration
     - table packet decode of the stage-13 slot, registered with the read address at stage 14
     - +80.4
   * - 14 to 16
     - static
     - frac·x compressed at 14, added at 15 and held at 16
     - +27.4
   * - 14 to 15
     - lanes
     - selects and lane-active bits of the stage-14 slot, registered beside the lanes at 15
     - +59.0
   * - 15
     - tables
     - read of the slot's bank, write of the shadow bank
     - +115.1 at the macro inputs
   * - 16
     - tables, lanes
     - bank multiplexer and bypass force into the read-data registers, each lane's select multiplexer into its term register
     - +69.4
   * - 17 to 19
     - static, lanes
     - complex products: recode, select and compress to six rows at 17, to two at 18, final add at 19
     - +15.8 (stage 19)
   * - 20 to 22
     - output
     - adder tree: terms compressed to four rows at 20, to two at 21, added at 22
     - +28.1
   * - 23
     - output
     - saturation and output register
     - +75.0

The square root runs steps 1 to 3 in stage 4 and two steps a stage in stages 5 to 7. Stage 7 holds steps 8 and 9, whose compares are 10 and 11 bits wide, about 476 ps by the step delays above against the 484 ps of the budget, and it met with +35.8 ps in run 28. From step 10 on it takes one step a stage, and stage 13 holds only the compare that gives the last bit, the clip and the index and fraction registers. The tables, the selects, the static path, the lanes and the output all follow three stages later than in the 1228.8 MHz grade, and the basis unit starts three stages later too, so its terms are ready at stage 15, the stage of the macro read.

The lane selects are read from the slot at stage 14, one stage before the lanes load their terms, and registered beside the lanes with the lane-active bits. The select multiplexer and each lane's clock gate then start from a local register, and the basis fan-out has the stage to itself. The select packet writes and the copy at a swap move to stage 14 with the read, so every write still takes effect in stream order with the samples.

Each multiplier keeps three stages. Its first compressor stops at six rows instead of four, which takes one 3:2 level out of the lanes' first stage and one out of the static multipliers', and the second stage compresses the six rows to two. A fourth stage would have added a register of three to six rows to each of the eight multipliers, about 1,000 registers more than these, most of the register budget. The adder tree takes a stage of its own for the compression to four rows, ahead of the compression to two and the add. The basis unit keeps its six stages and splits the compressors of both of its products at five and six rows. That moves 3:2 levels from the stages that recode and select into the stages that also add: the add of x(n)^2 follows three levels (5 to 2) instead of two, and the add of the cubic term three (6 to 2) instead of two.

After the layout the two tightest stages are final adds that the grade leaves as in release 1.3: the sum of squares at stage 3 (+11.7 ps) and a lane product at stage 19 (+15.8 ps). The extra stages of the plan relieved the compressors ahead of them, which stage 18 (+120.5 ps) and stage 21 (+162.3 ps) show to have room left. Both adds meet the +10 ps that a layout must keep for late metal fixes. Where a later change needs more, the low half of each add can move into the stage before it, which holds two rows with room to spare, without a cycle of latency.

The sum of squares keeps the split of the 1228.8 MHz grade. Splitting it at six or eight rows passed sign bits of the Booth digits straight through the first compressor, and the register check then found flops equal to a bit of the stage-1 sample register and one constant flop. With the release's split its proved constant bit holds in both grades.

The interface specification gives the latency of each grade and the edge before a reset up to which a table write is kept (*k* - 13 in this grade, because the macros are written at stage 15). The reference model takes both from the grade, and ``model/gen_cases.py --grade 1474.56`` writes the grade's cases into ``tests/cases/1474``, which the grade's design file names. The testbench is the same.

Registers and power
~~~~~~~~~~~~~~~~~~~

The power bound of 74 mW assumes about 1,500 more registers than release 1.3. The deeper pipeline adds 1,122, from 5,358 to 6,480, all of them passing the register check.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Registers added
     - Where
   * - lanes
     - 384
     - six rows in each lane's first product stage
   * - output
     - 247
     - the stage of four rows in the adder tree
   * - static
     - 158
     - six rows in both static multipliers
   * - top
     - 109
     - x(n) and the slot flags carried three stages further
   * - basis
     - 104
     - five and six rows in the first stages of its products
   * - magnitude
     - 96
     - the three added square-root stages
   * - select
     - 24
     - selects and lane-active bits registered beside the lanes
   * - total
     - 1,122
     -

Sign-off measures 71.17 mW on the workload at SS for the layout of run 28, of which the eight SRAMs take about 41 mW at 1.08 mW each plus their Liberty power. The clock gate on each idle SRAM, which the architecture allows as a saving, is not needed and is not built.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the outline of 2,765 sites by 395 rows. Its netlist starts at 55.8% of the core at the floorplan, against 52.7% for the 1228.8 MHz grade, and ``scripts/utilization.tcl`` holds it to the grade's own bound of 57% (``DPD_START_BOUND_1474`` in ``flow/config.mk``). The flow of runs 27 and 28 ran from the floorplan to the routed layout in one call, so the east zone of the new netlist was judged afterwards, on the placed database that the flow saves (``3_place``) and on the density picture of the routed layout, not before routing as the plan had meant to. ``scripts/zone_density.tcl`` gives the cells of each zone against its rows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Placed layout
     - West zone
     - Channel
     - East zone
   * - 1228.8 MHz grade (release 1.3)
     - 45.6%
     - 55.4%
     - 51.9%
   * - 1474.56 MHz grade (run 28)
     - 45.5%
     - 61.5%
     - 57.3%

The east zone takes the added registers at 57.3%, below the 59 to 60% of the trial placements that first set the outline. Global routing ended with 3 tracks of overflow on 3 gcell edges (1 in release 1.3), which detailed routing cleared. The layout picture of the grade shows the same zones filled more densely. ``scripts/lef_compare.py`` compares the grade's LEF with the 1228.8 MHz grade's outline, pins and obstructions and fails on any difference.

Verification
------------

The reference model is bit-exact and written from the interface specification. The self-checking testbench compares the RTL and the netlists with the model, and its runs are listed in the design review. The sustained workload run prints ``FIGURE samples_per_cycle R`` over a stream with a sample in each cycle. Each run that carries samples prints ``FIGURE latency_cycles N``, counted from the edge that loads a sample into the input register to the edge that loads its result into the output register. The locked limits hold both as goals, and a missing line fails. The sign-off settings of each grade also hold the latency at the interface specification's figure, 19 cycles at 1228.8 MHz and in the derivative and 23 at 1474.56 MHz.

The project's scripts check the targets that sign-off does not measure. The table gives their results on the layout of run 23, the first layout of the second freeze, beside the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on run 23
   * - Sign-off
     - SIGNOFF FAIL in run 23 on the record and on the die-area bound of the old limits. On the same layout with the restated limits and the renewed record, SIGNOFF PASS with 28 checks passed and ``--release`` PASS with 29 (run 24). Latency 19 cycles, 1 sample a cycle
   * - SLVT share (``scripts/vt_share.tcl``)
     - 3.4% of 34,586 cells, limit 5.5% (the specification's 35%, tightened from release 1.2 on)
   * - Utilization (``scripts/utilization.tcl``)
     - 52.7% at the floorplan for the starting 53%, 54.5% placed, 54.8% routed
   * - Clock report (``scripts/clock_report.tcl``)
     - tree reaches 5,428 sinks, register skew 22.7 ps at SS and 13.3 ps at FF
   * - Slice check (``scripts/slice_check.tcl``)
     - 681 registers within 2 um of their slots and in bit order
   * - Spare check (``scripts/spare_check.tcl``)
     - 62 clusters of the full mix, 2.58% of 33,594 logic cells, none in the keep-out or on a macro, every register within 14.83 um of a cluster
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 379, limit 1,100
   * - Register check (``scripts/register_check.py``)
     - 5,358 registers, none constant, unobserved or equal to another
   * - Floorplan and scan check (``scripts/check_floorplan.tcl``)
     - 24 of 24 items on the placed and the routed layout
   * - Scan shift simulation (``scripts/scan_shift.py``)
     - 16 chains of 334 to 335 flops flush as traced
   * - Four-state reset simulation (``scripts/reset_check.py``)
     - outputs known and zero from the second edge of reset on the RTL and both netlists
   * - Per-stage slack (``scripts/stage_slack.tcl``)
     - every register in one of stages 0 to 19, the 62 spare flops counted apart, worst setup slack +28.9 ps at SS in stage 16
   * - Proofs of the surviving mutants and of the constant bits (``make formal``)
     - every task as expected on the RTL of the second freeze, see below

The same checks on the layout of the 1474.56 MHz grade (run 28) give:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on run 28
   * - Sign-off
     - SIGNOFF PASS with 28 checks passed and the record written (``--record``), latency 23 cycles, 1 sample a cycle, setup +11.65 ps at SS, hold +10.07 ps at FF, 71.17 mW, drop 0.83% (VDD) and 1.03% (VSS)
   * - SLVT share (``scripts/vt_share.tcl``)
     - 4.3% of 36,969 cells, limit 35%
   * - Utilization (``scripts/utilization.tcl``)
     - 55.8% at the floorplan against the grade's bound of 57%, 57.8% placed, 58.3% routed
   * - Clock report (``scripts/clock_report.tcl``)
     - tree reaches 6,550 sinks, register skew 22.9 ps at SS and 15.1 ps at FF
   * - Slice check (``scripts/slice_check.tcl``)
     - 681 registers within 2 um of their slots and in bit order
   * - Spare check (``scripts/spare_check.tcl``)
     - 62 clusters, 2.41% of 35,977 logic cells, none in the keep-out or on a macro, every register within 14.82 um of a cluster
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 481, limit 1,100
   * - Register check (``scripts/register_check.py``)
     - 6,480 registers, none constant, unobserved or equal to another
   * - Floorplan and scan check (``scripts/check_floorplan.tcl``)
     - 24 of 24 items on the routed layout
   * - Scan shift simulation (``scripts/scan_shift.py``)
     - 16 chains of 404 to 406 flops flush as traced
   * - Four-state reset simulation (``scripts/reset_check.py``)
     - outputs known and zero from the second edge of reset on the RTL and both netlists
   * - Per-stage slack (``scripts/stage_slack.tcl``)
     - every register in one of stages 0 to 23, worst setup slack +11.7 ps at SS in stage 3
   * - Abstract against the 1228.8 MHz grade's (``scripts/lef_compare.py``)
     - 105 pins with 265 shapes, 27 obstruction shapes and the size 149.31 x 106.65 um, the same as the 1228.8 MHz grade's (the files are byte for byte equal)
   * - Proofs of the surviving mutants and of the constant bits (``make formal``)
     - every task as expected at both settings of ``DEEP_PIPELINE``, see below

``make formal`` runs each proof at both settings of ``DEEP_PIPELINE``. The premises of the proofs on the top take their stage numbers from the top's own parameters (``INDEX_STAGE``, ``MACRO_STAGE``), so at the 1474.56 MHz setting they read a header at stage 13 and a sample at stage 15. The proofs of ``dpd_config`` and ``dpd_tables``, whose RTL does not read the parameter, run once for both grades. The grade's mutation run leaves the two survivors of the tables and the decoder that the proofs below cover, and one more in the decoder: the enable of its clock gate with the configuration flag stuck at 1 (``rtl/dpd_config.sv`` line 70), which opens the gate on every valid slot. The hold registers load only on a header or a first data word, so nothing changes. ``make formal`` proves the decoder and that mutant equal at every write, with a cover that the mutant's gate does clock the hold registers where the original's does not, and a run that must fail with the gate held closed.

Sign-off's mutation check leaves one mutant alive in the tables. It keeps the bank-0 read enables (``ce_r[0]``) through a reset instead of clearing them, so the bank-0 macros can be read while the block is in reset. ``make formal`` proves that this mutant changes nothing at the outputs, in three steps. First, a miter of ``dpd_tables`` against a copy with that one line changed shows by k-induction, from any common start state and with a reset in any cycle, that every macro gets the same write enable in every cycle and the same address and data whenever it writes, that the mutant makes every read of the original at the same address, and that the static and kernel words are equal in the first cycle and in every cycle that follows a sample at stage 12. Second, that result assumes two facts about the top, which a proof on ``dpd`` with the datapath units as black boxes shows: a sample at stage 12 was a sample of the same bank at stage 10 two cycles before, with no reset since, and no table write falls in a sample's slot. Third, an information-flow proof on ``dpd`` cuts the tables, the magnitude unit and the basis unit, drives their outputs freely in every cycle, and marks the table words as possibly different in every cycle except those in which the first proof shows them equal. From a state with no marks, k-induction then shows that no mark ever reaches ``out_valid``, ``out_i`` or ``out_q``, and that none reaches an input of the tables, the magnitude unit or the basis unit. So the tables of the original and of the mutant always see the same inputs, as the first two proofs require, and the outputs depend on the table words only where they are proved equal. This proof takes about 15 seconds. What remains argued, not proved, is that the mark logic is conservative (a mark passes every cell that could pass on a change, and every bit of an adder), and the chaining of the three proofs over the cycles of one run. All three proofs are made at the RTL's default of six lanes. A direct miter of two whole tops did not close in ten minutes, nor did a two-copy miter of the datapath from stage 13 in eight, because the solver had to show the copied multipliers equal. At each setting five runs must fail and do: bank 0's write enables held through a reset in place of its read enables, the table miter without the top's premise, the top without the reset of its sample flags, the output proof with the words taken as equal one stage early, and the output proof on an output stage that no longer clears the slots that hold no sample.

Sign-off's mutation check also leaves one mutant alive in the configuration decoder (``rtl/dpd_config.sv`` line 58), where a kernel header that names a missing pair opens an empty packet. ``make formal`` proves the decoder and that mutant equal at every write by k-induction, under the premise that a header reaching stage 10 is a valid configuration word, and proves that premise on the top. Both proofs fail on a mutation that does change behaviour.
