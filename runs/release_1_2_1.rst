Release 1.2.1: early Liberty models
===================================

Release 1.2's models gave each output one clock-to-output table, the latest path without derates, which the chip's
early analysis also read at its 5% early derate. ``make model-match`` on r16 reported that side without judging it:
the model lay above the flat macro's earliest arrival by up to 183.7 ps at SS (``seg_tready``), 140.7 ps at TT and
114.9 ps at FF, and 313, 282 and 9 of the 324 outputs missed the specification's 3% or 10 ps. The README showed the
models as passing.

Change
------

``flow/scripts/timing_model.tcl`` writes, in each corner's one-corner session and after the late model, an early
model: the late model with each output's ``cell_rise``, ``cell_fall``, ``rise_transition`` and ``fall_transition``
tables taken from the earliest path from its clock, without derates, at each of the table's seven loads. The port
load reaches the reduced parasitic nets only once the SPEF is read again (a probe session without it gave the same
latest arrival at ``out_tvalid``, 656.56 ps, at 2.88 and at 10 fF), so the script reads the SPEF once a load, about 40 s each, and a corner's two
models now take about 8 minutes instead of 4. ``scripts/model_match.tcl`` judges the early model's arcs at the
SDC's early cell derate against the earliest arrival (hold slack against a zero output delay plus the hold
uncertainty), as it judges the late ones. ``scripts/check_views.tcl`` reads the early models, and requires each
corner's early clock-to-output at the smallest load to be at most the late one and to order with the corners.

How the chip reads the two models was tried once in OpenSTA, on a scratch top that instantiates the macro and
captures ``out_tvalid`` in a DFFHQNx1, with ``read_liberty -max rodeo_ktls_ss.lib``, ``read_liberty -min
rodeo_ktls_ss_early.lib``, propagated clocks and the 5% derates: the setup path took the late arc (637.70 ps nominal,
669.58 ps derated) and the hold path the early one (449.67 ps, 427.18 ps). With ideal clocks OpenSTA takes the
models' clock-tree arcs off both (341.40 and 214.96 ps). This top is not part of the repository.

Runs
----

Scratch, 4 threads a corner, on a copy of r16's database and SPEF: the three corners' models in 10 minutes side by
side, then ``model_match.tcl`` at each corner (all pass, early differences 0.2, 0.1 and 0.1 ps) and the bad inputs:

- ``tests/cases/late_as_early_model.tcl`` (the late model given as the early one, as release 1.2 had it): 313 early
  arcs fail at SS, the first ``FAIL model ss: axil_arready early 505.0 ps in the model, 381.7 ps flat``.
- ``tclsh tests/cases/slow_output_arc.tcl .../rodeo_ktls_ss_early.lib out_tvalid`` (the fault ``late_early_arc``):
  ``FAIL model ss: out_tvalid early 468.6 ps in the model, 440.1 ps flat``, 1 of 1,328 arcs.
- ``tests/cases/nominal_model.tcl`` (now copying the early model beside the nominal one): setup and hold arcs fail
  as before.

The late models written at 4 threads differ from r16's in one place: ``write_timing_model`` gave ``scan_en``'s
``clk`` and ``lite_clk`` arcs in the other order, with the same values. At the flow's pinned 8 threads the order is
r16's (below).

Run r18
-------

Run r18 is the release of the views and their sign-off on r16's database, in r16's clone, with ``build`` r16's folder
and the locked limits beside the clone:

1. ``make -o finish release RELEASE_RUN=r16 RELEASE_COMMIT=7e75a9f`` of 4fca0ad. Every layout stage and the abstract
   were kept ("inputs unchanged"); the models took 482, 490 and about 480 s a corner on the pinned 8 threads. The nine
   files that ``views-1.2/`` has came out equal to it byte for byte, heading lines included, and the three early
   models were new (``views-1.2.1/``, 914b2ec). ``make release-files`` of 4fca0ad on r17's database (equal to
   r16's) wrote the same twelve files byte for byte.
2. ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` of 914b2ec, 23:40 to 00:48, exit 0::

    PASS  rebuilt      12 of 12 items passed, 3 s
    PASS  slack        36 of 36 items passed, 1247 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  mutants      2 of 2 items passed, 1791 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 306 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=79347 ... cell_area_um2=11082 ... power_mw=65.009 period_ns=1 setup_slack_ns=0.012774 hold_slack_ns=0.011733 ...
    SIGNOFF PASS rodeo_ktls: 31 passed; not applicable: frozen, antenna, levels

   Its ``report.json`` gives the verdict PASS with ``release`` true and nothing in ``not_run``. The faults now include
   ``late_early_arc``.

The project's checks in the same run, each also failing on its bad input (views, model match with the nominal model
and with the late model as the early one, pin order)::

    pass views: all checks in build/rodeo_ktls/views
    ss: 1328 arcs compared (setup 340, hold 340, clock to output 324, earliest clock to output 324) on 664 ports
    ss output: largest difference 11.3 ps (scan_out[2])
    ss early: largest difference 0.2 ps (scan_out[5])
    tt output: largest difference 7.8 ps (scan_out[2])
    tt early: largest difference 0.1 ps (scan_out[4])
    ff output: largest difference 5.8 ps (scan_out[2])
    ff early: largest difference 0.1 ps (scan_out[4])
    pass model ss: 1328 arcs within 3% or 10 ps of the flat block with its derates
    FAIL model ss: axil_arready early 505.0 ps in the model, 381.7 ps flat      (late model as the early one)

At SS, from ``model_match_ss.txt``: ``out_tvalid`` latest 702.0 ps in the model against 702.7 flat, earliest 440.1
against 440.1; ``seg_tready`` 682.7 against 683.5, and 425.7 against 425.7.

The layout is r16's, so the picture of release 1.2 stands (``release_1_2.png``).

Unchecked
---------

The early model's transition tables are taken at the earliest path too, and no check compares them. The chip-side
reading of the two models was tried once on a scratch top, in OpenSTA only. The drc windows are those of the earlier
runs.
