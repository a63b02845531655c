# Uganda-BTB

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core, built in
ASAP7 for 850 MHz (1.176 ns) at the slow corner. Every 64-byte line from the L2 fill
path is decoded as it arrives, up to four branches of it are kept, and a fetch
address from the PC generator is answered five cycles later with the first branch
at or after it. The design has three levels: the top `btb`, the scanner partition
`btb_scanner`, and the bank partition `btb_bank`, placed four times, each bank with
four 256 x 128 SRAMs.

![Top level after placement](doc/images/btb_placed.png)

The top after placement (run 08 in `runs/`, commit a8f2ae4): the scanner along the
south edge, the four banks in a row above it, and the top's own logic in the
29.82 um south channel and the 12 um north channel.

**Status: not signed off.** Both partitions are signed off: the whole sign-off run
of `btb_bank` and of `btb_scanner` gives SIGNOFF PASS (run 05, and again on the RTL
of commit 200582f, run 08).
The top did not route with the specification's 12 um south channel, so its south
channel is now 29.82 um, a listed miss (run 08). There its global route keeps 1,225
units of overflow. The top's first pass, without repair after the global route and
with 3 detailed-route rounds, reached GDS and its first sign-off run (run 08,
commit e8d6f7f): 17 checks pass, and setup (-566 ps), hold, slew, clock balance,
routing, DRC and LVS fail, each listed with its figure in `signoff/pending`. RTL
freeze is not declared.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Figures
marked "placed" have ideal clocks and no extracted parasitics. SRAM figures rest on
the SRAM's typical-only model and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns at SS, 0.63 V, 100 C | bank +7.6 ps (sign-off); scanner +16.5 ps (sign-off); top -8.2 ps placed, -7.0 ps after its tree (flow, placement parasitics) | 05, 08 |
| Sustained fill rate | 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, run 05 |
| Lookup latency | at most 5 cycles | 5 | bench `test=workload`, run 05 |
| Testbench | 12 runs pass | 12 of 12 (and 4 of 4 at 8 lanes) | 05 |
| Coverage | 90% lines and branches | 100% lines and branches on each partition's run; 100% lines, 97.2% branches on the whole design (the same on the RTL of 74fe742 in CI) | 05, 07 |
| Mutants | 26 of 30, 14 of 20 | bank run 30 of 30, 19 of 20; scanner run 30 of 30, 20 of 20; whole design 27 of 30, 18 of 20 (the same five survivors on the RTL of 74fe742) | 05, 07 |
| Cells (synthesis) | scanner 40,000, bank 38,000, top 30,000 (locked, x1.5) | 10,400, 11,269, 22,542 (the top with compare lanes and the staged write) | 05, 07 |
| Utilization | bank 52%, scanner 50% | bank 52.4% (sign-off); scanner 24.8% (sign-off, miss: outline set by tracks) | 05 |
| Die | about 412 x 217 um | 411.972 x 242.46 um (miss of the channel below) | 08 |
| Channels at the top | at most 12 um | south channel 29.82 um (miss: at 12 um the global route kept 233,615 units of overflow, at 29.82 um 1,225); every other channel 12 um or less | 08 |
| SLVT share | at most 32% of cells | scanner 8.8%, bank 15.6%, top 13.2% (final layouts) | 08 |
| Longest scan chain | at most 10% over the mean | 0.1% over (16 chains, placed; 21 of the top's flops ahead of each partition chain) | 07 |
| Scan shift on the final netlist | every chain shifts | all 16 chains of the top with both partitions (200 bits each, up to 1,050 flops) pass | 08 |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | bank: setup +7.6 ps, hold +3.0 ps (sign-off); scanner: setup +16.5 ps, hold +6.1 ps (sign-off); top, first pass without post-route repair: setup -566 ps, hold -82.6 ps (SS), -99.4 ps (FF), -274 ps (shift) (sign-off); flat -809.6 ps setup at SS | 05, 08 |
| Clock insertion, skew | 600 ps, 100 ps flat | bank 233 ps, 23.5 ps; scanner 262 ps, 43 ps (sign-off, alone); flat on the top's first pass: insertion up to 652.1 ps, skew 227.0 ps at SS and 166.2 ps at FF (miss) | 05, 08 |
| Hold buffers | under 10% of cell area | scanner 9.23%, bank 8.14%, top 0.94% (final layouts; the top before its post-route repair) | 08 |
| Static IR drop | 1% per partition, 2% at the top | bank 0.31%, scanner 0.28%; top could not run (supply pins of clock cells unconnected) | 05, 08 |
| Power at the workload's activity | | bank 28.0 mW (23.7 of it the SRAM estimate), scanner 7.39 mW (sign-off, TT) | 05 |
| DRC, LVS | clean | bank and scanner: DRC (sampled windows) and LVS pass; top first pass: 1,287 router violations, 341 shorts, 1,420 nets on M8 (miss) | 05, 08 |
| Sign-off runs | SIGNOFF PASS | bank PASS, scanner PASS (rerun on the RTL of 200582f); top FAIL on its first pass (17 checks pass) | 05, 08 |

## Using it

The project needs these tools, installed on the build machine: the `signoff`
command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`, ASAP7 platform), Yosys with
`read_slang`, OpenSTA, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the early sign-off run of every level, the bank through global placement with its checks, the project's own checks and the 8-lane bench |
| `make signoff` | Every level to GDS, the sign-off command on each level, then the project's own checks on the final layouts (outside CI, several hours) |
| `make partitions` | Both partitions to GDS and their timing views |
| `make LEVEL-STAGE` | One stage (`synth`, `floorplan`, `power_grid`, `global_place`, `place`, `cts`, `global_route`, `route`, `final`, and `views` for a partition) of one level |
| `make bench-lanes8` | The testbench on the 8-lane scanner |
| `make check-…` | The project's own checks (`checks/checks.mk`) |

A stage is redone only when the content of its inputs changes. Threads are pinned
at 6 for every level, since results follow the count.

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
| `runs/` | Run table, run records, and `signoff.csv` with the recorded figures |

## What is open

- The top needs about half the wires across its south channel to route in the
  specification's 12 um. At 12 um about 1,250 placed nets cross the channel's middle
  against about 430 tracks, and after 15 rounds the global route kept 233,615 units
  of overflow (runs/07, runs/08). The channel is therefore 29.82 um, which misses the
  12 um target and makes the die 242.46 um tall. Even there 1,138 nets cross x = 206
  um against 1,063 usable tracks, and 1,225 units of overflow stay where the
  scanner's outputs rise into T3. Keeping 12 um needs the page table and T3 in a
  partition of their own, or a table that compares fewer pages a cycle.
- The top's first pass skips the flow's repair after global routing (it ran 38
  minutes on detoured wires and then lost the routes in the antenna step) and stops
  detailed routing after 3 rounds, so its setup, hold and DRC figures are those of
  an unrepaired, unfinished route. A repair and a finishing route on the routed
  database are the next step. That repair must release the page table's clock
  gates, which clock_taps.tcl keeps untouched (RSZ-3006 otherwise).
- The top's clock nets route without the tree's non-default rule, which the global
  router booked at up to 204 tracks a gcell.
- The scanner misses the specification's 50% utilization: its outline is set by
  the 625 wires that cross its middle (runs/05), which a first-four select that
  merges the two halves before the middle would halve.
- The flow counts the project's own settings (such as `INPUT_HOLD_MARGIN`) in
  every stage's stamp, so changing one reruns a level from synthesis.
- The top's clock-tap script holds each partition's own insertion delay (bank 233
  ps, scanner 262 ps at SS) as a number, which must follow any rebuild of a
  partition.
- The four bank instances in `btb.v` are written out one by one, and the two
  scanner adders repeat one prefix structure.
- Surviving mutants and why no port-level test catches them are listed in
  runs/03 and runs/05. The bench's addresses and pages use a narrow range, so the
  page table's high page bits are seldom exercised; only the L1 line bits are now
  swept at 1 and 0.
