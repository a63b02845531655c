15: Bench, coverage and mutants on the changed insert path
==========================================================

The scanner's first-four select was rebuilt so that each quarter of the line packs
its own slots and the two quarters of each half are merged before the middle. The
scanner now hands T3 the pages of its cross-page slots in slot order, compacted
(``cross_page``), instead of one page per slot, and the page table compares on
two fixed lanes. A line's third and fourth cross-page targets are still compared
from the skid in its second T3 cycle. Nothing seen at the ports changes, at 16 or
at 8 lanes. We added directed cases for what the change touches, ran them on the
RTL before and after it, and then ran the bench, coverage and mutant checks of
all three levels on both.

RTL and commands
----------------

Before: commit c279a07, exported with ``git archive``, with the new bench. After:
the same commit with the change not yet committed, from a copy of the working
tree taken once the RTL had stopped changing::

    $ git log -1 --format='%h %s'
    c279a07 eco repairs: one endpoint collector for both scripts, one wire decoder a session
    $ git status --short rtl/
     M rtl/btb.v
     M rtl/btb_insert_scheduler.v
     M rtl/btb_page_table.v
     M rtl/btb_scanner.v
     M rtl/btb_scanner_select.v
    ?? rtl/btb_scanner_merge.v
    ?? rtl/btb_scanner_pack.v

Each level was run with ``signoff run signoff/LEVEL.toml --only
bench,coverage,mutants --out build/h_tb13/before/LEVEL -j 4`` (``after/LEVEL`` on
the new RTL). The new RTL was also run with ``make bench-lanes8``, and both RTLs
with all twelve runs and the 8-lane target's four in 8-lane builds of their own.
Further mutant draws were made on the new RTL with ``--only mutants --seed 2``
(top and scanner) and ``--seed 3`` (scanner).

Cases added
-----------

Most cases take one line into an empty insert path, so that its T3 cycles are
known exactly (the interface specification, section Insert stages). In each of
its T3 cycles a lookup goes either to the line itself or to another bank, and in
the two cycles after them to the line itself, so a line that spends one T3 cycle
too many or too few shows as a miss where a hit is due, or the reverse. One line
in three meets a lookup of itself in its last T3 cycle and waits, and one in three
meets one in its first T3 cycle only, which must not make a line with a second
cycle wait. Then every kept slot is looked up for its
class, position and target page, and the word after the last kept slot for a
miss. These expectations come from how the case built the line, and the model
checks every lookup as well. Two earlier lines are looked up each time, so that a
page-table entry taken by mistake shows up later.

.. list-table::
   :header-rows: 1

   * - Cases
     - Run
     - Lines
     - What they stress
   * - One to three branches in every spread over the quarters, four in every
       spread with one to four more after them
     - collide
     - 69
     - Partial slots of each quarter and half, every split of the first four
       between words 0-7 and 8-15 (the two S1 steps at 8 lanes), and branches past
       the fourth, cross-page ones among them, which must reach neither a slot
       nor the page table
   * - Every order of cross-page, same-page and indirect slots among the first four
     - collide
     - 81
     - The compaction of cross-page pages into lanes
   * - Groups of six lines back to back over three new pages and one in the table,
       with lookups aimed at the bank in T3
     - collide
     - 96
     - Waits and second cycles with lines held behind them in both skids, and
       allocations seen by the next line
   * - Every pattern of equal pages among three and four cross-page targets, over
       two table entries (the first at the head, after it or anywhere) and new pages
     - pages
     - 104
     - The second cycle from the skid, the second target against the first one's
       new entry, targets that match an entry allocated in the line's first cycle
   * - The four lines issued last point to up to 16 entries at and after the head,
       then a line of three or four targets, new or known
     - pages
     - 30
     - Victims past protected entries and past the line's own first-cycle entries.
       The four lines are looked up for their pages afterwards.
   * - Every branch form with one match bit flipped, each in every word
     - encodings
     - 211
     - The decoders of every lane (no line may be inserted)
   * - Two L2 copies of a line for every ordered pair of ways in every bank
     - refill
     - 48
     - The newest-copy choice

At 16 lanes the collide run probes 150 lines alone (14 with a second T3 cycle, 99
of them waiting), and the pages run 134 (all with a second cycle, 45 waiting).
Cross-page targets are either new pages below the bench's region, spread by an
odd step so that two pages ORed together rarely give one of them back, or pages
in the table that a B or BL of the line reaches. The last two rows answer
survivors of the further draws (see below).

The runs grew from 76,276 to 85,491 cycles together, and the bench's simulation
time from 1.51 s to 1.62 s.

Results
-------

Every case passed on the RTL before the change and passes on the RTL after it, at
16 and at 8 lanes, so there is no miss to report.

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Before (c279a07)
     - After (c279a07 and the change)
   * - ``btb``
     - bench runs
     - 12 of 12
     - 12 of 12
   * - ``btb``
     - lines, branches
     - 432 of 432, 205 of 211
     - 427 of 427, 205 of 211
   * - ``btb``
     - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - ``btb_scanner``
     - lines, branches
     - 99 of 99, 42 of 42
     - 94 of 94, 42 of 42
   * - ``btb_scanner``
     - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``btb_bank``
     - lines, branches
     - 67 of 67, 25 of 25
     - 67 of 67, 25 of 25
   * - ``btb_bank``
     - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - 8 lanes
     - the four runs of ``make bench-lanes8``, all twelve runs
     - 4 of 4, 12 of 12
     - 4 of 4 (500 lines per 1,000 cycles), 12 of 12

The six branches left are the test-mode arms of ``btb_reset.v``, as in run 03.
With the old bench on c279a07 the top's figures were the same (27 of 30, 18 of 20,
with the same survivors).

Survivors
---------

None of the survivors can be caught through the ports, and none is in the changed
code. The proofs did not finish on the top, so the reasons are ours.

- ``btb`` 9 (11 before): ``level_or[137]`` of the all-entries prefix of the
  victim pick stuck at 1. In the netlist it reaches only the mark of entry 25,
  which matters when every entry from 0 to 24 and from the head up is protected.
  At most 20 entries are protected at once (four of the line in T3 and four of
  each of the last four issued lines), so that state cannot be reached.
- ``btb`` 21 (20 before): the scanner's reset stuck inactive. ``fill_stop``
  closes the fill port in the same cycle, T3 drops every line that leaves the
  scanner during the reset and the sweep, and the scanner is empty long before
  R+260.
- ``btb`` 26 (25 before): ``scan_en`` stuck at 0 into a clock gate's test enable.
  It differs only with ``scan_en`` high and ``test_mode`` low, which no mode uses.
- ``btb`` 101 (100 before): the bridge loading the request fields again while
  ``reg_req`` is high. The four-phase protocol holds them stable then.
- ``btb`` 109, before only: ``held_valid`` stuck at 1 in the pointer of a slot
  that neither compare lane serves. That is a same-page slot, whose pointer is
  never read, or slot 2 or 3 of a line whose second cycle writes it again.
- ``btb_bank`` 101: ``b4_sweep`` without its reset. It can only sweep one set
  more while the core is in reset, and the sweep after the reset clears every set.

Further draws
-------------

The draw with seed 2 left the top at 25 of 30 at first, below the bar of 26. One
survivor was a gap: ``u_bank2.way_select.ahead[2]`` stuck at 0, which lets an
older copy in another way answer alongside a newer copy in way 2. The refill run
put the newer copy in way 2 only in bank 0, so the pairs of ways in every bank were
added, and the mutant is now caught by the refill run (26 of 30, 19 of 20). The
scanner's draws left two lane decoders' match bits (``lanes[0]`` bit 18 of
RETAA/RETAB, ``lanes[11]`` bit 13 of BLR), which no bench word reached. The
near-miss sweep in the encodings run catches both (30 of 30 for seeds 2 and 3).

These survivors of the further draws stay, each for the reason given:

- Top, seed 2, 11: the sweep starting without waiting for ``insert_busy``. An
  insert on the bus is written two cycles before the sweep reaches the banks, so
  the sweep and the rise of ``fill_ready`` only come a cycle or two earlier, which
  the interface specification allows (section Invalidate and sweep).
- Top, seed 2, 22: bank 2 clearing a swept set's round-robin counter to 1. All
  four ways are empty after the sweep, and every choice is relative to the
  counter, so the ways are only renumbered.
- Top, seed 2, 24: the test-mode arm of the register reset, and 27, ``scan_en``
  as above.
- Top, seed 2, 90: ``flush`` stuck at 0. T3 discards every line that leaves the
  scanner while the invalidate drains and sweeps, so the flush is redundant at the
  ports.
- Scanner, seed 2, 108: ``s0_free_next`` from the skid alone, which can only
  lower ``fill_ready`` in the cycles after a stall. The interface specification
  (section Insert stages) leaves the flow behind a stall free, so no test holds it.
- Scanner, seed 3, 91: ``test_mode`` stuck at 0 into a clock gate's test enable,
  which differs only with ``test_mode`` high and ``scan_en`` low.

Faults put by hand into copies of the new RTL show what the new cases add. The old
bench is the one of c279a07.

.. list-table::
   :header-rows: 1

   * - Fault
     - Old bench fails
     - New bench fails
   * - Lane 1 also takes slot 3 when all four slots leave the page
     - pages, encodings, reset_min, random (2)
     - the same and collide
   * - Lane 2 takes slot 2 without slot 0 leaving the page
     - encodings
     - collide, pages, encodings
   * - The scanner's skid drops lanes 2 and 3
     - collide, pages, invalidate, reset_min, random (2)
     - the same
   * - Lane 0 decodes RETAA/RETAB with bit 18 clear, lane 11 BLR with bit 13 set
     - nothing
     - encodings
   * - Lanes past the last cross-page slot not zero
     - nothing
     - nothing

Weaknesses and what was not run
-------------------------------

- ``cross_page`` being zero past the line's count is not visible at the ports:
  T3 reads only the lanes that the slots' flags call for, and the bench does not
  reach inside the design. The last fault above passes every run.
- The bench still cannot tell how many cycles a stall costs the fill port, since
  the interface specification leaves that free.
- The bank's sign-off bench listed the scanner's files but not
  ``btb_scanner_merge.v`` and ``btb_scanner_pack.v`` (it built because Verilator
  finds them in ``rtl/``). They are now listed.
- With Verilator 5.046, a loop in a class function that sets a variable and
  leaves by a ``break`` whose condition calls a function returned the value from
  before the loop. The bench's new functions return from inside their loops instead.
- The further draws were made on the new RTL only.

The scanner's RTL changed once more after these runs: each word now marks itself
cross-page inside its quarter's pack, and the middle ranks the four slots' flags
(runs/13). On that RTL, the one committed, the bench, coverage and mutant checks of
the top and the scanner were run again (``--only bench,coverage,mutants``, seed 1)
with the same figures as the "after" column: the top 427 of 427 lines, 205 of 211
branches, 27 of 30 and 19 of 20 mutants, the scanner 94 of 94, 42 of 42, 30 of 30
and 20 of 20. The whole sign-off runs of runs/13 and runs/17 ran gate-level
simulation and equivalence on the layouts of that RTL.
