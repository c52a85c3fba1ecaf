Run clean13: the top's scan shift bench build races
====================================================

Run clean13 was the second ``make signoff`` from a clean checkout, on commit
03d930a (a fresh clone, build folder empty, a 15-core machine, 2026-12-25).
It took 4 h 48 min and reproduced release 1.0 in every figure, and failed one
step.

===================== ======== ==================================================
Step                  Time     Outcome
===================== ======== ==================================================
qr_engine_layout      5,161 s  pass
qr_engine_signoff              **SIGNOFF PASS qr_engine: 28 passed**; the
                               ``--record`` left runs/signoff.csv unchanged
gre_top_place         831 s    pass
gre_top_cts           372 s    pass
gre_top_route         2,583 s  pass
gre_top_eco           2,193 s  pass
gre_top_slew          351 s    pass
gre_top_balance       221 s    pass
gre_top_hold          722 s    pass
gre_top_signoff                **SIGNOFF PASS gre_top: 29 passed**, record
                               unchanged
own_checks                     pass
own_checks_fail                pass
top_scan                       pass
scan_shift                     **FAIL**: the partition's two chains of 3,169
                               passed (0.0% apart); the top's ended with
                               "scan_shift: FAIL the bench did not build"
reset_sim                      pass
flat_timing                    pass: setup +21.6 ps SS, hold +34.1 ps SS and
                               +8.4 ps FF, tables byte for byte equal to
                               runs/flat_clean12
===================== ======== ==================================================

The times of the sign-off and check steps of run clean13 were not kept.

Cause
-----

scripts/scan_shift.sh built the top's bench with ``verilator --binary
--hierarchical -j 2``, so that the eight partitions share one verilated
qr_engine block. The makefile that Verilator writes for this
(Vscan_shift_tb_hier.mk) names the block's two outputs in one rule::

    Vqr_engine/qr_engine.sv Vqr_engine/Vqr_engine.mk: $(VM_HIER_INPUT_FILES) ... Vqr_engine__hierMkArgs.f

GNU make takes that as two targets with the same recipe. With two jobs it
reached one through Vscan_shift_tb.mk and the other through
Vqr_engine/libqr_engine.a, and ran the block's verilation twice at once into
the same folder. The build log of run clean13 holds two ``verilator -f
.../Vqr_engine__hierMkArgs.f`` lines and two verilation reports, and the
compile of the precompiled header then read a half-written file::

    Vqr_engine___024root.h:5: error: unterminated #ifndef
    Vqr_engine___024root.h:44172:13: error: 'C' does not name a type
    make[3]: *** [.../verilated.mk:297: Vqr_engine__pch.h.slow.gch] Error 1
    make[2]: *** [Vscan_shift_tb_hier.mk:46: Vqr_engine/libqr_engine.a] Error 2

Run clean12's log shows the same two verilations; there the later one
finished first. The check was right to fail when its bench could not build.
The fault was that the bench's build was not deterministic.

Fix
---

Commit a428248 splits the build. Verilator runs without ``--build``, where it
verilates the blocks and then the top in one chain (its ``hier_verilation``
target). A serial make then asks for the block's two outputs, which is
normally a no-op, and only the C++ compile runs with ``-j``. The first try of
the fix still verilated the block three times in our repeat runs: every
scan shift and reset simulation regenerates the shared cell models
(build/gate/models/asap7_cells.v) when it starts, the models are an input of
the block's rule, and a run started beside another one found them newer than
the block's outputs. Each run now simulates a copy of the models in its own
folder. The script also fails unless each hierarchical block was verilated
exactly once, counted in the build log. That count read 3 on the log of the
first try, so it fails on such a build.

The other own scripts that drive Verilator (tests/top/run.sh,
tests/engine/run.sh, tests/unit/run_norm_rate.sh) build without
``--hierarchical``. Their generated makefiles and verilated.mk name one target
a rule. The reset simulation uses Icarus, which compiles in one process.

Run race13
----------

On run clean12's complete build of release 1.0 (commit 28f2b3d's layout), with
scripts/scan_shift.sh of commit a428248, 2 build jobs as ``make signoff`` runs
it, each run on 2 cores of its own.

======================================= ======= ==========================================
Run                                     Time    Outcome
======================================= ======= ==========================================
make scan-shift-gre_top, first          234 s   PASS: 17 chains, 16 of 3,465 flops (0.0%
                                                apart) and one of 67, 55,507 flops; block
                                                verilated once
make scan-shift-gre_top, second         247 s   PASS, the same; block verilated once
make scan-shift-gre_top, third          197 s   PASS, the same; block verilated once
make scan-shift-gre_top-fails           221 s   the check fails as it must: with one flop
                                                skipped in the partition's netlist, each
                                                partition's chain loses one stage
                                                ("chains hold 55499 flops, the netlist
                                                55507"); block verilated once
SIGNOFF_FROM=scan_shift make signoff    1,829 s 0 steps failed: scan_shift 638 s (partition
                                                2 chains of 3,169, 0.0% apart; top as
                                                above, block verilated once; the
                                                partition's perturbed copies fail),
                                                reset_sim 297 s, flat_timing 894 s with
                                                tables byte for byte equal to
                                                runs/flat_clean12
======================================= ======= ==========================================

Release 1.0.1 is commit a428248: release 1.0's design and flow with the
fixed scan shift script. Its scan shift step passed at both levels on run
clean12's build of release 1.0 as above. The step has not yet run inside a
whole ``make signoff`` from a clean checkout of this commit.
