Bench, coverage and mutants on the first RTL
============================================

Runs: ``signoff run signoff/btb.toml --only lock,design,bench`` and then
``--only mutants`` and ``--only coverage``, each with its own ``--out``, on the RTL
of commit f0db7e9, and again after the bench changes of commit 33ad82e.

The twelve bench runs passed at the first try against the RTL, which the
testbench's author had not read::

    PASS  bench        16 of 16 items passed, 29 s
    figures: bench_lines_per_kcycle=1000 bench_lookup_latency_cycles=5 bench_cycles=2643

The first mutant run stopped before drawing a mutant::

    ERROR mutants      0 of 1 items passed, 54 s
            error run: with no mutant on, run test=workload of btb_tb does not pass on the
            RTL as Yosys reads it: BENCH FAIL cycle 271 (318697): at 8 lanes a line is
            taken at most every second cycle

The 8-lane extra bench was compiled with ``BTB_SCANNER_LANES=8``, but the mutant
check reads the RTL once, without the extra bench's define, so the 8-lane bench ran
against a 16-lane scanner. The extra bench was taken out of the sign-off
configuration, and the 8-lane build became the make target ``bench-lanes8``, which
CI runs.

The second run met both bars but left seven survivors. Three of them were real gaps
in the bench: the first-free victim pick across the wrap of the page table, the
second victim after it, and a line that is still in L1 after its L2 copy was
overwritten. The ``pages`` and ``refill`` runs now drive those cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit f0db7e9
     - Commit 33ad82e
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Lines covered
     - 100%
     - 100% (396 of 396)
   * - Branches covered
     - 97.0%
     - 97.0% (196 of 202)

The four survivors left change nothing that the interface specification lets the
ports show:

- 19, the scanner's reset stuck inactive. Every line left in the scanner at a core
  reset is dropped by T3 during the reset and the sweep, and ``fill_ready`` is held
  low over that whole window by ``fill_stop``.
- 25, ``scan_en`` stuck at 0 into one clock gate's test enable. It differs only
  with ``scan_en`` high and ``test_mode`` low, which no mode uses.
- 99, the bridge reloading its request fields while ``reg_req`` is high. The
  protocol holds them stable then.
- 107, the pointer bits stored for same-page slots. The ports never read them.

The six uncovered branches are the test-mode reset bypass arms of ``btb_reset.v``,
which functional operation never takes. Scan and test mode are not simulated by the
bench; the scan shift check covers the chains once they are stitched.
