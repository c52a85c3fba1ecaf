gre_top: clock tree and run main
================================

Run main of the top takes the RTL of commit d7d6256 through synthesis,
floorplan and placement on the partition's early views (written from its
built tree, with the routed partition's pins and outline), then builds the
clock tree and routes on the final views. Commands: ``make gre_top-place``,
``make gre_top-cts``, ``make gre_top-route`` (4 and 6 threads).

Clock tree
----------

The first tree (run main_v1, stock settings with BUFx12 and M5 wire
estimates) clocked the top's registers at 662 to 894 ps at the slow corner.
The tree builder balances the partitions' pins against the registers by the
views' insertion delay (242 ps, midway between the views' shortest and
longest clock path), so it put eleven delay buffers in front of the
register tree to follow the partitions' macro tree, which reached their pins
at about 460 ps. Three settings were compared on main_v1's placement
(build/gre_top/ctsx, clock_report lines of flow/gre_top/clock_report.tcl):

===================================  =============  ===========  ============================
Tree settings                        Register tree  Registers    Partitions' registers against
                                     levels         (SS, ps)     the top's mean (SS, ps)
===================================  =============  ===========  ============================
stock with BUFx12                    10 to 11       674 to 885   -184 to -6
repeaters every 150 um               4 to 5         644 to 861   -189 to +2
repeaters every 250 um, 60 um leaf   3 to 4         608 to 830   -196 to -5
clusters
same, with partition delay chains    3 to 4         608 to 830   -44 to -5 (fast: -10 to +59)
===================================  =============  ===========  ============================

The two partitions next to the root (u_qr_2 and u_qr_3, at spine B above
the clock pin) came out 190 ps early, because the tree builder does not
delay a macro's branch to meet its balance. flow/gre_top/partition_clock.tcl
now puts a chain of BUFx12 in front of each partition pin whose registers,
averaged over the slow and fast corners, fall more than one buffer's delay
(21 ps) early, in up to three passes. The tree stays long: the partitions'
pins need about 430 ps across the die, and the registers follow them by the
insertion delay.

On run main with the final views (insertion 225 ps), the partitions'
registers came out -36 to +1 ps from the top's mean at SS and -1 to +58 ps
at FF, with the top's registers at 543 to 775 ps (SS).

Stages of run main
------------------

==============  =========  ===========================================================
Stage           WNS (ps)   Notes
==============  =========  ===========================================================
synthesis       .          27,797 cells (signoff's count), 3,587 um2
placement       -110.6     ideal clocks, early views; res_ready to the result register
                           pinned by its port (TNS -1,799 ps)
clock tree      -4.9       after repair (u_res_tx/release_valid), 1,237 hold buffers
global route    -0.8       after repair; overflow 0, 5.65% of M2 to M7 used; hold
                           repair left spine_floor[0] at -16.3 ps
==============  =========  ===========================================================

The scan stitch after global placement gave chains 0 to 15 of 3,169 partition
flops and 295 or 296 top flops each, and chain 16 of 68 clk_fab flops.

Detailed routing went from 12,006 violations after its first pass to 2,393
after the second, in 45 and 56 minutes on six threads; it was stopped at
the start of the third pass to give the partition's sign-off run the
machine. No GDS of the top exists yet.

Findings
--------

* Pinning the result port registers by their pins moved the res_ready path
  to -110 ps at placement, where the logic between them stayed near the
  collector; repair after the tree took it back to within 5 ps. The whole
  result transmitter wants to sit by its pins.
* The register tree of about 660 ps is long for 5% OCV on the paths between
  the top and the partitions; a hand-placed trunk on M7 is the next step.

Checks on the globally routed database: ``check_top_scan.py`` passes (16
clk_core chains of 3,465 or 3,466 flops, 0.0% apart, chain 16 of 68 clk_fab
flops, every synchronizer's first stage followed by its second, 23.2 mm of
shift wire as straight distances), the scan shift simulation through all
17 chains passes (``make scan-shift-gre_top`` on 5_1_grt.odb with the
routed partition's database: 55,511 of 55,511 scan flops on the chains),
and ``signoff run --early`` on
5_1_grt.odb passes its five checks (PARTIAL).

.. image:: gre_top_main_grt.png
   :width: 80%

*gre_top run main at global routing: the eight partitions, the spines
between facing pairs, the cross channel with the hub, skids and register
block (green cells), and the empty rows of the notch's corner.*

Detailed routing, finish and sign-off
-------------------------------------

Detailed routing restarted from the saved global-route database
(``make gre_top-droute GRE_TOP_CORES=10``): 12,006, 2,393, 1,892, 246, 95,
8, 8 and 0 violations over eight passes, 1 h 39 min on ten threads, peak
13.5 GB, 446,741 um of wire and 342,360 vias. The finish stage first stopped
with ODB-1111: the L-shaped die is a rectangle with the notch held by
system-reserved obstructions, and the stage deletes every obstruction before
writing the DEF; flow/gre_top/pre_final_report.tcl now keeps those. The GDS
merges the routed partition's GDS (ADDITIONAL_GDS).

The flow's final report on extracted parasitics: setup -68.7 ps (one
endpoint), hold -15.7 ps (seven endpoints), 108 slew violations. The setup
path is the group bus from cross_data[80] to spine_data[0][336], through
two long nets driven by wire repeaters (BUFx16f) whose far ends reach 466
and 648 ps of slew (154 and 215 ps of wire delay); at global route the same
paths had been estimated within 1 ps of closure. The hold misses are the
partitions' stat_floor outputs into the spine registers (worst u_qr_6 to
spine_floor[6]) and top inputs into their port registers.

.. image:: gre_top_main_route.png
   :width: 80%

*gre_top run main routed: the top's signal wires on M2 to M7 (supply mesh,
cell pins and the partitions' blockages left out); the bands over u_qr_1 and
u_qr_4/u_qr_5 are the group bus and result wires on M6 and M7.*

Full sign-off of the routed top (runs/signoff.rst): SIGNOFF FAIL, 23
passed. DRC, LVS, routing, grid, levels, equivalence, crossings, bench,
coverage, gate-level simulation, mutants and power (376.7 mW) pass. Failed:
slack, electrical (slew), clocks (port skew 88 ps against 47), ir (15.0% on
VDD against 2%), macros (abstract obstructions) and structure (unlisted
constant and unread ports); each is a row in signoff/pending.

ECO stage on the routed top
---------------------------

``make gre_top-eco`` (flow/eco/eco.tcl) on a copy of the routed database:

* First trial: extraction in the ECO's own session, repair_design (80 nets,
  81 buffers) and repair_timing (no setup miss left, 4 hold buffers, worst
  hold +5.0 ps); its detailed routing of the 325 touched nets went from 144k
  violations at 10% of the first pass to 447k at 30% and was stopped. The
  partition's ECO had run away the same way (757,877 at 30%). Extraction
  builds its RC network in the database; with extraction moved to a session
  of its own (flow/eco/extract.tcl) the same routing stood at 54 violations
  at 10%, so the run-away came from routing in the session that had
  extracted.
* Second trial: the router stopped with DRT-1231 (u_collector/skid_data[1][16]
  SE has no access point). Third: the nets of every cell within 1 um of a new
  cell routed again (1,832 nets): same stop. Fourth: new cells padded by one
  site in legalization: same stop at the same pin, 381 violations at 10%.
  The ECO therefore had no routed result.
* Fifth trial (this commit's eco.tcl): when the router stops with DRT-1231,
  the wires of every net on the stuck cell and on cells within 2 um of it,
  clock nets included, are destroyed and the router runs again. One retry
  (185 more nets) got past the stop; the pass then went from 10,823
  violations after its first iteration to 381 after the 64th, 1 h 15 min on
  ten threads, peak 15.6 GB. The markers cluster at the mouth of the channel
  between u_qr_0 and u_qr_1 (x 110 to 135 um, y 200 to 220 um). The flow's
  report on that database read setup -60.4 ps and TNS -1,351.6 ps (the
  cross_data to spine_data bus again, with 213 and 286 ps wire stages), so
  the repair did not survive the new routes. flow/eco/reroute.tcl then
  routed the nets in and around each marker again (4,794 nets): 3,769
  violations after its first iteration, 0 at the end, about 50 minutes on
  nine threads. The flow's report on the rerouted database (with the new
  mesh) reads setup -62.3 ps, TNS -1,264.5 ps and 39 slew misses, against
  -64.1 ps, -64.1 ps and 111 on the same top without the ECO. The clock
  latencies in the two reports agree within 1 ps, so the tree did not move.
  In sta on both final netlists and SPEFs (SS), the misses are 40 of
  u_res_tx's result registers (out_record, out_last, release_valid), worst
  res_ready to u_res_tx/_1062_ at -72.0 ps, through ten BUFx2 hold buffers
  that the ECO's hold repair put on the res_ready paths (85 new hold
  buffers in the netlist); without the ECO only spine_data[0][336] misses.
  The repair saw no setup miss on the old routes, and the routed wires of
  the new buffers took the res_ready paths over. make gre_top-eco now
  gives the repair a setup margin of 40 ps (not yet run). This database was not signed off.

Second full sign-off and the abstract
-------------------------------------

The second full sign-off read variant mesh (``make gre_top-mesh``): run
main's routed top with only the new M8/M9 mesh, finished and streamed again
(runs/signoff.rst). It showed two faults of the abstract hook:

* The finish stage had read the final abstract as a second library and
  swapped the partitions to its master. signoff's macros check looks the
  master up by name and read the first, so it found 13 differences. The
  hook now changes the one master in place.
* odb deletes none of a master's shapes (dbBox_destroy leaves them), so the
  early obstructions stay beside the final ones, which contain them, and
  macros still lists 11 obstruction layers (variant mesh2, the finish stage
  run again). The supply pins now match. A top built on the final views
  from the start has neither fault, and make signoff now builds it so.
* The routing check found 5 markers at u_qr_7's south edge (y 235.6 um),
  where run main's M2 and M3 wires pass within the 0.041 um by which the
  final obstructions reach further out. The router had seen the early ones.
  The final abstract now enters the database before the tree.


Supply drop
-----------

The first full sign-off read 15.0% on VDD (105 mV at u_qr_3) and 11.7% on
VSS. Cells of the top read 30 to 60 mV, and each partition 60 mV below the
cells around it. The drop analysis feeds a hardened block's current at the
middle of each of its pin rectangles, which are tied together, so all of a
partition's 65 mA entered its 19 M5 straps at mid-height, between two M6
straps, and ran along 0.12 um of M5 (3.9 ohm/um) to the nearest vias.

We reran the analysis on the routed database (OpenROAD analyze_power_grid
with signoff's layer resistances, feed points and instance powers, run by
hand as a diagnosis, not as a check), changing one thing at a time:

================================================  =========  =========
Grid and abstract                                 VDD drop   VSS drop
================================================  =========  =========
as built (reproduces sign-off)                    14.99%     .
supply straps in 2.16 um segments                 6.25%      .
M8 2.0 um / 12.5 um, M9 5.0 um / 12.5 um only      8.65%      .
segments, M8 2.0 / 12.5, M9 4.0 / 12.5            2.33%      .
segments, M8 2.0 / 12.5, M9 5.0 / 12.5            2.23%      .
segments, M8 2.0 / 6.25, M9 5.0 / 12.5            1.96%      2.11%
same, built by flow/gre_top/mesh_eco.tcl          1.97%      2.17%
================================================  =========  =========

The partitions then read 2 to 3 mV. The worst point left is a BUFx12 of the
register tree (clkbuf_4_2__f_clk_core_regs at 120.0, 145.8 um) at the end of
a row in the channel between u_qr_0 and u_qr_1, 8.3 um along the rails from
the channel's only M5 strap of each rail; the cells a few micrometres nearer
the strap read 3 to 5 mV less. M5 is a signal layer at the top, so no strap
can be added on the routed database; the next run needs M5 straps in the
channels at the partition's 5.4 um pitch. flow/gre_top/pdn.tcl now builds
the new mesh, and flow/gre_top/mesh_eco.tcl rebuilds run main's M8 and M9
on the routed database (no signal uses either), with copies of its own V7
and V8 arrays on every crossing and the supply pins on the new M9 straps.

The second full sign-off's DRC then failed M9.W.5 at 104 places: the rule
deck allows M9 no wider than 2.0 um, though the technology LEF sets no
limit. The mesh now has 2.0 um M9 straps every 6.25 um per rail, like M8.
The same diagnosis on run main's routed top with that mesh read 2.07% on
VDD and 2.37% on VSS (98 feed points each), so the drop misses the top's 2%
by 0.5 to 2.6 mV at the channel hotspot; that mesh has not been signed off.
