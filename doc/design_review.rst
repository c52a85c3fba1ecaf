Design review
=============

The plan was reviewed before design work began by working concrete cases
through it, and a second reading found R-1 to R-6. The revised top clock
distribution was reviewed before it was built (DR-15 to DR-18), and a
reading of the first routed top found C-1 to C-7, run clean1 C-8 and run
main4 C-9. The plan of release 1.1, the hold-cell recovery, was reviewed
before it was built (DR-19 to DR-23). Release 1.1 was not finished: its flow runs at
commit 2f0ebbc, the current flow is release 1.0.1's, and rows DR-19 to
DR-23 record that work. Each row gives the failing case, its severity, the fix now in the specification or the reason
for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With four lanes and a write-back latency of 3, the last write-back of
       step 0's update pass and the first read of the next dot pass both
       fall on bank 1 in cycle 48.
     - serious
     - A pass starts only in a cycle whose parity keeps its reads off the
       bank with write-backs due. An update pass with an odd number of rows
       per column has an idle cycle at each column boundary.
     - The sram_64x28 assertion against a read and a write in one cycle, in
       every bench run. Bench run layers.
   * - DR-2
     - Core events counted on clk_fab. A 0.941 ns pulse is seen by the
       2.0 ns clock about half the time, so group counts halve and the
       throughput figure reads about 1,600 cycles.
     - serious
     - Every counter is on clk_core with multi-bit increments and is read
       through a snapshot over the handshake.
     - Bench runs workload and registers, which check every counter against
       the traffic sent.
   * - DR-3
     - With two lanes, lane 1 still has to form ``w`` for column 6 in step 0
       (cycle 72) when the next reflector reaches the lanes (cycle 50).
     - serious at two and three lanes
     - Every ``w`` of a lane is formed at the end of the dot pass and held
       through the update pass.
     - Bench run layers at LANES = 2, 3 and 4 before LANES is set.
   * - DR-4
     - SHIFT changed from 5 to 3 at beat 12 of a group stores its first
       columns at ``2^-5`` and the rest at ``2^-3``. The rate is off by
       about 20 bits.
     - serious
     - The dispatcher stamps the shift into the header beat, so a write
       applies from the next dispatched group.
     - Bench run registers (the shiftwrite case).
   * - DR-5
     - A throughput figure taken from reset includes the start-up fill.
       With three lanes u_qr_7 gets its first header about 462 cycles in,
       so eight groups of 850 cycles read as 908.
     - serious at three lanes
     - The figure comes from two counter snapshots, the first after every
       partition has finished its first group.
     - Bench run workload and the goal on bench_group_cycles.
   * - DR-6
     - With synchronous resets, a flop behind a closed clock gate is never
       reset. From an all-ones start rate_valid stays high and a result with
       the largest rate enters a slot.
     - serious
     - Every gate is open while its domain is in reset, and the minimum
       reset length covers two gated edges.
     - signoff gatesim from random and all-ones starts, the four-state
       reset simulation and bench run reset_core.
   * - DR-7
     - A fab reset alone after an odd number of accesses clears the request
       toggle, and the core takes it as a write of 0 to address 0. A core
       reset during a read ends it with OKAY and data 0.
     - serious
     - A four-phase handshake with each side reset by its own or the other
       domain's synchronized reset. No fab request before the core-ready
       flag, ERROR while the core is in reset, and minimum reset lengths
       that cover both synchronizers and a round trip.
     - Bench runs reset_core, reset_fab and reset_both.
   * - DR-8
     - A dropped header with the last-of-slot flag leaves its slot open. A
       short group leaves a partition waiting for beats, and a long one is
       read as a new header.
     - serious
     - ch_rx checks ``K`` and counts beats. A bad group is dropped but its
       flag counts, a short group is padded to ``4 K`` beats, and extra
       beats are dropped.
     - Bench run malformed.
   * - DR-9
     - At shift 5, ``X = 200`` stores ``sigma`` as 0, so duplicate or zero
       columns reach ``RSQ(0)`` and ``LOG2(0)`` and sort first.
       ``X = 1,500`` gives a negative rate for a user with no signal.
     - serious
     - ``sigma_s`` is floored at 1 and the floor counted, ``N = 0`` gives
       the identity, and each rate term is floored at zero.
     - Bench run sigma (``X`` = 0, 200, 256 and 1,500, duplicate and zero
       columns) and the model accuracy script.
   * - DR-10
     - The units may not fit 27,000 cells. The multipliers, tables and
       reflector buffer put the floor near 27,800, and mapping for the slow
       corner gives 40,000 to 50,000.
     - serious
     - A unit budget of about 24,000 with three-multiplier complex products
       and a time-shared multiplier in qr_norm. LANES is set from the first
       synthesis, after looking for waste.
     - The first synthesis's count per unit, recorded in runs/.
   * - DR-11
     - 3,920 um² of cells and SRAMs fill a 60 x 115 um partition to 57% at
       synthesis, and to 60 to 68% after the clock tree and repair.
     - serious
     - The outline is derived with 15% growth at 54% utilization (about
       65 x 130 um), and the first synthesis sets it.
     - The utilization script on the routed partition and the CI floorplan
       check.
   * - DR-12
     - A straight reading of the reflector chain, with two-stage 16-bit
       multiplies, comes to exactly 22 cycles.
     - minor
     - The chain is budgeted stage by stage at 20 cycles. The table returns
       ``y0^3``, so each Newton step is one multiply, and ``RSQ(S)`` needs
       no normalization.
     - The latency assertion in each lane and the stage count script.
   * - DR-13
     - The clk_fab chain holds 150 to 300 flops (63 as built) against about
       1,550 in a partition chain (3,169 as built), so a 10% balance over
       all chains cannot pass.
     - minor
     - The clk_core chains are balanced within 10%, and the clk_fab chain
       stands on its own.
     - The CI scan check and the scan shift simulation.
   * - DR-14
     - The top's drop depends on feed points the plan had not set. Fed on
       every strap the grid shows under 1%, and one point per 50 um bump
       gave 2.7%.
     - minor
     - Feed points on the M9 straps every 50 um in each direction for each
       rail.
     - signoff ir at the top with those power sources.
   * - R-1
     - Slots A and B hold both sorter banks, A still sending its list, when
       the header of slot C arrives. C has no bank.
     - serious
     - A bank is held until its slot's last record is accepted. A third
       slot's header waits with ch_ready low, and only a slot that has not
       seen its last-of-slot flag is closed as incomplete.
     - Bench run slots.
   * - R-2
     - At shift 5, ``sigma = 47`` stores ``sigma_s = 1`` against 2.16 in
       stored units squared. A strong layer moves by 1.1 bit, enough to
       reorder groups.
     - serious
     - The rate refers each layer to ``max(X 4^-s, 1)`` instead of
       ``sigma_s^2``. The accuracy script bounds what is left.
     - The model accuracy script and bench run sigma.
   * - R-3
     - At shift 2, a first column of 16,000 and 12,000 stores 4,000 and
       3,000, and ``|a_kk| + n`` is 9,000, above the 14-bit range.
     - serious
     - The broadcast reflector is normalized,
       ``u = v / sqrt(n (n + |a_kk|))``, so every element is within
       ``sqrt(2)`` and fits 2.14 at every shift. The buffer keeps the
       14-bit elements.
     - The model accuracy script (that case) and bench run sigma with
       full-scale inputs at shift 2.
   * - R-4
     - Control values kept in both domains disagree after one domain's
       reset, for example a shift of 3 on one side and 5 on the other.
     - serious
     - One copy of each control register, on clk_core, read and written
       through the handshake.
     - Bench runs reset_core and reset_fab, which read SHIFT back and use
       it.
   * - R-5
     - A slot whose groups were all dropped or padded has no record to
       carry res_last, so its list never ends.
     - serious
     - Such a slot sends one record with the empty flag.
     - Bench run malformed.
   * - R-6
     - An AHB write in the first cycles after rst_fab_n rises is lost and
       answered OKAY.
     - serious
     - The slave records a selecting address phase during its reset and
       ends it with a two-cycle ERROR.
     - Bench run reset_fab.
   * - DR-15
     - Port registers at a shallower tap than the spine registers. With
       about 27% of the top's clk_core registers in the spines, 240 ps
       later, the mean lies about 65 ps after the ``ch_`` and ``res_`` port
       registers, over the 47 ps bound.
     - serious
     - Every top clk_core register, port and spine registers alike, hangs
       on a late tap at one common depth, and only the partitions' clock
       pins take the early tap (flow/gre_top/clock_trunk.tcl).
     - signoff's port skew on the top; the port-register spread in the
       clock record of run trunk1 (runs/gre_top_trunk1.rst).
   * - DR-16
     - A 240 ps step between register depths. The group bus runs from the
       ``ch_`` port register through the hub and the cross channel to the
       spine in three short hops, which miss hold by about 70 ps at FF on
       all 132 bits, and each scan hop into a spine by about 210 ps in
       shift mode.
     - serious
     - The common depth of DR-15 removes the step.
     - Hold at SS and FF in both modes in signoff, and flat hold.
   * - DR-17
     - The delay that matches the partition's insertion at SS leaves the
       spine registers about 34 ps early at FF, because the partition's
       insertion is part wire and shrinks less than a buffer chain, and
       the ``grp_`` inputs then miss hold by about 32 ps.
     - serious
     - Each late tap's chain length minimizes the larger of its SS and FF
       misses against the latest arrival (flow/gre_top/clock_balance.tcl),
       and hold repair covers what is left at FF.
     - The spine-to-partition skew at SS and FF in the clock record of run
       trunk1, and flat hold at FF.
   * - DR-18
     - The ``ahb_`` and irq port registers put on the clk_core trunk would make
       every ``ahb_`` input an unsynchronized crossing and leave its 900 ps
       budget unchecked.
     - serious
     - clk_fab keeps a short tree of its own from its pin for regs and the
       fab side of the crossings.
     - signoff crossings and port budgets on the top.
   * - C-1
     - Long top nets on the lowest layers. In run main54 the worst setup
       path and the two worst slew drivers were 190 um repeater nets routed
       on M2, and global route's estimate read 16 slew misses against 234
       after extraction.
     - serious
     - Long nets (100 um and more) and the clock trunk are held to M4 to M7
       in global routing (flow/gre_top/long_nets.tcl), and repeaters stand
       at most 140 um apart (flow/gre_top/cts_repair.tcl). The per-layer
       RC of the estimates was checked against extraction on the ten worst
       nets: it errs on the safe side, and the gap came from extraction
       putting a long run's coupling capacitance at its far end.
     - The layer correlation table (scripts/layer_correlation.tcl) and the
       routed top's slew count in runs/gre_top_trunk1.rst: 131 pins over
       the limit after extraction, against 0 at global route, so the
       estimate did not predict them. Run clean1 (runs/gre_top_clean1.rst)
       adds at most 32 sinks a net, 30% slew and 20% capacitance margins
       and split_long_nets.tcl for sinks beyond 140 um: no net was left
       with such a sink after the tree, and global route read 0 misses.
       Its detailed routing did not end. Run main4 (runs/gre_top_main4.rst)
       read 0 misses at global route and 12 after extraction, all of them
       repeater nets of about 190 um between two spines over two
       partitions, where no repeater can stand; the slew stage gives them
       BUFx24 drivers and three times the spacing. The signed-off top
       (run main4's hold variant, runs/signoff.rst) has none: electrical
       13 of 13, clock slew 49.2 ps at TT. Closed; the global-route
       estimate still did not predict the 12 extracted misses.
   * - C-2
     - The top's clock was the tree builder's, with registers at about
       633 ps (SS), partition pins at about 430 ps, chains of up to 22
       delay buffers on port-register groups, and the spine-to-partition
       paths' clocks parting near the root, so 5% OCV charged them for
       most of the tree.
     - serious
     - The designed distribution of DR-15 to DR-18 (Plan, section "Top
       clock distribution").
     - The clock records and port skew of run trunk1; signoff's port skew
       on run main4's signed-off hold variant, 25.2, 27.7 and 28.4 ps at
       SS, TT and FF against 47.05 (after C-9's balance stage).
   * - C-3
     - The top's ECO stage rerouted 2,942 nets, neighbours included, and
       the router re-routed the whole top: 8,057 violations after its
       first pass (57 min).
     - serious
     - The ECO routes only the nets of changed cells with every other wire
       held (flow/eco/route_changed.tcl), and a check that the held wires
       are unchanged (scripts/check_eco_wires.py) runs in the stage.
     - The ECO stage's run time and violation count in
       runs/gre_top_trunk1.rst: the held routing left 61 violations after
       28 minutes on run main54, so the full router stays the stage's
       default. The stage now repairs only what misses on the top
       (ECO_REPAIR_ON_MISS), so a clean routed top passes it without a
       reroute, and bounds its routing to 20 passes. On run main4 it
       changed 85 cells, released 3,715 nets and the full router took 71
       minutes to 0 violations, so the minutes asked for are not met by the
       ECO stage. The slew stage after it routes with every other wire held:
       29 nets, 0 violations after two passes, 886 s, and 36,977 held nets
       unaltered (runs/gre_top_main4.rst). A trial of the ECO stage with
       held routing on run main4 (185 nets) left 100, 208 and 501
       violations after its three passes (102 minutes on 3 threads), in
       the collector's dense part of the cross channel. A second trial
       that also released the nets of every cell within a micrometre of a
       changed cell (3,718 nets routed, 33,174 held) left 1,327 after its
       first pass, against the full router's 89 at the same iteration,
       2,441 of them on u_collector's nets in the same patch
       (runs/gre_top_main4.rst, variant ecoheld2). Open for the ECO stage
       itself.
   * - C-4
     - res_ready reached the result registers through an input buffer and
       six levels of load logic, -40.1 ps at the 500 ps budget.
     - serious
     - A skid stage at the ``res_`` port, so res_ready only loads the output
       register (RTL change after freeze).
     - The res_ready path's slack in run trunk1 (+93.5 ps after the tree).
   * - C-5
     - ahb_hreadyout was low during the fab reset, where an AHB-Lite slave
       must drive HREADYOUT high.
     - serious
     - HREADYOUT is high in the reset, and an address phase taken in it
       ends at once with the two-cycle ERROR and has no effect, so R-6's
       outcome stands (Interface, section "Resets").
     - Bench run reset_fab, with ahb_hready from another slave.
   * - C-6
     - The partition's mutants row was keyed so that signoff did not read
       it, so a run in which mutant 102's proof stays undecided gave
       SIGNOFF FAIL, not OPEN.
     - minor
     - The row is keyed qr_engine:mutants:control and its reason starts
       with 'tool:': the proof runs under signoff's CPU limit, with the
       same trace in every run and only its time varying.
     - Four partition mutants runs in runs/signoff.rst, all 14 of 20, and
       two more in signoff 1.6d (a ``--only mutants`` run and run clean1's
       full sign-off), both passing with mutant 102 proved. With the
       partition's sign-off on cores of its own (make signoff since commit
       2ba0b00), run clean12's sign-off and its ``--release`` trial both
       passed, the proof ending in 8 to 11 s of its 17 (runs/clean12.rst);
       a ``--release`` trial beside the top's sign-off on shared cores had
       failed on it (runs/signoff.rst). The row stays, since the proof's
       CPU limit is unchanged.
   * - C-7
     - 3,647 hold cells after the partition's tree (5% of its cells) and
       up to 22-deep delay chains at the top are area and power without a
       stated reason.
     - minor
     - The partition's hold cells are accounted by class, with their
       causes (runs/qr_engine_main54.rst, section "Hold cells"). The top's
       delay chains are gone with C-2; its 5,262 hold buffers of run main4
       are accounted by endpoint, 4,481 of them on scan shift hops under the
       25 ps margin (runs/gre_top_clean1.rst, section "Run main4").
       Recovering either level's cells is later work.
     - scripts/hold_account.tcl on run main54's ECO database.
   * - C-8
     - The 672 result-skid registers, placed edge to edge before global
       placement, and the collector logic that the placer packed around
       them filled a 40 x 20 um patch of the cross channel at up to 99% of
       its free area. Every marker of the top's detailed routing lay there
       after its fifth pass, and the router had not finished after 18
       passes (run clean1).
     - serious
     - Cells of 5 um bins over 60% are padded by half their width on each
       side and legalized, twice, before the placement stage's
       legalization (flow/gre_top/pre_detail_place.tcl). Padding the patch
       at global route instead (flow/gre_top/spread_grt.tcl) routed worse,
       and gaps between the skid registers were filled by the placer.
     - Run main4's placement (densest bin 66%, runs/gre_top_clean1.rst,
       section "The dense patch") and its detailed routing: 0 violations
       after 9 passes in 74 minutes, against run clean1's 216 after 21
       passes and 5 h 25 min (runs/gre_top_main4.rst). Closed.
   * - C-9
     - The late taps' chains are set at the tree from placement estimates.
       Routed and extracted (run main4), spine C's registers came 41 ps
       before the mean of all top registers at SS and spine B's 29 ps
       after it, so that spine C's scan-chain ends, which are port
       registers through their scan_out ports, stood 47.4 ps from the mean
       against the 47.05 ps bound.
     - serious
     - A balance stage after the slew stage measures each late group
       again on extracted parasitics at SS and FF and moves it by whole
       chain buffers where that brings it nearer both the top's mean and
       its spine's partitions (flow/eco/clock_rebalance.tcl, make
       gre_top-balance), routed with every other wire held.
     - Run main4's balance stage (runs/gre_top_main4.rst, section "Balance
       stage"): one buffer more for spine C, one fewer for spine B, port
       registers -26.5 to +26.0 ps from the mean at SS (late-derated), and
       signoff's port skew on the hold variant (runs/signoff.rst).
   * - DR-19
     - The top's hold-cell target was not derived. With any positive repair
       margin, each hop whose slack before repair is below it still takes
       a cell, and the top's registers were already at one depth.
     - serious
     - The bar is 2,000 hold cells at each level, and the count that the
       trial database's histogram predicts at the chosen margins is
       written down before the full run and compared with the result.
     - Partition: 491 predicted from the trial's tree before repair at 5
       ps, about 575 with the trial's own calibration; run r11 has 798, the input ports' cells giving 10.2 ps each where 14.5 were counted
       (runs/qr_engine_r11.rst, "Predicted hold cells" and "Hold
       account"). Top (run r11c, runs/gre_top_r11.rst): 602 at the tree
       stage at the 5 ps margin, where the top's flops were not counted
       ahead of the tree; 968 on the final database against release
       1.0's 5,956, the ECO and hold stages adding 318.
   * - DR-20
     - Moving the ungated registers to the gated depth shifts their port
       and internal paths against fixed budgets.
     - serious
     - Re-time release 1.0's partition and flat databases with each
       candidate group moved, and move only what the table allows.
     - scripts/whatif_clock.sh (runs/qr_engine_r11.rst, "What-if"): no
       group goes negative, but the groups lag the gated mean by only 4 to
       6 ps at FF, since the 30 ps of the account was the derate's early
       and late split. The tree stage's own measurement keeps the tree
       builder's chain (one buffer is 14.5 ps). Flat timing of release 1.1
       (partition run r11, top run r11c): see runs/gre_top_r11.rst, "Flat
       timing".
   * - DR-21
     - The SRAM clock offset is bounded by read hold, and a tap above the
       lane's gate would leave the SRAMs ungated.
     - serious
     - The offset from write hold at FF and read hold at SS and FF, with
       the view's figures and the tree's corner ratio; the tap below the
       lane's gate.
     - The derivation (runs/qr_engine_r11.rst, "SRAM clock offset"): -113
       to -45 ps at FF meets both, aimed at -58; the taps reach -16.6 to
       -34.7 ps from below the gate. Run r11's sign-off: slack at SS and FF in both modes and
       equivalence pass with the taps in.
   * - DR-22
     - The margins were to be measured on release 1.0's database, whose
       tree, SRAM leaves and chains are the ones being replaced.
     - serious
     - Measure on a trial database of this release, per corner, over every
       endpoint within 20 ps, and choose the margin so that the routed ECO
       inserts about 50 cells at most.
     - The margin table on run trial (runs/qr_engine_r11.rst, "Margins"):
       5 ps at the tree and global route, 2 ps at the ECO; run r11's ECO
       inserted 29 hold cells. Top: measured on run r11c's routed
       database (runs/gre_top_r11.rst, "Margins on the routed top"): 4.6
       ps covers the scan hops, but the functional paths read 27.6 ps
       (median) worse at extraction, since the extracted trunk spreads the
       clock groups over 44 ps where the estimate has 8. The routed ECO
       inserted 228 hold cells and the hold stage 90, against the aim of
       about 50; the group spread can be set only on a routed trunk, which
       the balance stage does in whole chain buffers.
   * - DR-23
     - Hops between clock branches fail hold on the branches' whole
       non-common clock path.
     - minor
     - A lockup latch at every branch change; chain balance and the scan
       shift simulation in the release's pass criteria.
     - Partition: check_floorplan's lockup check and the shift simulation
       (run r11: chains of 3,182 and 3,156 flops pass, perturbed copies fail); top: check_top_scan.py and the shift simulation on a
       placed top (commit be14c5f), and on run r11c's routed top: 16
       clk_core chains of 3,452 to 3,478 flops (0.8%), every branch
       change latched, the shift through all 17 chains passing and every
       perturbed copy failing.

