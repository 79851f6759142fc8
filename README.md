# lupine-sar

lupine-sar is the ODU segmentation-and-reassembly block of an OTN switch chip, on ASAP7 at 1.125 GHz. One
instance serves eight ODU4 ports. Each port is one placement of the hardened partition `lupine_port`, which pulls
64-byte chunks from its framer in calendar order, launches them as cells on its fabric link, and plays received
cells back to its framer in slot order after a fixed delay, filling lost cells with ODU AIS. The top `lupine_sar`
holds the shared reorder buffer (16 register-file macros in eight banks), the write crossbar, the read path, the
AXI4-Lite slave and the core clock trunk with its nine regional gates.

![routed top](runs/lupine_sar_routed.png)

The specification, the interface, the design review and the integration notes are in `doc/`.

## Targets and measured results

Figures that rest on the register file macro's typical-only timing model (every top-level timing figure) are
estimates. Every figure names its run (see `runs/runs.rst`, `runs/routing.rst` and `runs/signoff.rst`) and the
commit it came from. Slack is at the slow corner (SS) in the functional mode unless stated, with 5% OCV. The
latest full build is at commit 4d96358: the partition's layout route-5 with its whole run signoff-7, the top's
layout route-20 with its whole run signoff-top-4, and the project's own measurements (`make measure`) measure-7 on both.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | not signed off: every check passed its own items, and power and ir failed only on their rows in `signoff/pending`, left over from signoff-5 and removed after the run; 24 other checks pass; last SIGNOFF PASS signoff-4 (route-2, 8cae379) | signoff-7, 4d96358 |
| sign-off, top | SIGNOFF PASS | 28 of 29 checks pass (SIGNOFF OPEN); levels stays open, since the partition's run signoff-7 is no SIGNOFF PASS; last SIGNOFF PASS signoff-top-2 (route-11, 2f83db8) | signoff-top-4, 4d96358 |
| core clock, partition | 888.9 ps | setup +16.1 ps | signoff-7, 4d96358 |
| hold, partition | 0 ps | +9.9 ps (FF), both modes | signoff-7, 4d96358 |
| core clock, top | 888.9 ps | setup +4.6 ps (estimate) | signoff-top-4, 4d96358 |
| hold, top | 0 ps | +15.6 ps (FF), both modes (estimate) | signoff-top-4, 4d96358 |
| port throughput (lowest port, either direction) | >= 104.7 Gb/s | 104.79 Gb/s, no chunk lost, no AIS | signoff-top-4, 4d96358 |
| testbench runs | 12 of 12 | every run passes in RTL and on both netlists of each level (bench items 17 of 17 and 25 of 25, gate-level 24 of 24 and 24 of 24) | signoff-7, signoff-top-4, 4d96358 |
| mutants | 26 of 30, 14 of 20 control | partition 100%, 96.7% by its own bench alone, 90.0% of control; top 90.0% (27 of 30), 90.0% of control | signoff-7, signoff-top-4, 4d96358 |
| coverage | 90% lines and branches | partition 99.8% lines, 99.4% branches; top 99.4% lines, 98.6% branches | signoff-7, signoff-top-4, 4d96358 |
| partition cells | about 22,000 | 41,727 synthesized at CHANNELS = 16, 53,978 placed and routed | signoff-7, 4d96358 |
| top's own cells | about 20,000 | 33,316 synthesized, 77,184 placed | route-20, measure-7, 4d96358 |
| partition utilization | 58% routed | 55.1% (die 164.16 x 138.24 um) | signoff-7, measure-7, 4d96358 |
| channels between partitions | 12 um or less | 10.37 um at most | measure-7, 4d96358 |
| die outline | about 1.6:1 | 699.84 x 397.44 um, 1.76:1 | route-20, 4d96358 |
| core_clk insertion to every flop and macro | 460 to 560 ps | 497.6 to 546.1 ps (SS) over 126,214 sinks | measure-7, 4d96358 |
| trunk arrival at the eight partition clock pins | 25 ps | 342.6 to 366.5 ps, 23.9 ps (SS); 20.4 ps (FF) | measure-7, 4d96358 |
| core_clk skew | 100 ps block, 80 ps partition | 48.5 ps block, 21.1 ps within each partition (SS) | measure-7, 4d96358 |
| cfg_clk against core_clk's mean insertion | 30 ps | +25.1 ps (SS), -14.2 ps (FF) | measure-7, 4d96358 |
| partition tree | 210 ps, skew 60 ps | 175.4 to 196.5 ps, skew 21.1 ps (SS), by the measure on the routed partition | measure-7, 4d96358 |
| flat timing across the hierarchy, both modes | no miss | **miss**: setup -84.6 ps (SS, functional) on 3 scan paths from a top lockup latch into a partition's line clock chain, against the one core period that bounds chain inputs; otherwise setup +4.9 ps (SS); hold +10.6 ps (FF, functional), +6.3 ps (FF, shift, across a partition boundary) | measure-7, 4d96358 |
| line_clk insertion and skew | < 590 ps, 80 ps | 287.9 to 300.5 ps, skew 12.2 ps (SS) | measure-7, 4d96358 |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.227%, VSS 0.230% at sign-off (0.280% and 0.262% by the measure); top 1.67% (11.7 mV, VSS) and 1.57% (VDD) at sign-off, VDD 1.545%, VSS 1.913% by the measure | signoff-7, measure-7, signoff-top-4, 4d96358 |
| SLVT share | 35% of cells or less | partition 3.1% (1,654 of 53,978), top 14.0% (10,823 of 77,184) | measure-7, 4d96358 |
| layers | M1-M6 partition, M1-M7 top, power M8-M9 | partition routed on M2-M6, top signals on M2-M7, straps on M8-M9 | signoff-7, signoff-top-4, 4d96358 |
| DRC | 0 | partition 0 (48 windows of the deck); top 0 (560 of 2800 windows of the deck) | signoff-7, signoff-top-4, 4d96358 |

## State

The RTL is frozen at commit ac827ff (`runs/freeze.rst`): from there on, a change to the RTL needs a reason from a
sign-off report, the design review or a failing test, and the landing check runs the coverage of both levels. One
change has been made since, with its reason in `runs/freeze.rst`: each partition's `scan_clk` pin is fed from its
regional gate (commit 7f5d282, design review L-1).

Both levels are synthesized, placed, clock-tree built, routed and streamed to GDS, and were built again from the
committed files on a new machine at commit 4d96358: the partition as route-5 and the top on it as route-20.
Neither level is signed off at this commit:

- The partition's whole run signoff-7 on route-5 passed every check on its own items. power (13.28 mW) and ir
  (0.230% at worst) failed only because their rows from signoff-5 were still listed in `signoff/pending`, and
  sign-off fails a pending row under which nothing fails. The rows are removed; the partition needs a whole run
  again. Its last SIGNOFF PASS is signoff-4 (route-2, commit 8cae379).
- The top's whole run signoff-top-4 on route-20 passed 28 of 29 checks (setup +4.6 ps, hold +15.6 ps at FF, power
  237.1 mW, static drop 1.67%, DRC 0) and left levels open under its pending row, since the partition's run is no
  SIGNOFF PASS. The last top run that passed whole is signoff-top-2 (route-11, commit 2f83db8).

Timing figures at the top are estimates, since the register file macro has a typical view only. The open sign-off
item is in `signoff/pending` with its figures. The project's own measurements (measure-7) miss one target: flat
timing in functional mode misses the one core period set on the partitions' chain inputs (see the known weaknesses).

Decided in these runs: the partitions' `scan_clk` pins hang on their regional gates, with their `core_clk` pins.
Fed from the `scan_clk` port over a trunk of their own, the partitions' core to line paths and their line to core
synchronizer paths could not both keep hold at the fast corner, since 5% OCV on the two unshared trunks took about
25 ps from each side (route-14 to route-16). Flat timing of route-17 and route-18 passes both modes at both
corners. The partition's M5 straps stand 2.7 um apart (route-p1, route-3), for its static drop. The partition's
functional constraints name the core clock on its `scan_clk` port too (signoff-5's power check read the shift
period there), but synthesis takes it on `core_clk` alone: route-4 and route-19 showed that synthesis does not stop
a clock at the line clock mux that `scan_mode` holds, so the line registers lost their clock gates (54,232 cells
against 41,727), the partition and die grew, and the top missed setup by 47.9 ps.

Known weaknesses, found in these runs and not yet mended:

- The partition's flow extracts without via resistance, so its timing views are slightly optimistic against
  sign-off's extraction (the top's flow sets the platform's via resistances before it extracts).
- The partitions' views are written in the functional mode and clock the line registers from the line clock pins,
  where scan_clk has no tree at this level. The top's shift-mode timing and repair therefore see those registers
  some 300 ps ahead of their real path through the gate: the repair still puts some 20 delay cells before each
  lockup behind a line clock chain (5 to 7), which flat timing shows are not needed, and the framer ports' shift
  margins are judged by flat timing only.
- The partition is 2.4 times the planned 22,000 cells even at the smallest channel count. Its storage (the
  ingress answer buffer of 16 chunks, the egress FIFO of 8 chunks and the tables) is sized in the specification
  and was not cut, so the outline and die are larger than the plan's. The routed partition keeps its 54.8%
  outline; 58% would narrow it to 155.52 um.
- The band's registers behind the 629 synthesized clock gates leave routing with a tail that the tree builder's
  estimate does not show; the ECO stage speeds the latest gates, and the window's end keeps 13.9 ps of margin
  (546.1 ps at SS, route-20).
- The configuration pad's rounds in the ECO stage read new pad cells without wires, so they converge loosely;
  route-20 ended with cfg_clk 25.1 ps after core_clk's mean insertion at SS (limit 30 ps).
- The partition's clock tree (175.4 to 196.5 ps, route-5) is judged against the plan's 210 ps share as an upper bound; a
  shorter tree is taken up by the top's trunk and pads.
- `make signoff` has not been run end to end in one command. On a new machine, its parts were run from the
  committed files one by one at commit 4d96358: synthesis, both layouts, both whole runs and the project's
  measurements. A whole run of both levels in series takes some four and a half hours.
- The post-route trunk has no balancing step of its own: the ECO stage pads the top's regions to the partitions'
  mean, but not the partitions' branches against each other. route-20's trunk spread is 23.9 ps at SS against the
  25 ps target; on route-19's larger floorplan the routed west branches took 42 um more wire and the spread was
  41.0 ps.
- Synthesis reads the partition's functional constraints with the core clock on `core_clk` alone, where the layout
  flow and sign-off have it on `scan_clk` too (`::synthesis`), since synthesis does not stop a clock at a mux held by
  case analysis.
- Flat timing in functional mode misses the one core period that the top's constraints set on every partition chain
  input, by up to 84.6 ps on three chain inputs of the line clock chains (measure-7), while sign-off's slack check,
  which reads the partition's timing views, passes them. The long top wires from the lockup latches to those pins
  and the partition's shift-mode hold cells behind them add up past the bound; the paths carry data only in shift
  mode, where they pass by 3.97 ns.
- The partition's own sign-off run reads its workload from the top's bench, so any change to the top's RTL makes a
  passed partition run stale for the top's levels check; each such change costs a whole run of both levels.
- The top's constraints source the sign-off command's own SDC helper (`/opt/signoff/sdc.tcl`), so the hand-off
  SDC needs that file beside it.

## Tools

The project needs the machine's installed tools: the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and steps, OpenROAD and OpenSTA, Verilator, Yosys, KLayout, rumur (for
`make model`), and the sign-off command `signoff`, which is the project's sign-off. `tools/` holds everything that
names those four tools or carries their commands.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the landing check (the test command): bench with mutants and coverage of each level, the four-state control-output run and the bench in the four-state simulator, placement of the partition with its equivalence proof, placed-design check and scan shift, and the early sign-off run of both levels |
| `make synth` | synthesis of both levels |
| `make place-port`, `make place-sar` | floorplan, power grid, scan and placement of each level |
| `make route-port`, `make route-sar` | clock trees, routing, repair and GDS of each level; the partition's views from its routed layout |
| `make measure MEASURE_STAGE=final` | the project's own measurements: scan shift, clock report, flat timing, utilization, channels, SLVT share, IR drop |
| `make control-outputs` | the four-state run of the top: no control output unknown after reset |
| `make bench-sim` | the bench's twelve runs in the four-state simulator |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | both levels to GDS, a whole sign-off run of each, and the measurements on the final layouts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of each level in `build/handoff` |

`build/` holds every result and may be a link to a folder elsewhere. Run records are in `runs/`.
