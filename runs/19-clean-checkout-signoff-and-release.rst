19: make signoff from a clean checkout, and release 1.0
=======================================================

Runs: ``git clone`` of the project into a fresh folder, then ``make -j2 signoff
NUM_CORES=8`` there (partitions at 6 threads each, side by side, the top at 8). Every
level was built from synthesis in this one run, signed off, and the project's own
checks read the final layouts.

Two things happened on the way, both recorded here:

* The first attempt, at commit 5061f1d, stopped after a minute: ``make -j2`` handed
  its job slots to the flow's own make, which ran the bank's macro placement before
  its floorplan database existed (``ORD-0007 ... 2_1_floorplan.odb does not exist``).
  Each flow call now runs with ``-j1`` (commit da54342), and the run was started
  again from an empty checkout of da54342.
* Run 18's ECO route, in the working checkout, stopped on a short that its steps
  could not clear (runs/18). Its fix touches only ``flow/lib/eco_route.tcl`` (commit
  d0e2083), and it was pulled into this run's checkout while the top was still in its
  global route, before any stage that reads that file. No stage before the ECO reads
  it, and no stamp counts it, so the run is the one that a clean checkout of d0e2083
  makes.

The layouts equal run 18's, which was built in the working checkout at the same
thread counts: the final DEF, netlist and SDC of every level are the same files, and
the SPEF differs only in its date line.

Verdicts of make signoff
------------------------

The run took 191 minutes and ended with ``make: *** [Makefile:282: signoff] Error 1``,
since the top's sign-off run and two own checks failed. Every step ran.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``signoff run signoff/btb_bank.toml``
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run signoff/btb_scanner.toml``
     - SIGNOFF PASS, 27 checks passed
   * - ``signoff run signoff/btb.toml``
     - SIGNOFF FAIL, 27 checks passed, ``ir`` failed (VDD 2.33% against 2%), the
       die-area goal open
   * - ``check-floorplan``
     - bank and scanner PASS; top FAIL, die height 227.070 um against 213.570 um
   * - ``check-targets``
     - FAIL on five channel findings (the 25.5 um south channel, seen from each bank
       and from the scanner); scanner utilization 50.7%, SLVT 16.6%, hold buffers
       8.07% of cell area pass
   * - ``check-flat-timing``
     - PASS in both modes at SS and FF
   * - ``check-clock-report``
     - PASS (insertion 500.6 ps, skew 53.5 ps at SS; 329.3 and 48.3 ps at FF)
   * - ``check-bank-budgets``
     - PASS in both modes at SS and FF, all four placements
   * - ``check-scan-shift``
     - PASS, 16 chains, 200 bits each through up to 1,050 flops
   * - ``check-channel-cuts``
     - PASS, the 11 channel cuts within their usable tracks
   * - ``check-four-state``
     - PASS, ``pred_valid``, ``pred_hit``, ``fill_ready`` and ``reg_ack`` known after
       reset

The lock check reads not applicable in this run, because the fresh checkout has no
locked limits beside it to compare with; the limits files it would compare are the
project's own copies, and the working checkout's runs of the same levels passed it.
Every failure is on the pending list: the south channel, the die height and the
die-area goal (runs/14), and the top's IR drop (runs/18, run 20).

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` ran on each level in the run's own
checkout, after make signoff had ended, each with an output folder of its own. The
pending list there was d0e2083's, which did not yet name the IR drop; the release
commit adds that row. The lines it printed last:

.. code-block:: text

    SIGNOFF PASS btb_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btb_scanner: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL btb (not signed off): 27 passed; failed: ir, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The bank and the scanner pass the release bars (exit 0). The top fails them (exit 1)
on the IR drop and the die-area goal, both listed misses, so release 1.0 is not
signed off and carries the open rows of ``signoff/pending``.
