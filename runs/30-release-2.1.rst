Run 30: release 2.1, the return to bypass in metal on both grades
=================================================================

Run 30 made release 2.1 (the return to bypass, opcode 5) in metal on the routed layouts of release 2.0 at both grades, and signed both off with their base layers frozen. The change is ``eco/return_to_bypass.patch`` on the RTL of release 2.0, and ``make eco`` (``flow/eco.mk``) took it through the patched RTL's bench and synthesis, the patch, the routing, the equivalence proof, the own checks and sign-off. The layouts in the tables were built at commit ``4f1e391``, and their sign-off figures were recorded in ``runs/signoff.csv`` under ``dpd-return`` and ``dpd-1474-return``. All runs used the thread counts that the configuration and the make files set.

Base and change
---------------

Both bases were built from the committed files of release 2.0 in this run, and each routed DEF has the released SHA-256, which ``make eco-base`` checks before anything is patched::

    eco-base: /work/main/build/flow/results/6_final.def is the released layout (c620f832)
    eco-base: /work/main/build/1474/flow/results/6_final.def is the released layout (404a518f)

The shift-mode constraints now bound ``rst_n`` at the grade's period, read from its design file (678.1 ps at 1474.56 MHz, where they had 813.8 ps at both grades). The flow reads only its own constraints, so both DEFs came out the same as released.

The patched RTL passed the ten bench runs at both grades on cases from the model's ``--return-to-bypass`` switch, which drive every return row of the specification (8 of 8 at each grade). Nine of the ten runs fail on the RTL of release 2.0, and without the switch all 40 case files regenerate byte for byte.

The patch
---------

``scripts/eco_logic.py`` compared every compare point of the routed netlist with the synthesis of the patched RTL by 65,536 random patterns and then by proof, put the new register on a spare flop, and searched the changed functions three ways. Each function and the whole patched netlist were proved.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - 1228.8 MHz
     - 1474.56 MHz
   * - Changed points
     - 15: ``armed_r``, ``bypass_r``, ``return_armed_r``, six ``active13_r``, six clock-gate enables
     - 9: ``armed_r``, ``bypass_r``, ``return_armed_r``, six ``on_r``
   * - Spare flop of ``return_armed_r``
     - ``spare_0_3_flop_0``, 6.94 um from the centre of the 10 registers that it talks to
     - ``spare_0_3_flop_0``, 4.28 um
   * - Scan link
     - ``x_q_r[5][4]`` to the new flop to ``x_q_r[4][9]``, in chain 1 (1.67 um of added link)
     - ``u_magnitude.rows_r[117]`` to the new flop to ``u_magnitude.pair_r[21]``, chain 1 (1.46 um)
   * - Walk to the nearest existing nets
     - 66 gates
     - 41 gates
   * - Nets near the old D inputs, with gated shared nets
     - 23 gates; two range-decode inputs gated with the bypass bit cover the six active flags and the six enables
     - 21 gates; one input of the six on-bit drivers gated with the bypass bit covers the six ``on_r``
   * - Patch that stands, after inverters absorbed
     - 19 gates (INVx2 4, NAND2x1 5, NAND3x1 2, NOR2x1 4, NOR3x1 4)
     - 20 gates (INVx2 5, NAND2x1 5, NAND3x1 4, NOR2x1 3, NOR3x1 3)
   * - Count by hand (doc/plan.rst, section Release 2.1)
     - 13 to 24
     - 13 to 24
   * - Buffers on tight nets, by ``eco_route.tcl``
     - 2 buffers
     - 3 buffers and 1 pair of inverters

The count by hand is two to four gates for the decode of opcode 5, two to four for the next state of ``return_armed_r``, two to three for those of ``armed_r`` and ``bypass_r``, and seven to thirteen for the six on bits. The patches fall inside it. At 1228.8 MHz the six clock-gate enables cost no gate of their own, because the bit is gated in the cone that feeds both the active flag and the enable. The symmetric-saturation rehearsal, run again with the same scripts on the 1228.8 MHz base, took 28 gates where the walk takes 40 (38 in run 15) and the plan counts about 18.

Four tries to meet setup
------------------------

The first layouts missed setup, and each try changed the scripts for a cause that the paths showed.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Try
     - Setup at SS, 1228.8 MHz
     - Setup at SS, 1474.56 MHz
   * - 1: patch on the changed D pins, gates at the mean of their pins
     - -45.2 ps, lane 0 clock-gate enable (gated on bit in series on the tag path)
     - -9.3 ps, ``x_i_r[0][14]`` into the magnitude unit (about 4.5 fF of wire on three opcode bits)
   * - 2: gate an early input of the range decode; buffer far flop outputs
     - -35.6 ps, lane 3 enable (the bypass bit read after two repair buffers with 41 loads)
     - -15.1 ps, ``u_select.on_r[1]`` (the gate on each on bit in series on the tag path)
   * - 3: read each value from its copy with slack, earliest first; gate the on bits' early input; place gates on flop outputs first, beside the flop
     - -2.2 ps, ``x_i_r[0][14]``, read by two gates 9 um away
     - +9.2 ps, ``x_i_r[0][15]`` (goal +10 ps)
   * - 4: buffer each net with under 80 ps of slack, tightest first, with a spare buffer or two spare inverters
     - +12.59 ps
     - +11.12 ps

Sign-off
--------

``make eco ECO_SIGNOFF_FLAGS=--record`` recorded both::

    signoff run signoff/dpd-return.toml --record --out build/signoff/eco-return
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        14 of 14 items passed, 0 s
    SIGNOFF PASS dpd-return: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    signoff run signoff/dpd-1474-return.toml --record --out build/1474/signoff/eco-return
    PASS  slack        36 of 36 items passed, 239 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS dpd-1474-return: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The records were committed (``e8e8ce9``), and the release bars were run on them::

    signoff run signoff/dpd-return.toml --release --out build/signoff/eco-return-release
    PASS  frozen       7 of 7 items passed, 267 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-return: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/dpd-1474-return.toml --release --out build/1474/signoff/eco-return-release
    PASS  frozen       7 of 7 items passed, 322 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-1474-return: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base of the 1474.56 MHz grade was recorded again, since the shift-mode bound on ``rst_n`` moves its ``max_delays_ns`` from 1.4919 to 0.6781 ns and no other figure, and both bases were run with the release bars::

    signoff run signoff/dpd-1474.toml --record --out build/1474/signoff/full
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff run signoff/dpd-1474.toml --release --out build/1474/signoff/release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-1474: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/dpd.toml --release --out build/signoff/release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1228.8 MHz base (run 29)
     - 1228.8 MHz 2.1
     - 1474.56 MHz 2.1 (base: run 28)
   * - Setup at SS, hold at FF (ps)
     - +28.9, +9.8
     - +12.59, +9.76
     - +11.12 (+11.65), +10.07 (+10.07)
   * - Power on the workload (mW)
     - 56.50
     - 56.51
     - 71.18 (71.17)
   * - Static drop, VDD and VSS
     - 0.70%, 0.99%
     - 0.70%, 0.99%
     - 0.83%, 1.03%
   * - Wire length (um)
     - 201,404
     - 202,217
     - 216,331 (215,653)
   * - Cells added, removed, resized, moved
     - (base)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spares taken, nets routed again
     - 0, 0
     - 22, 53
     - 26, 55
   * - Coverage, mutants (all, control)
     - 100%, 100%; 100%, 95%
     - 100%, 100%; 96.7%, 80%
     - 100%, 100%; 96.7%, 90%

The changed pins were timed one corner at a time on sign-off's parasitics of each 2.1 layout (``make eco-pin-slack``): the changed register inputs and clock-gate enables at SS and FF in functional mode, and the two new scan links at FF in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - 1228.8 MHz
     - 1474.56 MHz
   * - Setup at SS, worst
     - +18.08 ps at the lane 0 clock-gate enable (+37.99 to +77.94 ps at the other five); ``spare_0_3_flop_0/D`` +236.19 ps
     - +86.96 ps at ``u_select.on_r[2]/D``; ``spare_0_3_flop_0/D`` +196.87 ps
   * - Hold at FF, worst
     - +44.89 ps; ``spare_0_3_flop_0/D``, the stage-0 path to the new flop, +75.19 ps
     - +45.92 ps; ``spare_0_3_flop_0/D`` +52.36 ps
   * - New scan links, hold at FF in shift mode
     - +24.22 ps (``spare_0_3_flop_0/SI``), +35.39 ps (``x_q_r[4][9]/SI``)
     - +23.93 ps (``u_magnitude.pair_r[21]/SI``), +28.43 ps (``spare_0_3_flop_0/SI``)

No scan link needed a hold buffer.


Own checks
----------

The equivalence checker proved each 2.1 routed netlist equal to the patched RTL at its grade, and the rehearsal's routed netlist equal to its patched RTL, all three with exit 0. The ECO stage had taken the empty stamp of its layout as the input of this proof, so tries 2 to 4 had kept the proof of try 1 until the stage was fixed after ``e8e8ce9`` and the three proofs were run again on the final layouts. Sign-off's own ``equiv`` check had passed on each layout of each try.

Every own check passed on both 2.1 layouts: the floorplan and scan check (24 of 24), the slice check (681 of 681 at 0.000 um), the spare check (1228.8 MHz: 22 taken, 846 free, 2.52% of 33,616 logic cells, farthest register 14.83 um from a cluster with a free spare; 1474.56 MHz: 26 taken, 2.34%, 14.82 um), the SLVT share (3.4% and 4.3%), the hold buffers (379 and 481), the register check on the patched netlist (5,359 and 6,481 registers, none constant, unobserved or equal), the reset check with ``return_armed_r`` watched on the patched RTL, its netlist and the 2.1 netlist (known from edge 2), the scan shift (16 chains flush, chain 1 of 336 and 406 flops, not inverted), and the stage table (worst +12.6 ps at stage 1 at 1228.8 MHz, +11.1 ps at stage 3 at 1474.56 MHz). ``scripts/eco_spares.py`` lists each spare taken with the farthest cell on its nets (``build/eco-return/checks/eco_spares.tsv``): at most 77.5 um at 1228.8 MHz, for the gated bypass bit to four lanes' range decode, and 68.9 um at 1474.56 MHz.

The mutants of the patched RTL drew no mutant on the new logic. At 1228.8 MHz two new survivors (96 and 109) remove the reset of the bank-0 selects, which the bench cannot see because bank 0 is read only under bypass, with every lane now gated, until the first swap copies bank 1 over it. At 1474.56 MHz sign-off proved 109 equivalent and set 96 aside. Sixteen mutants made by hand on the return logic were run on the bench: 13 of 16 were caught at each grade, and the three survivors change only what a return armed while bypass is on and no commit is armed does, which the specification makes invisible. Neither set is proved.

Stops
-----

``make eco-stops`` fed each stop of the ECO scripts a bad input on the 1228.8 MHz grade, and each stopped with a non-zero exit and its message::

    PASS eco-stops: base stopped: eco-base: build/eco-return/stops/changed.def has SHA-256 29b38109, not c620f832 of the released layout; no patch is made
    PASS eco-stops: gated_clock stopped: eco_logic: return_armed_r$_DFF_P_ would move onto or off a gated clock: it is clocked from gate:gen_lane[2].u_lane.u_clock_gate.u_icg in the new netlist and from port:dpd_clk in the old one, ...
    PASS eco-stops: macro_input stopped: eco_logic: the change reaches macro:u_tables.gen_pair[2].u_kernel_bank1.u_macro/addr_in[5]; a change to a macro input or an output port is not supported
    PASS eco-stops: port stopped: eco_logic: the change reaches port:out_i[0]; a change to a macro input or an output port is not supported
    PASS eco-stops: flop_reach stopped: eco_logic: no free spare flop (SDFHx1_ASAP7_75t_L) lies within 1 um of the 10 registers that new register return_armed_r$_DFF_P_ talks to; the nearest, spare_0_3_flop_0, is 6.9 um away
    PASS eco-stops: gate_reach stopped: Error: eco_route.tcl, 245 eco: no free spare NAND2x1_ASAP7_75t_L lies within 1 um of the pins that gate eco_17 serves, the nearest is 15.66 um away

The base case is a copy of the released DEF with one comment line added. The gated-clock case moves the new register onto a lane's gated clock in the patched netlist, the macro case swaps two address bits of a macro, and the port case swaps the drivers of two output bits. The first run of the target stopped in ``scripts/eco_bad_inputs.py`` itself, whose substitution read the backslash of an escaped net name as a group reference, and it was fixed after ``e8e8ce9``.


Not done or not met
-------------------

- The patch's wires reach up to 77 um, against the plan's "about 30 um". A gate may lie 45 um from the mean place of its pins, where the first tries used 30 um and ran out of NOR3 spares in the west zone.
- The timing table that picks the nets to read comes from the flow's own parasitics at SS, not sign-off's. Two opcode bits at 1474.56 MHz (``x_i_r[0][13]`` and ``[14]``) are read unbuffered, because no spare buffer or inverter pair was free near them.
- The rehearsal's 28 gates are ten more than the plan's count. Its layout was routed, proved equivalent and passed the own checks (floorplan and scan, slices, SLVT share, hold buffers, spares), but its sign-off (``signoff/dpd-eco.toml``) was not run in this run, and ``make signoff`` no longer runs it.
- No picture of the 2.1 layouts was drawn. At the scale of the die they look as the bases do, since only metal changed.
