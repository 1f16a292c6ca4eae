Run 26: the RTL of release 1.3 at 678.1 ps
==========================================

Run 26 laid out the RTL of release 1.3 (commit ``f4cfc68``) at the period of the 1474.56 MHz grade, to learn how far the released pipeline stands from that clock before the deeper pipeline was written. The only change was ``set period 678.1`` in a scratch copy of the functional SDC, in a separate work tree with its own build folder. No file of this run was committed, and it had no sign-off.

Synthesis estimated the layout at 10 ps short of the clock, with 32,637 cells, 5,358 registers and 14.4% SLVT, against 12 ps to spare at 813.8 ps. The flow then met setup in its own timing of the routed layout::

    finish report_worst_slack
    worst slack max 8.33
    tns max 0.00

The worst path runs from ``u_basis.previous_q_r[5]`` into the compressor of the cubic term, as in the first layouts of release 1.0. Repair reached the clock with larger and faster cells: the routed layout has 7.7% SLVT of 36,375 cells (``scripts/vt_share.tcl``) and 601 hold buffers (``scripts/hold_buffers.tcl``), against 3.4% and 379 at 813.8 ps. The +8.3 ps is below the +10 ps that a layout must keep for late metal fixes, and it rests on the flow's own parasitics.

Decision
--------

The released pipeline is too short for the grade: it meets the clock only by spending the threshold and size headroom that the power bound counts on, and keeps no margin. The grade gets the deeper pipeline of the plan (section Speed grade 1474.56 MHz), which gives the square root one step a stage from step 10 on and lightens the first stage of every product.
