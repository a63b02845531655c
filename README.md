# Uganda-BTB

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core, built in
ASAP7 for 850 MHz (1.176 ns) at the slow corner. Every 64-byte line from the L2 fill
path is decoded as it arrives, up to four branches of it are kept, and a fetch
address from the PC generator is answered five cycles later with the first branch
at or after it. The design has three levels: the top `btb`, the scanner partition
`btb_scanner`, and the bank partition `btb_bank`, placed four times, each bank with
four 256 x 128 SRAMs.

![Top level after placement](doc/images/btb_placed.png)

The top after placement (run 02 in `runs/`): the scanner along the south edge, the
four banks in a row above it, and the top's own logic in the 12 um channels.

**Status: not signed off.** Every level is synthesized at full size and placed on
its designed floorplan. The bank is routed and its sign-off run fails on three
items only; the scanner does not route at its committed height, and the top is
placed but misses timing (see the table). No `signoff` run of a layout has passed.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Figures
marked "placed" have ideal clocks and no extracted parasitics.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns at SS, 0.63 V, 100 C | bank +6 ps, scanner +17 ps, top -216 ps WNS (placed) | 02 |
| Sustained fill rate | 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, commit 33ad82e |
| Lookup latency | at most 5 cycles | 5 | bench `test=workload`, commit 33ad82e |
| Testbench | 12 runs pass | 12 of 12 (and 4 of 4 at 8 lanes) | 03 |
| Coverage | 90% lines and branches | 100% lines, 97.2% branches | `make ci` at commit 266d6e3 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 at commit 266d6e3 (28 and 18 before the T3 rework, run 03) | `make ci` |
| Cells (synthesis) | scanner 40,000, bank 38,000, top 30,000 (locked, x1.5) | 10,278, 11,269, 21,419 | 01 |
| Utilization | bank 52%, scanner 50% | bank 50.4%, scanner 45.9% (placed, miss) | 02 |
| Channels at the top | at most 12 um | 12.0 um widest | 02 |
| SLVT share | at most 32% of cells | 18.6% (placed) | 02 |
| Longest scan chain | at most 10% over the mean | 5.3% over (16 chains, placed) | 02 |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | bank: setup +7.5 ps, hold -16.9 ps at FF (input ports); scanner and top not routed | 04 |
| Clock insertion, skew | 600 ps, 100 ps flat | bank alone 232 ps, 25 ps; flat not run (top has no tree) | 04 |
| Hold buffers | under 10% of cell area | bank 6.9%, scanner 8.4% after the tree | 04 |
| Static IR drop | 1% per partition, 2% at the top | bank 0.29%; scanner and top not run | 04 |
| DRC, LVS | clean | bank: DRC and LVS pass, 2 router markers open; others no GDS | 04 |
| Bank sign-off run | SIGNOFF PASS | FAIL: routing (2 markers), slack (hold), record; 25 checks pass | 04 |

## Using it

The project needs these tools, installed on the build machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, ASAP7 platform), Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the early sign-off run of every level, the bank through global placement with its checks, the project's own checks and the 8-lane bench |
| `make place` | Every level through placement, in `build/LEVEL` |
| `make LEVEL-STAGE` | One stage (`synth`, `floorplan`, `power_grid`, `global_place`, `place`) of one level |
| `make bench-lanes8` | The testbench on the 8-lane scanner |
| `make check-…` | The project's own checks (`checks/checks.mk`) |

A stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `btb.v` is the top |
| `model/` | Reference model, and the SRAM's simulation model |
| `tb/` | Self-checking testbench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Flow library and per-level ORFS hooks |
| `checks/` | The project's own checks |
| `signoff/` | Sign-off configuration per level, with the locked limits |
| `doc/` | Interface specification, plan, design review |
| `runs/` | Run table and records |

## What is open

- The top misses 1.176 ns at placement by 216 ps, in the T3 page-table loop, the
  enable bit's path into the page table, and the lookup's bank compare into the
  insert count. These are RTL fixes.
- The scanner's placed utilization is 45.9% against 50%.
- The scanner overflows at global route at 388 x 10.8 um (runs/04). Its outline,
  or the first-four select that crosses its middle, has to change, and with it the
  top's floorplan.
- The bank's hold at its input ports (-16.9 ps at FF) needs a stated minimum input
  delay in its budget, and its two M4 markers need the rerun with spaced SRAMs.
- The top has no clock tree or routing yet, so flat timing, the flat clock report
  and the scan shift through all 16 chains have not run on a final netlist.
- Five mutants survive. For four of them `runs/03-bench-and-mutants.rst` gives why
  no port-level test can catch them; the fifth, a bit of the wrap-round victim
  search that came with the T3 rework, is a test gap (protected entries 0 to 8 with
  entry 9 free) still to be closed.
- The T3 rework has not been placed yet, so the top's placed figure in the table is
  from the RTL before it.
