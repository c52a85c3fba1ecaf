gre_top: first floorplan and placement
======================================

This run (early2) placed the top on its L outline at 0.941 ns against an
early abstract of the partition. The abstract was written from the placed
partition of run1, one corner a session, before any clock tree, so the
partition's clock and its arcs are ideal estimates. The run is a floorplan
and placement trial, and its figures are estimates on that account.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Bounding box           684.288 x 444.960 um (W/H 1.54)
Notch (north-east)     342.14 x 207.36 um, from (342.144, 237.600)
Die area of the L      233,534 um²
Partitions             103.248 x 207.36 um, R0 west and MY east of each spine
Spines A to D          17.28 um
Plain channels         4.32 um (u_qr_1 to u_qr_2, u_qr_3 to u_qr_4), no cells
Cross channel          25.92 um
Setup at SS (placed)   WNS -38.2 ps, TNS -93.8 ps, ideal clocks
Hold (placed)          +12.4 ps at FF
=====================  ==========================================================

The only failing endpoints are three bits of the saturation total in the
counters (-38.2, -29.4 and -26.2 ps), an adder that sums the eight partitions'
stat_sat counts in one cycle. Next come u_res_tx/out_record (+13.1 ps) and
res_valid (+46.3 ps). The group bus from the cross channel to the spines has
+128.7 ps.

Two findings changed the floorplan on the way. With the result skid buffers
at the spines, the collector's one-cycle grant crossed the die and back and
missed by 349 ps, so the 672 skid registers now sit together in the cross
channel, where each result crosses only once from a registered partition
output. And res_valid and ch_ready are both gated by one synchronized
core-ready flag, while their pins lie about 470 um apart, which missed by
about 100 ps. That synchronizer is placed in the cross channel where it
splits the distance by the two ports' budgets (+46 and +288 ps now). Both
are better fixed in the RTL, by a register at each port.

OpenROAD takes the L directly as a rectilinear die and core and builds rows
only inside it. Region fences on the L failed (GPL-0301, GPL-0304), so the
group-bus stage registers are fixed beside the partition pins they drive
during global placement and released afterwards.

.. image:: gre_top_early2_place.png
   :width: 500

The floorplan check (scripts/check_top_floorplan.py) passed on this
database and failed on its perturbed copy. The early sign-off on it gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing. Not run: the top's scan stitching, clock tree, routing and the
drop analysis.
