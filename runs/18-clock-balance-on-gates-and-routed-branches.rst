18: Clock branches balanced behind the scanner's gates and on the top's routed layout
=====================================================================================

Runs: build 7 of the scanner (``make btb_scanner-views`` at 6 threads, 29.6 min,
commit c3f24d0's flow), its whole sign-off run, and a scratch run of the top's
``eco.tcl`` on run 17's routed database (flow variant ``ecotest``) to try the
routed clock balance. The top's rebuild on these changes is recorded below.

Why the flat clock skew failed on run 17
----------------------------------------

``check-clock-report`` on run 17 read 127.6 ps of skew at SS in func mode against
100 ps. Three causes, each read from a timing session of our own (scripts in the
session's scratch folder, not committed):

* The scanner's own registers spread over 94.2 ps (300.5 to 394.7 ps from its clock
  pin, at SS on sign-off's parasitics). Grouped by the clock gate in front of them,
  each group spread by 17 ps at most; the groups' means lay from 300 to 393 ps. The
  tree builder had treated the 52 gates as macros with insertion delays and balanced
  them with 24 delay buffers of its own (``CTS-0033 Balancing latency``, 24 inserted);
  the latest group, ``s0_words[6].lane_address``, sat behind three of them (about
  120 ps), the earliest behind one.
* The top balanced its branches on the placement's estimate. On the routed layout
  its own groups' means lay from 428 to 535 ps (clock gates of the page table and
  leaf groups of the south channel late, north channel early), and the taps of banks
  2 and 3 arrived 28 ps after bank 0's.
* The top took each partition's insertion as sign-off's clock latency, the mean
  midway between early and late arrivals (scanner 305.7 ps, bank 232.7 ps), while it
  timed its own groups and the flat report judges skew on latest arrivals (scanner
  336.4 ps, bank 250.4 ps as means of latest arrivals).

Scanner: gate branches balanced after the tree
----------------------------------------------

Trials on build 6's placed database, each the tree builder with the scanner's
arguments and a timing read on the placement's estimate (SS):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers' arrivals
     - Spread
   * - As built in build 6
     - 284.9 to 376.1 ps
     - 91.3 ps
   * - ``-delay_buffer_derate 0``, or ``-balance_levels`` (obsolete in this
       OpenROAD, CTS-0132)
     - the same to the bit
     - 91.3 ps
   * - ``-no_insertion_delay``
     - 177.6 to 352.2 ps
     - 174.6 ps
   * - As built, then BUFx2 stages in front of the early gates
     - 362.6 to 386.0 ps
     - 23.4 ps
   * - ``-no_insertion_delay``, then BUFx2 stages (182 stages)
     - 329.7 to 354.2 ps
     - 24.5 ps

Taking the tree builder's delay buffers out instead broke the tree's timing
(``remove_buffers`` on buffers that drive several leaf buffers left group means over
1 ns on the estimate), so that was dropped. The scanner now builds its tree with
``-no_insertion_delay`` and ``flow/lib/balance_gates.tcl`` adds BUFx2 stages in front
of each gate, or of the ungated registers on one net, whose group's mean is more than
12 ps before the latest group's, round by round on the placement's estimate.

Build 7 (the flow log ``4_1_cts.log``): the first round read group means from 167.8
ps (the five ungated registers) to 328.5 ps; after 8 rounds and 157 stages they lay
from 316.5 to 339.3 ps. Routed, on the flow's parasitics, the registers' arrivals
spread from 318.4 to 358.4 ps (40.0 ps, mean 339.5 ps; 94.2 ps in build 6).

Sign-off run of build 7 (``signoff run signoff/btb_scanner.toml -j 4``, 6.5 min):
SIGNOFF PASS, 28 checks passed. Setup +16.8 ps at SS (build 6: +8.7), hold +6.3 ps at
FF (+3.4), port skew 19.4 ps against 58.8 ps (55.0), clock skew 37.0 ps, clock slew
52.3 ps against 60 at TT, clock latency 316.2 ps (sign-off's midpoint mean). The
resizer put 3,337 hold buffers in at the tree's repair and 84 at the global route's
(build 6: 3,128 and 79): the hold misses are the fill-data inputs (-64 ps before
repair), which the balance does not touch.

Top: partition insertion and the routed balance
-----------------------------------------------

``flow/lib/partition_query.tcl`` now prints the mean latest register arrival of a
partition as its insertion, and sign-off's latency beside it. ``clock_taps.tcl``
balances on the first; for run 17's layouts that is 336.4 ps for the scanner and
250.4 ps for the bank (305.7 and 232.7 before).

``flow/lib/eco_clock.tcl`` runs in the top's ECO stage on the routed database with
the extracted parasitics. Each branch (a leaf root of ``clock_taps.tcl``, a clock
gate, or a partition's tap, offset by its insertion) whose mean latest arrival is
more than 8 ps from the middle of the spread takes a slower or faster flavour on the
cells that serve it alone: first each delay stage in front of it, then its root, then
all the buffers below the root together, keeping a swap only while it brings the mean
nearer the middle. A flavour swap moves no pin, so no wire changes.

On run 17's routed database (the scratch run): 62 branches, means 428.3 to 534.5 ps
before, 470.8 to 505.2 ps after three rounds. The floor was ``clk_leaf_south0_0``,
whose six cells had all taken the regular flavour. ``eco.tcl``'s following repair
still reached setup +15.4 ps and hold +7.5 ps on the flow's view of that database.

The top on scanner build 7
--------------------------

The top was rebuilt by ``make btb-eco`` at 8 threads on scanner build 7 and the
unchanged bank (its tree stage ran again for the changed ``clock.tcl`` and gave the
same database). ``clock_taps.tcl`` read insertions of 339.5 ps (scanner) and 250.4 ps
(bank), set its target at 503.5 ps by bank 3's tap and added 205 BUFx2 stages in
seven rounds; on the placement's estimate the 62 branches then lay from 492.1 to
511.7 ps.

.. list-table:: The top, run 17 and run 18 (flow logs and sign-off)
   :header-rows: 1

   * - Step
     - Run 17
     - Run 18
   * - Setup after the global route's repair (R and C at 1.25 times)
     - -40.1 ps
     - -12.0 ps
   * - Setup on the routed base layout (``eco.tcl``, before repair)
     - -45.5 ps
     - -25.2 ps
   * - Branch means on the routed layout, before and after ``eco_clock.tcl``
     - 428.3 to 534.5 ps (scratch run)
     - 426.9 to 531.2, then 458.3 to 499.3 ps
   * - After ``eco.tcl``'s repair: setup, hold (flow)
     - +15.4, +7.5 ps
     - +15.8, +14.9 ps
   * - Router violations left by the base route
     - 0
     - 2 (one short on M6, below)

The base route left one short on M6 at x = 399.93 um, y = 186.18 um, where the net of
a repeater (``net6630``, from the north channel down the east strip) ended on bank 3's
east edge against the bank's supply pin. ``eco_route.tcl`` routed that net again in
all 28 of its steps and put the short back each time (``eco_route: 2 router
violations left``). It now puts a blockage on the marker's layer, 0.5 um wider than
the marker all round, for its own route of those nets, and takes it away again
before writing the database: the net routed clean in three steps.

Sign-off of the top (``signoff run signoff/btb.toml -j 8``): SIGNOFF FAIL, 28 checks
passed, the die-area goal open and ``ir`` failed::

    FAIL  ir           1 of 2 items passed, 405 s
            fail drop/VDD: 2.3334 % (at most 2), 16.3 mV at _17204_ (192.402, 37.53)

Setup +15.8 ps at SS and hold +14.9 ps at FF in both modes, 0 router violations, DRC
0 (sampled windows), LVS passes, clock skew 61.6 ps and port skew 24.8 ps on the
views, clock slew 29.1 ps, power 126.8 mW at TT.

The drop lies on the south channel's top row, midway between two VDD straps on M7
(at x = 186.8 and 197.6 um, 10.8 um apart), where run 17 had its worst point too
(1.76% at x = 191.7 um). The rail's share of such a drop falls with the square of
the straps' distance, so the straps now stand 7.2 um apart (run 20).

The project's own checks on run 18 (``make check-clock-report check-bank-budgets
check-flat-timing CHECKS_THREADS=2``, build/checks18):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 18
   * - Flat clock skew, func mode, SS
     - 127.6 ps (FAIL)
     - 53.5 ps (PASS)
   * - Flat insertion, SS
     - 574.7 ps
     - 500.6 ps
   * - Spread of the scanner's flops, SS
     - 94.2 ps
     - 40.0 ps
   * - Spread of the top's own flops, SS
     - 74.9 ps
     - 42.8 ps
   * - Partition taps (first clock cell inside), SS
     - scanner 193.2, banks 234.7 to 262.5 ps
     - scanner 145.6, banks 234.8 to 239.0 ps
   * - Flat skew, FF
     - 57.7 ps
     - 48.3 ps
   * - Bank budgets, all four placements
     - FAIL (``u_bank1`` ``scan_out[0]`` -10.3 ps)
     - PASS (least margins: ``u_bank0`` ``scan_out[2]`` 4.5 ps in setup, ``u_bank2``
       ``lookup_valid`` 0.1 ps in hold)
   * - Flat timing, both modes
     - setup +1.2 ps, hold +1.8 ps
     - setup +15.6 ps (SS), hold +1.7 ps (FF)

The flat clock report read the same figures in shift mode as in func mode.

The routed top is ``runs/btb_routed_18.png``. ``runs/btb_ir_drop_18.png`` is the
flow's own drop map of the same layout (run 19's final report; its scale is the
flow's analysis, not sign-off's): the drop gathers in the top rows of the south
channel from about x = 120 to 210 um, under the banks' south edges. Within 12 um
of the worst point stand 92 XNOR2x2 cells and 77 scan flops among the logic; which
nets switch most there was not read.
