Run 05: first sign-off, grid over the macro channel
===================================================

Run 05 was the first routed layout with a GDS. Its whole sign-off passed timing at every corner, the clock
tree, the electrical checks, LVS, equivalence with the synthesized netlist and the RTL, and the gate-level
bench. Setup closed by 14.8 ps at SS and hold by 8.2 ps. The port registers sat within 13 ps of the mean clock
arrival, against the 40.7 ps that the kit allows. Three checks failed::

    FAIL  drc          3 of 4 items passed, 666 s
            fail rule/M7.W.2: 57 of 'Max. horizontal width of M7 : 640nm' at (67.83, 9.60) in dpd, ...
    FAIL  ir           1 of 2 items passed, 705 s
            fail drop/VSS: 3.177 % (at most 3), 20 mV at clkbuf_leaf_17_dpd_clk (37.53, 91.8)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpd (not signed off): 26 passed; failed: ir, drc, record

The M7 markers are 1.17 um wide and repeat every 0.77 um in y, under the M9 straps that cross the macro
columns. They are the M7 pads of the stacks that join the M9 straps to the macros' M4 supply stripes. The core
grid limits its stacks to two columns of cuts, but the macro grid did not, so each of its stacks took eleven
columns under the 1.2 um strap. The macro grid now also stops at two columns.

The drop of VDD was 2.0%. The worst VSS drops all lie in the rows of the 14 um channel between the macro
columns, and grow towards the west end of each row (15 mV at x = 40.5 um, 20 mV at 37.5 um). With the M9 straps
10.8 um apart for each net, such a row reached only one VSS stack, near its east end, and clock buffers of the
register tree sit at its far end. The M9 pitch is now 5.4 um for each net, so every rail meets a stack of its
net within 2.7 um. The stacks take two more M3 to M7 columns every 5.4 um, which the router absorbed (global
route used 17% of the tracks before).

The ``record`` check needs ``runs/signoff.csv``, which only a run with ``--record`` writes.

===========================  ===========  ===========
Figure                       Run 05       Run 06
===========================  ===========  ===========
M9 pitch for each net (um)   10.8         5.4
Stack columns, macro grid    11           2
IR drop VDD, sign-off        2.0%         0.79%
IR drop VSS, sign-off        3.18%        0.77%
M7.W.2 markers               57           0
Flow's own drop VDD / VSS    6.5% / 5.7%  2.6% / 2.3%
Setup at SS, sign-off (ps)   +14.8        +21.7
Hold, sign-off (ps)          +8.2         +7.5
Global route usage           17.1%        17.9%
===========================  ===========  ===========

The flow's own drop comes from its default activity (132 mW in total), against 61 mW from the workload in
sign-off, so only the change between runs means something. The DRC deck ran on 39 of the die's 192 windows, so
the 57 markers are a sample.
