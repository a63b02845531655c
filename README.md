# Uganda-BTB

Uganda-BTB is the line-scanning branch target buffer of a mobile CPU core, built in
ASAP7 for 850 MHz (1.176 ns) at the slow corner. Every 64-byte line from the L2 fill
path is decoded as it arrives, up to four branches of it are kept, and a fetch
address from the PC generator is answered five cycles later with the first branch
at or after it. The design has three levels: the top `btb`, the scanner partition
`btb_scanner`, and the bank partition `btb_bank`, placed four times, each bank with
four 256 x 128 SRAMs.

![Top level after routing](doc/images/btb_routed.png)

The top after routing (run 18 in `runs/`; run 19 rebuilt it from a clean checkout
to the same layout): the 10.53 um scanner along the south edge, the four banks in a
row above it with no cells in the gaps between them, and the top's own logic in the
25.5 um south channel and the 12 um north channel.

**Status: not signed off.** Release 1.0 is the commit tagged `release-1.0`. Its RTL,
constraints and flow are those of commit d0e2083, which `make signoff` built and
judged from a clean checkout (run 19, whose layouts equal run 18's byte for byte).
The release commit adds records, documents and the pending list, and the commits
after it add only the trial of run 20.

In run 19 the bank and the scanner give SIGNOFF PASS. The top gives SIGNOFF FAIL on
one item, the static IR drop of 2.33% against 2% (listed in `signoff/pending`), with
the die-area goal open: its south channel is 25.5 um against 12 um, so the die is
93,547 um² against 88,500 um², after three different attempts at 12 um (runs/14).
Every other check of the top passes: setup +15.8 ps at SS and hold +14.9 ps at FF in
both modes, 0 router violations, DRC (sampled windows), LVS and clocks. All of the
project's own checks pass on run 19 except check-targets and check-floorplan, which
fail only on the south channel and the die height: flat timing (setup +15.6 ps,
hold +1.7 ps), the flat clock report (insertion 500.6 ps, skew 53.5 ps at SS, down
from 127.6 ps in run 17), the bank budgets in all four placements, scan shift,
four-state and channel cuts. `signoff run signoff/LEVEL.toml --release` on run 19's
layouts gives SIGNOFF PASS for `btb_bank` and `btb_scanner`, and SIGNOFF FAIL for
`btb` on the IR drop and the die-area goal (runs/19), so the release is not signed
off and carries the open rows of `signoff/pending`. The figures below come from
runs 18 and 19.

## Targets and results

Each figure names the run that made it; the runs are described in `runs/`. Figures
marked "placed" have ideal clocks and no extracted parasitics. SRAM figures rest on
the SRAM's typical-only model and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock `clk` | 1.176 ns at SS, 0.63 V, 100 C | bank +7.6 ps (sign-off); scanner +16.8 ps (sign-off); top -12.0 ps after the repair at global route on an estimate with R and C at 1.25 times (flow), -25.2 ps on its routed layout and +15.8 ps after the repair on the routed database (sign-off) | 05, 18, 19 |
| Sustained fill rate | 1,000 lines per 1,000 cycles | 1,000 | bench `test=workload`, run 05 |
| Lookup latency | at most 5 cycles | 5 | bench `test=workload`, run 05 |
| Testbench | 12 runs pass | 12 of 12 (and 4 of 4 at 8 lanes) | 05 |
| Coverage | 90% lines and branches | 100% lines and branches on each partition's run; 100% lines, 97.2% branches on the whole design | 05, 15 |
| Mutants | 26 of 30, 14 of 20 | bank run 30 of 30, 19 of 20; scanner run 30 of 30, 20 of 20; whole design 27 of 30, 19 of 20 | 05, 15 |
| Cells (synthesis) | scanner 40,000, bank 38,000, top 30,000 (locked, x1.5) | 11,658, 11,269, 17,686 (the top with two compare lanes) | 05, 13, 17 |
| Utilization | bank 52%, scanner 50% | bank 52.4% (sign-off); scanner 50.7% as placed (check-targets) | 05, 19 |
| Die | about 412 x 217 um; goal at most 88,500 um² | 411.972 x 227.07 um, 93,547 um² (miss of the channel below) | 17, 19 |
| Channels at the top | at most 12 um | south channel 25.5 um (miss: four placements at 12 um kept 47,000 to 191,000 units of overflow; 22.8 um 47, 25.5 um none); every other channel 12 um or less | 14 |
| SLVT share | at most 32% of cells | scanner 20.8%, bank 15.6%, top 16.0%; 16.6% over the three levels (final layouts, the top after its repair on the routed database) | 19 |
| Longest scan chain | at most 10% over the mean | 0.1% over (16 chains, placed; 21 of the top's flops ahead of each partition chain) | 07 |
| Scan shift on the final netlist | every chain shifts | all 16 chains of the top with both partitions (200 bits each, up to 1,050 flops) pass | 19 |
| Setup and hold, both modes, SS and FF, extracted | no negative slack | bank: setup +7.6 ps, hold +3.0 ps (sign-off); scanner: setup +16.8 ps, hold +6.3 ps (sign-off); top after the repair on the routed database: setup +15.8 ps (SS), hold +14.9 ps (FF), both modes (sign-off); flat across the levels: setup +15.6 ps (SS), hold +1.7 ps (FF), both modes | 05, 18, 19 |
| Clock insertion, skew | 600 ps, 100 ps flat | flat across the three levels: insertion 500.6 ps, skew 53.5 ps at SS; 329.3 and 48.3 ps at FF (127.6 ps at SS in run 17, before the scanner's gate branches and the top's routed branches were balanced) | 18, 19 |
| Hold buffers | under 10% of cell area | scanner 11.40%, bank 8.14%, top 5.46%; 8.07% over the three levels (final layouts) | 19 |
| Static IR drop | 1% per partition, 2% at the top | bank 0.31%, scanner 0.27%; top VDD 2.33% (miss, listed), VSS 1.47% (sign-off, static) | 18, 19 |
| Power at the workload's activity | | bank 28.0 mW (23.7 of it the SRAM estimate), scanner 7.71 mW (sign-off, TT); top 126.8 mW with the partitions' own runs (sign-off) | 05, 18 |
| DRC, LVS | clean | every level: DRC (sampled windows) and LVS pass (the top's LVS traced to the cells' pins; the kit has no LVS deck) | 19 |
| Sign-off runs | SIGNOFF PASS | from a clean checkout: bank PASS (28 checks), scanner PASS (27); top FAIL on the IR drop (27 checks pass, the die-area goal open); the lock check is not applicable outside the project's own folder | 19 |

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
| `make handoff` | The hand-off views of every level in `build/handoff/LEVEL`: GDS (the top's with the partitions merged in), LEF, Liberty at the slow, typical and fast corners, the netlist and a netlist with supply pins, SPEF per corner, SDC by mode, the flat clock report and `MANIFEST.txt`; chip integration is described in `doc/integration.rst` |
| `make bench-lanes8` | The testbench on the 8-lane scanner |
| `make check-…` | The project's own checks (`checks/checks.mk`): flat timing, the flat clock report, the bank budgets in all four placements, scan shift, four-state, targets, floorplan and channel cuts |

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
  none routed (runs/14). Keeping 12 um needs the table out of the channels, for
  example in a partition of its own, which was not tried.
- The top's static IR drop on VDD is 2.33% against 2% (runs 18 and 19), on the
  south channel's top row midway between two M7 straps 10.8 um apart (`signoff/pending`).
  A trial with straps 7.2 um apart (run 20, `flow/btb/trials/straps72.mk`, not in
  release 1.0) passes the drop at 1.33%, but the changed routing breaks two bank
  budgets (bank 3's `scan_out[2]` by 18.4 ps in setup, bank 2's `lookup_valid` by
  3.0 ps in hold) and leaves flat setup at +2.9 ps. The top's flow repairs its own
  timing and does not hold the banks' budgets, so the straps wait for a repair that
  does.
- The clock branches are balanced twice: on the placement's estimate
  (clock_taps.tcl), and again on the routed layout by flavour swaps of the cells
  that serve one branch alone (eco_clock.tcl, 342 swaps in run 18). The trunk
  routes at the default width; a non-default rule for the trunk was not tried in a
  run.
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
- The top's flow still wraps two of the flow's own commands: global_route, to give
  the repair's incremental closes the congestion allowance (route.tcl), and
  detailed_placement, to move cells off the partitions and gaps before each
  legalization (placement.tcl). A replacement for the first was checked to give the
  same global route as run 12; the second needs a line in two scripts that the
  partitions share, and neither was taken into this run (runs/17).
- The repairs' margins (15 ps setup, 6 ps hold on the Liberty views) were set from
  the difference to flat timing on runs 10 and 12. On run 18, flat hold at FF
  (+1.7 ps) is 13.2 ps worse than sign-off's on the views (+14.9 ps), more than the
  6 ps margin; flat setup is within 0.2 ps. The margin was not changed.
- The scanner's hold buffers are 11.40% of its own cell area (8.07% over the whole
  design, which the check judges), most of them on the fill-data inputs (runs/16).
  Two budget figures pass with little room: bank 2's `lookup_valid` holds its hold
  budget at FF by 0.1 ps, and bank 0's `scan_out[2]` its setup budget by 4.5 ps.
- The flow counts the project's own settings (such as `INPUT_HOLD_MARGIN`) and the
  files they name (such as `eco_clock.tcl`) in every stage's stamp, so changing one
  reruns a level from synthesis.
- A stage's stamp counts the files its settings name only if they exist. Under
  `make -j2 signoff` the top's synthesis ran before the partitions' views were
  written, so a later `make handoff` in run 19's checkout found a new stamp and began
  to synthesize the top again; it was stopped. `make handoff` from a clean checkout
  has therefore not been run on release 1.0 (the hand-off views of run 17 were built
  by `make handoff-views`, runs/17).
- The bank's inputs carry about five hold buffers each inside the bank (160 to
  250 ps at SS), from its minimum input delay of 0 and the flow's 20 ps input hold
  margin, where flat timing would pass hold without them (runs/16).
- The four bank instances in `btb.v` are written out one by one, and the two
  scanner adders repeat one prefix structure.
- Surviving mutants and why no port-level test catches them are listed in
  runs/03, runs/05 and runs/15. Whether `cross_page` lanes past the count are zero
  cannot be seen at the ports (runs/15). The bench's addresses and pages use a
  narrow range, so the page table's high page bits are seldom exercised.
