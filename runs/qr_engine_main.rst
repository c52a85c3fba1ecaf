qr_engine: run main, first pass to GDS
=======================================

Run main takes the partition from the committed RTL (RTL of commit 23ae995;
the partition's RTL has not changed since) through synthesis, placement,
clock tree, routing and the finish stage to GDS, and writes its views one
corner a session. Commands: ``make views-qr_engine`` and
``make views-early-qr_engine`` (flow config of commit 1a8212d, built into
build/qr_engine/main), then ``signoff run signoff/qr_engine.toml``.

Stages
------

==============  ========  ========  ==========  ============================================
Stage           WNS (ps)  TNS (ps)  Hold (ps)   Notes
==============  ========  ========  ==========  ============================================
synthesis       .         .         .           68,025 cells, 9,054 um2
placement       +40.8     0         not read    ideal clocks, same as ci1
clock tree      +10.6     0         +14.5       3,378 hold buffers; arrivals 136 to 363 ps
global route    +5.8      0         repaired    overflow 0 on M2 to M5, 130 hold buffers
detailed route  .         .         .           0 violations after 9 iterations, 108 min
finish          +22.2     0         0 misses    68,993 cells, 46.8% of the core
==============  ========  ========  ==========  ============================================

The clock tree and finish figures come from our stage timing script
(scripts/stage_timing.tcl) and the flow's final report; both read the slow
and fast corners with 5% derates. The finish report reads one extracted
SPEF.

Clock tree
----------

A trial on run2's placement (ctstest) took the tree from the stock settings
to M5 wire estimates (``set_wire_rc -clock -layer M5``) and a BUFx12 tree,
and held the SRAMs' clock pins off the tree builder's macro tree. Each SRAM
then joins the nearest leaf of its own lane's gated branch
(flow/qr_engine/sram_clock.tcl). The trial gave WNS +6.8 ps and hold
+13.0 ps after repair, with 3,614 hold buffers against 4,504 before, and
arrivals of 147 to 373 ps against 386 to 460 ps. The same trial read with
the platform's clock wire estimate showed -15.7 ps of hold at the fast
corner on lane 0, so the stage timing script uses the tree's own estimate.

Routing
-------

Global routing used 22% of the M2 to M5 resources with no overflow; the
partition is far from congested. Detailed routing started from 22,697
violations (mostly end-of-line keep-out on M2) and reached 0 after nine
iterations. No antenna violation was found.

Sign-off
--------

See `the sign-off record <signoff.rst>`_ for the full run and its misses.

Findings
--------

* Utilization is 46.8% of the core on the routed partition (own check,
  check_utilization.py), against the specification's 54%. Cell area grew
  only 2% from synthesis to the routed database, not the 15% the outline
  allowed. A core of 18,341 um2 would give 54%.
* grp_last and the element LSBs grp_data[64], [80], [96] and [112] are
  unread inside the partition (signoff's structure check); both are
  redundant by the arithmetic and by the header's K.

.. image:: qr_engine_main_final.png
   :width: 40%

ECO trial
---------

``make eco-qr_engine HOLD_SLACK_MARGIN=25`` ran the ECO stage on the routed
database in the flow variant eco. Its first try read the extraction into
one corner only and saw setup +107.8 ps and hold -24.7 ps; with the SPEF
read into both corners it saw +22.2 and +8.6 ps, signoff's figures. The
aim was hold margin for flat timing, where result_held[23] inside u_qr_6
reads -1.0 ps at FF against +8.6 ps for the partition alone. A 25 ps margin
was too much: the repair changed 9,272 cells (+4.5% area, nearly all hold
buffers) and left 15,708 nets to route again; that routing was stopped in
its first pass to give the partition's sign-off run the machine. The next trial takes a margin of about 15 ps, enough
for the 9.6 ps that flat timing lost, and signoff on the eco variant.

Rebudget and the second ECO trials
----------------------------------

The rebudget (doc/rebudget.rst, from flat run grt) moved every port budget
so that the worst instance's top and partition sides keep equal shares of
the flat slack. ``make eco-qr_engine`` then ran the ECO stage with the
rebudgeted constraints (constraints/qr_engine_func.sdc) and a 15 ps hold
margin on a copy of run main's routed database.

* First trial: the extracted database read hold -14.9 ps at
  beat_data[100] (behind grp_data[100]). The proposal had taken each
  group's minimum budget from the corner that gave the lowest value, the
  slow one, where the partition's hold share is largest (grp bus: 70 ps
  against 21 at the fast corner), so it asked the partition for 30 ps it
  did not have. scripts/rebudget.py now takes the corner that binds (the
  highest of the per-corner minima); the minima moved from -30/-35/-40/-25
  to -10/-10/-15/-15 on the inputs and from -20/-60/-75 to 0/-30/-30 on the
  outputs. The trial was stopped.
* Second trial, corrected budgets: before any repair run main's routed
  database read setup +22.2 ps and hold +4.1 ps (u_seq/positions[1]/SI,
  a shift path that the flow times with scan_en free) against the
  rebudgeted constraints, so the layout meets the new budgets unchanged.
  The partition is therefore signed off on run main's layout with the
  rebudgeted set (runs/signoff.rst).
* The same trial's hold repair added 235 cells, all HB4xp67_ASAP7_75t_R:
  the ECO script had not set the flow's dont-use list, which bars RVT and
  the *xp* cells. flow/eco/eco.tcl now sets it.
* Its incremental detailed routing of the 466 nets on those cells went from
  0 violations at 20% of the first pass to 757,877 at 30%, at 24 GB of
  memory, with markers on the scan-enable buffer net net5845; it was stopped
  to protect the top's detailed routing on the same machine. A fresh session
  from the repaired database reached 20% of the first pass with 0 violations
  and 18 GB and was stopped for the same reason. The top's ECO later ran away the
  same way and stood at 54 violations at 10% once extraction ran in a
  session of its own (runs/gre_top_main.rst), so the cause was routing in
  the session that had extracted, not the barred cells. No partition ECO has
  been routed since; the partition needs none for its sign-off.
