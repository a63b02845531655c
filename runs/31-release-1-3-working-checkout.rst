31: Delay cells, chains by clock branch and the scanner's budgets, working checkout
==================================================================================

Runs: in the working checkout, ``make btb_bank-views`` and ``make
btb_scanner-views`` (6 threads each, side by side, 33 and 28 minutes), the sign-off
command on both partitions (``-j 3`` each, with ``--record``), then ``make btb-eco``
(8 threads). The top's first attempt stopped in its global placement, where
``flow/lib/partition_query.tcl`` traced the bank's chains through buffers,
inverters and latches but not through delay cells ("the chain from scan_in[0]
breaks after 552 flops"). The trace now passes delay cells too, and the second
attempt ran from the global placement on.

What changed against release 1.2: hold repair with the delay cells in two passes
(runs/30), the chains stitched by clock branch, the fill minimum at -15 ps with the
scanner owning the fill hold (its fast budget view lowers the fill pins' hold by the
top's margin), the scanner's slow budget view in the top's flow, and the scanner's
fill budgets in shift mode (2,040 ps in, 2,060 ps out).

Partitions
----------

Both partitions signed off on their first build.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells, run 29
     - Hold cells, run 31
     - Sign-off, run 31
   * - ``btb_bank``
     - 2,233 BUFx2, 162.8 um2 (6.90%)
     - 44 HB4xp67 and 237 HB1xp67, 18.3 um2 (0.83%)
     - PASS (28): setup +20.4 ps, hold +7.9 ps, 27.91 mW
   * - ``btb_scanner``
     - 3,470 BUFx2, 253.0 um2 (11.48%)
     - 545 HB4xp67 and 678 HB1xp67, 95.2 um2 (4.68%)
     - PASS (27): setup +22.1 ps, hold +3.9 ps, 7.58 mW

The bank's cell area fell from 2,360.9 to 2,217.0 um2 and the scanner's from
2,202.7 to 2,034.3 um2. The bank's wire grew from 129,219 to 135,151 um with the
longer scan hops, and it routed with no violation left after five rounds, as
before. Its hold at sign-off is +7.9 ps (+2.1 ps in run 29), on an L1 entry to the
E2 slot register. The scanner's worst setup path is now a fill path at +22.1 ps,
behind the HB4xp67 at the pin (106 ps at SS), and its worst hold +3.9 ps on a
``skid_cross_page`` register. The chains crossed branches 16 times in the bank and
52 times in the scanner on the final netlists (``make check-scan-shift``), and both
shift.

Top
---

The top built from its global placement in 68 minutes. Its clock stage took 19
HB4xp67 and 898 HB1xp67 for hold (2,487 BUFx2 in run 29), and the global route's
repair 72 and 91 more. On the flow's views, which now hold the scanner's maximums,
setup read -34.8 ps after the clock stage and -79.0 ps after the global route,
nearly all on the 400 fill paths, whose budget the top's data path cannot reach
(plan, section Partition port budgets), and on two of bank 0's ``scan_out`` paths.
The detailed route ended with no violation. The repair on the routed database
went from -63.4 ps to -21.3 ps on the views; it took the scanner's tap to a slower
flavour and 339 cells to SLVT, and the routing repair found nothing to mend.

Sign-off and own checks (working checkout)
------------------------------------------

The top's sign-off gave SIGNOFF OPEN (29 checks pass, the die-area goal open):
setup +17.2 ps, hold +12.5 ps, 126.08 mW. check-bank-budgets passes for every
bank placement and for the scanner, maximums included. check-flat-timing fails in
functional mode at SS with -0.0 ps (a miss under 0.05 ps) from bank 3's
``e3_slot[1]`` to ``predict.target[12]``: flat timing reads that path about
17 ps worse than the top's views, and the routed repair aims at 15 ps over the
views (``flow/lib/eco_guards.tcl``). Flat hold is +3.9 ps, on the scanner's scan
hop from ``skid_cross_page[128]`` to ``skid_cross_page[15]``, which the scanner's
own sign-off reads the same. check-targets counts 1.83% of the design's cell area
in hold cells.
