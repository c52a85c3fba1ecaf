gre_top: run r11, release 1.1's top (placement and a first tree)
=================================================================

Run r11 of the top takes the partition of run r11 (its ECO variant's views)
and the top flow of commit be14c5f, where the chains are stitched one clock
branch at a time. It was placed on 4 threads (20 min) and then taken
through the tree with a trial hold margin of 5 ps in place of the
configuration's 25, as a trial for the top's margin measurement.

Placement. The 16 clk_core chains run 3,452 to 3,478 flops (0.8% apart),
each a partition chain, a lockup latch on that partition's early tap, and
296 top flops in one or two groups, with 5 more latches between groups
(21 in all). ``scripts/check_top_scan.py`` on the placed top against run
r11's partition passes: every branch change latched, 4,803 top scan flops
on the chains, 22,717 um of shift wire. 7 of the 4,736 stitched flops
stand in another group's area after legalization; the tree uses the
group that the stitch recorded.

Tree. clock_trunk.tcl hung the 16 latches on the early taps and formed
the groups as on release 1.0 (A 516, B 166, C 153, D 362, west 1,717,
centre 1,827 registers). clock_balance.tcl set the chains in two passes
(23.6 ps SS, 12.5 ps FF a buffer). The repair after the tree then left
two misses that release 1.0's tree did not have:

* setup -36.0 ps at SS from u_sorter/entry_valid[0][0] to output port
  scan_out[11]: chain 11 ended in the west group 617 um from its port, and
  its last flop drives the port against the port's output budget;
* hold -9.1 ps at FF from input port ch_valid to u_ch_rx/port_valid.

The repair's log reads "Inserted 10 hold buffers" and RSZ-0064, but the
database holds 500. The hold repair sets its count back to zero each time
it backs a buffer out for setup or slew, and a pass that ends on a lower
count than it began reads as no progress, so it stops. Replayed on the
same database with its debug output, it had inserted 531 buffers and kept
500; a second ``repair_timing -hold`` then mended port_valid with 2
buffers (+5.0 ps) and left setup as it was. Release 1.0's tree is read the
same way: its log said 5,348, its 4_cts.odb holds 5,835 hold buffers
anywhere in the hierarchy (5,262 named at the top level, the figure that
scripts/top_hold_account.py gave). The RSZ-0032 line is therefore no count
of hold cells; the partition's counts in runs/qr_engine_r11.rst come from
the database (scripts/hold_account.tcl).

Run r11b
--------

Two changes followed, tried on a copy of run r11 placed again from its
global placement (run r11b, same views and thread count):

* The stitch ends each chain in the group of the top unit nearest its
  scan_out port, and deals that group's units among the chains ending
  there, nearest the port first, so that each chain's last flop stands
  next to its port. The last hops fell from 2.7 to 617 um (run r11) and
  3.5 to 338 um (release 1.0) to 3.5 to 8.0 um, except chains 12 to 15,
  whose nearest top flops are about 85 um from the north ports (over 312
  ps of setup to spare). The chains take 33 lockup latches (21 before),
  since most now cross into a spine group, and 0.8% balance as before;
  check_top_scan.py passes on the placed database.
* flow/gre_top/cts_repair.tcl runs the hold repair again, at most twice,
  while hold is below the margin.

The tree of run r11b at the trial margin of 5 ps: setup -5.3 ps at SS,
hold +5.0 ps at FF, 743 hold buffers in the database (the log reads 32,
then 2). Every scan_out port meets (worst +312.8 ps), and port_valid has
+7.0 ps of hold at FF. The setup miss sits on the hops where chains 8 to 11
enter spine C: a lockup latch on the centre or west branch drives about
280 um of wire into a spine C flop in the half cycle that the latch leaves,
while spine C's clock arrives about 100 ps before centre's at SS (chain 10
-5.3 ps, chain 8 +4.1, chains 9 and 11 +6.3). Putting those latches beside
the flop they feed, so that the long wire has the whole cycle, or a
different share of the spine groups is the next step.

Run r11c
--------

Run r11c is run r11b placed again from its global placement with each
lockup latch between top groups beside the first flop that it feeds, so
that the long wire has the whole cycle to the latch's closing edge. Its
tree at the trial margin of 5 ps: setup -2.7 ps at SS on a functional path
(u_qr_4 to u_collector/skid_data[4][12], where release 1.0's tree read
-4.0 ps and routing later gave +37.8), hold +5.0 ps at FF, and 602 hold
buffers in the database against release 1.0's 5,835. The scan hops into
spine C no longer show among the worst paths. On its placed database
check_top_scan.py passes (33 latches, 0.8% balance), and the gate-level
shift through all 17 chains passes (make scan-shift-gre_top with run r11's
partition: 55,507 flops, 65 latches counting the partitions', chains of
3,452 to 3,478 flops). The top's margin
measurement on a routed trial, its routing, ECO, slew, balance and hold
stages and its sign-off are the next steps. A routing trial of run r11's
tree, the one with the misses above, reached 0 violations in detailed
routing as this record was written; it was not measured.
