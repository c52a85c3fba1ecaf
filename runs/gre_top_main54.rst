gre_top: run main54
===================

Run main54 builds the top from a clean build folder on the partition of
54% utilization (runs/qr_engine_main54.rst), with the partition's final
views at every stage, M5 straps every 5.4 um, the 2.0 um M8/M9 mesh in the
floorplan's grid, and the port registers of clk_core on leaves of their own
(flow/gre_top/port_clock.tcl). Commands: ``make gre_top-place``,
``make gre_top-cts`` and ``make gre_top-route`` (4 threads to the tree, 12
for routing), flow of commit 0219ada. A trial run (build/gre_top/trial) on
the partition's early views served to write port_clock.tcl and was stopped
at the tree.

Floorplan
---------

The outline follows from the narrower partition: a 601.344 x 444.960 um
box less a 300.672 x 207.36 um notch, 205,227 um² (the first outline was
233,534 um²). Channels are as before: spines of 17.28 um, plain channels
of 4.32 um and a cross channel of 25.92 um.

Stages
------

==============  =========  ==========  =========  =========================================
Stage           WNS (ps)   TNS (ps)    Hold (ps)  Notes
==============  =========  ==========  =========  =========================================
synthesis       .          .           .          28,424 cells after placement, 1 min
placement       -110.2     -369.0      not read   ideal clocks, res_ready to the result
                                                  registers as in run main, 10 min
clock tree      -31.1      .           +3.6       after repair in a session of its own;
                                                  38 hold buffers, 9 min in all
global route    -40.1      -56.9       0 misses   overflow 0, 6.09% of the resources used,
                                                  128 hold buffers, 16 slew misses, 8 min
detailed route  .          .           .          0 violations after 12 passes, 62 min on
                                                  12 threads
finish          -56.4      -223.5      0 misses   234 slew misses (flow's final report on
                                                  extracted parasitics)
==============  =========  ==========  =========  =========================================

From an empty build folder, the stages of both levels took about 3 h 20
min to the top's GDS (partition 62 min, its ECO and views 35 min, the top
1 h 40 min), 3 h 48 min of wall time with the trials and restarts between
them. A whole rebuild and sign-off now fits one working day.

.. image:: gre_top_main54_final.png
   :width: 80%

*gre_top run main54 routed (``make gre_top-picture
GRE_TOP_PICTURE_STAGE=6_final``): the eight partitions, the spines, the
cross channel and the hub, with the notch at the north-east.*

Port registers
--------------

Sign-off holds each register on a port path within 47 ps (5% of the period)
of the mean clock arrival over the top's registers, at every corner. The
tree builder left them spread from -84.7 to +103.1 ps at SS on the trial
run, and run main's second full sign-off read 88.5 ps. port_clock.tcl takes
the 204 of 209 port registers that lie outside +-25 ps off the tree, groups
them by place and by side (early or late), gives each group a root and
leaf buffers of its own, taps each group from the nearest tree net that is
surely early, and delays it with buffers in front of its root until it
reaches the band's near edge. Aiming at the edge and not at the mean keeps
the tree's skew that the paths around those registers were repaired to.

=====================  ==============================  ============================
Database               Port registers from the mean    Parasitics
=====================  ==============================  ============================
tree, trial run        -84.7 to +103.1 ps (SS)         placement estimate, before
tree, run main54       -29.1 to +33.6 ps (SS)          placement estimate, after
global route           -40.9 to +31.8 ps (SS),         global-route estimate
                       -29.9 to +22.3 ps (FF)
=====================  ==============================  ============================

The first versions moved single late registers one level up the tree;
each move loaded a trunk net and shifted its other sinks, and the spread
did not settle (still -20.2 to +96.3 ps after four passes). The tree session's
own timing after the edits read setup -717 ps at res_last, where a fresh
session on the written database read +219 ps: the output budgets had lost
their reference register's latency. Repair after the tree therefore runs
in a session of its own (flow/gre_top/cts_repair.tcl), which also cut the
tree stage's hold buffers from 156 to 38.

Timing at global route
----------------------

The worst path is res_ready to the result registers (u_res_tx/out_last[0],
-40.1 ps): the input budget of 500 ps leaves 413 ps for the input buffer
and six levels of u_res_tx's load logic, and the result registers now sit
25 to 34 ps after the mean, where run main clocked them up to 77 ps after
it. Six endpoints miss. Hold has no miss.

Sign-off and own checks
-----------------------

The full sign-off of the routed top (runs/signoff.rst, 48 min on 13 jobs)
passed every check but setup and slew, including those that failed on the
first outline: port skew 40.4 ps against 47, IR drop 1.35% against 2%, DRC
on 549 windows, the abstract and routing. Its verdict is FAIL only because
five pending rows had nothing left to cover; they are removed.

============================  ==================================================
Check                         Result
============================  ==================================================
flat timing                   setup -56.4 ps (SS, 11 endpoints, TNS -235.5 ps),
(scripts/flat_timing.sh -r    hold +0.9 ps (SS) and +6.7 ps (FF); both levels'
main54)                       final netlists and parasitics
scan chains                   check_top_scan.py on 6_final.odb passes (16 clk_core
                              chains of 3,465 or 3,466 flops, chain 16 of 68
                              clk_fab flops); each of its four perturbations fails
scan shift                    make scan-shift-gre_top on the routed top: PASS
channels, outline             check_top_floorplan.py on the placed top: pass
SLVT share                    16.2% at the tree
============================  ==================================================

Setup and slew
--------------

The worst setup path is the group bus from cross_data[80] to
spine_data[0][336], as on the first outline. Its loads see 520 to 545 ps of
slew. The two worst drivers (wire10036 and place8665) sit on repeater nets of
about 190 um that were routed almost wholly on M2 (188.9 and 192.5 um of M2,
1.2 and 1.4 um of M3). Global routing's estimate read 16 slew misses; the
extracted database reads 234 at SS. The next run should hold long nets to
M4 and above in global routing, and repair against extracted parasitics.

The ECO stage (``make gre_top-eco``) was started on this database: its
repair found 39 slew violations (45 buffers on 39 nets), resized 110
instances for setup and added one hold buffer. Its incremental routing of
2,942 nets on four threads left 8,057 violations after the first pass
(57 min) and stood at 4,298 halfway through the second when this record was
written; it has no routed result and is not signed off. The base run's
detailed routing of every net took 62 minutes on 12 threads, so the next
ECO should run on more threads or route fewer neighbouring nets.
