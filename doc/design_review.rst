Albula-DPD design review
========================

Before any design work, the plan was reviewed against the requirements alone. The review worked concrete cases through it, one kind of failure at a time (ordinary operation, limits and mode changes, budgets), and kept only the faults that a case could show. The plan was fixed for every finding. A second review found R2-1 and R2-2, and the plan and the specification were fixed for both as well.

The runs named in the last column are cases of the testbench (``tb/dpd_tb.sv``, with its inputs in ``tests/cases/``), listed as bench runs in ``design.json``. Sign-off repeats every case on the synthesized and the routed netlist, from three random starts and from all ones, which gives the gate-level runs that some rows name.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1 Bypass cleared globally
     - The first tables are committed under a full stream. When the frame-marked sample clears one global bypass flag, the ten older samples in stages 1 to 10 read the never-written bank 0 static word, which is X in simulation and anything in silicon.
     - high
     - Each slot carries a bypass bit from stage 0, and the bypass force at stage 13 uses the bit of the slot in it.
     - ``first_commit``, RTL and gate level
   * - DR-2 Delay-line history undefined
     - After reset, lane 0 selects x(n-1) and lane 1 the product, and the first sample uses taps that were never loaded, so simulators disagree with the model. A line that shifted on every slot would also make a commit word (``0x4000_0000``) the x(n-1) of the next sample.
     - high
     - The taps reset to zero and the line shifts on samples only. Both rules are in the specification and the model.
     - ``history``, ``gaps``
   * - DR-3 Lane gate misses the entering slot
     - Lane 0 is on, and sample S1 is followed by a four-word packet and then S2. When S2 reaches the stage before the term register, no slot in the lane is active, the gate blocks the edge, and S2 is multiplied with the term of S1.
     - high
     - The gate enable covers all slots that the next edge loads into the lane, including the entering one, with the selects of the bank of that slot.
     - ``gaps``, RTL and gate level with the kit's ICG model
   * - DR-4 Decoder cannot resynchronize
     - A reset in the middle of a kernel packet leaves its second data word, ``0x4000_0000`` (a gain of 0.5), to be read as opcode 4, which arms a swap onto a half-written bank. A static gain of 1.0 reads the same way.
     - high
     - ``in_frame`` marks a header on a configuration word. A header aborts any open packet, and data words with no open packet are dropped. The specification states when the first word after reset is accepted.
     - ``reset``, ``packets``
   * - DR-5 Macro band too wide
     - One 28 um slot for each table along x, plus a 45 um west zone and the 20 um keep-out, needs a core of at least 157 um at ``LANES`` = 4 and 188 um at 6. At 53% the core is only 137 to 150 um wide.
     - high
     - Two facing macro columns share one channel. The band is about 52 um wide for any ``LANES``, and the 53% bound sets the outline.
     - ``scripts/check_floorplan.tcl``, and the outline fixed at RTL freeze (plan, section RTL freeze)
   * - DR-6 Rows under the keep-out
     - Placement and routing blockages leave the rows in place, and the grid draws followpins across the keep-out while each M9 strap drops a via stack through M3 to M7 there.
     - high
     - The rows under the keep-out are cut before the tap cells and the grid are made.
     - ``scripts/check_floorplan.tcl``
   * - DR-7 No transport for table writes
     - With 128 static writes back to back, the decoder registers at the west edge are overwritten by later packets before each write reaches the macros eleven cycles later, so entries get the address and data of another entry.
     - medium
     - Configuration words ride their slot in the x(n) registers and are decoded beside the macros, with clock-gated hold registers there.
     - ``tables``
   * - DR-8 Truncated frac·x
     - With gain 1.0, slope 0.02 and x = 4153, the truncated form gives 4171 where G(m)·x gives 4172. About 1% of inputs differ.
     - medium
     - frac·x is kept at 24 bits into 16 by 24 slope multipliers, and the result is rounded once at the output.
     - ``model/check_interpolation.py``, ``random``
   * - DR-9 Packet across the frame mark
     - With a swap armed, a static header enters, then the frame-marked sample, then the two data words. The plan allowed the entry to go to either bank.
     - medium
     - A packet goes to the shadow bank of its last word's slot, as written in the specification and the model.
     - ``packets``
   * - DR-10 Square root in six stages
     - An iteration takes about 233 ps at 9 bits and 260 ps at 17 bits at SS in LVT, so the best split of 15 iterations over six stages has two stages of 699 ps.
     - medium
     - The square root takes seven stages, with its three narrowest steps in the first, and the latency becomes 19 cycles.
     - ``runs/01-first-synthesis.rst``, and the setup check at SS in the sign-off of the frozen design (``runs/signoff.csv``)
   * - DR-11 Stage budget too optimistic
     - An LVT scan flop costs 118 ps and the derate about 50 ps, which leaves 620 ps and not the 650 ps assumed. The one-stage I^2 + Q^2 tree takes 648 ps.
     - medium
     - Flops are LVT, each stage is held to 620 ps, and the sum of squares takes three stages.
     - the setup check at SS in the sign-off of the frozen design (``runs/signoff.csv``), set against the budget in the plan (section Stage budget)
   * - DR-12 Pin channels too narrow
     - A 28 um slot leaves 11.3 um between macros, and 7.3 um of rows after the halos, against the 14 um minimum.
     - medium
     - The facing columns share one channel of at least 14 um of rows.
     - ``scripts/check_floorplan.tcl``
   * - R2-1 Strips too thin at 5 or 6 lanes
     - Eight macros make columns 86.4 um high. Centred in a core about 106 um high, they leave about 10 um above and below, under the 14 um minimum.
     - medium
     - At 5 or 6 lanes the floorplan script places both columns against the south core edge, which leaves one strip to the north. The floorplan check holds the strip widths.
     - the floorplan of the frozen design, with both columns flush with the south edge and 16.16 um of rows measured in the north strip, and ``scripts/check_floorplan.tcl``
   * - R2-2 Table-only update turns the lanes off
     - After an update that set the selects, a second update that wrote only tables swapped to the other bank, whose selects still held zero. All lanes went off with no sign at the ports.
     - high
     - When the first sample of a new bank passes the select stage, the selects of its bank are copied into the other bank. The specification states this in its section on banks, the swap and bypass.
     - ``selects_kept``
