16: Clock and hold closure on the final layouts
===============================================

Runs: no layout was built. On run 12's layouts (the top of ``make btb-eco``, the
partitions of run 08) we ran ``make check-clock-report``, ``make
check-flat-timing`` and ``make check-targets`` at 2 threads, with ``BUILD`` set to
a copy of run 12's build folder, and read the tree and hold-repair lines of the
flow's logs. One more flat session at SS and one at FF (functional mode, the same
netlists, SPEFs and SDC as ``check-flat-timing``) followed the worst path of every
endpoint behind a hold buffer, and of every endpoint behind a bank's pins. That
session's script was scratch work and is not part of the repository. Every
figure up to the section Run 18 is run 12's, and that section gives the same
figures on run 18's layouts.

Hold buffers
------------

The flow names what its hold repair adds ``holdN`` and the routing repair
``eco_hold_N``, and ``check-targets`` counts those buffers on the final layouts::

    btb_scanner: 13808 cells, 8.8% SLVT, 2475 hold buffers, 180.4 of 1954.1 um2 (9.23%)
    btb_bank: 14967 cells, 15.6% SLVT, 2671 hold buffers, 194.7 of 2392.8 um2 (8.14%)
    btb: 26606 cells, 14.8% SLVT, 1711 hold buffers, 124.7 of 3569.3 um2 (3.49%)
    design (btb_scanner, btb_bank, btb): 100282 cells, SLVT 14.4% (limit 32%),
      hold buffers 7.18% of 15095 um2 (limit 10%)

.. list-table:: Hold buffers as a share of cell area (run 12)
   :header-rows: 1

   * - Level
     - Hold buffers
     - Their area (um²)
     - Cell area (um²)
     - Share
   * - ``btb_scanner``
     - 2,475
     - 180.4
     - 1,954.1
     - 9.23%
   * - ``btb_bank``, each
     - 2,671
     - 194.7
     - 2,392.8
     - 8.14%
   * - ``btb`` own cells
     - 1,711
     - 124.7
     - 3,569.3
     - 3.49%
   * - Whole design, banks counted four times
     - 14,870
     - 1,083.9
     - 15,094.6
     - 7.18%

Every level is under the specification's 10%, the scanner by the least. The
check itself ended in FAIL on the two misses that are already listed in
``signoff/pending`` (the scanner's utilization and the south channel).

The partitions' shares are more than twice the top's. Part of the difference
sits at their inputs, which their flows repair against a minimum input delay below
0 (see Paths between the banks and the top).

Before and after the repair
---------------------------

Each level repairs hold twice in the flow, once after the tree on the placement's
parasitics and once after the global route, at 8 ps of margin in the partitions
and 20 ps in the top. The top then gets its repair on the routed database. From
the bank's log at the tree stage::

    worst slack max 14.498
    worst slack min -63.789
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1796 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2615 hold buffers.
    worst slack max -0.557
    worst slack min -3.729

.. list-table:: Worst hold, before and after each repair (ps)
   :header-rows: 1

   * - Step
     - ``btb_bank``
     - ``btb_scanner``
     - ``btb``
   * - After the tree, before repair (flow's estimate)
     - -63.8
     - -69.9
     - -54.9
   * - Hold buffers added after the tree
     - 2,615
     - 2,332
     - 1,690 (in the database)
   * - After that repair (flow's estimate)
     - -3.7
     - +7.5
     - +18.4
   * - Hold buffers added after the global route
     - 72
     - 143
     - 19
   * - Routed layout, before the top's repair
     -
     -
     - -10.2 (FF, extracted)
   * - Top's repair on the routed database
     -
     -
     - -2.6 after swaps, then 2 hold buffers
   * - Sign-off, FF
     - +3.0
     - +6.1
     - +6.3

The bank shows what hold repair alone costs in setup. Its setup needed no repair
after the tree, and the hold buffers took its worst setup from +14.5 ps to -0.6 ps
on the flow's estimate. At sign-off its worst setup path (+7.6 ps) runs from
``insert_slots[59]`` to ``b4_slots[59]``, an input of the kind discussed below.

For the top's tree stage the database holds 1,690 buffers named ``holdN``, where
the resizer's summary line says "Inserted 1303 hold buffers". We did not trace the
difference. The partitions' counts agree with their logs to within 16.

Worst hold at FF in each mode
-----------------------------

.. list-table:: Worst hold at FF (run 12, ps)
   :header-rows: 1

   * - Timing
     - Functional
     - Shift
     - Worst path
   * - ``btb_bank`` sign-off
     - +3.0
     - +3.0
     - ``e2_counter[1]`` to ``l1.entries[0].entry.line[30]`` (SI), both modes
   * - ``btb_scanner`` sign-off
     - +6.1
     - +6.1
     - ``s1_words[9].target[9]`` to ``s1_words[13].branch_class[1]`` (SI)
   * - ``btb`` sign-off, partitions as their views
     - +6.3
     - +6.3
     - ``predict.page4[15]`` to ``page_table.entry[31].page[27]`` (SI)
   * - Flat, three levels
     - +2.0
     - +7.6
     - Functional: bank 0's path of its own sign-off. Shift: ``u_bank0/e1_tag[7]``
       to ``u_bank0/e1_tag[8]``.

From ``check-flat-timing``::

    flat session: func mode, fast corner, 100303 instances
      setup: worst slack 211.1 ps, total negative slack 0.0 ps
      hold: worst slack 2.0 ps, total negative slack 0.0 ps
    FLAT-TIMING PASS: func mode, fast corner
    flat session: shift mode, fast corner, 100303 instances
      hold: worst slack 7.6 ps, total negative slack 0.0 ps

Flat setup at SS is +7.3 ps in functional mode, the same as run 12's record. The
bank's scan path reads 1.0 ps tighter flat than in the bank's own sign-off.

Paths between the banks and the top
-----------------------------------

The specification warns that the short paths between a bank and the top sit
beside the long west-to-east lookup path, and that their hold fixes eat the setup
slack that it needs. The plan therefore puts such hold buffers on each bank's own
branch after the bus forks, never on the common trunk. The table follows the
worst setup path at SS and the worst hold path at FF through each bank's pins.

.. list-table:: Paths through a bank's pins, flat (run 12)
   :header-rows: 1

   * - Path
     - Bank
     - Hold buffers on the worst setup path
     - Their delay at SS (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Lookup bus, E0 register to E1
     - 0, 1, 2, 3
     - 5, inside the bank
     - 163.9, 161.7, 169.6, 173.0
     - 688.5, 559.6, 428.1, 391.7
     - 63.6, 60.3, 92.4, 85.2
   * - Insert bus, T3 insert register to B4
     - 0, 1, 2, 3
     - 5, inside the bank
     - 205.8, 199.1, 237.7, 252.7
     - 493.0, 525.3, 459.8, 400.7
     - 78.7, 64.6, 112.2, 157.3
   * - Result, E3 register to E4
     - 0, 1, 2, 3
     - none
     - 0
     - 12.9, 85.3, 98.5, 20.5
     - 145.6, 88.7, 64.5, 103.0

No hold buffer of the top lies on any of these paths. Of the top's cells on the
worst setup paths, 204 on the lookup bus, 322 on the insert bus and 378 on the
result buses serve more than one bank, and none of them is a hold buffer. Every
hold buffer on a path across a bank's pins sits inside the bank, at the input,
which is after the fork by construction. The result paths need none. The long
result path is bank 0's to E4 at the east edge, the tightest path between a bank
and the top at +12.9 ps, and bank 2's short one still has 64.5 ps of hold at FF.

The cost lies on the bank's inputs. Its flow repairs them against a minimum input
delay of -20 ps at the mean clock arrival (``INPUT_HOLD_MARGIN``, since their hold
read up to 25 ps worse at sign-off than in the flow). The 744 endpoints in the
four banks that the top's registers feed carry 4.9 hold buffers each on average,
74.2 ps at FF and 179.9 ps at SS. Flat, those paths would meet hold without them
by our estimate. Adding each path's hold-buffer delay back to its hold slack at FF
gives at least 72.9 ps over all 744, which leaves out the load and slew that the
buffers change. In the flat design the cost is harmless, because the lookup path
into bank 3, the longest, keeps 391.7 ps at SS. Against the bank's own budget it
is what sets the bank's worst setup (above): the bank counts the top's 900 ps
outside and a minimum of 0, so its inputs carry the hold buffers and their delay
inside the 241 ps that the budget leaves. Flat, the bank's worst path at its own
sign-off reads::

    insert_scheduler.insert_slots[59]$_DFFE_PP_/QN  SDFHx1_ASAP7_75t_L  585.7
    u_bank0/hold6027/Y                              BUFx2_ASAP7_75t_R   811.0  83.2
    u_bank0/hold3927/Y                              BUFx2_ASAP7_75t_R   845.8  34.4
    u_bank0/hold6028/Y                              BUFx2_ASAP7_75t_R   876.8  31.0
    u_bank0/input74/Y                               BUFx2_ASAP7_75t_L   900.2  23.1
    u_bank0/hold6029/Y                              BUFx2_ASAP7_75t_R   928.1  27.7
    u_bank0/hold3928/Y                              BUFx2_ASAP7_75t_R   957.2  29.1
    u_bank0/b4_slots[59]$_DFF_P_/D                  SDFHx1_ASAP7_75t_L  957.3
    slack 580.2

Five hold buffers, three ahead of the pin buffer and two behind it, take 205 ps at
SS on a path that has 580 ps to spare flat and 7.6 ps in the bank's own sign-off.

The lookup path pays for hold at its entry instead. From the west pins to the E0
registers, 49 endpoints behind ``lookup_valid`` carry 2.9 hold buffers each on
average (92.3 ps at SS), which the top's repair put in against the minimum input
delay of 0. The worst of these paths keeps 156.6 ps at SS with 94.9 ps of hold
buffers on it, and the lookup pins keep 25.7 ps of hold at FF.

Of the other paths across levels, the scanner's outputs into T3 carry one to
three of the top's hold buffers at 231 endpoints (43.5 ps at SS on average). Their
worst hold at FF is 2.4 ps (``u_scanner/output_page[103]`` to
``insert_scheduler.held_page2[31]``), and the worst setup through any of those
buffers is 396.3 ps, so the page-table paths that set the top's setup carry none.

Clock tree at the same layouts
------------------------------

The flat clock report (``check-clock-report``) on run 12::

    tap u_scanner/clk                                          1     230.0     230.0
    tap u_bank0/clk                                            1     231.0     231.0
    tap u_bank1/clk                                            1     229.8     229.8
    tap u_bank2/clk                                            1     251.8     251.8
    tap u_bank3/clk                                            1     250.3     250.3
    ...
    flops of btb                                            2313     449.9     528.0
    insertion 528.0 ps (limit 600), skew 85.3 ps (limit 100)
    ...
    insertion 340.4 ps (limit 600), skew 57.8 ps (limit 100)

The figures match run 12's record. The plan's Clocking section now describes the
tree as built, with each tap's delay and its reason. The east pair of bank taps
arrives about 21 ps after the west pair, which the tap script could not see on
placement parasitics. The latest sink is a top register at 528.0 ps and the
earliest a bank 1 flop at 442.6 ps, so the skew has 14.7 ps left.

What was not done
-----------------

- Nothing was changed in the design or the flow, and the bank's input margin was
  not revisited. A minimum input delay for the bank taken from the top's shortest
  paths would let it drop most of its input hold buffers and give their delay
  back to the bank's setup. It was not tried.
- The crossing table and the shares of hold delay come from the scratch session,
  which ``make`` cannot run again. Only SS and FF were read, shift mode only as a
  whole, and TT not at all.
- The top's hold-buffer count after the tree disagrees with the resizer's own
  line, and the cause was not traced.
- How many of the hold buffers serve scan paths and how many functional ones was
  not counted.
- Every figure here is from run 12's layouts, which the layout change (the south
  channel at 12 um, the scanner at 50%) will replace.

Run 18
------

Run 18 rebuilt the scanner (build 7, its gated branches balanced after the tree)
and the top on it, and left the bank of runs/08 as it was. We read the same kinds
of figure again on its final layouts: the flow's logs, the three sign-off reports,
the flat clock report and bank budgets of ``make check-clock-report`` and
``make check-bank-budgets``, and sessions of our own at 2 threads. Those ran the
script of ``check-targets`` (``checks/targets.tcl``) on the final databases, since
no ``make check-targets`` output of run 18 was there, and flat timing at SS and FF
in both modes with the netlists, SPEFs and SDC that ``check-flat-timing`` uses.
They are scratch work and are not part of the repository. Every figure in this
section is run 18's. The bank's own rows are the same as run 12's above, because
its layout did not change.

.. list-table:: Hold buffers as a share of cell area (run 18)
   :header-rows: 1

   * - Level
     - Hold buffers
     - Their area (um²)
     - Cell area (um²)
     - Share
   * - ``btb_scanner``, build 7
     - 3,421
     - 249.4
     - 2,186.9
     - 11.40%
   * - ``btb_bank``, each
     - 2,671
     - 194.7
     - 2,392.8
     - 8.14%
   * - ``btb`` own cells
     - 2,265
     - 165.1
     - 3,021.9
     - 5.46%
   * - Whole design, banks counted four times
     - 16,370
     - 1,193.3
     - 14,779.9
     - 8.07%

The whole design stays under the specification's 10%, and that is the figure
the check judges. The scanner alone is now over it, at 11.40% against 9.23%
in run 12. Most of its hold buffers sit on the fill inputs, which its flow repairs
against a minimum input delay of -20 ps at the mean clock arrival: flat, the 512
``fill_data`` endpoints carry 5.3 hold buffers each on average (63.5 ps at FF,
156.6 ps at SS). Adding each path's hold-buffer delay back to its hold slack at FF
gives at least 89.3 ps over all 512, so in the flat design those paths would meet
hold without them by this estimate, as the bank's inputs would in run 12. The
top's share rose from 3.49% to 5.46%. Its repair after the tree added 1,792 hold
buffers and the repair after the global route 473, where run 12's added 1,690 and
19. This time the database's 2,265 agree exactly with the two repairs' own lines.

.. list-table:: Worst hold, before and after each repair (run 18, ps)
   :header-rows: 1

   * - Step
     - ``btb_scanner``, build 7
     - ``btb``
   * - After the tree, before repair (flow's estimate)
     - -64.0
     - -55.5
   * - Hold buffers added after the tree
     - 3,337
     - 1,792
   * - After that repair (flow's estimate)
     - +6.6
     - +19.9
   * - Hold buffers added after the global route
     - 84 (from -2.4 ps)
     - 473 (from -13.1 ps)
   * - Routed layout, before the top's repair
     -
     - +7.4 (extracted, worst corner)
   * - After the routed clock balance
     -
     - +14.9, no hold buffer and no hold swap
   * - Sign-off, FF
     - +6.3
     - +14.9

The setup that the hold repair took shows in the tree stage. On the flow's
estimate the top's setup repair reached +29.9 ps, and after the 1,792 hold buffers
and the legalization that follows them the stage ended at -3.5 ps. The scanner
went from +25.0 to +22.5 ps over the same step. The routed clock balance of the
ECO stage helped both sides: it took the top's routed layout from -25.2 ps of setup
and +7.4 ps of hold to +0.2 and +14.9 ps, and the repair after it only swapped 8
cells to SLVT for setup (+15.8 ps).

.. list-table:: Worst hold at FF (run 18, ps)
   :header-rows: 1

   * - Timing
     - Functional
     - Shift
     - Worst path
   * - ``btb_bank`` sign-off
     - +3.0
     - +3.0
     - ``e2_counter[1]`` to ``l1.entries[0].entry.line[30]`` (SI), both modes
   * - ``btb_scanner`` sign-off, build 7
     - +6.3
     - +6.3
     - ``s1_words[3].slot_select[2]`` to ``s1_words[0].slot_select`` (SI), both
       modes
   * - ``btb`` sign-off, partitions as their views
     - +14.9
     - +14.9
     - ``predict.page3[3]`` to ``predict.page3[1]`` (SI), both modes
   * - Flat, three levels
     - +1.7
     - +1.7
     - Bank 2's copy of the bank's own worst path, both modes

Flat setup at SS is +15.6 ps in functional mode, on bank 3's result path into E4
(``u_bank3/e3_slot[4]`` to ``predict.target[38]``), against +15.8 ps in the top's
sign-off. The bank's scan path reads 1.3 ps tighter flat than in the bank's own
sign-off, and it is the worst flat hold path in both modes.

.. list-table:: Paths through a bank's pins, flat (run 18)
   :header-rows: 1

   * - Path
     - Bank
     - Hold buffers on the worst setup path
     - Their delay at SS (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - Lookup bus, E0 register to E1
     - 0, 1, 2, 3
     - 5, inside the bank
     - 160.3, 162.0, 162.7, 166.0
     - 676.2, 552.9, 444.9, 408.0
     - 71.1, 44.8, 30.5, 87.0
   * - Insert bus, T3 insert register to B4
     - 0, 1, 2, 3
     - 5, inside the bank
     - 208.1, 198.0, 207.7, 221.4
     - 561.2, 591.9, 457.2, 394.0
     - 99.7, 78.9, 98.9, 154.6
   * - Result, E3 register to E4
     - 0, 1, 2, 3
     - none
     - 0
     - 100.8, 192.4, 117.1, 15.6
     - 155.6, 106.9, 79.2, 112.5

The plan's rule still holds on the new layout. No hold buffer of the top lies on
any of these paths. Of the top's cells on the worst setup paths, 251 on the lookup
bus, 301 on the insert bus and 415 on the result buses serve more than one bank,
and none of them is a hold buffer. The result paths need none. Bank 3's result
path into E4 is now the tightest path between a bank and the top, and the
design's worst flat setup path, at +15.6 ps.

The cost still lies on the bank's inputs. The 744 endpoints in the four banks that
the top's registers feed carry 4.9 hold buffers each on average, 74.2 ps at FF and
177.7 ps at SS. Adding each path's hold-buffer delay back to its hold slack at FF
gives at least 42.7 ps over all 744 (72.9 ps in run 12). The lookup path into
bank 3, the longest, keeps 408.0 ps at SS.

The lookup path pays more for hold at its entry than in run 12. From the west pins
to the E0 registers, 44 endpoints behind ``lookup_valid`` carry 4.1 hold buffers
each on average (150.7 ps at SS, 2.9 buffers each in run 12), which the top's
repair put in against the minimum input delay of 0. The worst of these paths keeps
192.5 ps at SS with 209.9 ps of hold buffers on it. The lookup group's setup margin
is 141.9 ps (``lookup_addr[6]`` to ``insert_scheduler.insert_valid[0]``, one hold
buffer), and the lookup pins keep 41.4 ps of hold at FF.

Against the bank's own budgets the banks' pins hold in all four placements and
both modes (``check-bank-budgets``). The closest are bank 0's ``scan_out`` at SS,
which leaves 4.5 ps of its 700 ps budget, and bank 2's ``lookup_valid`` at FF,
which arrives 0.1 ps after the bank's minimum of 0. That input has one hold buffer
of the bank on it and none of the top's, so it is the place where a short
bank-to-top path would first miss hold.

The scanner's outputs into T3 carry one to four of the top's hold buffers at 465
endpoints (1.4 on average). Their worst hold at FF is 23.0 ps, from
``u_scanner/output_offset[9]`` to ``insert_scheduler.held_offset[9]``. Unlike in
run 12, one of these buffers now sits on a page-table path. The path from
``u_scanner/output_cross_page[59]`` to ``page_table.head[0]`` keeps 63.7 ps at SS
with a 44.6 ps hold buffer on it. It is not the top's worst path, but it is setup
that the page-table loop gave to hold.

The flat clock report of run 18 (``check-clock-report``) passes, with insertion
500.6 ps and skew 53.5 ps at SS, and 329.3 ps and 48.3 ps at FF. The doc/plan.rst
Clocking section gives the taps and the tree as built.

What was not done in run 18:

- The scanner's share of hold buffers (11.40%) was not brought back under 10%. A
  minimum input delay for its fill inputs taken from the top's shortest paths, as
  suggested above for the bank, could drop most of them. It was not tried.
- The bank's input margin was not revisited either, and the bank was not rebuilt.
- The crossing table and the shares of hold delay come from scratch sessions that
  ``make`` cannot run again. Only SS and FF were read, and TT not at all.
- How many of the hold buffers serve scan paths and how many functional ones was
  not counted.
