Run clean1: the first ``make signoff`` from a clean checkout
=============================================================

Run clean1 is ``make signoff`` (scripts/signoff_all.sh) started on an empty
build folder at commit 771032a, in a fresh clone of the repository: the
partition from RTL to its ECO variant's views, the partition's full
``signoff run --record`` beside the top's build, the top from RTL to GDS with
its ECO stage, the top's ``signoff run --record`` and every own check. The
top took the flow changes of that commit for the slew misses of run trunk1
(runs/gre_top_trunk1.rst, section "Sign-off"): repeaters at most 140 um
apart with split_long_nets.tcl behind repair_design, at most 32 sinks a net,
30% slew and 20% capacitance margins in the tree's repair and at global
route, no buffer removal in the tree's timing repair, a hold margin of 25 ps
(15 before), and triple spacing on nets of 150 um and more (rule long_hop).
In the build folder the top is run main (build/gre_top/main).

make signoff
------------

``make signoff`` ended after 12,905 s (3 h 35 min) with 7 of 11 steps failed,
all of them behind one failure: the top's global routing stopped.

===================  ===========  ============================================
Step                 Time         Outcome
===================  ===========  ============================================
qr_engine_layout     8,854 s      pass: synthesis to the ECO variant's three
                                  views; detailed routing 50.5 min on 12
                                  threads (run main54's record: 25 min)
gre_top_place        1,651 s      pass, 4 threads, beside the partition's
                                  sign-off on 4
gre_top_layout       1,005 s      **FAIL**: global routing stopped with
                                  GRT-0229 (below)
qr_engine_signoff    waited 217   **SIGNOFF PASS qr_engine: 28 passed**
                     s            (``-j 4 --record``); mutants 2 of 2
gre_top_signoff      606 s        SIGNOFF FAIL: no database; lock, size,
                                  design, coverage, bench and mutants passed
own_checks           43 s         partition checks pass; channels and the
                                  top's SLVT share fail for want of the top's
                                  database
own_checks_fail      45 s         each check fails on its perturbed input
                                  where it has one
top_scan             5 s          FAIL: no database
scan_shift           125 s        partition pass; top FAIL, no database
reset_sim            354 s        pass at both levels, with the failing
                                  demonstrations
flat_timing          0 s          FAIL: no top netlist
===================  ===========  ============================================

The partition came out as run main54 did: the ECO read worst slack +15.7 ps
(setup) and +3.9 ps (hold) before its repair and changed 198 cells, as in
run main54's record, and the partition's sign-off passed with the same
figures (setup +16.1 ps, 68,017 cells). The ``--record`` of this run's top
wrote only the four figures of the checks that ran, so runs/signoff.csv keeps
the rows of the last top sign-off that had a database (run trunk1, variant
named).

The bench of the top's sign-off printed each partition's groups between its
two snapshots of the sustained workload, 9,740 cycles apart: 16 groups in
u_qr_0 to u_qr_5 (609 cycles a group) and 15 in u_qr_6 and u_qr_7 (650
cycles a group, the figure bench_group_cycles), against at most 900.

Global routing stopped
----------------------

With the long_hop rule on 299 nets, the top's first global routing pass
stopped at once::

    [INFO FLW-0831] long_nets: 299 nets of 150.0 um or more at three times the spacing
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (175, 218) usage=3417 limit=3400

as it had stopped with GRT-0228 on the trunk at double width in run trunk1.
The rule was for two-pin nets that cross a partition and take no repeater.
On this run the tree's repair put 1,294 buffers on 775 nets (346 slew, 306
fanout and 454 long-wire misses) and split_long_nets found no net left with
a sink more than 140 um from its driver (FLW-0840 to FLW-0843: 0 split, 0
left alone; run trunk1 had 208 left alone at the same point, before this
commit's fanout limit and margins). The rule is therefore off by default
(LONG_HOP_NDR, commit a965183), and the top's routing went on from the
tree's database with ``make gre_top-route GRE_TOP_CORES=10`` and ``make
gre_top-final`` in the same clone at that commit.

Stages
------

==============  =========  =========  =========  ==========================================
Stage           WNS (ps)   TNS (ps)   Hold (ps)  Notes
==============  =========  =========  =========  ==========================================
clock tree      -2.5       .          +0.7       after repair in its own session: 1,294
                                                 buffers by repair_design, 5,184 hold
                                                 buffers; before repair +25.5 and -65.5
                                                 (4,237 hold endpoints)
global route    -8.3       -12.8      +21.4      overflow 0 after extra iterations, 6.60%
                                                 of the resources; repair at the stage: 90
                                                 slew misses inside the 30% margin (129
                                                 buffers), 755 setup endpoints, 133 hold
                                                 buffers; 1,169 nets held to M4-M7;
                                                 13.3 min
==============  =========  =========  =========  ==========================================

The global-route figures come from a session of their own on 5_1_grt.odb
with global-route parasitics and both corners (the flow's own report skips
its metrics). The slew and capacitance checks read 0 misses against the
full limits. The four setup misses are u_res_tx's out_record and res_last
registers (-8.3 to -0.2 ps at SS); the worst hold is +21.4 ps at FF
(spine_data[0][237]'s scan input). Run trunk1 read +0.95 ps and 0 slew
misses at the same point.

Detailed routing
----------------

Detailed routing of the top was started again from the saved global-route
database (``make gre_top-droute GRE_TOP_CORES=14``, same clone and build
folder), since the machine kept the build folder. The violation counts are
the DRT-0199 lines of 5_2_route.tmp.log (the earlier version of this record
quoted the "Completing 100%" lines, 12,390 and 5,291, which leave out the
last recheck); pass 0 and pass 1 gave the same counts on 14 threads as on 10.

=====  ==========  =======  =====================================================
Pass   Violations  Minutes  Notes
=====  ==========  =======  =====================================================
0      15,995      25.0     all tiles; about 14 threads busy
1      5,417       30.6
2      4,806       10.1
3      2,391       12.5
4      2,000       8.3
5      1,885       7.5      every marker in one 40 x 20 um patch (below)
6-9    1,498 to    5.6 to
       1,032       7.7
10-16  793 to 236  10 to    one thread busy: a single worker on the patch
                   15
17     1,903       .        the router's wider rip-up of its later passes
18-20  765 to 216  .
=====  ==========  =======  =====================================================

Run trunk1's detailed routing had ended clean after 10 passes (57 min); this
one had not after 21 passes and about 5 h 25 min, and was left running,
with no routed database from it, when this record was written.

The dense patch
---------------

The drc report of pass 5 (5_route_drc.rpt-5.rpt, 1,885 markers) puts every
marker in x 230 to 270 um, y 210 to 230 um: end-of-line keep-outs on M2 to
M5, shorts on M2 to M4, and cut spacing on V3 and V4, with u_collector nets
in 3,025 of the markers' sources and top-level repeater and clock nets in
the rest. Cell area over free area in 5 um bins (an odb script on
3_place.odb, 4_cts.odb and 5_1_grt.odb) shows the cause:

* At placement the bins at x 240 to 255, y 210 to 220 um were filled to 84
  to 99% of their free area, beside rows at y 230 to 245 um that were
  almost empty; the top's mean over its free area is 9%.
* The patch holds 1,510 cells: 624 u_collector/skid_data registers, their
  collector logic (820 cells) and a few repeaters. flow/gre_top/stages.tcl
  puts every result-skid register (672 with skid_count) edge to edge on the
  free site nearest the mean of the partitions' result pins before global
  placement, and the placer then packed the collector logic around them.
* The tree's repair and hold cells added little to it (4_cts.odb reads the
  same bins within 5 points).

Three ways to open the patch were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Outcome
   * - main2
     - stages.tcl leaves a free stretch of each skid register's width
       beside it
     - Placement only: the densest bins still 97 to 100% (the placer filled
       the gaps with collector logic); change not kept.
   * - main3
     - flow/gre_top/spread_grt.tcl on run clean1's 5_1_grt.odb (``make
       gre_top-spread``): cells in bins over 75% padded by 70% of their
       width, legalized, their nets routed again, then the global-route
       stage's repair
     - Global route: setup -6.7 ps, hold +23.9 ps, 32 slew misses.
       Detailed routing: 22,991 and 11,439 violations after passes 0 and 1
       (run clean1: 15,995 and 5,417); stopped.
   * - main4
     - flow/gre_top/pre_detail_place.tcl before the placement stage's
       legalization: cells in bins over 60% padded by half their width on
       each side and legalized, twice; the padding then off
     - Placement: densest bin 66% (run clean1: 99%), worst slack +79.2 ps
       with ideal clocks (run clean1: +94.1 ps). Clock tree and routing
       below.

Padding by a fixed two sites (the first try on main3) took the patch only
from 99 to 86%, since the skid registers are wide scan flops; hence the
padding by a share of each cell's width. In main3 the spreading at global
route moved 4,271 cells and routed their nets again, and detailed routing
started twice as badly, so opening the patch belongs in placement. The
placement-stage hook stands in the flow from this commit on (config.mk's
PRE_DETAIL_PLACE_TCL). Its first run failed the placement stage's check
(DPL-0033: three padding violations after the stage's improvement and
mirroring), so the hook now takes the padding off once the cells stand
apart.

Run main4
---------

Run main4 is the top from synthesis with pre_detail_place.tcl in the
placement stage, at this record's commit, on the partition views of run
clean1 (``make gre_top-place``, ``gre_top-cts`` and ``gre_top-route`` with
4, 6 and 10 threads; global placement 15 min). Figures at global route come
from ``make gre_top-grt-check`` (flow/gre_top/grt_check.tcl, a session of
its own with global-route parasitics and both corners).

==============  =========  =========  =========  ==========================================
Stage           WNS (ps)   TNS (ps)   Hold (ps)  Notes
==============  =========  =========  =========  ==========================================
placement       +79.2      0          .          ideal clocks; 19 bins over 60% padded,
                                                 then 6; densest 5 um bin 66%
clock tree      -4.0       .          +24.8      1,295 repair buffers; 5,262 hold buffers
                                                 (before repair -79.9 ps, 4,081 endpoints)
global route    -6.6       -31.9      +23.8      overflow 0, 6.54% of the resources; 0 slew
                                                 and capacitance misses at the full limits;
                                                 the misses are u_res_tx's out_record
                                                 registers, as on run clean1
==============  =========  =========  =========  ==========================================

The tree stage's log reads 5,348 hold buffers here and 642 on run clean1
(RSZ-0032), but that figure counts only the repair's last pass: the
instances named hold* in the two tree databases number 5,262 here and
5,184 on run clean1 (scripts/top_hold_account.py on 4_cts.odb of both runs). The two
runs differ in how the repair ended, not in its size: run clean1's stopped
with RSZ-0064 at +0.9 ps on u_ch_rx/port_valid against the 25 ps margin,
this one's reached +24.8 ps. Walking forward from each hold buffer of run
main4 to the first cell that is not one, 4,481 of the 5,262 end on a scan
flop's SI pin (u_counters 1,206, registers outside the modules 992,
u_sorter 912, u_collector 587, u_ch_rx 352, the rest 432), 297 on a
register's D pin (216 of them u_ch_rx's port registers, whose input budget
holds data from the pins only briefly), and 484 on other logic. The cause
of the SI share is the flow's hold margin: a chain's direct hop from one
flop's QN to the next flop's SI has less than the 25 ps that the tree
stage's repair keeps (HOLD_SLACK_MARGIN), so nearly every hop gets a
buffer. Recovering them (a smaller margin on shift paths alone, or chains
stitched through the flops' own delay) is later work; the buffers are 11%
of the top's cells and 0.3% of its area.

Detailed routing of run main4 (10 threads, beside the other jobs) was still
running when this record was committed: 13,758 violations after pass 0
(33 min; run clean1 15,995) and 3,125 after pass 1 (38 min; run clean1
5,417). Run clean1's own routing, left running, was at 216 violations
after pass 20 at the same time. Whether run main4 routes clean, and its
finish, ECO stage and sign-off, are not part of this record.
