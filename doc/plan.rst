Plan
====

The group rate evaluator scores candidate user groups for the massive-MIMO
scheduler of one cell. For each group the channel estimator sends ``K`` user
channel columns (``K`` from 1 to 8) over 16 beams, with 16-bit I and Q, and
the noise variance ``X``. The evaluator computes the group's MMSE-SIC rate.
The top keeps the 16 best groups of each slot and sends them to the
scheduler core, best first. What is seen at the ports and registers is
specified in Interface, and every value the partition computes in
Arithmetic.

The rate
--------

Let ``H`` be the 16 x ``K`` channel of a group and ``sigma^2`` the noise
variance. We stack ``sigma I`` under ``H`` and triangularize the 24 x ``K``
result by Householder reflections, ``[H; sigma I] = Q R``, keeping no ``Q``.
Because ``R^H R = H^H H + sigma^2 I``, the squared diagonals of ``R`` give::

    sum over k of log2(r_kk^2 / sigma^2) = log2 det(I + H^H H / sigma^2)

which is the rate of the group with an MMSE detector and successive
interference cancellation. Each term belongs to one layer, since
``r_kk^2 / sigma^2`` equals ``1 + SINR`` of layer ``k`` when layers
``K - 1`` down to ``k + 1`` have been detected and cancelled before it. For
a single user, ``r_00^2 = |h|^2 + sigma^2`` and the rate is
``log2(1 + |h|^2 / sigma^2)``. In exact arithmetic no term is below zero,
and the rate unit floors each one at zero.

The partition works on stored elements, the 16-bit inputs shifted right by
the group's input shift ``s`` (2 to 5, from the SHIFT register) and held as
14-bit I and Q. At ``s = 5`` an input uses 11 bits of the 14, which leaves a factor
of 8 for the growth of updated elements, whose magnitude can reach
``sqrt(24)``, about 4.9, times the largest input. Smaller shifts keep more
precision for weak channels and can saturate, which is counted. The noise
variance in stored units is ``X 4^-s``, and the rate is referred to
``max(X 4^-s, 1)``.

Two levels
----------

The block has two levels. The top, gre_top, holds eight instances of one
hardened partition, qr_engine (u_qr_0 to u_qr_7), and about 12,000 cells of
its own. A partition holds about 27,000 cells and eight SRAMs, so the
subsystem has about 228,000 cells and 64 SRAMs. The kit is ASAP7, and the
flow is OpenROAD-flow-scripts with our own Tcl hooks for floorplan, power
grid, clock tree, scan and repair.

Partition units:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - qr_loader
     - Takes a group from the group bus, scales each component by the input
       shift, computes ``sigma_s``, writes the channel and regularization
       rows into the lanes' SRAMs and streams column 0 into qr_norm.
   * - qr_norm
     - Accumulates the pivot column's squared norm, forms the reflector,
       keeps it in a double buffer and broadcasts it to every lane. Each
       squared norm also goes to qr_rate.
   * - qr_lane
     - Complex multiply-accumulate lane with two sram_64x28 and one clock
       gate. One complex multiplier, built from three real multipliers,
       serves the dot and the update pass. There are LANES copies.
   * - qr_seq
     - Sequencer. It runs the load and the passes of every step, enables
       the lane clock gates, starts the look-ahead norm, takes each
       reflector and returns the credit to the dispatcher.
   * - qr_rate
     - Takes ``LOG2`` of each squared norm less the noise level, floors each
       term at zero, sums the terms and issues the group's result.

Top units:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Job
   * - ch_rx
     - Channel port registers, skid buffer, header check and beat count.
   * - dispatcher
     - One credit per partition, round-robin choice among free partitions,
       the group bus, and the shift stamped into each header.
   * - collector
     - Takes each partition's result through a two-entry skid buffer at its
       spine, arbitrates round robin, and counts each slot's dispatched and
       finished groups.
   * - sorter
     - Two banks, each a sorted list of 16 records taking one insertion a
       cycle, one bank for each slot held.
   * - res_tx
     - Sends a closed slot's list, one record a beat, with res_last on the
       last.
   * - counters
     - Per-partition group counters, the cycle counter and the error, floor
       and saturation counters on clk_core, with multi-bit increments and
       one snapshot of all of them on request.
   * - regs
     - AHB-Lite slave on clk_fab and its half of the handshake to the core
       registers.

Partition operation
-------------------

Load
~~~~

A group arrives as a header beat and ``4 K`` data beats, column by column,
at least two cycles apart. A beat holds four elements of one column, all for
the same lane, and the lane writes two elements a cycle, one to each bank.
The loader stores ``sat14(rshr(e, s))`` for every component, computes
``sigma_s`` from ``X`` and writes rows 16 to 23 of each column, with
``sigma_s`` at row ``16 + j`` of column ``j`` and zero elsewhere. These rows
are written in cycles in which their lane takes no beat. Column 0,
regularization rows included, is streamed into qr_norm as it is stored, so
the first reflector is ready before the load ends. An 8-layer group has 33
beats and loads in about 70 cycles.

Steps
~~~~~

Step ``k`` (0 to ``K - 1``) runs as follows.

1. qr_norm holds pivot column ``k`` and its squared norm ``N``, which it
   accumulated during the previous step's look-ahead (or the load, for
   column 0). It forms the reflector ``u`` of Arithmetic, section "Reflector
   for step k", and sends ``N = r_kk^2`` to qr_rate.
2. Dot pass. Every lane reads each of its remaining columns ``j > k`` from
   row ``k`` to row 23, multiplies ``conj(u_i)`` by ``a(i, j)`` as the broadcast
   delivers ``u_i``, and accumulates ``W``. At the end of a column the lane
   rounds ``W`` to ``w`` and holds it. A column takes ``24 - k`` cycles.
3. Update pass. Every lane reads rows ``k + 1`` to 23 of each column again,
   subtracts ``w u_i`` and writes the result back. Row ``k`` becomes
   ``r_kj``, which nothing uses, so it is not written back. A column takes
   ``23 - k`` cycles.
4. Look-ahead. The lane that holds column ``k + 1`` updates it first and
   streams the new elements to qr_norm, which accumulates the next ``N`` and
   fills its spare reflector buffer. The next reflector is formed while the
   other columns finish their update.

The lanes run each pass in lockstep, since they share the broadcast. The
lane with the most columns sets the pass length, and a lane whose columns
are done has its clock gated. Rows ``16 + K`` to 23 are zero and stay zero,
so for ``K < 8`` the passes end at row ``15 + K``.

Column dealing
~~~~~~~~~~~~~~

Columns are dealt back and forth over the lanes, starting from column 7, so
that the remaining columns of every step spread as evenly as they can. Each
lane takes its remaining columns in ascending order, so the look-ahead
column ``k + 1`` is always the first its lane updates.

=====  =============================================  ======================
LANES  Columns of lane 0, 1, 2, 3                     Columns a lane has at
                                                      steps 0 to 6, at most
=====  =============================================  ======================
4      (0, 7), (1, 6), (2, 5), (3, 4)                 2 2 2 1 1 1 1
3      (1, 2, 7), (0, 3, 6), (4, 5)                   3 2 2 2 1 1 1
2      (0, 3, 4, 7), (1, 2, 5, 6)                     4 3 3 2 2 1 1
=====  =============================================  ======================

With four lanes, lane ``l`` holds columns ``l`` and ``7 - l``. The counts
in the last column are the smallest possible, ``ceil((7 - k) / LANES)``.

Banks
~~~~~

Each lane interleaves its rows over its two SRAMs by parity, even rows in
bank 0 and odd rows in bank 1, at word address ``12 p + floor(i / 2)`` for
row ``i`` of the lane's column in position ``p``. A bank then holds at most
``ceil(8 / LANES) x 12`` of its 64 words, which is 48 with two lanes.

In the update pass a lane reads row ``i`` from one bank while it writes an
earlier row back to the other. The write-back comes three cycles after the
read, an odd number, so while the reads alternate between the banks, each
write lands in a cycle that reads the other bank. Two rules keep the
alternation.

* Where a pass has an odd number of rows per column, the last row of one
  column and the first row of the next have the same parity. The sequencer
  leaves one idle cycle between them. With ``K = 8`` this happens in the
  update pass of every even step.
* A pass starts only in a cycle whose parity keeps its reads off the bank
  that still has write-backs due from the pass before. This costs at most
  one cycle at each pass start.

sram_64x28 asserts that no cycle asks for both a read and a write.

Held w
~~~~~~

Every ``w`` of a lane is formed at the end of the dot pass and held through
the update pass, so a ``w`` in use never depends on when the next reflector
arrives. A lane holds up to ``ceil(7 / LANES)`` values of ``w``, each two
20-bit components.

Reflector chain
---------------

The specification allows at most 22 cycles from a column's last norm term to
its reflector registered in every lane, and we plan 20. Inside qr_norm the
chain has 15 cycles from the last norm term to ref_ready. The sequencer
takes the reflector one cycle later, the broadcast returns ``u_k`` three
cycles after its request (BC_LATENCY, a buffer read and the two-stage
product ``x_i G`` with its output register), and each lane registers it at
its input. A 16-bit multiply needs two stages, since about 816 ps of logic
fit in a stage (941 ps less 28 ps of uncertainty and about 55 ps of
clock-to-output and setup, less 5% for on-chip variation).

The operations follow Arithmetic, section "Reflector for step k", in this
order. The split inside qr_norm is the plan's, and the RTL may move cycles
between its rows within the 15.

.. list-table::
   :header-rows: 1
   :widths: 14 70 16

   * - Unit
     - Operation
     - Cycles
   * - qr_norm
     - Square the last norm term and add it into ``N``
     - 2
   * - qr_norm
     - ``RSQ(N)`` normalization, ``t = floor(clz32(N) / 2)`` and
       ``M = N << 2t``, and the ``TY``, ``TC`` table read
     - 1
   * - qr_norm
     - ``RSQ(N)`` Newton step, ``m C`` and the rounded difference, giving
       ``Yn`` and ``tn``
     - 2
   * - qr_norm
     - ``rho = min(2^18, rshr(sp Yn, 14 + tp - tn))`` and
       ``S = 2^18 + rho``
     - 3
   * - qr_norm
     - ``RSQ(S)``, table read at ``S`` (``ts`` is 0, so no normalization)
       and Newton step, giving ``Ys``
     - 3
   * - qr_norm
     - ``q = rshr(S Ys, 17)`` and ``G = rshr(Ys Yn, 17)`` side by side
     - 2
   * - qr_norm
     - ``u_k = e q``, rounded and saturated into the buffer, then ref_ready
     - 2
   * - qr_seq
     - ref_take
     - 1
   * - broadcast
     - request to ``u_k`` at the output register
     - 3
   * - qr_lane
     - input register
     - 1
   * - total
     -
     - 20

The pivot's own operations, ``p``, ``RSQ(p)``, ``sp`` and the phasor ``e``,
need only the first element of the column, which arrives first. They run on
a time-shared multiplier while the rest of the column accumulates and are
off the chain. The other broadcast elements ``u_i = x_i G`` are formed as
they are requested.

A finished reflector can wait in its buffer while the lanes still need the
current one for their update pass (steps 0 to 2 with four lanes, for
example). That wait is not part of the chain. The assertion in each lane
(reflector_bound) therefore counts from the later of the column's last norm
term and the end of the lane's previous pass, to ``u_k`` registered at the
lane input, and allows at most 22 cycles.

Cycles per group
----------------

The passes of step ``k`` take ``c_k (24 - k)`` dot cycles and
``c_k (23 - k)`` update cycles, where ``c_k`` is the largest number of
columns a lane has at that step (the dealing table above). Step 7 has no
passes. Idle cycles come from the column-boundary rule, one at each
boundary of an update pass at an even step. We allow 30 cycles for each of
the eight steps for the reflector and turn-around. That covers the 22 of the
chain where no other column hides it and 8 for the lane pipelines and pass
starts, and in the last step the rate unit. Where a lane has a second column
to update, that column hides most of the chain, so the real figure is
lower.

The table gives the plan's estimate for an 8-layer group. The workload run
replaces it with the measured figure.

=====  ====  ==============  ====  =================  =============  =====
Lanes  Load  Dot and update  Idle  Reflectors and     Total          Limit
                                   turn-around
=====  ====  ==============  ====  =================  =============  =====
4      70    422             2     at most 240        at most 734    900
3      70    510             3     at most 240        at most 823    900
2      70    684             6     at most 240        at most 1,000  1,100
=====  ====  ==============  ====  =================  =============  =====

For example, with four lanes the passes take ``2 x 47 + 2 x 45 + 2 x 43``
cycles in steps 0 to 2 and ``41 + 39 + 37 + 35`` in steps 3 to 6, which is
422. The load is not overlapped with the previous group, since a lane's
SRAMs hold one group.

The group bus carries a group in about 66 cycles, so eight partitions need
about 528 of every 734 cycles with four lanes. The bus has room, although a
partition can wait for it while another group is loading. The workload run
measures the figure that counts, the mean cycles per 8-layer group of the
slowest partition between two counter snapshots.

Measured per partition (the bench's workload run inside the top's sign-off of
run clean1, ``make signoff`` at commit 771032a, and the same figures in the
top's sign-off of run main4's hold variant at commit 391223a, and in the
top's ``--release`` run of release 1.0, commit 28f2b3d; 9,740 cycles
between the two snapshots):

=========  ======================  ==================  =========
Partition  Groups between the      Cycles per 8-layer  Bound
           snapshots               group
=========  ======================  ==================  =========
u_qr_0     16                      609                 900
u_qr_1     16                      609                 900
u_qr_2     16                      609                 900
u_qr_3     16                      609                 900
u_qr_4     16                      609                 900
u_qr_5     16                      609                 900
u_qr_6     15                      650                 900
u_qr_7     15                      650                 900
=========  ======================  ==================  =========

The figure is the window over the groups finished in it, rounded up; the
bench reports the largest, 650 (bench_group_cycles). The counts come from
the RTL bench, so they do not depend on the layout.

Cells per unit
--------------

The plan budgeted one partition with four lanes at about 24,000 cells, unit
by unit (the Budget column below), against the specification's estimate of
27,000. The synthesis of the frozen RTL measured 68,017. Each lane's three
16-bit multipliers, and qr_norm's reflector buffer, broadcast multipliers
and squarers, cost two to four times their budgets. Two lanes would come
nearer 27,000, but they would halve the SRAMs to 32 against the 64 that the
specification fixes, so four lanes stand. The function is neither padded nor
cut.

The counts below are Yosys's, from each level's synthesis report of run
main54 (synth_stat.txt), before the scan flops are swapped in and before the
clock tree, repair and hold buffers. Area is the cells' Liberty area.
scripts/unit_cells.py writes the tables from those reports.

.. Generated by scripts/unit_cells.py (cells); run it again rather than editing.

Partition qr_engine, 4 lanes:

==============================  ======  =====  ==========  ======
Unit                            Cells   Flops  Area (um²)  Budget
==============================  ======  =====  ==========  ======
qr_lane 0                       10,140  789    1,240       3,300
qr_lane 1                       10,134  789    1,243       3,300
qr_lane 2                       10,507  789    1,292       3,300
qr_lane 3                       10,382  789    1,267       3,300
qr_norm                         20,138  2,202  2,577       5,500
qr_loader                       2,229   311    268         1,500
qr_seq                          845     136    108         1,200
qr_rate                         2,796   286    337         1,500
port registers and clock gates  846     259    121         1,000
total                           68,017  6,350  8,452       23,900
==============================  ======  =====  ==========  ======

The partition also holds 8 SRAMs (fakeram7_64x28) and 5 clock gates, the
gates counted in the last unit. A lane's count includes the gate in front of
each of its SRAMs' chip enable.

Top gre_top, without its partitions:

=====================================================  ======  =====  ==========
Unit                                                   Cells   Flops  Area (um²)
=====================================================  ======  =====  ==========
sorter                                                 12,662  1,312  1,530
counters                                               4,497   1,078  629
collector                                              4,038   824    530
ch_rx                                                  1,865   407    263
group bus, credit, event and reset pipeline registers  1,517   758    254
core_regs (clk_core side of the registers)             1,171   50     117
dispatcher                                             1,032   195    132
res_tx                                                 681     114    87
regs (clk_fab)                                         322     66     42
reset synchronizers                                    12      4      2
total                                                  27,797  4,808  3,587
=====================================================  ======  =====  ==========

The subsystem has 8 x 68,017 + 27,797 = 571,933 cells and 64 SRAMs at
synthesis.

.. End of generated text (cells)

qr_norm's 2,202 flops include the reflector double buffer of two reflectors
of 24 elements at 28 bits (1,344 flops). The sorter is most of the top,
since each of its two banks compares a new record with all 16 entries in one
cycle.

The top
-------

The group bus is one shared grp_data, grp_first and grp_last with a
grp_valid for each partition. From the ``ch_`` pins to the farthest
partition's input register it takes at most five cycles, as the
dispatcher's credits assume. The five register stages are these.

1. ch_rx's port register beside the ``ch_`` pins.
2. The dispatcher's output register in the hub.
3. A register in the cross channel.
4. A register in each spine.
5. The partition's own input register.

The longest path runs from the ``ch_`` pins to u_qr_5, about 400 um, so
each of the four hops after the port register covers about 100 um.

A header beat carries the slot, group id, ``K``, the last-of-slot flag and
``X``. On the group bus the header also carries the pad flag and the input
shift, so a register write takes effect from the next dispatched group.
Slots, the sorter banks, malformed groups and the result record are
specified in Interface, sections "Malformed groups" and "Slots and result
lists".

Clocks, modes and scan
----------------------

clk_core drives the partitions and the top's core logic. clk_fab drives only
the register slave and its side of the crossing. Register accesses cross by
a four-phase handshake with held data, and single bits by sync_2ff. No
combinational path and no event pulse crosses, since every counter lives on
clk_core.

=====  ========  ========  =======  =======================================
Mode   clk_core  clk_fab   scan_en  Use
=====  ========  ========  =======  =======================================
func   0.941 ns  2.0 ns    low      normal operation
shift  10 ns     10 ns     high     scan shift at 100 MHz
=====  ========  ========  =======  =======================================

The two clocks are asynchronous to each other. Uncertainty is 28 ps for
setup and 8 ps for hold in every mode.

Each lane has one clock gate (cg_icg), enabled by the sequencer while the
lane has a column in the current pass, and one more gates qr_norm and
qr_rate between groups. Every gate is open while its domain is in reset, and
its test enable is scan_en.

Every flop is on a scan chain, and no chain mixes clock domains.

========  ==========  ===================================================
Chains    Clock       Contents
========  ==========  ===================================================
0 to 15   clk_core    chain ``2p + c`` runs through u_qr_p's chain ``c``
                      and then through one sixteenth of the top's core
                      flops
16        clk_fab     the top's fab flops
========  ==========  ===================================================

A partition's 6,338 scan flops give two chains of 3,169 (run main of the
partition). The top's own core flops, about 4,700, would make two or three
long chains of their own that miss the 10% balance. We therefore share them
out, about 295 to each partition chain on its way to the top's scan_out, and
all sixteen clk_core chains come out near 3,464 flops. The clk_fab chain
holds the 63 fab flops and stands on its own. A chain of 3,464 flops shifts in
34.6 us at 100 MHz.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain. The
synchronized core reset is pipelined to the partitions, and each partition
registers its rst_core_n and derives its internal reset from it. ASAP7's
scan flops have no asynchronous reset, so every flop has a synchronous reset
or none. Every clock gate is open while its domain is in reset, so each flop
behind a gate sees the reset. Each side of the crossing handshake is reset by
its own reset or by the synchronized reset of the other domain.

The minimum length of each reset and what it does are given in Interface,
section "Resets". The core minimum of 32 cycles covers the two synchronizer
stages, the reset pipeline to the farthest partition, two edges of every
gated clock and the three fab cycles (6.4 core cycles) that the fab side
needs to see the core reset.

Floorplan
---------

The outline is an L, its bounding box less the north-east quarter where the
channel estimator sits. The long leg runs along the south.

::

   y=320 +--------+----+--------+-----------+
         | u_qr_6 | D  | u_qr_7 |    hub    |
         |   R0   |    |   MY   |  ch_rx    |<- ch_* on the notch's
         |        |    |        | dispatcher|   inner vertical edge
   y=160 +--------+----+--------+-----------+----------------------------------------+
         | regs  collector  sorter  res_tx     cross channel                          |
         +--------+----+--------+---+--------+----+--------+---+--------+----+--------+
         | u_qr_0 | A  | u_qr_1 |   | u_qr_2 | B  | u_qr_3 |   | u_qr_4 | C  | u_qr_5 |
         |   R0   |    |   MY   |   |   R0   |    |   MY   |   |   R0   |    |   MY   |
     y=0 +--------+----+--------+---+--------+----+--------+---+--------+----+--------+
        x=0         ^                                                             x=500
   ahb_* and irq    res_* on the south edge
   on the west edge at the foot of spine A

Partitions stand in facing pairs around a vertical spine, R0 on the left
with its pins on its east edge and MY on the right. A spine carries the
group bus, the result skid buffers, the clock and the reset. Between pairs
the partitions stand back to back in plain channels of at most 12 um. Spine
D stands over spine A, and the cross channel joins the spines to the hub,
which holds ch_rx and the dispatcher next to the ``ch_`` pins. The
collector, sorter and res_tx sit at the west end of the cross channel by the
foot of spine A, and regs at the west end near the ``ahb_`` pins. u_qr_4
and u_qr_5, at the end of the long leg, are farthest from both ports and set
the worst context.

The partition in R0:

::

   y=130 +-------+-------------------------+--------+
         | SRAM  |                         |        |
         | SRAM  | lane 3                  |        |
         +-------+-------------------------+        |
         | SRAM  |                         |        |
         | SRAM  | lane 2                  | loader |
         +-------+-------------------------+  and   |<- grp_, rate_, cfg_, stat_, scan_
         |   qr_norm   qr_seq   qr_rate    |  port  |<- clk_core, mid-edge
         +-------+-------------------------+  regs  |
         | SRAM  |                         |        |
         | SRAM  | lane 1                  |        |
         +-------+-------------------------+        |
         | SRAM  |                         |        |
         | SRAM  | lane 0                  |        |
     y=0 +-------+-------------------------+--------+
        x=0                                        x=65

The eight SRAMs stand flush with the west edge, two beside each lane band,
mirrored so that their pins (all on one edge, on M4) face east into the
lane. Lanes 0 to 3 are horizontal bands from south to north, and qr_norm,
qr_seq and qr_rate sit between lanes 1 and 2, so the broadcast travels at
most half the height to the register in each lane. qr_loader and the port
registers sit at the east edge. In R0 every pin is on the east edge, with
clk_core in the middle. The partition routes on M1 to M5.

Sizes
~~~~~

The partition's outline follows from the measured cells. The plan first
allowed 15% growth from synthesis to the routed layout, and the first
partition built that way (103.248 x 207.36 um) filled only 46.8% of its core.
The routed partition of run main54 has 9% more cell area than its synthesis,
for the scan flops, the clock tree and the repair and hold buffers, and we
size the core with that figure. The core height is kept from the first
outline, and the core width is rounded down to a multiple of 0.432 um (the
site and the M5 pitch), so the core is filled to at least 54%. The core
stands one M5 pitch and one row inside the die. scripts/unit_cells.py
derives the tables below from the synthesis reports, the partition's flow
settings and flow/gre_top/plan.tcl.

.. Generated by scripts/unit_cells.py (sizes); run it again rather than editing.

Partition:

============================================  ===================
Item                                          Size
============================================  ===================
standard cells at synthesis (68,017)          8,452 um²
8 SRAMs of 14.63 x 6.00 um                    702 um²
standard cells routed, 9% more (run main54)   9,213 um²
core for 54% utilization                      18,361 um²
core width at the core height of 206.82 um    88.78 um
core chosen, 88.56 x 206.82 um                18,316 um², 54.1%
partition outline (flow/qr_engine/config.mk)  89.424 x 207.360 um
============================================  ===================

Top, by the arithmetic of flow/gre_top/plan.tcl, with spines of 17.28 um,
plain channels of 4.32 um, a cross channel of 25.92 um and 2.16 um between
the die's edge and the core:

=======================================================  =====================
Item                                                     Size
=======================================================  =====================
width: six partitions, three spines, two plain channels  601.344 um
height: two partitions and the cross channel             444.960 um
notch for the channel estimator                          300.672 x 207.36 um
L outline                                                205,227 um², W/H 1.35
=======================================================  =====================

.. End of generated text (sizes)

After its ECO stage the routed partition fills 54.22% of the core
(scripts/check_utilization.py, run main54).

The partition is tall and narrow so that three facing pairs fit the long
leg, and its 201 signal pins spread along the 207 um east edge, about
1 um apart, which M4's 48 nm pitch takes easily.

The top's outline follows from the partition. With the narrower partition
the box is less wide than the 1.5 H of the first plan, since the height is
set by two partitions and the cross channel. The hub stands east of u_qr_7,
under the notch's west half, with the ``ch_`` pins on the notch's inner
vertical edge (runs record "gre_top: first floorplan and placement").

The result skid buffers sit together in the cross channel rather than at
the spines. At the spines the collector's one-cycle grant had to cross the
die and come back, while in the cross channel each result crosses once, from
a registered partition output.

Power
-----

The partition's grid uses M1 and M2 rails and M5 straps, and its supply pins
are the M5 straps. The M5 straps cross the SRAM column and connect to the
SRAMs' M4 supply straps. At the top, M6 and M7 straps join the partitions'
M5 pins to a mesh on M8 and M9. The mesh is fed at points on the M9 straps
every 50 um in each direction for each rail, which stand for the SoC's upper
grid. Signals stay on M1 to M5 in the partition and on M1 to M7 at the top.

Each partition draws about 65 mA from each rail, so the mesh is as dense as
the two layers allow. M8 and M9 straps are 2.0 um wide (the widest that the
technology allows on M8 and the rule deck on M9) every 6.25 um per rail,
with VSS halfway between VDD straps, which leaves 1.1 um gaps (wide metal
needs 1.0 um). The first mesh, 1.6 um straps every 25 um on both layers,
dropped 4 to 9% at the top's cells.

The partition's abstract draws each M5 supply strap as abutting segments of
2.16 um. The rails join the strap at every row, so the partition's current
enters it along its whole length. The drop analysis at the top feeds a
block's current at the middle of each pin rectangle, and with one rectangle
per strap it put all 65 mA at mid-height, 60 mV below what the segments
give. Drawn in segments, the pins cover exactly the same metal.

The static drop allowed is 3% per rail. The drops of the two levels add, so
we give 1% to the partition and 2% to the top. Each SRAM is taken at
1.2 mW, 9.6 mW per partition and 76.8 mW for all 64.

Timing budgets
--------------

The top's port budgets are fixed by the specification. They count from the
mean clock arrival at the port registers.

===============  ========  ========  =======
Ports            Input     Output    Shift
===============  ========  ========  =======
ch_*             375 ps    375 ps    4.0 ns
res_*            500 ps    500 ps    4.0 ns
ahb_*, irq       900 ps    900 ps    4.0 ns
===============  ========  ========  =======

Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 5 fF. A
``ch_`` input leaves 941 - 375 - 28 = 538 ps inside the block for the wire
and the register's setup, so the ch_rx port registers stand by the ``ch_``
pins. An output on ``res_`` leaves 941 - 500 - 28 = 413 ps, so res_tx
stands by the ``res_`` pins.

Every partition port is registered right behind its pin, inputs and outputs
alike, so one budget serves all eight instances. The partition's budgets are
not fixed by the specification. We set them first from the worst placed
context, which is u_qr_4 and u_qr_5, by placing the top with the
partition's abstract. We then rebudget once from flat timing with extracted
parasitics. The budgets in use were proposed from run grt, in which only the
partition was extracted and the top was a global-route estimate; the
rebudget from flat timing with both levels extracted has not been made. The
Rebudget record lists each port's flat slack for each instance, before and
after, with the reason.

Flat timing reads the final netlist and parasitics of both levels, each
partition instance with its own ``read_spef -path``. It times setup at SS
and hold at SS and FF, with 5% on-chip variation and 10% on the SRAMs, whose
view is typical only, so SRAM figures are estimates. Cells are LVT first,
with SLVT where timing needs it, and SLVT stays at most 35% of the cells at
each level.

Top clock distribution
----------------------

The registers on port paths must be clocked within 47 ps (5% of the period)
of the mean arrival over the top's registers, and a path between a spine
register and a partition register pays 5% of each clock path below the
point where its launch and capture clocks part. We therefore build clk_core
by hand down to one tap per group of registers and leave only the trees
below the taps to the tree builder (flow/gre_top/clock_trunk.tcl).

=====================  ==================================================
Level                  Cells and place
=====================  ==================================================
trunk                  BUFx16f at the clk_core pin, halfway up spine B
                       and at the cross channel above spine B
legs                   two BUFx16f to each spine driver: 200 um west to
                       spine A and D, 200 um east to spine C, two side by
                       side for spine B, so every spine driver sits at the
                       same depth
spine driver           one BUFx16f per spine at the cross channel
early tap              one BUFx12 beside the spine's two partition clock
                       pins
late taps              one BUFx12 per register group at its centre: each
                       spine's own registers, and the cross channel and
                       hub split by the nearest spine column (west,
                       centre, east), the latter fed from the same level
                       as the spine drivers
=====================  ==================================================

Every top clk_core register, port registers included, is clocked at one
common depth, and only the partitions' pins take the early tap. A
partition's registers are clocked at its pin's arrival plus the insertion
delay of its views (264 ps at SS and 160 ps at FF, the midpoint of each
view's shortest and longest clock path). The delay between a spine's early
and late taps is a chain of BUFx12 in front of each late tap, built once per
group (flow/gre_top/clock_balance.tcl). The partition's insertion is part
wire and part cells and clock gates, so it shrinks less from SS to FF than
a buffer chain does. Each chain's length is therefore chosen to minimize
the larger of its SS and FF misses against the latest arrival, and hold
repair covers what is left at FF. clk_fab has a short tree of its own from
its pin, for regs and the fab side of the crossings.

Verification
------------

The specification and a bit-exact Python model (``model/``) come before the
RTL. The model follows Arithmetic step by step and the top's behaviour of
Interface, and it writes the test cases into ``tests/cases/`` with its
generator. An accuracy script compares the fixed-point rate with a
double-precision QR of the same inputs.

The self-checking testbench is written from the specification, and tests
each partition where it stands, through the top. Its runs take under 40 s
together.

==============  ==========================================================
Bench run       Contents
==============  ==========================================================
workload        A sustained stream of 8-layer groups. It prints
                ``FIGURE group_cycles N`` from two counter snapshots, the
                first after every partition has finished its first group,
                and gives the activity for power.
layers          Groups of every ``K`` from 1 to 8, bit-exact.
sigma           ``X`` at 0, 200, 256, 1,500 and ``2^32 - 1``, duplicate and
                zero columns and full-scale inputs, at shifts 5 and 2.
slots           A third slot waiting for a bank, a slot of 20 groups, and
                equal rates.
backpressure    res_ready held low at random and for long stretches.
bankwait        A new slot's header while a closed slot still holds its
                bank and one slot is open: it waits and closes nothing, with
                res_ready high, then with res_ready low until the closed
                slot's list waits at the port.
registers       Every register across the crossing, the snapshot, the
                interrupt, and SHIFT written while groups are in flight.
malformed       Bad ``K``, short, cut and long groups, beats outside a
                group, a lost last-of-slot flag and empty slots.
reset_core      The core reset alone, in mid-traffic and in every cycle of
                a register transfer, then an access in the first cycle
                after it ends.
reset_fab       The same for the fab reset, and an address phase during
                it.
reset_both      Both resets together, from a random and from an all-ones
                start (two runs).
==============  ==========================================================

The reset runs apply each reset at its minimum length.

Our own scripts cover what the sign-off command does not measure.

* Flat timing across both levels.
* Partition utilization on the routed partition, plain channel widths and
  the SLVT share.
* The group bus, by counting its register stages in the netlist.
* The reflector chain, by a stage count and the assertion in each lane.
* A scan shift simulation through every chain.
* A four-state reset simulation (Icarus) in which no control output is
  unknown after reset.
* In CI, a check of the placed design and the flow's settings against this
  floorplan and scan plan (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).

Sign-off
--------

``signoff`` is configured in ``signoff/`` for qr_engine and for gre_top,
each including its limits. CI runs ``signoff run --only
lock,design,bench,coverage,mutants`` on both levels, the partition's flow
through placement, ``signoff run --early`` on both levels, and our own
gate-level and stage checks with their failing demonstrations. ``make signoff`` rebuilds both
levels from a clean checkout and runs the command and our scripts. The
design is signed off when one such run gives SIGNOFF PASS at both levels and
the scripts pass. Until then each miss stands in ``signoff/pending`` with
its figure.

RTL freeze
----------

The RTL is frozen at commit d7d6256. Its last changes came from the first
runs to layout: the top's outputs from registers, the saturation total in
two stages, one comparator set for each sorter bank, and a start value for
the register block's record of an access during the fab reset, which the
four-state reset simulation found unknown. From here on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.
