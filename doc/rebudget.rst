Partition port budgets
======================

One set of constraints serves all eight qr_engine instances, so its port
budgets are set from the worst placed context and then rebudgeted once from
flat timing with extracted parasitics. This page records both sets and the
reason for each.

The worst context is u_qr_4 or u_qr_5, at the far end of the long leg. There
the top registers the group bus in the spine, 35 to 70 um from the
partition's pins, and takes the result, credit and counter events into
registers at the same spine. Every partition port is registered right behind
its pin, so the path inside the partition is a port buffer, at most a few
micrometres of wire and the register's setup (or its clock-to-output and the
output buffer), about 150 ps at the slow corner. The top's side of the same
cycle is a spine register's clock-to-output, up to 70 um of wire with one
repeater, and the skew between the spine's leaf and the partition's mean
clock arrival, about 200 ps. Of the 913 ps left after setup uncertainty,
the 560 ps that neither side needs are shared evenly, which puts every
functional budget at half the period.

Budgets count from the mean clock arrival at the partition's registers. The
minimum delays are zero, so hold is met inside the partition with no credit
for the top's wire. Every port is driven by a BUFx2_ASAP7_75t_R and loaded
with 5 fF, as at the top. In shift mode every port has 4.0 ns each way, as
the top's ports do.

First budgets
-------------

These are the budgets of the first placed runs, before any flat timing.

===============================================  ===  ========  ========  ============================================================================
Ports                                            Dir  Max (ps)  Min (ps)  Reason
===============================================  ===  ========  ========  ============================================================================
grp_valid, grp_first, grp_last, grp_data[127:0]  in   470       0         group bus from the spine register, 35 to 70 um away
rate_ready                                       in   470       0         from the collector's skid buffer in the same spine
rst_core_n                                       in   470       0         from the last stage of the top's reset pipeline in the spine
cfg_id[2:0]                                      in   470       0         tied by the top and timed like the other inputs, so it needs no exception
scan_en                                          in   0         0         changes only at the shift rate and is held low by sign-off's functional mode
scan_in[1:0]                                     in   470       0         from the top's scan port or the previous partition's chain
grp_credit, rate_valid, rate_data[51:0]          out  470       0         to the spine registers of the dispatcher and the collector
stat_sat[3:0], stat_floor                        out  470       0         to a spine register ahead of the counters
scan_out[1:0]                                    out  470       0         to the next chain at the top
===============================================  ===  ========  ========  ============================================================================

In the first placed run (run1) scan_en had 470 ps like the other inputs.
Its buffer tree to 6,348 scan flops and five clock gates then took the rest
of the cycle, and its 297 endpoints were the only ones worse than -7 ps
(worst -28 ps). Because scan_en never changes within a functional cycle, it
now takes none of the cycle. The functional constraints still time it, so
the flow repairs hold on the shift paths.

The stat_sat and stat_floor outputs assume that the top registers them in the spine like the
other outputs. The counters themselves sit beside the collector, too far from
u_qr_5 for a single cycle.

Flat timing
-----------

The flat timing of both levels, with each level's final netlist and
parasitics, has not been run yet. Its slack per port and instance, and the
budgets that follow from it, will be recorded here.
