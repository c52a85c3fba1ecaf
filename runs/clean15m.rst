Run clean15m: the ECO marker step on run clean15's build
========================================================

Run clean15's build (runs/clean15.rst), kept on the same machine: the
partition, and the top up to its ECO stage's router, came from commit
639e8fb, whose inputs to those steps are those of the commits below. The
ECO stage's router had written its database with 728 markers; the mesh step
after it found the mesh already at the grid's widths and changed nothing, so
that database, kept as 5_4_eco.odb with the router's report kept as
5_4_eco_drc_router.rpt, is the input of the marker step, which is now a step
of its own (``make gre_top-eco-markers``, make signoff step
``gre_top_eco_markers``, commit 61be80e).

The marker step
---------------

``SIGNOFF_FROM=gre_top_eco_markers make signoff`` on commit 61be80e (10
threads):

* Round 1 released the 447 signal and clock nets of the 728 markers, guides
  1 um around their old shapes: 5,942, 926, 546, 237, 144, 31, 11, 9, 9, 1
  and 1 violations in 49 min, the same sequence as on 14 threads in run
  clean15's trial. The one left: M3 spacing between u_collector/_3178_ and
  VSS at (257.505, 220.303) um. It is real: on round 1's database the net
  runs on M3 at x 257.508 to 257.526 um, from y 219.888 to 220.716 um, 3 nm
  from the M3 pad of a VSS via stack (x 257.415 to 257.505 um), and
  ``drt::check_drc`` on a box around it reports it.
* Round 2 released that net and the 128 other signal nets with a wire
  within 1 um of the marker on M2 to M4, guides 2 um around their old
  shapes: 2,390, 672, 453, 314, 252, 185, 166, 101, 76 and 5 violations in
  ten passes (50 min). Four of the five are one end-of-line spacing on M2
  between u_collector/_2193_ and u_collector/net8354 at (262.43, 215.34)
  um. The fifth is the same M3 marker at the same box, but no shape of
  u_collector/_3178_ in the written database comes within 0.148 um of it
  (its nearest is a V3 via at x 257.317 to 257.357 um), and
  ``drt::check_drc`` on that box reports nothing: the router's report kept a
  marker whose wire had moved.

The chain was stopped at the start of round 3. The step now checks each
marker of a later round again with ``drt::check_drc`` and counts only those
found again, listing the others as stale (commit 6b7c552), and gives the
later rounds 30 passes instead of 10. Seen on both sides: the check finds
the marker on round 1's database and not on round 2's.

Two continuations on the kept files of commit 6b7c552, side by side on 7
threads each (``make gre_top-eco-markers GRE_TOP_ECO_MARKERS_FROM=N``, flow
variants ecoa and ecob, each from a copy of the kept database, markers and
released nets; the chain's round 1 had been run by commit 61be80e, which
kept no markers or nets files, so round 1's markers file is a copy of its
report and its nets file was written again from the router's report as the
step does):

===========  ============================  =====================================
Variant      Start                         Outcome
===========  ============================  =====================================
ecoa         round 2 from round 1's        the 1 marker found again; 129 nets
             database, 30 passes (the      released; 2,389, 671, 452, 313, 251,
             step as committed)            218, 184, 165, 100, 0 violations
                                           (59 min); the step passed
ecob         round 3 from the chain's      the M3 marker stale, the 4 others
             round 2 database, 10 passes   found again; 115 nets released;
             (ECO_MARKERS_LATER_PASSES)    1,560, 360, 228, 151, 108, 96, 1, 1,
                                           0 violations (48 min); the step
                                           passed
===========  ============================  =====================================

The continuation ecoa is the committed step (30 passes from the second
round on); its first pass counted 2,389 violations where the chain's same
round counted 2,390, so the router's result, on 7 threads in a session that
read round 1's database, is not bit for bit the chain's, and a fresh ``make
signoff`` may route these 129 nets differently. Its database
(results/asap7/gre_top/ecoa/5_route.odb, after the mesh step, which again
changed nothing) was copied to the ECO variant's 5_route.odb, and
``SIGNOFF_FROM=gre_top_slew make signoff`` went on from there. The ecob
database was not used.

The slew, balance and hold stages
---------------------------------

``SIGNOFF_FROM=gre_top_slew make signoff`` on commit 6b7c552: the slew
stage passed (297 s: 10 slew pins, drivers upsized and the BUFx2 cells behind
them removed, 25 nets routed with 37,316 held, 0 violations), the balance
stage passed (327 s), and the hold stage failed in 117 s: on the extracted
balance database setup was -5.7 ps (622 endpoints) and hold -24.2 ps, so
its repair ran (release 1.0's hold stage had found nothing to repair), and
repair_timing stopped with RSZ-0074 on u_sorter/net11152 (a global route to
1 of its 27 pins). That net had 97 guides in the ECO database and none
after the balance stage: flow/eco/route_changed.tcl, which the slew and
balance stages run, cleared the guides of every net that it held and never
put them back, and the hold stage's repair estimates a changed net from its
global route. Run clean15's hold stage had stopped on the same net. The
top's sign-off and the steps after it then failed for want of the hold
stage's database.

Commit 87a344e keeps the guides: route_changed.tcl gives every held net its
guides back after routing, and the marker step gives each released net the
guides that it had before its first round (flow/eco/guides.tcl). The marker
step's files for ecoa gained the guides of its 551 released nets, taken from
the step's input database as its first rounds would have kept them, and
``make gre_top-eco-markers GRE_TOP_ECO_VARIANT=ecoa
GRE_TOP_ECO_MARKERS_FROM=3`` went on from round 2's database: no markers
before round 3, the 551 nets' guides put back (u_collector/_3178_: 91 guides
as in the input, where round 2 had left 406 drawn around its wires). Its
database was copied to the ECO variant again and ``SIGNOFF_FROM=gre_top_slew
make signoff`` ran on commit 87a344e: slew stage pass (437 s, the same 25
nets routed with 0 violations), balance stage pass (357 s), hold stage FAIL
(142 s) on the same RSZ-0074, although u_sorter/net11152 now had its 97
guides and ``estimate_parasitics -global_routing`` on the hold stage's input
database went through for every net. The error comes at the repair's first
move, whose only candidate there is the removal of the buffer
u_sorter/fanout11153 that drives the net. With buffer removal skipped
(SKIP_BUFFER_REMOVAL=1, a trial in a copy of the hold variant on 7 threads)
the same repair went on: the worst endpoint from -5.7 ps to +21.1 ps in 54
moves (48 cells resized, 2 buffers, 2 clones, 4 pin swaps). Commit 820a8c5
sets that for the hold stage, and ``SIGNOFF_FROM=gre_top_hold make signoff``
ran on it.

The hold stage's repair then went through on 10 threads: setup from -5.7
ps, 125 cells resized, 3 buffers inserted, 5 gates cloned and 9 pins
swapped, the worst endpoint at +40.5 ps (the stage's 40 ps setup margin,
622 endpoints below it at the start); hold from -24.2 ps to +5.0 ps (margin
5) with 36 hold buffers; 134 cells added or changed, 264 nets to route. Its
routing of the changed nets with every other wire held
(flow/eco/route_changed.tcl, three passes) did not converge: 281 nets
routed with 37,106 held, 21 violations (11 min); 20 nets released, 17; 20
again, 100 (5 min). The markers sit at x 220 to 280 um, y 200 to 240 um,
the collector's dense part of the cross channel, 20 of them on
u_collector/net8680. The stage failed (1,627 s) and the chain was stopped;
the top's sign-off, the own checks and the flat run did not run on the
repaired top.

=================  =======  ==================================================
Step               Time     Outcome
=================  =======  ==================================================
gre_top_eco        kept     run clean15's ECO router (728 markers)
_markers           49 +     round 1: 728 to 1; round 2 (chain, 10 passes): 5,
                   50 min   4 found again; round 2 again (ecoa, 30 passes):
                            0; guides put back (551 nets)
gre_top_slew       437 s    pass (25 nets, 0 violations)
gre_top_balance    357 s    pass
gre_top_hold       1,627 s  **FAIL**: repair passed (setup +40.5 ps against
                            the margin, hold +5.0 ps); held routing of 281
                            nets left 21, 17, then 100 violations
hold (trial and    about    pass: 38 cells changed, 70 nets routed held, 0
its copy)          24 min   violations; held wires unchanged; finish, GDS
=================  =======  ==================================================

The hold stage again
--------------------

A trial in a copy of the hold variant (flow variant holdv, 14 threads) with
the setup repair's margin at 0 ps (ECO_SETUP_REPAIR_MARGIN of commit
3e28079) and the hold repair's setup margin left at 40 ps: setup from -5.7
to +6.2 ps with 2 cells resized; hold from -24.2 to +5.0 ps with 36
hold buffers; 38 cells added or changed; route_changed.tcl routed 70 nets
with 37,309 held in 138 s, **0 violations**. Commit 099fcab makes that the
hold stage's setting (GRE_TOP_HOLD_SETUP_REPAIR_MARGIN = 0). The trial's
databases (5_4_eco_grt.odb, 5_route.odb, 5_route.sdc) and logs were copied
into the hold variant, whose input was byte for byte the trial's, and the
hold target's remaining commands ran there as ``make gre_top-hold`` writes
them: scripts/check_eco_wires.py (37,429 held nets, 714,447 shapes, 0
altered: PASS; the perturbed copy FAIL as it must), the finish stage (its
own IR report 3.17%, with the flow's default sources, not sign-off's bumps)
and the GDS. ``SIGNOFF_FROM=gre_top_power_sources make signoff`` then ran on
commit 099fcab, and scripts/flat_timing.sh with make signoff's arguments ran
beside it by hand on 2 cores.

.. image:: gre_top_clean15m_regions.png
   :width: 600

*Run clean15m's routed top, hold variant (``make gre_top-region-picture``):
partitions grey, spines A to D blue, orange, green and purple, the cross
channel red, the hub gold; 36,898 cells drawn.*

Flat timing
-----------

``scripts/flat_timing.sh -r signoff -t
build/gre_top/main/results/asap7/gre_top/hold/6_final.v`` (make signoff's
step, run by hand beside the sign-off on 2 cores): **FAIL**. At SS, clk_core
setup -1.4 ps on 1 of 113,195 endpoints, u_collector/skid_data[0][81]; the
next are +3.3 (skid_data[0][73]) and +5.2 ps (skid_data[0][51]); hold +22.7
ps; clk_fab setup +722.7 ps; the register-interface path delays +196.9 ps. At
FF, hold +2.0 ps (clk_core) and +23.3 ps (clk_fab). The failing path starts
at u_qr_0/rate_valid, inside the partition (clock arrival 733 ps through
u_qr_0's own tree), leaves by u_qr_0/output199, and reaches the skid
register through u_collector/_6166_, an OA211x2 with 19 loads (211.8 ps,
114.5 ps slew), u_collector/_6171_ and u_collector/place8411; the capture
clock comes from the centre tap (1,540 ps). The hold stage had repaired
setup only to 0 ps at the top's views, and the flat path reads 1.4 ps less.

The top's sign-off
------------------

``signoff run signoff/gre_top.toml -j 13 --record`` (make signoff's step) on
the hold variant, stopped at about 42 min when the run was stopped.
By then: PASS lock, size, placement, structure, design, equiv, parasitics,
electrical, slack (30 of 30), corners, grid, macros, crossings, coverage,
exceptions, constrained, clocks (16 of 16), bench (16 of 16), sdc, gatesim,
power, rtl, mutants (2 of 2), ir, lvs; N/A frozen, rebuilt, antenna;
**FAIL routing** (5 of 7 items): rules/Lef58EolKeepOut/M3 3 and
rules/Lef58SpacingEndOfLine/M3 1, all between u_sorter/net11174 and
u_sorter/net8421 at (94.824 to 94.842, 198.907) um. The drc, levels, goals,
faults and record checks had not finished, so runs/signoff.csv was not
rewritten. The hold stage's held routing had left those markers while
reporting 0 violations for its own nets (traced in runs/clean15h.rst). The own checks, scan
shift and reset simulations did not run on this top.

What this run leaves open: the repaired top's sign-off (routing markers in
u_sorter, DRC unread) and its flat setup miss of 1.4 ps; with both mended,
a release can be named.
