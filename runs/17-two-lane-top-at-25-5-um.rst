17: The two-lane top on a 25.5 um channel, with the estimate and partition queries
==================================================================================

Runs: the top rebuilt by ``make btb-eco`` from synthesis at 8 threads, on the RTL of
runs/13 to runs/15 (two compare lanes, the scanner's ``cross_page`` outputs), with the
25.5 um south channel of runs/14 and the new scanner (387.99 x 10.53 um). The top was
placed and repaired against the views of an earlier build of that scanner, the one
of 00:27, and signed off with the final build 6 (runs/13), whose LEF pins are the
same. The bank was not rebuilt: its RTL, flow and views are those of runs/08. A pre-flight of the same
flow in a scratch folder, with an earlier build of the new scanner, went as far as
the global route's repair.

Why the base layout lost 104 ps after routing
---------------------------------------------

Run 12's base layout read +27.5 ps of setup after the repair at the global route
(``5_1_grt.log``; the run-12 record first gave the hold repair's +20.0 ps there) and
-76.2 ps once routed and extracted. We read both databases again and timed the 20
worst routed endpoints through the same pins. They all start at
``page_table.staged_first[32]`` and stay inside the top, so the partitions' views
play no part. Each lost 130 to 149 ps, about three quarters of it in the data path
and a quarter in the clock:

.. list-table::
   :header-rows: 1

   * - Part of the path to ``page_table.head[7]``
     - Global route
     - Routed
     - Change
   * - Launch clock at ``staged_first[32]/CLK``
     - 480.9 ps
     - 505.7 ps
     - +24.8 ps
   * - Capture clock at ``head[7]/CLK``
     - 425.4 ps
     - 417.3 ps
     - -8.1 ps
   * - Data, clock pin to D
     - 1,023.4 ps
     - 1,122.0 ps
     - +98.6 ps

There were no detours: the routed wires of these paths are 12% shorter than the
global route's and on the same layers, mostly M6. The estimate's capacitance is low
for the long nets in the table's dense box, 0.160 fF/um against 0.203 fF/um extracted
(``net7865`` 18.6 against 25.8 fF), and the routed nets have two to three times the
vias that the global route counts. Over the whole top the estimate is right on
average, so the excess is coupling among dense neighbours. With R and C of M2 to M7
at 1.25 times the platform's values, the global route's estimate of run 12 read
-70.5 ps and 270 failing endpoints, against -76.2 ps and 216 routed. The top's
``route.tcl`` now sets that factor for the global route's repair only; later stages
load the platform's values again.

The rest is the clock: the trunk's east branch runs twice 215 um on M6 at minimum
width, with 120 vias where the estimate counts 44, and launch and capture groups that
were within 10 ps in both estimates came out 23.7 ps apart routed.

Partition facts by query
------------------------

``clock_taps.tcl`` delays each tap against the partitions' own insertion, and the
top's scan stitch puts a share of its flops ahead of each partition chain. Both were
numbers in the flow (233 and 262 ps, 21 flops). They now come from the partitions'
final databases, in an OpenROAD session of their own (``flow/lib/partition_query.tcl``):
the mean clock arrival over the registers at SS with the partition's own SDC and
parasitics, and the chain lengths traced from each ``scan_in`` pin. On run 12's
partitions the query returns 232.7 and 262.3 ps and a share of 21. The new scanner
reads 305.7 ps, which the old number would have missed by 44 ps::

    Partition btb_bank: insertion 232.7 ps at SS, chains 0 1029 1 1029 2 1028
    Partition btb_scanner: insertion 305.7 ps at SS, chains 0 1026 1 1025
    Scan share: 21 of 2391 own flops ahead of each of 14 partition chains (mean 1028.2 flops)

The pre-flight stopped in the tree step on a clock buffer that the tree builder had
left without a load (``invalid command name "NULL"`` in ``clock_registers``); the
procedure now passes over such a buffer.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12 (35.76 um, four lanes)
     - Run 17 (25.5 um, two lanes)
   * - Placement, after the repair and detailed placement
     - +6.9 ps, then -28.8 ps
     - +4.3 ps, then -19.1 ps
   * - After the tree and its repair
     -
     - setup +1.4 ps, hold +20.0 ps; balance target 485.8 ps (``clk_tap_bank3``)
   * - Global route
     - no overflow; setup +27.5 ps after the repair
     - no overflow; setup -40.1 ps after the repair on the 1.25 estimate (worst at
       ``u_scanner/fill_valid``), hold +20.0 ps; 23 minutes
   * - Detailed route
     - 29 minutes, 0 violations after 5 rounds
     - 29 minutes, 14.2 GB, 0 violations after 9 rounds (9,548, 1,730, 1,290, 121,
       22, 13, 1, 1, 0)
   * - Base layout (``eco.tcl``'s figures on the extracted parasitics)
     - setup -76.2 ps, hold -10.2 ps, 3 slew pins
     - setup -45.5 ps, hold +0.5 ps, no slew pin
   * - After the swaps
     - setup +5.5 ps, hold -2.6 ps
     - setup +6.3 ps, hold +5.3 ps

The global route's estimate now reads the routed base within 5 ps (-40.1 against
-45.5 ps), where run 12's was 104 ps apart.

The routing repair
------------------

The routing repair (``flow/lib/eco_route.tcl``) buffered two hold endpoints and
routed seven nets again, three of them neighbours of the new cells, with 23,249
nets held. Its first router step left 59 violations, the next two 2 and 0.

Why the first step leaves violations was found on run 12's layout, in copies of
its databases. Replayed with nothing changed and every wire held, the step leaves
none; with the same 20 nets unrouted as in run 12 it leaves exactly the script's
253, and every marker names one of those nets (196 against a held wire, 43 among
themselves, 14 against the grid), in the page table's densest box. Reloading the
database, the FIXED wires, the fill cells, pin access and the step's settings (8
maze rounds and costs of 32 gave 282) are not the cause. The nets are: 14 of the
20 are neighbours taken out whole because a piece of them lies near a new cell,
several of them long page-table nets of up to 90 um and 72 pins, and about 760 um
of wire must find tracks in that box while everything else is held. Taking out
only the nearby pieces of the neighbours was not tried.

What was not taken into this run
--------------------------------

- A replacement of the top's ``global_route`` wrapper by explicit repair steps in
  ``route_end.tcl`` (with ``SKIP_INCREMENTAL_REPAIR``) gave the same instances,
  connections and guides as run 12 when run on a copy of its tree-stage database.
  It was not put into this build, which was already under way.
- The ``detailed_placement`` wrapper cannot be replaced by the top's hooks alone:
  two of its legalizations happen inside scripts that the partitions share
  (``place_repair.tcl``, ``clock.tcl``), so removing it needs a line in each, which
  reruns the partitions' placement and tree stages. It stays.
- The clock trunk still routes without a non-default rule, and the groups are
  balanced on the placement estimate, not on routed parasitics. Neither was tried.
- The repairs' margins (15 ps setup, 6 ps hold) were not derived again; the
  difference between flat timing and sign-off on this layout is given below.

Sign-off
--------

``signoff run signoff/btb.toml -j 8`` on the repaired top passed 27 checks and
reported the die-area goal as open (listed in signoff/pending). Its first run
also failed ``levels``, because the partitions' own runs were still going when it
started, and ``record``, whose figures moved with the outline. Both partitions
then gave SIGNOFF PASS (``btb_bank`` 29 checks, ``btb_scanner`` 27, the scanner
with ``--record``), and the top's run was made again with ``--record``::

    PASS  slack  setup/func/SS 0.015656 ns, hold/func/FF 0.006463 ns
    PASS  electrical  slew/func/SS 0 pins over; worst wire9211/A 0.2907 ns (at most 0.32)
    PASS  ir  drop/VDD 1.762 % (at most 2), drop/VSS 1.4924 %
    PASS  lvs  0 shorts, 0 of 23260 nets open
    OPEN  goals  die_area_um2: 93546 (at most 88500)
    SIGNOFF OPEN btb (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 17
   * - Die
     - 411.972 x 248.40 um (102,330 um2)
     - 411.972 x 227.07 um (93,547 um2)
   * - Top's own cells
     - 3,569.3 um2, 26,606 cells
     - 3,013.5 um2, 22,370 cells
   * - Synthesized cells of the top
     - 22,537
     - 17,686
   * - Setup at SS, hold at FF (sign-off)
     - +13.1 ps, +6.3 ps
     - +15.7 ps, +6.5 ps
   * - Worst slew pin
     - 0.316 ns
     - 0.291 ns
   * - IR drop, VDD and VSS
     - 1.33%, 1.19%
     - 1.76%, 1.49%
   * - Power on the workload (TT)
     - 126.8 mW
     - 118.9 mW
   * - Wire length
     - 393,090 um
     - 312,829 um

The IR drop rose from 1.33% to 1.76% (worst at x = 191.7, y = 37.5 um, at the top
of the south channel); why was not analysed. It stays under the 2% limit.

Flat timing across the three levels (``make check-flat-timing``, both netlists and
sign-off's SPEFs, one corner a session) read setup +1.2 ps at SS and hold +1.8 ps at
FF, in both modes. Against sign-off on the partitions' views (+15.7 and +6.5 ps),
that is 14.5 ps of setup and 4.7 ps of hold that the views do not see, which the
repairs' margins of 15 and 6 ps cover, so they stay as they are.

The project's own checks
------------------------

On the final layouts of the three levels (``CHECKS_BUILD=build/checks17``, 3 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-flat-timing``
     - PASS: setup +1.2 ps (SS), hold +1.8 ps (FF), both modes
   * - ``check-clock-report``
     - FAIL at SS: insertion 574.7 ps (limit 600), skew 127.6 ps (limit 100). At
       FF 355.0 and 57.7 ps pass.
   * - ``check-bank-budgets``
     - FAIL: ``u_bank1`` ``scan_out[0]`` in func mode at SS needs 710.3 ps outside
       the bank against its 700 ps budget; every other group holds in all four
       placements, and shift mode and FF pass
   * - ``check-scan-shift``
     - PASS: 16 chains, 200 bits each through up to 1,050 flops
   * - ``check-four-state``
     - PASS
   * - ``check-channel-cuts``
     - PASS: at most 802 nets on 909 usable tracks (x = 206 um), no overflow
   * - ``check-targets``
     - FAIL on the 25.5 um channel only (listed): scanner 50.7%, SLVT 16.0%, hold
       buffers 8.01% of the cell area
   * - ``check-floorplan``
     - FAIL on the die height only (listed), PASS for both partitions

The clock report's skew comes from two places::

    Partition taps, at the first clock cell behind the clk pin
      u_scanner 193.2   u_bank0 234.7   u_bank1 240.4   u_bank2 262.5   u_bank3 262.3
    Flops by level       flops  earliest    latest      skew
      btb                 2313     471.6     546.4      74.9
      u_scanner           2051     480.5     574.7      94.2
      u_bank0             3086     447.2     474.2      27.0

The new scanner's own flops spread over 94.2 ps along its 388 um strip, against
45.6 ps for the 21.6 um scanner of run 12, and the taps of banks 2 and 3 come 28 ps
after bank 0's: the tap script balances on the placement estimate, and the routed
east branch is slower (see above). Both are listed in signoff/pending. Mending
them needs a scanner clock tree with less spread along the strip and a tap
balance on routed parasitics, and then a rebuild of the scanner and the top.

The hand-off views of this layout were written by ``make handoff-views`` (44 s),
after the top's three timing views had been written from its repaired database
by the flow's views script one corner a session; ``make btb-views`` itself was not
used, since the top's stamps follow the scanner's views, which changed after the
top was built (to build 6 of runs/13, with the same pins), and it would
have rebuilt the top. The top's GDS holds the scanner once and the bank four times,
each identical to its own GDS, and the SRAM as an empty cell.

What was not run: ``make signoff`` from a clean checkout on this design, ``make
handoff`` itself, and the release run.
