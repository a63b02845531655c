Uganda-BTB integration notes
============================

Uganda-BTB is the line-scanning branch target buffer of a big core. The phone SoC
carries two of them, one beside each big core's fetch unit, and both are the same
hardened block ``btb`` with the same views. Each instance is placed with its
lookup pins facing the PC generator on the west, its prediction pins facing the
fetch queue on the east, and its fill pins facing the L2 fill path on the south.
What the block does at its ports and registers is given in the interface
specification.

The views for integration are written by ``make handoff`` into ``build/handoff/btb``:
GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and two kinds
of SDC. A chip-level timing run reads ``btb_MODE_CORNER.plain.sdc`` for its mode and
corner. Each is one file with the clocks, every port delay as a number against its
clock, the uncertainties, derates, drive and load, and the exceptions with their
reasons, and it needs nothing else. Its numbers hold for the layout it was written
from, since each is the budget moved by the clock arrival at the register that the
budgets count from (late for maximum, early for minimum delays), as its header
lists. ``btb_func.sdc`` and ``btb_shift.sdc`` are the committed constraints that the
sign-off command reads, and they need that command's helper. ``make handoff`` reads
every plain file back on the hand-off netlist and SPEF with no helper, and its worst
setup and hold slacks must agree with the committed file's within 0.5 ps. The two
partitions inside are part of the block's GDS and netlist and need no views of
their own at the SoC.

Every figure that depends on the layout names the run that made it, in the title
of its table or beside it. The outline is that of run 17 (a 25.5 um south channel
and the 10.53 um scanner), which every later run kept. Release 1.2 is run 29, built
from a clean checkout: both partitions and the top were rebuilt with minimum input
budgets at the partition pins and the early clock branch delayed at the clock
stage, so its layouts differ from release 1.1's (runs 21, 22 and 26) at every level.
Figures that were not read again on run 29 name the run they come from. The pin
positions along the west and east edges, the clock figures, the grid, the IR drop,
the power and the port budgets' margins change with every new layout and are read
again from it.

Outline and keep-outs
---------------------

The block is a rectangle with its origin at the south-west corner. It is built and
checked in R0 only. The LEF obstructs the whole outline on every routing layer
from M1 to M9, so the SoC routes nothing over the block and reaches it only at its
pins and its M9 supply straps. The LEF has no halo.

.. list-table:: Outline (run 17, the same in run 22)
   :header-rows: 1

   * - Item
     - Value
   * - Size
     - 411.972 x 227.07 um
   * - Core area inside the outline
     - 0.54 um from every edge
   * - Signal routing inside the block
     - M2 to M7
   * - Supply layers of the top level
     - M1 and M2 rails, M7 straps, M8 and M9 (power only)
   * - Obstruction in the LEF
     - M1 to M9 over the whole outline
   * - Supply pins
     - M9 straps, the whole height of the block
   * - Partitions inside
     - ``u_scanner`` at (12, 3), ``u_bank0`` to ``u_bank3`` at x = 12, 111.984,
       211.968 and 311.952, y = 39.03

Inside the block the three gaps between banks carry a placement blockage and no
rows, and nothing crosses a partition but M7. These keep-outs are internal and
need nothing from the SoC.

Pins
----

Every signal pin is a 0.024 um wide shape at the edge of the outline, reaching
0.096 um into the block, on M4 on the west and east edges and on M5 on the north
and south edges. Buses are placed in bit order, lowest bit first, going east on
the north and south edges and going north on the west and east edges. The
coordinate in the table is the pin's centre along its edge.

.. list-table:: Pins (run 22, at the same places as in run 18)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position along the edge (um)
     - Smallest pitch (um)
   * - West
     - M4
     - ``rst_n``, ``clk``
     - y = 21.900, 30.636
     -
   * - West
     - M4
     - ``lookup_valid``, ``lookup_addr[47:0]``
     - y = 216.156, then 216.396 to 225.948
     - 0.192
   * - East
     - M4
     - ``pred_valid``, ``pred_hit``, ``pred_class[2:0]``, ``pred_position[3:0]``,
       ``pred_target[47:0]``
     - y = 14.268 to 38.316, in that order
     - 0.384
   * - South
     - M5
     - ``fill_data[511:0]``
     - Words 0 to 7 at x = 12.252 to 145.740 and words 8 to 15 at x = 266.268 to
       399.708, each word under its scanner lane, 16.752 um a word; no
       ``fill_data`` pin in the 120.528 um between (run 33)
     - 0.480
   * - South
     - M5
     - ``fill_valid``, ``fill_ready``, ``fill_addr[41:0]``
     - x = 194.268, 194.796, then 195.372 to 217.740
     - 0.528
   * - North
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - x = 116.508 to 195.468, in that order
     - 1.008
   * - North
     - M5
     - ``scan_en``, ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]`` in
       pairs from chain 0
     - x = 232.668 to 279.276
     - 1.392

The fill pins sit straight under the scanner pins that they feed, so the 512-bit
fill bus should reach the block from directly south. ``lookup_addr[1:0]`` are
pins, but the block does not read them.

Clocks
------

``clk`` enters at the west edge, at the south channel. The pin drives a single
BUFx16f one micron inside, the root of the block's own trunk, and everything else
of the core clock tree is inside the block. The SoC therefore drives one sink per
instance, which it balances as a macro clock pin with the block's insertion delay.

The fetch pipeline's neighbours (the PC generator, the fetch queue and the L2
fill path) are balanced to the block's clock. The port budgets below count from
the mean clock arrival at the block's registers, not from the pin, so the SoC's
tap must reach the ``clk`` pin earlier than the neighbours' registers by the mean
insertion delay of the table. Inside the block, the specification holds every
flop and SRAM clock pin within 100 ps (skew, measured flat) and 600 ps
(insertion). The block's port registers lie within 58.8 ps (5% of the period) of
the mean, so a neighbour balanced to the mean sees at most that much skew at a
port path. The tap is balanced to the mean arrival at each corner. Where the
SoC's tree cannot match the block's insertion at both corners, the difference
counts against the setup and hold margins of the port budget table.

.. list-table:: Core clock at the block's registers (run 29)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival that the budgets count from, from the ``clk`` pin (ps)
     - 455.0
     - 353.5
     - 295.2
   * - Earliest and latest flop or SRAM clock pin, flat (ps)
     - 450.4, 500.0
     -
     - 287.6, 337.7
   * - Skew over the core domain, flat (ps)
     - 49.6
     -
     - 50.1
   * - Port register furthest from the mean (ps)
     - 10.6
     - 15.7
     - 19.1
   * - ``clk`` pin capacitance (fF)
     - 2.339
     -
     -

The port register furthest from the mean is ``insert_scheduler.held_fourth_page[22]``
at every corner, 19.1 ps after the mean at FF, so a neighbour balanced to the mean
sees at most that much skew at a port path. In release 1.1 (run 22) one early branch
of the top's tree (``clk_leaf_north_0``, which clocks the lookup address register)
set both figures: 97.1 ps of flat skew at SS and 54.4 ps at the furthest port
register, against the 58.8 ps that the budgets allow. The ``clk`` pin capacitance
was read on run 22 and not again.

``reg_clk`` runs the register port at 10 ns and is asynchronous to ``clk``. It
enters on the north edge, next to the register pins, and has a small tree of its
own at the register bridge. All crossings between the two clocks are inside the
block, so the SoC needs no relation between them.

.. list-table:: Register clock (run 29)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival that the budgets count from, from the ``reg_clk`` pin (ps)
     - 81.9
     - 59.6
     - 47.4
   * - Port register furthest from the mean (ps)
     - 1.3
     - 1.3
     - 1.4
   * - Latest arrival at a ``reg_clk`` flop, flat (ps, run 33; limit 600)
     - 89.7
     -
     - 52.6
   * - ``reg_clk`` pin capacitance (fF, run 22)
     - 5.454
     -
     -

The mean arrivals and the port registers' distance from them are sign-off's, and
the flat figures come from the flat clock report, which reads all 79 ``reg_clk``
flops (every one in the top) in both modes at SS and FF. The pin capacitances are those
of the slow Liberty view that run 22's hand-off wrote.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous, active-low
inputs. Each is synchronized inside the block by two flops on its own clock, and a
reset of one domain does not reset the other. The registers take their reset on a
clock edge, so both clocks must run while either reset is low. ``reg_clk`` may
stop between accesses, while ``reg_req`` and ``reg_ack`` are low and neither reset
is asserted. The two resets can
be asserted and released in any order and at any time, and at power-on both are
held low together for at least the longer of the two minimum lengths. The
behaviour around each reset is given in the interface specification (sections
Core reset and Register reset), and the figures that the SoC's reset controller
needs are these.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release (first cycle high is R on ``clk``, Q on ``reg_clk``)
   * - ``rst_n``
     - 4 cycles of ``clk``
     - Lookups are accepted from R+4, with ``pred_valid`` from R+9. The sweep
       runs from R+4 to R+259, and ``fill_ready`` rises in R+260.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - A request is sampled from ``reg_clk`` cycle Q+2. A request that waits
       while the core reset is asserted is done after the core reset ends.

While ``test_mode`` is high the internal resets follow the two pins directly,
without their synchronizers, so that a test pattern controls them. In functional
operation ``test_mode`` must be held at 0. The pins are timed as asynchronous
inputs, bounded by one core cycle to their synchronizers, and need nothing from
the SoC's timing beyond a clean edge.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS alternating across the
whole width and running the whole height. The SoC connects its own grid or bumps
to every one of them. Below them, M8 straps run east to west, M7 straps join the
partitions' M6 supply pins, and M1 and M2 carry the rails of the top's own cells.
The partitions' grids (M1, M2 rails, M5 and M6 straps) are inside the block.

.. list-table:: Supply grid of the block (run 22)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - VSS at
     - VDD at
     - Straps of each net
   * - M9 (pins)
     - vertical
     - 1.6
     - 21.6
     - x = 5.74 + 21.6 k
     - x = 8.94 + 21.6 k
     - 19
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - y = 3.74 + 21.6 k
     - y = 6.94 + 21.6 k
     - 11
   * - M7
     - vertical
     - 0.544
     - 7.2
     - x = 2.268 + 7.2 k
     - x = 3.356 + 7.2 k
     - 57

The specification allows 3% static drop on each rail of 0.63 V. Because the drops
of the levels add, it is split into 1% inside a partition and 2% in the top,
and the worst case is the top's drop plus a bank's. The figures assume every M9
strap held at the supply along its whole length, so the SoC's own drop to the
straps comes on top of them. The percentages are sign-off's, taken of the 0.7 V
supply of its analysis, and the drops in mV are given beside them.

.. list-table:: Static IR drop at the workload's power (run 29)
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
   * - ``btb`` own grid
     - 2%
     - 0.86% (6.05 mV)
     - 1.17% (8.21 mV)
   * - ``btb_bank``
     - 1%
     - 0.31% (2.16 mV)
     - 0.30% (2.12 mV)
   * - ``btb_scanner``
     - 1%
     - 0.26% (1.79 mV)
     - 0.27% (1.92 mV)
   * - Worst sum, top and bank
     - 3%
     - 1.17%
     - 1.47%

With the M7 straps 7.2 um apart, the top's drop is within its 2% share on both
rails. The worst VDD point is still at the top of the south channel (x = 179.8 um,
y = 37.5 um), where run 18's straps 10.8 um apart gave 2.33%. The worst VSS point
lies over the scanner (x = 206.0 um, y = 8.0 um). The partitions' figures are
those of their own sign-off in run 29.

The workload's power (sustained fill and lookups, at TT) is 126.5 mW for each
instance (run 29). Of this, 6.9 mW is the top's own cells, 7.7 mW the scanner and
28.0 mW each bank, and 95.0 mW of the banks' share is the SRAMs.

Test
----

The block has full scan with 16 chains, shifted from ``scan_in[i]`` to
``scan_out[i]``. In shift mode ``scan_en`` and ``test_mode`` are 1, both resets
are held released, and ``clk`` and ``reg_clk`` both run at 10 ns and are timed as
one group. Every clock gate is open through its test enable. The chains use
SDFHx1 flops, whose output is inverted, so some chains come out inverted. The
tester drives the scan inputs and reads the scan outputs with 2 ns on each side of
the 10 ns cycle. In functional operation ``scan_en`` and ``test_mode`` must be held
at 0.

.. list-table:: Scan chains (run 22, the same as run 18)
   :header-rows: 1

   * - Chains
     - Contents
     - Flops
     - Inverted
   * - 0 to 11
     - Three in each bank, each led by about 21 of the top's flops
     - 1,049 or 1,050
     - 2, 5, 8 and 11
   * - 12, 13
     - The scanner's two chains, each led by some of the top's flops
     - 1,047, 1,046
     - 12
   * - 14
     - The top's own flops
     - 1,049
     - 14
   * - 15
     - The top's own flops, ending on the register-domain flops behind a lockup
       latch, so ``scan_out[15]`` is timed against ``reg_clk``
     - 1,048
     - no

Only shift is timed as a test mode. No capture or at-speed test mode is
constrained.

Port budgets
------------

Every port is budgeted from the mean clock arrival of its clock (see Clocks). An
input's budget is the latest arrival outside the block that the block takes, and
an output's is the time the outside needs after the block. The minimum is 0 on
every port, which the block meets at the fast corner, so a neighbour's register
launching at the mean can feed a pin with no delay between. Every port is driven
as a BUFx4_ASAP7_75t_R and loaded with 5 fF in the block's timing. Every output
comes from a flop.

.. list-table:: Budgets and the block's flat margins on them (run in the last column)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside (ps)
     - Setup margin at SS (ps)
     - Hold margin at FF, minimum 0 (ps)
     - Margins of run
   * - ``lookup_valid``, ``lookup_addr``
     - ``clk``
     - 470 in
     - 150.4
     - 44.7
     - 29
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - ``clk``
     - 640 in
     - 22.1
     - 33.1
     - 29
   * - ``fill_ready``
     - ``clk``
     - 640 out
     - 309.6
     - 60.9
     - 29
   * - ``pred_*``
     - ``clk``
     - 530 out
     - 363.3
     - 56.0
     - 29
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 4,000 in
     - 5,596.7
     - 20.1
     - 29
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4,000 out
     - 5,801.8
     - 42.7
     - 29
   * - ``scan_in``, ``scan_out`` in shift mode
     - ``clk`` (``reg_clk`` for ``scan_out[15]``)
     - 2,000 in and out
     - 4,312.1 (whole design)
     - 0.7 (whole design)
     - 29

A margin is the worst slack of the group, read flat over the three levels with
their extracted parasitics, 5% OCV and the specification's uncertainties. A
positive setup margin is time that the outside may take beyond its budget at the
slow corner. A hold margin is how far the outside may fall short of the minimum
at the fast corner, as an input that changes that much before the mean arrival,
or an output whose receiver needs that much more hold time. For example, a fill
line may arrive up to 640 + 22.1 ps after the mean clock arrival at SS (run 29)
before the scanner misses setup.

check-flat-timing prints each group's worst setup and hold slack beside the whole
design's, and the margins above are its lines on run 29's layout (release 1.2). The
scan row gives the whole design's worst slacks in shift mode. The fill inputs keep
the thinnest setup margin.

The block's Liberty views give the same ports as arcs relative to the ``clk`` and
``reg_clk`` pins, with the clock tree folded in. They are written from the
block's layout with the partitions' own Liberty views inside, as sign-off timed
it, and were not compared with flat timing. The top's flow repairs its paths
against budget views of the bank instead, which hold every bank pin to its bank
budget (see the implementation plan, section Partition port budgets), but neither
sign-off nor the views use them. On run 29 flat timing and the top's sign-off read
the same worst setup slack (+18.4 ps at SS). The flat hold slack of +0.7 ps at FF,
against +9.5 ps in the top's sign-off, is on a path inside bank 1
(``e2_counter[1]`` to a line register's scan input), where the bank's own sign-off
reads +2.1 ps, and it is not a port path. SoC timing on the views should still keep
a few ps in hand at every port.

Estimates and what was not checked
----------------------------------

The SRAM (``fakeram_256x128``) has a typical view only. Every path that starts or
ends at an SRAM, in each bank's read and write stages, is timed from that view
with a 10% derate each way at every corner, and its figures are estimates. The
SRAMs' power is the view's own at the workload's activity plus the
specification's 3.5 mW for each SRAM, so the power above and every IR drop figure
rest on that estimate too. The workload's activity comes from a simulation without
cell delays, so glitch power is not counted.

These were not checked:

- The two instances together, their placement beside the cores, the SoC's routing
  to the pins and the SoC's drop to the M9 straps. The block was only built and
  checked in R0.
- DRC was run on 194 of the block's 966 windows (run 29). LVS traces the layout to
  the cells' pins, since the kit has no LVS deck, and the kit has no antenna rules.
- IR drop is static only. Dynamic drop, current density and crosstalk were not
  analysed.
- No capture or at-speed test mode was timed.
- The SRAM clock pins are not held to a slew limit. Their worst slew is 61.7 ps
  at SS (run 29, the flat clock report).

Run 29 (release 1.2) is not signed off. Both partitions give SIGNOFF PASS. Every
design check of the top passes, with setup +18.4 ps at SS, hold +9.5 ps at FF and
the IR drop given under Power, and the release run of the top fails only on its
die-area goal, which stays open (93,546 um2 against 88,500). The south channel is
25.5 um wide against the specification's 12 um, which sets the die height, and the
project's own floorplan and targets checks fail on it. The hold buffers are 7.56%
of the design's cell area (run 29), under the 10% limit, but 11.48% of the
scanner's own.
