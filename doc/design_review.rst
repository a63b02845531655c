Uganda-BTB design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and each finding was worked through as a concrete
failing case. The plan was fixed for every finding. R10 and R11 are later cases,
found and fixed in the same way. R12 to R15 come from the review of the wider south
channel (runs/08), made the same way by a reviewer who had no part in it. R16 to
R20 were found by the engineers in the top's own runs (runs/09), R21 to R24 in
runs/10 and R25 to R28 in runs/11 and runs/12; they are written in the same form,
and nobody outside those runs has reviewed them. R29 comes from the review of the
changed insert path (two compare lanes, the scanner's ``cross_page`` outputs and its
select packed before the middle) and the 12 um channels, made by a reviewer who had
no part in it and was given the requirements and the changed plan. It found no
functional fault: a differential testbench of the RTL before and after the change
saw no difference at the ports over 8 seeds of 300,000 cycles at 16 lanes and 3 at
8 lanes, and caught a planted fault in cycle 903.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * -
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Entry 7 of bank 1 is the oldest L1 entry and holds line P. An insert of
       line Q waits one cycle for a bank-1 lookup and is then issued, so its B5
       falls in the E2 cycle of a lookup of P. E2 matched entry 7 on P's tag, the
       same edge rewrote entry 7 with Q, and E3 read Q's slots for P.
     - High
     - E2 registers the matched entry's header, slots and way with the match, so
       E3 reads no L1 flop. The way being written reads as a miss for that lookup
       in every set (the interface specification, section Insert stages).
     - Testbench run ``test=collide``
   * - R2
     - Invalidate in cycle c against back-to-back fills. The sweep writes set 0 of
       every SRAM in c+1 while the line in B4 writes one way, so a single-port SRAM
       gets two writes and either an old row survives or an L1 entry loses its
       row. Lines still in S0 to T3 carry pointers into the cleared page table.
     - High
     - ``fill_ready`` falls, every line not yet issued is discarded, the sweep
       starts once B4 and B5 are empty, and the busy bit covers the drain (the
       interface specification, section Invalidate and sweep).
     - ``test=invalidate``
   * - R3
     - ``rst_n`` falls in cycle 0. The synchronized reset clears the flops some
       cycles later, so ``fill_ready`` stays high and the lines taken meanwhile
       are lost, and a lookup in the first cycle after release meets an E0 still
       in reset. ``reg_ack`` stays high for two ``reg_clk`` cycles after
       ``reg_rst_n`` falls. None of this matched the stated port behaviour.
     - Medium
     - Each reset's assertion and release latency, the transfers it discards and
       the first cycle in which each port takes a transfer are specified (the
       interface specification, section Resets).
     - ``test=core_reset`` and ``test=reg_reset``
   * - R4
     - The page-table head is entry 9, holding page P. A line has one target in P,
       which hits entry 9, and one in Q, which misses and is given entry 9 in the
       same cycle. Both slots point to entry 9, and the branch to P predicts Q
       from its first lookup. The next line can do the same before the first has
       reached its bank.
     - Medium
     - An entry hit in a cycle is not that cycle's victim, and a hit on the head
       moves the head past it. R10 widens the protection.
     - ``test=pages``
   * - R5
     - Core reset: a counter read has raised the core-side acknowledge, and
       ``rst_n`` clears the data and the acknowledge before the register side has
       taken them, so the requester reads 0. Register reset: while ``reg_rst_n``
       is low a write of 0 to the enable bit is requested, and the core side,
       which saw only ``rst_n``, performs it.
     - High
     - Read data is captured on ``reg_clk`` when the synchronized acknowledge
       rises. The bridge's core side is reset by the register reset synchronized
       into ``clk``, not by the core reset, and takes no request while that reset
       is asserted.
     - ``test=reg_reset`` and ``test=reset_min``
   * - R6
     - Line X is in way 2 with pointer 4. It leaves L1, entry 4 is reused for page
       R, and X is refilled into way 3 with a new pointer. Once X has left L1
       again, every lookup hits ways 2 and 3, takes the lower way and predicts
       page R until way 2 is replaced.
     - Medium
     - A lookup that hits two ways takes the newer, the first hit going back from
       the set's round-robin counter (the interface specification, section
       Lookups and predictions).
     - ``test=refill``: two rounds in every bank, with the newer copy once above
       and once below the older one, and a cross-page line refilled after it left
       L1. Four planted stale-copy faults fail it (runs/05).
   * - R7
     - A cut of the 12 um south channel east of the page table carried the lookup
       bus, the insert bus, two bank result buses, the page read, the lookup page
       and the compare operands, 340 to 376 wires against about 310 usable
       tracks. The top crosses the partitions only on M7, which runs north to
       south.
     - High
     - A north channel takes the lookup bus and the lookup page to the banks'
       north edges, and the bank results are OR-combined along the south channel.
       The tracks are counted at every cut. The worst one had 77 to spare, and 5
       since the page table compares on four lanes (the implementation plan,
       section Channel tracks).
     - ``make check-channel-cuts`` counts the nets of the top's global route
       across every cut against the usable tracks, and fails on a crowded
       generated guide in the self-test. The top's first global route (run 06)
       needed extra iterations against overflow and was stopped, so the count has
       not run on a real route.
   * - R8
     - A RET is stored with offset 0 and the same-page flag, so it expands to the
       lookup's page with offset 0 instead of the stated target 0.
     - Low
     - E4 forces ``pred_target`` to 0 for classes 5 to 7 (the interface
       specification, section Lookups and predictions).
     - ``test=encodings``
   * - R9
     - Three chains in each of four banks, two in the scanner, two in the top and
       a separate chain for the register-domain flops make 17 chains for
       ``scan_in[15:0]``. Fitting them into 16 put three chains 18% over the 10%
       balance limit.
     - Low
     - The register-domain flops end the last of the top's chains behind a
       lockup latch, and ``clk`` and ``reg_clk`` are timed as one group in shift
       mode. As stitched after global placement, each bank has three chains of
       about 1,029 flops, and the longest of the top's 16 chains is 5.3% above
       the mean.
     - The chain-length check (``make check-floorplan``) and the scan shift
       simulation (``make check-scan-shift``). The simulation passes on the
       stitched, placed bank and is still to be run through all 16 chains on the
       final netlist.
   * - R10
     - The head is entry 4 and entry 5 holds page A. A line has cross-page targets
       in A, B and C. In its first T3 cycle A hits entry 5 and B takes entry 4. In
       the second T3 cycle C took entry 5, because a hit was protected only in
       its own cycle, so A's slot was written with a pointer to an entry that had
       just been overwritten.
     - Medium
     - An entry that a slot of the line in T3 points to, or that a slot of any of
       the last four lines issued points to, is never a victim (the interface
       specification, section Page table).
     - ``test=pages``
   * - R11
     - Choosing ``LANES`` by cell count could set any value from 8 to 15. Each of
       these needs two passes of a line through S1, which halves the sustained
       fill rate to 500 lines per 1,000 cycles, below the 1,000 that the
       specification requires.
     - High
     - ``LANES`` is fixed at 16, and the planned scanner size is corrected instead
       (the implementation plan, section Scan lanes).
     - ``test=workload`` (figure ``lines_per_kcycle``)
   * - R12
     - At 29.82 um the south channel still does not route cleanly. About 1,140
       placed nets cross x = 206 um against 1,063 usable tracks, and the global
       route keeps 1,225 units of overflow at x = 210 to 240 um. The channel also
       misses the specification's 12 um by 17.82 um.
     - High
     - Partly. Of the 1,225 units, about 775 came from five nets between the
       gaps (R16). With the gaps closed, a 33.06 um channel kept 191 units and a
       35.76 um one none (runs/09), so the channel is now 35.76 um. Within the
       specification's 12 um this still needs about half the wires across the
       channel, for example the page table and T3 in a partition of their own.
       The width's miss is listed in signoff/pending.
     - ``make check-channel-cuts``, ``make check-targets``
   * - R13
     - With repair after global routing skipped, nothing repairs setup or hold
       after the tree's own repair (setup -7.0 ps after the tree, -246 ps at the
       prediction register on the global route's detoured wires).
     - High
     - The flow's repair after the global route runs again, now that the route
       has no overflow and reads the right layers (R17), and a scripted repair on
       the routed database follows it (``flow/lib/eco.tcl``, ``make btb-eco``).
     - The top's sign-off run (``slack``)
   * - R14
     - The top's clock nets lost the tree's non-default rule and route at
       minimum spacing through the overflow at x = 210 to 240 um, where the trunk
       meets the scanner's tap. The first pass released the clock gates for
       a repair that no longer runs.
     - Medium
     - The rule cost the router up to 204 tracks a gcell. Skew and insertion are
       measured flat on the routed top (``make check-clock-report``). The gates'
       release was taken out of route.tcl, and put back for the repair at the
       global route (R18).
     - ``make check-clock-report``
   * - R15
     - The channel-cut check counted overflow only at its six cuts, so the
       overflow at x = 210 to 240 um fell between the cuts at 206 and 306 um. The
       channel's track counts also kept the 12 um channel's strap loss (1,278 and
       1,113 usable instead of 1,229 and 1,063).
     - Medium
     - The check now fails on any overflow inside a channel, and the counts are
       corrected in the plan and the check.
     - ``make check-selftest`` (crowded channel case)
   * - R16
     - The placer put about 355 cells in the 12 um gaps between banks, among them
       chains of long-wire buffers from one gap to the next. A net between two
       gaps can cross a bank only on M2, M4 or M6, which the bank blocks, so the
       global router left five such nets on gcells of no horizontal capacity,
       about 775 units of overflow at 35.76 um.
     - High
     - The gaps keep no rows over the banks' height and carry a placement
       blockage (``flow/btb/floorplan.tcl``). Before every legalization the flow
       moves any cell that the resizer left over a bank or a gap straight north or
       south into a channel (``flow/btb/placement.tcl``), since the legalizer's
       search ends short of the channels (DPL-0036 on 7 buffers otherwise).
     - The top's global-route log (no overflow), ``make check-channel-cuts``
   * - R17
     - The global router assigned layers without regard to resistance. The page
       table's long nets and the clock trunk landed on M2 and M3 (46 and 36
       ohm/um against 12 on M6), and on the global route's parasitics the top read
       -480.6 ps of setup and -90 ps at the scanner's fill_valid pin, where the
       tree's own estimate had read +25.6 and +42.5 ps. The repair then ran over 15
       minutes without passing -301 ps.
     - High
     - The global route weighs resistance in its layer assignment
       (``ENABLE_RESISTANCE_AWARE``): -28.8 ps of setup and +1.5 ps of hold on the
       same tree database, with no overflow. Derating M2 and M3 by half instead
       left 1,770 units of overflow and -527 ps, and routing the clock on M4 to
       M7 alone gave -519 ps and -317 ps of hold (runs/09).
     - The top's global-route stage, its sign-off run (``slack``)
   * - R18
     - clock_taps.tcl marks every clock gate untouched, and the repair after the
       global route then stopped with RSZ-3006 on the first page-table gate whose
       enable net needed a buffer.
     - Medium
     - route.tcl releases the gates before the global route again (buffers that
       drive clock nets stay untouched). The wider fix, keeping only the tree's
       buffers untouched, is still open.
     - The top's global-route stage
   * - R19
     - The repair on the routed database closed setup to +5.2 ps on the
       extracted parasitics, but its incremental global route chose layers
       without resistance, so the 904 rerouted nets went back to M2 and M3, and
       sign-off read -621.7 ps (runs/09).
     - High
     - eco.tcl passed the resistance-aware flag to its incremental global route,
       as the flow's global route does; that run still read -337.6 ps, since its
       detailed route restarts every net (runs/09). Since runs/10 the repair
       routes nothing: it swaps threshold-voltage flavours only, and sign-off's
       setup and hold pass on its layout.
     - The top's sign-off run (``slack``), ``make check-flat-timing``
   * - R20
     - test_mode is held at 0 by the flow's SDC, so no repair buffers its net,
       which runs from a west-edge pin to all five partitions and the reset logic.
       Sign-off limits its slew in both modes: 1.04 ns against 0.32 ns.
     - Medium
     - The top's placement ECO (``flow/btb/eco.tcl``) releases test_mode for one
       slew repair, so the net is buffered from placement on (runs/10).
     - The top's sign-off run (``electrical``)
   * - R21
     - The top grid's connect from the M7 straps to the M2 rails had no cut pitch,
       and pdngen spaced the V6 cuts of its stacks 34 nm apart against the 45 nm
       rule: 21,716 DRC markers at sign-off (runs/09).
     - High
     - The connect has ``-cut_pitch 0.078`` (``flow/btb/power_grid.tcl``); DRC passes
       on the 210 sampled windows (runs/10).
     - The top's sign-off run (``drc``)
   * - R22
     - clock_taps.tcl balances the clock groups on the placement's estimate. On the
       routed layout the north channel's groups, fed through about 380 um of trunk,
       reached their port registers up to 76.9 ps before the mean, against sign-off's
       58.8 ps window (runs/10).
     - High
     - The repair on the routed database swaps the early groups' buffers to RVT
       until each group lies inside half the window. Balancing on the global
       route's parasitics in the tree stage is not done.
     - The top's sign-off run (``clocks``)
   * - R23
     - A repair on the routed database that adds or moves cells needs their nets
       routed again, and at the top the router then assigned tracks to every net:
       16,668 to 25,652 violations after its first round, with the other wires
       held or not (runs/10).
     - High
     - The repair swaps threshold-voltage flavours only, which move no pin, and
       stops if a cell changes footprint. Misses that need a buffer (four slew
       pins) stay open.
     - ``flow/lib/eco.tcl``, the top's sign-off run (``electrical``)
   * - R24
     - The resizer's swaps in the repair session crash in the global router's
       callback, and with an incremental global route started for that callback
       they left 514 nets without wires; only sign-off's parasitics check showed
       it (runs/10).
     - High
     - eco.tcl swaps masters itself and stops if any connected net has lost its
       wire.
     - ``flow/lib/eco.tcl``, the top's sign-off run (``parasitics``)
   * - R25
     - Each stack from an M7 strap down to the M2 rails had an M3 pad as wide as
       the strap's cut array (0.486 um), one every 1.08 um down each strap, which
       closed 14 M3 tracks under every strap of the channels. All 25 of the
       router's last violations in runs/10 were signal wires through those pads.
     - High
     - The connect has ``-max_columns 2``: the pads are 0.096 um wide, and the
       route of runs/11 ended with no violation in 34 minutes instead of 58.
     - The top's sign-off run (``routing``, ``lvs``, ``ir``)
   * - R26
     - The functional SDC timed every scan chain output against reg_clk as well
       as clk, so the banks' chain ends came under the one-cycle bound from clk to
       reg_clk: -13.5 ps on a 179 um wire over bank 1 in runs/11. Only chain 15
       ends on register-domain flops.
     - Medium
     - Only scan_out[15] is timed against reg_clk, as in the shift SDC.
     - The top's sign-off run (``slack``)
   * - R27
     - The repair's partition-tap step looked only at the design's worst path.
       When that was a port path, the scanner's tap was left alone with fill_valid
       into the scanner at -2.9 ps (runs/11).
     - Medium
     - The step takes the worst miss that ends at a partition and keeps a swap
       that improves the total negative slack.
     - ``flow/lib/eco.tcl``
   * - R28
     - Misses that need a buffer or wider wires (slew on a long net, hold where
       every cell is already RVT, a wire over a bank) stayed open after the
       swaps, and routing after a repair had not converged at the top (R23).
     - High
     - ``flow/lib/eco_route.tcl`` adds the cells and wide wires, holds every
       other wire FIXED and runs the router in single steps; it stops with an
       error if any router violation is left (runs/11, runs/12).
     - ``flow/lib/eco_route.tcl``, the top's sign-off run
   * - R29
     - With both channels 12 um (die 411.972 x 213.57 um, the 10.53 um scanner),
       the two-lane top placed and routed globally without the tree kept 157,434
       units of overflow (M6 99,141), 781 nets crossed x = 206 um under the banks
       against 494 usable tracks, and the page-table loop missed by 74.5 ps at
       ``page_table.head`` and 102.5 ps at ``insert_slots`` after the placement
       repair, the lane page alone taking 468 ps through buffers strung along the
       channel. The four-lane RTL at the same settings kept 346,914 units.
     - High
     - None in the RTL. The south channel is 25.5 um, the narrowest that routed
       (runs/14), and the miss of 12 um and of the die-area goal is listed in
       signoff/pending.
     - runs/14; the reviewer's placement and global-route trials of both RTLs
