30: Delay cells for hold repair, probe on both partitions
========================================================

Runs: in the working checkout, ``make -j2 partitions`` (6 threads each, 31 minutes)
with the first form of ``flow/lib/hold_cells.tcl``, in which hold repair took the
kit's four delay cells (HB1xp67 to HB4xp67, regular threshold voltage) and setup
and design repair kept them out, then the sign-off command on both partitions
(``-j 6``). The scan chains were still stitched as in release 1.2. Beside them, one
timing session per choice of hold cell on release 1.2's bank at the clock stage
(run 29's ``4_cts.odb``, its 2,028 hold buffers taken out first), and the new
chain order built through the clock stage on both partitions.

Delay cells through the router and sign-off
-------------------------------------------

The repair picks one cell for a whole pass, by delay per area, and with all four
allowed it took HB4xp67 everywhere: 1,844 in the bank and 1,605 in the scanner.
Both layouts routed with no violation left, and the sign-off command passed DRC
(sampled windows) and LVS on both, so pin access and the kit's rules take the
delay cells. The bank signed off (SIGNOFF PASS, 29 checks; setup +31.0 ps, hold
+1.2 ps). The scanner did not: setup -9.2 ps at SS from ``fill_addr[15]`` to
``s0_words[14].lane_address.address[15]``, 4 endpoints, all on fill paths, and the
record check, whose cell area, power and wire length had fallen by more than 2%.

::

    btb_scanner  fail setup/func/SS: -0.009187 ns, fill_addr[15] to
                 s0_words[14].lane_address.address[15]$_DFF_P_/D; 4 of 4154 endpoints miss

HB4xp67 gives 46 ps at FF and 99 ps at SS (at a light load), 2.2 times over, where
BUFx2 gives 15 and 28 ps. A fill pin needs about 31 ps at FF past its pin buffer,
so one HB4xp67 overshoots by some 15 ps and takes about 33 ps more of the fill
path's setup at SS than the need requires. The fill paths were already the
scanner's tightest (+9.4 ps in run 29).

Which cell for which need
-------------------------

On the bank's clock-stage database, hold repair at the flow's 8 ps margin gave:

.. list-table::
   :header-rows: 1

   * - Hold cells allowed
     - Cells inserted
     - Area (um2)
     - Worst hold after (ps)
   * - BUFx2 (release 1.2)
     - 2,028
     - 147.8
     - +8.0
   * - HB4xp67
     - 1,792
     - 182.9
     - +2.8
   * - HB1xp67
     - 1,998
     - 116.5
     - +8.0
   * - HB4xp67 to -22 ps, then HB1xp67
     - 45 + 1,850
     - 112.5
     - +8.0
   * - HB4xp67 to -8 ps, then HB1xp67
     - 90 + 1,759
     - 111.8
     - +8.0
   * - HB2xp67 to -4 ps, then HB1xp67
     - 195 + 1,679
     - 112.1
     - +8.0

Nearly every bank endpoint needs a few picoseconds, so the count stays near one
cell per endpoint and the smallest cell wins. HB1xp67 gives a little more delay
than BUFx2 (16 against 15 ps at FF) in 0.058 um2 against 0.073. Where the need is
over 16 ps, two HB1xp67 take 0.117 um2 and one HB4xp67 0.102. Hold repair
therefore runs twice: HB4xp67 up to 16 ps under the margin, then HB1xp67 up to the
margin (``flow/lib/hold_cells.tcl``). The routed-database repair of the top uses
HB1xp67 for its few hold cells, with the same setup allowance as before.

Scan chains by clock branch
---------------------------

``flow/lib/stitch.tcl`` now groups the core flops by the clock gate (or port)
that clocks them, takes the groups from west to east, walks each in rows, and cuts
the chains from that order, equal within one flop. ``check-scan-shift`` counts the
hops between flops on different branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Hops across branches, release 1.2 (final netlist)
     - After (global placement)
     - Scan wire at global placement (um)
   * - ``btb_bank``
     - 1,751 of 3,083
     - 16 (17 branches)
     - 3,524 to 12,625
   * - ``btb_scanner``
     - 521 of 2,049
     - 52 (53 branches)
     - 3,100 to 5,626

The chains stay equal (bank 1,029, 1,029 and 1,028 flops; scanner 1,026 and 1,025).
Built through the clock stage with the delay cells of the first probe, the bank's
hold cells fell from 1,792 to 215 (1,611 to 34 on scan hops) and the scanner's from
1,615 to 1,215. The scan wires are longer, most of it in the bank's 16 L1 entry
branches, each of 138 flops spread over the same 19 by 120 um column. Its effect on
routing is read on run 31.

Fixes: the two-pass hold repair above, and the fill minimum at -15 ps by the
minimums' own rule (run 29's earliest fill arrival, -1.9 ps, less 10 ps, rounded
down), now that the top adds no margin of its own on the fill pins. Run 31 builds
both.
