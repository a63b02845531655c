28: Minimum budgets at the partition pins, first pass
=====================================================

Runs: in the working checkout at c73b3c8, ``make btb_bank-views`` and ``make
btb_scanner-views`` (6 threads each, side by side, 29 and 30 minutes), the sign-off
command on both partitions (``-j 4``), then ``make btb-eco`` (8 threads), which was
stopped by hand in the detailed route after 46 minutes, since its global route had
ended far behind run 26's.

What changed against release 1.1 (c73b3c8): every partition input that the top
drives got a minimum delay from the top's earliest arrival on run 26's layout less
10 ps (bank: insert 30 ps, ``rst_n`` 30, ``scan_in`` 60, lookup 0; scanner: control
45, ``rst_n`` 55, ``scan_in`` 35, fill 0, line outputs -35); ``INPUT_HOLD_MARGIN``
(20 ps) was taken out of both partitions' flows; the scanner got a fast budget view,
which the top's flow reads; and ``clk_leaf_north_0`` was balanced as if it came
20 ps earlier than the estimate (``CLOCK_BRANCH_EARLY``).

Partitions
----------

Both partitions passed sign-off on their first build, and these are the layouts
that run 29 rebuilt from a clean checkout for the bank (the scanner changed again,
below).

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers, run 26
     - Hold buffers, run 28
     - Sign-off, run 28
   * - ``btb_bank``
     - 2,671, 194.7 um2 (8.14%)
     - 2,233, 162.8 um2 (6.90%)
     - PASS (29): setup +24.0 ps, hold +2.1 ps, 27.96 mW
   * - ``btb_scanner``
     - 3,421, 249.4 um2 (11.40%)
     - 2,587, 188.6 um2 (8.81%)
     - PASS (28): setup +13.7 ps, hold +5.4 ps, 7.69 mW

The bank's worst setup moved from +7.6 ps (``insert_slots[59]``, behind 205 ps of
hold buffers) to +24.0 ps. Its hold buffers behind the pins fell from 904 to 471
(counted by tracing each buffer back to the first cell or pin before it that is not
one), and most of what is left has nothing to do with the pins: 1,760 of 2,233 sit
behind the bank's own registers (1,761 in run 26), nearly all on scan-chain hops (a
register's QN to the next register's SI) between branches of its gated clock. The
port budgets do not touch those.

The scanner's fill inputs carried 3.6 hold buffers each instead of 5.4.

Top
---

The clock stage put one BUFx2 in front of ``clk_leaf_north_0``'s root, which the
estimate read at 525.0 ps against the target of 503.6 ps (492.5 ps without it in
run 26, when that branch took no stage).

::

    run 26, clock stage:  Inserted 1949 hold buffers.   worst slack max 38.876, min 19.901
    run 28, clock stage:  Inserted 3715 hold buffers.   worst slack max 24.393, min -6.786
    run 26, global route: worst slack max -36.4         min 7.5
    run 28, global route: worst slack max -74.5         min 19.8

Tracing the top's hold buffers back to their sources showed where the 1,766 more
came from: 1,024 behind the ``fill_data`` ports and 561 more behind the fill port
buffers, 75 behind ``fill_addr``, and about 70 more on the scanner's line outputs
(``cross_page``, ``line_addr``, ``slot_offset``). A timing session on the clock
stage's database, with the flow's wire estimate, shows why the fill paths took
them. The top's reference register (``insert_scheduler.held_offset[11]``) is
clocked at 277.4 ps at FF and the scanner's clock pin at 115.3 ps, so with its
179.3 ps of insertion the scanner's mean lies 17 ps after the top's. A fill bit
launched at the top's mean then reaches the scanner's pin 6.6 ps before the
scanner's mean, and the top's flow repairs it to 20 ps above the budget view's hold
constraint (the mean less the 8 ps of uncertainty). On the final layout of run 26
the same arrival was 3.5 ps after the scanner's mean. Each fill bit got three hold
buffers in the top on top of the 3.6 in the scanner, and the scanner's line outputs,
which the fast budget view had lowered to the -35 ps minimum, read 11 ps earlier in
the top than they are.

All of those buffers sit in the south channel beside the page table and T3, and the
global route's repair ended 38 ps behind run 26's. The run was stopped there.

Fixes (82a8b40): the fill minimum is -20 ps, the top's hold margin, so that the
scanner keeps the fill hold delay and the top adds none; the scanner's budget view
holds only its inputs' minimums and keeps its outputs' own arcs. Run 29 builds
this.

Not done: the top of this run was not routed, signed off or checked flat.
