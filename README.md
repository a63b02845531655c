# Uganda-BTB

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core, built in
ASAP7 for 850 MHz (1.176 ns) at the slow corner. Every 64-byte line from the L2 fill
path is decoded as it arrives, up to four branches of it are kept, and a fetch
address from the PC generator is answered five cycles later with the first branch
at or after it. The design has three levels: the top `btb`, the scanner partition
`btb_scanner`, and the bank partition `btb_bank`, placed four times, each bank with
four 256 x 128 SRAMs.

![Top level after routing](doc/images/btb_routed.png)

The top after routing (run 32, release 1.3; run 33's layout is the same file): the
10.53 um scanner along the south edge, the four banks in a row above it, and the
top's own logic in the 25.5 um south channel and the 12 um north channel.

**Status: not signed off.** Release 1.3 (tag `release-1.3`, commit 944b37a) was
built from a clean checkout in run 32 and rebuilt in an empty build folder in run
33 at commit 26d8717, whose flow is release 1.3's and whose own checks hold each
level to its targets; each level's final DEF is the same in runs 31, 32 and 33. Run 33 gives SIGNOFF PASS
for the bank (29 checks) and the scanner (28) and SIGNOFF OPEN for the top (29
checks pass, the die-area goal of the 25.5 um south channel open). Three own
checks fail, each on a listed miss: check-targets and check-floorplan on the south channel, and
check-flat-timing on flat setup of -0.0 ps at SS (bank 3's result path into
`predict.target[12]`). `signoff run --release` and `make handoff` were not run on
release 1.3. Release 1.2 (tag `release-1.2`, commit 71e9b08) is run 29.

Release 1.3 changed hold repair and scan stitching, and no function. Hold repair
takes the kit's delay cells (HB4xp67, then HB1xp67), the scan chains follow the
gated clock's branches (bank hops across branches 1,751 to 16), the scanner owns
the fill pins' hold with one margin (minimum -15 ps), and the top's flow reads the
scanner's slow budget view. Hold cells over the design fell from 1,113 to 253 um²
(1.83% of the cell area, each level under 10%), every partition budget holds on the
flat layout, and power fell at every level (runs/32).

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Run 33
rebuilt release 1.3 (runs 31 and 32 gave the same layouts). Figures marked "placed"
have ideal clocks and no extracted parasitics. SRAM figures rest on the SRAM's
typical-only model and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns at SS, 0.63 V, 100 C | bank +20.4 ps, scanner +22.1 ps, top +17.2 ps after the repair on its routed database (sign-off; the top on the partitions' views); flat across the three levels -0.0 ps (miss, check-flat-timing) | 33 |
| Sustained fill rate | 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, run 05 |
| Lookup latency | at most 5 cycles | 5 | bench `test=workload`, run 05 |
| Testbench | 12 runs pass | 12 of 12 (and 4 of 4 at 8 lanes) | 05 |
| Coverage | 90% lines and branches | 100% lines and branches on each partition's run; 100% lines, 97.2% branches on the whole design | 05, 15 |
| Mutants | 26 of 30, 14 of 20 | bank run 30 of 30, 19 of 20; scanner run 30 of 30, 20 of 20; whole design 27 of 30, 19 of 20 | 05, 15 |
| Cells (synthesis) | scanner 40,000, bank 38,000, top 30,000 (locked, x1.5) | 11,658, 11,269, 17,686 (the top with two compare lanes) | 05, 13, 17 |
| Utilization | bank 52%, scanner 50% | bank 50.4%, scanner 50.7% as placed (check-targets), the figures the targets are judged on, since the specification holds the placed design to them; sign-off reads the bank at 51.2% on its final layout, with the clock tree and its 281 hold cells | 33 |
| Die | about 412 x 217 um; goal at most 88,500 um² | 411.972 x 227.07 um, 93,547 um² (miss of the channel below) | 17, 33 |
| Channels at the top | at most 12 um | south channel 25.5 um (miss: four placements at 12 um kept 47,000 to 191,000 units of overflow, and the entries in the middle gap 133,051; 22.8 um 47, 25.5 um none); every other channel 12 um or less | 14, 23 |
| SLVT share | at most 32% of cells | scanner 23.2%, bank 18.3%, top 16.9%, each held to the limit; 18.8% over the three levels (final layouts, check-targets) | 33 |
| Longest scan chain | at most 10% over the mean | 0.1% over (16 chains of 1,046 to 1,050 flops, placed, check-floorplan) | 33 |
| Scan shift on the final netlist | every chain shifts | all 16 chains of the top with both partitions (200 bits each, up to 1,050 flops) pass | 33 |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | bank: setup +20.4 ps, hold +7.9 ps; scanner: setup +22.1 ps, hold +3.9 ps; top: setup +17.2 ps (SS), hold +12.5 ps (FF), both modes (sign-off); flat across the levels: setup -0.0 ps (SS, func mode, the miss above), hold +3.9 ps (FF) | 33 |
| Clock insertion, skew | 600 ps to every flop and SRAM clock pin, 100 ps skew flat | `clk` flat across the three levels: insertion 525.8 ps, skew 70.6 ps at SS; 348.1 and 54.3 ps at FF; `reg_clk` (79 flops, all in the top): insertion 89.7 ps at SS, 52.6 ps at FF; both modes (check-clock-report) | 33 |
| Hold buffers | under 10% of cell area | scanner 4.68%, bank 0.83%, top 2.87% of each level's own cell area, each held to the limit; 1.83% over the three levels (final layouts, check-targets) | 33 |
| Static IR drop | 1% per partition, 2% at the top | bank 0.18%, scanner 0.26%; top 1.149% (8.04 mV) with M7 straps 7.2 um apart (sign-off, static) | 33 |
| Power at the workload's activity | | bank 27.91 mW (sign-off, TT; the SRAMs' share is an estimate), scanner 7.58 mW; top 126.08 mW with the partitions' own runs (sign-off) | 33 |
| DRC, LVS | clean | every level: DRC (sampled windows) and LVS pass (the top's LVS traced to the cells' pins; the kit has no LVS deck) | 33 |
| Sign-off runs | SIGNOFF PASS | bank PASS (29 checks), scanner PASS (28), top OPEN on the die-area goal alone (29 checks pass); `--release` was not run on release 1.3 (release 1.2, run 29: bank and scanner PASS, top FAIL on that goal alone) | 33 |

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
  `make handoff` were not run on release 1.3.
- The clock branches are balanced twice: on the placement's estimate
  (clock_taps.tcl), where `clk_leaf_north_0` is now taken 20 ps early because its
  routed mean came 84 ps under the estimate (run 22), and again on the routed
  layout by flavour swaps of the cells that serve one branch alone (eco_clock.tcl),
  which in run 33 brought the 60 branch means from 439.7 to 534.9 ps into 476.3 to
  504.1 ps.
  The earliest branches are now `clk_leaf_north_11` and `clk_leaf_north_12` at the
  north channel's east end, already at the slowest flavour. The 20 ps is a figure
  for one branch, not a model of the estimate's error on long feed wires. The trunk
  routes at the default width and spacing: with twice both on M5 and M6 (run 24),
  the detailed route left 193 violations, all on the trunk's 13 nets.
- The top's repair at the global route ends at -79.0 ps on the partitions' budget
  views in run 33 (-0.3 ps on the bank's budget views alone in run 29), after 1,243
  seconds of setup rounds, worst on the scanner's fill inputs; the repair on the
  routed database then brings the top to +17.2 ps on the timing views (sign-off).
  Why the rounds stop at the fill inputs' budget was not analysed.
- `runs/signoff.csv` holds run 31's figures of every level, which run 33 matched
  byte for byte in its final layouts.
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
- The smallest budget margins on the flat layout of run 33 are the scanner's fill
  inputs: 7.5 ps under their maximum at SS (`fill_data[263]`, func mode) and 9.4 ps
  over their minimum of -15 ps at FF (`fill_data[212]`); the banks' smallest is
  bank 2's `lookup_valid`, 17.3 ps over its minimum of 0 at FF (check-bank-budgets).
- A stage's stamp counts only the project settings that its own stage reads, and
  stops on a named project file that is missing (d7a0106). Settings that no stage
  is given stay in every stage's stamp, as `CLOCK_BRANCH_EARLY` does.
- `flow/lib/hold_cells.tcl` gives hold repair the delay cells by renaming the
  flow's own repair procedure and defining its own in its place; a stage that
  sourced the flow's utilities again would lose it. The log line "Hold repair with
  delay cells" shows that it took in every stage that repairs hold.
- The top's routed repair reads the scanner's fast budget view, whose fill pins
  carry the 6 ps hold guard of the routed repair and not the 20 ps margin of the
  top's flow, so there it may stop up to 14 ps under the scanner's fill minimum.
  check-bank-budgets holds that minimum on the flat layout.
- The views' stamp counts the whole of `Makefile` and `flow/common.mk`, so any edit
  to either redoes the partitions' views and with them the top.
- check-targets leaves the channels out when `TARGETS_CHANNEL_DB` is empty, which
  only its self-tests do; it prints that the channels were not measured.
- The four bank instances in `btb.v` are written out one by one, and the two
  scanner adders repeat one prefix structure.
- Surviving mutants and why no port-level test catches them are listed in
  runs/03, runs/05 and runs/15. Whether `cross_page` lanes past the count are zero
  cannot be seen at the ports (runs/15). The bench's addresses and pages use a
  narrow range, so the page table's high page bits are seldom exercised.
