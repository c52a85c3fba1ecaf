Top run main4: routed, ECO, slew, balance and hold stages
==========================================================

Run main4 is the top from synthesis with the placement stage's dense-patch
fix (flow/gre_top/pre_detail_place.tcl), on the partition views of run
clean1; its placement, tree and global route are in runs/gre_top_clean1.rst,
section "Run main4". This record takes it from the saved global-route
database to sign-off, on the flow of this record's commit.

Detailed routing
----------------

``make gre_top-droute GRE_TOP_RUN=main4 GRE_TOP_CORES=12`` (12 threads,
pinned to 12 cores, nothing else heavy beside it) from 5_1_grt.odb. The
router's own figures (5_2_route.log):

=====  ==========  ========
Pass   Violations  Minutes
=====  ==========  ========
0      13,758      24.2
1      3,125       29.0
2      2,430       7.9
3      331         6.1
4      100         2.2
5      13          2.5
6      10          0.4
7      10          0.4
8      0           1.4
=====  ==========  ========

74 minutes in all (peak 18.3 GB), against run clean1's 216 violations after
21 passes and 5 h 25 min on the same netlist without the placement fix. The
drc report of pass 5 put its 13 markers in two 20 um bins (x 260, y 200: 10;
x 160, y 200: 3), no longer in one patch. The placement fix is what changed
between the two runs; design review row C-8 is closed by this run.

ECO stage
---------

``make gre_top-eco GRE_TOP_RUN=main4 GRE_TOP_CORES=12`` (93 min to GDS).
flow/eco/eco.tcl read the routed database with its extracted parasitics
(one session) and repaired only what missed (ECO_REPAIR_ON_MISS):

- extracted: setup -16.6 ps, hold +0.6 ps, 12 slew and 0 capacitance misses;
- repair_design: 12 buffers on the 12 nets; repair_timing to the 40 ps
  setup margin: 100 cells resized, none inserted; hold to the 5 ps margin:
  4 hold buffers;
- 85 cells added or changed, 3,534 nets of their neighbours released, 3,715
  nets routed again by the full router: 9,290, 1,387, 990, 232, 89, 5, 5, 0
  violations after passes 0 to 7, 71 min on 12 threads (5_4_eco.log).

The finish report read setup +37.8 ps and 10 slew misses, the worst 668.6
ps at wire10853/A against 320. Reading the nets (odb on 5_route.odb of the
base and ECO variants): each is a repeater net of about 190 um between two
spines, from a BUFx12 over two partitions and the plain channel between
them to a BUFx12, and repair_design had met its miss by putting a BUFx2
next to the BUFx12 driver, so that the weak buffer drove the whole wire.
This is a weakness of the ECO stage's slew repair on extracted parasitics
that is not mended in flow/eco/eco.tcl; the slew stage below undoes it.

Full ``signoff run signoff/gre_top.toml -j 13 --record`` on the ECO variant
(``-D run=.../eco``, 88 min, 82 of them DRC): **SIGNOFF FAIL gre_top: 26
passed; failed: slack, clocks; open: electrical.** Slack failed only on the
pending row gre_top:slack, which nothing failed under any more (the row is
now removed): setup +37.8 ps at SS (u_qr_5/rate_valid to a result-skid
register), hold +5.5 ps at FF (res_ready to u_res_tx/res_last) and +38.2 ps
at SS, in both modes. Port skew of clk_core at SS 46.9 ps against the 47.05
ps bound (0 of 201 port registers over), 29.3 ps at TT, 28.7 ps at FF. DRC,
LVS, IR drop, equivalence, gate-level simulation and the rest passed.
Clocks failed on clock slew at TT: 83.0 ps against 60 at
spine_data[0][404]/CLK, 8 of 4,803 pins over. Electrical (open under the
old pending row) read the 10 signal slew misses above at SS, TT and FF.

``scripts/slew_pins.sh .../eco TT 50`` (OpenSTA on the ECO variant's final
netlist, SPEF and SDC with the TT libraries) read the same 83.0 ps at that pin, and named the 8 sinks over
60 ps: the six far sinks of clknet_leaf_11_clk_tap_d_out (22 sinks lie
within 10 um of its driver, 6 from 38 to 87 um away along the spine:
spine_data[0][404], spine_sat[4] to [7] and spine_floor[6]) and two of
u_counters' sat_pair registers. At the slow corner the same pins read 1.08
to 1.15 times their TT slew.

Slew stage
----------

``make gre_top-slew GRE_TOP_RUN=main4 GRE_TOP_CORES=4``
(flow/eco/slew_split.tcl, then flow/eco/route_changed.tcl and
scripts/check_eco_wires.py) goes on from the ECO variant's routed database.
Its first two versions were not kept: a buffer halfway along each 190 um
net found no site, since the plain channel between two partitions has no
rows, and the legalizer put every such buffer back beside a spine (95 um
from its point). The version in the flow:

- signal nets: the nine BUFx2 cells that the ECO stage put beside their
  drivers were removed, the ten drivers went from BUFx12 to BUFx24, and the
  ten nets took the long_hop rule (three times the spacing on M4 to M7);
- clock nets: register clock pins over 60 ps at the slow corner (about 53
  ps at TT) lay on three leaf nets; each leaf driver got a twin of its own
  cell on its input net at the far sinks' centre, and the far sinks moved
  to it (6 sinks of clknet_leaf_11_clk_tap_d_out, 4 of
  clknet_4_11__leaf_clk_tap_b_out, 12 of clknet_leaf_4_clk_tap_d_out);
- 13 cells added or changed, 29 nets released; the incremental global route
  gave the nine clock nets no guides, so the stage routed the whole top
  globally again for them; the held routing (every other net held as a
  special net) took 27 violations after its first pass and 0 after its
  second, 886 s on 4 threads; check_eco_wires: 36,977 held nets with
  705,028 shapes, none altered, 0 changed nets unrouted, PASS.

Full ``signoff run signoff/gre_top.toml -j 14 --record`` on the slew
variant (80 min): **SIGNOFF FAIL gre_top: 26 passed; failed: slack,
clocks, electrical.** Electrical failed only on the old pending row
gre_top:electrical, which nothing failed under any more (now removed): 0
signal slew misses. Clock slew passed at every corner (49.2 ps worst at
TT), DRC (0), LVS, routing and IR drop (1.01%) passed, but two new misses
came with the stage:

- hold at FF, -2.5 ps on one of 10,641 endpoints (cross_data[33] to
  spine_data[0][161], both modes);
- port skew of clk_core at SS, 47.37 ps against 47.05 (spine_data[0][380]
  at 584.4 ps, the mean of the 201 port registers at 631.8 ps; before the
  stage 584.3 and 631.2 ps, 46.89 ps). The earliest register did not move;
  the mean did, by 0.6 ps. The stage's only clock changes are the three
  twins, their leaf nets and the two parent nets routed again, so the shift
  comes from those sinks' arrivals (not broken down by register here). Run main4's distribution keeps this spread only
  0.16 ps inside its bound, so any change to the leaves can break it.

Hold stage
----------

``make gre_top-hold GRE_TOP_RUN=main4 GRE_TOP_CORES=4`` runs the ECO
stage's repair (flow/eco/eco.tcl, ECO_REPAIR_ON_MISS, ECO_ROUTE_CHANGED) on
the slew variant's routed database and its own extraction: 0 slew and 0
capacitance misses, setup +37.8 ps (no repair), hold -2.5 ps against the
5 ps margin; 5 hold buffers, 10 nets routed with every other wire held,
check_eco_wires PASS (37,001 held nets, none altered; the perturbed copy
fails as it must). ``signoff run ... --only slack,clocks,electrical`` on
the hold variant (``-D run=.../hold``): slack passed (30 of 30, every hold
check at or above 0), electrical failed only on the old pending row
gre_top:electrical (now removed), and clocks failed on the same port skew,
47.37 ps against 47.05 at SS: the stage does not touch the clock. The hold
variant has had no full sign-off.

Balance stage
-------------

The port skew miss, read from the slew variant's sign-off SPEF (OpenSTA,
register arrivals midway between early and late, as sign-off takes them):
the 201 port registers are those on the data ports' paths, and the scan
chains' first and last registers count, since a chain's last register drives
its scan_out port. The four earliest are spine C's chain ends
(spine_data[0][380] to scan_out[10], spine_sat[15], part_first[4],
spine_sat[8]), 47.4 to 38.9 ps before the mean of all 4,736 top clk_core
registers (631.75 ps), because spine C's whole late group sat early. By late
tap, from the mean of all top registers at SS (FF):

===============  =========  ===============  ===============
Late tap         Registers  Before, ps       After, ps
===============  =========  ===============  ===============
clk_tap_centre   1,827      -4.2 (-10.9)     -4.2 (-10.9)
clk_tap_west     1,721      -3.2 (+0.7)      -3.2 (+0.8)
clk_tap_a        515        +20.2 (+24.7)    +20.2 (+24.7)
clk_tap_b        163        +28.7 (+16.9)    +7.9 (+4.3)
clk_tap_c        152        -41.1 (-11.6)    -19.0 (+1.8)
clk_tap_d        358        +12.1 (+14.0)    +12.1 (+14.0)
===============  =========  ===============  ===============

(before: the slew variant's sign-off SPEF; after: the hold variant's own
final SPEF.) flow/gre_top/clock_balance.tcl had set the chains at the tree
from placement estimates (its last pass in 4_1_cts.log: spine C 15.9 ps
before the centre group at SS and 9.6 ps after it at FF). Once routed and
extracted, spine C stood 36.9 ps before the centre at SS and 0.7 ps at FF:
21 and 10 ps earlier than estimated. Spine C's chain has 8 buffers
(spine A's 7, the others 9 to 12) and its tap drives a long net (clk_tap_c
65.9 ps at SS, early-derated, against 34.5 ps for clk_tap_centre); how the
change splits between wire and cells was not broken down.

``make gre_top-balance GRE_TOP_RUN=main4 GRE_TOP_CORES=8``
(flow/eco/clock_rebalance.tcl, then flow/eco/route_changed.tcl and
scripts/check_eco_wires.py) goes on from the slew variant. It measures each
late group again on the extracted parasitics (late arrivals at SS, early at
FF) and moves a group by whole chain buffers (23.7 ps at SS and 12.7 ps at
FF measured) where that brings the group nearer both the mean of all top
registers and its spine's two partitions, by at least half a buffer. Its
lines (5_4_rebalance.log, late-derated and early-derated figures):

- group c: -42.3 ps (SS), -12.3 ps (FF) from the mean, partitions at -47.3
  and -4.7; move +1, worst distance 42.3 to 28.7 ps;
- group b: +29.8, +16.4, partitions at -12.1 and +10.5; move -1, 41.9 to
  18.2 ps;
- groups a (+20.9, +23.3; partitions +5.5, +31.3), d (+12.4, +13.2;
  partitions +0.5, +29.0), centre and west: no move, since moving a spine's
  registers alone would part them from its partitions.

One BUFx12 went in front of clk_tap_c (clk_delay_C_late_rebalance_1) and
clk_delay_B_late_5310516 came out from in front of clk_tap_b; 3 clock nets
were routed with every other wire held (the incremental route gave one no
guides, so the top was routed globally again for it): 0 violations, 123 s
of detailed routing on 8 threads; check_eco_wires: 37,003 held nets with
705,954 shapes, none altered, PASS; the perturbed copy fails. The finish
report read setup +37.8 ps, 0 slew misses, and the FF hold miss of the
slew variant (cross_data[33] to spine_data[0][161]) at +7.8 ps, since spine
B's registers now clock 13 ps earlier at FF.

``make gre_top-clock-record GRE_TOP_RUN=main4 CLOCK_RECORD_STAGE=6_final
FLOW_VARIANT=slew`` and the same for the hold variant (both on the variant's
own final SPEF, late arrivals at SS and early at FF; the record now counts
the scan ports' registers, as sign-off does): the top registers spread over
99.5 ps at SS before and 61.2 ps after (53.4 and 49.8 ps at FF), and the
201 port registers lie -49.9 to +36.3 ps from the mean at SS before and
-26.5 to +26.0 ps after (-19.4 to +26.5 and -16.5 to +26.5 ps at FF). The
partitions' registers (pin arrival plus the view's insertion) did not move:
u_qr_4 and u_qr_5 -47 ps at SS and -5 ps at FF from the top's mean, u_qr_0
and u_qr_1 +6 and +31 ps, u_qr_2 and u_qr_3 -12 and +11 ps, u_qr_6 and
u_qr_7 +1 and +29 ps, so the spine-to-partition skew of spines B and C is
what the move changed: spine C's registers moved 23 ps (SS) away from its
partitions, spine B's 22 ps towards them.

Hold stage, again
-----------------

``make gre_top-hold`` now takes the balance variant. flow/eco/eco.tcl read
0 slew and 0 capacitance misses, setup +37.8 ps and hold +9.6 ps against
the 5 ps margin, and repaired nothing. flow/eco/route_changed.tcl stopped on
an empty guide set (DRT-0626) when there was nothing to route; it now fills
and writes the database in that case, and the stage's remaining steps were
run (check_eco_wires: 37,006 held nets, none altered, PASS; the perturbed
copy fails; finish and GDS). The hold variant is the balance variant with
fill placed again.

ECO stage with held routing (trial)
-----------------------------------

``make gre_top-eco GRE_TOP_RUN=main4 GRE_TOP_CORES=3
GRE_TOP_ECO_VARIANT=ecoheld GRE_TOP_ECO_ROUTE=held``: the same ECO on the
same routed database (12 slew misses, setup -16.6 ps, hold +0.6 ps; 85
cells added or changed), whose changed cells' nets alone were routed with
every other wire held (flow/eco/route_changed.tcl, up to three passes, each
releasing the nets of what is left). 185 nets against 3,715 in the full
router's run, but the passes did not converge:

=====  ============  ==========  ===================
Pass   Nets routed   Minutes     Violations after
=====  ============  ==========  ===================
1      185           54          100 (1,198 after its first iteration)
2      59            20          208
3      129           28          501
=====  ============  ==========  ===================

(3 threads, beside the sign-off run.) The last pass's markers are shorts,
end-of-line keep-outs and spacing on M2 and M3, and nearly all of them name
u_collector's nets: the resized cells sit in the collector's dense part of
the cross channel, where a changed net's pins need tracks that held
neighbours keep. The make target stopped there, as it should. The full
router's run (71 minutes on 12 threads, 0 violations) stays the stage's
default; the minutes asked of the ECO stage are not met.

ECO stage with held routing and released neighbours (second trial)
-------------------------------------------------------------------

The first trial's markers sat where changed pins needed tracks that held
neighbours kept, so the second (commit 70db59a, variant ecoheld2, 3 threads
on cores of their own) also released the nets of every cell within a
micrometre of a changed cell, as the full router's run does: 3,718 nets
routed, 33,174 held. The first pass did not converge either:

=========  ==============================  ================================
Iteration  Held, neighbours released       Full router (the stage's run)
=========  ==============================  ================================
0          7,716                           9,290
1          3,581                           1,387
2          2,986                           990
3          1,659                           232
4          1,327                           89 (0 after iteration 7)
=========  ==============================  ================================

It took 7,740 s on 3 threads (about 6 CPU-hours against the full run's 11.4)
and was stopped when its second pass started. 2,441 of the markers' net
names are u_collector's, in the same dense part of the cross channel
(shorts and end-of-line keep-outs on M2 and M3): with more nets released
there, each still boxed in by held wires a micrometre further out, the
router had more to place in the same few tracks. The change was taken out
again; the full router stays the ECO stage's default, and its time is the
open item.

Flat timing
-----------

``scripts/flat_timing.sh -r main4 -t .../slew/6_final.v`` (both levels
extracted: the partition's ECO variant and the top's slew variant, all
eight instances): at SS, setup +21.6 ps on clk_core (0 of 113,195
endpoints missing), hold +26.6 ps; at FF, hold -2.5 ps on one endpoint, the
same cross_data[33] to spine_data[0][161] path that the top's own sign-off
of the slew variant read, so flat timing and the partition views agree on
it.

``scripts/flat_timing.sh -r main4bal -t .../hold/6_final.v`` on the hold
variant (after the balance stage; 14 min at SS and 11 at FF on 3 cores):
setup +21.6 ps at SS (inside u_qr_2, u_loader's shift_code[1] to u_rate's
norm_fraction[12]; 0 of 113,195 clk_core endpoints missing), hold +34.1 ps
at SS and +8.4 ps at FF (res_ready to u_res_tx/res_last), clk_fab +688.1
ps setup and +24.2 ps hold at FF. Flat timing passes at both corners. Its
tables were committed as runs/flat_main4 until run clean12's flat run, whose
tables are byte for byte the same, replaced them (runs/flat_clean12).

.. image:: gre_top_main4_final.png
   :width: 480

*The top of run main4, slew variant, routed (make gre_top-picture with
GRE_TOP_PICTURE_STAGE=6_final).*

Next
----

- ``make signoff`` from a clean checkout with this chain (ECO, slew,
  balance and hold stages); its stage times add up to about 9 hours here.
  The finish report and GDS of the ECO, slew and balance variants are not
  read by the next stage (each starts from the previous 5_route.odb);
  ``make signoff`` now leaves them out (GRE_TOP_STAGE_FINISH=0), which has
  not yet been run.
- The ECO stage's slew repair should split nets as the slew stage does
  rather than let repair_design put a weak buffer beside a strong driver.
- The balance stage could run before the slew stage's clock twins, or the
  twins could be chosen with the port-register spread in view.
