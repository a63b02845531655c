32: Release 1.3 from a clean checkout
=====================================

Runs: ``git clone`` of commit 944b37a (tag ``release-1.3``) into an empty folder,
then ``make -j2 signoff NUM_CORES=8`` there (151 minutes, not resumed). make ended
with status 2, on check-floorplan and check-targets (the 25.5 um channel, listed)
and on check-flat-timing (below). Every level's final DEF is run 31's, byte for
byte (bank 2e18f814, scanner 6123cadf, top 71a8ea2f). ``signoff run --release`` and
``make handoff`` were not run on this build, for lack of time in the session.

::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN btb (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
    FLAT-TIMING FAIL: setup slack -0.0 ps in func mode at the slow corner
    BANK-BUDGETS PASS: every bank placement and the scanner, both modes, SS and FF
    SCAN-SHIFT PASS: 16 chains, 200 bits each through up to 1050 flops
    CLOCK-REPORT PASS, CHANNEL PASS, FOUR-STATE PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 29)
     - Release 1.3 (run 32)
   * - Hold cells, scanner
     - 3,470 BUFx2, 253.0 um2 (11.48%)
     - 545 HB4xp67, 678 HB1xp67, 95.2 um2 (4.68%)
   * - Hold cells, bank (each)
     - 2,233 BUFx2, 162.8 um2 (6.90%)
     - 44 HB4xp67, 237 HB1xp67, 18.3 um2 (0.83%)
   * - Hold cells, top
     - 2,868 BUFx2, 209.1 um2 (6.81%)
     - 262 HB4xp67, 989 HB1xp67, 3 BUFx2, 84.6 um2 (2.87%)
   * - Hold cells over the design (bank four times)
     - 1,113 um2, 7.56%
     - 253.0 um2, 1.83%
   * - Cell area, scanner / bank / top (um2)
     - 2,202.7 / 2,360.9 / 3,070.1
     - 2,034.3 / 2,217.0 / 2,953.6
   * - Power, scanner / bank / top (mW)
     - 7.74 / 27.95 / 126.47
     - 7.58 / 27.91 / 126.08
   * - Own sign-off setup, scanner / bank / top (ps)
     - +9.4 / +24.0 / +18.4
     - +22.1 / +20.4 / +17.2
   * - Own sign-off hold, scanner / bank / top (ps)
     - +6.6 / +2.1 / +9.5
     - +3.9 / +7.9 / +12.5
   * - Flat setup SS / hold FF (ps)
     - +18.4 / +0.7
     - -0.0 / +3.9
   * - Scanner fill maximum, flat margin (ps)
     - -46.7
     - +7.5
   * - Hops across clock branches, bank / scanner
     - 1,751 / 521
     - 16 / 52

Aims
----

.. list-table::
   :header-rows: 1

   * - Aim
     - Result
   * - Hold cells over the design at most half of 1,113 um2
     - Met: 253.0 um2
   * - Hold cells under 10% of each level's cell area
     - Met: 4.68%, 0.83%, 2.87%
   * - Flat hold at least +5 ps at FF
     - Missed: +3.9 ps, the scanner's scan hop ``skid_cross_page[128]`` to
       ``skid_cross_page[15]``, which its flow repairs to 8 ps on its estimate
   * - Flat setup at least +10 ps at SS
     - Missed: -0.0 ps, bank 3's ``e3_slot[1]`` to ``predict.target[12]``, read
       about 17 ps worse flat than on the top's views, over the routed repair's
       15 ps guard
   * - Every partition budget held on the flat layout
     - Met: every bank placement and the scanner, maximums and minimums, both modes
   * - Power no higher than release 1.2 at any level
     - Met
   * - Sign-off as in release 1.2 or better
     - Met: PASS, PASS, and the top open on its die-area goal alone

Not done: the release runs (``--release``) and ``make handoff`` on this build.
Next steps: a larger setup guard in the routed repair for the banks' result paths
(or a repair on flat timing), and a larger hold margin for the scanner's scan hops.
