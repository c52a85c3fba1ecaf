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

* setup -36.0 ps at SS from u_sorter/entry_valid[0][0] to scan_out[11]:
  chain 11 ends in the west group after 1,886 um of shift wire, and its
  last flop drives the scan_out port against the port's budget;
* hold -9.1 ps at FF from ch_valid to u_ch_rx/port_valid, which the repair
  left (RSZ-0064, 10 hold buffers inserted in all, 105 endpoints found
  again at global routing).

Release 1.0's tree, at 25 ps, had setup -4.0 ps and hold +24.8 ps with
5,348 hold buffers. The chains' ends must come next to their scan_out
ports, and the ch_valid hold miss must be read, before the top's stages
go on; the margin measurement also waits for that. Global and detailed
routing of this trial were still running when this record was written, and
nothing after the tree is judged here.
