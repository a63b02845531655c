First synthesis of every level
==============================

Run: ``make synth`` (ORFS synthesis with the project's settings in
``flow/common.mk``: ASAP7 LVT, RVT and SLVT, SS corner, ``SYNTH_ARGS = -noabc``,
no adder map, DFFHQx4 not used) on the RTL of commit f465804. The counts are
Yosys's own ``stat`` lines from ``reports/asap7/LEVEL/base/synth_stat.txt``::

    btb_scanner    10278  1487.32 cells
    btb_bank       11273 7.33E+03 cells     (4 SRAMs included)
    btb            21424 2.57E+03 cells     (5 partitions included)

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Area (um2)
     - Flops
     - SLVT
   * - ``btb_scanner``, 16 lanes
     - 20,000
     - 10,278
     - 1,487
     - 2,051
     - 19.8%
   * - ``btb_bank``
     - 19,000 and 4 SRAMs
     - 11,269 and 4 SRAMs
     - 1,708 and 5,618 of SRAM
     - 3,086
     - 26.6%
   * - ``btb`` own logic
     - 15,000
     - 21,419
     - 2,572
     - 2,185
     - 31.3%

The whole design places at about 80,000 cells against the 111,000 of the first
estimate. The scanner and the bank are half their estimates: the decoders and
adders map to about 350 cells a lane, and the bank's L1 is mostly flops. The top is
larger, because the speed mapping buffers the page-table loop heavily. Nothing was
padded or cut; the planned sizes in the plan were corrected to these counts.

The rule that sets ``LANES`` to the value nearest the planned size was not used.
Any value from 8 to 15 halves the fill rate, which the locked figure
``bench_lines_per_kcycle`` (at least 1,000) rules out, and 16 is in any case the
value nearest the scanner's planned size.

The outlines followed from these areas. The bank keeps 88 x 176 um (50.4% placed,
about 51% expected with the tree and repair). The scanner's 14 um would have given
34%, so its height was cut to 10.8 um over the same 388 um width, which keeps each
lane under its ``fill_data`` pins.
