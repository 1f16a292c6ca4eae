Run 19: power and area levers, judged one by one
=================================================

Run 19 tried the levers of the plan (``doc/plan.rst``, section Power and area) on the layout flow, each from the floorplan and placement of run 14 unless said otherwise, in folders of their own under ``build/exp``. Each trial was judged at the clock tree or the global route and, where it paid, carried to the routed layout. Power comes from an estimate of the standard cells that reads sign-off's activity of the workload of run 14, pin by pin, at SS. On sign-off's own parasitics of run 14 it gives sign-off's 25.99 mW. On the flow's parasitics it reads 1.1% higher (26.28 mW), and the table keeps that reading, so the rows compare with each other and with run 14's 26.28 mW. The macros add 34.70 mW to every row. Sign-off's ``--only power,slack`` checked two of the layouts, and the estimate had foretold both within 0.02 mW.

Hold buffers come from ``scripts/hold_buffers.tcl`` and the area is that of sign-off's ``cell_area_um2`` (cells without macros, taps, decaps and fillers).

=====  ====================================================  =======  ===========  ==========  ===============
Trial  Levers                                                Hold     Cells (mW)   Area (um²)  Setup (ps)
=====  ====================================================  =======  ===========  ==========  ===============
14     release 1.1                                           2,204    26.28        6,306       +11.3 flow, +19.3
A      chains restitched by leaf, macro clocks 50 ps early   552      26.49 (GRT)  6,182       +20.0 at GRT
B      A, with threshold recovery after the tree (30 ps)     370      25.17 (CTS)  6,164       +15.6 at CTS
V1     B, nearest flop first inside a leaf, to the end       472      24.77        6,200       +15.9 flow, +23.3
M25    V1 with a margin of 25 ps after the tree              458      25.24        6,209       +22.8 flow
M20    V1 with a margin of 20 ps after the tree              447      25.32        6,196       +16.2 flow
G20    recovery after the global route instead (20 ps)       569      24.69        6,209       +15.1 flow
G12    G20 with a margin of 12 ps                            569      24.66        6,209       +8.6 flow
D1     G20, with downsizing after the tree (30 ps)           586      24.66        6,185       +15.5 flow
K1     D1, leaves of up to 40 sinks within 40 um             432      24.32        6,131       +15.6 flow
K2     D1, leaves of up to 64 sinks within 60 um             531      24.28        6,140       +17.7 flow
P1     D1, power-priced placement                            453      24.33        6,150       +17.1 flow
PK1    P1 and K1                                             476      24.25        6,155       +17.7 flow, +23.8
B1     PK1, tree buffers up to BUFx10                        390      23.92        6,124       +16.1 flow, +20.7
=====  ====================================================  =======  ===========  ==========  ===============

"flow" is the flow's own final report, the second figure sign-off's. Sign-off gave V1 +10.0 ps of hold at FF, PK1 +10.8 ps and 58.67 mW, and B1 +8.5 ps and 58.34 mW.

Hold buffers
------------

Restitching the chains after the tree took the repair after the tree from 1,535 hold buffers to 369, and the macro clocks took the 279 buffers of the macro inputs to none. Each chain of trial A crossed 22 to 41 leaves, where its scan inputs had crossed leaves at about every third flop before. That first version kept the old order inside a leaf. At the global route its hold buffers drew 0.42 mW less than run 14's, but the cells only 0.03 mW less in all. Longer scan wires on the functional QN nets are the likely cause, which was not traced, and the chain now takes the nearest flop first. In trial A the eight macro clocks landed at 91 to 116 ps at the fast corner against the 104 ps aimed at, because the levels of the tree lie about 25 ps apart. With the tree of B1 they land at 90.9 to 94.1 ps against 91.8 ps.

Threshold recovery
------------------

Moving cells up one flavour after the repair that follows the tree saved 1.3 mW there (B against A), 0.8 mW of it in the registers. Carried to the routed layout with a margin of 30 ps (V1), it held. With margins of 25 and 20 ps (M25, M20) the repair at the global route found paths below zero, sized 6,000 to 13,000 cells again and gave most of the saving back. After the global route nothing repairs again, so the recovery moved there (G20), where it also changes no outline or pin and the global routes stand. A margin of 12 ps there (G12) saved only 0.02 mW more and left +8.6 ps in the flow, so 20 ps was kept. Cells below the margin are left alone, but a moved cell can still slow them through its input load: in B1 the worst path at the global route went from +14.5 to +12.0 ps during the recovery.

The clock tree
--------------

The tree of run 14 had 319 buffers (BUFx10 leaves, BUFx24 and BUFx16f trunks) and 9,942 um of wire and took 3.77 mW. Leaves of up to 40 sinks within 40 um (K1) built it from 279 buffers and saved 0.34 mW, and up to 64 within 60 um (K2) from 253 buffers with 0.39 mW, but with a latency of 326 to 335 ps against 272 to 286 ps and 99 more hold buffers, so K1's leaves were kept. Power-priced placement, a setting of the router that lines registers up for their clock (``tools/place_power.tcl``), shortened the tree's wire from 9,942 to 8,401 um and saved 0.33 mW on its own (P1). Limiting the tree to buffers up to BUFx10 (B1) then built it from 231 buffers with 7,711 um of wire, 6.7 ps of skew and 46.4 ps of clock slew at SS, and the tree took 2.95 mW. Two more trials at the tree alone, from the placement of PK1, were not carried further. Leaves of up to 48 sinks within 45 um with buffers up to BUFx10 saved 0.15 mW less than B1. Buffers only up to BUFx8 saved 0.04 mW more, but raised the latency to 348 to 353 ps and the clock slew at SS to 54.6 ps, close to the 60 ps that sign-off allows at TT.

Not laid out
------------

- Synthesis with a price on power: 34,319 cells against 33,644, 1.2% more area, and 25 ps short of the clock by synthesis's own estimate, with 2.6% SLVT. It was not laid out.
- The router's own slack spending during the repair after the tree saved 0.32 mW at the tree but left +10.8 ps, nearly all of it by threshold moves that the recovery after the global route also makes.

Constant registers
------------------

768 registers of the netlist (734 loading 0, 34 loading 1) have their D on a tie cell: 336 in the lanes' multipliers, 100 and 60 in the basis unit's square and cubic rows, 68 each in the static multipliers, 79 in the magnitude unit and 28 in the output adder tree. They are carry-save bits that the compressors always leave constant. Synthesis keeps every register under its RTL name, so that the comparison of the final netlist with the RTL can pair them by name, and these registers stay. They take 280 um² and their tie cells 34 um², and as idle registers on the clock about 0.85 mW. Without them the area and power targets would be met with room, but the registers would have to go from the RTL, with the constant bits of each compressor derived, or the comparison would have to leave the logic behind them to random runs. Synthesis without the rule that keeps every register was tried once and not laid out: it gave 31,258 cells, 5,362 registers (constant ones gone and equal ones merged) and 7,567 um² of cells and macros against 8,017 um², with the clock met by 1 ps by its own estimate. That netlist would put the fixed outline about 3 points below the 53% starting utilization that the floorplan check holds, and the 768 constant registers alone 1.9 points. Neither was done in this release.
