33: Release 1.3 rebuilt, with the checks held per level and on reg_clk
=========================================================================

Runs, in the working checkout with an empty build folder: ``make -j2 partitions
btb-eco NUM_CORES=8`` at commit 7fcfb6a (its flow, constraints and RTL are release
1.3's, commit 944b37a; about 137 minutes to the top's GDS), then the steps of ``make
signoff`` one by one: ``signoff run signoff/LEVEL.toml --out build/signoff/LEVEL``
for the bank and the scanner (``-j 6``, while the top was being built) and the top
(``-j 8``), then check-floorplan on each level, check-targets, check-channel-cuts,
check-flat-timing, check-clock-report, check-bank-budgets, check-scan-shift and
check-four-state (final), with the checks of commit 26d8717 (check-targets as in
cc95f9a). ``check-selftest`` ran on the bank's global placement of this build, and
``check-selftest-flat`` on its final layouts. ``signoff run --release`` and ``make
handoff`` were not run.

Every level's final DEF is run 31's and run 32's, byte for byte (SHA-1 bank
2e18f814, scanner 6123cadf, top 71a8ea2f).

::

    SIGNOFF PASS btb_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN btb (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
    FLOORPLAN PASS: btb_bank
    FLOORPLAN PASS: btb_scanner
    FLOORPLAN FAIL: die height is 227.070 um, the floorplan gives 213.570 um
    TARGETS FAIL: the channel south of u_bank0 to u_bank3, and north of u_scanner, is 25.500 um wide, over 12 um (5 findings)
    CHANNEL PASS: the 11 channel cuts are within their usable tracks, without overflow
    FLAT-TIMING FAIL: setup slack -0.0 ps in func mode at the slow corner
    FLAT-TIMING PASS: func mode, fast corner; shift mode, slow and fast corners
    CLOCK-REPORT PASS: both modes, slow and fast corners
    BANK-BUDGETS PASS: every bank placement and the scanner, both modes, SS and FF
    SCAN-SHIFT PASS: 16 chains, 200 bits each through up to 1050 flops
    FOUR-STATE PASS: pred_valid, pred_hit, fill_ready and reg_ack known after reset

The lock check passes here, in the project's own folder (run 32, in a clone
elsewhere, had it not applicable), which gives the one more passed check on each
level. The failing findings are those listed in ``signoff/pending``.

check-targets, each level on its own
------------------------------------

What the mended check prints on the final layouts (the channel and utilization
lines left out):

::

    btb_scanner: 14349 cells, 23.2% SLVT, 1223 hold cells, 95.2 of 2034.3 um2 (4.68%)
      delay cells    1223     95.2 um2 (4.68%)
      BUFx2             0      0.0 um2 (0.00%)
    btb_bank: 12572 cells, 18.3% SLVT, 281 hold cells, 18.3 of 2217.0 um2 (0.83%)
      delay cells     281     18.3 um2 (0.83%)
      BUFx2             0      0.0 um2 (0.00%)
    btb: 21481 cells, 16.9% SLVT, 1254 hold cells, 84.6 of 2953.6 um2 (2.87%)
      delay cells    1251     84.4 um2 (2.86%)
      BUFx2             3      0.2 um2 (0.01%)
    design (btb_scanner, btb_bank, btb): 86118 cells, SLVT 18.8% (limit 32%), hold cells 1.83% of 13856 um2 (limit 10%)

No level is over 32% SLVT or at 10% hold cells, so the check adds no finding for
a level; it fails only on the five channel findings, as before.

The gap it closes: the check added the levels and judged only the totals. In
release 1.2 (run 29) the scanner's hold buffers were 11.48% of its own cell area
and the check passed on the design's 7.56%. Its self-test case now gives the bank
(19.1% SLVT, no hold cells, at global placement), a copy with delay cells at
11.00% and a copy with 40.0% SLVT as three levels: totals 21.6% SLVT and 2.02%
hold cells. The check of commit 7fcfb6a prints TARGETS PASS on that input; the
mended one fails on exactly the two levels.

check-clock-report, reg_clk
---------------------------

The report now ends each mode and corner with the register clock's table. What
it prints in func mode (shift mode prints the same figures):

::

    Register clock reg_clk: flops by level (no skew limit holds this domain)
      level                  flops  earliest    latest
      btb                       79      86.0      89.7
    reg_clk insertion 89.7 ps (limit 600)          (slow corner)

      btb                       79      48.8      52.6
    reg_clk insertion 52.6 ps (limit 600)          (fast corner)

The core clock, as before: insertion 525.8 ps and skew 70.6 ps at SS, 348.1 and
54.3 ps at FF, both modes. Every reg_clk flop is in the top (the register bridge
and its synchronizers). With 700 ps of source latency on reg_clk alone
(tests/cases/clock_report_reg_late.sdc), the check of commit 7fcfb6a prints
CLOCK-REPORT PASS (it reads clk only) and the mended one fails with the one finding
"reg_clk insertion reaches 789.7 ps in func mode at the slow corner, over 600 ps".

Other figures
-------------

Sign-off: bank setup +20.4 ps, hold +7.9 ps, 27.91 mW, IR drop 0.18%; scanner
+22.1 ps, +3.9 ps, 7.58 mW, 0.26%; top +17.2 ps (SS), +12.5 ps (FF), 126.08 mW,
1.149% (8.04 mV). Flat: setup -0.0 ps at SS (func), hold +3.9 ps at FF. Smallest
budget margins on the flat layout: the scanner's fill inputs 7.5 ps under their
maximum at SS (``fill_data[263]``) and 9.4 ps over their minimum at FF
(``fill_data[212]``), bank 2's ``lookup_valid`` 17.3 ps at FF. Fill pins as placed
at the top: words 0 to 7 at x = 12.252 to 145.740 um, words 8 to 15 at 266.268 to
399.708 um, 16.752 um a word, ``fill_valid`` to ``fill_addr[41]`` at 194.268 to
217.740 um.
