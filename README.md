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
latest full build is at commit 6a1a791: the partition's layout route-8 with its whole run signoff-10, the top's
layout route-24 with its sign-off repair round and its whole run signoff-top-8, and the project's own
measurements (`make measure`) measure-9 on both. Both whole runs are SIGNOFF PASS.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff-10, 6a1a791 (configuration b16c542) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels on signoff-10 | signoff-top-8, 6a1a791 (configuration 10928db) |
| core clock, partition | 888.9 ps | setup +54.7 ps | signoff-10, 6a1a791 |
| hold, partition | 0 ps | +10.1 ps (FF, both modes) | signoff-10, 6a1a791 |
| core clock, top | 888.9 ps | setup +4.2 ps (estimate) | signoff-top-8, 6a1a791 |
| hold, top | 0 ps | +15.4 ps (FF), both modes (estimate) | signoff-top-8, 6a1a791 |
| port throughput (lowest port, either direction) | >= 104.7 Gb/s | 104.81 Gb/s with every framer answering at the latest cycle its contract allows, no chunk lost, no AIS | signoff-top-8, signoff-10, 6a1a791 |
| testbench runs | 12 of 12 | every run passes in RTL and on both netlists of each level (bench items 17 of 17 and 25 of 25, gate-level 24 of 24 and 24 of 24); the partition's own bench adds seven runs, which pass | signoff-10, signoff-top-8 |
| mutants | 26 of 30, 14 of 20 control | partition 96.7% (93.3% by the top's bench alone), 95.0% of control; top 86.7% (26 of 30), 90.0% of control (18 of 20) | signoff-10, signoff-top-8 |
| coverage | 90% lines and branches | partition 99.8% lines, 99.4% branches; top 99.4% lines, 98.7% branches | signoff-10, signoff-top-8 |
| partition cells | about 22,000 | 42,264 synthesized at CHANNELS = 16, 54,507 placed and routed | signoff-10, measure-9, 6a1a791 |
| top's own cells | about 20,000 | 33,361 synthesized, 75,095 placed by the measure's count | route-24, measure-9, 6a1a791 |
| partition utilization | 58% routed | 54.0% (die 164.16 x 142.56 um) | measure-9, 6a1a791 |
| channels between partitions | 12 um or less | 10.37 um at most | measure-9, 6a1a791 |
| die outline | about 1.6:1 | 699.84 x 406.08 um, 1.72:1 | route-24, 6a1a791 |
| core_clk insertion to every flop and macro | 460 to 560 ps | 500.8 to 546.0 ps (SS) over 128,182 sinks | measure-9, 6a1a791 |
| trunk arrival at the eight partition clock pins | 25 ps | 346.8 to 365.0 ps, 18.2 ps (SS); 15.7 ps (FF) | measure-9, 6a1a791 |
| core_clk skew | 100 ps block, 80 ps partition | 45.2 ps block, 19.7 ps within each partition (SS) | measure-9, 6a1a791 |
| cfg_clk against core_clk's mean insertion | 30 ps | +19.8 ps (SS), -18.6 ps (FF) | measure-9, 6a1a791 |
| partition tree | 210 ps, skew 60 ps | 176.2 to 195.9 ps, skew 19.7 ps (SS), by the measure on the routed partition | measure-9, 6a1a791 |
| flat timing across the hierarchy, both modes | no miss | setup +3.2 ps (SS, functional, a chain input of partition 4), hold +10.4 ps (FF, both modes) | measure-9, 6a1a791 |
| line_clk insertion and skew | < 590 ps, 80 ps | 272.4 to 288.7 ps, skew 15.9 ps (SS) | measure-9, 6a1a791 |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.253%, VSS 0.220% at sign-off; top VSS 1.79% (12.5 mV) and VDD 1.62% at sign-off with each partition at 13.41 mW (estimate); by the measure, partition VDD 0.305%, VSS 0.267%, top VDD 1.506%, VSS 1.801% | signoff-10, signoff-top-8, measure-9, 6a1a791 |
| SLVT share | 35% of cells or less | partition 3.8% (2,097 of 54,507), top 12.1% (9,116 of 75,095) | measure-9, 6a1a791 |
| layers | M1-M6 partition, M1-M7 top, power M8-M9 | partition routed on M2-M6, top signals on M2-M7, straps on M8-M9 | signoff-10, signoff-top-8 |
| DRC | 0 | partition 0 (51 windows of the deck); top 0 (574 of 2870 windows of the deck) | signoff-10, signoff-top-8 |

## State

The RTL was frozen at commit ac827ff (`runs/freeze.rst`): from there on, a change to the RTL needs a reason from a
sign-off report, the design review or a failing test, and the landing check runs the coverage of both levels. Three
changes have been made since, each with its reason and its failing test in `runs/freeze.rst`: each partition's
`scan_clk` pin is fed from its regional gate (commit 7f5d282, design review L-1); the launch, link state, crossing
and status mends of commit 673770b; and the answer FIFO's empty flags, which follow the crossing pointers' clear
(commit 0beb3da).

The layouts are the partition's route-8 and the top's route-24 on route-8's views, built from synthesis at commit
6a1a791, the top with one repair round on sign-off's own parasitics (`make SAR_ECO=1 route-sar`, which `make
signoff` runs). The partition's repair round (`make PORT_ECO=1 route-port`) is not needed by route-8; it runs at
commit 6a1a791 (`runs/routing.rst`). Both levels are signed off at this build: the partition by its whole run
signoff-10 and the top by signoff-top-8, whose levels check read signoff-10's report. `signoff/pending` is empty.

Timing, power and IR figures at the top are estimates, since the register file macro has a typical view only. The
project's own measurements (measure-9) pass every target.

Decided in the runs: the partitions' `scan_clk` pins hang on their regional gates, with their `core_clk` pins.
Fed from the `scan_clk` port over a trunk of their own, the partitions' core to line paths and their line to core
synchronizer paths could not both keep hold at the fast corner, since 5% OCV on the two unshared trunks took about
25 ps from each side (route-14 to route-16). The partition's M5 straps stand 2.7 um apart (route-p1, route-3), for
its static drop. The partition's functional constraints name the core clock on its `scan_clk` port too, but
synthesis takes it on `core_clk` alone, since synthesis does not stop a clock at the line clock mux that
`scan_mode` holds (route-4 and route-19). The band's and the ungated registers of the top sit level with the
partitions' mean insertion, since the partitions' trees and the trunk leave them no room below the window's end
(route-22 and route-23).

Known weaknesses, not yet mended:

- A whole run of the partition takes about four hours, most of it the power check's Verilator conversion of its
  workload, the top's bench with eight copies of the final netlist and the command's toggle samplers (12,447 s in
  signoff-10, under the 300 minutes of patience 5). One copy of the final netlist in that bench converts in 190 s and
  two in 776 s; what makes the conversion grow so fast was not found.
- B = 6 covers the loop from an answer to the next request with under one line cycle to spare (the specification,
  Outstanding bound B). A framer that answers later than its contract lowers the port below 104.7 Gb/s.
- At the partition's pins a reset reaches the line side first at every offset tried, so the partition's run
  reset_quiet does not show the order of the crossing clears; the top's resets run does. No run depends on the
  pointer clears of the answer buffer and the framer error count (line to core), which follow the same rule as
  those of the request and egress FIFOs.
- The partition's run answer_reset places its line resets at 32 points of the slot, on the bench's fixed clock
  periods. Its count of cells that leave within 12 cycles of a reset shows that cells leave in that window, not that
  an empty answer's row was launched in it. Idle cells are not matched to the empty or lost answers behind them,
  the TX_IDLE, TX_CHUNKS and SKIPPED counters are not read, and an empty flag in the cycle of a beat 0 is not tried.
- At a port's removal, the cycle in which PORT_STATUS would show busy and active together cannot be sampled over
  AXI4-Lite, so the provision run checks that half of the rule only as far as reads reach.
- The decision table clears a row at its launch, which no later read can observe, since the request decision writes
  the row again before its next read; a mutant there survives in the top's draw.
- Launch slots s0 to s0 + LA after the first alignment launch no cell, as the specification states, so the far end
  finds those active phases empty.
- The interface's bound of 20 cycles from an event to its count in a channel counter is not checked by the bench.
- The flow's extraction of the top can read a path a few ps better than sign-off's extraction (5.8 ps on a scan
  input path, route-23); the repair round on sign-off's parasitics closes such a gap, and `make signoff` runs it.
- The partition's flow extracts without via resistance, so its timing views are slightly optimistic against
  sign-off's extraction (the top's flow sets the platform's via resistances before it extracts).
- The partitions' views are written in the functional mode and clock the line registers from the line clock pins,
  where scan_clk has no tree at this level. The top's shift-mode timing and repair therefore see those registers
  some 300 ps ahead of their real path through the gate, and the framer ports' shift margins are judged by flat
  timing only.
- The partition is 2.5 times the planned 22,000 cells even at the smallest channel count. Its storage (the
  ingress answer buffer of 16 chunks, the egress FIFO of 8 chunks and the tables) is sized in the specification
  and was not cut, so the outline and die are larger than the plan's.
- The band's registers behind the synthesized clock gates leave routing with a tail that the tree builder's
  estimate does not show; with the band level with the partitions, the window's end keeps 14.0 ps of margin (546.0
  ps at SS, measure-9).
- The flat chain inputs keep 3.2 ps against the one core period that the top's constraints set on them (measure-9,
  the lockup latch behind partition 5 into partition 4's chain). What sets that margin has not been analysed, so a
  new layout may lose it; the flat timing of `make measure` is the check that shows it.
- `make signoff` has not been run end to end in one command. Its parts were run from the committed files one by one:
  synthesis, both layouts, the top's repair round, both whole runs and the project's measurements.
- The post-route trunk has no balancing step of its own: the ECO stage pads the top's regions to the partitions'
  mean, but not the partitions' branches against each other (18.2 ps of spread at SS on route-24, measure-9).
- The partition's own sign-off run reads its workload from the top's bench, so any change to the top's RTL or bench
  makes a passed partition run stale for the top's levels check; each such change costs a whole run of both levels.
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
| `make route-port`, `make route-sar` | clock trees, routing, repair and GDS of each level; the partition's views from its routed layout; `make SAR_ECO=1 route-sar` adds the top's repair round on the parasitics of a sign-off run in `build/signoff/lupine_sar` |
| `make measure MEASURE_STAGE=final` | the project's own measurements: scan shift, clock report, flat timing, utilization, channels, SLVT share, IR drop |
| `make control-outputs` | the four-state run of the top: no control output unknown after reset |
| `make bench-sim` | the bench's twelve runs in the four-state simulator |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | both levels to GDS, the top's repair round on sign-off's own parasitics, a whole sign-off run of each, and the measurements on the final layouts |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, parasitics and constraints of each level in `build/handoff` |

`build/` holds every result and may be a link to a folder elsewhere. Run records are in `runs/`.
