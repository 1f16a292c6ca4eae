Runs 08 and 09: RTL freeze
==========================

Run 08 rebuilt the block from the RTL that was then frozen (commit f07e236). Two changes came before the freeze, both without a change of function. The basis unit had kept its own copy of x(n) and of the sample flag for stages 1 to 12, beside the copy that the top level carries anyway, so it now takes the top's registers at stages 6, 7, 9 and 12. The carry-save helpers and compression trees that five units repeated now stand once, in ``dpd_arith_pkg`` and ``dpd_compressor``. The bench, coverage, mutants and the equivalence proof passed on the new RTL before the layout was rebuilt.

Run 09 set the outline of run 08 directly in ``flow/config.mk`` (``DIE_AREA``, ``CORE_AREA``) in place of the utilization-driven sizing, so that the outline stays fixed from the freeze on. It rebuilt the same layout and gave the same figures, which ``--record`` wrote to ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 198 s
    PASS  drc          3 of 3 items passed, 565 s
    PASS  ir           2 of 2 items passed, 597 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      Run 07           Runs 08 and 09
==========================  ===============  ===============
Synthesized cells           34,218           33,644
Registers                   6,692            6,320
Die (um)                    154.2 x 110.7    152.9 x 109.8
Setup at SS (ps)            +26.6            +14.5
Hold at FF (ps)             +9.1             +7.8
Static IR drop, worst rail  0.77%            0.92%
Power on the workload (mW)  61.4             61.1
Utilization, routed         56.3%            56.8%
SLVT share of cells         6.6%             10.4%
==========================  ===============  ===============

Setup lost 12 ps because the core shrank with the netlist while the macros did not, so the logic packed closer. The worst path moved from the lane multipliers to the product term of the basis unit at stage 10. The SLVT share grew as repair spent faster cells on it, and stays well under the 35% limit. The own checks (SLVT share, utilization, clock report, slice check, the four-state reset check on RTL and both netlists, and the scan shift through all 16 chains of 394 to 396 flops) all passed on run 08's layout. The area column of ``runs.csv`` is sign-off's cell area plus the macros from run 08 on.
