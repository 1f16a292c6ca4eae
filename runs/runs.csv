run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,2026-12-20,d317567,synth,-27.6,-48.8,,,,6613.6,LANES 4 trial: 28895 cells and 5743 registers with ideal clocks
02,2026-12-20,d317567,synth,-13.5,-110.3,,,,8149.3,LANES 6: 34218 cells and 6692 registers with ideal clocks
03,2026-12-20,a3616d4,place,-5.5,-7.7,-12.0,0.099,,9055,scan chains stitched 16 x 418 and slice columns placed; ideal clocks and unbuffered ports
04,2026-12-20,a3616d4-dirty,route,14.5,0.0,10.0,0,12,9117,ports buffered and tree built with the macros on its leaves; 12 M4 spacing and short markers at the abutted macros stopped the final report
05,2026-12-20,a3616d4-dirty,final,10.9,0.0,8.5,0,0,9322,0.96 um between the macros of a column; sign-off failed ir (VSS 3.18%) and drc (57 M7.W.2 markers)
06,2026-12-20,a3616d4-dirty,final,16.9,0.0,7.6,0,0,9314,M9 straps every 5.4 um for each net and two cut columns in the macro stacks; SIGNOFF PASS with setup +21.7 ps and hold +7.5 ps
07,2026-12-20,a3616d4-dirty,final,18.6,0.0,9.3,0,0,9306,each macro clock on a leaf buffer of its own; SIGNOFF PASS with setup +26.6 ps and hold +9.1 ps and clock slew 26.0 ps
08,2026-12-20,f07e236,final,14.5,0.0,7.8,0,0,9118,RTL freeze: basis fed from the top's pipeline and shared adder trees (33644 cells); SIGNOFF PASS with setup +14.5 ps and hold +7.8 ps
09,2026-12-20,f289be2,final,14.5,0.0,7.8,0,0,9118,outline set directly at the frozen 152.851 x 109.753 um; same layout; SIGNOFF PASS recorded in runs/signoff.csv
10,2026-12-20,26a4bd0,final,14.5,0.0,7.8,0,0,9118,make signoff from a clean clone with an empty HOME in 16 min 38 s: SIGNOFF PASS with record 18 of 18 and every own check passed; same figures as run 09
11,2026-12-20,5be1092,final,28.0,0.0,8.4,0,0,9008,outline on the placement grid at 153.468 x 109.620 um (1.400:1) from the floorplan on; SIGNOFF PASS with setup +28.0 ps and hold +8.4 ps; figures recorded
12,2026-12-20,93ddf2f,final,28.0,0.0,8.4,0,0,9008,"first release candidate: make signoff from a clean clone with an empty HOME in 35 min 38 s and signoff --release both SIGNOFF PASS with nothing open; same layout and figures as run 11; make views -j4 from a clean clone then stopped in the flow, whose steps ran side by side"
13,2026-12-21,3ecc11a,final,28.0,0.0,8.4,0,0,9008,release 1.0: make signoff from a clean clone with an empty HOME in 32 min 14 s and signoff --release both SIGNOFF PASS with nothing open; make views -j4 from a clean clone passed; same layout and figures as run 11
14,2026-12-21,b429e3c,final,19.3,0.0,9.4,0,0,9195,"spare cells: 81 clusters of 13 gates a flop and two ties added after global placement; the first build left the spare flops' clock pins open and failed structure, the second failed only record; the third SIGNOFF PASS with the record renewed; own checks and make views passed"
15,2026-12-21,6b9e99d,eco,19.3,0.0,9.4,0,0,9195,metal-only ECO rehearsal (symmetric output saturation; not released) on the run 14 layout: 38 spare gates rewired and 92 nets routed again with no cell added moved or resized; SIGNOFF PASS dpd-eco with the base layers frozen
16,2026-12-21,4050b8a,final,19.3,0.0,9.4,0,0,9195,release 1.1: make signoff from a clean clone with an empty HOME in 31 min 36 s and signoff --release both SIGNOFF PASS with nothing open; same DEF and figures as run 14; make eco on the same clone repeated run 15 (same patched DEF) with SIGNOFF PASS dpd-eco
17,2026-12-21,e7a595f,final,19.3,0.0,9.4,0,0,9195,power and area breakdown of release 1.1 from its sign-off power table: cells 25.99 of 60.69 mW (registers 11.39 and clock tree 3.70 mW); 1405 of 2204 hold buffers on scan inputs whose chain neighbour hangs on another leaf and 279 on macro inputs; 768 registers with a tied D
18,2026-12-21,e7a595f,views,19.3,,9.4,,,,views of the ECO rehearsal (DEF 9c2db519) from its own sign-off through VIEWS_RESULTS and VIEWS_SIGNOFF: 13 views and 8 checks passed in 16 min 51 s; clock arrival 284.275 ps at SS and 155.749 ps at FF; Liberty within 0.421 ps at SS and 0.179 ps at FF; hand-off within 0.001 ps; LEF and placement script equal to release 1.1's; the ECO layout with the release sign-off fails the lookup
19,2026-12-21,07c5170,final,16.1,0.0,,0,0,9013,power and area levers judged one by one from run 14's placement (trials A to B1 in build/exp): chains by leaf and early macro clocks 2204 to 552 hold buffers; threshold recovery after the global route; downsizing; leaves of 40 sinks and buffers up to BUFx10; power-priced placement; best B1 58.34 mW and +20.7 ps at sign-off (--only power and slack)
20,2026-12-21,b6f4114,final,20.5,0.0,8.9,0,0,9015,release 1.2 layout: first build failed electrical (24 pins at 0.3241 ns slew after downsizing) and was fixed by a 0.7 load share; second SIGNOFF OPEN dpd 27 passed with the record renewed and the cell area goal (6125 um2 against 6050) pending; 58.35 mW and 391 hold buffers; views failed the SS hand-off check by 0.141 ps until handoff_sdc wrote the reference register's midpoint; make eco SIGNOFF PASS dpd-eco with its record renewed
21,2026-12-21,f14ece3,final,20.5,0.0,8.9,0,0,9015,release 1.2 from a clean clone with an empty HOME: make signoff in 40 min 7 s to the same DEF as run 20 with SIGNOFF OPEN dpd 28 passed (record 19 of 19; area goal open) and every own and view check passing; --release SIGNOFF FAIL on the open area goal alone; make eco SIGNOFF PASS dpd-eco 30 passed (same patched DEF as run 20); CI passed in 12 min 30 s
22,2026-12-21,bf986dc,synth,12.0,0.0,,,,7587.0,constant unobserved and equal registers taken out of the RTL: 5358 registers against 6320 and 7587 um2 of cells and macros against 8017; register check fails on release 1.2 (859 constant 64 unobserved 35 equal) and passes on the new netlist; bench mutants coverage equivalence and proofs pass
23,2026-12-21,a1631b1,final,28.9,0.0,9.8,0,0,8439,layout of the second freeze on its own outline (2765 sites x 395 rows; 52.7% at the floorplan; columns over the full core height): SIGNOFF FAIL dpd 27 passed with the record to renew and the die-area goal open (first run also failed a pending row without its bound); 56.50 mW; 5549 um2 of cells; 379 hold buffers; every own check passed; rebuilt on a new machine to the same DEF c620f832 with the views built and checked; make eco 38 spares in 10 clusters and 91 nets rerouted
24,2026-12-21,7323f68,final,28.9,0.0,9.8,0,0,8439,release 1.3 record on the layout of run 23 (DEF c620f832) with the restated die-area limits and an IR goal of 1.5%: --record SIGNOFF PASS dpd 28 passed and dpd-eco 29 passed (ECO DEF ea2afb19); --release SIGNOFF PASS dpd 29 passed; ECO layout's views built with 8 of 8 checks
25,2026-12-21,e264160,final,28.9,0.0,9.8,0,0,8439,release 1.3 from a clean clone with an empty HOME: make signoff in 41 min 11 s to the same DEF c620f832 with SIGNOFF PASS dpd 28 passed and SIGNOFF PASS dpd-eco 29 passed (ECO DEF ea2afb19) and every own and view check passing; --release SIGNOFF PASS dpd 28 passed (lock N/A without the reference folder)
26,2026-12-21,f4cfc68,final,8.3,0.0,,6,,,trial of the RTL of release 1.3 at the 1474.56 MHz period (678.1 ps) in a scratch work tree: flow timing +8.3 ps with 7.7% SLVT and 601 hold buffers and no sign-off; decided the deeper pipeline
27,2026-12-21,ca564b6,final,20.6,0.0,9.3,,0,8967,first layout of the 1474.56 MHz grade (DEEP_PIPELINE with the sum of squares split at six rows): SIGNOFF FAIL dpd-1474 28 passed with no record yet; 70.90 mW; 0.91% IR; own checks passed but the register check (1 constant and 1 equal register in the split); decided to keep the release split of the sum of squares
28,2026-12-21,e2d98d0,final,11.65,0.0,10.07,3,0,8965,layout of the 1474.56 MHz grade from RTL 0368725 (6480 registers; DEF 404a518f): --record SIGNOFF PASS dpd-1474 28 passed; --release SIGNOFF PASS dpd-1474 29 passed; 71.17 mW; IR 0.83%/1.03%; 4.3% SLVT; 481 hold buffers; 55.8% at the floorplan; LEF byte-equal to the 1228.8 MHz grade's; 1228.8 MHz grade rebuilt to DEF c620f832 and --release SIGNOFF PASS dpd 29 passed on the release record
29,2026-12-21,708926d,final,11.65,0.0,10.07,3,0,8965,release 2.0 from a clean clone (figures of the 1474.56 MHz grade; the 1228.8 MHz grade gives those of run 25) with an empty HOME: make signoff of both grades and the ECO in 75 min 46 s; SIGNOFF PASS dpd 28 passed (DEF c620f832) and dpd-eco 29 passed (ECO DEF ea2afb19) and dpd-1474 28 passed (DEF 404a518f); every own and view check and lef_compare passed; --release on the clone SIGNOFF PASS dpd-1474 28 passed and dpd 28 passed (record 19 of 19; lock N/A without the reference folder)
30,2026-12-22,4f1e391,final,12.59,0.0,9.76,0,0,8439,release 2.1 in metal on both grades (bases rebuilt to DEFs c620f832 and 404a518f): 1228.8 MHz 19 gates 2 buffers 1 spare flop (DEF f599d3f5) setup +12.59 hold +9.76 ps 56.51 mW; 1474.56 MHz 20 gates 3 buffers 1 inverter pair 1 spare flop (DEF a1bb5f12) setup +11.12 hold +10.07 ps 71.18 mW; --record SIGNOFF PASS 29 passed and --release SIGNOFF PASS 30 passed for dpd-return and dpd-1474-return; four tries to meet setup; make eco-stops showed six stops; rehearsal 28 gates
31,2026-12-22,e8e8ce9,final,12.59,0.0,9.76,0,0,8439,release 2.1 from a clean clone with an empty HOME: make signoff of both grades side by side exit 2 after 89 min 36 s; SIGNOFF PASS dpd 28 and dpd-1474 28 and dpd-return 29 and dpd-1474-return 29 passed; DEFs c620f832 404a518f f599d3f5 a1bb5f12 as run 30; every own check passed; the hand-off SDC writer refused the shift SDC of all four layouts (fixed in 0f3df5d and the views then built in the same tree); CI passed in 44 min 58 s beside it
32,2026-12-22,6f9603d,final,12.59,0.0,9.76,0,0,8439,release 2.1 from a clean clone of 6f9603d (code of 0f3df5d) with an empty HOME: make signoff of both grades side by side exit 0 after 103 min 13 s; SIGNOFF PASS dpd 28 and dpd-1474 28 and dpd-return 29 and dpd-1474-return 29 passed; DEFs c620f832 404a518f f599d3f5 a1bb5f12 as run 30; every own check and the views of all four layouts (13 views and 8 checks each) and lef_compare passed; --release on the clone SIGNOFF PASS for all four (record 19 of 19; frozen 7 of 7); pictures of both 2.1 layouts at 21fe272; make eco-rehearsal after it exit 2: 28 gates and own checks passed but SIGNOFF FAIL dpd-eco on record (setup +0.79 ps against +28.8 recorded; DEF 64dc047d)
33,2026-12-22,15f82aa-dirty,place,-10.3,-12.3,,0.0997,,,register-file derivative on 2653 x 379: double columns on the south edge; zones west 46.5 channel 59.3 east 58.1 north 41.4%; floorplan check 24 of 24; then 1015 M4 faults at the R0 macros' pins in detailed routing until the plan shifted them half a track (28935a9)
34,2026-12-22,ac83872,final,23.95,0.0,9.30,0,0,5606,register-file derivative routed and signed off: DEF e6e8ae8b; SIGNOFF FAIL on record then --record SIGNOFF PASS 28 and --release SIGNOFF PASS 29 (03dbd14); 41.83 mW; IR 1.07%; 488 hold buffers; 3.3% SLVT; floorplan 24 of 24; 13 views and 8 checks; LEF pins as release 2.0; bases rebuilt to c620f832 and 404a518f
35,2026-12-22,eb114b5,final,23.95,0.0,9.30,0,0,5606,release 2.2 from a clean clone of eb114b5 with an empty HOME: make signoff exit 0 after 66 min 24 s; DEFs c620f832 404a518f f599d3f5 a1bb5f12 e6e8ae8b; SIGNOFF PASS dpd 28 dpd-1474 28 dpd-return 29 dpd-1474-return 29 dpd-rf 28 passed; every own check, 13 views and 8 checks of each layout, lef_compare and lef_pin_order passed; --release on the clone SIGNOFF PASS for all five (record 19 of 19); CI passed in 20 min 51 s beside it
36,2026-12-23,a9c435f,final,28.89,0.0,9.76,0,0,5549,goals on setup_slack_ns (1228.8 MHz grade) and on each grade's latency (19 and 23) and the SLVT ceiling by grade (5.5 or 35) from a clean clone: make signoff exit 0 after 62 min 38 s on the same DEFs c620f832 404a518f f599d3f5 a1bb5f12 e6e8ae8b; SIGNOFF PASS dpd 28 dpd-return 29 dpd-1474 28 dpd-1474-return 29 dpd-rf 28; --release PASS for all five (record 19 of 19); rehearsal 64dc047d setup +0.79 ps SIGNOFF OPEN dpd-eco on goals and record (9f52200); SLVT 3.3 to 4.3% within each ceiling; vt-share-stops 5 of 5 in CI (24 min 4 s)
