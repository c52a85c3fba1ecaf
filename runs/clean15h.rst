Run clean15h: the hold stage again on run clean15m's build
==========================================================

Run clean15m's build (runs/clean15m.rst), kept on the same machine: the
partition and the top up to its balance stage are that run's, and only the
hold stage ran again, each time from the balance stage's routed database, on
10 threads as make signoff runs it (``make gre_top-hold GRE_TOP_CORES=10``).
The first trial ran in the build's own work folder; the later ones each in
a folder of their own (``GRE_TOP_RUN=NAME``, the balance database copied
in), so that the sign-off of the first could go on reading its files.

Where the u_sorter markers came from
------------------------------------

``drt::check_drc`` on a box of 2 um around run clean15m's four M3
end-of-line markers (u_sorter/net11174 against u_sorter/net8421 at (94.83,
198.91) um), on each stage's routed database: none on the ECO stage's (eco
and ecoa), the slew stage's or the balance stage's; all four on the hold
stage's 5_route.odb and 6_final.odb. u_sorter/net11174 was one of the 70
nets that the hold stage routed again, and u_sorter/net8421 was held. The
held routing (flow/eco/route_changed.tcl) gives every held net's wires to
the router as special wires, and the router's report had counted 0.

The check of the routed nets
----------------------------

flow/eco/check_routed.tcl runs ``drt::check_drc`` on the box of each routed
net's wires, 1 um wider on each side, and counts a marker that names a
routed net and that a second check on a box 1 um around it finds again. On
a box of 100 um around the u_sorter site the checker reported 149 markers,
most at the edges of its own work regions; six of those, each checked again
on a box of 2 um, were not found again, and the four u_sorter markers were.
With u_sorter/net11174 and u_sorter/net8421 listed, it finds the 4 markers
on run clean15m's hold database and 0 on its balance database.

Trial hold (commit f2bcecc): the check inside route_changed.tcl's own
session, after the held nets were made regular again, and the setup repair
to 10 ps. Setup from -5.7 to +10.3 ps at the top's views (25 cells resized,
21 of them to a faster Vt; 1 buffer, 1 clone, 2 pin swaps), hold from -24.2
to +5.0 ps with 36 buffers; 63 cells changed, 128 nets routed with 37,253
held: the router counted 1 violation (a short on M2 between u_sorter/_10457_
and u_sorter/net8865) and the check 1, the same; a second pass routed those
2 nets with 0 and 0. Held wires unchanged (scripts/check_eco_wires.py PASS,
its perturbed copy FAIL), finish and GDS.

* Flat timing (scripts/flat_timing.sh -r s17, make signoff's arguments, on
  5 cores beside the sign-off): SS setup **-1.4 ps** on
  u_collector/skid_data[0][81], path, cells and figures as in run clean15m
  (the repair changed nothing on it); SS hold +22.7 ps, clk_fab setup
  +722.7 ps; the FF corner was not finished when the run was stopped.
* The top's sign-off (``SIGNOFF_FROM=gre_top_power_sources make signoff``,
  58 min): **SIGNOFF FAIL gre_top: 27 passed; failed: routing, drc.**
  Slack 30 of 30, with the flat-failing endpoint at **+10.4 ps** in
  sign-off's SS timing of the top (the partition's views); LVS, IR drop,
  equivalence, the function checks and mutants passed. Routing: 10 markers
  at four sites in u_sorter and the hub (the four of run clean15m again;
  u_sorter/_00749_ against u_sorter/net11145 on M4 at (146.68, 211.88) um;
  corner spacing on M2 at (141.96, 215.09) um and on M3 at (209.98,
  226.64) um). DRC: M4.S.2 twice at (146.69, 211.88) um, at the second
  routing site (549 of 2,745 windows run, as sign-off draws them).
* The same check in a session of its own on that database (flow variant
  chk10 of the build, the stage's 129 routed nets listed, 28 min on 2
  threads at low priority): **10 markers**, sign-off's 10. In the routing
  session the checker had kept the router's view of the design, in which the
  held nets were special (a check in a fresh session that turned a net
  special after its first call also still found its markers), and found
  none of them.

So the check runs in a session of its own after each pass of the held
routing (flow/eco/routed_check.tcl; make's GRE_TOP_ROUTE_HELD, up to four
passes), on the nets routed since the last check; a pass that finds
markers releases their nets into 5_4_eco_release.odb for the next.

The setup margin
----------------

The top's views at the hold stage, like sign-off's timing of the top, read
u_collector/skid_data[0][81] at about +10 ps where flat timing of both
levels reads -1.4 ps: 12 ps on a path that starts inside the partition
(u_qr_0/rate_valid). The later trials repair setup to 20 ps
(GRE_TOP_HOLD_SETUP_REPAIR_MARGIN): 44 cells resized (24 to a faster Vt),
1 buffer, 2 clones and 4 pin swaps, the worst endpoint at +20.4 ps at the
top's views; with the same 36 hold buffers, 77 cells changed and 156 nets
to route.

Trials of the held routing at 20 ps
-----------------------------------

Each pass is route_changed.tcl (at most four of the router's iterations),
then the check in a session of its own; the nets of the markers of either
are released for the next pass.

* h20 (the check in its own session, three passes, a marker's own nets
  released): pass 1, router 3 (2 nets released); pass 2, router 0 and check
  5 (u_collector/_0271_ against u_collector/_0902_ and _3376_), 3 released;
  pass 3, router 3 (shorts on M6 between u_collector/_3376_ and the held
  _1586_ and _1459_): the stage failed.
* h20b (commit 55a7d20: the signal nets within 0.5 um of a marker on its
  layer released too, without wires): pass 1, router 3 (40 released); pass
  2, 377, 155, 122, 104, 84 (348 released); pass 3, 3,298 and 2,008,
  stopped. The released neighbours were routed against held wires that the
  router could not move. h15, the same at 15 ps: pass 1, router 4 (55
  released); pass 2, 441, 167, 107, 73, stopped.
* h20c (commit 09b086f: only a marker's nets released, the signal nets
  within 1 um of it on its layer or the next kept as regular nets with
  their wires): pass 1, router 3 (2 released, 124 kept regular); pass 2,
  50, 8, 3, 3, 0; check of 281 nets (25 min), 25 markers; stopped, since
  its next check would have listed all 934 regular nets. h15c, the same at
  15 ps: pass 1, router 4; pass 2, router 0; check of 311 nets, 15 markers;
  stopped.
* h20d (commit 7e3cb79: only the regular nets that the router moved are
  checked): pass 1, router 3 (156 nets routed with 37,226 held, 364 s);
  pass 2, router 0 (35 of 124 regular nets moved), check of 192 nets (940
  s): 25 markers, the same as h20c's; pass 3, 268, 6, 4, 0 (94 of 934
  moved), check of 122 nets (730 s): 10 markers at three sites; pass 4, 71,
  11, 4, 0 (26 of 1,069 moved), check of 33 nets: 1 marker; the stage's
  four passes ended there. A fifth pass, by hand with the command that the
  stage's fifth pass now runs (commit e8b790c allows six): 2 nets routed
  and 1,070 kept regular, 13 then 0 violations, 3 regular nets moved, check
  of 5 nets: **0 markers**.

Every marker that the check found and the router's report did not is an
end-of-line or corner-spacing marker between a routed or moved net and a
held one: the router, which sees a held net only as special wires, does not
report those rules against them. A pass with the nets near a marker kept
regular clears that site, but a net that it moves can meet the next ring of
held nets unseen; on h20d the count went 25, 10, 1, 0.

The hold variant
----------------

h20d's hold variant then ran the stage's remaining commands as ``make
gre_top-hold`` writes them (scripts/check_eco_wires.py: 77 cells changed,
1,232 nets changed, 1,076 released or kept regular, 36,270 held nets with
648,566 shapes and 0 altered, PASS; its perturbed copy FAIL; the finish stage
and the GDS) and was copied into the build's own hold variant, whose first
trial's files were kept as hold_h10.

.. image:: gre_top_clean15h_regions.png
   :width: 600

*Run clean15h's routed top, hold variant of trial h20d (``make
gre_top-region-picture``): partitions grey, spines A to D blue, orange,
green and purple, the cross channel red, the hub gold; 36,901 cells drawn.*

Sign-off, flat timing and the own checks
----------------------------------------

On that hold variant, with the flow of commit e8b790c: ``make
gre_top-power-sources``, then the top's sign-off as make signoff runs it
(``signoff run signoff/gre_top.toml -j 13 --record``, 10 cores) and, beside
it on the other 5, ``SIGNOFF_FROM=own_checks make signoff`` (the own checks
and their failing copies, top scan, unrouted nets, scan shift, reset
simulations and flat timing).

* Flat timing of both levels (scripts/flat_timing.sh, make signoff's
  step): **PASS**. SS: clk_core setup +14.6 ps (u_sorter/entry[1][374]),
  u_collector/skid_data[0][81] now at about +34 ps (arrival 1,463.0 ps
  where it was 1,498.8), hold +22.7 ps; clk_fab setup +722.7 ps, hold +52.8
  ps; the register-interface path delays +196.7 ps. FF: hold +1.7 ps
  (clk_core), +23.3 ps (clk_fab).
* own_checks, own_checks_fail, unrouted, scan_shift (409 s) and reset_sim
  (236 s) passed. top_scan failed: the check passed on the database, but its
  ``sync`` perturbation passed too, since the hold repair had put
  u_fab_reset_sync/hold17631 between that synchronizer's stages and the
  check, which followed one cell from the first stage, found only 3 of the 7
  synchronizers. Commit f8733b1 follows buffers and inverters as well and
  asks for all of them; ``make gre_top-scan-check`` on the same database
  then found 7 of 7, passed, and each of its four perturbations failed (mix,
  sync, balance, break).
* The top's sign-off (58 min on 10 cores): **SIGNOFF PASS gre_top: 29
  passed; not applicable: frozen, antenna, rebuilt, faults, record.**
  Slack 30 of 30 (setup +14.6 ps, hold +4.8 ps at the partition's views),
  clocks 16 of 16, routing 6 of 6 (no marker), DRC 3 of 3 (549 of 2,745
  windows, as sign-off draws them), LVS, IR drop, equivalence, bench 16 of
  16, gate-level simulation, mutants 2 of 2, levels and goals passed. The
  record check wrote 16 figures to runs/signoff.csv (setup slack 0.014575
  ns, hold 0.004768 ns, cell area 4,884.87 um2, 28,304 cells at synthesis)
  and compared none; no ``--release`` run followed.

This layout is release 1.0.2 (README), the dispatcher's third-slot repair
signed off at the top, with the partition of run clean15 (SIGNOFF PASS
qr_engine, release 1.0's layout).
