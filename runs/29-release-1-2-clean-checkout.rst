29: Release 1.2 from a clean checkout
=====================================

Runs: ``git clone`` of commit 82a8b40 into an empty folder, then ``make -j2 signoff
NUM_CORES=8`` there (112 minutes). It built both partitions and the top from
synthesis and stopped in the top's repair on the routed database, whose clock
balance met a buffer without a net (below). Commit 71e9b08 mends that one
procedure in ``flow/lib/eco.tcl``. The clone was fast-forwarded to it and ``make
-j2 signoff NUM_CORES=8`` was run again in the same folder. Only the ECO stage's
stamp counts that file, so the stages before it were kept, and the ECO stage, the
three sign-off runs and the project's own checks ran (55 minutes). make ended with
status 2, on check-targets and check-floorplan. A clean checkout of 71e9b08 would
give the same layouts, since no stage before the ECO reads the changed file, but
that was not run. Beside it, ``signoff run signoff/LEVEL.toml --release`` ran on every level of the same
build, the partitions' while the top was being built, and ``make handoff`` after.
The self-test of the flat checks (``make check-selftest-flat``, outside CI) ran on
this build afterwards, with the new hold-side case of check-bank-budgets (a
minimum of 200 ps at the insert pins), and every case failed as it must.

What changed against release 1.1: the partitions' minimum input delays (runs/28,
with the scanner's fill pins at -20 ps), no ``INPUT_HOLD_MARGIN``, the scanner's
fast budget view of its inputs in the top's flow, and the north channel's west
branch balanced 20 ps early at the clock stage.

Partitions
----------

The bank's final DEF is run 28's, byte for byte (setup +24.0 ps, hold
+2.1 ps, 27.95 mW). The scanner differs from run 28's by the fill minimum of
-20 ps: its fill pins carry 2,930 hold buffers (5.0 for each pin, 1,868 in run 28),
and the scanner's hold buffers are 11.48% of its cell area again.

Top
---

The top's final DEF and netlist have sha1 cc2d55b6 and 97269114 (the scanner's
DEF effa2ef2, the bank's f8caca93).

::

    clock stage:   Inserted 2487 hold buffers.   worst slack max 6.763, min 10.405
                   (run 26: 1949, 38.876, 19.901; run 28: 3715, 24.393, -6.786)
    global route:  worst slack max -0.3, min 19.9, no overflow (run 26: -36.4, 7.5)
    detailed route, violations after each round: 10941 2472 1638 91 4 4 0
    routed layout before the ECO: worst slack max -10.0, min 3.0 (run 26: -75.6, -5.8)

The clock stage gave ``clk_leaf_north_0`` one BUFx2 stage (524.6 ps on the
estimate against a target of 503.6 ps). On the routed layout the 59 branch means
lay from 429.8 to 541.2 ps, and the ECO's flavour swaps took them to 463.0 to
497.1 ps in three rounds (run 22: 433.6 to 528.1 ps, with ``clk_leaf_north_0``
stuck at 433.5 ps). ``clk_leaf_north_0`` went from 450.2 to 481.5 ps. The earliest branches
are ``clk_leaf_north_11`` and ``clk_leaf_north_12`` at the north channel's east end
(466.9 and 463.0 ps), both already at the slowest flavour.

The repair on the routed database had little left to do: flavour swaps took setup
from -14.6 ps (after the clock balance) to +18.4 ps on the flow's views, hold was
+9.5 ps, and the routing repair found nothing to mend. In run 26 it had mended
81 ps.

The top still took 551 hold buffers on its fill paths at the clock stage (one per
pin). At that stage its reference register is clocked 16.6 ps before the scanner's
mean, so with the fill minimum at -20 ps the flow read 14.3 ps of hold slack
against its 20 ps margin. A minimum of -30 ps would have left them out.

Sign-off
--------

::

    make signoff (resumed at 71e9b08):
    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 93546 (at most 88500) [open: 411.972 x 227.07 um (93,547 um2) ...]
    SIGNOFF OPEN btb (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

    signoff run signoff/LEVEL.toml --release:
    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL btb (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's only open item is the die-area goal of the 25.5 um south channel, as in
release 1.1, and a release run fails on it because nothing may be open there. The
lock check is not applicable in a clone outside the project's own folder. The
record check passed its 18 figures against ``runs/signoff.csv`` (still release
1.1's, within 2%). The top's figures: setup +18.4 ps at SS and hold +9.5 ps at FF in
both modes, clock skew 46.7 ps and port skew 19.1 ps on the views (94.7 and
54.4 ps in release 1.1), static drop 1.172% (8.21 mV), 0 router violations, DRC on
the sampled windows, LVS, and 126.47 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-targets
     - FAIL on the five 25.5 um channels (listed); utilization as placed 50.4% (bank)
       and 50.7% (scanner); hold buffers 7.56% of 14,716 um2 over the design
   * - check-floorplan
     - PASS for ``btb_bank`` and ``btb_scanner``; FAIL for ``btb`` on the die
       height of the 25.5 um channel (listed)
   * - check-flat-timing
     - PASS: setup +18.4 ps (SS), hold +0.7 ps (FF), both modes; port groups in func
       mode at SS and FF: lookup 150.4 and 44.7 ps, fill 22.1 and 33.1, fill_ready
       309.6 and 60.9, pred 363.3 and 56.0, register inputs 5,596.7 and 20.1,
       register outputs 5,801.8 and 42.7
   * - check-clock-report
     - PASS: insertion 500.0 ps and skew 49.6 ps at SS, 337.7 and 50.1 ps at FF
   * - check-bank-budgets
     - PASS: the bank in all four placements, setup at SS and hold at FF, both
       modes; the scanner's minimums at FF, both modes
   * - check-scan-shift
     - PASS: 16 chains, 200 bits each through up to 1,050 flops
   * - check-channel-cuts
     - PASS: the 11 channel cuts are within their usable tracks, without overflow
   * - check-four-state
     - PASS

The flat hold of +0.7 ps is a scan-chain hop inside bank 1
(``e2_counter[1]`` to ``l1.entries[0].entry.line[30]``'s scan input, with no hold
buffer), the path that the bank's own sign-off reads at +2.1 ps. The flat budget
margins at FF are at least 15.2 ps (bank 2's ``lookup_valid``, minimum 0) and
18.1 ps (the scanner's ``fill_valid``, minimum -20 ps).

Hand-off
--------

``make handoff`` on the same build (8 minutes, status 0) wrote every level's views,
the merged GDS of the top (the scanner once and the banks four times, identical to
their own GDS, and the 16 SRAM cells empty, as the platform has no layout of
them), and the 18 plain SDC files, each of which check-handoff-sdc read back on its
level's netlist and SPEF with no sign-off helper::

    btb_func_slow.plain.sdc setup slack 18.431 ps, 18.431 ps as sign-off reads the committed file
    btb_func_slow.plain.sdc hold slack 33.761 ps, 33.761 ps as sign-off reads the committed file
    btb_func_slow.plain.sdc input_hold slack 54.472 ps, 54.476 ps as sign-off reads the committed file
    HANDOFF-SDC PASS: btb_func_slow.plain.sdc

All 18 passed. The manifest names commit 71e9b08 and a clean checkout, and says
that a chip-level timing run reads the plain files.

Cost and gain
-------------

Release 1.1 is run 26 (the layouts of run 22); release 1.2 is this run. Hold
buffers are counted as check-targets counts them (a buffer whose instance name
holds "hold"), against the level's own cell area without fill, decap or tap
cells. Power is sign-off's, at the workload's activity (TT). Setup and hold are the
level's own sign-off at SS and FF.

.. list-table:: Per level
   :header-rows: 1

   * - Figure
     - ``btb_scanner`` 1.1
     - ``btb_scanner`` 1.2
     - ``btb_bank`` 1.1
     - ``btb_bank`` 1.2
     - ``btb`` 1.1
     - ``btb`` 1.2
   * - Hold buffers
     - 3,421
     - 3,470
     - 2,671
     - 2,233
     - 2,380
     - 2,868
   * - Their area (um2)
     - 249.4
     - 253.0
     - 194.7
     - 162.8
     - 173.5
     - 209.1
   * - Share of the level's cell area
     - 11.40%
     - 11.48%
     - 8.14%
     - 6.90%
     - 5.75%
     - 6.81%
   * - Cell area (um2)
     - 2,186.9
     - 2,202.7
     - 2,392.8
     - 2,360.9
     - 3,019.3
     - 3,070.1
   * - SLVT share of cells
     - 20.8%
     - 22.2%
     - 15.6%
     - 15.8%
     - 15.5%
     - 15.5%
   * - Power (mW)
     - 7.71
     - 7.74
     - 28.02
     - 27.95
     - 126.72
     - 126.47
   * - Worst setup, own sign-off (ps)
     - +16.8
     - +9.4
     - +7.6
     - +24.0
     - +5.3
     - +18.4
   * - Worst hold, own sign-off (ps)
     - +6.3
     - +6.6
     - +3.0
     - +2.1
     - +6.8
     - +9.5

.. list-table:: Flat, over the three levels
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, SS (ps)
     - +2.7
     - +18.4
   * - Hold, FF (ps)
     - +1.3
     - +0.7
   * - Lookup port group, setup at SS (ps)
     - 94.1
     - 150.4
   * - Insertion, SS and FF (ps)
     - 530.1, 357.0
     - 500.0, 337.7
   * - Skew, SS and FF (ps)
     - 97.1, 73.3
     - 49.6, 50.1
   * - Hold buffers over the design (bank four times)
     - 8.13% of 14,777 um2
     - 7.56% of 14,716 um2

The gain is in the clock and in setup. The north branch's early delay and the
routed flavour swaps now end with every branch mean within 34 ps, and the flat skew
halved. With fewer hold buffers behind the bank's insert pins, the bank's own
setup rose by 16 ps, and the top's routed repair started from -10.0 ps instead of
-75.6 ps.

The cost moved rather than fell. The banks' hold buffers behind their pins fell
from 904 to 471 each, but 1,760 sit on the bank's own scan-chain hops, which no
port budget touches, so the bank's hold area fell by 16%, not by half. The top
gained 488 hold buffers, counted by where each chain of them starts: 551 behind its
fill ports (one for each pin, none in release 1.1) and 38 more behind the scanner's
``cross_page`` outputs, while 90 fewer sit behind the page table's entry registers.
The new minimums at the banks' pins cost the top nothing it can see, since its
earliest arrivals there lay 11 ps or more above them. The scanner is where it was,
because it keeps the fill hold delay (runs/28).

Aims of the release
-------------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Result
   * - Hold buffers under 10% of each level's cell area
     - Missed for the scanner (11.48%); bank 6.90%, top 6.81%
   * - The banks' hold-buffer area down by at least half
     - Missed: 194.7 to 162.8 um2 (16%); the buffers behind the pins halved (904
       to 471), the 1,760 on scan-chain hops stayed
   * - No bank input path that needs a hold buffer against the top's real minimum
       left without one
     - Met: the bank's sign-off holds every input at its minimum, and the flat
       budget check finds every placement's earliest arrival above it
   * - Flat skew at most 90 ps at SS
     - Met: 49.6 ps
   * - Flat setup at least +5 ps at SS
     - Met: +18.4 ps
   * - Flat hold at least +5 ps at FF
     - Missed: +0.7 ps, on a scan-chain hop inside bank 1 that the bank's own
       flow repairs to 8 ps on its estimate and its sign-off reads at +2.1 ps
   * - Sign-off as in release 1.1 or better
     - Met: both partitions SIGNOFF PASS, the top open on its die-area goal alone

The scanner's maximum delays, which the top's flow does not hold, were read once
by hand with check-bank-budgets at SS (``BUDGET_PARTITIONS_CHECKED=btb_scanner
SCANNER_BUDGET_SESSIONS=func-slow``): the fill pins take 46.7 ps more than their
680 ps (``fill_data[297]``), which includes the top's hold buffer on each, while
the control pins keep 41.6 ps and the line outputs 15.6 ps. The flat design meets
setup on the fill paths with 22.1 ps.

Not done in this run: a fill minimum of -30 ps, which would keep the top's 551 fill
hold buffers out; a hold margin for the bank's scan hops or an ECO stage for the
bank, which the flat hold aim would need; the scanner's fill hold with one margin
instead of the two levels' margins one behind the other.
