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
                                                  128 hold buffers, 16 slew misses
==============  =========  ==========  =========  =========================================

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
