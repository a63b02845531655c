06: The top on the final partition views
==========================================

Run: ``make btb-final`` at 12 threads, on the partition views of run 05 (the bank
of 12349a6 and the scanner of 60b0258). The top's RTL is that of afc0932, with the
shorter T3 loop. A trial placement of the same RTL on the 10.8 um scanner (scratch
build, before the port-buffer and floorplan changes) gave -103 ps.

Placement
---------

The placed top misses by 216 ps at SS with ideal clocks (TNS -251 ns), with 23,918
cells and 20.4% SLVT. Every worst path runs from the scanner's slot outputs through
the page-table compare to an entry's clock gate or the insert register::

    u_scanner/slot_same_page[0] (btb_scanner)          104 ps
    place8649/Y (BUFx24_ASAP7_75t_SL)                   89 ps   583 ps
    ... XNOR2, OR4, OR3, OR5 (36-bit compare)                   889 ps
    ... AND5, AO22, NAND2, AO32 (victim and write enable)      1176 ps
    page_table.entry[0].page_gate.gate/ENA (ICGx1)   slack -216 ps

About 350 ps of the path is buffering of the compare operands, because the page
table's flops are spread along 330 um of the south channel (their 10th to 90th
percentile in x). Keeping them together failed in both ways we tried (run 05), and
the next step is in the RTL: a compare that does not fan one operand out to all 32
entries in the cycle of the allocation.

Clock tree
----------

The stock tree builder did not balance the top. After the tree, the registers'
clock arrivals spread from 288 to 691 ps (403 ps of skew), with setup at -517 ps and
hold at -110 ps before the repair, and -383 ps and +7.6 ps after it. Probes on the
placed database, with the partitions' clock pins taken off, showed the same spread
(223 to 543 ps) with and without the partitions' insertion delays, with
``-balance_levels`` and with obstruction awareness. The expanded clock path of the
latest register shows why::

    clk (in)                                             47 ps
    wire12979, wire12978 (BUFx12f, BUFx16f on the port net)   113 ps
    clkbuf_regs_0_clk ... clkbuf_3_6_0_clk_regs        415 ps  (11 sinks, 46 fF, 91 ps)
    clkbuf_leaf_25_clk_regs                            543 ps  (127 ps on a long leaf wire)

The tree's branch points fall over the banks, and the buffers legalized into the
channels drive long wires. The 32 page-table clock gates are treated as macros and
get a tree of their own. The plan's own trunk along the south channel, with taps
to the partitions and a delayed root for the top's registers, is what the top needs,
and it is not built yet.

Global route
------------

Global routing of this tree and placement needed extra iterations to remove
overflow; its outcome is recorded in the run table.
