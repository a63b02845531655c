Uganda-BTB interface
====================

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core. The L2
fill path offers it every 64-byte instruction line that it returns. The BTB decodes
the line, keeps up to four branches of it, and answers a fetch address from the PC
generator five cycles later with the first branch at or after that address. This
document describes everything that can be seen at the ports and registers. It is
the reference for the testbench and the reference model.

Cycles are counted on ``clk``. "Cycle n" is the clock period that ends with the
rising edge at which the inputs of cycle n are sampled, so a transfer in cycle n
means that its valid (and ready) were high at the end of cycle n.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns (850 MHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lookup_valid``
     - in
     - 1
     - ``clk``
     - A lookup in this cycle. There is no ready.
   * - ``lookup_addr``
     - in
     - 48
     - ``clk``
     - Fetch byte address. Bits 1:0 are not read.
   * - ``pred_valid``
     - out
     - 1
     - ``clk``
     - The answer to the lookup of five cycles earlier
   * - ``pred_hit``
     - out
     - 1
     - ``clk``
     - A branch was found
   * - ``pred_class``
     - out
     - 3
     - ``clk``
     - Branch class (see `Entry format`_)
   * - ``pred_position``
     - out
     - 4
     - ``clk``
     - Word of the branch within its line
   * - ``pred_target``
     - out
     - 48
     - ``clk``
     - Target byte address. Bits 1:0 are zero.
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - A line is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - The line is taken when both are high. Driven by a flop.
   * - ``fill_addr``
     - in
     - 42
     - ``clk``
     - Line address (byte address bits 47:6)
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - Line data. Word i is bits 32i+31:32i.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Four-phase acknowledge. Driven by a flop.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high. Driven by flops.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. It is 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

In functional operation ``scan_en`` and ``test_mode`` are held at 0.

Entry format
------------

A64 instructions are word aligned, so a line holds 16 words and a 4 KB page 1,024.
A branch is kept as a 22-bit slot.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Slot bits
     - Meaning
   * - ``class``
     - 3
     - 21:19
     - Branch class, from the table below
   * - ``position``
     - 4
     - 18:15
     - Word of the branch in its line
   * - ``offset``
     - 10
     - 14:5
     - Target word in its page (target byte address bits 11:2)
   * - ``pointer``
     - 5
     - 4:0
     - Page-table entry of a cross-page target, else 0

A slot also has a valid bit and a same-page bit, kept in the row header. A bank's
SRAM row is ``{valid[3:0], same_page[3:0], tag[31:0], slot3, slot2, slot1, slot0}``,
128 bits. A lookup address is split as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Byte address bits
   * - bank
     - 7:6
   * - set
     - 15:8
   * - tag
     - 47:16
   * - word
     - 5:2
   * - page
     - 47:12

Branch classes
~~~~~~~~~~~~~~

Each word ``w`` of a line is decoded as follows. A word that matches no row is
not a branch. Immediates are signed and count words.

.. list-table::
   :header-rows: 1

   * - Class
     - Instructions
     - Match
     - Immediate
   * - 0
     - B.cond
     - ``(w & 0xFF000010) == 0x54000000``
     - ``w[23:5]``
   * - 1
     - CBZ, CBNZ
     - ``(w & 0x7E000000) == 0x34000000``
     - ``w[23:5]``
   * - 2
     - TBZ, TBNZ
     - ``(w & 0x7E000000) == 0x36000000``
     - ``w[18:5]``
   * - 3
     - B
     - ``(w & 0xFC000000) == 0x14000000``
     - ``w[25:0]``
   * - 4
     - BL
     - ``(w & 0xFC000000) == 0x94000000``
     - ``w[25:0]``
   * - 5
     - BR, BRAAZ, BRABZ, BRAA, BRAB
     - ``(w & 0xFFFFFC1F) == 0xD61F0000``, ``(w & 0xFFFFF81F) == 0xD61F081F``,
       ``(w & 0xFFFFF800) == 0xD71F0800``
     - none
   * - 6
     - BLR, BLRAAZ, BLRABZ, BLRAA, BLRAB
     - ``(w & 0xFFFFFC1F) == 0xD63F0000``, ``(w & 0xFFFFF81F) == 0xD63F081F``,
       ``(w & 0xFFFFF800) == 0xD73F0800``
     - none
   * - 7
     - RET, RETAA, RETAB
     - ``(w & 0xFFFFFC1F) == 0xD65F0000``, ``(w & 0xFFFFFBFF) == 0xD65F0BFF``
     - none

The word address of word i of a line is ``{fill_addr, i}``, 46 bits (byte address
47:2). For classes 0 to 4 the target word address is that word address plus the
sign-extended immediate, modulo 2^46. Its bits 45:10 are the target page and bits
9:0 the offset. The slot is same-page when the target page equals the line's page
(``fill_addr[41:6]``), and otherwise it needs a page-table pointer. Classes 5 to 7
store offset 0 and are same-page.

A line keeps its first four branches in word order, in slots 0 to 3, so slot 0
holds the lowest position and the valid slots are always slots 0 to k-1. A line
with no branch is not inserted.

Lookups and predictions
-----------------------

A lookup is accepted in every cycle in which ``lookup_valid`` is high, except while
the core is in reset (see `Resets`_). An accepted lookup in cycle t is answered in
cycle t+5 with ``pred_valid`` high. The pipeline never stalls, so ``pred_valid`` is
exactly ``lookup_valid`` delayed by five cycles, outside the reset windows.

The lookup goes to the bank given by its address. The bank finds the line: first
among its level-one (L1) entries, then among the four ways of the set in its
level-two (L2) SRAMs. When two L2 ways hold the line, the newer copy is taken, which
is the first way that hits going back from the set's round-robin counter (ways
c-1, c-2, c-3, c, modulo 4). In the line found, the first valid slot whose
position is at or after the lookup's word is the prediction. If no line is found,
or no slot qualifies, the lookup misses.

.. list-table::
   :header-rows: 1

   * - Output
     - Hit
     - Miss
     - No lookup
   * - ``pred_valid``
     - 1
     - 1
     - 0
   * - ``pred_hit``
     - 1
     - 0
     - 0
   * - ``pred_class``
     - slot class
     - 0
     - 0
   * - ``pred_position``
     - slot position
     - 0
     - 0
   * - ``pred_target``
     - see below
     - 0
     - 0

For classes 0 to 4, ``pred_target`` is ``{page, offset, 2'b00}``. The page is the
lookup's own page (``lookup_addr[47:12]``) for a same-page slot, and otherwise the
page held in the page-table entry that the slot points to, read four cycles after
the lookup (see `Page table`_). For classes 5 to 7 ``pred_target`` is 0.

Every lookup misses while the enable bit is clear or while a sweep runs (see
`Registers`_ and `Invalidate and sweep`_). The bank and page-table state does
not change because of a lookup.

Fills and inserts
-----------------

A line is taken in every cycle in which ``fill_valid`` and ``fill_ready`` are both
high. ``fill_valid`` may fall, and ``fill_addr`` and ``fill_data`` may change, in
any cycle. Only a cycle with both high takes a line. ``fill_ready`` does not depend
on ``fill_valid`` in the same cycle. With 16 scan lanes the BTB takes one line a
cycle for as long as the insert path does not stall, so a workload of lines with
at most two cross-page targets, whose inserts never meet a lookup in their bank,
runs at 1,000 lines per 1,000 cycles. At 8 lanes a line is taken at most every
second cycle. Outside the reset and invalidate windows, ``fill_ready`` is low only
in the cycle after a cycle in which a line stays in T3 beyond its first, and at 8
lanes also two cycles after such a cycle and in the cycle after a line is taken.
The line's words are decoded, its slots are formed, and its cross-page targets
are given page-table pointers. A line with at least one branch is then inserted
into the bank given by ``fill_addr[1:0]``, in the set ``fill_addr[9:2]`` with tag
``fill_addr[41:10]``.

Insert stages
~~~~~~~~~~~~~

With an empty insert path a line taken in cycle c is scanned in cycles c+1 and
c+2 (c+1 to c+3 at 8 lanes) and reaches the top's stage T3 in cycle c+3 (c+4 at 8
lanes). A line spends one to three cycles in T3, following these rules, which are
applied in order in each of its T3 cycles.

1. In its first T3 cycle a line with no branch, or any line while the enable bit
   is clear, is dropped. It changes nothing and is not counted.
2. The cross-page slots are handled in slot order, two a cycle, against the page
   table (see `Page table`_). A line with three or four cross-page slots needs
   two cycles for this.
3. In the cycle in which its last cross-page slot has been handled (its first
   cycle when it has at most two), the line is issued to its bank, unless a
   lookup is accepted in the same cycle to the same bank (``lookup_addr[7:6]``
   equal to ``fill_addr[1:0]``). In that case the line waits one cycle and is
   issued in the next cycle, whatever lookup arrives then.

A line issued in cycle x is written into its bank in cycle x+2 (its B5 cycle). A
lookup accepted in cycle t reads its bank in cycle t+2 (its E2 cycle). The lookup
sees the insert when x+2 < t+2, and sees nothing of it when x+2 > t+2. When x+2 =
t+2, which happens only to the lookup that a waiting insert is issued against, the
lookup reads the bank's L1 as it was before the insert, and reads the L2 way being
written as a miss in every set, while the other three ways read normally.

Lines that follow each other reach T3 in the order they were taken, one a cycle
when nothing stalls. A stall (a line that stays in T3 more than one cycle) holds
the lines behind it. The top has a one-entry buffer in front of T3 and the
scanner holds its own lines, so the delay of a line behind a stall depends on
the scanner's internal flow. For the testbench the order is free within these
bounds: a line taken in cycle c is never seen by a lookup accepted before cycle
c+4 (c+5 at 8 lanes), and is seen by every lookup accepted in cycle c+32 or
later, provided that the line is not replaced or cleared. Inserts are written in
the order in which their lines were taken.

Bank replacement
~~~~~~~~~~~~~~~~

Each bank has 16 L1 entries, a FIFO pointer, and 256 sets of four L2 ways with a
2-bit round-robin counter per set. When a line is written (its B5 cycle):

- If a valid L1 entry of the bank holds the same line address, that entry and the
  L2 way recorded in it are rewritten. The FIFO pointer and the round-robin
  counter do not move.
- Otherwise the L1 entry at the FIFO pointer is replaced, the L2 way given by the
  set's round-robin counter is written, the entry records that way, and both the
  FIFO pointer and the set's counter advance by one (modulo 16 and 4).

An L1 entry therefore holds one of the 16 most recent new lines of its bank. A line
that has left L1 but is still in L2 is written to a new way when it is inserted
again, so L2 can hold two copies of it, and the newer one is predicted. A line
that is still in L1 can lose its L2 copy to another line of the set; it is then
found in L1 only.

Page table
~~~~~~~~~~

The top keeps 32 page-table entries, each a valid bit and a 36-bit page, and a
5-bit round-robin head. In each T3 cycle up to two cross-page targets of the line
are compared, the first, then the second, both against every valid entry. The
second is also compared against the first one's new entry. A target that matches
uses that entry as its pointer. A target that matches nothing is allocated a
victim entry, which is written with its page and marked valid.

- The first victim of the cycle is the first entry at or after the head that is
  not protected. The second is the first one after the first victim that is not
  protected.
- An entry is protected when a cross-page slot of the line in T3 points to it
  (from this cycle's matches or from the line's earlier T3 cycle), or when a
  cross-page slot of any of the last four lines issued to a bank points to it.
  Same-page slots store pointer 0 and protect nothing. The start of a sweep
  forgets the issued lines, so after it no entry is protected.
- After a cycle with an allocation the head is the entry after the last victim.
  After a cycle without one, if the entry at the head matched, the head moves on
  by one.

So the entry that a slot points to holds the slot's page when the line is
written, and a lookup accepted in the cycle after the line's issue reads that
page. Once four more lines have been issued, the entry can be reused. Reuse is
not tracked, so an older slot that points to a reused entry predicts the new
page.

A lookup accepted in cycle t reads the page table in cycle t+4. It sees every
allocation made in a T3 cycle before t+4.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, and holds them
stable until it sees ``reg_ack`` high. It then lowers ``reg_req``, and may raise it
again for the next access once ``reg_ack`` is low. ``reg_rdata`` holds the read data
while ``reg_ack`` is high, and is 0 for a write and while ``reg_ack`` is low. All inputs are sampled on the rising edge
of ``reg_clk``. The access itself is done in the core clock domain, so ``reg_ack``
rises two to eight ``reg_clk`` cycles after ``reg_req`` is first sampled high,
unless the core is in reset (see `Resets`_), and falls two to eight ``reg_clk``
cycles after ``reg_req`` is first sampled low.
A write has taken effect before ``reg_ack`` rises. A read returns the register's
value at some core cycle between the sampling of ``reg_req`` and the rise of
``reg_ack``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CTRL``
     - RW
     - 0x00000001
     - Bit 0 is the enable bit. Other bits read 0.
   * - 0x04
     - ``INVALIDATE``
     - RW
     - 0x00000001
     - A write with bit 0 set starts an invalidate unless the busy bit is 1.
       Bit 0 reads as the busy bit. Other bits read 0.
   * - 0x08
     - ``HITS``
     - RW
     - 0
     - Count of predictions with ``pred_hit`` high, modulo 2^32. A write sets it.
   * - 0x0C
     - ``INSERTS``
     - RW
     - 0
     - Count of lines issued to a bank, modulo 2^32. A write sets it.

Other addresses read 0 and ignore writes. The busy bit reads 1 from the write that
starts an invalidate until the sweep has ended, and during the sweep after a core
reset. A read includes a prediction from the cycle after ``pred_hit`` is high,
and an issued line from the second cycle after its issue. A write in the
prediction's cycle, or in the issue's cycle or the next, takes the written value.

Invalidate and sweep
~~~~~~~~~~~~~~~~~~~~

An invalidate clears every line and page-table entry. When the write takes effect
the BTB stops taking lines (``fill_ready`` falls within two cycles), discards every
line that has not yet been issued to a bank, lets the inserts already issued
finish, and then sweeps. The sweep writes all four ways of one set of every bank
each cycle for 256 cycles. At its start every L1 entry and page-table entry
becomes invalid, the FIFO pointers and the page-table head become 0, and the
round-robin counter of each set is cleared when the set is swept. Every lookup
accepted while the sweep runs misses. ``fill_ready`` rises again in the cycle after
the sweep's last cycle.

At the ports this means that no line taken before ``fill_ready`` fell is seen by a
lookup accepted after ``fill_ready`` has risen again. A lookup accepted between the
write and the rise of ``fill_ready`` either misses or sees the lines as they were
before the invalidate. The drain takes at most two cycles, so ``fill_ready`` rises
258 to 260 cycles after the write takes effect.

Clearing the enable bit makes every lookup accepted after it miss and makes T3 drop
every line (rule 1 above), but it clears nothing. Inserts issued before it are
still written, and once the bit is set again the lines stored before are found.

Resets
------

Both resets are asynchronous inputs, synchronized inside the BTB, so each takes
effect a fixed number of cycles after its pin changes. A reset of one domain does
not reset the other.

Core reset
~~~~~~~~~~

Let ``rst_n`` be low from cycle F to cycle R-1 and high from cycle R. It must be
low for at least 4 cycles of ``clk``.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Behaviour
   * - F+4 to R+3
     - The internal core reset is asserted.
   * - up to F+3
     - Lines taken in these cycles are lost, since the sweep clears them.
   * - F+4 to R+259
     - ``fill_ready`` is low.
   * - F to F+3
     - Lookups are accepted but get no prediction.
   * - F+4 to R+3
     - Lookups are ignored.
   * - F+5 to R+8
     - ``pred_valid`` is low.
   * - R+4 to R+259
     - The sweep runs. Lookups are accepted and miss.
   * - R+4
     - First cycle in which a lookup is accepted.
   * - R+260
     - First cycle in which a line is taken.

The core reset sets the enable bit, clears both counters, and starts the sweep.
While the internal core reset is asserted the register bridge takes no request. A
request that is waiting is done after the reset ends, and ``reg_ack`` rises then.
A transfer between the clocks that is under way when the core reset asserts is
not disturbed.

Register reset
~~~~~~~~~~~~~~

Let ``reg_rst_n`` be low from ``reg_clk`` cycle G to cycle Q-1 and high from cycle
Q. It must be low for at least 4 cycles of ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - ``reg_clk`` cycles
     - Behaviour
   * - G+2 to Q+1
     - The internal register reset is asserted on the ``reg_clk`` side.
   * - G+3 to Q+2
     - ``reg_ack`` and ``reg_rdata`` are 0.
   * - Q+2
     - First cycle in which ``reg_req`` is sampled as a new request.

The bridge's core-clock side is reset by the same pin, synchronized into ``clk``.
A register access that is under way when ``reg_rst_n`` falls may or may not take
effect. The register reset changes no register (enable, busy, counters) and does
not touch lookups, fills or the sweep. After both resets have ended, a request
raised in cycle Q+2 or later is done normally.

Test
----

In shift mode ``scan_en`` and ``test_mode`` are 1, both clocks run at 10 ns, and
the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]``. The chains are made of
SDFHx1 scan flops, whose output is inverted, so a chain's output can be the
inverse of its input. Every clock gate is open in shift mode. With ``test_mode``
high the internal resets follow ``rst_n`` and ``reg_rst_n`` directly, without
their synchronizers and with no delay, so that a test pattern controls them. The
core reset acts from F to R-1, the sweep runs from R to R+255 and ``fill_ready``
rises in R+256, and the register reset acts from G to Q-1.
