Run 17: power, area and hold buffers of release 1.1
===================================================

Run 17 takes apart the routed layout of release 1.1 (run 14, DEF ``e9588f32``) before any recovery is planned. Power comes from sign-off's own power run of that layout, the workload at SS: ``scripts/power_breakdown.py`` reads its table of instances (``build/signoff/full/power/instances.tsv``) and sorts every instance by class, unit and threshold flavour, with the cell area from the kit's LEFs. The hold buffers come from ``scripts/hold_buffers.tcl`` on the routed DEF, and the clock tree from the tree step's log and the DEF.

Sign-off's ``power_mw`` of 60.69 mW is the table's 53.49 mW plus 0.9 mW for each of the eight macros, the figure that the limits give for a macro read every cycle. The macros take 34.70 mW in all, so 25.99 mW is left to the standard cells, and the target of 58.5 mW asks them to give up 2.2 mW, 8.5% of their power.

==========================  ======  ========  ======  ==========
Class                       Cells   mW        Share   Area (um²)
==========================  ======  ========  ======  ==========
Macros (table)              8       27.505    51.4%   (macros)
Registers                   6,320   11.391    21.3%   2,305.6
Logic                       27,106  8.779     16.4%   3,410.7
Clock tree                  334     3.701     6.9%    77.0
Repair buffers              1,422   1.427     2.7%    99.8
Hold buffers                2,204   0.525     1.0%    179.4
Spare cells                 1,296   0.111     0.2%    154.7
Port and scan_en buffers    391     0.055     0.1%    45.2
Tie cells                   768     0.000     0.0%    33.6
==========================  ======  ========  ======  ==========

The registers and the clock tree draw 15.1 mW, 58% of the standard cells' power, nearly all of it on the clock edge: a register that holds its value still takes 1.1 uW, against 1.8 to 2.1 uW for one that toggles. All 6,401 scan flops (81 of them spares) were LVT. Leakage is small at SS: 0.214 mW in LVT cells, 0.113 mW in 4,223 SLVT cells, 0.028 mW in RVT cells and 1.031 mW in the macros. By unit, the lanes take 7.84 mW, the static path 4.15 mW, the basis unit 3.29 mW, the magnitude unit 1.75 mW and the output stage 0.93 mW, and the cells that the flow inserted (tree, repair, hold, ports) 7.24 mW.

Hold buffers
------------

The 2,204 hold buffers (1,562 BUFx2 and 642 BUFx4, 1,535 from the repair after the clock tree and 669 from the one at global routing) serve 1,776 endpoints. Most of them are on the shift paths, not on the macro inputs:

=======================  =========  ================
Endpoints served         Buffers    Endpoints
=======================  =========  ================
Scan inputs (SI)         1,405      1,194
Macro inputs             279        307
Register data (D)        258        150
Other logic              228        125
Mixed                    34         (shared)
=======================  =========  ================

1,280 endpoints need one buffer, 296 two, 125 three and 75 four to six. A scan input needs a buffer only when its chain neighbour hangs on another leaf of the tree: of the 2,318 shift pairs that cross leaves, 1,178 carry hold buffers, and none of the 3,949 pairs within one leaf does. The chains were stitched in strips before the tree was built, so a chain crossed leaves at every third flop.

A macro input needs about 40 ps more than its register gives it at FF: the launch takes 30 to 34 ps from clock to QN, and the macro asks for 50 ps of hold and 8 ps of uncertainty, with its clock arriving with the registers' around it. Sign-off's parasitics give the macro inputs a setup slack of at least +265 ps at SS and the read paths +319 ps at SS and +180 ps of hold at FF, so the macro clocks can come earlier without cost.

Clock tree
----------

The tree has 319 buffers of its own and 8 macro clock buffers over seven levels, 9,942 um of wire and 6,401 register sinks (81 spare flops), 7 clock gates and 8 macros. Leaves take 10 to 43 sinks. The leaf buffers are 162 BUFx10 and the trunk uses 32 BUFx24, all RVT.
