Run 03: first placement
=======================

Run 03 placed the synthesized netlist of run 02 (``LANES`` = 6, 34,218 cells, eight macros) on the designed floorplan, with the scan flops swapped in after the floorplan, the 16 chains stitched by location after global placement and the slice columns set before it. It decided the macro band, the split of the width between the west and east zones, and the pin spacing on the west edge.

Eight macros make columns of four, 86.4 um high, in a core about 108 um high. Centred, they would have left strips of about 10 um above and below, under the 14 um that a row beside a macro needs for its taps, so the columns stand flush with the south edge and leave one strip of 20.1 um to the north (review case R2-1). The share of the width that the cell areas gave the west zone (0.29) left it at 35% density against 55% in the east zone, because the basis terms pull their logic towards the lanes. The west share was set to 0.15 from the density map (``DPD_WEST_SHARE``), which gave the east zone 14 um more. Inputs spread over the whole west edge left some input registers 42 um from their pins. Packed 1.2 um apart around ``dpd_clk`` they came within 12.7 um.

=============================  =========================
Figure                         Run 03
=============================  =========================
Die (um)                       154.241 x 110.746
Utilization after the swap     53.3%, placed 54.8%
Global placement overflow      0.099
Setup at SS, ideal clocks      -5.5 ps (TNS -7.7 ps)
Hold, ideal clocks             -12 ps at the macro inputs
Scan                           16 chains of 418 or 419
Slice registers                749 in 12 columns
Floorplan check                24 of 24 passed
=============================  =========================

The three failing endpoints were ``u_basis.square_q_r[13]``, ``[9]`` and ``[10]``, at the end of a 19-cell full-adder chain in stage 7 of the basis unit. The path was limited by logic, not by placement, and the same netlist gave between 0 and -7.9 ps over placements, so the RTL was left as it was. The miss was within the 41 ps (5% of the period) allowed at placement, and the tree and repair closed it in run 04 (+16.4 ps after the tree). Hold at the macro inputs was left to repair after the tree.
