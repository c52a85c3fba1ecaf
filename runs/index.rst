Runs
====

Every implementation run that decided something, newest last. Timing is at
the slow corner (SS, 0.63 V, 100 C) at 0.941 ns with 5% derates and 28 ps of
setup uncertainty. Placement figures use estimated parasitics and ideal
clocks. Clock-tree figures and later use propagated clocks and read both
corners; routed figures come from the flow's final report or from signoff,
as the records say. Overflow is global routing's, DRC detailed routing's.

=========  ========  ==============  ========  ========  =========  ========  =======  ==========================================
Level      Run       Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area
=========  ========  ==============  ========  ========  =========  ========  =======  ==========================================
qr_engine  run1      detailed place  -28.4     -2,832    -13.8      not run   not run  46.6% of 21,200 um2 core
qr_engine  run2      detailed place  +26.7     0         -13.6      not run   not run  45.4% of 21,200 um2 core
gre_top    early2    detailed place  -38.2     -93.8     +12.4      not run   not run  L of 233,534 um2, early partition abstract
qr_engine  ci1       detailed place  +40.8     0         not read   not run   not run  9,444 um2, 45% of the core
qr_engine  ctstest   clock tree      +6.8      0         +13.0      not run   not run  run2's placement, SRAMs off the macro tree
qr_engine  main      placement       +40.8     0         not read   not run   not run  same netlist as ci1
qr_engine  main      clock tree      +10.6     0         +14.5      not run   not run  3,378 hold buffers
qr_engine  main      global route    +5.8      0         repaired   0         not run  22% of M2-M5 used
qr_engine  main      GDS, signoff    +22.2     0         +8.6       0         0        46.8% of the 21,175 um2 core
qr_engine  eco       ECO repair      +22.2     0         +25.0      not run   not run  9,272 cells changed, routing stopped
gre_top    main_v1   clock tree      not read  not read  not read   not run   not run  early views; tree of 700 ps, stopped
gre_top    ctsx      clock tree      .         .         .          not run   not run  tree settings on main_v1's placement
gre_top    main      placement       -110.6    -1,799    not read   not run   not run  early partition views, ideal clocks
gre_top    main      clock tree      -4.9      .         repaired   not run   not run  final views, 1,237 hold buffers
gre_top    main      global route    -0.8      -0.8      -16.3      0         12,006   5.65% of M2-M7 used; detailed
                                                                                            route stopped after 2 passes (2,393)
flat       grt       both levels     -3.9      -3.9      -1.0       .         .        partition extracted, top at GRT
qr_engine  main      signoff again   +22.2     0         +4.4       0         0        rebudgeted constraints, same layout: PASS
gre_top    main      detailed route  .         .         .          0         0        8 passes, 99.8 min on 10 threads, 13.5 GB
gre_top    main      GDS, signoff    -68.7     -68.7     -20.7      0         0        FAIL: slack, slew, port skew, IR 15.0%,
                                                                                            abstract, structure (runs/signoff.rst)
flat       routed    both levels     -68.7     -68.7     -10.5      .         .        both extracted, top before its ECO
gre_top    eco       ECO repair      no setup  .         +5.0       .         .        81 slew and 4 hold buffers; routing stops
                                     miss                                               with DRT-1231
gre_top    eco       ECO routed      -60.4     -1,351.6  not read   .         381      retry after DRT-1231 passed; 64 iterations
                                                                                            left 381 markers (flow report)
gre_top    eco       ECO rerouted    -62.3     -1,264.5  not read   .         0        reroute.tcl around the markers; 39 slew
                                                                                            misses (flow report), not signed off
gre_top    mesh      GDS, signoff    -64.1     -64.1     -18.5      .         0 (drt)  new M8/M9 mesh; IR 1.97% VDD, 2.18% VSS;
                                                                                            FAIL, DRC M9.W.5 x104 (runs/signoff.rst)
qr_engine  main54    placement       +79.1     0         not read   .         .        outline 89.424 x 207.36 um
qr_engine  main54    global route    +0.2      0         repaired   .         .        3,647 + 164 hold buffers
qr_engine  main54    GDS, signoff    +15.7     0         +3.9       .         0        FAIL: electrical, 34 FF slew pins on one
                                                                                            net (runs/signoff.rst); 54.14%
qr_engine  main54    ECO, signoff    +16.1     0         +14.4      .         0        **PASS**, 54.22% of the 18,316 um2 core
gre_top    trial     clock tree      .         .         .          .         .        early views of main54; port_clock.tcl
                                                                                            trials, stopped at the tree
gre_top    main54    placement       -110.2    -369.0    not read   .         .        L of 205,227 um2 (601.3 x 445.0 um box)
gre_top    main54    clock tree      -31.1     .         +3.6       .         .        port registers -29.1 to +33.6 ps from the
                                                                                            mean (SS, estimated); 38 hold buffers
gre_top    main54    global route    -40.1     -56.9     0 misses   0         .        6.09% of the resources; 16 slew misses
gre_top    main54    detailed route  .         .         .          0         0        12 passes, 62 min on 12 threads
gre_top    main54    GDS, signoff    -56.4     -220.8    +7.8       .         0        FAIL only on five obsolete pending rows;
                                                                                            open: setup, 234 slew pins; port skew
                                                                                            40.4 ps, IR 1.35% (runs/signoff.rst)
flat       main54    both levels     -56.4     -235.5    +0.9       .         .        both levels extracted, top before its ECO
gre_top    main54    ECO routed      not read  .         .          .         8,057    the first pass of a full re-route, 57 min
                                                                                            on 4 threads; stopped
gre_top    clkdev    clock tree      .         .         .          .         .        clock_trunk.tcl and clock_balance.tcl
                                                                                            written on main54's placement
gre_top    trunk1    placement       +94.1     0         not read   .         .        res_tx skid stage, ideal clocks
gre_top    trunk1    clock tree      -0.6      .         -16.0      .         .        designed distribution, 62 delay buffers;
                                                                                            582 repeaters for 140 um
gre_top    trunk1    global route    +0.95     0         0 misses   0         .        1,189 long nets on M4-M7; 0 slew misses;
                                                                                            port registers -6.4 to +8.7 ps (SS)
gre_top    trunk1    detailed route  .         .         .          0         0        57 min on 9 threads, 17.8 GB
gre_top    named     finish          +7.6      0         25 misses  .         0        trunk1 with its trunk nets renamed;
                                                                                            131 slew pins (flow report)
gre_top    eco       ECO routed      +20.5     0         1 miss     .         577      trunk1's ECO: 68 cells repaired; 64 passes
                                                                                            left 577 violations (flow report)
gre_top    named     GDS, signoff    -1.8      -1.8      -4.2       .         0        FAIL: levels (partition report older
                                                                                            than the RTL); open: slack, 131 slew
                                                                                            pins; port skew 34.1 ps, IR 1.27%
flat       trunk1    both levels     -5.0      -5.0      -4.2       .         .        both extracted, top run trunk1 named
qr_engine  main54    signoff again   +16.1     0         +14.4      .         0        **PASS** on the changed RTL and bench, with
                                                                                            the die-area goal; top levels then PASS
qr_engine  clean1    GDS, signoff    +16.1     0         +14.4      .         0        **PASS** in make signoff from a clean
                                                                                            checkout (runs/gre_top_clean1.rst)
gre_top    clean1    clock tree      -2.5      .         +0.7       .         .        trunk1's tree; 1,294 repair buffers, 5,184
                                                                                            hold buffers, no net over 140 um left
gre_top    clean1    global route    stopped   .         .          .         .        GRT-0229 with the long_hop rule on 299
                                                                                            nets; make signoff failed there
gre_top    clean1    global route    -8.3      -12.8     +21.4      0         .        rule off; 0 slew misses at full limits;
                                                                                            6.60% of the resources
gre_top    clean1    detailed route  .         .         .          .         1,903    236 after 17 passes, then 1,903; all in one
                                                                                            dense patch; about 3 h 40 min, not ended
gre_top    main2     placement       .         .         .          .         .        gaps beside the skid registers: densest
                                                                                            bins still 97-100%; not kept
gre_top    main3     global route    -6.7      .         +23.9      .         11,439   clean1's GRT database spread and repaired;
                                                                                            32 slew misses; DRT worse, stopped
gre_top    main4     placement       +79.2     0         not read   .         .        pre_detail_place.tcl: densest bin 66%
gre_top    main4     clock tree      -4.0      .         +24.8      .         .        1,295 repair and 5,262 hold buffers
gre_top    main4     global route    -6.6      -31.9     +23.8      0         .        0 slew and capacitance misses; 6.54% of
                                                                                            the resources
gre_top    main4     detailed route  .         .         .          0         0        9 passes, 74 min on 12 threads, 18.3 GB
gre_top    main4     ECO, signoff    +37.8     0         +5.5       .         0        FAIL: 10 slew pins (669 ps), 8 clock sinks
                                                                                            over 60 ps at TT; port skew 46.9 ps
gre_top    main4     slew, signoff   +37.8     0         -2.5       .         0        electrical and clock slew pass; hold at
                                                                                            FF and port skew 47.37 ps miss
gre_top    main4     hold stage      +37.8     0         >= 0       .         .        5 hold buffers, held routing; --only
                                                                                            slack, clocks: port skew 47.37 ps misses
flat       main4     both levels     +21.6     0         -2.5       .         .        SS setup, FF hold (SS +26.6); top slew
                                                                                            variant, one endpoint misses
gre_top    main4     balance stage   +37.8     0         +7.8       .         0        spine C +1 and spine B -1 chain buffer;
                                                                                            3 clock nets routed held, 123 s
gre_top    ecoheld   ECO routed      .         .         .          .         501      main4's ECO routed held: 100, 208, 501
                                                                                            after three passes, 102 min; not kept
gre_top    main4     hold, signoff   +37.8     0         +5.7       .         0        **PASS**, 29 passed; port skew 28.4 ps,
                                                                                            IR 1.01% (runs/signoff.rst)
flat       main4     both levels     +21.6     0         +8.4       .         .        flat run main4bal, top hold variant: SS
                                                                                            setup, FF hold (SS +34.1); passes
qr_engine  clean12   GDS, signoff    +16.1     0         +14.4      .         0        **PASS** in make signoff from a clean
                                                                                            checkout, 5,736 s to its views; its
                                                                                            --release trial PASS (runs/clean12.rst)
gre_top    clean12   hold stage      +37.8     0         +9.6       0         0        make signoff's top stages, every count
                                                                                            as in run main4 (runs/clean12.rst)
gre_top    clean12   hold, signoff   +37.8     0         +5.7       .         0        **PASS**, 29 passed, in make signoff from
                                                                                            a clean checkout; 0 of 17 steps failed
flat       clean12   both levels     +21.6     0         +8.4       .         .        make signoff's flat run: passes, tables
                                                                                            equal to run main4bal's
all        clean13   make signoff    +21.6     0         +8.4       .         0        commit 03d930a: both levels PASS, flat
                                                                                            passes; top scan shift bench build raced
                                                                                            (runs/clean13.rst)
all        race13    scan shift      .         .         .          .         .        fixed script (a428248) on clean12's build:
                                                                                            3 of 3 top runs pass, the perturbed copy
                                                                                            fails; SIGNOFF_FROM=scan_shift 0 failed
qr_engine  trial     detailed route  +24.6     0         +9.0       .         0        release 1.1 flow at 15 ps: 2,009 + 89 hold
                                                                                            buffers; signoff --only timing,logic
qr_engine  r11       clock tree      .         .         .          .         .        5 ps margin: 752 hold buffers (219
                                                                                            endpoints); SRAM taps -16.6 to -34.7 ps
qr_engine  r11       ECO, signoff    +21.0     0         +2.2       .         0        **PASS** with --record (28 passed); 798
                                                                                            hold cells (4,008 before)
gre_top    r11       placement       .         .         .          .         .        partition r11's views; chains by branch,
                                                                                            21 lockup latches; check_top_scan passes
gre_top    r11       clock tree      -36.0     .         -9.1       .         .        trial margin 5 ps: 500 hold buffers (log:
                                                                                            10); chain 11 ends 617 um from its port
gre_top    r11b      clock tree      -5.3      .         +5.0       .         .        chains end at their ports, 33 latches,
                                                                                            hold repair rerun: 743 hold buffers
gre_top    r11c      clock tree      -2.7      .         +5.0       .         .        latches beside the flop they feed: 602
                                                                                            hold buffers (release 1.0's tree 5,835)
gre_top    r11c      detailed route  .         .         -38.9 FF   0         0        48 hold buffers at global route; clock
                                                                                       groups 44 ps apart at extraction (8 est.)
gre_top    r11c      ECO, slew,      met       0         -22.0 FF   .         0        228 ECO hold buffers (138 endpoints);
                     balance                                                           spine C +1 buffer; balance-first trial
                                                                                       left 5,069 nets bare at 0 violations
gre_top    r11c      hold stage      -0.3      -0.3      >= 0       .         0        90 hold buffers, full router; 968 in all
                                                                                       (release 1.0: 5,956); one M2 short routed
                                                                                       again by droute_markers.tcl
gre_top    r11c      hold, signoff   -0.3      -0.3      >= 0       .         .        FAIL: 1 slew pin (349 ps), setup -0.27
                                                                                       ps on one endpoint (runs/gre_top_r11.rst)
flat       r11c      both levels     -25.4     -675.4    +2.9       .         .        r11 and r11c extracted: 33 res_ready
                                                                                       endpoints miss at SS; FF hold +2.9
gre_top    touch     trial repair    -0.7      .         .          .         .        r11c's hold variant + 8 cells: slew pin
                                                                                       gone, --only slack,electrical,clocks
qr_engine  clean15   GDS, signoff    +16.1     0         +14.4      .         0        **PASS** (28; 29 with --release), release
                                                                                            1.0's layout and figures (runs/clean15.rst)
gre_top    clean15   global route    +0.5      .         +23.8      0         .        the dispatcher repair; 6.52% of the
                                                                                            resources
gre_top    clean15   detailed route  .         .         .          0         0        8 passes, 40 min on 10 threads
gre_top    clean15   ECO routed      -9.5      .         -13.7      .         728      152 cells changed; DRT-1231 twice, the
                                     before                                                 third start stuck at 728 (cross channel)
gre_top    clean15   hold stage      .         .         .          .         728      FAIL: RSZ-0074; not signed off
gre_top    ecofix    marker reroute  .         .         .          .         1        droute_markers.tcl on clean15's ECO
                                                                                            database: 447 nets, 728 to 1 in round 1;
                                                                                            round 2 left the same M3 spacing to VSS
gre_top    clean15m  ECO markers     .         .         .          .         1, 5     the marker step on clean15's build: round
                                                                                            1 left 1 (real), round 2 with 129
                                                                                            neighbours left 4 and 1 stale
gre_top    clean15m  ECO markers     .         .         .          .         0        round 2 again with 30 passes (ecoa): 0
                                                                                            in 10 passes; the database used
gre_top    clean15m  hold stage      +40.5     .         +5.0       .         21, 17,  repair passed (125 resized, 36 hold
                     repair                                                   100      buffers); held routing of 281 nets
                                                                                       diverged: FAIL, not signed off
gre_top    clean15m  hold stage      +6.2      .         +5.0       .         0        setup repair to 0 ps: 2 resized, 36 hold
                                                                                            buffers, 70 nets routed held
gre_top    clean15m  hold, signoff   met       .         met        .         4        FAIL: routing, 4 M3 end-of-line markers
                                                                                            in u_sorter; 28 passed; DRC not finished
flat       clean15m  both levels     -1.4      -1.4      +2.0 FF    .         .        SS setup misses on 1 endpoint
                                                                                            (u_collector/skid_data[0][81]); not released
gre_top    clean15h  hold stage      +10.3     .         +5.0       .         10       setup to 10 ps, check inside the routing
                                                                                            session: 1 marker; sign-off found 10 at
                                                                                            four sites (FAIL routing, drc)
flat       clean15h  both levels     -1.4      -1.4      .          .         .        on the 10 ps trial: the same miss
gre_top    clean15h  hold stage      +20.4     .         +5.0       .         0        setup to 20 ps, check in its own session;
                                                                                            trial h20d: 25, 10, 1, 0 markers after
                                                                                            passes 2 to 5; release 1.0.2's layout
gre_top    clean15h  hold, signoff   +14.6     .         +4.8       .         0        **PASS** (29 passed), release 1.0.2
flat       clean15h  both levels     +14.6     0         +1.7 FF    .         .        PASS (SS hold +22.7 ps)
=========  ========  ==============  ========  ========  =========  ========  =======  ==========================================

Runs main54 rebuild both levels from a clean build folder on the partition
outline for 54% (flow of commits dd34d4c to dd962d5). Their figures are the
flow's reports, signoff's (runs/signoff.rst) and the records below.

Run ci1 is the CI script's placement of the partition on a clean clone of
commit 817e2e6, whose RTL is that of commit 23ae995 (68,017 cells at
synthesis). run2 was synthesized from an earlier edit of qr_norm. The
figures of ci1 are the flow's own detailed-placement report, worst over the
slow and fast corners.

Hold before the clock tree is set by the SRAMs' 50 ps hold time and is
repaired after the tree.

Run main of the partition was built from the flow of commit 1a8212d; the
top's run main from that of commit 324be8a with the RTL of d7d6256. The
partition's signoff figures are signoff's own (runs/signoff.rst); the clock
tree and global route rows are the flow's repair logs and our stage timing
script (scripts/stage_timing.tcl). main_v1 was stopped at global routing
when the four-state reset simulation found the reset_access bug, and rerun
as main.

Records:

* `Run clean15h: the hold stage again on run clean15m's build <clean15h.rst>`_
* `Run clean15m: the ECO marker step on run clean15's build <clean15m.rst>`_
* `Run clean15: the dispatcher repair laid out by release 1.0.1's flow <clean15.rst>`_
* `gre_top: run r11, release 1.1's top (placement and a first tree) <gre_top_r11.rst>`_
* `qr_engine: release 1.1's hold-cell recovery (runs trial and r11) <qr_engine_r11.rst>`_
* `Run clean13: the top's scan shift bench build races <clean13.rst>`_
* `Runs clean11 and clean12: make signoff from a clean checkout <clean12.rst>`_
* `Run clean1: the first make signoff from a clean checkout <gre_top_clean1.rst>`_
* `gre_top: run trunk1, the designed clock distribution <gre_top_trunk1.rst>`_
* `qr_engine: run main54, the partition at 54% utilization <qr_engine_main54.rst>`_
* `gre_top: run main54 <gre_top_main54.rst>`_
* `qr_engine: first synthesis and placement <qr_engine_placement.rst>`_
* `gre_top: first floorplan and placement <gre_top_placement.rst>`_
* `qr_engine: run main to GDS <qr_engine_main.rst>`_
* `gre_top: clock tree and run main <gre_top_main.rst>`_
* `Sign-off runs <signoff.rst>`_

The layout picture of the routed top is runs/gre_top_main_route.png (made by
``make gre_top-picture GRE_TOP_PICTURE_STAGE=5_route``).
