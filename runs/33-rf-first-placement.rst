Run 33: first placement of the register-file derivative
=======================================================

Run 33 placed the derivative's netlist (``make GRADE=rf``, 31,749 cells, 5,359 registers and eight ``fakeregfile_128x64``) on its own outline of 2,653 sites by 379 rows (143.262 by 102.330 um), from commit ``15f82aa`` with the first version of the double-column floorplan in the working tree. The scripts were then changed by what the routing of this placement showed, and commit ``28935a9`` holds them in that changed form (section Cause and fix). Its placed DEF has the SHA-256 checksum ``ce584f38``.

Each bank stood in two sub-columns of two macros, back to back, on the south core edge: bank 0 at x = 17.088 (outer, R0) and 25.488 um (inner, mirrored), bank 1 at 51.984 (inner, R0) and 60.384 um (outer, mirrored), with the macros of a sub-column at y = 1.104 and 35.664 um. Centred, the sub-columns would have left 51 rows (13.77 um) above and below, so the plan counted the strips in whole rows and stood them on the south edge, leaving a north strip of 111 rows (29.97 um) over the whole band. The south pins took the channel as well as the two zones.

.. image:: 33-rf-first-placement.png
   :width: 600

=======================================  ======================================================
Figure                                   Run 33
=======================================  ======================================================
Utilization at the floorplan, placed     53.5%, 55.6% (cells, taps and macros over the core)
Global placement overflow                0.0997
Zone density (west, channel, east)       46.5%, 59.3%, 58.1%
North strip density                      41.4%
Setup at SS, ideal clocks, estimate      -10.3 ps, total -12.3 ps, 4 register inputs failing
Scan                                     16 chains of 334 or 335 flops, 65 spare flops off them
Slice registers                          681 in 13 columns, none beyond 2 um of its slot
Floorplan check                          24 of 24 passed, ``macro_ends`` and ``channel`` included
Early sign-off                           5 of 5 checks passed (lock, placement, exceptions, constrained, sdc)
=======================================  ======================================================

The setup estimate (``make GRADE=rf placed-timing``) counts the scan flops, the clock gates, the derates and the uncertainty, with ideal clocks and wires from the placement. The worst path was stage 8 of the square root, from ``u_magnitude.radicand_r[7][28]`` into ``u_magnitude.state_r[8][26]``, a 25-cell chain limited by logic. The next were two rows of the static slope multiplier (-1.3 and -0.7 ps) and a row of the basis unit (-0.1 ps). The miss was within the 41 ps allowed at placement, and the placement was taken on to the clock tree and routing.

Cause and fix
-------------

The clock tree hung each of the 16 macro clock gates on a buffer of its own, but the gate of the RTL (x1) took 83 to 103 ps at FF to drive the 25 fF of a clock pin, so even from the root of the tree the macro clocks arrived at 123 to 143 ps, at or behind the registers' mean of 134 ps instead of 50 ps ahead of it. The tree step now gives the gates of the register files the x4 size (``DPD_MACRO_GATE``) and chooses each buffer's branch again with the gate's measured delay. The macro clocks then arrived at 81 to 100 ps.

Global routing ended with 34 tracks of overflow on 34 gcell edges, all on M6 over the east double column, where the inputs of its outer sub-column and the nets from the channel to the east zone cross it. Every edge had free tracks. Detailed routing then left 1,015 violations, 602 spacing faults, 236 shorts and 159 end-of-line faults on M4, all at the pins of the two R0 sub-columns (x = 17.1 and 52.0 um). The register file's LEF leaves 0.1 um of M4 free of obstruction beside its pins, and its supply stripes end 24 nm inside them. An M5 track crosses each pin of a macro whose west edge lies on the 48 nm grid, so the router landed a via on the pin, and the via's M4 pad reached the stripes.

Three tries followed, each from the floorplan to detailed routing:

==========================================================  ================================
Change                                                      Violations after detailed route
==========================================================  ================================
Run 33 as placed                                            1,015
M4 blocked from the pins' inner ends to the obstruction     3,207 (the pads ran into the blockage)
R0 sub-columns half a track (24 nm) west                    12 (M1 to M3 obstructions of back-to-back macros 16 nm apart)
Sub-columns 8.448 um apart, R0 ones half a track east       0
==========================================================  ================================

``flow/scripts/plan.tcl`` now shifts a macro half a track east where its M4 obstruction leaves room beside its pins and an M5 track would cross one of them, and stands the sub-columns a macro width and a track apart on the 48 nm grid. The SRAM of the bases has M4 obstruction over its whole width, so its macros keep their places, and the bases' placed layouts are byte for byte those of release 2.0 at both grades. The floorplan check accepts a macro half a track off the grid in x and sub-columns up to one and a half tracks apart. The routed layout of this floorplan is recorded in the next run.

Not checked here: hold, power and IR drop, which need the clock tree and routing, and the congestion map, which was read from the global route's report rather than as a picture.
