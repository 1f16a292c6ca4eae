First synthesis and the lane count
==================================

The first synthesis of the full design decided ``LANES``. Both netlists were mapped to the ASAP7 SS libraries with LVT first, every register kept, flops limited to cells with a scan twin, at 813.8 ps. The synthesis script is tools/synth.tcl, run by ``make synth``.

=============================  ==============  ==============
Figure                         ``LANES`` = 4   ``LANES`` = 6
=============================  ==============  ==============
Cells, macros included         28,895          34,218
Registers                      5,743           6,692
Macros                         6               8
Area (um2)                     6,614           8,149
LVT / RVT / SLVT share         45 / 49 / 6 %   33 / 60 / 7.5 %
Worst slack, ideal clocks      -27.6 ps        -13.5 ps
=============================  ==============  ==============

Cells by unit at ``LANES`` = 6:

=====================  ======
Unit                   Cells
=====================  ======
``u_static``           7,871
``u_basis``            5,853
``u_magnitude``        2,495
each lane              2,311
``u_output``           1,608
top level              1,494
``u_tables``           741
``u_select``           179
``u_config``           108
=====================  ======

A lane costs about 2,300 cells, so six lanes, the largest accepted value, is the value nearest the 48,000-cell estimate of the requirements, and ``LANES`` was set to 6 (commit 7d451fe). The design stays below the estimate at 34,218 cells. The plan's own estimate was 33,000 cells at four lanes, and the difference is mostly in the multipliers, which map to fewer ASAP7 cells than the plan assumed. No logic was added to reach a size.

The worst paths at ``LANES`` = 6 were the full-adder chain of the cubic term in ``u_basis`` (``cubic_rows_r`` to ``cubic_i_sum_r``, -13.5 ps) and each lane's term register into the first multiplier stage (-8.2 ps, 36 loads). Both were left to placement, where the full-adder chain remained the worst (``square_q_r``, -5.5 ps).
