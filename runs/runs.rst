Runs
====

One row per run that decided something. Timing is at the slow corner; "placed"
means ideal clocks and no extracted parasitics. Records are in the files named.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01
     - all
     - synthesis
     -
     -
     -
     -
     -
     - 1,487 / 1,708 / 2,572
   * - 02
     - ``btb_bank``
     - placed
     - +6.4
     - 0
     - -390
     - not run
     - not run
     - 2,079
   * - 02
     - ``btb_scanner``
     - placed
     - +16.6
     - 0
     - -502
     - not run
     - not run
     - 1,723
   * - 02
     - ``btb``, first
     - placed
     - -362
     - -227
     - +15
     - not run
     - not run
     - 2,905
   * - 02
     - ``btb``, count registered
     - placed
     - -216
     - -183
     -
     - not run
     - not run
     -
   * - 03
     - ``btb``
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - 04
     - ``btb_bank``
     - routed, sign-off run
     - +7.5
     - 0
     - -16.9 (FF)
     - 0
     - 2
     - 2,360
   * - 04
     - ``btb_scanner``
     - global route, stopped
     - +6.8 (after tree)
     - 0
     - +7.9
     - 47,655
     - not run
     - 1,959
   * - 05
     - ``btb_scanner``, 16.2 um
     - global route, stopped
     -
     -
     -
     - not converging
     - not run
     -
   * - 05
     - ``btb_bank``
     - routed, SIGNOFF PASS
     - +7.6
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 2,393
   * - 05
     - ``btb_scanner``, 21.6 um, fill 700 ps
     - routed, sign-off run
     - -6.7
     - -0.007
     - +5.5
     - 0
     - 0
     - 1,939
   * - 06
     - ``btb``
     - placed
     - -216
     - -251
     - -16.7
     - not run
     - not run
     - 3,057
   * - 06
     - ``btb``
     - clock tree (flow figures), global route stopped
     - -383
     - -313
     - +7.6
     - not converging
     - not run
     -
   * - 05
     - ``btb_scanner``, fill 680 ps
     - routed, SIGNOFF PASS
     - +16.5
     - 0
     - +6.1
     - 0
     - 0
     - 1,954
   * - 05
     - ``btb``, trial on the 10.8 um scanner
     - placed
     - -103
     - -69
     -
     - not run
     - not run
     -
   * - 05
     - ``btb``, data-multiplexed entry write (reverted)
     - placed
     - -183
     - -168
     -
     - not run
     - not run
     -
   * - 05
     - ``btb``, E0 and T3 regions (dropped)
     - global placement diverged; detailed placement failed
     -
     -
     -
     - not run
     - not run
     -
   * - 05
     - ``btb_bank``, inputs min 40 ps
     - routed, sign-off run (sdc failed)
     - +13.8
     - 0
     - +2.8
     - 0
     - 0
     - 2,335
   * - 05
     - ``btb_scanner``, threshold-voltage ECO (dropped)
     - sign-off run (7 opens)
     - -6.7
     -
     -
     - 0
     - 7 opens
     -
   * - 07
     - ``btb``, compare lanes (32c4843)
     - global route, stopped
     - -33.4
     - -6.2
     - -32.6
     - not converging
     - not run
     - 3,370
   * - 07
     - ``btb``, table fixed in the middle channel
     - placed
     - -346
     - -82
     - -32.7
     - 440,038 (first pass)
     - not run
     - 3,856
   * - 07
     - ``btb``, table fixed in three channels
     - global route, stopped
     - -118
     - -7.0
     - -32.5
     - 339,220 (first pass)
     - not run
     - 3,657
   * - 07
     - ``btb``, three channels and south-channel blockages
     - placed
     - -884
     - -203
     - -24.5
     - 483,981 (first pass)
     - not run
     - 3,865
   * - 07
     - ``btb``, staged write (74fe742)
     - placed
     - -23.9
     - -0.11
     - -31.2
     - 349,356 (first pass)
     - not run
     - 3,505
   * - 07
     - ``btb``, own clock trunk (f558289)
     - clock tree, repaired
     - +5.1
     - 0
     - +6.8
     -
     -
     -
   * - 07
     - ``btb``, global route of the tree (f558289)
     - global route, stopped in its fourth pass
     -
     -
     -
     - about 25,000 after 10 rounds (probe)
     - not run
     -
   * - 07
     - ``btb``, whole table fenced in three channels (trial)
     - detailed placement failed (DPL-0017)
     -
     -
     -
     - not run
     - not run
     -
   * - 07
     - ``btb``, scan chains balanced (53e44cb)
     - clock tree, repaired
     - +5.0
     - 0
     - +8.0
     -
     -
     -
   * - 08
     - ``btb``, 12 um south channel (53e44cb), rule off the clock nets
     - global route probe, 15 rounds
     -
     -
     -
     - 233,615
     - not run
     -
   * - 08
     - ``btb``, 18.21 um south channel
     - clock tree, global route probe
     - -100.7
     -
     - +8.0
     - 112,052 after 10 rounds
     - not run
     -
   * - 08
     - ``btb``, 23.88 um south channel
     - clock tree, global route probe
     - +5.6
     - 0
     - +8.1
     - 24,949 after 10 rounds
     - not run
     -
   * - 08
     - ``btb``, 29.82 um south channel (a8f2ae4)
     - placed
     - -8.2
     - -0.01
     -
     -
     -
     - 3,199 (23,397 cells, 13.2% SLVT)
   * - 08
     - ``btb``, 29.82 um south channel (a8f2ae4)
     - clock tree, repaired; global route
     - -7.0
     - -0.01
     - +8.0
     - 1,225 after 15 rounds
     -
     -
   * - 08
     - ``btb``, first pass to GDS (e8d6f7f), sign-off run
     - GDS, sign-off run (FAIL)
     - -566
     - -93.7
     - -82.6 (SS), -99.4 (FF)
     - 1,225 (global route)
     - 1,287 (router), 341 shorts
     - 3,346 (24,549 cells, 13.2% SLVT)
   * - 09
     - ``btb``, 33.06 um south channel, gaps closed
     - clock tree, repaired; global route probe
     -
     -
     -
     - 191 after 15 rounds
     - not run
     -
   * - 09
     - ``btb``, 35.76 um south channel, gaps closed (e031c73)
     - clock tree, repaired; global route with repair
     - -22.3 after the tree; +5.6 after the repair
     - -0.03; 0
     - +8.1; +3.8
     - 0 after 11 rounds
     -
     -
   * - 09
     - ``btb``, layer-choice probes on the tree database (scratch sessions)
     - global route
     - -480.6 stock; -519.3 clock on M4 to M7; -527.3 M2 and M3 derated; -28.8 resistance-aware
     -
     - +1.5 resistance-aware; -316.7 clock on M4 to M7
     - 0; 0; 1,770; 0
     - not run
     -
   * - 09
     - ``btb``, placement density 0.45 trial (scratch, stopped after one detailed-route round)
     - global route with repair; first detailed-route round
     - +6.8 after the repair
     -
     - +3.8
     - 0
     - 15,310 after the first round (19,110 at 0.60)
     -
   * - 09
     - ``btb``, base layout (e031c73), sign-off in parts
     - GDS, sign-off run (FAIL)
     - -112.7
     - -19.6
     - -12.1 (FF)
     - 0 (global route)
     - 20 (router), 5 shorts
     - 3,368.5 (24,593 cells, 13.5% SLVT)
   * - 09
     - ``btb``, repair on the routed database (eco.tcl of aafd813), whole sign-off run
     - GDS, sign-off run (FAIL)
     - -621.7
     - -19.0
     - +1.9
     - 0 (global route)
     - 6 (router), 2 shorts; 21,716 V6 spacing (210 windows)
     - 3,384.7 (24,749 cells, 14.0% SLVT)
   * - 09
     - ``btb``, repair on the routed database (eco.tcl of beafb8e), sign-off without drc
     - GDS, sign-off run (FAIL)
     - -337.6
     - -26.3
     - passes
     - 0 (global route)
     - 17 (router), 9 shorts
     -
   * - 10
     - ``btb``, base layout (cut pitch on the grid's M2 to M7 connect, density 0.45,
       margins 40 ps setup and 20 ps hold), whole sign-off run
     - GDS, sign-off run (FAIL)
     - -57.7
     - -6.1
     - -1.5 (FF)
     - 0 (global route)
     - 25 (router), 23 shorts; DRC passes (210 windows)
     - 3,578.1 (26,639 cells)
   * - 10
     - ``btb``, repair on the routed database by threshold-voltage swaps (eco.tcl
       of this run), whole sign-off run
     - GDS, sign-off run (OPEN)
     - +0.0
     - 0
     - +4.6 (FF)
     - 0 (global route)
     - 25 (router), 23 shorts; DRC passes (210 windows)
     - 3,578.1 (26,639 cells, 14.3% SLVT)
   * - 11
     - ``btb``, base layout (grid stacks of two via columns), the repair script's
       figures on its extracted parasitics
     - GDS
     - -57.8
     - -5.6
     - -9.3 (FF)
     - 0 (global route)
     - 0 (router)
     -
   * - 11
     - ``btb``, threshold-voltage swaps (eco.tcl of 2c5b7d2), the script's figures;
       the routing repair's trial stopped on 3 markers
     - GDS
     - -13.5
     - -0.014
     - -1.0 (FF)
     - 0 (global route)
     - 0 (router)
     -
   * - 12
     - ``btb``, base layout (scan_out[15] alone timed against reg_clk), the repair
       script's figures
     - GDS
     - -76.2
     - -9.8
     - -10.2 (FF)
     - 0 (global route)
     - 0 (router)
     -
   * - 12
     - ``btb``, swaps and the routing repair (make btb-eco of 2c5b7d2), whole
       sign-off run
     - GDS, sign-off run (PASS)
     - +13.1
     - 0
     - +6.3 (FF)
     - 0 (global route)
     - 0 (router); DRC passes (210 windows)
     - 3,569.3 (26,606 cells, 14.8% SLVT)
   * - 13
     - ``btb_scanner`` attempt 1, 387.99 x 10.53 um, density 0.60
     - global route
     -
     -
     -
     - 134
     - not run
     -
   * - 13
     - ``btb_scanner`` attempt 2, density 0.55
     - global route (incremental route after repair failed, GRT-0232)
     -
     -
     -
     - in the middle
     - not run
     -
   * - 13
     - ``btb_scanner`` attempt 3, ``cross_page`` pins interleaved (build 3)
     - GDS, sign-off run (FAIL)
     - -25.5
     -
     - +2.7
     - 0 (after 7 rounds)
     - 0 (router)
     -
   * - 13
     - ``btb_scanner`` build 6 (clock gates in pairs, 25 ps setup margin)
     - GDS, sign-off run (PASS)
     - +8.7
     - 0
     - +3.4 (FF)
     - 0
     - 0 (router); DRC passes
     - 2,168.4 (50.7% placed)
   * - 14
     - ``btb`` A1, two compare lanes, table free, 12 um south channel
     - tree step, stopped; probe of the global route without the tree
     - -375.8
     - -74.2
     -
     - 190,802 (probe)
     - not run
     -
   * - 14
     - ``btb`` A2, A1 with the entry flops fixed as an array
     - placement, stopped
     - -1,249.6
     - -345.1
     -
     - not run
     - not run
     -
   * - 14
     - ``btb`` A3, table as an array in the 12 um north channel
     - tree step, stopped; probe
     - -231.1
     - -53.7
     -
     - 52,765 (probe)
     - not run
     - 2,729 (placed)
   * - 14
     - ``btb`` A4, A3 with T3's pointer registers under the array
     - tree step, stopped; probe
     - -108.7
     - -22.6
     -
     - 57,601 (probe)
     - not run
     -
   * - 14
     - ``btb`` A5, A1 with a 20.1 um south channel
     - placement; probe
     - -68.4
     -
     -
     - 3,915 (probe)
     - not run
     -
   * - 14
     - ``btb`` A7, A1 with a 22.8 um south channel
     - placement; probe
     - -28.1
     -
     -
     - 47 (probe)
     - not run
     -
   * - 14
     - ``btb`` A6, A1 with a 25.5 um south channel
     - placement; probe
     - -52.3
     -
     -
     - 0 (probe)
     - not run
     -
   * - 17
     - ``btb``, two lanes, 25.5 um south channel, base layout (``eco.tcl``'s
       figures)
     - GDS
     - -45.5
     -
     - +0.5
     - 0 (global route)
     - 0 (router)
     -
   * - 17
     - ``btb``, swaps and the routing repair (make btb-eco), whole sign-off run
     - GDS, sign-off run (goal open)
     - +15.7
     - 0
     - +6.5 (FF)
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - 3,013.5 (22,370 cells)

   * - 18
     - ``btb_scanner``, build 7: tree without gate insertion delays, gate branches
       balanced
     - GDS, sign-off run
     - +16.8
     - 0
     - +6.3 (FF)
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - 2,186.9
   * - 18
     - ``btb`` on scanner build 7, branches balanced on the routed layout, whole
       sign-off run
     - GDS, sign-off run (IR fails, goal open)
     - +15.8
     - 0
     - +14.9 (FF)
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - 3,021.9 (22,406 cells)
   * - 19
     - first attempt at 5061f1d: ``make -j2 signoff`` stopped in the bank's floorplan
       (ORD-0007, the flow's steps run in parallel)
     - floorplan (failed)
     -
     -
     -
     -
     -
     -
   * - 19
     - every level, ``make -j2 signoff NUM_CORES=8`` from a clean checkout (release
       1.0)
     - GDS, sign-off runs, own checks
     - as run 18
     - 0
     - as run 18
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - as run 18 (DEF of every level equal)
   * - 20
     - ``btb`` with M7 straps 7.2 um apart (trial, not in release 1.0)
     - GDS, sign-off run
     - +16.6 (flow); flat +2.9
     - 0
     - +10.9 (flow); flat +1.5
     - 0 (global route)
     - 0 (router)
     - 2,999.6 (22,219 cells)
   * - 21, 22
     - first attempts at 3ee4cb9, in the working checkout and in a clean one: the
       new stamp check stopped the top's synthesis stamp on a make variable that held
       the budget views' prefix (mended in a7f76d5)
     - synthesis stamp (failed)
     -
     -
     -
     -
     -
     -
   * - 21
     - ``btb`` with the bank's budget views in its flow and M7 straps 7.2 um apart
       (partitions rebuilt by the new stamps, to the same layouts)
     - GDS, sign-off run, flat checks
     - +5.3 (sign-off); flat +2.7
     - 0
     - +6.8 (sign-off); flat +1.3
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - 3,019.3 (22,440 cells)
   * - 22
     - every level, ``make -j2 signoff NUM_CORES=8`` from a clean checkout, then
       ``make handoff`` and the release runs (release 1.1)
     - GDS, sign-off runs, own checks, hand-off views
     - as run 21
     - 0
     - as run 21
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - as run 21 (DEF of the top equal to run 21's, of the partitions to run 19's)
   * - 23
     - ``btb`` trial A8: the page table's entries fixed in the gap between the
       middle banks, every channel 12 um (not in the top's flow)
     - placed, global route probe (no clock tree)
     - -481.4 (placed, after the placement repair); -2,398.0 (probe)
     - -139.6 (placed)
     - not run
     - 133,051 (probe)
     - not run
     - 3,028.3 (22,648 cells, placed)
   * - 24
     - ``btb`` with the trunk's 13 nets at twice the width and spacing on M5 and M6,
       and the global route's repair in route_end.tcl (working checkout, f1fe975;
       stopped after the detailed route)
     - detailed route
     - -44.4 (global route, after its repair)
     - -4.4 (global route)
     - -1.1 (global route)
     - 0 (global route)
     - 193 (router, all on the trunk's nets)
     - not read
   * - 25
     - ``btb`` with the global route's repair in route_end.tcl and the trunk at the
       default rule (working checkout, df61fee)
     - GDS, flat checks (no sign-off run)
     - -37.3 (global route); +5.3 (flow, after the repair on the routed database);
       flat +2.7
     - 0
     - +20.0 (global route); flat +1.3
     - 0 (global route)
     - 0 (router)
     - as run 21 (final DEF and netlist equal to run 21's)
   * - 27
     - ``btb`` timing what-if: ``clk_leaf_north_0``'s root 10 to 50 ps later (cell
       derate on run 25's layout; nothing placed or routed)
     - flat timing session
     - flat +2.7 (unchanged)
     -
     - flat +1.3 (unchanged)
     -
     -
     - as run 25; flat skew at SS 97.1 ps, 82.7 ps with 20 ps or more
   * - 26
     - every level, ``make -j2 signoff NUM_CORES=8`` from a clean checkout of df61fee
     - GDS, sign-off runs, own checks
     - as run 22
     - 0
     - as run 22
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - as run 22 (final DEF of every level equal)
   * - 28
     - ``btb_bank`` and ``btb_scanner`` with minimum input delays and no
       ``INPUT_HOLD_MARGIN``; ``btb`` with the scanner's fast budget view (working
       checkout, c73b3c8)
     - partitions: GDS and sign-off; top: stopped in the detailed route
     - bank +24.0, scanner +13.7 (sign-off); top -74.5 (global route)
     - 0
     - bank +2.1, scanner +5.4 (sign-off); top +19.8 (global route)
     - 0 (global route)
     - not run (top)
     - 2,360.9 / 2,140.8; top 3,715 hold buffers at the clock stage
   * - 29
     - every level, ``make -j2 signoff NUM_CORES=8`` from a clean checkout of
       82a8b40, resumed at 71e9b08 after the ECO stage stopped (release 1.2)
     - GDS, sign-off and release runs, own checks, hand-off
     - -0.3 (global route); -10.0 routed, +18.4 after the ECO; sign-off +18.4; flat
       +18.4
     - 0
     - sign-off +9.5; flat +0.7
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - 2,202.7 / 2,360.9 / 3,070.1
   * - 30
     - ``btb_bank`` and ``btb_scanner`` with HB4xp67 for hold (probe, working
       checkout)
     - GDS and sign-off
     - bank +31.0, scanner -9.2 (sign-off, fill paths)
     - 0
     - bank +1.2, scanner +6.0 (sign-off)
     - 0 (global route)
     - 0 (router); DRC and LVS pass
     - 1,844 and 1,605 HB4xp67
   * - 31
     - every level with delay cells, chains by clock branch and the scanner's
       budgets (working checkout); the top's first attempt stopped in its global
       placement on a chain trace
     - GDS, sign-off, flat checks
     - top -79.0 (global route, budget views); sign-off +17.2; flat -0.0
     - 0
     - sign-off +12.5; flat +3.9
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - 2,034.3 / 2,217.0 / 2,953.6
   * - 32
     - every level, ``make -j2 signoff NUM_CORES=8`` from a clean checkout of
       944b37a (release 1.3)
     - GDS, sign-off runs, own checks
     - as run 31 (final DEF of every level equal)
     - 0
     - as run 31
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - as run 31
   * - 33
     - every level rebuilt at 7fcfb6a (release 1.3's flow) in an empty build
       folder, sign-off and the own checks of 26d8717 (per-level targets,
       ``reg_clk`` insertion)
     - GDS, sign-off runs, own checks
     - as run 31 (final DEF of every level equal); flat -0.0
     - 0
     - as run 31; flat +3.9
     - 0 (global route)
     - 0 (router); DRC passes (sampled windows)
     - as run 31
