12: Chain outputs on clk, and the repair that routes
====================================================

Runs: the top rebuilt by ``make btb-eco`` at 8 threads from synthesis (80 minutes
with both repairs; the SDC is among synthesis's inputs), then ``signoff run
signoff/btb.toml`` on the repaired layout, twice (below), and the project's own
checks. The partitions are those of run 08.

Changes
-------

- Only scan_out[15] is timed against reg_clk in the functional SDC (runs/11,
  design review R26).
- ``flow/lib/eco_route.tcl`` leaves out nets that reach no cell, after its first
  trial gave a port's net wide wires and stopped on three markers at the pin.

The flow
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - Setup after the repair at the global route (flow)
     - +15.5 ps
     - +27.5 ps (first given here as +20.0 ps, which is the hold repair's last
       figure; corrected from 5_1_grt.log in runs/17)
   * - Detailed route
     - 34 minutes, 0 violations after 8 rounds
     - 29 minutes, 14.4 GB, 0 violations after 5 rounds (12,685, 2,836, 2,266, 132, 0)
   * - Base layout (eco.tcl's figures on the extracted parasitics)
     - setup -57.8 ps, hold -9.3 ps, 7 slew pins
     - setup -76.2 ps, hold -10.2 ps, 3 slew pins
   * - After the swaps
     - setup -13.5 ps, hold -1.0 ps, 7 slew pins
     - setup +5.5 ps, hold -2.6 ps, 1 slew pin
   * - After the routing repair
     - not routed (trial stopped on 3 markers)
     - 1 slew buffer, 2 hold buffers, 20 nets routed again, 0 violations

The swaps took 361 cells to SLVT on 250 endpoints under the 15 ps margin, 23 to a
slower flavour for hold, 55 clock buffers of the early north groups to RVT, and the
scanner's tap and one delay buffer above it to RVT. The routing repair then
buffered the one net over the slew limit half way along it, put a hold buffer
ahead of the two endpoints still under 6 ps of hold, and routed 20 nets (14 of
them nets whose wires lay over the 3 new cells) with 27,453 others held::

    eco_route: step 0, 253 violations
    eco_route: step 2, 17 violations
    eco_route: step 5, 8 violations
    eco_route: step 7, 3 violations
    eco_route: step 9, 0 violations

Sign-off
--------

The first whole run (8 jobs, with ``--record``) passed every check but the
three whose pending rows were now stale: electrical, routing and lvs each failed
with "nothing fails under the pending row", which is how sign-off asks for a
row to be removed. The rows btb:electrical, btb:routing and btb:lvs were removed
from ``signoff/pending``.

The second whole run, ``signoff run signoff/btb.toml -j 8 --record`` with those
rows gone (29 minutes, most of it DRC)::

    SIGNOFF PASS btb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is signed off. With the partitions' own passes (runs/05 and runs/08, and
again below), every level has SIGNOFF PASS.

From the report of the first run (the second reads the same layout)::

    PASS  slack       setup/func/SS 0.013115 ns, u_scanner/slot_page[14] to page_table.head_mask[19]
                      hold/func/FF 0.006312 ns, predict.page4[15] to page_table.entry[31].page[27] (SI)
                      setup/shift/SS 4.3188 ns, hold/shift/FF 0.006312 ns
    PASS  electrical  slew/func/SS: 0 pins over; worst place7174/Y 0.316 ns (at most 0.32)
    PASS  clocks      port_skew/func/SS/clk: 0.040355 ns (at most 0.0588); 0 of 134 over
    PASS  routing     0 violations, 0 shorts, 0 of 27475 signal nets open
    PASS  lvs         0 shorts, 0 of 27477 nets open
    PASS  drc         0 violations; the deck ran on 210 of the die's 1050 windows
    PASS  ir          VDD 1.3293%, VSS 1.1877% (at most 2)
    PASS  power       126.8 mW on the workload at TT (119.5 mW of it the partitions' own runs)

The narrower grid stacks raised the static drop from 1.02% and 1.01% (run 10) to
1.33% and 1.19%, inside the top's 2%. The worst slew pin, place7174/Y at 0.316 ns,
has 4 ps to spare.

The routing repair changed no held wire: comparing the NETS sections of the base
and repaired DEF, 17 nets have a new route and 3 are new, exactly the 20 that the
repair routed again, and the other 27,455 are the same text.

The project's own checks on the repaired top, with the partitions' final netlists
and SPEFs (``make check-...`` with ``CHECKS_THREADS=2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 12
   * - ``check-flat-timing``
     - FAIL: setup -10.7 ps (SS), hold -0.0 ps (FF), func mode
     - PASS: setup +7.3 ps (SS), hold +2.0 ps (FF) in func mode; +4,318.8 and
       +7.6 ps in shift mode
   * - ``check-clock-report``
     - PASS: insertion 535.5 ps, skew 78.3 ps at SS
     - PASS: insertion 528.0 ps, skew 85.3 ps at SS; 340.4 and 57.8 ps at FF
   * - ``check-scan-shift``
     - PASS
     - PASS: 16 chains, 200 bits each through up to 1,050 flops
   * - ``check-four-state FOUR_STATE=final``
     - PASS
     - PASS
   * - ``check-channel-cuts``
     - PASS
     - PASS: the south channel's cut at x = 206 um carries 1,245 nets against
       1,275 usable tracks, no overflow
   * - ``check-targets``
     - FAIL: scanner utilization, south channel
     - FAIL, the same two: scanner utilization 21.5%, south channel 35.76 um;
       SLVT 14.4% of 100,282 cells, hold buffers 7.18% of the cell area
   * - ``check-floorplan``
     - FAIL on the scanner and the top
     - FAIL on the same two (scanner utilization; die height 248.40 um against
       224.64 um), PASS on the bank

The flat figures are tighter than sign-off's on the views, by 5.8 ps in setup and
4.3 ps in hold, close to the gap that set the repairs' margins. The row
check-flat-timing was removed from ``signoff/pending``.

``make signoff`` from a clean checkout
--------------------------------------

A clone of the repository with an empty build folder built both partitions with
``make partitions`` at e0ec4d3 (their files did not change after it), then ran
``make signoff NUM_CORES=6`` at later commits, which rebuilt the top from
synthesis, ran both repairs, the sign-off command on each level and the own
checks. The clone's partition netlists, DEFs, SPEFs (all but the date line) and
Liberty views equal the main build's, and so do the top's base and repaired
netlists and DEFs (sha1), since every level runs at a fixed thread count.

At 2fc3bdc::

    SIGNOFF PASS btb_bank: 27 passed
    SIGNOFF PASS btb_scanner: 26 passed
    SIGNOFF PASS btb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(lock is not applicable there, since the clone has no locked limits beside it to
compare with.) The attempt before, at 8368dc3, ended SIGNOFF FAIL on the top's record check
alone: runs/signoff.csv still held run 10's figures (wire length 401,950 um against
393,090, 418 excepted endpoints against 388), and run 12's recorded figures only
landed with 2fc3bdc. A try with ``NUM_CORES=8`` began to rebuild the scanner, since
the partitions' threads followed NUM_CORES. It was stopped in its first stage, and
the Makefile now pins the partitions at 6 threads as it pins the top at 8.

The own checks in the same run gave the figures of the main build: flat timing,
clock report (528.0 ps and 85.3 ps at SS), scan shift, channel cuts and four-state
pass, and check-targets and check-floorplan fail on the two listed misses, so
``make signoff`` ended with exit status 2 after 56 minutes (this last pass rebuilt
nothing but the scanner's floorplan stage, whose results came out the same).

``make handoff`` then wrote the hand-off views again into ``build/handoff``; only
the top's changed (its three timing views and LEF from run 12's layout, one corner
a session, about a minute in all).

The layout picture (``runs/btb_routed_12.png``, also in the README) is the flow's
final routing image of the repaired top, scaled with
``convert final_routing.webp.png -resize 663x -strip -colors 64``.
