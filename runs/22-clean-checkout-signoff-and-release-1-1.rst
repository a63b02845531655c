22: Every level from a clean checkout, and release 1.1
======================================================

Runs: ``make -j2 signoff NUM_CORES=8`` in a fresh clone of commit a7f76d5 with an
empty build folder (198 minutes, 10:02 to 13:20, side by side with run 21's top and
its checks for most of it), then ``make handoff`` in the same checkout (6 minutes),
then ``signoff run signoff/LEVEL.toml --release`` on every level there. The
checkout was fast-forwarded to 846aab5 at 13:11, after the three sign-off runs of
``make signoff`` had ended and while its own checks ran, and to 509eb85 before the
top's release run. Both commits change only records and documents: the pending row
of the old drop is removed, and the top's recorded figures are run 21's, with run
22's power. No flow step, constraint or project check reads a changed file; the
release runs read the new pending list and recorded figures, as they are meant to. A first start at 3ee4cb9 stopped in the top's synthesis stamp (runs/21) and
was restarted at a7f76d5.

Layouts
-------

The final DEF of the top is the same file as run 21's, and those of the bank and the
scanner the same as run 19's (releases 1.0 and 1.1 share the partitions), although
every level was built here from an empty build folder.

Sign-off
--------

``make signoff``::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL btb (not signed off): 27 passed; failed: ir; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
        fail pending/drop/VDD: nothing fails under the pending row btb:ir:drop/VDD: remove the row
        fail die_area_um2: 93546 (at most 88500) [open: ...]

The top's only failure is the pending row of run 19's drop, which a7f76d5 still
listed. Its drop passes: VDD 0.887% (6.21 mV at x = 179.8, y = 37.5 um) and VSS
1.168% (8.18 mV over the scanner) against 2%. Setup +5.3 ps at SS and hold +6.8 ps
at FF in both modes, clock skew 94.7 ps and port skew 54.4 ps (limit 58.8 ps) on the
views, 0 router violations, DRC 0 on 194 of 966 windows, LVS passes, power
126.7 mW.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - PASS for ``btb_bank`` and ``btb_scanner``; FAIL for ``btb``: die height
       227.07 um against the 213.57 um that 12 um channels give (listed)
   * - check-targets
     - FAIL: the five 25.5 um channels (listed). Utilization bank 50.4% and scanner
       50.7% as placed; SLVT 16.4% and hold buffers 8.13% over the three levels;
       longest scan chain 0.1% over the mean
   * - check-flat-timing
     - PASS: setup +2.7 ps, hold +1.3 ps, both modes
   * - check-clock-report
     - PASS: insertion 530.1 ps and skew 97.1 ps at SS, 357.0 and 73.3 ps at FF
   * - check-bank-budgets
     - PASS in both modes at both corners (the margins of run 21)
   * - check-scan-shift
     - PASS: 16 chains, 200 bits each through up to 1,050 flops
   * - check-channel-cuts
     - PASS: 11 cuts within their usable tracks, no overflow
   * - check-four-state
     - PASS

The flat timing and clock reports are byte for byte run 21's. The flat clock
report's flops at SS (func mode, from the hand-off's copy)::

    level                  flops  earliest    latest      skew
    btb                     2313     433.0     530.1      97.1
    u_scanner               2051     457.4     497.5      40.0
    u_bank0                 3086     453.0     480.0      27.0
    u_bank1                 3086     447.4     474.4      27.0
    u_bank2                 3086     459.9     486.9      27.0
    u_bank3                 3086     451.2     478.2      27.0
    flops and SRAMs        16724     433.0     530.1      97.1

Both ends of the spread are the top's own flops: the early branch of runs/21 at
433.0 ps and the latest of the top's branches at 530.1 ps. The partitions' flops lie
between 447.4 and 497.5 ps, and the SRAM clock pins between 476.7 and 493.5 ps.

Hand-off
--------

``make handoff`` wrote every view into build/handoff (GDS with the partitions merged
into the top's, LEF, Liberty at three corners, netlists with and without supply
pins, SPEF, SDC of both modes, the flat clock report and the manifest) and exited 0.
The top's hand-off Liberty reads the bank's timing views, not its budget views.
The manifest names commit 846aab5, the checkout's commit when the hand-off ran.

Release
-------

``signoff run signoff/LEVEL.toml --release -j 4`` at 509eb85 on these layouts, each
with its own output folder::

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 93546 (at most 88500) [open: 411.972 x 227.07 um (93,547 um2) against 88,500: the 25.5 um south channel (runs/14; run 19)]
    SIGNOFF FAIL btb (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The exit codes were 0, 0 and 1. The bank and the scanner pass the release bars. The
top fails them on the die-area goal alone, a listed miss (``signoff/pending``), and
passes every other item, the IR drop among them. Release 1.1 is therefore not signed
off and carries the open rows of ``signoff/pending``: the die-area goal, and the
25.5 um channel in check-targets and check-floorplan.

CI (``.ci/run`` with an empty HOME, ``NUM_CORES=4``) passed in a fresh clone of
846aab5 in 586 s.
