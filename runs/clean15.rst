Run clean15: the dispatcher repair laid out by release 1.0.1's flow
===================================================================

Commit 639e8fb (the dispatcher's third-slot repair of commit ff846cc, its
bench run and release 1.0.1's flow of both levels, restored in commit
46f43ad), a fresh clone with an empty build folder on a newly started
machine. The partition's layout (``make route-qr_engine eco-qr_engine
views-eco-qr_engine QR_ENGINE_CORES=12``) ran first on a clone of commit
a428248, whose partition inputs (RTL, constraints, flow and Makefile) are
byte for byte those of 639e8fb; the clone was then moved to 639e8fb and
``SIGNOFF_FROM=qr_engine_signoff make signoff`` went on from the
partition's sign-off, keeping its layout. A local ``.ci/run`` on a clean
clone of 639e8fb ran beside it, pinned to 3 cores that the top's build could
use too.

===================== ======== ==================================================
Step                  Time     Outcome
===================== ======== ==================================================
qr_engine_layout      about    pass on 12 threads (started by hand, above): the
                      84 min   same layout as runs main54 and clean12
qr_engine_signoff     37 min   **SIGNOFF PASS qr_engine: 28 passed**
                               (``--record``, 4 cores of its own); every figure
                               equal to runs/signoff.csv (setup +16.1 ps, hold
                               +14.4 ps, cell area 9,153.7 um2, power 45.55 mW,
                               68,017 cells); mutants 2 of 2, mutant 102's
                               proofs in 8.4 and 9.1 s of the 17 s limit
gre_top_place         910 s    pass, 4 threads
gre_top_cts           431 s    pass, 6 threads: 1,265 repair buffers; setup
                               -66.9 ps and hold +8.5 ps after the tree's
                               repair (estimated)
gre_top_route         3,314 s  pass, 10 threads: 6.52% of the resources, 0
                               overflow, setup +0.5 ps and hold +23.8 ps after
                               global route's repair; detailed routing 13,589,
                               3,004, 2,377, 213, 65, 12, 12, 0 violations (40
                               min)
gre_top_eco           4,753 s  passed, but wrote a database with **728 routing
                               violations**: setup -9.5 ps and hold -13.7 ps
                               before repair (extracted), 139 cells resized, 30
                               hold and 10 slew buffers, 152 cells changed and
                               5,248 nets released; the router stopped twice on
                               DRT-1231 (a pin without access point, SE of
                               spine_data[0][53] and SI of
                               u_ch_rx/skid_data[0][109]), and its third start
                               went 11,219, 1,921, 1,335, 836, 774, 757, 747,
                               733, 733, 729, 728 and stayed at 728
gre_top_slew          388 s    pass (routed held on the same database)
gre_top_balance       275 s    pass
gre_top_hold          121 s    **FAIL**: repair_timing stopped with RSZ-0074
                               (no tree from the global routes of
                               u_sorter/net11152, 1 of 27 pins reached)
===================== ======== ==================================================

The chain was stopped after the hold stage failed; the top's sign-off, the
own checks and the flat run did not run on it. Of the ECO's 728 markers
370 are end-of-line keep-outs, 178 shorts (47 with VSS) and 72 metal
spacings, 562 of them inside x 180 to 300 um, y 200 to 240 um: the
collector's dense part of the cross channel, where the top's earlier ECO
trials left their markers too (runs/gre_top_main4.rst). Release 1.0's ECO
stage had routed to 0 in 8 passes (runs/clean12.rst) on a placement that
the RTL change has since moved.

.. image:: gre_top_clean15_eco_markers.png
   :width: 600

*The ECO stage's 728 markers on run clean15's ECO database (red, shorts in
magenta) over the die and the eight partitions (grey); made by
``openroad -python -exit scripts/marker_picture.py`` from the database and
build/gre_top/main/reports/asap7/gre_top/eco/5_4_eco_drc.rpt. They sit in
the cross channel between u_qr_0 and u_qr_2 and at its mouth by the hub,
and down spine A.*

The ECO stage passed whatever violations its router left: flow/eco/eco.tcl
writes the database after the router's last pass. Release 1.1's flow had
added a step that routes every net of a marker again around its old shapes
and fails when markers remain after three such routings
(flow/eco/droute_markers.tcl, commit 42d6869).

Marker rerouting by hand
------------------------

flow/eco/droute_markers.tcl on a copy of the ECO database and its report
(flow variant ecofix, the ORFS ``run`` target with the stage's settings,
14 threads), after the chain was stopped: round 1 released the 447 signal
and clock nets named in the 728 markers and routed them again with every
other wire in place, 5,942, 926, 546, 237, 144, 31, 11, 9, 9, 1 and 1
violations in 40 minutes (the first pass 16 of them); the one left was an
M3 spacing between u_collector/_3178_ and VSS at (257.5, 220.3) um. Round
2 routed that net again (15, 3, 3, 2, 2, 1, 1, 1, 1) and left the same
marker; the step draws the net's guides around its old shapes, which
probably keeps it beside the rail (a reading of the script, not tested);
round 3 was running when the session's runs stopped, and the step fails
after it if the marker stays. No database of this run is free of markers,
so its slew, balance and hold stages, the top's sign-off and the flat run
were not run on one. A marker against a supply rail needs the net's guides
moved off the rail, or the cell's pin reached another way, which the step
does not do. The
step now follows the ECO's router in the top's ECO stage (commit c6b485e),
so the stage fails when markers remain.

Local CI
--------

``.ci/run`` on a clean clone of 639e8fb, ``HOME`` empty, pinned to 3 cores
beside the layout: 23 passed, 0 failed, 0 listed misses, in about 47
minutes; the partition's control mutants passed under the pending row
(nothing failed under it). The top's function sign-off (``--only
lock,design,bench,coverage,mutants``, 3 cores, beside the partition's
layout): PASS for each, bench 16 of 16 with the new run, mutants 2 of 2
(survivors 15, 97 and 101, as before).

Partition release trial
-----------------------

``taskset -c 11-14 signoff run signoff/qr_engine.toml --release -j 4`` on
this build after the partition's sign-off, beside the top's routing (48
min): **SIGNOFF PASS qr_engine: 29 passed**, record 17 of 17, mutants 2 of
2 (mutant 102's proofs in 9.6 and 8.5 s).
