Albula-DPD design review
========================

Before any design work, the plan was reviewed against the requirements alone. The review worked concrete cases through it, one kind of failure at a time (ordinary operation, limits and mode changes, budgets), and kept only the faults that a case could show. The plan was fixed for every finding. A second review found R2-1 and R2-2, and the plan and the specification were fixed for both as well. A third review took the sections that the second RTL freeze changed (constant and unused bits, the outline and floorplan, the spare cells, the power grid, the size, ``LANES`` and the freeze), with the requirements alone, and found R3-1 to R3-23. The plan was fixed for each, or the row gives the reason for none. The architecture's review of the 1474.56 MHz grade found DR-13 to DR-16 before the grade was planned. A fourth review took the plan's section on that grade, with the requirements alone and the grade's locked targets, and found R4-1 to R4-8. The architecture's review of release 2.1 found DR-17 to DR-20 (section Release 2.1). DR-21 to DR-25 concern the register-file derivative of release 2.2 (section Release 2.2).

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
   * - R3-1 Merged registers miscounted
     - The plan said three registers were merged but listed four, and used AI without defining it.
     - low
     - Four merges of 35 bits in all, each with its bit count, and AI defined.
     - ``scripts/register_check.py`` on the netlist of release 1.2 (35 equal registers) and on that of the freeze (none), run 22
   * - R3-2 Keep-out area in the core
     - The keep-out was counted as 400 um² of the core, but only 359 um² of it lies inside the core, and the direction of the row setback was not given.
     - low
     - The plan gives the 359 um², the rows cut two row heights to the south and west (about 380 um²) and the 54.1% of the remaining core.
     - ``macros: 73 rows cut under the keep-out`` in the floorplan log, run 23
   * - R3-3 Which utilization the check holds
     - A netlist that sizes the core at exactly 53.0% with 0.5 points of taps would stand at 53.5%, the edge of the check, if the check counted taps.
     - low
     - The plan states that the check counts cells and macros over the whole core, taps, fillers and keep-out left out, and that the smallest k keeps the start between 53% and the next smaller die's figure.
     - ``scripts/utilization.tcl``, 52.7% at the floorplan of run 23
   * - R3-4 Sizing history not reproducible
     - The sentence on sizing release 1.2 from Liberty areas could not be reproduced from the figures given.
     - note
     - Sentence dropped. The core is sized from the LEF outlines.
     - the sizing of run 23 (8,115 um², k = 395)
   * - R3-5 Free width and west share
     - The free-width formula used 18.108 um where the columns stand 18.128 um apart, and trials at k = 391 and 392, where the share has no effect, were cited for the share.
     - low
     - The plan says that the script works out the free width before the snap, that the share acts only from k = 400, and what the trials do show.
     - ``flow/scripts/plan.tcl``; floorplan log of run 23 (east column at 51.936 um)
   * - R3-6 East pitch threshold
     - A pitch of 2.64 um needs a span of 84.48 um, which k = 402 (84.46 um) does not have.
     - low
     - Threshold corrected to k = 403.
     - arithmetic in the plan, section Pins
   * - R3-7 Track of the clock pin
     - ``dpd_clk`` at 53.340 um is not on a 48 nm grid from the origin, and the plan did not give the track offset.
     - low
     - The plan gives the M4 and M5 tracks (0.012 + n x 0.048 um) and places the clock on the track nearest mid-height.
     - pin positions in the routed DEF of run 23
   * - R3-8 Pin order and south spacing
     - The order of the west and south pins could not be derived, and 34 pins cannot sit at one pitch of 2.756 um over two stretches.
     - low
     - The plan gives every edge's order and range, the 5 and 29 pins of the two south stretches and their spacing of 2.736 to 2.784 um, each on a track.
     - pin positions in the routed DEF of run 23; ``scripts/check_floorplan.tcl`` (pins item)
   * - R3-9 Spare grid column 5
     - Column 5 of the spare grid lies on the east macro column, not in its halo.
     - low
     - Text corrected. The count of 62 clusters is unchanged.
     - ``scripts/spare_check.tcl``, 62 clusters, run 23
   * - R3-10 Spare count against the rehearsal
     - The rehearsal of the output fix took 38 spares from 11 clusters, more than the 30 gates in four clusters that the count assumes.
     - low
     - The plan gives the rehearsal's figures and their cause, the search from the nearest existing nets.
     - ``make eco`` on the layout of run 23 (``runs/23-outline.rst``)
   * - R3-11 Denominator of the spare share
     - 2.58% could be read as 868 spares over the 33,644 cells of the first freeze.
     - note
     - The plan names the 33,594 logic cells of the routed layout of run 23.
     - ``scripts/spare_check.tcl``, run 23
   * - R3-12 Clock power of the spare flops
     - 62 clock pins of 0.6 fF draw 0.018 mW, not the 0.1 mW given.
     - low
     - The plan gives the spare flops' clock power from sign-off's power run on the layout of run 23.
     - sign-off ``power``, ``build/signoff/full/power/instances.tsv``
   * - R3-13 New registers and ``make eco``
     - One section said that ``make eco`` works out a fix with a new register, another that such a change stops it, and a third that it is wired by hand.
     - low
     - The plan states that a change needing a new register is outside ``make eco`` until the scripts place a spare flop, and that such a flop would be in no scan chain.
     - ``scripts/eco_logic.py`` stops on a new register; listed open in the README
   * - R3-14 ``make signoff`` without the ECO
     - The requirements have ``make signoff`` rebuild every level with its ECOs, but it did not run ``make eco``.
     - high
     - ``make signoff`` now runs ``make eco`` after the release's checks. The ECO's configuration includes the locked limits and the block's goals.
     - ``Makefile`` target ``signoff``; ``make eco`` on the layout of run 23
   * - R3-15 M8 straps over the keep-out
     - The plan said that M8 is drawn over the rows of each zone, and the keep-out has no rows, so no M8 strap would cross it.
     - high
     - The layout already runs the east zone's M8 straps over the keep-out to the core edge, and the plan now says so. The zones are joined by straps in the gaps between macros, which cover every strap offset on this die.
     - routed DEF of run 23 (M8 from 70.7 to 146.7 um at y = 89.2 to 105.4 um); sign-off ``grid``, run 23
   * - R3-16 M9 pin shapes
     - 81 pin shapes did not match 27 straps a net.
     - low
     - The plan says that each strap is written as three shapes, the strap and one at each die edge.
     - PINS section of the routed DEF of run 23 (81 M9 shapes a net)
   * - R3-17 IR budget not shared
     - The block was held to the whole 3% and the SoC given what was left, where the requirements share the limit between the levels.
     - high
     - A fixed split of 1.5% a rail for the block and 1.5% for the SoC grid, in the plan. The block meets its share. No own check holds the 1.5%.
     - sign-off ``ir``, run 23 (0.70% and 0.99%)
   * - R3-18 SRAM power assumption
     - Each macro is counted at about 4.3 mW, not at the 0.9 mW that the requirements assume.
     - low
     - None in the count, which is sign-off's: it adds the 0.9 mW to each macro's Liberty power, the more cautious reading. The plan gives the figure at 0.9 mW a macro (about 29.0 mW).
     - sign-off ``power``, run 23
   * - R3-19 Four registers unaccounted
     - 6,320 − 5,358 = 962 registers, where 958 were accounted for.
     - low
     - The plan names the other 4: three bits zero by the range of the inputs and one that follows from them.
     - ``tests/formal/constant_bits.ys`` (``make formal``); ``runs/22-register-cleanup.rst``
   * - R3-20 Cost of a lane
     - The cited synthesis gives 2,661 cells a lane, not about 2,300.
     - low
     - Figures corrected (2,661 in the first synthesis, 2,178 at the second freeze).
     - ``runs/01-first-synthesis.rst``; ``build/synth/modules.txt``
   * - R3-21 Outline of the first freeze
     - The outline changed between the first freeze and release 1.0 under the same RTL, at a ratio of 1.393, with no reason given.
     - low
     - The plan gives the reason (laid on whole sites and rows at 1.400) and that the new die takes the place of that outline.
     - ``signoff/dpd.block.toml`` die goals, sign-off ``goals``, run 23
   * - R3-22 Naming the freeze
     - The freeze was named by a command whose answer changes with the next RTL commit, and the chain length changed while scan was said not to.
     - note
     - The plan names the commit and says what a different answer of the command means. The repository keeps no tags. The chain length is given.
     - ``scripts/check_floorplan.tcl`` and ``scripts/scan_shift.py`` (chains of 334 to 335), run 23
   * - R3-23 Thin rows and flush columns
     - The tap rule for thin rows had no case left to apply to, and the columns stand 0.024 and 0.066 um inside the core edges, not flush.
     - note
     - The plan says that no rows under 14 um are left and that the columns take the first and last points of the 48 nm grid inside the core.
     - ``scripts/check_floorplan.tcl`` item ``macro_ends``
   * - DR-13 Power bound below the deeper pipeline's need
     - The released 56.50 mW scaled to 1474.56 MHz is 67.5 mW, and the registers that the extra stages need (at least about 1,050 at 2.67 uW) and the lost threshold recovery bring it to about 72 mW, above the 70.2 mW first set from the energy per sample.
     - medium
     - The bound is set from the scaled figures plus a budget of about 1,500 registers, 74 mW. The plan counts the registers that the grade adds (1,122) against that budget and names the SRAM clock gate as a saving, which it did not need.
     - ``power_mw`` goal of ``signoff/dpd-1474.toml`` (71.17 mW), run 28; register count in the plan
   * - DR-14 Fixed outline against 53% starting utilization
     - 1,050 more scan flops start the fixed floorplan at about 55%, over the utilization check's bound of 53.5%.
     - medium
     - The grade keeps the outline, its start is reported by grade, and ``scripts/utilization.tcl`` holds it to the grade's own bound (``DPD_START_BOUND_1474``, 57%). The east zone is judged on the placed database that the flow saves (in runs 27 and 28 only after the flow had routed, since it ran in one call).
     - ``scripts/utilization.tcl`` (55.8%), ``scripts/zone_density.tcl`` (east zone 57.3% placed), run 28
   * - DR-15 Die limits that allow another outline
     - A die of 2,772 sites by 396 rows (149.688 x 106.920 um) passed the first die-area and aspect goals, and moves the keep-out and the east pins.
     - medium
     - The grade's limits bound the die's width and height to the released outline within 1 nm, and ``scripts/lef_compare.py`` holds the grade's LEF (outline, pins, obstructions) to the 1228.8 MHz grade's. It fails on a moved pin.
     - ``die_width_um`` and ``die_height_um`` goals, ``make GRADE=1474 lef-compare``, run 28
   * - DR-16 Stage budget at the new period
     - The library's flop figure of 118 ps gives 490 ps for logic and wire, but the worst path of a released layout (run 14) measures 128.8 ps for the flop and 15.9 ps for the clock branch, which leaves about 485 ps, and a square-root stage of two steps (243 + 247 ps) then fails.
     - medium
     - The plan takes 484 ps and one square-root step a stage from step 10 on.
     - ``scripts/stage_slack.tcl`` on the grade's layout, run 28 (stages 8 to 13 at +29.3 ps or more)
   * - R4-1 The added stages relieve the compressors, not the tightest adds
     - The stage budget was derived from released slacks that threshold recovery had taken up, and the final adds of the sum of squares (stage 3) and of the lane products (stage 19), which the grade leaves as released, are the two tightest stages of run 28 (+11.7 and +15.8 ps).
     - medium
     - The plan says that the shortfalls were recovered slack rather than logic delay, gives the SLVT share and hold buffers of runs 26 and 28, names the two tight adds, and gives the fix that a later change can take without a cycle of latency (the low half of each add into the stage before it). Both meet the +10 ps kept for late metal fixes.
     - ``setup_slack_ns`` goal of ``signoff/dpd-1474.toml`` (at least +10 ps), ``scripts/stage_slack.tcl``, run 28
   * - R4-2 Mutant proofs not carried to the new grade
     - ``make formal`` ran at the default of the parameter, and its premises name stages 10 and 12, which are a square-root stage and the I + Q stage in the new grade.
     - medium
     - ``make formal`` runs every proof at both settings of ``DEEP_PIPELINE`` and takes the stage numbers of the premises from the top's parameters. The grade's one new survivor, the decoder's clock-gate enable, gets a proof of its own.
     - ``make formal`` (in CI), every task as expected at both settings
   * - R4-3 Own checks of the grade not given
     - The plan gave no SLVT share, hold buffers, spare, slice, reset or scan figures of the grade, and said the scan scheme is kept while the chains hold 404 to 406 flops, not 334 to 335.
     - low
     - The Verification section gives the results of both grades. The cell-area goal of 6,050 um² belongs to the 1228.8 MHz grade alone, and the grade's 6,076 um² is reported without a bound.
     - every own check in ``make signoff`` for both grades, run 28
   * - R4-4 Power derivation
     - 56.50 mW times 1.2 is 67.80 mW, not 67.5 mW, and the registers of run 14 cost 2.84 uW each at the new clock, so the bound rebuilds to 73.66 mW, not 73.1 mW.
     - low
     - None in the bound, which is locked. The plan states the measured 71.17 mW, 2.83 mW under it, and takes its register count from the netlist.
     - ``power_mw`` goal, run 28
   * - R4-5 Width of the two-step square-root stages
     - Stage 7 holds steps 8 and 9, whose compares are 10 and 11 bits wide, about 476 ps against 484 ps, not at most 10 bits.
     - low
     - Text corrected, with the margin by the step delays and the measured slack.
     - ``scripts/stage_slack.tcl`` stage 7 (+35.8 ps), run 28
   * - R4-6 Basis gains no stage
     - The basis unit has six stages in both grades, and its five- and six-row split moves a 3:2 level into the stages that also add.
     - low
     - Text corrected, with the level counts of each stage.
     - ``scripts/stage_slack.tcl`` stages 10 to 15 (+18.7 ps or more), run 28
   * - R4-7 Latency ceiling of the plan
     - The plan kept 22 as its own ceiling, and the grade uses 23.
     - low
     - The plan keeps 24 as its ceiling for this grade and 22 for the 1228.8 MHz grade.
     - ``bench_max_latency_cycles`` goal (23, at most 26)
   * - R4-8 Freeze record stale
     - The added registers change the answer of ``git log -1 -- rtl/`` from ``bf986dc`` with no reason recorded.
     - low
     - The plan records the third freeze at ``0368725`` with its reason, and ``make equiv-release`` proves the 1228.8 MHz netlist equal to the RTL of release 1.3.
     - ``make equiv-release``, run 28

Release 2.1
-----------

The architecture's review of release 2.1 (the return to bypass, made in metal on both grades) found DR-17 to DR-20. Each was fixed in the specification, the patch or the ECO stage before the change was laid out, and the last column names what shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17 Two outcomes for a commit, then a return, while bypass is on
     - After reset the host writes bank 1 and sends a commit, then a return, then a frame-marked sample. "The later header stands" gives no swap, and "a return while bypass is on changes nothing" gives the swap.
     - high
     - The later header stands in every case. A return while bypass is on changes nothing only where no commit is armed. The specification states both orders and the case with bypass on.
     - rows of "Requests that meet" in ``doc/interface.rst``, each a bench case of the model's ``--return-to-bypass`` switch (8 of 8 return rows driven at both grades)
   * - DR-18 The lane clocked at 1228.8 MHz while in bypass
     - At 1228.8 MHz a lane's clock-gate enable takes the unregistered on bit beside the first active-flag register, so gating the register alone leaves the lane's gate open on every bypassed sample, and the netlist would not be equal to an RTL that gates the on bit.
     - high
     - The patch gates the on bit in ``dpd_select`` before it feeds both. At 1228.8 MHz the ECO changes six clock-gate enables with the six active flags, which ``scripts/pin_slack.tcl`` times at SS and FF.
     - equivalence of each grade's 2.1 netlist with the patched RTL, sign-off's clock-gating checks at both corners, ``make eco-pin-slack``, the bench case with lanes on and a return
   * - DR-19 The ECO base not the released layout
     - With the change in ``rtl/``, ``make`` lays out a new base, and the ECO finds nothing to patch or is frozen against a layout other than the released DEFs. The ECO stage ran only at 1228.8 MHz.
     - high
     - ``rtl/`` stays the RTL of release 2.0 and the change is ``eco/return_to_bypass.patch``. ``make eco`` runs at either grade with its design file and stops before any patch unless the rebuilt base DEF has the released SHA-256 (c620f832, 404a518f).
     - ``make eco-base``, seen to stop on a changed DEF (``make eco-stops``); ``frozen`` in the sign-off of ``dpd-return`` and ``dpd-1474-return``
   * - DR-20 Scan links
     - The new flop adds two shift links, which may cross clock-tree leaves and miss hold at FF.
     - low
     - The links are timed at FF in shift mode by sign-off and by ``make eco-pin-slack``. A spare buffer is the fix where one misses.
     - sign-off ``slack`` (shift mode at FF), ``scripts/pin_slack.tcl``
   * - DR-20 Chain polarity
     - The chain that takes the new flop grows by one and flips its polarity at ``scan_out``.
     - low
     - The scan check and the scan shift simulation trace the new lengths, and the integration notes give each grade's changed chain.
     - ``scripts/scan_shift.py``, ``scripts/check_floorplan.tcl``, ``doc/integration.rst`` section Moving from release 2.0
   * - DR-20 Older hosts
     - A host that sent opcode 5 to release 2.0 as a header with no effect would now cancel an armed commit.
     - low
     - The specification and the integration notes say so.
     - ``doc/interface.rst`` section Banks, the swap and bypass
   * - DR-20 Gate count
     - The spare mix has no AND2, so gating six on bits takes more than six gates.
     - low
     - The ECO gates each lane's range decode once where it feeds both the active flag and the clock-gate enable, and the run record sets the count against one by hand.
     - ``scripts/eco_logic.py`` gate counts in the run record
   * - DR-20 Wire to far lanes
     - One bypass bit may have to reach lanes far apart.
     - low
     - The patch reads the slot's bypass bit where the lane select logic already has it, and ``eco_route.tcl`` stops when a spare lies beyond the reach of 30 um from the pins that it serves.
     - ``make eco-stops`` (reach), sign-off ``slack``
   * - DR-20 Open item of the ECO scripts
     - The README keeps "the ECO scripts place no spare flop" open until they do.
     - note
     - The scripts now take a spare flop for a new register, stitch it into a chain and search a smaller patch. The README drops the items that release 2.1 built and showed.
     - the 2.1 layouts of both grades

Release 2.2
-----------

DR-21 to DR-25 concern the register-file derivative of release 2.2 (level ``dpd-rf``, the plan's section Register-file derivative). Their fixes are in the RTL, the build, the constraints, the testbench and the floorplan script. The last column gives what shows each fix, from the derivative's layout of run 34 and its sign-off (``SIGNOFF PASS dpd-rf: 29 passed`` with ``--release``), and names plainly what has not been run.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21 Ungated register-file clocks
     - Each of the 16 clock pins of the eight register files costs 1.345 pJ on every edge, whether its port is used or not. On the free-running clock the register files take about 61 mW on the workload, with the 0.9 mW a macro that sign-off adds, and the block about 83 mW against the bound of 58.5 mW.
     - high
     - The read clock and the write clock of each macro pass a clock gate of their own, enabled by the read enable and the write enable, with ``scan_en`` as test enable. About 45 mW is expected.
     - Sign-off on the layout of run 34: ``power`` 41.83 mW (19.84 mW in the register files) and ``ir`` 1.07% on the worse rail; ``slack`` passes every gating check at SS and FF, and ``make GRADE=rf macro-gates`` gives the 16 gate enables +131.55 ps of setup at SS and +161.92 ps of hold at FF. The bench passes 10 of 10 on the RTL and both netlists (sign-off ``bench`` and ``gatesim``), the ``tables`` and ``packets`` cases with their table writes included.
   * - DR-22 Strips under 14 um beside centred double columns
     - At k = 379, double columns centred in the core leave 14.008 and 14.002 um of height outside their halos, but the rows are cut wherever they cross a column and its halo, so each strip holds 51 whole rows, 13.77 um, under the 14 um rule.
     - medium
     - Both double columns stand on the south core edge, which leaves one north strip of 111 rows (29.97 um) over the whole band. The floorplan script counts strips in whole rows.
     - The floorplan check on the placed and the routed layout of run 34 (24 of 24): ``macro_ends`` finds 12 of 16 macro ends with no rows and 4 with a strip of 29.970 um, and ``channel`` 14.094 um of rows.
   * - DR-23 The return behind a parameter in ``rtl/``
     - Putting the return to bypass into ``rtl/`` behind a parameter, as the deeper pipeline is, changes the lines that ``eco/return_to_bypass.patch`` expects. Its hunks then fail, and ``make eco`` can no longer rebuild the 2.1 layouts of either grade.
     - high
     - ``rtl/`` stays the RTL of release 2.0. The derivative takes a copy with the patch applied (``build/rf/rtl``), as the ECO stage does.
     - The bench passes 10 of 10 on the patched copy, and ``patch`` applies to ``rtl/`` with the define in place. The bases' routed DEFs were rebuilt byte for byte (c620f832 and 404a518f) after the change. Not yet run: ``make signoff`` rebuilding the released 2.1 DEFs (f599d3f5 and a1bb5f12).
   * - DR-24 Write clock on the decoder's gate
     - The gate of ``dpd_config`` opens for a configuration word at stage 10, so it passes the edge that loads stage 11, not the next edge, at which the macro takes the write. A write port clocked from it would miss the write of every packet whose second data word is followed by a sample or an idle cycle.
     - high
     - Each macro has its own write gate, enabled by its own write enable from stage 11, which passes exactly the edge that writes the macro.
     - The bench passes 10 of 10 on the derivative's RTL and both netlists, its table cases (``tables``, ``packets``) among them. ``make GRADE=rf rf-gate-mutant`` runs both cases on a copy whose write gate is enabled a cycle late: both fail there and pass on the RTL as it is.
   * - DR-25 Read on every write
     - The table unit raises ``ce`` for a write as well, so a read enable taken from ``ce`` alone would clock the read port on every write.
     - low
     - The wrapper reads on ``ce`` with ``we`` low.
     - The bench passes 10 of 10 on the derivative's RTL, and sign-off's mutants drew two mutants that read on writes (a read enable stuck high), which the proofs of ``make formal-rf`` show change no write and no word that a sample takes. Sign-off ``power`` gives 41.83 mW.
   * - DR-25 Derate by the SRAM's name
     - The constraints set the 10% derate of the typical-only macro on the library cell ``fakeram7_128x64`` by name, which the derivative does not hold, so its register files would not carry the derate.
     - low
     - The constraints find the macros by query (``get_cells -hierarchical -filter is_memory``) and stop with an error when it finds none.
     - The constraints stop on no match, and synthesis, the flow, sign-off and the hand-off models all read them without that error. Sign-off ``slack`` passes on the layout of run 34, and the bases' netlists and DEFs stay byte for byte.
   * - DR-25 The kit's simulation model
     - The kit's Verilog model of ``fakeregfile_128x64`` has the pins of a single port (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``), not those of its Liberty and LEF views, so neither the derivative's RTL nor its netlists simulate against it.
     - low
     - The testbench has its own model (``tb/models/fakeregfile_128x64.sv``), written from the Liberty pins, which the derivative's sign-off configuration names.
     - The bench passes 10 of 10 on the derivative's RTL with that model, and sign-off's ``gatesim`` 20 of 20 on both netlists. Sign-off's ``macros`` finds no difference between the model's pins and the LEF.
   * - DR-25 Registers beside each sub-column
     - With the outer sub-columns facing their zones, a copy of the address, write-data and stage-11 registers beside each sub-column would equal its original, which the register check rejects without a listed reason, and the stage-11 copy would undo the merge of the low write word into the sample register.
     - low
     - These registers stay single in the channel and feed every macro, as in the bases.
     - ``scripts/register_check.py`` on the derivative's netlist: 5,359 registers, none constant, unobserved or equal to another.
   * - DR-25 Instance names of the bases
     - Choosing the wrapper with a generate branch on a parameter would rename the macro instances of both grades of release 2.0, and their netlists would change.
     - low
     - ``dpd_tables`` takes the wrapper from the define ``DPD_REGFILE``, which only ``design-rf.json`` sets, and the instance names stay.
     - The synthesized netlists of release 2.0 stay byte for byte the same (SHA-256 beginning a9ac194e at 1228.8 MHz and d2294dab at 1474.56 MHz), checked after the change.
