Runs
====

Every implementation run that decided something, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) at 0.941 ns with 5% derates and 28 ps of
setup uncertainty. Placement figures use estimated parasitics and ideal
clocks. Overflow and DRC counts come from global and detailed routing, which
no run has reached yet.

=========  ======  ==============  ========  ========  =========  ========  =======  ==========================================
Level      Run     Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area
=========  ======  ==============  ========  ========  =========  ========  =======  ==========================================
qr_engine  run1    detailed place  -28.4     -2,832    -13.8      not run   not run  46.6% of 21,200 um2 core
qr_engine  run2    detailed place  +26.7     0         -13.6      not run   not run  45.4% of 21,200 um2 core
gre_top    early2  detailed place  -38.2     -93.8     +12.4      not run   not run  L of 233,534 um2, early partition abstract
qr_engine  ci1     detailed place  +40.8     0         not read   not run   not run  9,444 um2, 45% of the core
=========  ======  ==============  ========  ========  =========  ========  =======  ==========================================

Run ci1 is the CI script's placement of the partition on a clean clone of
commit 817e2e6, whose RTL is that of commit 23ae995 (68,017 cells at
synthesis). run2 was synthesized from an earlier edit of qr_norm. The
figures of ci1 are the flow's own detailed-placement report, worst over the
slow and fast corners.

Hold before the clock tree is set by the SRAMs' 50 ps hold time and is
repaired after the tree.

Records:

* `qr_engine: first synthesis and placement <qr_engine_placement.rst>`_
* `gre_top: first floorplan and placement <gre_top_placement.rst>`_
