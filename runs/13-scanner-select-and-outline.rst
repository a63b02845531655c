13: Scanner select packed before the middle, and the 50% outline
==================================================================

Runs: ``make btb_scanner-global_route`` for three outlines, then ``make
btb_scanner-views`` (6 threads) and ``signoff run signoff/btb_scanner.toml -j 6``
on four builds of the last outline (builds 3 to 6). The top was not rebuilt.

Cause
-----

The scanner was 387.99 x 21.60 um at about 24% utilization against the
specification's 50%, because its first 10.8 um outline could not be routed
(runs/05). Every lane registered its word's results in S1 and sent all of them
to the first-four select under the output pins: 625 placed nets crossed
x = 220 um against 603 horizontal tracks. In the frozen 21.6 um layout 475 nets
cross the middle (x = 194 um), and up to 526 cross any vertical cut.

Change
------

The select is an AND-OR multiplexer over sixteen words with one-hot slot selects
from the S1 rank, so it splits into partial ORs with the same result. Each
quarter of the line now packs its four words into four partial slots
(``btb_scanner_pack``), the two quarters of a half are merged
(``btb_scanner_merge``), and only the two halves' partials meet at the middle,
where ``btb_scanner_select`` ORs them and rebuilds the page bits. Synthesis keeps
the pack and merge modules whole (``SYNTH_KEEP_MODULES``), so the OR cannot be
regrouped across the line.

The port ``slot_page`` is replaced by ``cross_page``: the pages of the line's
cross-page slots in slot order, lanes past the last one zero. The cross-page
slots are a subset of the four slots, so they are ordered at the middle from
four slot flags rather than by a second count along the line, and their pages
travel inside the slot partials. Each word marks itself cross-page (not
indirect, not same-page) in S2 inside its quarter's pack, so that the lane
selects wait only for the OR of the halves. A slot partial carries 37 bits
(class, position, offset, 16 page bits, page increment and decrement, same-page
and cross-page flags), and 148 wires come in from each side.

Function
--------

A comparison bench in the build folder ran the frozen scanner and the new one
side by side for 200,000 cycles of random fills, holds, stops, flushes and
resets, with the frozen scanner's slots packed into cross-page order by the
bench. It found no difference at 16 or at 8 lanes (127,031 and 82,402 lines, of
which 87,435 and 56,896 cycles offered three or four cross-page slots), and it
failed at once on a planted error in one lane select. ``make bench-lanes8``
passes its four runs, and ``signoff run signoff/btb.toml --only bench`` passes
16 of 16 on the top's two-lane page table.

Outline
-------

At 50% the scanner's placed cells (about 1,810 um²) need 9.45 um of core, which
is 35 rows. With the two rows of margin the outline is 387.99 x 10.53 um and its
die 4,085.5 um², under the goal of 4,100. Thirty-six rows would give 4,190 um², so
35 rows is also the only height that meets the goal. Outlines were judged at
global routing.

Attempt 1, placement density 0.60 as before. The placer's routability mode did
not reach its target, and global routing overflowed in the middle (x = 188 to
211 um, nets ``east_slots``, ``select.west``, ``s1_address``, ``cross_page``)::

    [INFO GPL-1005] Routability final weighted congestion: 1.0913
    M6               65863         32262           48.98%             4 /  0 / 130
    Total           501477        201259           40.13%             6 /  0 / 134
    [ERROR GRT-0116] Global routing finished with congestion.

The placement held 55 to 61% density in the middle and left 6 to 14% at the ends,
so attempt 2 lowered the placement density to 0.55, near the 49% utilization.
The first routing converged after 34 extra rounds with no overflow, but the
incremental routing after the timing repair failed, again with 11 of its 14
overflowed gcells at x = 200 to 220 um::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
    [ERROR GRT-0232] Routing congestion too high.

The nets at x = 210 um were the two halves' partials (80 and 64), 75 local nets
of the select and the output registers, and 14 ``cross_page`` nets. Both partials
must cross the middle, because every output register is fed from both sides. The
local nets were the cross-page lanes: lane by lane, the pins of a lane spanned
7 um, and each slot's page bit ran to up to four such groups. Attempt 3 placed
the lanes' pins interleaved bit by bit (bit b of lanes 0 to 3 side by side),
which makes that fan-out local. Global routing converged after 7 extra rounds,
and the incremental routing after repair passed::

    [INFO GPL-1005] Routability final weighted congestion: 1.0150
    Total           501428        208510           41.58%             0 /  0 /  0

Attempt 3 is the outline. Its repaired setup at global routing was +5.1 ps (the
fill address to a lane's address copy, -33.1 ps before repair).

.. list-table:: Nets across vertical cuts, placed
   :header-rows: 1

   * - Layout
     - At x = 194 um
     - Worst cut
   * - 10.8 um outline (runs/05)
     - 625 at x = 220 um
     -
   * - 21.6 um outline, frozen
     - 475
     - 526 at x = 204 um
   * - Attempt 1
     - 279
     - 316 at x = 208 um
   * - Attempt 2
     - 287
     - 313 at x = 208 um
   * - Attempt 3
     - 258
     - 318 at x = 260 um
   * - Build 5
     - 266
     - 330 at x = 256 um

Closure
-------

Build 3 (attempt 3 routed, no violation after 8 rounds) failed sign-off on three
checks with one cause. The clock tree had grouped the 52 clock gates four at a
time within 50 um, and word 7's gate hung off a chain of delay buffers that ran
from x = 101 to 187 and back to 138 um. Port registers spread to 84 ps against
58.8 (``port_skew/func/SS``, 96 of 1,175 over), the hold repair after the tree
added 3,583 buffers, some of them on the fill address trunk, and the early lane
address copies then missed setup (-25.5 ps, 39 endpoints). A fill address branch of
163 um from one buffer also reached 0.384 ns of slew against 0.32. The clock
gates are now clustered in pairs within 20 um (``CTS_ARGS``), and the placement
ECO buffers every wire over 100 um. In a trial on build 3's placement the port
registers' spread at the tree went from 72 to 31 ps, and the hold repair after
the tree added 2,089 buffers instead of 3,583.

Build 4 then passed every check of substance but one setup path::

    FAIL  slack  setup/func/SS | -0.022616 ns, fill_valid to s0_words[15].gate.gate/ENA
    PASS  port_skew/func/SS/clk | 0.047202 ns (at most 0.0588)

``fill_valid`` reached the east clock gates from one buffer at x = 258 um over
121 um, with 222 ps of slew at word 15's gate and 88 ps of setup there. Our own
timing of the routed build 4 also gave S2 only 7.1 ps at SS (1,058 ps from the
launching clock pin), since the cross-page flags were built after the OR of the
halves from the slots' class and same-page bits. Build 5 moved that flag into
the packs (above) and buffers every wire over 60 um.

Build 5 routed with no violation after 6 rounds, although global routing needed
95 extra rounds (7 before) for the 487 buffers of the 60 um rule. Its S2 path
now has 181 ps of setup at SS in our own timing of the routed layout. Sign-off
passes every check of the layout, timing and function but one group of setup
paths, 9 of 4,154 endpoints and 30 ps in all::

    FAIL  slack  setup/func/SS | -0.008529 ns (at least 0), fill_addr[2] to s0_words[2].lane_address.address[2]$_DFF_P_/D
    PASS  port_skew/func/SS/clk | 0.052614 ns (at most 0.0588)
    PASS  slew/func/SS | 0 pins over; worst s1_words[7].gate.gate/ENA 0.2633 ns (at most 0.32)

The fill address path crosses three hold buffers on the trunk that it shares
with the lane copies of later clocks (word 2's copy is clocked 45 ps before the
port registers' mean, word 6's 53 ps after it), and the flow's last repair had
it at +8.6 ps against its 5 ps margin, 17 ps better than sign-off. Build 6
repairs setup to a 25 ps margin (``SETUP_SLACK_MARGIN``). Its placement is build
5's, and the repair at global routing ended at +28.7 ps. Detailed routing ended
with no violation after 6 rounds, and sign-off fails only the record check,
whose figures moved with the outline (this run was made without ``--record``)::

    PASS  slack  setup/func/SS | 0.008688 ns (at least 0), s0_words[9].data[30]$_DFF_P_/QN to s1_words[14].slot_select[3]$_DFF_P_/D
    PASS  slack  hold/func/FF | 0.00337 ns (at least 0)
    PASS  port_skew/func/SS/clk | 0.054997 ns (at most 0.0588)
    PASS  goals  die_area_um2 | 4085.5 (at most 4100)
    FAIL  record | cell_area_um2 2168.4, recorded as 1954.1; core_area_um2, die_area_um2, power_mw, synth_cells
    SIGNOFF FAIL btb_scanner (not signed off): 27 passed; failed: record

The worst setup path is now S1's rank (+8.7 ps), and S2 keeps 150 ps in our own
timing. ``make check-floorplan LEVEL=btb_scanner`` passes on build 6 (utilization
50.7%, 832 pins, 2,051 scan flops on two chains).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Frozen (runs/05)
     - Build 3
     - Build 4
     - Build 5
     - Build 6
   * - Outline (um)
     - 387.99 x 21.60
     - 387.99 x 10.53
     - 387.99 x 10.53
     - 387.99 x 10.53
     - 387.99 x 10.53
   * - Die area (um²)
     - 8,380.6
     - 4,085.5
     - 4,085.5
     - 4,085.5
     - 4,085.5
   * - Utilization as placed (check-floorplan)
     - 21.5%
     - 49.3%
     - 49.5%
     - 50.7%
     - 50.7%
   * - Synthesized cells
     - 10,400
     - 11,548
     - 11,548
     - 11,658
     - 11,658
   * - Hold buffers in the layout
     - 2,475
     - 3,696
     - 3,292
     - 3,205
     - 3,207
   * - Setup, SS (sign-off)
     - +16.5 ps
     - -25.5 ps
     - -22.6 ps
     - -8.5 ps
     - +8.7 ps
   * - Hold, worst corner (sign-off)
     - +6.1 ps
     - +2.7 ps
     - +5.3 ps
     - +3.9 ps
     - +3.4 ps
   * - Port register skew, SS
     - 22 ps
     - 84.3 ps
     - 47.2 ps
     - 52.6 ps
     - 55.0 ps
   * - Worst signal slew, SS
     - 0.293 ns
     - 0.384 ns
     - 0.290 ns
     - 0.263 ns
     - 0.249 ns
   * - Sign-off
     - PASS
     - FAIL
     - FAIL
     - FAIL
     - FAIL (record only)

Not checked
-----------

The top was not rebuilt on the new outline and pins, so the top's floorplan, its
south channel, flat timing, the flat clock report, the channel cuts, the targets
check and the four-state simulation of the final netlists have not seen this
scanner. The sign-off runs were made without ``--record``, so build 6 is not yet
SIGNOFF PASS: its record check fails on the five figures that moved with the
outline, and a run with ``--record`` rewrites the scanner's rows of
runs/signoff.csv. The port register skew (55.0 ps against 58.8) and the hold at
FF (+3.4 ps) are close to their limits. The hold buffers are 10.8% of the
scanner's cell area (9.2% before); the specification's 10% is a whole-design
figure, which check-targets measures once the top is rebuilt. The 8-lane scanner
was simulated but not synthesized.
