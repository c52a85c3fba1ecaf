Runs clean11 and clean12: make signoff from a clean checkout
============================================================

``make signoff`` (scripts/signoff_all.sh) takes both levels from a fresh
clone with an empty build folder to GDS, signs off the partition beside the
top's build, signs off the top and runs every own check. Since run clean1
it runs the top's stages as steps of their own (SIGNOFF_FROM=STEP goes on
from one in the same build folder), pins the partition's sign-off to 4
cores and the top's build to the other 11, and leaves out the finish report
and GDS of the ECO, slew and balance variants, which no later step reads.

Run clean11
-----------

Commit 2ba0b00, a fresh clone, build folder empty, with a 3-thread ECO trial
beside it. Its first step, the partition to the ECO variant's three views,
passed in 10,342 s. The partition's netlist, slow Liberty view and LEF had
the same MD5 sums as those of run main54's ECO variant, which signoff had
passed, and its detailed routing the same violation counts (21,636, 3,509,
2,610, 124, 7, 0). The machine was replaced about 3 h 25 min in, during the
partition's sign-off and the top's placement, and the build folder was lost
with it; nothing of the run's later steps remains.

Run clean12
-----------

Commit 28f2b3d, a fresh clone in its own folder, build folder empty on a
newly started machine; a local run of ``.ci/run`` on 3 cores of its own ran
beside it for the first 43 minutes, and a ``--release`` trial of the
partition on the partition's 4 cores after its sign-off (below).

===================== ======== ==================================================
Step                  Time     Outcome
===================== ======== ==================================================
qr_engine_layout      5,736 s  pass on 12 threads: detailed routing 21,636,
                               3,509, 2,610, 124, 7, 0 violations (28.5 min);
                               the ECO changed 198 cells (1 slew and 197 hold
                               buffers), its routing 10,244 to 0 in 7 passes
qr_engine_signoff     37 min   **SIGNOFF PASS qr_engine: 28 passed** (``-j 4
                               --record``, cores of its own, beside the top);
                               mutants 2 of 2, mutant 102's proofs in 10.1 and
                               8.3 s of the 17 s limit
gre_top_place         1,147 s  pass, 4 threads
gre_top_cts           458 s    pass, 6 threads: 1,295 repair buffers; the log's
                               5,348 hold buffers, as run main4's log
gre_top_route         3,922 s  pass, 10 threads: 6.54% of the resources, 0
                               overflow; detailed routing 13,758, 3,125, 2,430,
                               331, 100, 13, 10, 10, 0 violations (55 min)
gre_top_eco           2,587 s  pass: 12 slew buffers, 4 hold buffers, 85 cells
                               added or changed, 3,534 neighbours' nets
                               released; 9,290, 1,387, 990, 232, 89, 5, 5, 0
                               violations (36 min on 10 threads)
gre_top_slew          334 s    pass: 29 nets routed with 36,857 held, 27 then 0
                               violations
gre_top_balance       218 s    pass: spine C one chain buffer more, spine B one
                               fewer; 3 nets routed held, 0 violations
gre_top_hold          714 s    pass: setup +37.8 ps, hold +9.6 ps against the 5
                               ps margin, nothing repaired; finish and GDS
gre_top_power_sources 3 s      pass
===================== ======== ==================================================

Every count above equals run main4's record (runs/gre_top_main4.rst and
runs/gre_top_clean1.rst, section "Run main4") and run main54's
(runs/qr_engine_main54.rst), stage by stage, although the top's detailed
routing ran on 10 threads here and on 12 in run main4. The partition's
``--record`` left runs/signoff.csv unchanged: every figure it writes
(setup +16.1 ps, hold +14.4 ps, 68,017 cells, 45.55 mW and the rest) came
out as committed.

The stages were faster than in runs clean1 and main4 on this machine
(partition 1 h 36 min against 2 h 28 min; the top's detailed routing 55 min
on 10 threads against 74 on 12), and the ECO, slew and balance stages no
longer write a finish report and GDS.

Release trial of the partition
------------------------------

``taskset -c 11-14 signoff run signoff/qr_engine.toml --release -j 4 --out
build/signoff/qr_engine_release`` on this run's partition after its
sign-off, on the 4 cores that the partition's sign-off had used, beside the
top's ECO stage on the other 11 (45 min): **SIGNOFF PASS qr_engine: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults**, with
record 17 of 17 (every figure equal to runs/signoff.csv) and mutants 2 of 2,
mutant 102's proofs in 10.8 and 11.2 s of the 17 s limit. The partition's
earlier release trial (commit 92d54d2), run beside the top's sign-off on 11
cores, had failed on that proof alone (runs/signoff.rst, "Release trials").

The top's sign-off
------------------

``signoff run signoff/gre_top.toml -j 13 --record`` on the hold variant
(2,628 s, DRC on 549 of 2,745 windows the longest part): **SIGNOFF PASS
gre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record**. Setup +37.8 ps at SS, hold +5.7 ps, port skew 25.2, 27.7 and 28.4
ps at SS, TT and FF against 47.05, clock slew 49.2 ps at most, IR drop
1.01% (VDD) and 0.90% (VSS), 0 DRC violations, LVS, levels (the partition's
report PASS) and goals (die area 267,575 um2) passed. Its ``--record`` left
runs/signoff.csv unchanged: all 16 top figures came out as run main4's
signed-off hold variant had recorded them.

Own checks and flat timing
--------------------------

=================  =======  ==================================================
Step               Time     Outcome
=================  =======  ==================================================
own_checks         38 s     pass: utilization, channels, SLVT share, group bus
                            and reflector stage counts
own_checks_fail    50 s     pass: each check fails on its perturbed input
top_scan           93 s     pass: the top's chains traced on the hold variant
scan_shift         663 s    pass at both levels, with the perturbed netlists
                            failing
reset_sim          396 s    pass at both levels, with the failing
                            demonstrations
flat_timing        959 s    pass: setup +21.6 ps at SS (0 of 113,195 clk_core
                            endpoints missing), hold +34.1 ps at SS and +8.4 ps
                            at FF
=================  =======  ==================================================

``make signoff`` ended 5 h 32 min (19,941 s) after it started, with "0 steps
failed". The flat run's port and clock tables (runs/flat_clean12, copied from
build/flat/signoff as scripts/flat_timing.sh wrote them) are byte for byte
those of run main4bal, which runs/flat_main4 held until they replaced
it, and doc/rebudget.rst's after columns are generated from this run now
(scripts/rebudget.py), with the same figures.

Release 1.0
-----------

On the same build folder, at the same commit 28f2b3d:

* ``make handoff HANDOFF_THREADS=3`` (8 min, 3 cores): 32 views in
  build/handoff with their MANIFEST ("Built 2026-12-25 20:33 UTC from commit
  28f2b3d"); each SDC by mode read by a fresh OpenSTA session on its
  hand-off netlist with no message, and the partition's cell in the top's
  GDS equal to the partition's GDS (8 instances, 164 cells, 697,058 shapes).
* ``signoff run signoff/qr_engine.toml --release -j 4`` (above): **SIGNOFF
  PASS qr_engine: 29 passed**.
* ``taskset -c 0-11 signoff run signoff/gre_top.toml --release -j 12 --out
  build/signoff/gre_top_release`` on the hold variant after the chain's
  sign-off (47 min, beside the chain's own checks and flat run): **SIGNOFF
  PASS gre_top: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults**, record 18 of 18 (every figure equal to runs/signoff.csv),
  mutants 2 of 2, DRC 0 on 549 windows.

Commit 28f2b3d is release 1.0: its clean-checkout ``make signoff``, its
``make handoff`` and ``signoff run --release`` at both levels all passed.
The release runs were started by hand; ``make release``, which chains them,
came after it and has been run only with stub commands.
