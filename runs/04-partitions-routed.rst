Partitions through clock tree, routing and sign-off
===================================================

Runs: ``make btb_bank-cts btb_bank-global_route btb_bank-route btb_bank-final``
and the same for the scanner, four threads a partition side by side, then
``signoff run signoff/btb_bank.toml -j 4 --out build/signoff/btb_bank`` (12
minutes). The flow files are those of the commit that adds this record; the bank's
RTL is that of commit 261daa1.

Clock tree
----------

Each partition builds its own tree of BUFx12 from its ``clk`` pin, estimated and
routed on M5 and M6, and the SDC is read again once the tree is built, before
setup and hold repair. The bank's four SRAM clock pins are taken off before the
tree and each is fed by a BUFx12 from the register tree afterwards. Hung straight
on a register's leaf net, the 25 fF pin had made the E1 registers 21 ps late.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btb_bank``
     - ``btb_scanner``
   * - Insertion at SS
     - 232 ps (sign-off)
     - about 255 ps (flow)
   * - Skew between registers at SS
     - 25 ps (sign-off)
     - about 48 ps (flow)
   * - Hold buffers after the tree's repair
     - 2,059 (6.4% of cell area)
     - 2,254 (8.4%)

Bank
----

Global route had no overflow (M3 the fullest at 32%), and detailed routing left two
markers after 51 minutes. The sign-off run passed 25 checks, among them bench,
mutants (29 of 30, 19 of 20 here), gatesim, equiv, rtl, crossings, clocks,
electrical, drc, lvs, power (27.95 mW, 23.7 mW of it the SRAM estimate) and IR drop
(0.29% against 1%)::

    setup_slack_func_SS_ns   0.0075     hold_slack_func_FF_ns  -0.0169
    utilisation_pct         52.18       router_violations       2

Three items are open:

- ``routing``: two M4 spacing markers at (16.708, 91.512) and (71.312, 91.512).
  The two SRAMs of each stack abut, and the upper one's ``rd_out[0]`` pin lies 48 nm
  from the lower one's blockage, where M4 needs 72 nm. The floorplan now leaves two
  M4 tracks between the SRAMs of a stack; that change has not been run yet.
- ``slack``: hold misses by up to 16.9 ps at FF on 182 endpoints, every one from an
  input port (worst ``insert_valid`` to ``b4_insert``). The partition SDC gives these
  inputs a minimum delay of 0 from the mean clock arrival, which leaves the 5%
  derates and the port registers' later arrival at FF no room, and a hold buffer
  costs more setup at SS (25 ps) than the 32 ps these paths have. The cause is the
  budget, not the layout: the top's launching flops and channel wire give these
  pins a real minimum delay, which the partition SDC should state and the top
  should then hold by flat timing.
- ``record``: no row in ``runs/signoff.csv`` yet.

.. image:: btb_bank_routed.png

Scanner
-------

Global routing of the scanner at its committed 388 x 10.8 um overflowed and was
stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    congestion report: 3789 congested gcells, overflow 47410 horizontal, 245 vertical,
    all between x = 120 and 280 um

The 9.72 um core has 603 horizontal tracks on M2, M4 and M6 before the router's
reduction, and 625 placed nets cross the line x = 220 um, because every lane's
results run to the first-four select in the middle. No setting can route that. The
same netlist at 388 x 21.6 um (a scratch run) routed with no overflow and no
detailed-routing violation in 39 minutes. A taller scanner needs 10.8 um that the
top's floorplan does not have, and it leaves the scanner at about 25% utilization
against the specification's 50%, so the choice between a taller strip, a
narrower and taller scanner, and a first-four select that merges halves before the
middle is open. Until it is made, the scanner and the top stop at placement.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - 388 x 10.8 um
     - 388 x 21.6 um (scratch)
   * - Global route overflow
     - 47,655
     - 0
   * - Hold buffers after repair
     - 2,254
     - 1,380 (5.5%)
   * - Setup / hold WNS after the tree (ps)
     - +6.8 / +7.9
     - +11.5 / +8.0
