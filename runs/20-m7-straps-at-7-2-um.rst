20: The top's M7 straps 7.2 um apart
====================================

Runs: the top rebuilt by ``make btb-eco`` at 8 threads in the working checkout, with
``flow/btb/power_grid.tcl`` putting the M7 straps 7.2 um apart instead of 10.8 um
(written then as a fixed pitch, now ``flow/btb/trials/straps72.mk``),
on the partitions of run 18 (92.7 min, side by side with run 19), then its sign-off
run. This change came after release 1.0 and is not part of it.

Why
---

Runs 18 and 19 failed the top's static IR drop on VDD, 2.33% (16.3 mV) against 2%,
on the south channel's top row at x = 192.4 um, midway between the VDD straps at
x = 186.8 and 197.6 um (runs/18). The rails there carry their row's current to the
nearest strap, and that part of the drop grows with the square of the straps'
distance. At 7.2 um it should fall to under half. Each strap's via stacks close
three M3 tracks (runs/11), so the channels lose more tracks than before.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Run 18 (10.8 um)
     - Run 20 (7.2 um)
   * - Global route overflow
     - 0
     - 0
   * - Setup after the global route's repair (R and C at 1.25 times)
     - -12.0 ps
     - -30.8 ps
   * - Router violations after the base route
     - 2
     - 0
   * - Setup on the routed base layout (``eco.tcl``, before repair)
     - -25.2 ps
     - -35.7 ps
   * - Branch means before and after ``eco_clock.tcl``
     - 426.9 to 531.2, then 458.3 to 499.3 ps
     - 428.9 to 521.3, then 458.7 to 488.3 ps
   * - After ``eco.tcl``'s repair: setup, hold (flow)
     - +15.8, +14.9 ps
     - +16.6, +10.9 ps
   * - Routing repair
     - one net routed again (the M6 short)
     - nothing to repair

Sign-off and own checks
-----------------------

``signoff run signoff/btb.toml -j 8`` on run 20 read every item of the top as passing
but the die-area goal, and failed only the pending row of run 19's drop, which
nothing fails under any more::

    PASS  drop/VDD: 1.3343 % (at most 2), 9.34 mV at _17187_ (193.374, 37.53)
    PASS  drop/VSS: 1.165 % (at most 2), 8.16 mV at u_scanner (205.995, 8.024)
    fail  pending/drop/VDD: nothing fails under the pending row btb:ir:drop/VDD: remove the row

Setup +16.6 ps at SS and hold +10.9 ps at FF on the partitions' views, 0 router
violations, DRC 0 (sampled windows), LVS passes, clock skew 54.1 ps and port skew
19.6 ps on the views, power 126.7 mW.

The project's own checks (``make check-clock-report check-bank-budgets
check-flat-timing ... CHECKS_THREADS=3``, build/checks20) do not all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 19 (release 1.0)
     - Run 20
   * - Flat clock report, SS
     - insertion 500.6 ps, skew 53.5 ps
     - insertion 495.1 ps, skew 53.6 ps (PASS)
   * - Flat timing
     - setup +15.6 ps, hold +1.7 ps
     - setup +2.9 ps, hold +1.5 ps (PASS)
   * - Bank budgets
     - PASS
     - FAIL: ``u_bank3`` ``scan_out[2]`` needs 718.4 ps outside against 700 ps
       (func, SS); ``u_bank2`` ``lookup_valid`` hold -3.0 ps against its 0 ps
       budget (FF, both modes)

So the straps mend the drop, and the routing they change moves two of the banks'
boundary paths outside their budgets. The top's flow repairs the top's own timing
on the banks' views and has no term that holds a bank's outside delay to its budget:
bank 0's ``scan_out[2]`` kept only 4.5 ps and bank 2's ``lookup_valid`` 0.1 ps in
run 19 already. The straps stay a trial (``flow/btb/trials/straps72.mk`` sets
``TOP_M7_STRAP_PITCH``, which ``power_grid.tcl`` reads, 10.8 um by default) until
the top's flow constrains those boundary paths. The scan shift, channel cuts,
four-state, targets and floorplan checks were started on run 20 too; their
results were not read before this record was first written. Read in the next
session (its log build/s10/checks20.log): scan shift PASS (16 chains, 200 bits
each through up to 1,050 flops), channel cuts PASS (11 cuts within their usable
tracks, no overflow), four-state PASS, and check-targets and check-floorplan FAIL on
the 25.5 um south channel and the die height only, as in run 19.

Later: run 21 takes the 7.2 um straps into the flow, together with the bank's
budget views, which give the top's flow that term.

