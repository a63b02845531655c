21: The top's flow holds the bank budgets, with the M7 straps 7.2 um apart
==========================================================================

Runs: the partitions rebuilt by ``make -j2 btb_bank-final btb_scanner-final`` at
d7a0106, whose new stamp mapping changed every partition stage's stamp (their
final layouts came out equal to run 19's: the bank's routed results did not change,
so its final stage did not run again; the scanner's final DEF is equal to run 19's),
then ``make btb-eco`` at a7f76d5 in the working checkout (the partitions' views,
with the bank's new budget views, and the top from synthesis), then the top's
sign-off run and the project's flat checks (build/checks21). A clean checkout of
a7f76d5 built every level again side by side (run 22); its top's final DEF is the
same file as this run's.

Why
---

Run 20 passed the top's static IR drop with M7 straps 7.2 um apart (1.33% against
2%, where 10.8 um gave 2.33%), but its routing moved bank 3's ``scan_out[2]``
18.4 ps past its setup budget and bank 2's ``lookup_valid`` 3.0 ps under its hold
budget, while every path met the cycle. The top's flow read the bank's timing
views, which carry the bank's own delays, so it repaired each path through a bank
pin against the cycle and had no term for the split that the budget fixes: a path
whose bank share was shorter than budgeted could give the top's share more than its
budget.

What changed
------------

- Budget views (``flow/lib/budgets.tcl``, written by ``flow/lib/views.tcl`` at the
  slow and fast corners). Each port's timing is raised to what the bank's budget
  leaves the bank, where that is longer than the layout's own, counted from the
  bank's mean register clock arrival at the view's corner (206.9 ps at SS and
  127.2 ps at FF from its clock pin): 600 table entries of the slow view and 752 of
  the fast one. The top's flow reads them in place of the bank's timing views.
  Sign-off, the flat checks and the top's hand-off views still read the timing
  views. The plan's budget section gives the bounds.
- The arcs are divided by the design's derate. The first version did not divide
  them, and on run 20's top it read every output pin 16 to 32 ps more pessimistic
  than check-bank-budgets (bank 3 ``scan_out[2]`` -46.4 ps against the check's
  -18.4), which is 5% of the raised arcs. Divided, the same probe (run 20's routed
  top, its flow parasitics) read ``scan_out[2]`` at -14.0 ps and bank 2's
  ``lookup_valid`` at +0.4 ps against the check's -18.4 and -3.0; the other pins
  read were within 5 ps of the check.
- M7 straps 7.2 um apart, as in run 20, now the flow's only pitch.
- Stamps: each project setting counts in the stage that reads it, and a named
  project file that is missing stops the stamp (d7a0106). Its first use stopped the
  top's synthesis in this run and in the clean checkout, on a make variable that
  held the budget views' common prefix; the views are now named in full (a7f76d5).
- clock_taps.tcl reads the partitions' insertion from partition_insertions(), and
  eco_route.tcl puts one blockage on each distinct marker (no change in this run,
  which had no marker).

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Run 20 (timing views)
     - Run 21 (budget views)
   * - After the tree and its repair: setup, hold (flow)
     -
     - +38.9, +19.9 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup, hold after the global route's repair (R and C at 1.25 times)
     - -30.8 ps
     - -37.3 ps (``page_table.head_mask[17]``), +20.0 ps; the repair took 25 minutes
   * - Router violations after the base route
     - 0
     - 0
   * - Setup, hold on the routed base layout (``eco.tcl``, before repair)
     - -35.7 ps
     - -75.6, -5.8 ps
   * - Branch means before and after ``eco_clock.tcl``
     - 428.9 to 521.3, then 458.7 to 488.3 ps
     - 408.6 to 559.6, then 433.6 to 528.1 ps
   * - After ``eco.tcl``'s repair: setup, hold (flow)
     - +16.6, +10.9 ps
     - +5.3, +6.8 ps
   * - Routing repair
     - nothing to repair
     - nothing to repair

The clock balance on the routed layout left one branch early: ``clk_leaf_north_0``
(35 flops at the north channel's west end) stayed 54.4 ps before the mean of
458.5 ps. Its six cells were swapped to the slower flavour in the first round
(408.5 to 433.5 ps), and no swap could slow it further. The 60 branch means end at
433.6 to 528.1 ps, the lowest being that branch.

Sign-off and own checks
-----------------------

``signoff run signoff/btb.toml -j 6`` (build/signoff/btb)::

    SIGNOFF FAIL btb (not signed off): 26 passed; failed: ir, levels, record; open: goals

Every design item passes: setup +5.3 ps at SS (``insert_scheduler.held_copy[1]`` to
``page_table.head_mask[28]``), hold +6.8 ps at FF (``predict.address[18]`` to
``predict.word[2]``'s scan input), both modes, on the partitions' timing views; IR
drop VDD 0.886% (6.2 mV at x = 179.8, y = 37.5 um) and VSS 0.702%, the latter
without the scanner's current (below; run 22 reads 0.887% and 1.168%, the VSS
worst over the scanner); clock skew 94.7 ps
and port skew 54.4 ps at SS (limit 58.8 ps: the early ``clk_leaf_north_0`` holds
``predict.address[14]``, 404.1 ps against a mean of 458.5 ps); slew, capacitance,
routing, DRC (sampled windows) and LVS pass. The three failures are records, not
the design: the pending row of the old drop (removed), the scanner's GDS, which this
checkout's scanner sign-off had not judged since its final stage wrote it again, and
the recorded power. This run read 119.0 mW against the recorded 126.7 mW, because
without a run of its own on the scanner's new GDS it left the scanner's power out,
and so the scanner's current out of the drop analysis too. The clean checkout's
run 22 judges all three levels and reads 126.72 mW.

The project's flat checks on this layout (build/checks21, ``CHECKS_THREADS=4``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20
     - Run 21
   * - Bank budgets
     - FAIL: bank 3 ``scan_out[2]`` -18.4 ps (setup), bank 2 ``lookup_valid``
       -3.0 ps (hold)
     - PASS in both modes at both corners. Worst margins: bank 3 ``result_slot[1]``
       17.5 ps (setup), bank 2 ``lookup_valid`` 6.7 ps (hold); ``scan_out`` 74.7 ps
   * - Flat timing
     - setup +2.9 ps, hold +1.5 ps
     - PASS: setup +2.7 ps (bank 3 ``e3_slot[1]`` to ``predict.target[15]``), hold
       +1.3 ps (inside bank 3, ``e2_counter[1]`` to a line register's scan input)
   * - Flat clock report, SS
     - insertion 495.1 ps, skew 53.6 ps
     - PASS: insertion 530.1 ps (limit 600), skew 97.1 ps (limit 100)

The budgets now hold. The margins that are left are thin, and they are thin for two
causes that this run did not mend:

- Flat setup is 2.7 ps on bank 3's result path into the prediction register, where
  the budget's margin is 17.5 ps. The bank's share of that path is about 15 ps
  longer in flat timing than in the bank's own sign-off, which reads its clock with
  an ideal input slew. The bank still meets its budget alone.
- Flat skew (97.1 ps) and the top's port skew (54.4 ps) come from the one early
  branch above. Its delay was set on the placement's estimate (clock_taps.tcl), and
  the routed-layout balance can only swap flavours. A delay cell on that branch's
  root, routed by the routing repair, would mend it. That was not tried.

.. image:: btb_ir_drop_21.png

The flow's own drop map of run 21 (its final report, with its own supply model:
11.4 mV at its peak, against sign-off's 6.2 mV). The hot spot is the page table's
rows in the south channel, between the straps.
