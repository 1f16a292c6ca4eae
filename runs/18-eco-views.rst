Run 18: views of the ECO rehearsal
==================================

Run 18 wrote the chip-integration views of the metal-only ECO rehearsal (run 15, DEF ``9c2db519``) and ran every check of the views on them. Until now ``flow/views.mk`` looked up sign-off's parasitics under the fixed path ``build/flow/results/6_final.def``, and its fallback extracted them with ``signoff/dpd.toml``. Neither could serve a layout from another folder without an edit. The lookup now keys the DEF by its path under ``VIEWS_RESULTS`` from the project's root, which is how a sign-off configuration names it, and the fallback takes its configuration from ``VIEWS_SIGNOFF_CONFIG`` (``signoff/dpd.toml`` unless set). Where the views are not written to ``build/views``, the fallback extracts into their own ``work/signoff`` folder, so the release's extraction in ``build/signoff/views`` is kept. With no variables set, ``make views`` runs the same commands as before. Under ``make -n`` the only change is in the lookup's arguments.

The key is not read from the report, because the rehearsal's report lists two DEFs: its own and the release's, which ``[frozen]`` names as its start. Picking a DEF there by checksum would take the release DEF, and so would the old lookup, which gave the release layout the rehearsal's parasitics::

    python3 scripts/signoff_parasitics.py --require --report build/signoff/eco/report.json --def build/flow/results/6_final.def SS FF
    build/signoff/eco/parasitics/SS.spef build/signoff/eco/parasitics/FF.spef

The lookup therefore also passes the layout's GDS. Wherever a report lists a GDS, the layout's own GDS must be listed with its present checksum. A whole sign-off lists the GDS that it checked, and a frozen start is listed by its DEF alone, so the same pair now fails with ``signoff_parasitics: build/signoff/eco/report.json lists no input build/flow/results/6_final.gds``. A ``--only parasitics`` run lists no GDS, and there the DEF decides as before.

Build and checks
----------------

The views were written from the root of a working copy at commit ``e7a595f``, with the changes above not yet committed, and with 4 threads::

    make views VIEWS_RESULTS=build/eco/flow/results VIEWS_SIGNOFF=build/signoff/eco VIEWS_DIR=build/eco/views

It ended with exit code 0 after 16 minutes 51 seconds::

    views: parasitics from build/signoff/eco/parasitics
    handoff_sdc: SS mean arrival 284.275 ps, gen_lane[0].u_lane.u_cmul.product_q_r[28]$_DFF_P_ at 259.078 to 309.471 ps, spread 25.197 ps
    handoff_sdc: FF mean arrival 155.749 ps, u_static.u_slope_mul.rows_r[146]$_DFF_P_ at 144.185 to 167.315 ps, spread 11.565 ps
    lef_check: 5 passed, 0 failed
    placement_check: 6 passed, 0 failed
    PASS compare_timing: 12 rows agree within 1.0 ps, largest difference 0.421 ps
    PASS compare_timing: 12 rows agree within 1.0 ps, largest difference 0.179 ps
    PASS compare_timing: 14 rows agree within 0.05 ps, largest difference 0.001 ps
    views: 13 views in build/eco/views, 8 checks passed

All four checks of the hand-off constraints (both modes at SS and FF) agreed within 0.001 ps. The table sets the rehearsal's views beside the release views in ``build/views``, which were written from the release DEF (``e9588f32``) and sign-off's parasitics of it.

=================================================  ====================  ====================
Figure                                             Release 1.1           Rehearsal
=================================================  ====================  ====================
Mean clock arrival at SS, spread (ps)              284.252, 25.269       284.275, 25.197
Mean clock arrival at FF, spread (ps)              155.737, 12.199       155.749, 11.565
Hand-off against sign-off, largest (ps)            0.002                 0.001
Liberty against flat at SS, largest (ps)           0.417                 0.421
Liberty against flat at FF, largest (ps)           0.177                 0.179
Clock to ``out_*`` at SS, flat, long/short (ps)    426.972, 355.505      427.147, 355.937
Setup at SS, ``out_*`` slack, functional (ps)      +243.953              +243.729
Setup at SS, whole block, functional (ps)          +19.280               +19.280
Hold at FF, whole block (ps)                       +9.360                +9.360
``dpd.lef``, ``dpd_place.tcl``                     (reference)           equal, byte for byte
Abstract and placement script checks               5 of 5, 6 of 6        5 of 5, 6 of 6
=================================================  ====================  ====================

The outline, pins and placement script did not change, as expected of a change in metal alone. Four lines change in each hand-off SDC file: the arrival, in its comment and its setting, the spread, and the register that the comment names. The clock arrival moved by 0.023 ps at SS and 0.012 ps at FF, although the tree was frozen. The shortest clock-to-output arc grew by 0.43 ps at SS. The patch's spares and rerouted nets lie in the eastern columns beside the output registers, so coupling to them is probably the cause, but this was not traced. The output slack matches the rehearsal's sign-off (+244.0 and +243.7 ps in run 15).

Mismatched sign-off and fallback
--------------------------------

The rehearsal's layout paired with the release's sign-off stopped at the lookup, after the views that need no parasitics had been written::

    make views VIEWS_RESULTS=build/eco/flow/results VIEWS_SIGNOFF=build/signoff/full VIEWS_DIR=build/eco/views-mismatch
    signoff_parasitics: build/signoff/full/report.json lists no input build/eco/flow/results/6_final.def
    make: *** [flow/views.mk:76: build/eco/views-mismatch/work/parasitics.txt] Error 1

The fallback was run for the lookup alone, with no sign-off folder given::

    make build/eco/views-fallback/work/parasitics.txt VIEWS_RESULTS=build/eco/flow/results \
        VIEWS_SIGNOFF_CONFIG=signoff/dpd-eco.toml VIEWS_DIR=build/eco/views-fallback
    views: no sign-off of this layout, extracting its parasitics
    PASS  parasitics   3 of 3 items passed, 192 s
    views: parasitics from build/eco/views-fallback/work/signoff/parasitics

It took 3 minutes 18 seconds. The SS and FF SPEF files that it wrote equal those of the rehearsal's sign-off, except for the date line.

Not run
-------

- A plain ``make views`` was not run, so the release views in ``build/views`` were not written again. Their lookup was checked with the script alone. It still names ``build/signoff/full/parasitics`` for the release DEF and GDS. Because ``flow/views.mk`` changed, the views stamp changed too, and the next ``make views`` will write the release views again.
- No views were built from the fallback's parasitics. A fallback with ``signoff/dpd.toml`` on the rehearsal's layout was not tried. It would extract the release layout, and the lookup after it would then fail.
- The rehearsal is not released, and no SoC-level run has used these views.
