Uganda-BTB implementation plan
==============================

Uganda-BTB is the branch target buffer of a mobile CPU core. It decodes every
64-byte instruction line that the L2 fill path returns, keeps up to four branches
of the line, and answers a fetch address from the PC generator five cycles later
with the first branch at or after it. It is built in ASAP7 for 850 MHz at the slow
corner (SS, 0.63 V, 100 C). What is seen at its ports and registers is given in
the interface specification.

The design has three levels. Two partitions are hardened on their own and placed
in the top, and the bank is placed four times from one layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Contents
   * - ``btb``
     - once
     - The top: lookup port (E0), page table and insert scheduler (T3), result
       combining and target assembly (E4), register bridge, sweep control, reset
       chain and the core clock trunk
   * - ``btb_scanner``
     - once, along the south edge
     - Sixteen lanes that decode the words of a line and add their immediates,
       and the select of the first four branches (S0 to S2)
   * - ``btb_bank``
     - four times, in a row above the scanner
     - Sixteen L1 entries in flops and four ``fakeram_256x128`` SRAMs, one per L2
       way, with the insert write (B4, B5) and the lookup read (E1 to E3)

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - Core. Every register of the register map is in this domain.
   * - ``reg_clk``
     - 10 ns
     - Register port only, asynchronous to ``clk``
   * - both, shift mode
     - 10 ns
     - Timed as one group, because the register-domain flops sit at the end of a
       core chain

A line goes to the bank given by its line address bits 1:0 (byte address 7:6), so
a sequential fill stream visits the four banks in turn. A target is kept as its
word offset in its 4 KB page plus a same-page flag or a pointer into the 32-entry
page table at the top (the interface specification, section Entry format).

Insert pipeline
---------------

A line taken in cycle c passes six stages when nothing stalls. Each stage ends in
the register that the table names, so its work is done in the cycle shown.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycle
     - Work
   * - S0
     - scanner
     - c
     - The line is on the fill pins and is captured in the line register at the
       scanner's south edge.
   * - S1
     - scanner
     - c+1
     - Each lane decodes its word and adds the immediate to the word address
       (a 46-bit add).
   * - S2
     - scanner
     - c+2
     - The first four branches are selected in line order. Each quarter of the
       line packs its own words into partial slots and each half merges its two
       quarters, so only four partial slots from either side reach the middle.
       There they are merged, the upper page bits are rebuilt from the line
       address, and the cross-page pages move in slot order onto the four
       ``cross_page`` lanes. Slots and lanes are registered at the middle of the
       north edge.
   * - T3
     - top
     - c+3 (issue cycle x)
     - Page-table compare and allocate on two lanes for up to two cross-page
       targets, the bank
       check against the lookup accepted in the same cycle, and issue
   * - B4
     - bank
     - x+1
     - The insert crosses the south channel into the bank's insert register.
   * - B5
     - bank
     - x+2
     - The L1 entry and one SRAM row are written at the same edge.

At 8 lanes S1 takes two cycles and T3 is reached in c+4. A line stays one to three
cycles in T3 (the interface specification, section Insert stages). It needs a
second cycle for a third and fourth cross-page target, and one more when a lookup
to its bank is accepted in the cycle in which it would issue. A stall reaches the
scanner through ``line_hold``, which comes from a flop, and a one-entry skid buffer
in front of T3 takes the line that was already on its way. ``fill_ready`` therefore
stays a flop output.

As an example, take a line of bank 2 taken in cycle 100. It is decoded in 101,
selected in 102, and is in T3 in 103. With no bank-2 lookup in 103 it issues there
and is written in 105. If a bank-2 lookup is accepted in 103, the line waits and
issues in 104 whatever lookup comes then. A bank-2 lookup accepted in 104 reads its
bank in 106, the cycle of the write. It compares the L1 entries as they were before
the insert, and the way being written reads as a miss in every set.

Lookup pipeline
---------------

A lookup accepted in cycle t is answered in cycle t+5. The pipeline never stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycle
     - Work
   * - E0
     - top
     - t
     - The lookup is on the west pins and is captured in the port register in the
       west strip. T3 compares its bank with the insert it is about to issue.
   * - E1
     - bank
     - t+1
     - The address runs along the north channel to all four banks, and
       ``lookup_valid`` to one. It is captured at the bank's north edge.
   * - E2
     - bank
     - t+2
     - The four SRAMs read the set and the 16 L1 entries compare their line
       addresses. The matched entry's header, slots and way are registered, so
       E3 reads no L1 flop.
   * - E3
     - bank
     - t+3
     - The four tags are compared, L1 is taken before L2 and the newer of two
       hitting ways before the older, and the first valid slot at or after the
       fetch word is registered at the bank's south edge.
   * - E4
     - top
     - t+4
     - The four results are OR-combined along the south channel (only one bank
       answers), the slot's pointer reads the page table, and the target is
       assembled into the prediction register at the east edge.

For example, a lookup accepted in cycle 200 reads its bank's SRAMs in 202, reads
the page table in 204, and its prediction is on the east pins in 205. It sees every
page-table allocation made in T3 up to cycle 203.

Sizes
-----

.. list-table::
   :header-rows: 1

   * -
     - ``btb_scanner``
     - ``btb_bank`` (each)
     - ``btb`` own cells
     - Whole design
   * - Planned cells, from first synthesis
     - 10,278
     - 11,269 and 4 SRAMs
     - 21,419
     - 76,773 and 16 SRAMs
   * - Flops (estimate)
     - 1,700
     - 3,050
     - 2,400
     - 16,300
   * - First synthesis, cell area (um²)
     - 1,487
     - 1,708 and 5,618 of SRAM
     - 2,572
     - 10,891 and 22,472 of SRAM
   * - First synthesis, flops
     - 2,051
     - 3,086
     - 2,185
     - 16,580
   * - First synthesis, SLVT cells
     - 19.8%
     - 26.6%
     - 31.3%
     - About 27%
   * - Placed cells, taps included
     - 11,308
     - 11,673
     - 22,329
     - About 80,000

The planned cells are the counts of the first synthesis (ORFS synthesis in ASAP7,
LVT, RVT and SLVT cells at the slow corner, macros not counted). The first
estimates of 20,000 cells for the scanner, 19,000 cells and four SRAMs for a bank
and 15,000 for the top's own logic, about 111,000 cells as placed, were corrected
to them at first synthesis. Nothing was padded or cut to reach a planned figure.
The scanner keeps its sixteen lanes, because that is the only setting that reaches
the specification's fill rate (section Scan lanes). Every level is well inside the
specification's cell limits of 40,000 for the scanner, 38,000 for a bank and
30,000 for the top.

The flop estimates come from the stage registers. The scanner holds the line
register (555 bits), the lane registers (16 x 50), the line address carried to S2
and the output register (263). A bank holds 16 L1 entries (138 bits and a valid
bit), 256 round-robin counters of 2 bits and its insert and lookup registers. The
top holds the page table (32 x 37), the skid (263), the insert register, the lookup
page pipeline, the pointers of the last four issued lines, and the register bridge.
The top's estimate also counted a T3 line register of 263 bits. T3 reads the
scanner's outputs directly and has no such register, so the top came out with
fewer flops than estimated.

Scan lanes
----------

``LANES`` is fixed at 16. With any value from 8 to 15 a line needs two passes
through S1, so at most one line is taken every second cycle, which is 500 lines per
1,000 cycles. The specification's sustained fill rate (``bench_lines_per_kcycle``,
at least 1,000) rules that out, so ``LANES`` is not chosen by cell count. At first
synthesis the 16-lane scanner came out at 10,278 cells, about half of the first
estimate of 20,000. Fewer lanes would only take it further from that estimate, so
16 is also the value nearest it. The planned size was corrected in Sizes, and the
scanner keeps 16 lanes.

The 8-lane scanner stays buildable. A define sets ``LANES`` to 8 for one extra
testbench build, which checks the 8-lane timing of the interface specification
(section Insert stages). That build (``make bench-lanes8``) passes its four runs
at 500 lines per 1,000 cycles.

Stage timing
------------

Every stage has one cycle of 1,176 ps. The table derives what is left for logic and
wire in a stage that starts and ends at an SDFHx1 in the same partition.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,176
   * - Setup uncertainty
     - -35
   * - Clock variation, 5% of about 250 ps of tree that launch and capture do
       not share, on each side
     - -25
   * - Setup of the capturing SDFHx1
     - -36
   * - Left for the launching flop and the path, which take the 5% late derate
     - 1,080
   * - Divided by 1.05
     - 1,029
   * - Clock-to-output of the launching SDFHx1
     - -96
   * - Logic and wire in the stage
     - 933

The flop figures are from the SS RVT library at a 30 ps clock slew and a 2 fF load.
An SLVT flop gives 59 ps clock-to-output and 20 ps setup, which buys about 50 ps
where a path needs it. Three cases differ from the table:

- Between levels the launch and capture clocks part higher in the tree, so about
  40 ps goes to clock variation, which leaves 918 ps.
- A path that starts at an SRAM output starts from its clock-to-output of 218 ps.
  The SRAM has a typical view only, so it takes a 10% derate (240 ps), and
  (1,080 - 240) / 1.05 leaves 800 ps.
- A path that ends at an SRAM pin has 50 ps of setup with the same derate (55 ps)
  in place of 36 ps, which leaves 914 ps.

The estimates below count about 40 ps per logic level and about 60 ps per 100 um
of buffered wire. The SS RVT library gives 53 ps for a NAND2xp5 and 73 ps for an
XNOR2xp5 at 3 to 4 fF, less for sized cells, and the wire figure follows from the
platform's layer RC. They are estimates until the first placed timing, and every
figure that rests on the SRAM is an estimate until sign-off, since the SRAM has only
a typical view.

.. list-table::
   :header-rows: 1

   * - Stage
     - Path, with its estimated parts (ps)
     - Estimate
     - Budget
     - Margin
   * - S1
     - Line address fan-out along the scanner, about 190 um (120), word decode
       (120), immediate select by class (80), 46-bit prefix adder (360)
     - 680
     - 933
     - 253
   * - S2
     - Partial select in each quarter (80), merge of the half (60), wire to the
       middle, about 130 um (80), OR of the halves (40), same-page and class
       test of the four slots (120), lane selects and their fan-out to 36 bits
       (250), lane multiplexer (110), skid or output select (50)
     - 790
     - 933
     - 143
   * - T3 page-table loop
     - Lane page fan-out to the 32 entries on two lanes (120), 36-bit compare
       (170), match lines to the middle of the table (60), first
       victim at or after the head (240), second victim (80), write enables and
       data back to the entries (170)
     - 820
     - 933
     - 113
   * - T3 issue
     - ``lookup_valid`` and ``lookup_addr[7:6]`` from the west pins (470 ps input
       delay), about 400 um to T3 (240), bank compare and issue control (80),
       hold fan-out to the skid and the insert register (120)
     - 440
     - 580
     - 140
   * - B5
     - Insert register fan-out to the L1 entries (60), 40-bit compare (170), entry
       and way choice (80), way enables (40), wire to the upper SRAMs' control
       pins near the north edge, about 170 um (110)
     - 460
     - 914
     - 454
   * - E1, top wire
     - E0 register in the west strip to bank 3's lookup pins, about 360 um (220),
       fan-out and pin buffer (60)
     - 280
     - 918
     - 638
   * - E2
     - Lookup register to the L1 entries, wire and fan-out (115), 40-bit compare
       (170), select of the matched entry (160). The SRAM address path is shorter.
     - 445
     - 933
     - 488
   * - E3
     - From the SRAM output: wire (60), four 32-bit tag compares (170), L1 before
       L2 and the newer way (80), way select (80), slot select (80), wire to the
       south edge (60)
     - 530
     - 800
     - 270
   * - E4
     - Bank 0's result to the page table, about 150 um (90), OR (80), pointer
       decode and fan-out to the 32 x 36 mux (120), 32:1 mux (200), page to the
       east strip, about 130 um (80), target assembly (80)
     - 650
     - 918
     - 268

The T3 issue budget is what the lookup input delay leaves: 1,176 - 470 - 35 - 36,
less 25 ps of clock variation, divided by 1.05. The page-table loop is the tightest
stage, because an allocation must be visible to the next line's compare and the
loop cannot be split. If placed timing confirms this, the loop gets SLVT cells
first. They take about a third off its gate delays, and the specification allows
up to 32% SLVT cells.

The first placement confirms the partitions and not the top. These are placement
results with ideal clocks at the slow corner, with the 5% derate and 35 ps of
uncertainty. Both partitions meet timing with positive slack, the bank by 6.4 ps
and the scanner by 16.6 ps, and in both the worst path ends at a port budget. The
top misses by 216 ps (TNS -183 ns) on three groups of paths: the T3 page-table
loop, the global enable crossing from the north channel into the page table, and
the lookup's bank compare into the insert count. The loop placed at about 16 logic
levels plus fan-out buffers, from the operand select between the skid and the
scanner's outputs through the 32 compares of 36 bits, the hit OR and the victim
choice to the entry write enables.

We took the operand select out of the loop. At first each of the four slot pages
had a compare lane of its own against the 32 entries, and the one-hot first and
second selects, ready long before the compares finished, picked the lanes' match,
hit and taken bits. That doubled the comparators (128 instead of 64), added about
1,300 cells, and took the placed top from -210 ps to -33 ps (runs/07), but it also
put four lane pages (144 wires) along the table.

The table now compares on two fixed lanes, which is all that the specification's
rate needs, since a line with more than two cross-page targets takes a second cycle
anyway. The scanner's last stage puts the line's cross-page pages in slot order on
its ``cross_page`` outputs, so the first two arrive on the two lanes directly and the
third and fourth wait in the skid for the next cycle. Only a two-way select between
the scanner and the skid sits in front of each lane, and its select comes from a
flop. T3 keeps the slots' first and second selects, which now only route the two
pointers back to their slots. Whether the two targets share a page is one compare
of the two lanes. This halves the compare logic and the lane pages along the table
(72 wires), and the page table came out at 1,892 um2 of cells before scan (runs/14).

Hold buffers for the short paths between a bank and the top go on the branch after
the bus fork, never on the common trunk of the long west-to-east lookup path, to
avoid taking setup slack from it.

Partition port budgets
----------------------

Every partition input is registered a buffer away from its pin, and every output
comes from a flop. The partition's share of a path through one of its pins is
therefore small and nearly fixed. At an input it is the pin buffer, a short wire
and the flop's setup. At an output it is the flop's clock-to-output and the output
buffer. Most of a path between the top and a partition is the top's wire, and the
budgets give the top the rest of the cycle.

The budgets are input and output delays from the mean clock arrival at the
partition's registers, set in the partition's constraints for each mode. A
partition keeps what the delay outside leaves of the period after the 35 ps of
setup uncertainty, which is 1,141 ps in functional mode and 9,965 ps in shift mode.
One bank budget serves all four placements, so each pin group takes the worst
placement. In shift mode the scan pins get 3,000 ps outside (the tester's
2 ns and 1 ns of top wiring), the scanner's fill port, which is wired straight
through the top, gets the tester's 2 ns on top of its functional share, and every
other timed pin keeps its functional budget. Until release 1.3 the fill port kept
its functional budget in shift mode too, which the top's own shift constraints
break by about 1.4 ns. The test pins are held by case analysis in both modes, and so is ``rst_n``
in shift mode, where the top holds the reset released.

.. list-table:: ``btb_scanner``
   :header-rows: 1
   :widths: 18 5 14 12 10 10 31

   * - Pins
     - Dir
     - Other end
     - Longest route in the top
     - Functional, outside / inside (ps)
     - Shift, outside / inside (ps)
     - Reason
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - Top fill pins
     - 3 um, straight up
     - 680 / 461
     - 2,040 / 7,925
     - The specification's 640 ps outside the top, and 40 ps for the top's port
       buffer at the pin. It was 700 ps at first, and the scanner then missed
       setup by 6.7 ps from ``fill_valid`` to the clock gate of word 14. In
       shift mode the top's fill ports get the tester's 2 ns.
   * - ``fill_ready``
     - out
     - Top ``fill_ready`` pin
     - 3 um
     - 700 / 441
     - 2,060 / 7,905
     - The same in the other direction, with 60 ps for the top
   * - ``fill_stop``, ``flush``, ``line_hold``
     - in
     - T3 flops
     - About 20 um
     - 300 / 841
     - 300 / 9,665
     - The top's flops sit just north of the scanner, and the hold and flush
       fan out over the whole scanner pipeline.
   * - ``line_valid``, ``line_addr``, ``slot_*``, ``cross_page``
     - out
     - T3 logic and the skid
     - About 30 um
     - 980 / 161
     - 980 / 8,985
     - T3 reads these pins directly for its page-table compare and allocate.
       The scanner needs only the S2 clock-to-output and a pin buffer.
   * - ``rst_n``
     - in
     - The partition's copy of the last core reset flop
     - Set by where that copy is placed
     - 400 / 741
     - Held at 1
     - The top's reset flop and its spread, then the scanner's own reset tree
   * - ``scan_in``, ``scan_out``
     - in, out
     - The top's scan pins or flops
     - Set by the stitching
     - 700 / 441
     - 3,000 / 6,965
     - In functional mode the top's 400 ps and 300 ps of top wiring, since the
       pins only need to stay timed. In shift mode the tester's 2 ns and 1 ns of
       top wiring.
   * - ``scan_en``, ``test_mode``
     - in
     - The top's test pins
     -
     - Held at 0
     - Held at 1
     - The implementation flow leaves them free in functional mode, so that the
       scan paths get hold repair too.
   * - ``clk``
     - in
     - The scanner's tap of the core clock
     -
     - Clock
     - Clock
     - See Clocking

.. list-table:: ``btb_bank``
   :header-rows: 1
   :widths: 18 5 14 12 10 10 31

   * - Pins
     - Dir
     - Other end
     - Longest route in the top
     - Functional, outside / inside (ps)
     - Shift, outside / inside (ps)
     - Reason
   * - ``insert_valid``, ``sweep``, ``insert_*``
     - in
     - T3 insert register, middle of the south channel
     - About 190 um (bank 0)
     - 900 / 241
     - 900 / 9,065
     - The insert register at the end of T3 and the insert bus along the south
       channel. The bank needs a pin buffer, hold buffers and the B4 setup.
   * - ``lookup_valid``, ``lookup_tag``, ``lookup_set``, ``lookup_word``
     - in
     - E0 register, west strip
     - About 360 um (bank 3)
     - 900 / 241
     - 900 / 9,065
     - E0 near the west edge and the broadcast along the north channel. The bank
       needs a pin buffer, hold buffers and the E1 setup.
   * - ``result_hit``, ``result_same_page``, ``result_slot``
     - out
     - Page table and E4
     - About 350 um to the east strip (bank 0)
     - 980 / 161
     - 980 / 8,985
     - E4 in the top (OR of the four banks, page read and target assembly). The
       bank needs the E3 clock-to-output and a pin buffer.
   * - ``rst_n``
     - in
     - The partition's copy of the last core reset flop
     - Set by where that copy is placed
     - 400 / 741
     - Held at 1
     - The top's reset flop and its spread, then the bank's own reset tree
   * - ``scan_in``, ``scan_out``
     - in, out
     - The top's scan pins or flops
     - Set by the stitching
     - 700 / 441
     - 3,000 / 6,965
     - In functional mode the top's 400 ps and 300 ps of top wiring, since the
       pins only need to stay timed. In shift mode the tester's 2 ns and 1 ns of
       top wiring.
   * - ``scan_en``, ``test_mode``
     - in
     - The top's test pins
     -
     - Held at 0
     - Held at 1
     - The implementation flow leaves them free in functional mode, so that the
       scan paths get hold repair too.
   * - ``clk``
     - in
     - The bank's tap of the core clock
     -
     - Clock
     - Clock
     - See Clocking

The minimum delays are the hold side of the same contract. A partition meets hold
at its pins for any arrival from its minimum on, and the top must not deliver a
signal earlier. Each minimum is the top's earliest arrival at the pin on the final
layout, at FF and in the earliest of the four bank placements, less a margin of
10 ps, rounded down to 5 ps. The margin covers the 6 ps by which flat hold has read
worse than the top's own timing on the partitions' views (runs 10, 12, 18 and 21,
the figure that ``flow/lib/eco_guards.tcl`` repairs to) and the rounding. A group
that arrives within 10 ps of the clock keeps 0, and the top holds it there. The
earliest arrivals are those of run 26, the layouts of release 1.1, read by ``make
check-bank-budgets`` on the flat design. The minimums are the same in shift mode.

.. list-table:: Minimum delays (ps)
   :header-rows: 1

   * - Partition
     - Pins
     - Earliest arrival, run 26
     - Minimum delay
   * - ``btb_bank``
     - ``insert_valid``, ``sweep``, ``insert_*``
     - 41.7 (bank 1)
     - 30
   * - ``btb_bank``
     - ``lookup_*``
     - 6.7 (bank 2)
     - 0
   * - ``btb_bank``
     - ``rst_n``
     - 42.8 (bank 1)
     - 30
   * - ``btb_bank``
     - ``scan_in``
     - 71.5 (bank 2)
     - 60
   * - ``btb_scanner``
     - ``fill_valid``, ``fill_addr``, ``fill_data``
     - 3.5 (-1.9 in run 29)
     - -15
   * - ``btb_scanner``
     - ``fill_stop``, ``flush``, ``line_hold``
     - 59.6
     - 45
   * - ``btb_scanner``
     - ``rst_n``
     - 68.6
     - 55
   * - ``btb_scanner``
     - ``scan_in``
     - 47.8
     - 35
   * - ``btb_scanner``
     - ``line_valid``, ``line_addr``, ``slot_*``, ``cross_page``
     - Output
     - -35
   * - Both
     - Other outputs
     - Output
     - 0

An output's minimum works the other way round. A minimum output delay of 0 promises
only that the output holds until the mean clock arrival plus the hold uncertainty.
Some of T3's paths from the scanner's line outputs are short and need those pins
held 30.3 ps after the scanner's mean clock arrival, which the scanner does with
53.8 ps (its worst output hold slack at FF is 45.8 ps). The line outputs therefore
get a minimum of -35 ps, which writes down what the top relies on, with about 12 ps
of margin on either side. The scanner's fast budget view holds only the minimums of
its inputs. With its outputs' arcs lowered to the line outputs' minimum as well, the
top's flow saw those pins 11 ps earlier than the layout gives them and put about 110
hold buffers on T3's paths (run 28). The line outputs' minimum is measured on the
flat layout instead.

Until release 1.1 every minimum was 0, and the partitions' flows repaired their
inputs against -20 ps besides (``INPUT_HOLD_MARGIN``), because input hold had once
read up to 25 ps worse at sign-off than in the flow. That margin is gone. On run 26
the scanner's ``fill_data[100]`` read +30.0 ps of hold slack at sign-off's
parasitics, against the 28 ps (20 ps and the flow's 8 ps hold margin) that the flow
had repaired it to, so the flow's last repair no longer reads input hold better
than sign-off does.

The fill inputs carried most of the scanner's hold buffers (about 2,800 of 3,421 on
run 26, about 5.4 for each pin). The fill pins come straight from the top's ports,
whose minimum outside is 0, so one of the two levels must meet hold on them.
The S0 word registers that capture them sit behind clock gates and balance
buffers. At FF their clock arrives 199.8 ps after the source (late derate) while the
constraints count from the reference register at 171.4 ps (early), and about 19 ps
of that is the 5% derate on 190 ps of insertion. With 8 ps of hold uncertainty and
4.6 ps of hold time, each fill pin needs about 41 ps of delay, of which the pin
buffer gives 10 ps. The flow's two margins (20 and 8 ps) came on top of that.

Run 28 took the 20 ps out and gave the fill pins a minimum of 0. The scanner then
carried 3.6 buffers for each fill pin, but the top took about three more into its
own fill paths: at the clock stage its flow estimates the fill data 6.6 ps before
the scanner's mean arrival (3.5 ps after it on the final layout), and it repairs
every pin to 20 ps over the budget view. That put 1,740 hold buffers into the south
channel, and the global route's repair ended at -74.5 ps against -36.4 ps in run
26. Release 1.2 set the fill minimum to -20 ps, the top's hold margin, so that the
scanner would keep the fill hold delay. Both flows still added their margins on
that path, and the top took 551 hold buffers into the south channel.

From release 1.3 the scanner owns the fill pins' hold, with one margin. Their
minimum follows the rule above from run 29's earliest arrival (-1.9 ps less 10 ps,
rounded down to -15 ps), which also covers the top's estimate at the clock stage
(6.6 ps before the mean). The scanner repairs the fill paths against -15 ps with
its flow's own 8 ps. The top must deliver nothing earlier than -15 ps and adds no
margin of its own: the scanner's fast budget view lowers the fill pins' hold
constraints by the top's 20 ps hold margin, so that the top's repair, which aims
20 ps over the view, stops exactly at the minimum. The other inputs keep the top's
margin. For example, with the scanner's fast mean arrival at 177.6 ps (run 31),
``fill_data[3]`` has a hold constraint of 177.6 - 15 - 8 - 20 = 134.6 ps in the
view, where ``fill_stop`` has 177.6 + 45 - 8 = 214.6 ps. The top's repair on the
routed database reads the same view with its 6 ps margin, so there it would stop
14 ps under the minimum. ``make check-bank-budgets`` reads the fill minimum on the
flat layout, which is what holds it in the end.

Between the partitions this leaves the top most of each cycle. The scanner's line
outputs are on its pins 161 ps after the clock, so T3 has 980 ps from those pins to
the insert register, that register's setup included. In the next cycle the insert
register has 900 ps to reach the banks' insert pins, and the E0 register the same
to reach their lookup pins. These inputs first had 1,000 ps, but with a minimum
delay of 0 the bank's port registers need two hold buffers at the fast corner,
which cost about 50 ps at the slow corner, more than the 141 ps inside left. A
bank's result is on its pins at 161 ps, which leaves E4 980 ps from there to the
prediction register.

The bank budget is checked in all four placements on the flat layout by ``make
check-bank-budgets``. It reads the flat timing of the final netlists and SPEF of
the three levels, setup at SS and hold at FF in both modes, and turns each bank pin
into the delay that the bank's constraints would need there. At an input that is
the latest arrival at the pin less the bank's mean clock arrival (the earliest
arrival for hold). At an output it is the mean arrival plus the period, less the
setup uncertainty and the required time at the pin. For hold it is the mean
arrival plus the hold uncertainty less the hold required time. The margin is the
budget less this delay for setup, and the delay less the budget for hold. A pin
has no timing node of its own in the flat netlist, so an input is read at the
bank's first cell behind it and an output at the bank's driver, and the short wire
between pin and cell counts as the top's. For example, bank 3's ``result_slot[0]``
has its required time at 625.3 ps at SS and the bank's mean clock arrival is
447.2 ps, so the flat layout needs 447.2 + 1,176 - 35 - 625.3 = 962.9 ps outside,
17.1 ps less than the budget.

The check fails where a placement breaks a budget, where a bank pin has no budget
or no path from ``clk``, and where a pin that the bank's constraints hold constant
is timed in the flat design. In shift mode it holds the test enable of every clock gate at 0 instead of
1, as the flat clock report does, because the timer loses the rising clock edge
behind an ASAP7 clock gate whose enable or test enable is held at 1. Run 31 meets
every budget in every placement, and the scanner's too (run 20 broke two of the
bank's, see below). The table gives the worst margin of each pin group over the four
placements, and the placement where it occurs.

.. list-table:: Bank budget margins, flat (run 31, ps)
   :header-rows: 1

   * - Pins
     - Functional setup, SS
     - Functional hold, FF (minimum)
     - Shift setup, SS
     - Shift hold, FF
   * - ``insert_valid``, ``sweep``, ``insert_*``
     - 342.8 (bank 3)
     - 17.7 (bank 1, 30)
     - 342.8 (bank 3)
     - 17.7 (bank 1)
   * - ``lookup_*``
     - 357.3 (bank 3)
     - 17.3 (bank 2, 0)
     - 357.3 (bank 3)
     - 17.3 (bank 2)
   * - ``result_*``
     - 21.6 (bank 3)
     - 52.9 (bank 2, 0)
     - 21.6 (bank 3)
     - 52.9 (bank 2)
   * - ``rst_n``
     - 57.7 (bank 3)
     - 32.6 (bank 1, 30)
     - Held
     - Held
   * - ``scan_in``
     - 354.5 (bank 2)
     - 29.0 (bank 2, 60)
     - 2,654.5 (bank 2)
     - 29.0 (bank 2)
   * - ``scan_out``
     - 51.9 (bank 0)
     - 117.3 (bank 1, 0)
     - 746.3 (bank 0)
     - 112.6 (bank 1)

Bank 2's ``lookup_valid`` and bank 1's insert pins are the tight ones in hold, and
bank 3's result pins in setup (21.6 ps, against 49.1 ps in run 29). In release 1.1
(run 21) the result budget had 17.5 ps in setup and bank 2's ``lookup_valid`` 6.7 ps
in hold. The banks' mean clock arrivals at SS lie within 11.2 ps of each other
(437.3, 432.3, 443.5 and 435.3 ps for banks 0 to 3 in run 21; in run 12 banks 2 and
3 saw the clock about 20 ps later than banks 0 and 1).

The check reads the scanner's budgets in the same way, maximums at SS and minimums
at FF in both modes (until release 1.2 the minimums only). On run 31 every scanner
group holds. The tightest are the fill inputs, with 7.5 ps under their 680 ps
maximum (``fill_data[263]``) and 9.4 ps over their -15 ps minimum
(``fill_data[212]``), then the line outputs (22.9 ps at SS, 28.8 ps at FF). On run
29 the fill pins had taken 46.7 ps more than their maximum (``fill_data[297]``),
while the flat design met setup on those paths with 22.1 ps.

The fill port is the one path that comes from a top port straight into a
partition, so its budget adds up only if the scanner's mean clock arrival lies
with the top's. The top's input delay of 640 ps counts from the top's own reference
register, and the scanner's 680 ps from the scanner's mean. At the clock stage of
run 31 the top's reference register is clocked at 502.9 ps at SS and the scanner's
mean lies at 449.7 ps, 53.2 ps earlier, so the top's flow read its fill paths
33 ps past the scanner's budget, which a port buffer and 3 um of wire cannot
mend. The repair on the routed database closed it through the clock: where a port
path into a partition misses setup, it gives the partition's tap, and then the
delay buffers above it, a slower flavour while the total negative slack improves
and hold stays, and it took the scanner's tap and one delay buffer from LVT to RVT
(``flow/lib/eco.tcl``). The line outputs to T3 keep 22.9 ps after that.

The top's flow holds the bank budget through the bank's budget views (from run 21).
Up to run 20 it read the bank's timing views, and so repaired each path through a
bank pin against the whole cycle: a path could meet the cycle with the bank's
share shorter than budgeted and the top's share longer, which run 20 did at bank
3's ``scan_out[2]`` (18.4 ps over). A budget view is the timing view with each
port's timing raised to what the budget leaves the bank, where that is longer than
the layout's own, counted from the bank's mean register clock arrival at the
view's corner (``flow/lib/budgets.tcl``). In the slow view an output's
clock-to-output arc is at least the mean arrival plus the period, less the setup
uncertainty and the budget, and an input's setup constraint at least the period
less the setup uncertainty, the mean arrival and the budget. In the fast view an
output's arc is at most the mean arrival plus the hold uncertainty, and an input's
hold constraint at least the mean arrival less the hold uncertainty. Arcs are
divided by the design's derate, which the top multiplies them by. For example, the
bank's slow mean arrival is 206.9 ps from its clock pin (run 19's layout), so each
result pin's arc becomes at least (206.9 + 1,176 - 35 - 980) / 1.05 = 350.4 ps,
where the layout gives 317.6 to 549.4 ps (``result_hit``, rising) over the table's loads. On run 20's top,
the budget views read bank 3's ``scan_out[2]`` at -14.0 ps and bank 2's
``lookup_valid`` at +0.4 ps, where ``check-bank-budgets`` measured -18.4 and
-3.0 ps; the other pins read were within 5 ps of the check. The flow's repair
margins (40 ps setup, 20 ps hold at the top) cover that difference. From release
1.3 the top's flow reads the scanner's slow budget view as well, so it sees the
line outputs at their 161 ps after the scanner's mean instead of the S2
clock-to-output that the scanner has, and the fill and control inputs at their
maximums. The scanner's fast view holds the minimums of its inputs only (above).
Sign-off, the flat checks and the top's own hand-off views read the timing views.

Floorplan
---------

The die is 411.972 x 227.07 um, with the origin at its south-west corner. It is
1.8 times as wide as it is tall (about twice, as the specification asks), because
the core places the predictor west of the fetch queue. The scanner lies along the south edge under the row of four banks,
and the top's own logic fills the channels and strips around them. The south
channel is 25.5 um wide and misses the specification's 12 um, because with 12 um
the top's global route never converged (see Channel tracks). Every other channel is
12 um wide or less. The gaps between banks have no rows over the banks' height and
a placement blockage, so that they carry wires only (see Channel tracks).

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - South edge strip
     - 12 to 399.99
     - 0 to 3
     - Fill pins, routed straight up into the scanner
   * - ``btb_scanner``
     - 12 to 399.99
     - 3 to 13.53
     - Lanes 0 to 15, west to east
   * - South channel
     - 12 to 399.972
     - 13.53 to 39.03
     - Page table, skid, T3, insert bus, result buses, clock trunk
   * - ``btb_bank`` 0 to 3
     - 12, 111.984, 211.968 and 311.952, each 88.02 wide
     - 39.03 to 215.07
     - One layout in R0
   * - Gaps between banks
     - 100.02 to 111.984, 200.004 to 211.968, 299.988 to 311.952
     - 39.03 to 215.07
     - North-south wires of the top; no rows, no cells
   * - North channel
     - 12 to 399.972
     - 215.07 to 227.07
     - Lookup bus, lookup page pipeline, register bridge
   * - West strip
     - 0 to 12
     - 0 to 227.07
     - Clock and lookup pins, with the logic that the placer puts there
   * - East strip
     - 399.972 to 411.972 (399.99 beside the scanner)
     - 0 to 227.07
     - E4 and the prediction register

The scanner's lanes run west to east in word order, each under the ``fill_data``
pins of its word, so the 512-bit fill bus never runs along the scanner. Words 0 to
7 sit over the west 134 um of the scanner and words 8 to 15 over the east 134 um,
16.75 um a word; at the top their pins lie at x = 12.252 to 145.740 and 266.268 to
399.708 um (run 33). The middle 120.5 um, with no ``fill_data`` pin, is the
select's, and only ``fill_valid``, ``fill_ready`` and ``fill_addr`` enter there (x =
194.268 to 217.740), next to the address register that feeds all lanes. The scanner's outputs leave at the middle of its north edge (about x = 181
to 231), opposite T3 and the page table.

In a bank, two SRAMs are stacked at the west edge and two at the east edge, flush
with the north, west and east edges. The logic sits between them and in the 8 um
strip below them. Coordinates are inside the bank.

.. list-table::
   :header-rows: 1

   * - SRAM
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - West, lower
     - 0 to 16.72
     - 8 to 92
     - MY
     - east
   * - West, upper
     - 0 to 16.72
     - 92 to 176
     - MY
     - east
   * - East, lower
     - 71.28 to 88
     - 8 to 92
     - R0
     - west
   * - East, upper
     - 71.28 to 88
     - 92 to 176
     - R0
     - west

Along its pin edge an SRAM has its read data in the lowest 37 um, its write data
above that, and its address, enables and clock in the top 6 um. The upper SRAMs'
address pins are therefore next to the bank's north edge, where the lookup arrives,
and the insert has the longest run, from the south edge to those pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``btb``
     - west, at the north channel
     - ``lookup_valid``, ``lookup_addr``
   * - ``btb``
     - west, at the south channel
     - ``clk``, ``rst_n``
   * - ``btb``
     - east
     - ``pred_*``
   * - ``btb``
     - south
     - ``fill_*``
   * - ``btb``
     - north
     - ``reg_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - ``btb_scanner``
     - south
     - ``fill_*``
   * - ``btb_scanner``
     - north, middle
     - ``line_*``, ``slot_*``, ``cross_page``, ``fill_stop``, ``flush``, ``line_hold``, ``clk``,
       ``rst_n``, test pins
   * - ``btb_bank``
     - north, between the SRAM stacks
     - ``lookup_*``
   * - ``btb_bank``
     - south, west half
     - ``insert_*``, ``sweep``
   * - ``btb_bank``
     - south, middle
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
   * - ``btb_bank``
     - south, east half
     - ``result_*``, ``scan_in``, ``scan_out``

The top routes over the partitions only on M7, which runs north to south, so every
west-to-east bus of the top stays in a channel.

The utilization targets are 52% for a bank, SRAMs included, and 50% for the
scanner, which is wire-bound. Both are measured on the core area. The outlines
follow from the cell area of the first synthesis, with the scan flops added, the
growth seen at placement, and 8% more for the clock tree, hold buffers and repair.

.. list-table::
   :header-rows: 1

   * - Area (um²)
     - ``btb_bank``
     - ``btb_scanner``
   * - Cells at first synthesis
     - 1,708
     - 1,487
   * - Added for scan flops
     - 225
     - 150
   * - Cells as placed
     - 2,080
     - 1,722
   * - With 8% for clock tree, hold and repair
     - 2,246
     - 1,860
   * - Tap cells
     - 57
     - 10
   * - SRAMs
     - 5,618
     -
   * - Core area
     - 15,400 (88.02 x 174.96)
     - 3,667 (387.99 x 9.45)
   * - Utilization expected at the end
     - 51.4%
     - 50.7%
   * - Utilization at sign-off
     - 52.4% (runs/05)
     - 50.7% as placed (runs/13)

A bank's height is held at 176 um by the two stacked SRAMs (168 um) and the strip
below them. At the first outline's width of 88 um it comes to 51.4% at the end,
so the outline is kept at 88 x 176 um (die 88.02 x 176.04 um, with two rows of
margin at the north and south edges of the core). Placement grew its cells by
7.6% over the synthesized area with scan.

The scanner's width is held at 388 um by the banks above it. At 50% its cells
would need about 1,830 / (0.50 x 388) = 9.4 um of core, which is 35 rows of
0.27 um. With the two rows of margin at the north and south edges the outline is
387.99 x 10.53 um (core 387.99 x 9.45 um, 4,086 um² of die against the 4,100 um²
goal). Such a strip routes only if few wires run along it. In the first outline
every lane sent its results to the first-four select in the middle, and 625 nets
crossed the line x = 220 um against 603 horizontal tracks, so the scanner had to be
21.6 um tall and came to about 24% (runs/05). The select is therefore split: each
quarter of the line ORs its own words into four partial slots (the one-hot slot
selects of S1 make this exact), the two quarters of a half are merged before the
middle, and only the two halves' partials meet under the output pins. The partial
select modules are kept apart in synthesis, so that the OR cannot be regrouped
across the line. About 260 placed nets now cross the middle (x = 194 um) and at
most about 320 cross any vertical cut, against 475 and 526 in the 21.6 um outline
(runs/13). The four cross-page lanes leave the north edge interleaved bit by bit
(bit b of lanes 0 to 3 side by side), because each lane can take its page from any
slot.

The top's die follows from the partitions and the channels. From west to
east it holds the 12 um west strip, four banks of 88.02 um with three gaps of
11.964 um, and the 12 um east strip, which makes 411.972 um. From south to north
it holds the 3 um fill strip, the 10.53 um scanner, the 25.5 um south channel, the
176.04 um banks and the 12 um north channel, which makes 227.07 um (93,547 um²
against the specification's goal of 88,500 um²). The scanner is placed at (12, 3)
and the banks one channel under the north edge, at y = 39.03, so the south channel
takes whatever height the die has beyond that. The flow's die height therefore sets
the south channel's width. The bank origins lie on the M5 pitch, so that the
partitions' pins land on the top's tracks, and this makes the gaps between banks
11.96 um instead of 12. The strip beside the scanner's east end is 11.98 um wide.

The south channel misses the specification's 12 um by 13.5 um. The page table
alone is about 1,900 um² of cells, half of the rows of a 12 um channel, and none
of four placements of it in 12 um channels routed (runs/14): free in the south
channel, as a fixed array there, and as an array in the north channel, with and
without T3's pointer registers beside it. Nor did a fifth with every channel at
12 um and the table's entries fixed in the rows of the gap between the middle
banks: the placer filled the gap and spread the rest of the table over both
channels and the west strip (133,051 units of overflow, runs/23). With the two-lane
table a 25.5 um channel routed without overflow where 35.76 um were needed before
(runs/09, runs/14).

RTL freeze was declared first after run 12, on the RTL of commit 200582f. The two
misses that an RTL change could mend were then taken up: the page table compares
on two lanes, and the scanner's select packs the line's halves before the middle
(runs/13, runs/14). RTL freeze is declared again on the RTL of this change, with
these outlines:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Placed at the top
   * - ``btb``
     - 411.972 x 227.07
     -
   * - ``btb_scanner``
     - 387.99 x 10.53
     - (12, 3)
   * - ``btb_bank``
     - 88.02 x 176.04
     - (12, 39.03), (111.984, 39.03), (211.968, 39.03), (311.952, 39.03)

From the freeze on, a change to the design comes as an ECO: a script on the frozen
database, with any RTL or test change as a patch in ``eco/``, and a sign-off
configuration of its own.

Channel tracks
--------------

The horizontal layers of a channel are M2, M4 and M6. The table counts the tracks
across 12 um at the platform's pitches and then derates them. M2 loses the tracks
under the cell rails. Where an M7 power strap drops its via stack to the rails, M4
and M6 each lose about one track per rail of that net. A quarter of what is left
goes to vias and pin access, which is also the platform's own global-route
adjustment. Where the page table and T3 fill the channel with cells, M2 counts at
half.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (um)
     - Tracks in 12 um
     - Power
     - Usable
     - Usable among cells
   * - M2
     - 7 tracks in a 0.27 um row
     - 311
     - -45 rail tracks
     - 199
     - 133
   * - M4
     - 0.048
     - 250
     - -22 at a strap
     - 171
     - 171
   * - M6
     - 0.064
     - 187
     - -22 at a strap
     - 124
     - 124
   * - Total
     -
     - 748
     -
     - 494
     - 428

Across the south channel's 25.5 um the same counts give about 1,590 tracks, of which
about 1,049 are usable and 909 among cells (41.2 and 35.7 usable tracks per um).
The north channel keeps the 12 um figures.

The page table (about 1,900 um² of cells) and T3 take the middle of the south
channel, about x = 140 to 272. A bank's insert pins take the west half of its
south edge and its result pins the east half, with its clock pin in the middle
(x = 56, 156, 256 and 356). In the south channel
the insert bus fans out both ways from T3, the result buses are OR-combined from
west to east, the pointer bits of banks 2 and 3 come back west to the table, and
the page read runs east to E4. The counts below take the table's entries as
columns, one bit a row, so that the compare operands and the page read run along
its length. The placer does not keep that order: placed freely, the table spreads
along the channel, and fixed as such an array it still did not route in 12 um
(runs/14).

.. list-table:: South channel
   :header-rows: 1

   * - Cut (x)
     - Between
     - Wires crossing
     - Total
     - Usable
     - Margin
   * - 13
     - West strip and bank 0 pins
     - Clock trunk (3 tracks), reset and test controls (3), lookup valid and bank
       to T3 (3)
     - 9
     - 1,049
     - 1,040
   * - 106
     - Bank 0 and bank 1 pins
     - Insert bus to bank 0 (138), bank 0 result (24), controls (9)
     - 171
     - 1,049
     - 878
   * - 155
     - Bank 1 insert and result pins, in the page table
     - Insert bus to banks 0 and 1 (139), bank 0 result (24), lane pages
       (72), match and write-select lines of 16 entries (64), page read (36),
       pointer along the table (5), controls (9)
     - 349
     - 909
     - 560
   * - 206
     - Middle of T3, where the scanner outputs rise
     - Insert bus to banks 2 and 3 (139), results of banks 0 and 1 (24), pointer
       of banks 2 and 3 (5), lane pages (72), match and write-select lines
       (64), page read (36), pointer along the table (5), controls (6)
     - 351
     - 909
     - 558
   * - 306
     - Bank 2 and bank 3 pins
     - Insert bus to bank 3 (138), results of banks 0 to 2 without the pointer
       (19), pointer of bank 3 (5), page read (36), controls (6)
     - 204
     - 1,049
     - 845
   * - 399
     - Bank 3 pins and the east strip
     - Results of all banks without the pointer (19), page read (36), controls (6)
     - 61
     - 1,049
     - 988

.. list-table:: North channel
   :header-rows: 1

   * - Cut (x)
     - Between
     - Wires crossing
     - Total
     - Usable
     - Margin
   * - 24
     - West strip and bank 0 pins
     - Lookup bus (44) and four bank valids, lookup page (36), register and test
       lines (16)
     - 100
     - 494
     - 394
   * - 106
     - Bank 0 and bank 1 pins
     - Lookup bus (44) and three valids, lookup page (36), register and test (16)
     - 99
     - 494
     - 395
   * - 206
     - Bank 1 and bank 2 pins, at the register bridge
     - Lookup bus (44) and two valids, lookup page (36), register and test (16)
     - 98
     - 428
     - 330
   * - 306
     - Bank 2 and bank 3 pins
     - Lookup bus (44) and one valid, lookup page (36), register and test (16)
     - 97
     - 494
     - 397
   * - 388
     - Bank 3 pins and the east strip
     - Lookup page (36), register and test (16)
     - 52
     - 494
     - 442

The worst cut is the middle of T3, with 351 long wires on 909 usable tracks since
the page table compares on two lanes (423 with the four lanes of runs/07 to runs/12,
against 428 at 12 um). The scanner outputs are
not counted there, because they rise on M3 and M5 into the skid directly above them.
The north channel keeps the lookup bus and the lookup page, about 80 wires, out of
the south channel.

The placed top did not bear these counts out at 12 um. The table counts only the
long buses, but the placer spreads the page table and its compare logic, about four
fifths of the top's cells, along the channel, and about 1,250 placed nets crossed
its middle against about 430 tracks. No placement of the 12 um channel routed
(runs/07), and after 15 rounds of the global router 233,615 units of overflow were
left (runs/08). Channels of 18.21, 23.88 and 29.82 um left 112,052, 24,949 and
1,160 units after 10 rounds (runs/08). Part of what stayed was not the channel's:
the placer had put about 355 cells in the gaps between banks, among them chains of
long-wire buffers from one gap to the next, whose nets can cross a bank only on
the horizontal layers that the bank blocks. Five such nets held about 775 units on
gcells of no horizontal capacity (runs/09). The gaps now have no rows over the
banks' height and a placement blockage, and before each legalization the flow
moves any cell that the resizer left over a bank or a gap straight north or south
into a channel (``flow/btb/placement.tcl``). With that, a 33.06 um channel kept 191
units after 15 rounds and a 35.76 um one none after 11 (runs/09). With the
two-lane table, channels of 20.1, 22.8 and 25.5 um kept 3,915, 47 and no units after
15 rounds of a probe without the clock tree, and 12 um channels kept 190,802 units
with the table in the south channel and about 55,000 with it in the north channel
(runs/14); with the table's entries in the middle gap and every channel at 12 um,
133,051 units (runs/23). The south channel is now 25.5 um. Keeping it at 12 um
would need the table in a partition of its own, or a smaller table.

Clocking
--------

``clk`` enters at the west edge, at the south channel, and the top builds its own
trunk from there. The figures below are read flat over the three levels with their
extracted parasitics, from run 29 (release 1.2) where the text or table says so and
from run 22 (release 1.1) elsewhere, and they change with every new layout.

The trunk is made of BUFx16f buffers along the middle of the south channel. The
root stands beside the pin, one repeater stands at x = 103, and the centre buffer
at x = 206, since repeaters may stand up to 110 um apart. The centre buffer drives
one tap buffer for each pair of banks, at x = 107 for banks 0 and 1 and at x = 307
for banks 2 and 3, and each tap drives the clock pins of its two banks in the
middle of their south edges. The scanner's tap stands just below the centre
buffer, above the middle of the scanner's north edge, but it is fed from the
repeater at x = 103 and not from the centre buffer, so that its branch starts one
stage earlier. Beside each pair's tap a feed buffer drives the top's own register
groups of that half. Beside the centre a third one feeds the gap between banks 1
and 2, and a buffer at the foot of that gap sends the clock up it to the north
channel's groups, so that no clock buffer of the top stands over a bank or in a
gap.

The top's own registers and clock gates are grouped by region (the south channel
by bank pair, the gaps, the east strip and the north channel), and each region is
cut into tiles of 30 um along its channel. Each group gets a BUFx12 root at the
middle of its sinks, and the tree builder grows only below the roots. Clock gates
form groups of their own, because their branches run about 90 ps longer. Run 22
has 23 register groups, 3 gate groups and the 32 gates of the page table, which
makes 60 branches with the five partition taps.

After the tree is built, ``flow/btb/clock_taps.tcl`` delays every branch (a
partition's tap, a group root or a clock gate) with BUFx2 stages of about 20 ps up
to the latest branch. It does this on the placement's parasitics. A partition
counts as its pin's arrival plus its own insertion delay at SS, which
``flow/lib/partition_query.tcl`` reads from the partition's final database as the
mean latest arrival over its registers (250.4 ps for a bank, 339.5 ps for build 7
of the scanner). We use the latest arrival and not sign-off's midpoint of early and
late arrivals, because the top's own groups and the flat skew are judged on latest
arrivals. In run 22 the script added 157 delay stages in six rounds, to a target of
503.5 ps set by bank 3's tap, and a seventh round found nothing more to add.

The balance before routing cannot see the routed feed nets, and in run 17 the
branches spread from 428 to 535 ps once routed. The ECO stage therefore balances
them again on the routed database with its extracted parasitics
(``flow/lib/eco_clock.tcl``). A branch whose mean latest arrival is more than 8 ps
from the middle of the spread takes a slower or a faster threshold-voltage flavour
on the cells that serve it alone, first its delay stages, then its root, then the
buffers below the root. A flavour swap moves no pin, so no wire changes. In run 22
the branch means lay from 408.6 to 559.6 ps on the routed layout, and three rounds
of swaps (54 to a slower flavour, 334 to a faster one) brought them to 433.6 to
528.1 ps. The page table's gates and most of the south channel's leaves from bank 1
eastwards came out late and took faster cells. The north channel's leaves came out
early and took slower ones.

One branch came early. ``clk_leaf_north_0`` clocks 35 of the ``predict.address``
registers at the west end of the north channel, through a BUFx12 root and five
BUFx12 buffers. On the placement's estimate of run 22 it sat with the others at
492.5 ps with no delay stage of its own, but on the routed layout its mean was
408.5 ps. Its slowest flavours brought it only to 433.5 ps, and it set both skew
figures of release 1.1: the flat skew of 97.1 ps, and the top's port skew of
54.4 ps against the 58.8 ps window of the port budgets.

Since release 1.2 the clock stage balances that branch as if it arrived 20 ps
earlier than the estimate reads it (``CLOCK_BRANCH_EARLY`` in the top's settings),
the delay that a timing what-if had found enough (runs/27). In run 29 this gave it
one BUFx2 stage, and the estimate read it at 524.6 ps against a target of 503.6 ps.
On the routed layout the 59 branch means lay from 429.8 to 541.2 ps, and three
rounds of swaps brought them to 463.0 to 497.1 ps, with ``clk_leaf_north_0`` at
481.5 ps. The earliest branches are now ``clk_leaf_north_11`` and
``clk_leaf_north_12`` at the north channel's east end (466.9 and 463.0 ps), already
at the slowest flavour. The top's sign-off reads a clock skew of 46.7 ps and a port
skew of 19.1 ps (94.7 and 54.4 ps in run 22).

.. list-table:: Taps and partitions at SS (run 29)
   :header-rows: 1

   * - Partition
     - Branch from the trunk
     - Arrival at the partition's pin (ps)
     - Its flops (ps)
     - Its SRAMs (ps)
   * - ``u_scanner``
     - Repeater at x = 103, one BUFx2 stage and the tap
     - 150.9
     - 462.9 to 499.4
     -
   * - ``u_bank0``
     - Centre and the west tap
     - 238.1
     - 450.4 to 476.2
     - 476.3 to 484.7
   * - ``u_bank1``
     - Centre and the west tap
     - 241.0
     - 457.2 to 482.9
     - 483.1 to 491.4
   * - ``u_bank2``
     - Centre and the east tap
     - 242.2
     - 457.1 to 482.8
     - 483.0 to 491.4
   * - ``u_bank3``
     - Centre and the east tap
     - 244.2
     - 460.6 to 486.3
     - 486.5 to 494.9
   * - ``btb`` own (2,313 flops)
     - Feed buffers, group roots and up to ten BUFx2 stages
     -
     - 462.1 to 500.0
     -

The scanner's tap is the earliest branch. Its own tree takes 339.5 ps against a
bank's 250.4 ps, about 89 ps more, so its branch skips the centre buffer and
carries a single delay stage, while the banks' taps hang on the centre net with
none. In run 22, on the placement's estimate, this brought the scanner's branch to
510.8 ps and the banks' to 491.6 to 492.0 ps. On the routed layout bank 0's branch came out
15 ps before the middle of the spread and the scanner's 13 ps after it. The ECO
swapped bank 0's tap buffer to RVT, and the scanner's delay stage and tap buffer
and bank 3's tap buffer to SLVT. In run 29 the four bank pins arrive within 6.1 ps
of each other, and the scanner's pin 87 to 93 ps before them, which is about what
its deeper tree needs.

.. list-table:: Core clock, planned and as built (run 22, ps)
   :header-rows: 1

   * - Segment
     - Planned
     - Run 22 at SS
   * - Pin to the centre buffer's output
     - 150
     - 139.0
   * - Centre to a bank's pin
     - 100
     - 91.6 to 103.9
   * - Repeater at x = 103 to the scanner's pin
     - 20 (from the centre)
     - 72.4
   * - Inside a bank, pin to flops and SRAMs
     - 250
     - 213.0 to 251.3
   * - Inside the scanner, pin to flops
     - 330
     - 311.0 to 351.1
   * - Insertion, every flop and SRAM
     - 500
     - 433.0 to 530.1

The specification's targets, measured flat on the final layout, are an insertion
of at most 600 ps to every flop and SRAM clock pin and a skew of at most 100 ps
over the core domain. Run 29 has 500.0 ps and 49.6 ps at SS, and 337.7 ps and
50.1 ps at FF (``make check-clock-report``), where run 22 had 530.1 and 97.1 ps at
SS and 357.0 and 73.3 ps at FF. At SS the latest pins are the top's own registers
and the earliest bank 0's. At FF the scanner's flops come first and the top's own
registers last. The same report holds the register clock to 600 ps at each of its
79 flops, all in the top: 89.7 ps at SS and 52.6 ps at FF in run 33, where the
core clock reads 525.8 ps with 70.6 ps of skew at SS and 348.1 ps with 54.3 ps at
FF.

The partitions are the same layouts in run 22 as in run 18, so the figures given
below for their own trees are the same in both runs. Each partition's tree is the
tree builder's, with BUFx12 buffers and sink clusters of 12 within 20 um (463
buffers and 16 clock gates in a bank, 281 buffers and 52 clock gates in the
scanner). In the scanner every leaf buffer is moved to
the middle of its sinks, since in the flat strip the builder left some 80 um from
their flops. The scanner's tree is built with ``-no_insertion_delay``. The builder
would otherwise balance the 52 gated branches with delay buffers of its own, on
its own model, and in build 6 the routed registers then spread over 94 ps.
``flow/lib/balance_gates.tcl`` puts BUFx2 stages in front of each gate instead, or
in front of the ungated registers of one clock net, until the mean of every group
on the placement's estimate is within 12 ps of the latest group's. Build 7 has 157
of these stages, and its flops spread over 40.0 ps flat at SS.

A bank's clock splits below its pin into the tree of its ungated registers and
SRAMs and the trees behind the 16 L1 entries' clock gates. The four SRAM clock pins
are taken off before the tree is built. Each then gets a BUFx12 of its own, placed
at the nearest register on the same clock net and fed from the net above that
register's leaf buffer, so that the SRAM's 25 fF pin loads no register leaf. The
SRAMs are the latest sinks of each bank, 2 to 7 ps after its latest flop.

The tree builder gives the upper levels of a partition's tree a non-default rule
of double spacing at the default width, and the partitions keep it (37 nets with
1,379 of a bank's 12,500 um of clock wire, 106 nets with 1,252 of the scanner's
6,157 um). The top's clock nets have no such rule. ``flow/btb/route.tcl`` takes it
off all of them before the global route (114 nets in run 22), because the router
booked each ruled net at up to 200 tracks in a gcell of 3. The top's 8,391 um of
clock wire in run 22 are therefore at the default width and spacing. The global
route asks for M5 and M6 for clock nets at every level. As routed in run 22, 67% of
the top's clock wire is on those layers, against 30% of a bank's and 31% of the
scanner's, and the rest is mostly on M2 to M4 near the sinks.

No constraint sets a slew limit on the clock paths. Sign-off holds register clock
pins to 60 ps at TT, where the worst in run 22 is 30.8 ps in the top, 30.9 ps in a
bank and 52.3 ps in the scanner. The table gives the worst slew at each kind of
clock pin. Only the top's rows and the bank's tree buffers differ from run 18,
because the bank's first two buffers sit on its pin's net, which the top's tap
drives.

.. list-table:: Clock slews, flat (run 22, ps)
   :header-rows: 1

   * - Pins
     - SS
     - FF
   * - Top, trunk and tree buffers
     - 134.2
     - 125.6
   * - Top, clock gates (CLK and GCLK)
     - 21.3
     - 11.4
   * - Top, register clock pins
     - 35.5
     - 28.8
   * - Bank, tree buffers
     - 74.8
     - 72.0
   * - Bank, clock gates
     - 36.8
     - 17.3
   * - Bank, register clock pins
     - 35.2
     - 29.6
   * - Bank, SRAM clock pins
     - 61.6
     - 52.8
   * - Scanner, tree buffers
     - 56.9
     - 44.3
   * - Scanner, clock gates
     - 49.9
     - 34.9
   * - Scanner, register clock pins
     - 58.3
     - 49.7

The top's worst buffer pins are the inputs of the delay stages on the east feed,
up to 134.2 ps at SS, and the loads of the centre net come next at about 127 ps
(the taps of banks 2 and 3 and the delay stage in front of the east feed). All are far inside
the library's 320 ps.

``reg_clk`` has its own small tree for the bridge's register side, next to its pin
in the north channel. Its mean arrival is 81.5 ps at SS, and its 75 port registers
lie within 1.8 ps of it (run 22). In shift mode both clocks run at 10 ns and are
timed as one group.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - Partitions
     - M1, M2
     - Cell rails
   * - Partitions
     - M5, vertical
     - Straps, also over the SRAMs to reach their M4 rails
   * - Partitions
     - M6, horizontal
     - Straps, which are the partition's supply pins
   * - Top
     - M7, vertical
     - Straps that join the partitions' M6 pins, with via stacks down to the
       rails of the channel cells
   * - Top
     - M8, M9
     - Power only, fed from bumps on M9

The static IR drop limit is 3% of 0.63 V on each rail (18.9 mV). The drops of the
levels add, so the limit is split into 1% (6.3 mV) inside a partition and 2%
(12.6 mV) in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAMs (mW)
     - Cells (mW, estimate)
     - Current at 0.63 V (mA)
   * - ``btb_bank``, each
     - 14.0
     - 5
     - 30
   * - ``btb_scanner``
     -
     - 6
     - 10
   * - ``btb`` own cells
     -
     - 3
     - 5
   * - Whole design
     - 56.0
     - 29
     - 135

The SRAM figure is the estimate of 3.5 mW per SRAM. The cell figures are a rough
estimate from the flop counts and an activity of about 0.15 (higher in the
scanner, which takes a new line every cycle). The workload run gives the
activity for the sign-off figures.

Hold repair
-----------

Hold is repaired at the clock stage and after the global route of every level, each
time after setup repair, and at the top once more on the routed database. The flows
aim at 8 ps over the hold check in the partitions and 20 ps at the top. The kit's
delay cells (HB1xp67 to HB4xp67) serve hold repair alone: ``DONT_USE_CELLS`` keeps
them from setup and design repair, which would pick them for drive, and
``flow/lib/hold_cells.tcl`` lets them in for the hold passes only. The repair
takes one cell for a whole pass, by delay per area, so it runs twice:

.. list-table:: Hold cells (regular threshold voltage, fast corner, light load)
   :header-rows: 1

   * - Cell
     - Delay (ps)
     - Area (um2)
     - Used for
   * - HB4xp67
     - 46
     - 0.102
     - Endpoints more than 16 ps short of the margin, first pass
   * - HB1xp67
     - 16
     - 0.058
     - The rest, second pass, and the routed-database repair
   * - BUFx2
     - 15
     - 0.073
     - Until release 1.2

Most endpoints are a few picoseconds short, so the smallest cell wins there. Past
16 ps, one HB4xp67 costs less than two HB1xp67. A delay cell is 2.2 times slower at
SS than at FF, against 1.9 times for BUFx2, so on a path with little setup slack
(the scanner's fill inputs) the cell's overshoot is paid at SS. On the bank's
clock-stage database of release 1.2, BUFx2 took 147.8 um2, HB4xp67 alone 182.9,
HB1xp67 alone 116.5 and the two passes 111.8 (runs/30).

The other cause of hold cells was the scan chains. Stitched by position alone, 1,751
of the bank's 3,083 chain hops joined flops on different branches of the gated
clock, and 1,723 of its hold cells sat on such hops. The chains now follow the
clock branches (section Test), and the bank's hold cells fell from 2,233 BUFx2
(162.8 um2, 6.90% of its cells) to 44 HB4xp67 and 237 HB1xp67 (18.3 um2, 0.83%) in
run 31. The scanner's fell from 3,470 BUFx2 (253.0 um2, 11.48%) to 545 HB4xp67 and
678 HB1xp67 (95.2 um2, 4.68%), most of them still on the fill inputs, whose hold it
owns (section Partition port budgets).

Test
----

The design has full scan with SDFHx1 flops, stitched by placement after global
placement, in 16 chains. The SDFHx1 output is inverted, so a chain's output can be
the inverse of its input.

The chains of a level follow its clock branches. Its core flops are grouped by the
clock gate (or the clock port) that clocks them, the groups are taken from west to
east by their centre and each is walked in 2 um rows, and the level's chains are
cut from that order, equal within one flop. A group is split only where a chain
ends, so a hop crosses branches only between two groups. A hop inside one branch
sees little skew in shift mode, and one across branches gets its hold delay once,
in the level that owns both flops. ``make check-scan-shift`` counts the hops across
branches on the final netlist.

.. list-table:: Hops across clock branches
   :header-rows: 1

   * - Level
     - Release 1.2 (run 29)
     - Run 31
   * - ``btb_bank``, 17 branches
     - 1,751 of 3,083
     - 16
   * - ``btb_scanner``, 53 branches
     - 521 of 2,049
     - 52

The price is wire. At global placement the bank's scan hops add up to 12,625 um
against 3,524 um, mostly in the 16 L1 entry branches, whose 138 flops each are
spread over the same column. The bank still routed with no violation left.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops per chain, as stitched
   * - 12
     - ``btb_bank``, three in each
     - 1,029, 1,029 and 1,028
   * - 2
     - ``btb_scanner``, each continued through some of the top's flops
     - At most 1,091
   * - 2
     - ``btb`` own flops, the last ending with the register-domain flops behind
       a lockup latch (DLLx1)
     - At most 1,091

No chain may be more than 10% longer than the mean. The top's flops are divided
so that the four chains outside the banks come out alike. As stitched after global
placement, the 16 chains hold 1,036.1 flops on average and the longest has 1,091,
which is 5.3% above the mean. The following rules hold in shift mode:

- ``scan_en`` and ``test_mode`` are 1, and every clock gate is held open through
  its test enable.
- Both clocks run at 10 ns as one group, so the lockup latch between the core
  flops and the register-domain flops is timed.
- No chain ends on the first stage of a synchronizer.
- ``test_mode`` bypasses the reset synchronizers, so that a pattern controls the
  internal resets directly.

The scan shift simulation (``make check-scan-shift``) shifts a pattern through
every chain of a netlist and compares what comes out. It passes on the three
chains of the stitched, placed bank. The run through all 16 chains of the top is
still to be made on the final netlist.

Resets
------

The core reset passes through four flops on ``clk``. The first two are a
``btb_sync`` in the west strip, where ``rst_n`` enters. The fourth has one copy for
the top's flops, one for the scanner and one for each bank, so that each copy can
be placed near what it drives and has nearly a whole cycle to reach it. With
``rst_n`` low from cycle F to R-1, the fourth flop asserts the internal reset from
F+4 to R+3. The sweep then runs from R+4 to R+259, the first lookup is accepted in
R+4 and the first line is taken in R+260 (the interface specification, section Core
reset). ``rst_n`` must be low for at least 4 cycles.

The register reset is synchronized by a ``btb_sync`` on ``reg_clk``, which asserts
it on the register side from ``reg_clk`` cycle G+2 to Q+1. A second ``btb_sync``
brings the same pin into ``clk`` for the bridge's core side, which the core reset
does not touch (the interface specification, section Register reset). With
``test_mode`` high both internal resets follow their pins directly.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Planned
     - Margin
   * - Sustained fill rate at 16 lanes
     - At least 1,000 lines per 1,000 cycles
     - 1,000
     - None. A stall in the measured window loses a line, so the workload keeps
       its lookups out of the inserting bank.
   * - Lookup latency
     - At most 5 cycles
     - 5
     - None, fixed by the pipeline
   * - Tightest stage, T3 page-table loop
     - 933 ps
     - About 820 ps
     - About 110 ps estimated. The first placement with ideal clocks misses by
       216 ps (section Stage timing).
   * - Tightest port path, T3 issue
     - 580 ps
     - About 440 ps
     - About 140 ps
   * - Worst south channel cut
     - 909 tracks (25.5 um)
     - 351 long wires (two compare lanes)
     - 558 tracks on the long wires; the global route probe has no overflow
       (runs/14)
   * - Clock insertion
     - At most 600 ps
     - About 500 ps
     - About 100 ps
   * - Static IR drop
     - 3%
     - 1% in a partition, 2% in the top
     - Split, not a margin
   * - Longest scan chain
     - 10% over the mean
     - 5.3% over, as stitched
     - 4.7 points
   * - Utilization
     - 52% bank, 50% scanner
     - 51.4% bank, 49.6% scanner at the end
     - 0.6 and 0.4 points under. As placed the scanner is at 45.9%, an open
       miss until the clock tree and repair cells are in.

Partition interfaces
--------------------

Every partition input is registered a buffer away from its pin, except ``clk``,
``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in``. Every partition output comes
from a flop. The partitions' ``rst_n`` is the top's internal core reset (active
low), asserted in cycles F+4 to R+3 of a core reset (see the interface
specification, section Resets). Stage names follow the insert path (S0 to B5) and
the lookup path (E0 to E4).

Scanner (``btb_scanner``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The scanner has 2 scan chains (``scan_in[1:0]``, ``scan_out[1:0]``) and the
parameter ``LANES`` (16 or 8).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fill_valid``, ``fill_addr``, ``fill_data``
     - in
     - 1, 42, 512
     - The top's fill ports, wired straight through
   * - ``fill_ready``
     - out
     - 1
     - The top's ``fill_ready`` port, from a flop
   * - ``fill_stop``
     - in
     - 1
     - From a top flop. When it is high in cycle n, ``fill_ready`` is low in cycle
       n+1. When it is low in cycle n and the scanner is empty and not in reset,
       ``fill_ready`` is high in cycle n+1.
   * - ``flush``
     - in
     - 1
     - From a top flop. When it is high in cycle n, every line in the scanner,
       and a line taken in cycle n, is discarded. ``line_valid`` is low in cycle
       n+1.
   * - ``line_hold``
     - in
     - 1
     - From a top flop. When it is high, no line leaves the scanner in that cycle,
       and ``line_valid`` and the line stay as they are.
   * - ``line_valid``
     - out
     - 1
     - A line is offered to T3. It leaves when ``line_hold`` is low.
   * - ``line_addr``
     - out
     - 42
     - The line address
   * - ``slot_valid``
     - out
     - 4
     - Valid slots, always slots 0 to k-1
   * - ``slot_class``
     - out
     - 4 x 3
     - Class of slot i in bits 3i+2:3i
   * - ``slot_position``
     - out
     - 4 x 4
     - Word of slot i in bits 4i+3:4i
   * - ``slot_offset``
     - out
     - 4 x 10
     - Target word in its page of slot i in bits 10i+9:10i
   * - ``slot_same_page``
     - out
     - 4
     - The target of slot i is in the line's page (always 1 for classes 5 to 7)
   * - ``cross_page``
     - out
     - 4 x 36
     - Target page (byte address 47:12) of the k-th cross-page slot in bits
       36k+35:36k, in slot order. A slot counts when its ``slot_valid`` bit is
       set and its ``slot_same_page`` bit is clear. Lanes past the line's number
       of cross-page slots are zero.

For example, a line whose slots 0 and 2 are cross-page and slot 1 same-page
carries the page of slot 0 on lane 0, the page of slot 2 on lane 1, and zero on
lanes 2 and 3.

With an empty path a line taken in cycle c is offered on ``line_valid`` in cycle
c+3 (c+4 at 8 lanes). A line whose slots are all invalid is still offered, and
the top drops it.

Bank (``btb_bank``)
~~~~~~~~~~~~~~~~~~~

The bank has 3 scan chains (``scan_in[2:0]``, ``scan_out[2:0]``). The insert and
result pins are on its south edge and the lookup pins on its north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``insert_valid``
     - in
     - 1
     - An insert for this bank (B4)
   * - ``sweep``
     - in
     - 1
     - A sweep cycle for ``insert_set``. Never high with ``insert_valid``.
   * - ``insert_set``
     - in
     - 8
     - Set of the insert, or the set being swept
   * - ``insert_tag``
     - in
     - 32
     - Tag of the insert (line address bits 41:10)
   * - ``insert_slot_valid``
     - in
     - 4
     - Slot valid bits of the row
   * - ``insert_same_page``
     - in
     - 4
     - Same-page bits of the row
   * - ``insert_slots``
     - in
     - 88
     - ``{slot3, slot2, slot1, slot0}``, 22 bits each
   * - ``lookup_valid``
     - in
     - 1
     - A lookup for this bank (E1)
   * - ``lookup_tag``
     - in
     - 32
     - Lookup address bits 47:16
   * - ``lookup_set``
     - in
     - 8
     - Lookup address bits 15:8
   * - ``lookup_word``
     - in
     - 4
     - Lookup address bits 5:2
   * - ``result_hit``
     - out
     - 1
     - The lookup found a branch (E3 register)
   * - ``result_same_page``
     - out
     - 1
     - Same-page bit of the slot found
   * - ``result_slot``
     - out
     - 22
     - The slot found

An insert or sweep on the bank's pins in cycle m is written in cycle m+1 (B5): the
L1 entry at the end of m+1 and the SRAM row at the edge that ends m+1. A sweep
writes a zero row into all four ways of ``insert_set`` and clears that set's
round-robin counter. A sweep cycle also clears every L1 valid bit and the FIFO
pointer.

A lookup on the pins in cycle m reads the SRAMs and compares the L1 entries in
cycle m+1 (E2), registering the matched L1 entry's header, slots and way, and
selects the slot in cycle m+2 (E3). The result is on the pins in cycle m+3. The
result outputs are all 0 unless a lookup was on the pins three cycles earlier and
hit, so the top can OR the four banks' results.

When an insert and a lookup are on the pins in the same cycle they meet in B5 and
E2. The SRAMs are single-port: the insert's way is written and reads as a miss for
that lookup, and the other three ways are read for the lookup. The lookup compares
the L1 entries as they were before the insert.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``btb_sram``
     - ``clk``, ``enable``, ``write``, ``addr[7:0]``, ``wdata[127:0]``,
       ``rdata[127:0]``
     - One ``fakeram_256x128``. ``rdata`` holds the row read at the last enabled
       edge without a write.
   * - ``btb_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - One ``ICGx1_ASAP7_75t_R``
   * - ``btb_sync``
     - ``clk``, ``d``, ``q``
     - Two flops in series, with no reset
