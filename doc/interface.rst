Interface
=========

This is what the group rate evaluator shows at its ports and registers. A
testbench can be written from this page and the arithmetic page alone.

Ports of gre_top
----------------

=================  ====  ========  ============================================
Port               Dir   Clock     Use
=================  ====  ========  ============================================
clk_core           in              core clock, 1.0625 GHz (0.941 ns)
clk_fab            in              fabric clock, 500 MHz, asynchronous
rst_core_n         in    async     core reset, active low
rst_fab_n          in    async     fabric reset, active low
ch_valid           in    clk_core  channel beat valid
ch_ready           out   clk_core  channel beat accepted when both are high
ch_first           in    clk_core  beat is a header
ch_last            in    clk_core  beat is the last of its group
ch_data[127:0]     in    clk_core  header or four elements
res_valid          out   clk_core  result record valid
res_ready          in    clk_core  record accepted when both are high
res_last           out   clk_core  record is the last of its slot's list
res_data[63:0]     out   clk_core  result record
ahb_hsel           in    clk_fab   AHB-Lite slave select
ahb_haddr[11:0]    in    clk_fab   byte address
ahb_htrans[1:0]    in    clk_fab   IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in    clk_fab   write
ahb_hsize[2:0]     in    clk_fab   only 3'b010 (word) is accepted
ahb_hwdata[31:0]   in    clk_fab   write data
ahb_hready         in    clk_fab   bus ready (address phase qualifier)
ahb_hrdata[31:0]   out   clk_fab   read data
ahb_hreadyout      out   clk_fab   slave ready
ahb_hresp          out   clk_fab   0 OKAY, 1 ERROR
irq                out   clk_fab   level interrupt, high while any enabled
                                   status bit is set; follows a change of
                                   IRQ_STATUS or IRQ_EN after one clk_core
                                   cycle and three clk_fab edges, within
                                   4.5 clk_fab cycles
scan_en            in              scan shift enable
scan_in[16:0]      in              scan chain inputs
scan_out[16:0]     out             scan chain outputs
=================  ====  ========  ============================================

The channel and result ports use valid/ready: a beat moves in a cycle where
valid and ready are both high. Valid, once high, is held with its data until
the beat moves. The scan ports are inactive in functional mode (scan_en low).
Once the chains are stitched, each scan_out follows the state of its chain's
last flop, so it is not constant in functional mode.

Chains 0 to 15 run on clk_core. Chain ``2p + c`` enters ``u_qr_p`` at its
``scan_in[c]``, leaves it at its ``scan_out[c]``, and then passes through an
equal share of the top's own clk_core flops before it reaches the top's
``scan_out[2p + c]``, so all sixteen chains come out within 10% of each other.
Chain 16 holds the top's clk_fab flops alone.

Channel input
-------------

A group is one header beat (ch_first high) followed by ``4 K`` data beats,
ch_last high on the last data beat.

Header beat:

=========  ======  ===========================================================
Bits       Field   Meaning
=========  ======  ===========================================================
31:0       X       noise variance, unsigned, input LSB squared
47:32      gid     group id
55:48      slot    slot number
59:56      K       layers, 1 to 8
60         lastg   last group of its slot
127:61     zero    ignored
=========  ======  ===========================================================

Data beat ``b`` (0 to ``4K - 1``) carries column ``b / 4`` and rows
``4 (b mod 4)`` to ``4 (b mod 4) + 3``. Element ``n`` (0 to 3, row
``4 (b mod 4) + n``) is in bits ``32 n + 31 .. 32 n``, with I in the low and
Q in the high 16 bits, both signed.

The port accepts at most one beat every two cycles on average, since a
partition stores two elements a cycle. ch_ready may be high in consecutive
cycles while the receive buffer has room.

Malformed groups
~~~~~~~~~~~~~~~~

The receiver checks each header and counts the data beats.

===============================  ==============================================
Case                             Outcome
===============================  ==============================================
K = 0 or K > 8                   The header and every beat up to the next
                                 header, or up to and including the beat
                                 with ch_last, are dropped. BAD_HEADER
                                 counts one. lastg still counts for the slot,
                                 which is opened by this header if needed.
ch_last before beat 4K           The group is padded with zero beats to 4K
                                 and dispatched with its pad flag set.
                                 PADDED counts one.
ch_first before beat 4K          As ch_last, and the new beat is taken as the
                                 next header after the padding.
header with ch_last high         All 4K data beats are missing: padded as
                                 above.
beat 4K without ch_last          The group ends at beat 4K as usual and
                                 nothing is counted.
more than 4K data beats          The extra beats, up to and including the
                                 beat with ch_last, are dropped. EXTRA_BEATS
                                 counts each one.
data beat outside a group        Dropped. EXTRA_BEATS counts it. Beats
                                 dropped behind a bad header are not
                                 counted.
===============================  ==============================================

A padded group's result counts as finished for its slot, and for its
partition's group counter, but is not sorted. Every partition therefore
receives exactly ``1 + 4K`` beats for each group, and no input sequence
leaves a partition waiting.

Slots and result lists
----------------------

A slot opens at the first header with its slot number while no open slot has
that number. It stays open until a header with its number and lastg set
arrives, or until it is closed as incomplete. At most two slots are open at
once. A header from a third slot number, while two slots are open, closes
the older open slot as incomplete. Every record of an incomplete slot carries
the incomplete flag. Whether a slot closes as incomplete therefore depends on
the order of the headers alone, never on timing.

A slot's list is ready once the slot is closed and every group dispatched for
it has finished. Its list is then sent on the result port, best first, one record a
beat, with res_last on the last record.

The sorter has two banks, each a sorted list of up to 16 records. A bank is
held by its slot from the slot's opening until the slot's last record is
accepted on the result port. A header that opens a slot when no bank is free
is taken into the receiver and waits there, with ch_ready low, and no later
beat is taken until a bank is free. It waits at most until the older closed
slot's groups have finished and its list has been accepted.

Headers that fail the check still open and close slots as above, since their
slot number and lastg are taken.

A slot whose list is empty (every group dropped or padded) sends one record
with the empty flag, its slot number, the incomplete flag if it applies, and
res_last.

Lists are sent in the order in which they become ready. The sorted order is
rate descending, and equal rates go to the lower group id. Equal rates and
group ids are both kept, in arrival order.

Results that leave their partitions within 8 clk_core cycles of each other
reach the sorter in the order of the collector's round robin over the eight
partitions, which the ports do not show. The order of two lists whose last
results leave within 8 cycles of each other, and of equal records (same rate
and group id) from two partitions within 8 cycles, is therefore free.
Results further apart reach the sorter in the order in which they leave.

Result record:

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
19:0       rate        MMSE-SIC rate, unsigned, 1/2048 bit
23:20      K           layers
31:24      slot        slot number
47:32      gid         group id
48         incomplete  the slot was closed by a third slot's header
49         empty       the slot had no sortable result; rate, K and gid are
                       zero
63:50      zero
=========  ==========  ========================================================

Partition ports
---------------

Every partition port is registered right behind its pin, inputs and outputs
alike, so one set of port budgets serves all eight instances.

=================  ====  ======================================================
Port               Dir   Use
=================  ====  ======================================================
clk_core           in    core clock
rst_core_n         in    synchronous reset, active low, low for at least 32
                         clk_core cycles; a header may reach the input
                         register from the fourth clk_core edge after it
                         rises
grp_valid          in    beat valid on the shared group bus
grp_first          in    header beat
grp_last           in    last beat of the group
grp_data[127:0]    in    header or four elements
grp_credit         out   one-cycle pulse: the partition can take a new group;
                         it pulses only after the previous group's result
                         has left on rate_valid
rate_valid         out   one-cycle pulse: rate_data holds a result
rate_ready         in    the collector can take a result
rate_data[51:0]    out   result, see below
cfg_id[2:0]        in    the instance number, static, returned in rate_data
stat_sat[3:0]      out   saturations counted in this cycle (0 to 15)
stat_floor         out   one-cycle pulse: the group's sigma floor applied
scan_en            in    scan shift enable
scan_in[1:0]       in    scan chain inputs
scan_out[1:0]      out   scan chain outputs
=================  ====  ======================================================

Group bus header beat: bits 60:0 as on the channel port, bit 61 the pad flag,
bits 63:62 the input shift less 2, stamped by the dispatcher; bits 127:64 are
ignored. The header
leaves the hub before the receiver can know that its group will be cut
short, so bit 61 is set only where the header beat itself carries ch_last.
For a group cut short later the dispatcher tells the collector, which treats
the result as padded whatever its padded bit says. Data beats are
as on the channel port. The beats of a group come at least two cycles apart,
and a partition gets a header only after it has pulsed grp_credit since its
last group (the top starts with one credit for each partition after reset).

rate_data:

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
19:0       rate     as in the result record
23:20      K
31:24      slot
47:32      gid
48         padded   the group was padded; the result is not sorted
51:49      id       cfg_id
=========  =======  ===========================================================

rate_valid pulses only in a cycle after one in which rate_ready was high at
the partition's input register. The collector keeps rate_ready low unless it
has room for two results, which covers the two register stages of the loop.

Throughput
----------

With four lanes each partition takes at most 900 clk_core cycles per 8-layer
group in a sustained workload. The figure is the largest, over the eight
partitions, of the mean cycles per group between two counter snapshots
(CYCLES and GROUPSp), the first taken after every partition has finished its
first group, while the channel input never runs dry. It includes the
partition's load, its computation, the credit's return and the dispatch of
the next group: 7 clk_core cycles from a grp_credit pulse to the next header
in the partition's input register.

Registers
---------

The AHB-Lite slave takes word accesses only. Every register but ID and
STATUS lives in the clk_core domain and is reached through a four-phase
handshake with held data, so each such access extends its data phase with
ahb_hreadyout low for about ten fab cycles. There is one copy of every
register, so a reset of one domain alone never leaves two copies that
disagree.

=======  ===========  =====  ======  ===========================================
Offset   Name         Clock  Access  Fields
=======  ===========  =====  ======  ===========================================
0x000    ID           fab    RO      32'h4752_4501
0x004    STATUS       fab    RO      [0] core ready (core domain out of reset,
                                     synchronized); not cleared by the fab
                                     reset
0x008    SHIFT        core   RW      [2:0] input shift, 2 to 5, reset 5. A
                                     write whose bits [2:0] hold another
                                     value is ignored.
0x00C    SNAP         core   RW      write 1 to [0]: copy every counter to its
                                     snapshot at once. Read [0]: a snapshot
                                     has been taken since reset.
0x010    IRQ_EN       core   RW      [2:0] enables for IRQ_STATUS, reset 0
0x014    IRQ_STATUS   core   RW1C    an event in the cycle of a clearing
                                     write keeps its bit set.
                                     [0] malformed group (BAD_HEADER, PADDED
                                     or EXTRA_BEATS counted), [1] saturation,
                                     [2] a slot closed incomplete
0x100    CYCLES_LO    core   RO      snapshot of the cycle counter [31:0]
0x104    CYCLES_HI    core   RO      snapshot of the cycle counter [47:32]
0x108    BAD_HEADER   core   RO      snapshot
0x10C    PADDED       core   RO      snapshot
0x110    EXTRA_BEATS  core   RO      snapshot
0x114    FLOOR        core   RO      snapshot: groups whose sigma floor applied
0x118    SATURATION   core   RO      snapshot: saturated components
0x11C    INCOMPLETE   core   RO      snapshot: slots closed incomplete
0x120    GROUPS0      core   RO      snapshot: groups finished by u_qr_0
...      ...                         GROUPS1 to GROUPS7 at 0x124 to 0x13C
=======  ===========  =====  ======  ===========================================

Every counter is 32 bits (the cycle counter 48) on clk_core, wraps, and is
cleared by the core reset. The cycle counter counts every clk_core edge from
the fourth after rst_core_n rises. The snapshot registers (0x100 to 0x13C)
reset to 0. FLOOR counts a group once its partition has the header's X, and
SATURATION counts each component when it is stored, so a group whose beats
stop coming may already be counted. A register write takes effect for groups dispatched after the
write's data phase ends; a group already in flight keeps the shift stamped in
its header.

Unmapped offsets and reserved bits read as zero and ignore writes, with
OKAY. Writes to ID and STATUS are ignored with OKAY. An access with
ahb_hsize other than word ends with a two-cycle ERROR. An access to a core
register while STATUS[0] is low ends with a two-cycle ERROR and has no
effect. Reads have no side effects.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain. All flops
have a synchronous reset or none, and every clock gate is open while its
domain is in reset, so every flop behind a gate sees the reset.

==============  ====================  ==========================================
Reset           Minimum low time      What it does
==============  ====================  ==========================================
rst_core_n      32 clk_core cycles    Clears the core domain: the receiver,
                                      dispatcher, partitions, collector,
                                      sorter, counters and core registers.
                                      ch_ready and res_valid are low after
                                      every clk_core edge from the third
                                      after the pin falls to the third after
                                      it rises; ch_ready may rise at the
                                      fourth. A group or list in flight is
                                      lost. The fab side sees STATUS[0] fall,
                                      answers core accesses with ERROR, and
                                      resets its half of the handshake. An
                                      access to a core register whose data
                                      phase is under way when the pin falls
                                      ends with OKAY or ERROR, with undefined
                                      read data, and every core register
                                      holds its reset value after the reset.
rst_fab_n       16 clk_fab cycles     Clears the fab domain (the AHB slave and
                                      its half of the handshake). The core
                                      side drops any request in progress and
                                      keeps every register value. irq is low.
==============  ====================  ==========================================

The core domain is in reset from the fourth clk_core edge after rst_core_n
falls to the seventh edge after it rises, both included, with edges counted
as for the fab reset below: the top's registers from the fourth edge after
the fall to the third after the rise, and the partitions, four register
stages further on, from the eighth edge after the fall to the seventh after
the rise.

The core minimum covers the two synchronizer stages, the reset pipeline to
the farthest partition and two edges of every gated clock, plus the three fab
cycles that the fab side needs to see the core reset (6.4 core cycles). The
fab minimum covers its synchronizer and the core side's view of it.

The fab reset reaches the slave through its synchronizer, so the fab domain
is in reset from the third clk_fab edge after rst_fab_n falls to the second
edge after it rises, both included. Edges are counted from the first rising
edge after the pin changes. While the domain is in reset, irq is low and
ahb_hreadyout is high with ahb_hresp OKAY, as the AHB-Lite protocol asks.

The slave still takes an address phase that selects it at an edge where the
domain is in reset. It may come from a master that starts an access at the
first or second edge after the pin rises, or be taken on ahb_hready from
another slave while the pin is low. Such a transfer is answered at once with
the two-cycle ERROR and has no effect, so no access that starts in the reset
is lost or answered OKAY. A master released by the same reset should
therefore take its first address phase no earlier than the third clk_fab
edge after the pin rises, or repeat an access that ends with ERROR.

===============================  ==============================================
clk_fab edge                     Slave after the edge
===============================  ==============================================
1st and 2nd after the pin falls  As in normal operation.
3rd after the pin falls to 2nd   In reset. ahb_hreadyout is high and ahb_hresp
after it rises                   is OKAY, except after an edge that takes a
                                 selecting address phase, which gives the
                                 first ERROR cycle (ahb_hreadyout low,
                                 ahb_hresp ERROR). The next edge gives the
                                 second (ahb_hreadyout high, ahb_hresp ERROR).
3rd after the pin rises          Out of reset. An address phase taken at this
                                 edge is served normally. If the 2nd edge
                                 after the rise took one, this edge gives its
                                 second ERROR cycle instead.
===============================  ==============================================

A transfer whose data phase is under way when the pin falls, or whose
address phase is taken at the first or second edge after the fall, is
answered as in normal operation if its response comes at one of those two
edges. Otherwise the third edge ends it with OKAY (ahb_hreadyout high), or
gives the second ERROR cycle if the first has already been given. A transfer
ended this way has no defined read data, and a write to a core register may
or may not take effect.

The first access after either reset ends is served normally once STATUS[0]
is high.
