Run 29: release 2.0 from a clean clone
======================================

Run 29 rebuilt release 2.0 (commit ``708926d``) from a clean clone, with ``build/`` linked to an empty folder under ``/var/cache``, an empty ``HOME`` and an environment of ``PATH`` alone. ``make signoff`` built and signed off the 1228.8 MHz grade, its own checks, its views and the ECO rehearsal, then the 1474.56 MHz grade, its own checks, its views and the comparison of its LEF with the 1228.8 MHz grade's. All runs used the thread counts that the configuration and the make files set. No reference folder stood beside the clone, so sign-off's ``lock`` check was not applicable. In the working copy ``signoff lock`` passes with 5 of 5 locked files.

``make signoff`` took 75 minutes 46 seconds and exited 0::

    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    views: 13 views in build/views, 8 checks passed
    SIGNOFF PASS dpd-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    views: 13 views in build/1474/views, 8 checks passed
    PASS lef_compare: outline, pins and obstructions are the same
    make signoff exit 0 after 4546 s

The routed DEFs came out as before:

==============================  ==================================================================
Layout                          SHA-256 of ``6_final.def``
==============================  ==================================================================
1228.8 MHz grade                ``c620f832833a44aff7e9e9c17bc1e3d0c0b09992e1bf221ae6b6d5ab50fe9ada``
ECO rehearsal                   ``ea2afb192029c2f1`` (first 16 digits)
1474.56 MHz grade               ``404a518fb91c4e79c1522ec805b49dbe0d7a397250e7c3d58e628469f0b04763``
==============================  ==================================================================

The 1228.8 MHz layout is that of release 1.3, and the 1474.56 MHz layout that of run 28. Every own check passed on both grades with the figures of runs 25 and 28: SLVT 3.4% and 4.3%, 379 and 481 hold buffers, spares 2.58% and 2.41% with the farthest register 14.83 and 14.82 um from a cluster, 681 slice registers in place, 24 of 24 floorplan and scan items, chains of 334 to 335 and 404 to 406 flops flushing, the reset simulation on the RTL and both netlists, and the register check (5,358 and 6,480 registers). The stage tables give +28.9 ps at stage 16 and +11.7 ps at stage 3. The hand-off SDC of the 1474.56 MHz grade sets ``period 678.1`` as a number, and that of the 1228.8 MHz grade ``period 813.8``.

The release bars were then run on the clone, on the committed record::

    signoff run signoff/dpd-1474.toml --release --out build/1474/signoff/release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd-1474: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    signoff run signoff/dpd.toml --release --out build/signoff/release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

They took 8 minutes 29 seconds and 6 minutes 39 seconds. With the lock not applicable they count 28 passed checks, where the working copy counts 29.

CI
--

``.ci/run`` on a clean clone of ``708926d`` with an empty ``HOME`` passed in 17 minutes 24 seconds, run at a lower priority beside this run on the same machine. At commit ``431bfc2``, beside two sign-off runs, it took 21 minutes 53 seconds. It runs the proofs at both settings, then for each grade the lock, design and bench checks (with mutants and coverage for the 1228.8 MHz grade), synthesis, the register check, the flow through placement, the placed equivalence, the early sign-off and the floorplan check.
