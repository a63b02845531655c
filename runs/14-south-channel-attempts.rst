14: The south channel at 12 um, four attempts, and a 25.5 um channel
=====================================================================

Runs: the top from synthesis to placement at 8 threads (4 for A5 to A7), then a
global route of the placed top without the clock tree (15 rounds, the top's own
layer settings, ``-allow_congestion``) as a probe; A1, A3 and A4 also ran the clock
tree step. Every attempt used the RTL of this record (two compare lanes, the
scanner's ``cross_page`` outputs) with run 12's scanner views, their page pins
renamed, in a scratch worktree (``build`` linked to a scratch folder, not committed),
since the new scanner was being built at the same time. Its height (21.6 um) only
moves the channel; the channel's own width is what each attempt sets. The settings
of each attempt are in ``flow/btb/trials`` (``a1.mk`` to ``a7.mk`` and
``page_table.tcl``); they ran with the top's flow of commit 42c1a75, before its
estimate factor at the global route and its partition queries, and A2 ran an earlier
form of ``page_table.tcl`` on the flattened netlist.

Why the table spreads
---------------------

With the table free in a 12 um south channel (A1), the placed top's cells lie
evenly along the whole channel, about 95 um2 in every 20 um of its length from the
west strip to the east strip. The cause is the table's size against the channel.
Kept as a module in synthesis (A3), the page table alone is 13,948 cells and
1,892 um2 before scan and repair, two thirds of the top's 2,900 um2. A 12 um
channel keeps 36 whole rows between the row halos of the scanner and the banks,
3,770 um2 over its 388 um. At the placer's target density of 0.45 the table needs
about 4,200 um2, more than the whole channel, so it is spread along all of it and
its loop and read paths run the channel's length::

    Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: predict.target[10]$_DFF_P_
    ...
                            -1143.0   slack (VIOLATED)

(global placement of A1, placement parasitics, before any repair).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - Run
     - Change
     - Placed timing (repair at placement, then the tree)
     - Global route probe
   * - A1
     - Two compare lanes, table free, south channel 12 um (die 224.64 um with the
       old scanner)
     - -691.3 ps before the placement repair, -375.8 ps after 1,000 rounds of the
       repair after the tree (stopped)
     - 190,802 units of overflow (M6 124,021, M2 40,219, M4 15,620); -2,194.6 ps on
       the route's parasitics
   * - A2
     - A1, with the 1,152 entry flops fixed as an array before global placement: 32
       columns of 4.86 um from x = 128.2 um, one page bit a row
     - -1,906.9 ps before the repair, -1,249.6 ps after it (stopped)
     - not run
   * - A3
     - The table kept as a module and placed in the north channel as an array: 32
       columns of 11.23 um from x = 30 to 390 um, density 0.65
     - -426.4 ps before, -155.4 ps after the placement repair, -231.1 ps after 550
       rounds of the repair after the tree (stopped)
     - 52,765 units (M6 31,865, M2 13,784, M4 6,509); -1,655.0 ps
   * - A4
     - A3, with the 40 pointer registers of T3 (the issue register's pointer bits
       and the skid's) fixed under the array's middle
     - -295.6 ps before, -101.3 ps after the placement repair, -108.7 ps after
       1,530 rounds after the tree (stopped)
     - 57,601 units; -2,456.3 ps
   * - A5
     - A1 with a 20.1 um south channel
     - +0.5 ps after the placement repair, -68.4 ps after detailed placement
     - 3,915 units; -794.5 ps
   * - A7
     - A1 with a 22.8 um south channel
     - +2.2 ps, -28.1 ps
     - 47 units; -635.0 ps
   * - A6
     - A1 with a 25.5 um south channel
     - +6.6 ps, -52.3 ps
     - none; -203.5 ps

A2 fixed the entries where the plan draws them, but at density 0.45 the placer
still spread the compare, victim and read logic along the channel (93 to 131 um2
in every 20 um), and the victim chain then ran between buffers 300 um apart. A fence
for the table's cells (an exclusive region over the array) was tried first in A3.
The global placer did not converge in it, at densities 0.45 and 0.65: it counted
6,770 um2 of fixed cells in the 3,694 um2 box (a utilization of -49.9%), where the
fixed cells that overlap the box come to 428 um2. The region was dropped and the
fixed array alone held the table in the north channel. That cured the placement,
with the table's cells in the north channel and the south channel nearly empty,
but the north channel then carries the table's own wires beside the lookup bus and
page, and the global route kept more than 50,000 units of overflow on its rows and
over the banks next to it. The worst placed paths of A3 and A4 also showed the
cost of the split: T3's pointers came back down from the table (A3), and with the
pointer registers moved north (A4) the page read went down to E4.

The three attempts that kept 12 um channels (A1, A2 with the array in the south,
A3 and A4 with the table in the north) all missed. The south channel is therefore
25.5 um, the narrowest of the probes without overflow, which makes the die
411.972 x 227.07 um with the new scanner (93,547 um2 against the goal of 88,500).
22.8 um kept 47 units after 15 rounds without the clock tree and hold buffers,
which add wires of their own, so it was not taken.

What was not tried
------------------

The page table in a partition of its own, and the entries in a register file or
latch array with a smaller footprint than scan flops, were not tried. Neither was
a placement of the table across both channels. The probes route without the clock
tree and its hold buffers, so their overflow is a lower bound for the full flow.
The placed timing of A5 to A7 was measured at 4 threads, the flow's own at 8.
