Run 22: constant, unobserved and equal registers taken out of the RTL
======================================================================

Run 19 showed that synthesis without its keep rule removed 958 registers of the frozen netlist of release 1.2, and named the 768 registers with a tied D as what stood between the layout and the area target. Run 22 takes them out at their source and re-synthesizes, at commit bf986dc. This run record is the reason that the plan requires for a change to ``rtl/`` after the freeze.

What the registers were
-----------------------

``scripts/register_check.py`` was written first and run on the netlist of release 1.2 (``build/synth/dpd.v`` of commit f14ece3):

::

   register_check: registers                          6320
   register_check: registers with a constant D        768
   register_check: registers constant through others  91
   register_check: registers no output observes       64
   register_check: registers equal to another         35 in 35 groups, 35 without a listed reason
   FAIL register_check: 859 constant registers (768 with a constant D), 64 registers that no output observes, 35 registers equal to another without a listed reason

The three kinds add up to 958, the count that synthesis without the keep rule removed, which the script reproduces without running synthesis. The 91 registers constant through others are carry-save bits of the second compressors, fed only by constant registers. The 64 unobserved ones are the low bits of the slope product and of the rows behind it, the low bits of the output adder tree, and a few low bits of the basis unit's rows, none of which can carry into a bit that is kept. The 35 equal registers are the low half of the table write word (32 bits, equal to the sample register of stage 11), the duplicate sign bit of AI, the low bit of I − Q (equal to that of I + Q) and one bit of the square rows, which was the last +1 bit of I·Q passing the tree unchanged and equal to the top's x register at stage 8.

The fix
-------

Each unit now describes its partial-product rows, and functions of ``dpd_arith_pkg`` derive at elaboration which compressor bits are known and which are needed (``doc/plan.rst``, section Constant and unused bits). A register bit is built only where it is needed and not known. A first synthesis with that rule alone left 4 constant and 33 equal registers. Three of the constants are zero by the range of the inputs, not by any single bit, and are now listed in the RTL and proved by SAT in ``tests/formal/constant_bits.ys``. The fourth, bit 6 of the magnitude unit's pair, followed from one of them. The equal registers were merged as listed above.

Synthesis before and after
--------------------------

Both from ``make synth`` with the same script and constraints. Registers are counted in the netlist and cells and area come from ``build/synth/modules.txt`` (macros in ``u_tables``).

======================  ===========  ===========  ========  ========  ==========  ==========
Unit                    Registers    Registers    Cells     Cells     Area (um²)  Area (um²)
                        release 1.2  run 22       1.2       run 22    1.2         run 22
======================  ===========  ===========  ========  ========  ==========  ==========
top level (``dpd``)     517          517          1,484     1,500     203.6       206.8
each lane (six)         430          366          2,312     2,178     375.0       344.6
``u_basis``             780          605          5,219     4,666     790.3       705.4
``u_config``            45           45           103       108       19.8        19.9
``u_magnitude``         509          394          2,465     2,239     377.5       330.4
``u_output``            255          203          1,584     1,506     230.1       209.5
``u_reset_sync``        2            2            3         3         0.6         0.6
``u_select``            61           61           152       156       28.9        28.4
``u_static``            1,228        1,024        8,038     7,448     1,227.5     1,139.8
``u_tables``            343          311          724       675       2,888.6     2,878.8
total                   6,320        5,358        33,644    31,369    8,016.9     7,587.2
======================  ===========  ===========  ========  ========  ==========  ==========

=========================================  ===========  ======
Register check                             release 1.2  run 22
=========================================  ===========  ======
registers with a constant D                768          0
registers constant through others          91           0
registers no output observes               64           0
registers equal to another, unlisted       35           0
=========================================  ===========  ======

Synthesis estimates the clock met with 12 ps to spare, against 0 ps for release 1.2, with 8.6% SLVT cells (7.3%). The latest path now runs from a lane's term register into its first compressor. The trial of run 19 without the keep rule gave 5,362 registers and 7,567 um². Run 22 keeps the rule and has 5,358 registers and 7,587 um², so the RTL now holds what synthesis would otherwise have removed.

Checks on the new RTL
---------------------

- ``make sim``: the ten bench runs pass in the simulator, latency 19 in each.
- ``signoff run signoff/dpd.toml --only lock,design,bench,mutants,coverage``: SIGNOFF PARTIAL with 5 passed. The bench passes 10 of 10 runs, coverage is 100% of 263 lines and 66 branches, and the mutants are caught at 96.7% and 95%. The two survivors are the same as in every release, the tables' reset of the bank-0 read enables and the decoder's line 58, and ``make formal`` proves both as before.
- ``make equiv``: the netlist is proved equal to the RTL.
- ``make formal``: every task as expected, and ``tests/formal/constant_bits.sh`` proves the three listed bits and refutes the varying bit beside them.
- ``make register-check``: ``PASS register_check: 5358 registers, none constant or unobserved, none equal to another``.

The model, the bench and the bench cases did not change. Gate-level runs of the bench come with the whole sign-off of the layout (run 23).
