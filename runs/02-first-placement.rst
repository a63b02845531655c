First placement of every level
==============================

Runs: ``make place`` at 6 threads (about 17 minutes for the three levels), on the
RTL of commit f465804 and then with the INSERTS count taken from a registered issue.
Timing is at the slow corner with ideal clocks, 5% derates, 35 ps uncertainty and
scan flops in place. The figures are the flow's own report lines
(``build/LEVEL/3_place.paths.rpt``).

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ns)
     - Worst hold, ideal clocks (ps)
     - Utilization
     - Worst path
   * - ``btb_bank``
     - +6.4
     - 0
     - -390
     - 50.4%
     - ``lookup_valid`` to ``e1_valid`` against its 980 ps input budget
   * - ``btb_scanner``
     - +16.6
     - 0
     - -502
     - 45.9%
     - the S2 output flop against its 980 ps output budget
   * - ``btb``, first
     - -362
     - -227
     - +15
     - 79.3% with the partitions
     - ``lookup_addr[6]`` to ``registers.inserts[31]``
   * - ``btb``, counted issue registered
     - -216
     - -183
     -
     - 79.7% with the partitions
     - ``page_table.line_live`` to ``insert_scheduler.insert_slots[23]``

Both partitions met their budgets at the first placement. Hold is repaired after the
clock tree, so the hold figures here only show that repair is needed.

The first top placement failed on a path that the RTL had made: the lookup's bank
bits arrive at 470 ps, are compared with the insert's bank in T3, and the issue then
incremented the 32-bit INSERTS counter in the same cycle::

    470.000  470.000 v input external delay
             1455.123   data arrival time
             -342.944   slack (VIOLATED)

Counting one cycle after the issue removed it, since a counter read is only defined
within the window of a register access. What is left at -216 ps is the page-table
loop itself (operand select, 32 compares of 36 bits, the hit OR, the victim pick and
the entry write enables, about 16 levels and fan-out buffers), the enable bit,
which crosses from the register block in the north channel into the page table, and
the lookup's bank compare feeding the registered count in the north channel. The
next fix is in the RTL: a T3 loop with less depth and a local copy of the enable.
