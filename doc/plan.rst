Uganda-BTB implementation plan
==============================

.. The sections before "Partition interfaces" are still to be written.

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
   * - ``slot_page``
     - out
     - 4 x 36
     - Target page of slot i (byte address 47:12) in bits 36i+35:36i. It is
       not read where ``slot_same_page`` is 1.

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
