Run 04: first route, macros abutted
===================================

This run took the placed block of run 03 through the clock tree and routing for the first time. Every switching
port now has a buffer at its pin, the scan inputs got theirs in the chain script, and the flow reads a variant of
the functional SDC with ``scan_en`` free, so that hold is also repaired on the shift paths. The macros' clock pins
were taken off ``dpd_clk`` before the tree and hung on its nearest leaves afterwards. The constraints were read
again against the built tree before timing repair, so the port budgets count from the mean clock arrival.

The tree and the repairs behaved. The tree reached the 6,692 registers through 297 buffers, with latencies of
279 to 291 ps and 12.5 ps of skew. Repair after the tree inserted 1,568 hold buffers, most of them on the shift
paths and the macro inputs. Global routing left no overflow and setup at +14.5 ps.

Detailed routing did not close. The router left 12 markers on M4, and extraction in the final report then
refused the layout because three nets touched metal of another net:

==============  =====  ===============================  ==================================================
Type            Count  Place (um)                       Nets and objects
==============  =====  ===============================  ==================================================
Metal spacing   3      x 34.22, y 22.70, 44.30, 65.90   read data of ``gen_pair[*].u_kernel_bank0``
Metal spacing   3      x 52.37, y 22.70, 44.30, 65.90   read data of ``gen_pair[*].u_kernel_bank1``
Short           6      x 52.37 to 52.44, same heights   the same nets against the macro above and VSS
==============  =====  ===============================  ==================================================

Every marker lies on a line where two macros of a column meet. The pin ``rd_out[0]`` sits 48 nm above the bottom
edge of the macro, so its access wire runs into the obstruction and the M4 supply stripe of the macro below. The
plan stacked the four macros of a column edge to edge.

The fix leaves 0.96 um between the macros of a column (``DPD_MACRO_GAP``, 20 M4 tracks). The column grows by
2.9 um, and the rows above it shrink from 20.1 to 17.2 um, still over the 14 um rule. Run 05 routed clean.

=============================  ===========  ===========
Figure                         Run 04       Run 05
=============================  ===========  ===========
Setup WNS at SS (ps)           +14.5 (GRT)  +10.9
Hold at FF (ps)                +10.0 (GRT)  +8.5
Global route overflow          0            0
Router markers                 12           0
Design area (um2)              9,117        9,322
=============================  ===========  ===========

Run 04 has no figures after routing, because its final report stopped. The slack of run 05 is the flow's own,
with one SPEF read for both corners. Sign-off times each corner separately.
