qr_engine: run main54, the partition at 54% utilization
=======================================================

The first routed partition (run main, 103.248 x 207.36 um) filled only
46.8% of its core, because its cells grew 2% from synthesis to routing and
not the 15% its outline allowed. Run main54 rebuilds the partition from the
same RTL in an outline 89.424 um wide, so that the routed cells and SRAMs
fill 54% of the core. It is built with the rebudgeted constraint set from
the start (constraints/qr_engine_func.sdc) on 12 threads, and lives in
build/qr_engine/main. Commands: ``make cts-qr_engine views-early-qr_engine
views-qr_engine``, then ``make eco-qr_engine views-eco-qr_engine`` on 8
threads (flow of commit dd34d4c, ECO stage as committed).

Stages
------

==============  ========  ========  =========  ============================================
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Notes
==============  ========  ========  =========  ============================================
synthesis       .         .         .          68,017 cells, 3 min
placement       +79.1     0         not read   ideal clocks, 13 min
clock tree      .         .         .          3,647 hold buffers, 3 min (see below)
global route    +0.2      0         repaired   164 hold buffers, 6 min
detailed route  .         .         .          21,636 violations after the first pass,
                                               0 after the ninth, 25 min, 23 GB
finish          +15.7     0         +3.9       0 slew misses in the flow's report,
                                               54.14% of the 18,316 um2 core
ECO             +16.1     0         repaired   1 slew buffer, 197 hold buffers (15 ps
                                               margin), 20 min of incremental routing,
                                               0 violations, 54.22%
==============  ========  ========  =========  ============================================

The whole partition, views included, took 62 minutes to the finish stage
and another 35 for the ECO, against about 2.5 hours for the first run on
eight threads beside other jobs.

Findings
--------

* Utilization 54.22% on the ECO's routed database (scripts/check_utilization.py,
  9,214 um2 of cells and 702 um2 of SRAMs before the ECO). The own check
  passes; it failed at 46.8% on the first outline.
* The tree stage's own final report read setup -262 ps, while the next
  stage's fresh session read +0.2 ps on the same cells. The tree stage's
  hold repair therefore ran against the same skewed view; the top showed the
  same fault after its clock edits (runs/gre_top_main54.rst). We have not
  found which edit leaves the session's port budgets without their
  reference latency.
* Sign-off of the database before the ECO (``signoff run
  signoff/qr_engine.toml -j 4 --record``, 52 min): SIGNOFF FAIL, 26 checks
  passed, electrical failed with 34 pins over the 320 ps slew limit at FF
  only, worst 333.4 ps at g_lane[3].u_lane/_14050_/B2. All 34 are loads of
  one net with 116 loads, driven by the placement buffer place5240
  (BUFx10). Setup +15.7 ps, hold +3.9 ps, DRC, LVS, IR drop, macros and
  routing pass. The ECO stage's repair_design found the same net and
  buffered it; its hold repair raised the hold margin inside the partition
  to 15 ps, for the 9.6 ps that flat timing lost against the partition
  alone in the first outline.

.. image:: qr_engine_main54_final.png
   :width: 40%

*qr_engine run main54 after its ECO (the flow's final picture): the eight
SRAMs on the west edge, the pins on the east edge, and the cells packed at
the placement density of 0.62, which leaves the east corners empty.*
