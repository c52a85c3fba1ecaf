gre_top: run r11, release 1.1's top (placement and a first tree)
=================================================================

Run r11 of the top takes the partition of run r11 (its ECO variant's views)
and the top flow of commit be14c5f, where the chains are stitched one clock
branch at a time. It was placed on 4 threads (20 min) and then taken
through the tree with a trial hold margin of 5 ps in place of the
configuration's 25, as a trial for the top's margin measurement.

Placement. The 16 clk_core chains run 3,452 to 3,478 flops (0.8% apart),
each a partition chain, a lockup latch on that partition's early tap, and
296 top flops in one or two groups, with 5 more latches between groups
(21 in all). ``scripts/check_top_scan.py`` on the placed top against run
r11's partition passes: every branch change latched, 4,803 top scan flops
on the chains, 22,717 um of shift wire. 7 of the 4,736 stitched flops
stand in another group's area after legalization; the tree uses the
group that the stitch recorded.

Tree. clock_trunk.tcl hung the 16 latches on the early taps and formed
the groups as on release 1.0 (A 516, B 166, C 153, D 362, west 1,717,
centre 1,827 registers). clock_balance.tcl set the chains in two passes
(23.6 ps SS, 12.5 ps FF a buffer). The repair after the tree then left
two misses that release 1.0's tree did not have:

* setup -36.0 ps at SS from u_sorter/entry_valid[0][0] to output port
  scan_out[11]: chain 11 ended in the west group 617 um from its port, and
  its last flop drives the port against the port's output budget;
* hold -9.1 ps at FF from input port ch_valid to u_ch_rx/port_valid.

The repair's log reads "Inserted 10 hold buffers" and RSZ-0064, but the
database holds 500. The hold repair sets its count back to zero each time
it backs a buffer out for setup or slew, and a pass that ends on a lower
count than it began reads as no progress, so it stops. Replayed on the
same database with its debug output, it had inserted 531 buffers and kept
500; a second ``repair_timing -hold`` then mended port_valid with 2
buffers (+5.0 ps) and left setup as it was. Release 1.0's tree is read the
same way: its log said 5,348, its 4_cts.odb holds 5,835 hold buffers
anywhere in the hierarchy (5,262 named at the top level, the figure that
scripts/top_hold_account.py gave). The RSZ-0032 line is therefore no count
of hold cells; the partition's counts in runs/qr_engine_r11.rst come from
the database (scripts/hold_account.tcl).

Run r11b
--------

Two changes followed, tried on a copy of run r11 placed again from its
global placement (run r11b, same views and thread count):

* The stitch ends each chain in the group of the top unit nearest its
  scan_out port, and deals that group's units among the chains ending
  there, nearest the port first, so that each chain's last flop stands
  next to its port. The last hops fell from 2.7 to 617 um (run r11) and
  3.5 to 338 um (release 1.0) to 3.5 to 8.0 um, except chains 12 to 15,
  whose nearest top flops are about 85 um from the north ports (over 312
  ps of setup to spare). The chains take 33 lockup latches (21 before),
  since most now cross into a spine group, and 0.8% balance as before;
  check_top_scan.py passes on the placed database.
* flow/gre_top/cts_repair.tcl runs the hold repair again, at most twice,
  while hold is below the margin.

The tree of run r11b at the trial margin of 5 ps: setup -5.3 ps at SS,
hold +5.0 ps at FF, 743 hold buffers in the database (the log reads 32,
then 2). Every scan_out port meets (worst +312.8 ps), and port_valid has
+7.0 ps of hold at FF. The setup miss sits on the hops where chains 8 to 11
enter spine C: a lockup latch on the centre or west branch drives about
280 um of wire into a spine C flop in the half cycle that the latch leaves,
while spine C's clock arrives about 100 ps before centre's at SS (chain 10
-5.3 ps, chain 8 +4.1, chains 9 and 11 +6.3). Putting those latches beside
the flop they feed, so that the long wire has the whole cycle, or a
different share of the spine groups is the next step.

Run r11c
--------

Run r11c is run r11b placed again from its global placement with each
lockup latch between top groups beside the first flop that it feeds, so
that the long wire has the whole cycle to the latch's closing edge. Its
tree at the trial margin of 5 ps: setup -2.7 ps at SS on a functional path
(u_qr_4 to u_collector/skid_data[4][12], where release 1.0's tree read
-4.0 ps and routing later gave +37.8), hold +5.0 ps at FF, and 602 hold
buffers in the database against release 1.0's 5,835. The scan hops into
spine C no longer show among the worst paths. On its placed database
check_top_scan.py passes (33 latches, 0.8% balance), and the gate-level
shift through all 17 chains passes (make scan-shift-gre_top with run r11's
partition: 55,507 flops, 65 latches counting the partitions', chains of
3,452 to 3,478 flops). The top's margin
measurement on a routed trial, its routing, ECO, slew, balance and hold
stages and its sign-off are the next steps. A routing trial of run r11's
tree, the one with the misses above, reached 0 violations in detailed
routing as this record was written; it was not measured.

Clock record at the tree
------------------------

``make gre_top-clock-record`` on run r11c's tree (placement parasitics,
the platform's clock wire setting) gives each partition's registers
against the mean of the top's registers, with the insertion delays of run
r11's slow and fast views, from which the tree stage's clock_balance.tcl
set the early and late chains:

==========================  ===========  ===========
Partitions                  SS (ps)      FF (ps)
==========================  ===========  ===========
u_qr_0, u_qr_1 (spine A)    +10.9/+11.3  +34.0/+34.4
u_qr_2, u_qr_3 (spine B)    -51.8/-51.4  -20.9/-20.5
u_qr_4, u_qr_5 (spine C)    +3.9/+4.7    +30.0/+30.7
u_qr_6, u_qr_7 (spine D)    +8.0/+9.1    +31.8/+32.8
==========================  ===========  ===========

The port registers lie -15.7 to +29.2 ps (SS) and -16.5 to +39.9 ps (FF)
from the mean, within the bound of 47 ps.

Routing
-------

Run r11c's tree went on through the top flow of commit 6e76d05, whose
configuration now holds the tree's 5 ps margin (``make gre_top-route``, 10
threads). Global routing ended with no overflow (6.48% of the resources,
M6 6.1%, M7 0.7%); its repair took setup from -38.8 ps to met (62 cells
resized, 4 buffers) and inserted 48 hold buffers, leaving +5.0 ps on
global-route parasitics. Detailed routing went 14,065, 3,352, 2,476, 349,
78, 27, 22, 22, 1, 1, 1, 0 in 49 minutes.

Margins on the routed top
-------------------------

As for the partition, we timed the routed top (the ECO variant's
5_3_routed.odb, its nets renamed) with scripts/hold_slack.tcl twice at each
corner, with placement parasitics as the tree stage sees them and with the
flow's extraction (flow/eco/extract.tcl), each with the partition's view of
that corner, and compared them with scripts/hold_margin.py over the
endpoints within 20 ps of the limit at extraction:

==============================  =========  ======  =====  =====  =====  =====  ===========
Placement estimate less         Endpoints  Median  p90    p95    p99    Max    Margin for
extraction                                   (ps)                                50 left
==============================  =========  ======  =====  =====  =====  =====  ===========
FF, scan hops                   2,297      +0.4    +2.5   +3.5   +5.6   +7.9   4.6
FF, functional paths            239        +27.6   +39.6  +41.2  +44.4  +56.7  37.7
SS, functional paths            33         +35.5   +37.6  +37.9  +40.4  +40.4  .
==============================  =========  ======  =====  =====  =====  =====  ===========

The 5 ps margin holds for the scan hops, which stay inside one clock
group. The functional paths are another matter: at extraction 65
register paths, 32 input-port paths and one scan hop missed hold at FF
(worst -38.9 ps, u_sorter's entry registers fed from u_collector) and 14
input-port paths at SS (worst -25.2 ps), where the estimate had put every
register path above the margin. The cause is the clock trunk. The mean
clock arrival of each group's registers, placement estimate against
extraction of the same database:

================  =========  ===============  ===============
Group             Registers  FF: estimate,    SS: estimate,
                             extracted (ps)   extracted (ps)
================  =========  ===============  ===============
centre            1,829      374.5, 381.5     674.2, 682.0
west              1,726      368.6, 411.6     650.1, 699.5
spine A           515        371.7, 425.0     648.5, 711.7
spine B           166        371.3, 398.5     665.2, 693.0
spine C           152        376.1, 383.0     641.2, 640.8
spine D           361        368.9, 404.4     648.3, 686.9
================  =========  ===============  ===============

The estimate has the groups within 8 ps of each other at FF; extraction
spreads them over 44 ps, the groups at the end of the longest trunk
branches (west, A) latest. On paths from the centre group into the west
group the estimate has the capturing clock 6 ps early; routed, it is 30 ps
late. No single wire setting of the estimate reproduces the
pattern (clock wires as M4: the groups within 12 ps; the platform's
default: spine C 67 ps after centre, where extraction has it 1.5 ps
after), so the groups are not balanced better at the tree stage by a
different layer; they can be balanced only on a routed trunk.

The balance stage (flow/eco/clock_rebalance.tcl) does that with whole
chain buffers, but runs after the ECO stage, so that the ECO repairs hold
against taps that the balance stage may then move. A first ECO on this
database, in that order, found 138 endpoints under its 5 ps margin and
inserted 202 hold buffers; we stopped it during its routing and tried the
balance stage first (commit 0772b06). On this database the balance stage
moved spine C alone, by one buffer (it stood 49.1 ps before the mean at
SS); the centre group, 17.5 ps before the mean at FF but 7.9 at SS, stays,
since one buffer (12.7 ps FF, 23.8 SS) gains less than half a buffer at the
worse corner. The ECO after it found 144 endpoints and inserted 208 hold
buffers, so the order gained nothing here, and its routing ended at 0
violations with 5,069 of its 5,542 released nets left without wires: the
balance stage's held-wire routing (flow/eco/route_changed.tcl) keeps guides
only for the nets that it routes (2 of 31,733 in its database), and the
ECO's router routes only nets with guides and counts a bare net as no
violation. The slew stage after it found them, since its held-wire routing
had 5,088 nets to route and did not converge (448, 1,108 and 2,517
violations in three attempts), and we stopped it. The stages are back in
the order ECO, slew, balance, hold (commit fecee8d), and every routed stage
of both levels now ends with scripts/check_unrouted.py, which fails on that
ECO's database (5,069 of 31,856 nets without wires) and on a perturbed copy
of any database, and passes on run r11c's routed database and on release
1.0's and run r11's final ones.

ECO, slew and balance stages
----------------------------

With the stages in the order ECO, slew, balance, hold (10 threads each):

* ECO (38 min): setup -39.3 ps and hold -38.9 ps at extraction before
  repair; 8 slew misses buffered, setup repaired by resizing, and 138
  endpoints under the 5 ps hold margin took 202 hold buffers by the
  repair's count, 228 in the database. 293 cells changed, 5,524 nets
  routed again by the full router: 10,641, 1,564, 977, 280, 88, 14, 3, 3,
  0 violations. check_unrouted.py: every net has a wire.
* slew (7 min): 6 long hops whose driver the ECO's repair had given a
  BUFx2 beside it were upsized instead (slew_split.tcl), and 5 clock leaf
  nets with a register clock pin over 60 ps at SS were split by a twin
  driver; 26 nets routed with every other wire held, 0 violations in 251
  s.
* balance (3 min): spine C one chain buffer later (it stood 50.8 ps before
  the mean at SS), the other groups as they were; 2 nets routed, 0
  violations.
* hold, first try: the balance stage's move of spine C left hold at -22.0
  ps at FF on 67 endpoints; the repair changed 90 cells, and the held-wire
  routing of flow/eco/route_changed.tcl (as on run main4) ended at 0
  violations in its second pass with 3 changed nets left without wires and
  2 held wires altered, which check_eco_wires.py failed. The hold stage
  now routes with the ECO stage's full router (commit a13c8ec;
  GRE_TOP_HOLD_ROUTE=held keeps the held routing), and flow/eco/eco.tcl
  routes the whole top globally again when a net to route has no guides,
  as the balance stage's database gives none to the nets it held (2,007
  of the 2,182 nets to route here).
* hold (44 min): the same repair, 90 hold buffers in the database (the
  repair's count: 7), 2,182 nets routed by the full router: 6,839, 400,
  225, 21, 2, 2, then 1 from the seventh pass to the twentieth, a short on
  M2 between u_collector/_1533_ and u_collector/net12803. The flow wrote
  its database with that marker: eco.tcl stops the router after
  ECO_DROUTE_END_ITER passes and checks nothing after it. The new step
  flow/eco/droute_markers.tcl, after eco.tcl's routing in the ECO and
  hold stages, takes the wires of every net in a marker, keeps guides
  around their old shapes and routes them again with every other wire in
  place, at most three times, and fails the stage if markers remain.
* hold, markers: flow/eco/droute_markers.tcl on the hold variant's
  database routed the two nets of the short again: 16 violations after the
  router's first pass, 0 after its second (25 min, nearly all in the
  first pass over the whole die); check_unrouted.py passes, then finish
  and GDS.

Hold buffers
------------

scripts/top_hold_account.py on the hold variant's final database, each
buffer counted in the first stage whose database holds it and by what its
chain feeds (release 1.0's top, run clean12, for comparison):

==============  ======  ============  =====  ====  ==========  ====================
Class           Tree    Global route  ECO    Hold  Run r11c    Release 1.0
==============  ======  ============  =====  ====  ==========  ====================
scan (SI)       81      46            27     30    184         4,555
logic           150     1             178    51    380         600
port inputs     264     0             1      0     265         480
register (D)    107     1             21     9     138         321
partition pin   0       0             1      0     1           0
all             602     48            228    90    968         5,956
==============  ======  ============  =====  ====  ==========  ====================

The slew and balance stages inserted none. The count is within the
target of 2,000, on a database that is not yet signed off (below). The
tree's 602 were not predicted before the run, as the target asked; the
ECO and hold stages' 318 come from the clock groups' spread at extraction
(above) and the balance stage's move of spine C.

Sign-off
--------

``signoff run signoff/gre_top.toml -j 11 --record`` (signoff 1.6d) on the
hold variant, in a clone of commit 42d6869 whose build folder links
build/qr_engine/main to run r11 and build/gre_top/main to run r11c, 11
cores beside flat timing. Of the checks, two failed:

* electrical: one pin over the slew limit at every corner,
  wire11361/A at 349.3 ps at SS against 320, on cross_data[39], whose
  INVx4 driver feeds a repeater 190 um away; the slew stage had not
  listed it, so the hold stage's rerouting lengthened it;
* slack: setup -0.27 ps at SS on one of 10,679 endpoints,
  u_collector/insert_record[10] to u_sorter/entry[0][380], through two
  hold buffers (u_sorter/hold12617 from the ECO, hold12750 from the hold
  stage) on a net that also feeds the sorter's compare logic.

The verdict: **SIGNOFF FAIL gre_top (not signed off): 27 passed; failed:
slack, electrical; not applicable: frozen, antenna, rebuilt, faults,
record** (52 min; DRC 3,126 s on 549 of 2,745 windows). Hold met at SS and
FF in both modes, port skew and clock slew passed (clocks 16 of 16), and
so did DRC, LVS, IR drop, power, routing, equivalence, structure, levels,
goals, coverage, bench, gate simulation and mutants. Its figures against
release 1.0's signed-off top (runs/signoff.csv, which keeps release 1.0's
top rows; this run's stay in its report.json):

================  ============  =============
Figure            Run r11c      Release 1.0
================  ============  =============
cell_area_um2     4,484.3       4,845.0
power_mw          376.01        378.12
setup_slack_ns    -0.000274     +0.037836
hold_slack_ns     +0.004154     +0.005687
timed_endpoints   21,568        21,502
wire_length_um    456,601       460,020
================  ============  =============

A trial repair (variant touch, not in the flow): the ECO stage's repair
where something misses, on the hold variant, changed 8 cells (one buffer
for the slew pin, 4 VT swaps for setup), routed held, then finish and GDS.
``signoff run --only slack,electrical,clocks`` on it: electrical and
clocks pass, setup still misses by 0.67 ps at SS on another endpoint from
the same register (u_sorter/entry[0][329]). Its held routing altered 24
held nets: the full global route that eco.tcl falls back to when a net
has no guides takes the wires of some routed nets (27 here), which
check_eco_wires.py then reports. The repair of that register's fanout
(the hold buffers sit on the net that feeds both the hold-critical and
the setup-critical endpoints) is the next step.

Flat timing
-----------

scripts/flat_timing.sh on run r11's partition and run r11c's hold variant
(both extracted, 4 cores):

======  ========  =======  =============  ==========================
Corner  Group     Check    Worst (ps)     Misses
======  ========  =======  =============  ==========================
SS      clk_core  setup    -25.4          33 of 113,260 endpoints
SS      clk_core  hold     +21.7          0
FF      clk_core  hold     +2.9           0
SS      clk_fab   setup    +705.1         0
======  ========  =======  =============  ==========================

The 33 misses run from input port res_ready to u_res_tx's out_record
registers, through four hold buffers that the ECO stage put on the
res_ready path (118 ps at SS) to meet its hold at extraction (input-port
hold read -25.2 ps at worst at SS before the ECO): the out_record registers sit on spine A, whose
clock arrives 53 ps later at FF and 63 ps later at SS than the tree
stage's estimate. The script printed these slacks and exited 0, as it did
on every run before; it now fails when any group misses (commit a7f9283).
