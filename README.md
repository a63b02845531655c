# Uganda-BTB

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core, built in
ASAP7 for 850 MHz (1.176 ns) at the slow corner. Every 64-byte line from the L2 fill
path is decoded as it arrives, up to four branches of it are kept, and a fetch
address from the PC generator is answered five cycles later with the first branch
at or after it. The design has three levels: the top `btb`, the scanner partition
`btb_scanner`, and the bank partition `btb_bank`, placed four times, each bank with
four 256 x 128 SRAMs.

![Top level after routing](doc/images/btb_routed.png)

The top after routing (run 32, release 1.3): the 10.53 um scanner along the south
edge, the four banks in a row above it, and the top's own logic in the 25.5 um
south channel and the 12 um north channel.

**Status: not signed off.** Release 1.3 (tag `release-1.3`, commit 944b37a) is run
32: `make signoff` from a clean checkout of that commit, not resumed, whose layouts
equal those of run 31 byte for byte. It gives SIGNOFF PASS for the bank and the
scanner and SIGNOFF OPEN for the top (28 checks pass, the die-area goal of the
25.5 um south channel open). `signoff run --release` and `make handoff` were not
run on release 1.3. Release 1.2 (tag `release-1.2`, commit 71e9b08) is run 29.

Release 1.3 changed hold repair and scan stitching, and no function. Hold repair
takes the kit's delay cells (HB4xp67, then HB1xp67), the scan chains follow the
gated clock's branches (bank hops across branches 1,751 to 16), the scanner owns
the fill pins' hold with one margin (minimum -15 ps), and the top's flow reads the
scanner's slow budget view. Hold cells over the design fell from 1,113 to 253 um²
(1.83% of the cell area), each level under 10%, every partition budget holds on the
flat layout, and power fell at every level. Two aims are missed (runs/32): flat
setup reads -0.0 ps at SS on bank 3's result path into `predict.target[12]`, so
check-flat-timing fails, and flat hold is +3.9 ps against +5. The top's own
sign-off on its views reads setup +17.2 ps and hold +12.5 ps. The table below
still gives release 1.2's figures (run 29) and was not refreshed; run 32's are in
runs/32.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Run 29
is release 1.2, whose layouts differ from release 1.1's (runs 21, 22 and 26) at
every level. Figures marked "placed" have ideal clocks and no extracted parasitics. SRAM figures rest on
the SRAM's typical-only model and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns at SS, 0.63 V, 100 C | bank +24.0 ps, scanner +9.4 ps (sign-off); top -0.3 ps after the repair at global route on an estimate with R and C at 1.25 times (flow, on the bank's budget views), -10.0 ps on its routed layout and +18.4 ps after the repair on the routed database (sign-off) | 29 |
| Sustained fill rate | 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, run 05 |
| Lookup latency | at most 5 cycles | 5 | bench `test=workload`, run 05 |
| Testbench | 12 runs pass | 12 of 12 (and 4 of 4 at 8 lanes) | 05 |
| Coverage | 90% lines and branches | 100% lines and branches on each partition's run; 100% lines, 97.2% branches on the whole design | 05, 15 |
| Mutants | 26 of 30, 14 of 20 | bank run 30 of 30, 19 of 20; scanner run 30 of 30, 20 of 20; whole design 27 of 30, 19 of 20 | 05, 15 |
| Cells (synthesis) | scanner 40,000, bank 38,000, top 30,000 (locked, x1.5) | 11,658, 11,269, 17,686 (the top with two compare lanes) | 05, 13, 17 |
| Utilization | bank 52%, scanner 50% | bank 50.4%, scanner 50.7% as placed (check-targets), the figures the targets are judged on, since the specification holds the placed design to them; sign-off reads the bank at 52.2% on its final layout, with the clock tree and 2,233 hold buffers that were added after placement | 29 |
| Die | about 412 x 217 um; goal at most 88,500 um² | 411.972 x 227.07 um, 93,547 um² (miss of the channel below) | 17, 29 |
| Channels at the top | at most 12 um | south channel 25.5 um (miss: four placements at 12 um kept 47,000 to 191,000 units of overflow, and the entries in the middle gap 133,051; 22.8 um 47, 25.5 um none); every other channel 12 um or less | 14, 23 |
| SLVT share | at most 32% of cells | scanner 22.2%, bank 15.8%, top 15.5%; 16.8% over the three levels (final layouts) | 29 |
| Longest scan chain | at most 10% over the mean | 0.1% over (16 chains, placed; 21 of the top's flops ahead of each partition chain) | 07 |
| Scan shift on the final netlist | every chain shifts | all 16 chains of the top with both partitions (200 bits each, up to 1,050 flops) pass | 29 |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | bank: setup +24.0 ps, hold +2.1 ps; scanner: setup +9.4 ps, hold +6.6 ps; top: setup +18.4 ps (SS), hold +9.5 ps (FF), both modes (sign-off); flat across the levels: setup +18.4 ps (SS), hold +0.7 ps (FF), both modes | 29 |
| Clock insertion, skew | 600 ps, 100 ps flat | flat across the three levels: insertion 500.0 ps, skew 49.6 ps at SS; 337.7 and 50.1 ps at FF (97.1 ps at SS in release 1.1) | 29 |
| Hold buffers | under 10% of cell area | scanner 11.48%, bank 6.90%, top 6.81%; 7.56% over the three levels (final layouts) | 29 |
| Static IR drop | 1% per partition, 2% at the top | bank 0.31%, scanner 0.27%; top 1.172% (8.21 mV) with M7 straps 7.2 um apart (sign-off, static) | 29 |
| Power at the workload's activity | | bank 27.95 mW (23.7 of it the SRAM estimate), scanner 7.74 mW (sign-off, TT); top 126.47 mW with the partitions' own runs (sign-off) | 29 |
| DRC, LVS | clean | every level: DRC (sampled windows) and LVS pass (the top's LVS traced to the cells' pins; the kit has no LVS deck) | 29 |
| Sign-off runs | SIGNOFF PASS | release 1.2 from a clean checkout: bank PASS (28 checks), scanner PASS (27), top OPEN on the die-area goal alone (28 checks pass); with `--release`: bank and scanner PASS, top FAIL on that goal alone; the lock check is not applicable outside the project's own folder | 29 |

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
| `make btb-eco` | The top's repair on its routed database in the flow variant `eco`: threshold-voltage swaps that keep every wire (`flow/lib/eco.tcl`), then buffers and double-width wires for what swaps cannot mend, routed with every other wire held (`flow/lib/eco_route.tcl`), then its final report and GDS; the top's sign-off and own checks read this one |
| `make handoff` | The hand-off views of every level in `build/handoff/LEVEL`: GDS (the top's with the partitions merged in), LEF, Liberty at the slow, typical and fast corners, the netlist and a netlist with supply pins, SPEF per corner, the committed SDC by mode and a plain SDC for each mode and corner (every port delay a number against its clock, read back by `check-handoff-sdc`), the flat clock report and `MANIFEST.txt`; chip integration is described in `doc/integration.rst` |
| `make bench-lanes8` | The testbench on the 8-lane scanner |
| `make check-…` | The project's own checks (`checks/checks.mk`): flat timing, the flat clock report, the partitions' budgets (the bank's in all four placements, the scanner's minimum delays), scan shift, four-state, targets, floorplan, channel cuts and the hand-off's plain SDC |

A stage is redone only when the content of its inputs changes. Threads are pinned,
since results follow the count: 6 for the partitions, 8 for the top.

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

- The top's south channel is 25.5 um, against the specification's 12 um, and the
  die is 93,547 um² against the goal of 88,500 um². The page table alone is about
  1,900 um² of cells, half of a 12 um channel's rows. Four placements of it in
  12 um channels were tried (free in the south channel, as a fixed array there, and
  as an array in the north channel with and without T3's pointer registers), and
  none routed (runs/14). A fifth, the table's entries fixed in the gap between the
  middle banks with every channel at 12 um, filled the gap and spread the rest of
  the table over both channels: -481.4 ps placed and 133,051 units of overflow at
  the global route (runs/23). The table needs about 4,000 um² of rows at the
  placer's density, and no 12 um floorplan has that much in one place. A partition
  of its own, or a latch array for the entries, was not tried.
- Release 1.3 misses two of its aims (runs/32). Flat setup is -0.0 ps (under
  0.05 ps) at SS from bank 3's `e3_slot[1]` to `predict.target[12]`:
  check-flat-timing fails on it. Flat timing reads that path about 17 ps worse than
  the top's views, and the routed repair aims at 15 ps over the views. Flat hold is
  +3.9 ps against +5, on the scanner's scan hop `skid_cross_page[128]` to
  `skid_cross_page[15]`. A larger setup guard for the banks' result paths, and a
  larger hold margin in the scanner, were not tried. `signoff run --release` and
  `make handoff` were not run on release 1.3. The sections below on release 1.2's
  misses are its history.
- Three of release 1.2's own aims are missed (runs/29). The scanner's hold buffers
  are 11.48% of its cell area, 2,930 of its 3,470 on the fill inputs. The fill pins
  come straight from the top's ports, and the S0 registers behind them are clocked
  late enough (gated branches and the 5% derate) that each pin needs about 31 ps of
  delay past its pin buffer. Both levels' flows add their hold margins on that path,
  and the top's flow also estimates the fill data 16.6 ps earlier against the
  scanner's clock than the routed layout gives. With the fill minimum at 0 the top
  took three hold buffers for each fill pin into the south channel and its global
  route lost 38 ps (runs/28); at -20 ps the scanner carries five and the top one
  (551). One owner for that delay, with one margin, was not tried.
- The banks' hold-buffer area fell by 16% (194.7 to 162.8 um² each), not by half.
  The buffers behind the pins halved (904 to 471), but 1,760 of the 2,233 sit on
  scan-chain hops between the bank's own registers (a QN to the next SI, across
  branches of the gated clock), which no port budget reaches. Chain order by clock
  branch was not tried.
- Flat hold is +0.7 ps at FF, against the release's aim of +5: a scan-chain hop
  inside bank 1 with no hold buffer (`e2_counter[1]` to
  `l1.entries[0].entry.line[30]`), which the bank's flow repairs to 8 ps on its
  estimate and its own sign-off reads at +2.1 ps. A larger hold margin for the bank,
  or a repair on its routed database, was not tried.
- The clock branches are balanced twice: on the placement's estimate
  (clock_taps.tcl), where `clk_leaf_north_0` is now taken 20 ps early because its
  routed mean came 84 ps under the estimate (run 22), and again on the routed
  layout by flavour swaps of the cells that serve one branch alone (eco_clock.tcl),
  which in run 29 brought the 59 branch means from 429.8 to 541.2 ps into 463.0 to 497.1 ps.
  The earliest branches are now `clk_leaf_north_11` and `clk_leaf_north_12` at the
  north channel's east end, already at the slowest flavour. The 20 ps is a figure
  for one branch, not a model of the estimate's error on long feed wires. The trunk
  routes at the default width and spacing: with twice both on M5 and M6 (run 24),
  the detailed route left 193 violations, all on the trunk's 13 nets.
- The repair at the global route ended at -0.3 ps in run 29 (-36.4 ps in run 26),
  after 2,163 seconds of rounds, and the routed layout read -10.0 ps, which flavour
  swaps alone mended. Why this placement converged where release 1.1's swung between
  -39 and -199 ps was not analysed.
- The scanner's maximum delays are not held by the top's flow, which reads only its
  fast budget view. On run 26 the top took 15.5 ps more than the fill budget and
  36.4 ps more than the control budget, while the flat design met the cycle;
  check-bank-budgets reads the scanner's minimums only. On run 29, read once by
  hand with that check at SS, the fill pins take 46.7 ps more than their budget
  (the top's hold buffer on each included), and the control pins keep 41.6 ps. The
  flat design meets setup on the fill paths with 22.1 ps.
- `runs/signoff.csv` holds release 1.1's figures. Run 29's are within the record
  check's 2% of them (the check passed), and they were not recorded again.
- The routing repair's first router step leaves violations for the nets it routes
  again (59 for 7 nets in run 17, 253 for 20 in run 12), which its later steps
  clear. The cause is known: neighbour nets that lie near a new cell are taken out
  whole, several of them long page-table nets, and must find tracks in the densest
  box while every other wire is held (runs/17). Taking out only their nearby
  pieces was not tried.
- The top's base route of run 18 left one short on M6 against bank 3's supply pin
  at its east edge, which the router's own repair rounds could not clear. The
  routing repair now blocks the marker's neighbourhood while it routes that net
  again (runs/18); why the base route chose that track was not analysed.
- The top's flow wraps one of the flow's own commands, detailed_placement, to move
  cells off the partitions and gaps before each legalization (placement.tcl): two of
  those legalizations run inside scripts that the partitions share (place_repair.tcl
  and clock.tcl), with no stage hook before them, so a replacement would need a line
  in each (runs/17). The wrapper of global_route is gone since run 24: the repair
  after the global route runs as explicit steps in route_end.tcl, and run 25 gave
  the same repair as run 21 with it.
- The repairs' margins (15 ps setup, 6 ps hold on the Liberty views) come from the
  difference between flat timing and sign-off on the views, worst slack against
  worst slack, on the final layouts of runs 10, 12 and 21: setup 10.7, 5.8 and
  2.6 ps, hold 4.6, 4.3 and 5.5 ps (flow/lib/eco_guards.tcl). On run 18 the hold
  difference was 13.2 ps, but there the views' hold was +14.9 ps, above the margin.
- The smallest budget margins of run 29 at FF are bank 2's `lookup_valid`
  (15.2 ps over its minimum of 0) and the scanner's `fill_valid` (18.1 ps over
  -20 ps).
- A stage's stamp counts only the project settings that its own stage reads, and
  stops on a named project file that is missing (d7a0106). Settings that no stage
  is given stay in every stage's stamp, as `CLOCK_BRANCH_EARLY` does.
- The four bank instances in `btb.v` are written out one by one, and the two
  scanner adders repeat one prefix structure.
- Surviving mutants and why no port-level test catches them are listed in
  runs/03, runs/05 and runs/15. Whether `cross_page` lanes past the count are zero
  cannot be seen at the ports (runs/15). The bench's addresses and pages use a
  narrow range, so the page table's high page bits are seldom exercised.
