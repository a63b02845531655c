# Uganda-BTB

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core, built in
ASAP7 for 850 MHz (1.176 ns) at the slow corner. Every 64-byte line from the L2 fill
path is decoded as it arrives, up to four branches of it are kept, and a fetch
address from the PC generator is answered five cycles later with the first branch
at or after it. The design has three levels: the top `btb`, the scanner partition
`btb_scanner`, and the bank partition `btb_bank`, placed four times, each bank with
four 256 x 128 SRAMs.

![Top level after routing](doc/images/btb_routed.png)

The top after routing (run 21 in `runs/`; runs 22 and 26 rebuilt it from clean
checkouts to the same layout): the 10.53 um scanner along the south edge, the four
banks in a row above it with no cells in the gaps between them, and the top's own
logic in the 25.5 um south channel and the 12 um north channel.

**Status: not signed off.** The figures come from run 26: `make signoff` from a
clean checkout of commit df61fee, which built the partitions and the top in the same
run. Its layouts are those of runs 21 and 22 byte for byte (final DEF and netlist of
every level); the commits after df61fee add records, documents, two report lines of
the checks and a what-if script, and change no stage of the flow. Release 1.1 (tag
`release-1.1`, run 22) is the same layout built by the flow of a7f76d5; since then
the global route's repair runs as explicit steps in its hook instead of through a
wrapper (run 25), and a non-default rule for the clock trunk was tried and taken
out again (run 24).

In run 26 the bank and the scanner give SIGNOFF PASS, and every design item of the
top passes: setup +5.3 ps at SS and hold +6.8 ps at FF in both modes, the static IR
drop (VDD 0.887%, VSS 1.168%, against 2%), 0 router violations, DRC (sampled
windows), LVS and clocks. The top's only open item is its die-area goal: the south
channel is 25.5 um against 12 um, so the die is 93,547 um² against 88,500 um², after
five placements at 12 um that did not route (runs/14 and runs/23). Every project
check passes on run 26 except check-targets and check-floorplan, which fail only on
the south channel and the die height, the listed rows of `signoff/pending`: the bank
budgets in all four placements, flat timing (setup +2.7 ps, hold +1.3 ps), the flat
clock report (insertion 530.1 ps, skew 97.1 ps at SS against 100), scan shift,
four-state and channel cuts. The flat margins are thin, for causes given under What
is open; a timing what-if (run 27) finds the flat skew at 82.7 ps with a 20 ps delay
stage at the one early branch, which is the next step.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Runs 21,
22, 25 and 26 share one set of final layouts, and run 26's sign-off and checks gave
the top the same timing, clock, drop, power, cell and flat-check figures as runs 21
and 22. Figures
marked "placed" have ideal clocks and no extracted parasitics. SRAM figures rest on
the SRAM's typical-only model and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns at SS, 0.63 V, 100 C | bank +7.6 ps (sign-off); scanner +16.8 ps (sign-off); top -37.3 ps after the repair at global route on an estimate with R and C at 1.25 times (flow, on the bank's budget views), -75.6 ps on its routed layout and +5.3 ps after the repair on the routed database (sign-off) | 05, 18, 21, 22 |
| Sustained fill rate | 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, run 05 |
| Lookup latency | at most 5 cycles | 5 | bench `test=workload`, run 05 |
| Testbench | 12 runs pass | 12 of 12 (and 4 of 4 at 8 lanes) | 05 |
| Coverage | 90% lines and branches | 100% lines and branches on each partition's run; 100% lines, 97.2% branches on the whole design | 05, 15 |
| Mutants | 26 of 30, 14 of 20 | bank run 30 of 30, 19 of 20; scanner run 30 of 30, 20 of 20; whole design 27 of 30, 19 of 20 | 05, 15 |
| Cells (synthesis) | scanner 40,000, bank 38,000, top 30,000 (locked, x1.5) | 11,658, 11,269, 17,686 (the top with two compare lanes) | 05, 13, 17 |
| Utilization | bank 52%, scanner 50% | bank 52.4% (sign-off); scanner 50.7% as placed (check-targets) | 05, 22 |
| Die | about 412 x 217 um; goal at most 88,500 um² | 411.972 x 227.07 um, 93,547 um² (miss of the channel below) | 17, 22 |
| Channels at the top | at most 12 um | south channel 25.5 um (miss: four placements at 12 um kept 47,000 to 191,000 units of overflow, and the entries in the middle gap 133,051; 22.8 um 47, 25.5 um none); every other channel 12 um or less | 14, 23 |
| SLVT share | at most 32% of cells | scanner 20.8%, bank 15.6%, top 15.5%; 16.4% over the three levels (final layouts, the top after its repair on the routed database) | 22 |
| Longest scan chain | at most 10% over the mean | 0.1% over (16 chains, placed; 21 of the top's flops ahead of each partition chain) | 07 |
| Scan shift on the final netlist | every chain shifts | all 16 chains of the top with both partitions (200 bits each, up to 1,050 flops) pass | 22 |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | bank: setup +7.6 ps, hold +3.0 ps (sign-off); scanner: setup +16.8 ps, hold +6.3 ps (sign-off); top after the repair on the routed database: setup +5.3 ps (SS), hold +6.8 ps (FF), both modes (sign-off); flat across the levels: setup +2.7 ps (SS), hold +1.3 ps (FF), both modes | 05, 18, 21, 22 |
| Clock insertion, skew | 600 ps, 100 ps flat | flat across the three levels: insertion 530.1 ps, skew 97.1 ps at SS; 357.0 and 73.3 ps at FF (53.5 ps at SS in run 19; one branch of the top stays 54.4 ps early in run 21, see What is open) | 21, 22 |
| Hold buffers | under 10% of cell area | scanner 11.40%, bank 8.14%, top 5.75%; 8.13% over the three levels (final layouts) | 22 |
| Static IR drop | 1% per partition, 2% at the top | bank 0.31%, scanner 0.27%; top VDD 0.887%, VSS 1.168% with M7 straps 7.2 um apart (sign-off, static; VDD 2.33% at 10.8 um in run 19) | 18, 22 |
| Power at the workload's activity | | bank 28.0 mW (23.7 of it the SRAM estimate), scanner 7.71 mW (sign-off, TT); top 126.7 mW with the partitions' own runs (sign-off) | 05, 18, 22 |
| DRC, LVS | clean | every level: DRC (sampled windows) and LVS pass (the top's LVS traced to the cells' pins; the kit has no LVS deck) | 22 |
| Sign-off runs | SIGNOFF PASS | from a clean checkout of df61fee: bank PASS (28 checks), scanner PASS (27), top OPEN on the die-area goal alone (28 checks pass); with `--release` on the same layouts (run 22): bank and scanner PASS, top FAIL on that goal alone; the lock check is not applicable outside the project's own folder | 22, 26 |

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
- The flat margins of release 1.1 and run 26 are thin, though they pass. Flat clock skew is
  97.1 ps against 100 at SS and the top's port skew 54.4 ps against 58.8 ps, because
  one branch of the top's tree (`clk_leaf_north_0`, 35 flops at the north channel's
  west end) stays 54.4 ps early on the routed layout: its cells were already
  swapped to the slowest flavour, and the routed-layout balance adds no delay cells
  (runs/21). A timing what-if with that branch's root 20 ps later reads the flat
  skew at 82.7 ps with no worst slack lost (runs/27); the delay stage itself, placed
  and routed by the routing repair, is the next step. Flat setup is +2.7 ps on bank 3's result path into the prediction
  register, where the bank's share is about 15 ps longer in flat timing than in the
  bank's own sign-off (17.5 ps of margin on the budget). Flat hold is +1.3 ps on a
  scan path inside bank 3.
- The clock branches are balanced twice: on the placement's estimate
  (clock_taps.tcl), and again on the routed layout by flavour swaps of the cells
  that serve one branch alone (eco_clock.tcl). The trunk routes at the default
  width and spacing: with twice both on M5 and M6 (run 24), the detailed route left
  193 violations, all on the trunk's 13 nets (192 'Rect Only' on M5 at the wide
  wire's vias). A rule of double spacing alone was not tried.
- The repair on the routed database still mends about 81 ps of setup (-75.6 ps on
  the routed layout to +5.3 ps). The global route's own repair, on an estimate with
  R and C at 1.25 times (set from run 12's difference to extraction), stops at
  -37.3 ps: it swings between about -39 and -199 ps for 1,800 rounds without
  closing (runs 21 and 25). The other 38 ps are what extraction reads worse than that
  estimate on this layout.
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
- The scanner's hold buffers are 11.40% of its own cell area (8.07% over the whole
  design, which the check judges), most of them on the fill-data inputs (runs/16).
  The smallest budget margins of run 21 are bank 2's `lookup_valid` at FF (6.7 ps)
  and bank 3's result pins at SS (17.5 ps). The budget views read the check's
  margins within about 5 ps on run 20's layout, less than the flow's repair margins.
- A stage's stamp counts only the project settings that its own stage reads, and
  stops on a named project file that is missing (d7a0106). Settings that no stage
  is given stay in every stage's stamp, as `CLOCK_BRANCH_EARLY` does.
- The bank's inputs carry about five hold buffers each inside the bank (160 to
  250 ps at SS), from its minimum input delay of 0 and the flow's 20 ps input hold
  margin, where flat timing would pass hold without them (runs/16).
- The four bank instances in `btb.v` are written out one by one, and the two
  scanner adders repeat one prefix structure.
- Surviving mutants and why no port-level test catches them are listed in
  runs/03, runs/05 and runs/15. Whether `cross_page` lanes past the count are zero
  cannot be seen at the ports (runs/15). The bench's addresses and pages use a
  narrow range, so the page table's high page bits are seldom exercised.
