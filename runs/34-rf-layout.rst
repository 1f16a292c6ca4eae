Run 34: routed layout and sign-off of the register-file derivative
==================================================================

Run 34 laid out the derivative (``make GRADE=rf``) from commit ``ac83872``, on the floorplan that run 33 led to: each bank in two sub-columns 8.448 um apart on the south core edge, with the R0 sub-columns half a track east of the 48 nm grid (bank 0 at x = 17.112 and 25.536 um, bank 1 at 52.056 and 60.480 um), and the 16 macro clock gates at x4 on buffers of their own. The routed DEF has the SHA-256 checksum ``e6e8ae8b58471bd4...``, and the flow rebuilt it byte for byte after commit ``4c188df`` changed how the constraints find the macro. Sign-off was recorded at ``03dbd14``.

.. image:: ../doc/layout-rf.png
   :width: 600

Flow
----

The clock tree stood with a register skew of 7.4 ps at SS and 12.9 ps at FF, and after repair and downsizing the flow's estimate was +15.4 ps of setup and +10.0 ps of hold. Global routing ended with 33 tracks over the adjusted capacity on 32 gcell edges, all with free tracks, mostly on M6 over the east double column, where the nets to the outer sub-column's pins and from the channel to the east zone cross it. The threshold recovery after it left +8.6 ps of setup in the flow's estimate. Detailed routing left no violation after the fourth optimization round (788 after the first). The first routing of run 33 had stopped at 1,015.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  power        3 of 3 items passed, 353 s
    PASS  drc          3 of 3 items passed, 356 s
    PASS  mutants      2 of 2 items passed, 387 s
    PASS  ir           2 of 2 items passed, 448 s
    PASS  goals        15 of 15 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dpd-rf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` had no row for the level yet. ``--record`` then gave ``SIGNOFF PASS dpd-rf: 28 passed`` and wrote the rows (commit ``03dbd14``). A whole sign-off took 7 minutes 33 seconds.

=============================================  =================================  ======================================
Target                                         Limit                              Run 34
=============================================  =================================  ======================================
Setup at SS                                    met, +10 ps kept                   +23.95 ps (lane 2 product, stage 16)
Hold at FF                                     met                                +9.30 ps
Macro clock gates, enable at SS and FF         met                                setup +131.55 ps, hold +161.92 ps
Macro clock pins at FF                         about 50 ps ahead of the mean      53.6 to 73.3 ps ahead (16 pins)
Power on the workload, SS                      at most 58.5 mW                    41.83 mW, 19.84 mW of it in the macros
Static drop, worse rail                        at most 1.5%                       1.066% (VDD), VSS 0.758%
Standard-cell area                             at most 6,050 um2                  5,606 um2
Outline                                        14,500 to 14,820 um2, 1.395-1.405  143.262 x 102.330 um, 14,660 um2, 1.400
Starting utilization                           53% within half a point            53.0% at floorplan, 55.5% routed
SLVT share, hold buffers                       at most 5.5%, at most 1,100        3.3%, 488
Spare cells                                    1.5%, every register within 15 um  2.65% (910 free in 65 clusters), 14.21 um
Slices, floorplan and scan check               2 um and bit order; every item     681 of 681 at 0.000 um; 24 of 24
Scan                                           16 chains flush                    16 chains of 334 to 335 flush
Reset                                          outputs known after reset          known and zero from edge 2, RTL and netlists
Registers                                      none constant, unobserved, equal   5,359, none
Latency, throughput, bit-exact                 19 fixed, 1 a cycle, every result  19, 1.000, 10 of 10 on RTL and both netlists
Coverage, mutants                              90%; 85% and 70%                   100% and 100%; 90% and 80%
Equivalence                                    netlist equal to RTL               sign-off ``equiv`` and ``rtl`` pass
=============================================  =================================  ======================================

Every stage keeps its budget (``make GRADE=rf stage-slack``). The tightest rows are 16 (+24.0 ps, a lane product's add) and 6 (+24.6 ps, the square root). The zones after routing stand at west 46.2%, channel 58.9%, east 58.1% and north 41.4%.

The power is 16.7 mW under the 58.5 mW that the 1228.8 MHz grade is held to and 3 mW under the plan's estimate of about 45 mW. The clock gates are why: the write clocks see an edge only on a table write, which the workload makes rarely, and the read clocks of the active bank run only for samples.

Not checked here: the hand-off views (run 35 or later), ``make signoff`` from a clean clone, and the 2.1 layouts of the bases, whose DEFs were not rebuilt in this run. The bases' routed DEFs were rebuilt byte for byte (c620f832, 404a518f) in the same tree after the floorplan, clock and constraint changes.
