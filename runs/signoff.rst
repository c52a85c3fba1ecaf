Sign-off runs
=============

Each level was run whole with ``signoff run signoff/NAME.toml``, both modes
(func and shift) in one run, the partition first. The verdicts and figures
below are signoff's own lines from those runs.

gre_top, run main4
------------------

Run main4's ECO variant (commit f079f24's flow up to the ECO stage;
``signoff run signoff/gre_top.toml -j 13 --record -D run=.../eco -D
base=.../base``, 88 min, 82 of them DRC on 549 of 2,745 windows):
**SIGNOFF FAIL gre_top (not signed off): 26 passed; failed: slack, clocks;
open: electrical; not applicable: frozen, antenna, rebuilt, faults,
record.** Slack failed only on its pending row ("nothing fails under the
pending row gre_top:slack: remove the row"): setup +37.8 ps at SS, hold
+5.5 ps at FF and +38.2 ps at SS in both modes. Clocks: "slew/func/TT:
82.992 ps (at most 60), spine_data[0][404]$_DFF_P_/CLK; 8 of 4803 pins
over", in both modes; port skew 46.89 ps at SS (at most 47.05), 29.3 ps at
TT, 28.7 ps at FF. Electrical: 10 pins over at SS and TT, 9 at FF, worst
wire10853/A 668.6 ps. IR drop 1.01% VDD, 0.90% VSS; DRC, LVS, routing,
levels (the partition's report PASS), goals (die area 267,574 um2) and the
function checks passed; power 378.1 mW. runs/signoff.csv holds this run's
figures (``--record``).

The slew variant (``-j 14 --record -D run=.../slew``, started on the
same commit's slew stage): electrical passed, with the note that nothing
fails under the pending row gre_top:electrical (the row is now removed);
slack failed "hold/func/FF: -0.002496 ns (at least 0), cross_data[33]$_DFF_P_/QN
to spine_data[0][161]$_DFF_P_/D; 1 of 10641 endpoints miss", and the same
in shift; clocks failed "port_skew/func/SS/clk_core: 0.047371 ns (at most
0.04705), spine_data[0][380]$_DFF_P_/CLK at 0.5844, mean 0.6318; 1 of 201
port registers over", clock slew passing (49.2 ps worst). The run took 80
min: **SIGNOFF FAIL gre_top (not signed off): 26 passed; failed: slack,
clocks, electrical; not applicable: frozen, antenna, rebuilt, faults,
record**, with DRC (0 violations), LVS, routing, IR drop (1.01%) and the
rest passing; runs/signoff.csv now holds its figures (``--record``).

The hold variant (``-j 3 --only slack,clocks,electrical``): **SIGNOFF
FAIL (partial)**: slack passed (30 of 30), clocks failed on the same port
skew (0.047372 ns), electrical only on the removed pending row.

gre_top, run main4, after the balance stage
-------------------------------------------

The hold variant as ``make gre_top-balance`` and ``make gre_top-hold`` left
it (commit 391223a; ``signoff run signoff/gre_top.toml -j 12 --record -D
run=.../main4/.../hold -D base=.../main4/.../base --out
build/signoff/gre_top_main4_bal``, 90 min, DRC on 549 windows the longest
part): **SIGNOFF PASS gre_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record.** Its lines:

- slack: setup +37.8 ps at SS (u_qr_5/rate_valid to
  u_collector/skid_data[5][36]), hold +35.6 ps at SS and +5.7 ps at FF
  (res_ready to u_res_tx/res_last), in both modes; 30 of 30 items;
- clocks: port skew of clk_core 25.2 ps at SS ("spine_data[0][380]$_DFF_P_/CLK
  at 0.6065, mean 0.6318; 0 of 201 port registers over"), 27.7 ps at TT and
  28.4 ps at FF (u_res_tx/out_record[30]), against 47.05; clock slew 49.2 ps
  at TT; 16 of 16 items;
- electrical 13 of 13, DRC 0 violations (3 of 3 items), LVS 7 of 7, IR drop
  1.01% VDD and 0.90% VSS at the 84 feed points, routing, levels (the
  partition's report PASS), goals (die area 267,574 um2, bench_group_cycles
  650 against 900), power 378.1 mW at TT on the workload, mutants 2 of 2,
  and the function checks.

runs/signoff.csv holds this run's figures (``--record``).

The own checks of ``make signoff``'s last steps, run by hand on the same
databases (run main4's base and hold variants, the partition's ECO
variant), each PASS: ``make -k own-checks`` (utilization 54.22%, channels
4.32 um plain and 0 cells in them, SLVT 9.8% and 16.0%, group bus 5 stages
at all eight partitions, reflector chain 19 stages) and ``own-checks-fail``
(each check fails on its perturbed input), ``make gre_top-scan-check``
(17 chains traced, clk_core chains 3,317 to 3,465 flops, 4.5% apart; the
four perturbed copies fail), scan shift through every chain at both levels
(55,507 flops on 17 chains at the top, 6,338 on 2 in the partition; the
perturbed partition netlists fail), and the four-state reset simulations
with their failing demonstrations. Flat timing: run main4bal
(runs/gre_top_main4.rst). These were not run as one ``make signoff``.

``make handoff GRE_TOP_RUN=main4 HANDOFF_FLAT_RUN=main4bal
HANDOFF_THREADS=3`` (13 min, commit 1fd0a8c) built the 32 views of the
hand-off from those databases and the flat run: both levels' GDS, LEF,
Liberty at SS, TT and FF (a corner a session), netlist, SPEF and SDC by
mode, the flat tables and doc/rebudget.rst. Its checks passed: the
partition's cell in the top's GDS equals the partition's GDS (8 instances,
164 cells, 697,058 shapes), and each of the four hand-off SDC files reads in
a fresh OpenSTA session on its hand-off netlist with no message.
``make handoff-fails`` then showed both checks failing on bad inputs: the
read test on a copy of gre_top_func.sdc with one port that the netlist
lacks ("port 'no_such_port' not found", FAIL), and the list with one view
missing ("FAIL, 1 of 2 views missing or empty").

Release trials
--------------

``signoff run --release`` on the same databases, as a trial before the
release (the release itself needs the clean-checkout ``make signoff`` at
the release commit). The partition (``signoff/qr_engine.toml --release -j
4``, commit 92d54d2, 63 min, beside the top's trial on 11 cores): **SIGNOFF
FAIL qr_engine: 28 passed; failed: mutants**: "control: 65 % (at least 70),
13 of 20 caught", since mutant 102's proof stopped at its 17 s CPU limit
under that load, and a release admits no pending row. Every other check and
figure was as in the partition's sign-off (setup +16.1 ps, hold +14.4 ps,
record 17 of 17).
The top's trial (``signoff/gre_top.toml --release -j 11`` on run main4's
hold variant, commit 92d54d2, 113 min): **SIGNOFF PASS gre_top: 30 passed;
not applicable: frozen, antenna, rebuilt, faults**, record 18 of 18, with
the same figures as its sign-off above.

Release 1.0
-----------

At commit 28f2b3d, on run clean12's build folder after its ``make
signoff`` (runs/clean12.rst, section "Release 1.0"): ``signoff run
signoff/qr_engine.toml --release -j 4``: **SIGNOFF PASS qr_engine: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults**;
``signoff run signoff/gre_top.toml --release -j 12``: **SIGNOFF PASS
gre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults**,
record 18 of 18; ``make handoff``: 32 views, its checks passed.

Release 1.0.2, run clean15h
---------------------------

The top of run clean15h (runs/clean15h.rst), hold variant of trial h20d, at
commit e8b790c: ``signoff run signoff/gre_top.toml -j 13 --record`` on 10
cores (58 min): **SIGNOFF PASS gre_top: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record**; setup +14.6 ps, hold +4.8 ps at the
partition's views, routing 6 of 6 and DRC 3 of 3 (549 of 2,745 windows),
LVS, IR drop and mutants 2 of 2. The record wrote the top's figures to
runs/signoff.csv and compared none; no ``--release`` run of this top has
been made. The partition's sign-off is run clean15's (SIGNOFF PASS
qr_engine: 28 passed, 29 with ``--release``). The 10 ps trial before it on
the same build (commit f2bcecc's flow): **SIGNOFF FAIL gre_top: 27 passed;
failed: routing, drc**, 10 routing markers at four sites and M4.S.2 twice
at one of them.

make signoff, run clean12
-------------------------

``make signoff`` on a fresh clone of commit 28f2b3d with an empty build
folder (runs/clean12.rst): 0 of 17 steps failed in 5 h 32 min. The
partition's ``signoff run signoff/qr_engine.toml -j 4 --record``, on cores
of its own beside the top's build (37 min): **SIGNOFF PASS qr_engine: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record**.
The top's ``signoff run signoff/gre_top.toml -j 13 --record`` on the hold
variant (2,628 s): **SIGNOFF PASS gre_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record**, setup +37.8 ps, hold +5.7 ps,
port skew 28.4 ps at FF against 47.05, IR drop 1.01%, 0 DRC violations.
Neither ``--record`` changed runs/signoff.csv. A ``--release`` trial of
the partition after its sign-off (``-j 4``, 45 min): **SIGNOFF PASS
qr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**, record 17 of 17, mutants 2 of 2.

make signoff, run clean1
------------------------

The first ``make signoff`` from a clean checkout (commit 771032a, a fresh
clone with an empty build folder; runs/gre_top_clean1.rst) ran for 12,905 s
and failed 7 of its 11 steps, all behind the top's global routing, which
stopped with GRT-0229 under the long_hop spacing rule. Its partition
sign-off (``signoff run signoff/qr_engine.toml -j 4 --record``, beside the
top's build, about 48 min): **SIGNOFF PASS qr_engine: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record**, setup
+16.1 ps, mutants 2 of 2 with mutant 102 proved equivalent under the same
17 s CPU limit, and again the note that nothing fails under the pending row
qr_engine:mutants:control. Its top sign-off found no database: **SIGNOFF
FAIL gre_top**, with lock, size, design, coverage, bench and mutants
passed and slack and electrical open under their pending rows. Its
``--record`` of the top wrote only the four figures of the checks that ran;
runs/signoff.csv keeps the rows of run trunk1's top sign-off and this run's
partition rows, which are unchanged.

One more ``signoff run signoff/qr_engine.toml --only mutants -j 4`` on commit
2b23632, its own ``--out`` (259 s): PASS, mutants 2 of 2, mutant 102 proved
equivalent, the same note on the pending row. The row stays: the proof
still runs under the CPU limit (prlimit --cpu=17 in the proof's command),
so its verdict still rests on its time.

Control mutant 102 under the CPU limit
--------------------------------------

Signoff settles control mutant 102 (rtl/qr_loader.sv:255, ``iterations !=
5'd0`` stuck at 1 in the radicand shift) by a pdr proof under a CPU limit of
17 s (``prlimit --cpu=17`` in mutants/proofs/spread102.log.cmd and
spread102_strict.log.cmd). The proof's trace is the same in every run and
only its time varies. When it ends in time the same RTL and bench give 14 of
20 (bar 14, mutant 102 redrawn as 112, caught), and 13 of 20 when it does
not. Every other draw and verdict is identical between runs, and the six
other control survivors are argued under "qr_engine" below. The runs so far:

=================================================  ===========================================
Run                                                Mutant 102's proof
=================================================  ===========================================
partition's first full run, three bench runs       stopped at the limit: 13 of 20
run main54's sign-off and five ``--only mutants``  7.6 to 13.8 s: 14 of 20 (logs of six runs
runs, one of them in CI                            remain)
``--only mutants`` on commit 2b23632, run          proved within the limit, 2 of 2, signoff
clean1's full sign-off (signoff 1.6d)              noting that nothing failed under the row
local ``.ci/run``, clean clone of commit 343e064   14.4 s of the 17, 2 of 2
``--release`` trial on commit 92d54d2, beside the  stopped at the limit: 13 of 20
top's sign-off on 11 cores
``--only mutants`` on commit 2ba0b00, 3 cores of   13.4 s, 2 of 2; make signoff pins the
its own beside the partition's layout on 12        partition's sign-off to 4 cores since
run clean12: sign-off and ``--release`` trial,     8.3 to 11.2 s, 2 of 2
4 cores of their own; local ``.ci/run`` on 3
cores of its own
``--only mutants`` on commit 961a8cd, 4 cores of   8.1 s, 2 of 2, with signoff's note that
its own beside the top's routing on 11             nothing failed under the row
run clean15 (commit 639e8fb): sign-off and         8.4 to 9.6 s, 2 of 2, nothing failed under
``--release`` run, 4 cores of their own; local     the row
``.ci/run`` pinned to 3 cores that the top's
build could use too
``--only mutants`` on commit 61be80e, 4 cores of   11.2 and 10.9 s, 2 of 2 (control 14 of 20),
its own beside the top's marker step on 11 (run    nothing failed under the row
clean15m)
``--only mutants`` on commit 4051c93 (signoff      10.3 and 10.6 s, 2 of 2, nothing failed
1.6d), 5 cores of its own beside the top's hold    under the row; the proofs still run under
stage on 10 (run clean15h)                         ``prlimit --cpu=17``
=================================================  ===========================================

qr_engine
---------

Run main54's ECO variant again, after the res_tx and regs changes, whose
bench the partition shares, and with the die-area goals of the lock:
``signoff run signoff/qr_engine.toml -j 13 --record``, commit 4a18455, about
16 min: **SIGNOFF PASS qr_engine: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record.** Control mutants passed with
mutant 102 proved (signoff noted that nothing failed under the pending row
qr_engine:mutants:control), goals passed (die area 18,543 um2), power 45.55
mW. The top's levels check then passed on this report (``signoff run
signoff/gre_top.toml --only levels`` on run trunk1, its own ``--out``:
PASS, 1 of 1), which clears the one failed check of run trunk1's top
sign-off below; a full top run after it was not made.

Four runs of the partition's mutants alone (``signoff run
signoff/qr_engine.toml --only mutants -j 2``, each with its own ``--out``,
on the RTL of commit 87505fa) gave 14 of 20 control mutants every time that
the bench ran: mutant 102's proof ended in 7.6 to 10.7 s under signoff's
CPU limit of 17 s and was redrawn as 112, which the bench catches. The
proof's trace was the same in all six runs whose logs remain, including run
main54's sign-off and a CI run at 13.8 s, so the 13 of 20 of the earlier
runs came from the proof's time alone. The pending row is therefore keyed
qr_engine:mutants:control with a 'tool:' reason. With the row in place and
mutant 102 proved, signoff passed the check and noted only that nothing
failed under the row. A second of the four runs failed before any mutant
ran, because the bench was then being changed for the fab reset in the
same checkout; it was repeated on a clean export.

Run main54, the partition at 54% utilization (runs/qr_engine_main54.rst),
``signoff run signoff/qr_engine.toml -j 4 --record`` on its ECO variant
(flow of commit dd962d5, 63 min): **SIGNOFF PASS qr_engine: 27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record.**

==============  ===========================================================
Figure          Value
==============  ===========================================================
setup           +16.1 ps (SS), +124.4 ps (TT), +156.5 ps (FF), both modes
hold            +14.4 ps (FF), +21.5 ps (TT), +34.1 ps (SS)
utilisation     54.22%
IR drop         0.70% (4.9 mV), against the partition's 1%
power           45.56 mW
mutants         control 70% (14 of 20, mutant 102 proved equivalent in this
                run), all 93%
DRC, LVS        pass (38 of 189 windows drawn)
==============  ===========================================================

The same layout before its ECO (``--record`` as well, 52 min) gave
**SIGNOFF FAIL qr_engine: 26 passed; failed: electrical**: 34 pins over the
320 ps slew limit at FF only, worst 333.4 ps, all on one net of 116 loads;
setup +15.7 ps, hold +3.9 ps. The ECO buffered that net and raised the
hold margin to 15 ps.

The runs below were on the first outline (103.248 um wide, 46.8%).

Fourth full run, with the rebudgeted constraints (constraints/qr_engine_func.sdc
and the matching [[timing.port]] entries) on run main's unchanged layout,
``signoff run signoff/qr_engine.toml -j 4 --record`` (51.5 min): **SIGNOFF
PASS qr_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
goals, faults, record.** Setup +22.2 ps (SS), hold +4.4 ps (FF; a scan_in or
rst_core_n input path, now held to a minimum budget of -15 ps), power
45.48 mW, control mutants passed (survivors 92, 100, 101, 106, 107, 109;
102 set aside by rule), coverage, DRC, LVS and IR drop as before. This run
is the one that the top's check levels reads. The runs below were on the
first budgets.


Third full run, on the same layout with the committed configuration of
commit 91be875 (signoff/qr_engine.toml with the two unread-input entries,
runs/signoff.csv as recorded by the second run): **SIGNOFF PASS qr_engine:
28 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
faults.** Control mutants 14 of 20 (70%), all mutants 28 of 30 (93%);
mutant 102 was set aside by signoff's rule and redrawn. The record check
compared 17 figures with runs/signoff.csv. The second full run (with
``--record``) gave the same figures and failed only because the pending row
for the mutants was no longer needed; the first is below.

Whether the control bar is met depends on mutant 102: in the first full run
and in three bench runs it stayed a survivor (13 of 20). CI therefore runs
the partition's mutants as a check of its own, listed in signoff/pending.

First full run on run main's layout (commit 324be8a's configuration less the
two unread-input entries, layout of run main): **SIGNOFF FAIL**, 25 checks
passed, failed structure and record, open mutants.

=============  ===========================================================
Check          Result
=============  ===========================================================
structure      FAIL: grp_data[64], [80], [96], [112] and grp_last unread.
               These are redundant (the arithmetic never reads an element's
               bit 0, and the partition counts beats from K) and are now
               listed under ``[[allow]]`` with the reason.
record         FAIL: runs/signoff.csv had no row for the partition; the
               run with ``--record`` writes it.
mutants        OPEN: 28 of 30 caught overall (93%), control 13 of 20
               (65%, bar 70%), two more proved equivalent. Listed in
               signoff/pending.
lvs, drc       PASS, 0 violations (asap7 has no LVS deck: metal and vias
               traced to the cells' pins)
slack          PASS in both modes at SS, TT and FF: setup +22.2 ps (SS),
               hold +8.6 ps (FF)
clocks         PASS: latency 275 ps (SS), skew 65 ps, port skew 20 ps,
               clock slew 40.9 ps
ir             PASS: 0.70% (4.9 mV) against the partition's share of 1%
coverage       PASS: 99.5% of lines, 98.8% of branches
others         PASS: lock, placement, size, grid, design, macros,
               crossings, equiv, parasitics, electrical, corners,
               exceptions, constrained, sdc, bench, power (45.5 mW),
               routing, gatesim, rtl
=============  ===========================================================

Utilization is 46.8% (signoff's ``utilisation_pct``) against the
specification's 54%; signoff has no bound on it here, and our own check
fails (see runs/qr_engine_main.rst).

The partition's control mutants that survive, and why each is taken to
change no port. These are arguments from the RTL and the specification,
checked by running every survivor against all eleven bench runs (all pass);
they are not proofs:

=======================  ==================================================
Mutant                   Why no port changes
=======================  ==================================================
loader second_write      beats come at least two cycles apart, so the
enable                   register already holds the right lanes
lane stage_valid reset   the lane clock runs through the 32-cycle reset
                         and shifts in zeros
radicand shift enable    the radicand is zero after its sixteen steps
seq done[11] stuck at 0  a lane takes at most two columns, so the bit is
                         never set
lane dot_imag enable     a dot pass never stalls between valid rows, and
                         each column restarts at its first row
three w_imag captures    the last row of every pivot column is a zero
                         regularization row, so it adds exactly zero
=======================  ==================================================

gre_top
-------

Run trunk1, the top rebuilt with the designed clock distribution and long
nets on M4 to M7 (runs/gre_top_trunk1.rst), routed database with its trunk
nets renamed and no ECO repair (variant named), ``signoff run
signoff/gre_top.toml -D run=build/gre_top/trunk1/results/asap7/gre_top/named
-D base=build/gre_top/trunk1/results/asap7/gre_top/base -j 13 --record``, flow
of commit 3683686 (about 39 min): **SIGNOFF FAIL gre_top (not signed off): 26
passed; failed: levels; open: slack, electrical; not applicable: frozen,
antenna, rebuilt, faults, record.** A first attempt on 4 jobs was stopped in
its DRC after 26 minutes, when it was clear that the 549 windows would
outlast the working day.

=============  ==========================================================
Check          Result
=============  ==========================================================
slack          OPEN: setup -1.8 ps (SS) on 1 of 10,646 endpoints, ch_valid
               to u_ch_rx/port_data[15]; hold -4.2 ps (FF) in both modes
               on 3 endpoints in u_sorter
electrical     OPEN: 131 pins over the 320 ps slew limit at SS (81 TT,
               120 FF), worst 472.9 ps at wire10567/A
levels         FAIL: the partition's report of run main54 says PASS, but
               rtl/res_tx.sv and rtl/regs.sv changed since (the partition
               is tested through the top's bench); its sign-off is run
               again
clocks         PASS: port skew 34.1 ps (run main54 40.4, bound 47), latency
               627.6 ps, skew 80.9 ps, clock slew 59.7 ps
ir             PASS: 1.27% VDD, 1.12% VSS (against 2%)
drc, lvs       PASS on 549 windows
mutants        PASS at the top with the res_tx skid stage
others         PASS: lock (with the die-area goals), size, structure,
               design, equiv, grid, crossings, placement, parasitics,
               corners, power (377.8 mW), bench, coverage, constrained,
               exceptions, sdc, gatesim, routing, rtl, macros, goals
=============  ==========================================================

Run main54, the top rebuilt on the partition at 54% (runs/gre_top_main54.rst),
routed database finished without the ECO stage (``make gre_top-final``),
``signoff run signoff/gre_top.toml -D
run=build/gre_top/main/results/asap7/gre_top/base -j 13 --record``, flow of
commit 0219ada, feed points from its own mesh: **SIGNOFF FAIL gre_top (not signed off): 22 passed; failed: macros,
routing, ir, drc, clocks; open: slack, electrical; not applicable: frozen,
antenna, rebuilt, faults, record.** The run took 48 min. Every check that
failed did so only because its pending row had nothing left to cover; the
open ones are the top's setup and slew.

===========  ================================================================
Check        Result
===========  ================================================================
slack        OPEN: setup -56.4 ps at SS (cross_data[80] to
             spine_data[0][336]), 9 of 10,654 endpoints; hold passes at
             every corner in both modes
electrical   OPEN: 234 pins over the 320 ps slew limit at SS (worst 545.5
             ps at wire10036/A), 140 at TT, 163 at FF
clocks       passes: port skew 40.4 ps against 47 (88.5 ps on the first
             outline), clock slew 51.9 ps against 60; failed only on its
             pending row
ir           passes: 1.35% (9.45 mV) against the top's 2%, VDD and VSS at
             84 feed points each (2.18% on the first outline); failed only
             on its pending row
macros       passes; failed only on its pending row (the final views from
             the first stage leave no early obstruction)
routing      passes; failed only on its pending row
drc          passes on 549 of 2,745 windows (0 judged markers; 368,792 in
             the 18 rules that stock blocks break too); failed only on its
             pending row (the 2.0 um M9 straps meet M9.W.5)
lvs, levels  pass (metal and vias traced to the pins, the partitions by their
             LEF); levels reads the partition's passing run
others       lock, size, placement, design, structure, crossings, equiv,
             parasitics, corners, grid, coverage, constrained, exceptions,
             sdc, bench, gatesim, power (377.8 mW), rtl and mutants pass
===========  ================================================================

Hold +7.8 ps (FF), +18.2 ps (TT), +22.1 ps (SS); mean clock arrival 633 ps
at SS. The five rows with nothing left to cover are removed from
signoff/pending, which leaves setup and slew as this database's open items;
signoff was not run again after the removal.

First full run on the routed top of run main (before its ECO), with the
partition's run-main views, ``signoff run signoff/gre_top.toml -j 8
--record`` (about 2 h; its last check, DRC on 621 of 3,105 windows, ended at 7,176 s):
**SIGNOFF FAIL gre_top (not signed off): 23 passed; failed: structure,
macros, ir, slack, clocks, electrical.**

===========  ================================================================
Check        Result
===========  ================================================================
slack        FAIL: setup -68.7 ps (SS, cross_data[80] to spine_data[0][336]),
             hold -20.7 ps (FF, u_qr_6/stat_floor to spine_floor[6], 10
             endpoints), -8.7 ps at TT; both modes alike
electrical   FAIL: 108 pins over the 320 ps slew limit at SS, worst 677 ps
             (wire10598/A)
clocks       FAIL: port skew at clk_core 88 ps at SS (limit 47 ps), 186 of
             210 port registers over; 77 ps at TT, 70 ps at FF
ir           FAIL: 15.0% on VDD (105 mV at u_qr_3) and 11.7% on VSS (82 mV
             at u_qr_5), limit 2%, 98 feed points
macros       FAIL: lef/qr_engine, the database's partition abstract has its
             obstructions 0.041 um further in on 11 layers than the view
             given (the early abstract of the placement)
structure    FAIL: 14 constant outputs and 32 unread inputs without
             [[allow]] entries (now listed, not rerun)
drc, lvs     PASS (asap7 has no LVS deck: metal and vias traced to pins)
levels       PASS: the partition's fourth run, PASS on the same GDS and RTL
others       PASS: lock, size, placement, design, grid, equiv, crossings,
             parasitics, corners, exceptions, constrained, sdc, coverage,
             bench, gatesim, power (376.7 mW), routing, mutants, rtl, goals
===========  ================================================================

Each failure is a row in signoff/pending. The ECO stage that would repair
slack and slew has not produced a routed database yet (runs/gre_top_main.rst).


Second full run on the routed top with the new M8/M9 mesh (variant mesh,
``make gre_top-mesh``), with the partition's run-main views and the
configuration of this commit but the feed points and pending rows of the
run's start, ``signoff run signoff/gre_top.toml -j 6 --record -D
run=build/gre_top/main/results/asap7/gre_top/mesh``:
**SIGNOFF FAIL gre_top (not signed off): 21 passed; failed: structure (its
pending row had nothing left to cover), routing, drc; open: macros, ir,
slack, clocks, electrical.** The run took 2 h 52 min, most of it DRC on 621
of 3,105 windows.

===========  ================================================================
Check        Result
===========  ================================================================
slack        FAIL: setup -64.1 ps (SS, cross_data[80] to spine_data[0][336],
             1 of 10,654 endpoints), hold -18.5 ps (FF, u_qr_6/stat_floor to
             spine_floor[6], 10 endpoints), -6.6 ps at TT; both modes alike
electrical   FAIL: 111 pins over the 320 ps slew limit at SS, worst 677 ps
             (wire10598/A)
clocks       FAIL: port skew at clk_core 88.5 ps at SS (limit 47 ps), 186 of
             210 port registers over; 76.8 ps at TT, 69.8 ps at FF
ir           FAIL on VSS: 2.18% (15.3 mV at clkload1, 120.15 x 145.8 um,
             93 feed points); VDD passes (98 feed points)
macros       FAIL: lef/qr_engine, 13 differences; the finish stage had
             swapped the partitions to a second master, which the check does
             not read
routing      FAIL: 5 markers (spacing and shorts on M2 and M3) between top
             wires and u_qr_7's final obstructions at y 235.6 um
structure    PASS with the [[allow]] entries (its pending row is removed)
drc          FAIL: M9.W.5, 104 markers: the rule deck allows M9 no wider than
             2.0 um (the technology LEF sets no limit), and this mesh's M9
             straps were 5.0 um; the scripts now draw 2.0 um M9 straps every
             6.25 um (not signed off)
lvs          PASS
others       PASS: lock, size, placement, design, grid, equiv, crossings,
             parasitics, corners, exceptions, constrained, sdc, coverage,
             bench, gatesim, power, mutants, rtl
===========  ================================================================

A partial run on the database finished with the abstract hook as committed
(variant mesh2: the same routed top, finish and GDS again), ``--only
macros,routing,ir,grid,placement``, gave macros 11 differences (the early
obstructions that odb keeps beside the final ones; the supply pins match),
the same 5 routing markers and the same drop (VSS 2.18%, VDD passing); grid
and placement pass. The power figure and slack of this run are in
runs/signoff.csv (--record).
