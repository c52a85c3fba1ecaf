qr_engine: release 1.1's hold-cell recovery (runs trial and r11)
================================================================

Release 1.0's partition carries 4,008 hold cells (runs/qr_engine_main54.rst,
"Hold cells"). Release 1.1 keeps the RTL, the constraint set, the budgets,
the floorplan and the limits, and changes the clock tree, the SRAM clock
pins, the chain order and the repair margins. We first timed release 1.0's
databases to see what each change could gain, then built a trial database
with the changes in, measured the margins on it, and rebuilt the partition
with them (run r11).

What-if: the ungated registers at the gated depth
-------------------------------------------------

scripts/whatif_clock.sh re-times release 1.0's partition and the flat top
with each group of ungated registers moved to the gated registers' mean
arrival, at SS and FF, in functional and shift mode. It annotates the leaf
wire into each moved clock pin, so each register moves by its own distance
from the mean, checks every move, and restores the delays after each case.
The groups are found from the netlist: G1 the 131 input port registers, G2
the 132 registers of qr_seq, G3 the 311 of qr_loader and G4 the 59 output
port registers. The unmoved case reproduces sign-off (setup +16.1 ps SS,
hold +34.1 ps SS and +14.4 ps FF) and run clean12's flat timing (setup
+21.6 ps, hold +8.4 ps FF) exactly.

The ungated branch is not late. Measured as the budgets measure it, the
midpoint of early and late arrival, the gated registers' mean is 171.4 ps
at FF and 300.1 ps at SS, and the four groups sit at 175.7 to 177.5 ps
(FF) and 304.9 to 308.1 ps (SS), inside the gated branches' spread
(lane_clk[0] is later than all of them). The 30 ps in the hold account
compares the gated registers' early arrival with the ungated registers'
late one, so it is the 5% derate on about 170 ps of tree, which no tree
change removes.

=========  ====================  ===================  ==================  =============
Group      Move at FF (ps)       Partition hold FF    Flat hold FF (ps)   Goes negative
                                 (ps)
=========  ====================  ===================  ==================  =============
none       .                     +14.4                +8.4                .
G1         -4.3 (-6.6 to -2.7)   +10.9                +8.4                nothing
G2         -5.7                  +4.8                 +4.7                nothing
G3         -6.1                  +1.8                 +1.7                nothing
G4         -5.9                  +13.6                +5.3 (grp_credit)   nothing
all four   -5.6                  +1.8                 +1.7                nothing
=========  ====================  ===================  ==================  =============

Setup at SS does not fall in any case. The input ports gain 4 to 7 ps of
hold (grp_data at FF from +17.7 to +22.3 ps), so moving G1 would save at
most about one hold cell in six there. G4 would take 4.7 ps from the
flattest output, grp_credit into the top's spine register (+10.0 to +5.3 ps
flat at FF). Moving every member by the 30 ps that the plan assumed sends
hold at FF negative in both modes (worst -20.0 ps flat, grp_credit), which
confirms that the budgets bind there.

The flow's tree stage sees the same picture: with placement parasitics the
ungated registers come -4.6 ps (SS) and +2.0 ps (FF) from the gated mean,
and one delay buffer of the tree builder's chain is 28.6 ps (SS) and 14.5
ps (FF). flow/qr_engine/clock_depth.tcl measures this in every run and takes
out the buffers that bring the means nearer; here it takes out none. The
port input cells therefore stay: they carry the partition's side of the
boundary's hold budget against the derate.

Flat context
------------

The ECO stage repaired hold to 15 ps because flat timing was once seen to
read hold inside the partition 9.6 ps worse than alone. On release 1.0's
databases it does not: over every internal endpoint within 20 ps of the
limit at FF (2,424 scan hops, 90 SRAM pins and 94 register paths in each
of the eight copies), flat hold equals the partition's own to 0.0 ps at
the median and is at most 1.8 ps better. The flat session was
scripts/flat_timing.tcl with a dump of every endpoint, the partition's
scripts/hold_slack.tcl with SIGNOFF_MODE=func, both on the flow's SPEF. So
the internal endpoints need no allowance for the flat context, and the
margins below cover only the change from each repair's parasitics to
sign-off's extraction.

SRAM clock offset
-----------------

The estimate below rests on the SRAM's typical-only view. fakeram7_64x28
gives 218 ps from clk to rd_out at every corner and asks for 50 ps of setup
and 50 ps of hold on every input; the constraints derate it by 10%, so its
earliest read is 196.2 ps. Let the offset be the SRAM clock's arrival less
the mean arrival of the bank registers that drive its inputs. Release 1.0
had +3 to +17 ps at FF and +6 to +27 ps at SS. The lane's tree below its
gate scales 1.95 times from FF to SS (74 ps against 144 ps to the leaves),
so an offset of x at FF is about 1.95x at SS.

* Write hold at FF sets the upper limit. Before repair, the write paths
  were -34.4 ps at the median and -55.1 ps at worst at FF (clock-to-output
  and one inverter, 33 ps, against 50 ps of hold and 8 ps of
  uncertainty). Every pin meets hold without a cell once the offset is
  about -45 ps or less.
* Read hold sets the lower limit. The worst read path had +220.4 ps at SS
  (196.2 ps, then 48.5 ps of logic, against 10.1 ps of register hold) and
  +203.1 ps at FF. It stays met while the offset moves by less than about
  220 ps at SS, which is -113 ps at FF.
* Write setup and read setup gain from an earlier SRAM clock or have
  hundreds of ps to spare (598.5 ps at SS on the worst write path).

Any offset between about -113 and -45 ps at FF meets both limits; we aim
at -58 ps, which leaves 13 ps to the write limit. Each SRAM is driven
through a tap buffer of its own below its lane's gate
(flow/qr_engine/sram_clock.tcl). A pin put straight on an upper net slowed
that net's whole branch by about 40 ps, because of the long wire to the
SRAM, so the tap sits beside the driver of the net it is taken from, and
only the tap drives that wire. The script tries the gate's output and the
two levels below it and keeps the nearest. On the trial's tree every SRAM
took the gate's output, at -16.6 to -34.7 ps: the wire from the gate to
the SRAM costs more than the tree levels it skips, so the derived offset
is not reached from below the gate. The SRAM inputs still need hold cells,
fewer than before.

Trial database
--------------

Run trial took run r11's placement (the partition flow of commit 5df3f36 to
placement, 12 threads) through the tree, global routing and detailed
routing with release 1.0's 15 ps hold margin. The tree's repair inserted
2,009 hold buffers (release 1.0: 3,647) and global routing's 89. Detailed
routing ended with 0 violations. On this routed database, ``signoff run
--only timing,logic`` passed 13 checks: setup +24.6 ps and hold +9.0 ps
before any ECO, and structure, equivalence and the RTL check with the 4
lockup latches and 8 tap buffers in (build/signoff/trial of a clone at
5df3f36; PARTIAL, since the other checks were not run).

Margins
-------

The margin of a repair has to cover the change in each endpoint's hold
slack from the parasitics that the repair sees to sign-off's extraction.
We timed the trial's routed database three ways at FF and SS with
scripts/hold_slack.tcl: with placement parasitics, as the tree stage sees
it, with the flow's own extraction, as the ECO stage sees it, and with
sign-off's SPEF from the run above. scripts/hold_margin.py compares them
over every endpoint within 20 ps of the limit at sign-off.

==========================  =========  ======  =====  =====  =====  =====
Placement estimate less     Endpoints  Median  p90    p95    p99    Max
sign-off's extraction, FF                (ps)
==========================  =========  ======  =====  =====  =====  =====
scan hops                   2,638      +0.2    +0.9   +1.4   +2.8   +4.9
SRAM inputs                 87         +0.2    .      +3.7   .      +4.9
register paths              130        +1.7    .      +7.0   .      +11.9
port paths                  5          .       .      .      .      +2.3
==========================  =========  ======  =====  =====  =====  =====

No endpoint at SS lies within 20 ps. The flow's extraction gave every
endpoint exactly sign-off's slack. With one margin for all classes, 141
endpoints would end short of zero at sign-off at 2 ps, 80 at 3 ps, 56 at
4 ps, 34 at 5 ps and 13 at 6 ps. We took 5 ps for the tree and global
routing, which leaves the routed ECO stage about 34 endpoints before global
routing's own repair takes some of them. The ECO stage repairs on the
flow's extraction, so its margin covers only the wires of its own new cells
until they are routed; we took 2 ps, about the 95th percentile of the scan
hops and SRAM inputs above.

Predicted hold cells
--------------------

The trial's tree before repair (4_1_cts_unrepaired.odb, placement
parasitics) gives each endpoint's hold slack at FF and SS. Counting one
buffer for each 14.5 ps short at FF and each 27 ps at SS, whichever needs
more, a repair to 15 ps would insert 1,713 cells, where the trial's tree
inserted 2,009 (1.17 times as many). At 5 ps the same count is 491: 393 on
the 131 input ports, 58 on scan hops, 18 on register paths, 15 on SRAM
inputs and 7 behind scan_in. Scaled by the trial's 1.17, that predicts
about 575 cells at the tree, and we expect global routing and the ECO to
add a few dozen.

Run r11
-------

Run r11 is the partition flow of commit 60b8683 from synthesis to the ECO
variant's three views, 12 threads (make route-qr_engine eco-qr_engine
views-eco-qr_engine, placement first, then the rest once the margins were
set). The tree kept the tree builder's chain (clock_depth: -4.6 ps SS, +2.0
ps FF), the SRAM taps came out as on the trial (-16.6 to -34.7 ps at FF),
and the repairs inserted 752 hold buffers at the tree (219 endpoints), 17 at
global routing and 29 at the ECO, which read -2.1 ps of hold on the flow's
extraction before its repair. Detailed routing went 21,733, 3,488, 2,814,
132, 8, 0 (29 min), the ECO's routing 276, 93, 0.

.. image:: qr_engine_r11_final.png
   :width: 40%

*qr_engine run r11 after its ECO (flow/qr_engine/picture.tcl on the ECO
variant's 6_final.odb): each unit in its own colour, the four lanes beside
their SRAMs on the west edge and qr_norm, qr_seq, qr_rate and qr_loader
towards the pins on the east edge.*

Hold account
------------

scripts/hold_account.tcl on the ECO variant's database, with the flow's
SPEF, at FF (classes by each cell's worst path; slack before repair
estimated as for release 1.0):

=====================  ===========  ===========  =========  ===============  ==========
Class                  Release 1.0  Run r11      Endpoints  Before at FF     Now at FF
                       cells        cells        (r11)      (ps, r11)        (ps, r11)
=====================  ===========  ===========  =========  ===============  ==========
SRAM inputs            1,252        17           17         +0.2 (-1.6)      +11.7
port inputs            784          648          131        -34.6 (-39.9)    +16.1
scan, flop to flop     1,860        72           72         -0.1 (-5.2)      +13.0
scan, from scan_in     8            10           2          -39.3 (-39.8)    +20.0
register to register   101          51           41         -1.6 (-17.8)     +10.4
port outputs           3            0            0          .                .
total                  4,008        798          .          .                .
area                   292.2 um2    58.2 um2     .          .                .
=====================  ===========  ===========  =========  ===============  ==========

By stage, run r11 inserted 752 cells at the tree, 17 at global routing and
29 at the ECO (release 1.0: 3,647, 164 and 197). The SS run gives the same
cells and classes. The 648 port input cells, five on each of the 131
inputs, carry the hold budget against the derate, as the what-if showed;
they are the count's main part. The prediction of 491 (575 with the trial's
calibration) missed there: it counted 14.5 ps a cell, where the input
cells give 10.2 ps each at FF, so 393 predicted cells became 648.

Scan shift through both chains on the ECO variant's database (make
scan-shift-qr_engine): chains of 3,182 and 3,156 flops (0.8% apart) with
the 4 lockup latches, PASS; the perturbed copies fail (a flop skipped gives
6,337 flops on the chains, a scan input tied low loses chain 1's pattern).

Sign-off
--------

``signoff run signoff/qr_engine.toml -j 6`` on run r11's ECO variant (a
clone of commit 60b8683 with its build/qr_engine/main pointing at run r11)
passed 28 checks, among them slack at all three corners in both modes,
electrical, DRC, LVS, IR drop, equivalence and the RTL check with the
lockup latches and SRAM taps in, structure (4 latches, as listed), gatesim,
bench, coverage and mutants. It failed one, record: the cell area of 8,921
um2 lies outside the recorded 9,153.7 um2 and its tolerance of 183 um2,
since the recorded figures are release 1.0's. A second run, ``signoff run
signoff/qr_engine.toml -j 8 --record`` on the same build (cores of its
own), gave **SIGNOFF PASS qr_engine: 28 passed**, with mutants 2 of 2, and
wrote run r11's 15 figures into runs/signoff.csv in place of release 1.0's.

======================  ===========  ===========
Figure (sign-off)       Release 1.0  Run r11
======================  ===========  ===========
cell area (um2)         9,153.7      8,921
power (mW)              45.55        45.30
setup slack, SS (ps)    +16.1        +21.0
hold slack (ps)         +14.4        +2.2
timed endpoints         26,042       26,050
synthesized cells       68,017       68,017
placed cells            64,295       64,299
cells after the ECO     69,504       66,315
hold cells              4,008        798
ECO hold insertions     197          29
wire length (um)        307,156      304,410
======================  ===========  ===========

The placed and final cell counts leave out fillers, taps and decaps
(counted with odb on 3_place.odb and the ECO variant's 6_final.odb). Hold
at sign-off is 2.2 ps where release 1.0 had 14.4: the ECO repairs to 2 ps
now, not 15, and flat timing read every internal endpoint of release 1.0
the same as the partition alone ("Flat context"). Flat timing of release
1.1 waits for its top.

Lines from the logs::

  4_1_cts.log  clock_depth: 0 of 5 chain buffers removed, ungated registers now -4.6 ps (SS) and +2.0 ps (FF) from the gated mean
               sram_clock: g_lane\[1\].u_lane/g_bank\[1\].u_sram/u_macro on lane_clk\[1\] through sram_clock_tap_3, -34.7 ps at FF against its bank registers, offset -58.0
               [INFO RSZ-0046] Found 219 endpoints with hold violations.
               [INFO RSZ-0032] Inserted 752 hold buffers.
  5_1_grt.log  [INFO RSZ-0032] Inserted 17 hold buffers.
  5_4_eco.log  worst slack min -2.1
               [INFO RSZ-0032] Inserted 29 hold buffers.
  signoff      figures: ... cell_area_um2=8921 ... power_mw=45.296 period_ns=0.941 setup_slack_ns=0.021002 hold_slack_ns=0.002167 timed_endpoints=26050
               SIGNOFF PASS qr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
