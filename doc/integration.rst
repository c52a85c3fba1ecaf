Integration notes
=================

gre_top is placed in the SoC as one hard block that holds eight qr_engine
partitions and the top logic, on ASAP7, with its own clock trees and supply
mesh. The SoC carries two of them, one for each cell. This page says what
the SoC must provide to each copy and what it may assume. The behaviour at
the ports and registers is specified in Interface.

Figures come from the partition's run main54 after its ECO stage and the
top's run main4 after its ECO, slew, balance and hold stages (runs/, and
signoff's reports of those runs); the outline and the supply pins are the
same in both top runs. Both levels are signed off on these runs (SIGNOFF
PASS); release 1.0 is not yet made.

Outline
-------

The outline is an L, a rectangle less its north-east quarter, where the
channel estimator of the same cell sits. The long leg runs along the south.

==============================  ================================================
Item                            Size (run main54)
==============================  ================================================
bounding box                    601.344 x 444.960 um
notch                           300.672 x 207.36 um, from (300.672, 237.6) to
                                (601.344, 444.96)
area of the L                   205,227 um²
core                            2.16 um inside the die's edge
partition                       89.424 x 207.36 um, eight of them inside
==============================  ================================================

Coordinates are in micrometres from the block's lower-left corner in R0. The
block routes signals on M2 to M7 and carries its supply mesh on M8 and M9
over the whole L, so the SoC must not route over it on any layer up to M9.
The notch is free on every layer.

Pins
----

Every signal pin lies on the die's edge, on the kit's routing tracks, 0.4 um
deep. The channel input faces the estimator across the notch's inner
vertical edge, and the results leave at the south edge near the west end,
where the result port registers sit.

.. list-table::
   :header-rows: 1
   :widths: 38 22 28 12

   * - Ports
     - Edge
     - Span (um, run main54)
     - Layers
   * - ch_valid, ch_ready, ch_first, ch_last, ch_data[127:0]
     - notch's inner vertical edge, facing east
     - y 239.6 to 342.5 at x 300.672
     - M4, M6
   * - res_valid, res_ready, res_last, res_data[63:0], scan_in and scan_out
       0 to 3
     - south, foot of spine A
     - x 92.6 to 107.7
     - M5, M7
   * - clk_core, rst_core_n, scan_en, scan_in and scan_out 4 to 7
     - south, foot of spine B
     - x 294.1 to 306.1
     - M5
   * - scan_in and scan_out 8 to 11
     - south, foot of spine C
     - x 494.5 to 506.1
     - M5
   * - scan_in and scan_out 12 to 15
     - north, top of spine D
     - x 93.6 to 105.2 at y 444.96
     - M5
   * - rst_fab_n, clk_fab, ``ahb_*``, irq, scan_in and scan_out 16
     - west, beside the cross channel
     - y 210.5 to 234.2
     - M4, M6
   * - VDD, VSS
     - M9 straps over the L
     - see Power
     - M9

flow/gre_top/pins.tcl places the pins from the outline, so they move only
if the partition's outline changes.

Clocks
------

=========  ==================  ==============  =========================================
Clock      Functional mode     Shift mode      Uncertainty assumed (setup, hold)
=========  ==================  ==============  =========================================
clk_core   0.941 ns, 1.0625    10 ns, 100 MHz  28 ps, 8 ps
           GHz
clk_fab    2.0 ns, 500 MHz     10 ns, 100 MHz  28 ps, 8 ps
=========  ==================  ==============  =========================================

The two clocks are asynchronous to each other in both modes. Only the
register handshake and a few synchronized flags cross between them, so the
SoC may take them from unrelated sources. The uncertainty figures are all
the block allows for the SoC's jitter. Each clock pin is taken as driven by a
BUFx2_ASAP7_75t_R, like every other input.

Each clock has its own tree from its pin. The port budgets below count from
the mean clock arrival at the block's registers, so the SoC must balance its
own clock tree to each clock pin as to a sink with the insertion delay in
this table. clk_core is distributed by a trunk from its pin to one driver
per spine, and every top register hangs at one depth below it (Plan,
section "Top clock distribution").

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Run main4, hold variant, signed off
     - SS
     - TT
     - FF
   * - clk_core pin to the top's registers, mean arrival
     - 632 ps
     - 489 ps
     - 408 ps
   * - clk_core port registers from the mean, at most
     - 25.2 ps
     - 27.7 ps
     - 28.4 ps
   * - clk_fab pin to the top's registers, mean arrival
     - 76 ps
     - 56 ps
     - 44 ps

The figures are signoff's clocks check on run main4's hold variant
(runs/signoff.rst), arrivals without derates. The partitions' clock pins
hang on each spine's early tap, and their registers lie within about 47 ps
(SS) and 32 ps (FF) of the top registers' mean (``make
gre_top-clock-record``, runs/gre_top_main4.rst); the SoC sees only the
clock pins.

Resets
------

rst_core_n and rst_fab_n are asynchronous and active low. Either edge may
come at any time, and each pin passes a two-flop synchronizer in its own
domain. Every flop has a synchronous reset or none, so both clocks must run
while either reset is low. Each domain may be reset alone, or both together.

==============  ==================  ====================================  ====================================
Reset           Minimum low time    During the reset                      After the reset
==============  ==================  ====================================  ====================================
rst_core_n      32 clk_core cycles  ch_ready and res_valid are low from   Counters and core registers hold
                                    the third clk_core edge after the     their reset values (SHIFT is 5).
                                    pin falls. Groups and result lists    ch_ready may rise once the domain
                                    in flight are lost. Accesses to core  has left reset. The first access is
                                    registers end with a two-cycle ERROR  served normally once STATUS[0] is
                                    and have no effect.                   high.
rst_fab_n       16 clk_fab cycles   irq is low. ahb_hreadyout is high     Core register values are kept. The
                                    with ahb_hresp OKAY. An address       first access is served normally
                                    phase taken in the reset is answered  once STATUS[0] is high.
                                    at once, inside the reset, with the
                                    two-cycle ERROR and has no effect.
                                    The channel and result ports keep
                                    running.
==============  ==================  ====================================  ====================================

The fab domain is in reset from the third clk_fab edge after rst_fab_n falls
to the second edge after it rises. An address phase that selects the slave
at an edge in that time gives the first ERROR cycle (ahb_hreadyout low,
ahb_hresp ERROR) after that edge and the second (ahb_hreadyout high,
ahb_hresp ERROR) after the next, so it is never lost or answered OKAY;
otherwise ahb_hreadyout stays high with OKAY in the reset, as the AHB-Lite
protocol asks. Interface, section "Resets", gives the response at every edge
and the case of a transfer under way when the pin falls.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. An input
budget is the time after the clock edge that the SoC's side may take to
bring the data to the pin. An output budget is the time that the SoC's side
keeps from the pin to its capturing register, setup included. Minimum delays
are zero both ways. The SoC must not change an input before the clock edge,
and the block changes no output before it, so the SoC meets hold at its own
capturing registers with its own path.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Clock
     - Input
     - Output
     - Shift mode
   * - ch_valid, ch_first, ch_last, ch_data
     - clk_core
     - 375 ps
     -
     - 4.0 ns
   * - ch_ready
     - clk_core
     -
     - 375 ps
     - 4.0 ns
   * - res_ready
     - clk_core
     - 500 ps
     -
     - 4.0 ns
   * - res_valid, res_last, res_data
     - clk_core
     -
     - 500 ps
     - 4.0 ns
   * - ``ahb_*`` inputs
     - clk_fab
     - 900 ps
     -
     - 4.0 ns
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp, irq
     - clk_fab
     -
     - 900 ps
     - 4.0 ns
   * - scan_in and scan_out 0 to 15
     - clk_core
     - 375 ps
     - 375 ps
     - 4.0 ns
   * - scan_in and scan_out 16
     - clk_fab
     - 900 ps
     - 900 ps
     - 4.0 ns

Every input is taken as driven by a BUFx2_ASAP7_75t_R and every output as
loaded with 5 fF, which is a short wire and a few gate inputs. The SoC should
therefore register or buffer each port close to its pin. Every output comes
straight from a register through an output buffer. res_data[63:50] is tied
to zero, and scan_out toggles in functional mode as its chain's last flop
changes.

The reset pins have no clock. Inside the block each reaches the first stage
of its synchronizer within 941 ps of the pin, and it has no hold check.
scan_en is constant in each mode (low in functional mode, high in shift), so
no path from it is timed in either. The test controller should switch it
while the clocks are stopped.

In run main4's hold variant every port path met its budget at SS, TT and
FF (signoff's slack check). The tightest input at SS was res_ready into the
result transmitter's output register (+44.0 ps, out_record[32]), and the
tightest output scan_out[3] at +168.8 ps, then res_data[26] at +225.0 ps.
The tightest hold at FF was res_ready into u_res_tx/res_last at +5.7 ps,
and at an output ch_ready at +46.3 ps (scripts/port_slack.sh on that
sign-off's layout and parasitics).

The channel input takes at most one beat every two clk_core cycles on
average, since a partition stores two elements a cycle. ch_ready may still
be high in consecutive cycles while the receive buffer has room.

Power
-----

The block has one supply, VDD and VSS, with no power domains. Its supply pins
are its M9 straps.

==================  =====================================================================
Item                Runs main54 and main4 (the same mesh)
==================  =====================================================================
supply pins         VDD and VSS, 95 M9 straps each, 2.0 um wide, 6.25 um apart for
                    each rail, the first VDD strap's west edge at x 9.285 um and each
                    VSS strap 3.125 um west of a VDD strap
strap length        y 2.15 to 442.81 um west of the notch, y 2.15 to 236.6 um below it
feed points         84 per rail on the M9 straps, 50 um apart in each direction
                    (signoff/gre_top.power.toml, written by flow/gre_top/power_sources.tcl),
                    the first VDD point at (10.285, 27.151) um
power               378.1 mW at TT in the bench's workload run (run main4),
                    each partition 45.55 mW, an estimate (see SRAM model)
==================  =====================================================================

The top's own grid has M1 and M2 rails, M5 straps every 5.4 um, and M6 and M7
straps every 10.8 um, the M6 straps landing on the partitions' M5 supply
pins. The M8 and M9 mesh above them carries the current to the feed points.
The drop check
takes each feed point as an ideal supply, and the points stand for the SoC's
upper grid. The SoC must therefore feed every rail at points no more than
50 um apart in each direction over the whole L, at the same places or
denser.

The static drop limit is 3% per rail, from the feed points to every cell.
Since the drops of the two levels add, the limit is shared between them.

==================  ===========  ===========================================
Level               Share        Measured
==================  ===========  ===========================================
qr_engine           1%           0.70% (4.9 mV), run main54 after its ECO
gre_top             2%           1.01% on VDD (7.07 mV), 0.90% on VSS,
                                 run main4
total               3%           1.71%
==================  ===========  ===========================================

The whole 3% is given to the block's two levels, and none of it is left to
the SoC. The SoC's upper grid and package must hold every feed point at the
nominal 0.7 V and count their own drop against the SoC's supply budget,
outside these 3%. The 1.29% that runs main54 and main4 leave unused is the block's
margin, which a later run may use, and not an allowance for the SoC. Each
SRAM is taken at 1.2 mW in the drop check, as the specification asks.

Test
----

The design has full scan and two modes: functional, and scan shift with
scan_en high and both clocks at 100 MHz. Capture cycles run in the
functional mode, at up to the functional clock rates. Every clock gate is open while scan_en is high. There are 17
chains, and no chain mixes the clocks.

=======  ========  ==========================  ==================================
Chains   Clock     Length (run main54)         Route
=======  ========  ==========================  ==================================
0 to 15  clk_core  3,465 or 3,466 flops        chain ``2p + c`` runs through
                                               u_qr_p's chain ``c`` (3,169 flops),
                                               then through one sixteenth of the
                                               top's own clk_core flops
16       clk_fab   68 flops                    the top's clk_fab flops
=======  ========  ==========================  ==================================

The lengths are from the routed top (scripts/check_top_scan.py), and the
shift simulation passes through every chain of it (make scan-shift-gre_top).
At 100 MHz a load of 3,466 flops takes 34.7 us. The clk_core chains must be
shifted by clk_core and chain 16 by clk_fab. The block carries no
compression, and no test patterns are delivered with it.

SRAM model
----------

Each partition holds eight SRAMs of the kit's fakeram7_64x28, used only
through the wrapper sram_64x28. The model has a typical Liberty view alone,
which is used at SS and FF with a 10% derate, and an abstract of
14.63 x 6.0 um with its pins on one edge on M4. Every figure that rests on
it is an estimate: the partition's setup and hold, flat timing, the
partition's views and so the top's timing through them, the hold buffering
in front of the SRAMs (the model's hold time is 50 ps), and power. The drop
check takes each SRAM at the specification's 1.2 mW.

The SoC's own 64 x 28 single-port SRAM replaces the model behind
sram_64x28, with a chip enable, a write enable, a 6-bit address, 28-bit
write data and 28-bit read data. The partition must then be rebuilt and
signed off again, and the top after it. An SRAM of another size moves the
partition's floorplan, which stands the eight SRAMs flush with its west
edge, two beside each lane.

Two evaluators
--------------

The second copy is the same block, and it should be placed in R0 like the
first, translated. Mirrored, it does not fit the kit's track grid as built.

* In MY the pins on the west and east edges (M4 and M6) stay on their
  tracks, but the pins on the south and north edges do not. The kit's M5
  and M7 tracks start 12 and 16 nm from the origin, and the box's width is
  a whole number of both pitches, so a mirrored pin lands 24 or 32 nm off
  its track, half a pitch. Shifting the copy by 24 nm puts the 65 M5 pins
  back on track but leaves the 37 M7 pins (33 of the 67 ``res_`` pins, and
  scan_in 0 to 3) 8 nm off. No shift serves both layers.
* MX has the same kind of fault on the west and east edges, where no shift
  puts both the M4 and the M6 pins on track.
* Neither has been timed, routed or checked.

These counts come from the pin positions of run main54 against the kit's
tracks. A mirrored copy would need its south and north pins on one vertical
layer, which is a change to flow/gre_top/pins.tcl and a new top run.

In R0 side by side, the second copy's west edge, with its ``ahb_`` pins at
y 210.5 to 234.2 um, faces the first copy's east edge below the notch. The
first copy has no pins there, so the gap between them carries the second
copy's register bus. Each copy's notch holds its own cell's channel
estimator.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - May be shared
     - Must stay separate
   * - The clk_core and clk_fab sources, each copy's pin balanced to its own
       insertion delay. No path runs between the copies.
     - The ``ch_`` port. Each copy takes its own cell's channel estimator as
       one valid/ready pair.
   * - The rst_core_n and rst_fab_n sources, where both cells may be reset
       together.
     - The ``res_`` port. A record carries no cell number, so an SoC that
       merges the two streams must tag them.
   * - One AHB-Lite bus, with an ahb_hsel and a 4 KB address window for each
       copy, and ahb_hready to both.
     - ahb_hrdata, ahb_hreadyout and ahb_hresp, which go through the bus's
       slave multiplexer. Both copies return the same ID (0x4752_4501), so
       software tells them apart by address.
   * - scan_en, and scan_in where the tester loads both copies with the same
       pattern.
     - The scan_out of each chain.
   * - VDD and VSS, with feed points for each copy and the SoC's grid sized
       for both copies' current (about 0.54 A at 0.7 V for each, an
       estimate from the 377.8 mW of run main54).
     - Chains of different clocks. A chain may run on through the other copy
       only on the same clock, which doubles its length.
   * - irq, as a level that the SoC may OR. The handler then reads both
       IRQ_STATUS registers.
     -

Neither the spacing between two copies nor their abutment has been checked
for DRC.
