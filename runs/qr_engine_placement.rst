qr_engine: first synthesis and placement
========================================

These are the first two runs of the partition at full size, from synthesis
through detailed placement, in the slow corner (SS, 0.63 V, 100 C) at
0.941 ns with 5% derates and 28 ps of setup uncertainty, scan flops and clock
gates in place. Clocks are ideal before the tree, and parasitics are
estimated from placement. Neither run went past placement.

=====  ===============  ========  ========  ===========  ============  ===========  ======  ============
Run    Stage reached    WNS (ps)  TNS (ps)  Hold (ps)    Cells placed  Utilization  SLVT    Runtime
=====  ===============  ========  ========  ===========  ============  ===========  ======  ============
run1   detailed place   -28.4     -2,832    -13.8 (FF)   68,821        46.6%        8.3%    7 + 26 min
run2   detailed place   +26.7     0         -13.6 (FF)   65,907        45.4%        9.9%    31 min
=====  ===============  ========  ========  ===========  ============  ===========  ======  ============

Hold before the tree is set by the SRAMs' 50 ps hold time on their data
inputs and is repaired after clock tree synthesis. Global placement took
15 minutes of each run, most of it in timing-driven iterations.

Outline
-------

The first synthesis (run1) came to 72,852 cells and 8,880 um2 of standard
cells, against the plan's 24,000 cells. Scan adds 0.073 um2 to each of the
6,348 flops (SDFHx1 against DFFHQNx1), 464 um2 in all. With 15% growth and the
eight SRAMs (702 um2), 54% utilization needs a core of 21,200 um2, so the
partition is 103.248 x 207.36 um, with the core one M5 pitch and one row
inside the die. The plan's 65 x 130 um would have been 92% full.

run1: scan_en took the cycle
----------------------------

All 297 endpoints below -7 ps were scan enables::

    -28.4   5 scan_en -> u_norm/elements[1][43]$_DFFE_PP_/SE
    -28.4   5 scan_en -> u_norm/elements[0][43]$_DFFE_PP_/SE

scan_en had the functional input budget of 470 ps, and its five-level tree to
6,348 scan flops and five clock gates used the rest of the cycle. Since
scan_en changes only at the shift rate and sign-off holds it low in the
functional mode, it now takes none of the functional cycle (the rebudget
record has the reason). The functional paths alone were at -6.8 ps, worst
from u_norm/square_save[0][31] to u_norm/norm[30] (the n2 output register)
through 25 cells: a five-row carry-save sum and a 32-bit carry-propagate add
in one cycle. qr_norm was rewritten between the two runs.

run2
----

No endpoint fails. The worst path runs from u_norm/ratio_shift to
u_norm/seed[7] through 25 cells at +26.7 ps. The next ones are
u_norm/ahead0 to u_norm/product_carry and product_sum (+40 ps),
u_norm/ratio_shift to u_norm/coefficient (+42 ps) and
u_loader/shift_code to u_rate/norm_fraction (+64 ps). The lanes' worst path
has more than 60 ps to spare.

.. image:: qr_engine_run2_place.png
   :width: 300

The picture shows lane 0 to lane 3 (green, yellow, cyan, magenta) as bands
beside their SRAM pairs, qr_norm (red) between lanes 1 and 2 and along the
east side, qr_rate (blue) and qr_seq (dark green) in the middle, and
qr_loader (purple) and the port registers (grey) at the east edge. Each lane
fills about 60% of the width, so the east ends of the lane bands are still
empty.

The floorplan check passed on both runs (utilization, SRAMs flush west in MY
with pins east, halos, pins on the east edge, M5, two chains of 3,174 flops),
and fails on its perturbed copy. The early sign-off run passed on run2's
placed database (SIGNOFF PARTIAL: lock, placement, exceptions, constrained
and sdc).

As a trial of the clock tree step, run2 was taken on through the tree with
the flow's stock tree settings. With the constraints read again after the
tree, repair found two setup misses (worst -8.2 ps at
u_rate/norm_fraction[12]) and 1,932 hold misses, mostly on the shift paths
and the input registers, and left +6.3 ps of setup and +14.8 ps of hold with
4,504 hold buffers (+3.3% area). The registers' clock arrivals at the slow
corner spread from 386 to 460 ps around a median of 431 ps, with the port
registers at the late end.

Not checked yet: the clock tree's own settings, routing, IR drop and every
figure after extraction. run1's picture is qr_engine_run1_place.png.
