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
latest full build is at commit 4e78c68: the partition's layout route-7 with its whole run signoff-8, the top's
layout route-23 with its sign-off repair round and its whole run signoff-top-6, and the project's own
measurements (`make measure`) measure-8 on both.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | signoff-8, a612ba6 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks, levels on signoff-8 | signoff-top-6, 4e78c68 |
| core clock, partition | 888.9 ps | setup +27.2 ps | signoff-8, a612ba6 |
| hold, partition | 0 ps | +8.5 ps (FF, shift), +10.3 ps (FF, functional) | signoff-8, a612ba6 |
| core clock, top | 888.9 ps | setup +4.3 ps (estimate) | signoff-top-6, 4e78c68 |
| hold, top | 0 ps | +16.0 ps (FF), both modes (estimate) | signoff-top-6, 4e78c68 |
| port throughput (lowest port, either direction) | >= 104.7 Gb/s | 104.81 Gb/s with every framer answering at the latest cycle its contract allows, no chunk lost, no AIS | signoff-top-6, 4e78c68 |
| testbench runs | 12 of 12 | every run passes in RTL and on both netlists of each level (bench items 17 of 17 and 25 of 25, gate-level 24 of 24 and 24 of 24); the partition's own bench adds six runs, which pass | signoff-8, signoff-top-6 |
| mutants | 26 of 30, 14 of 20 control | partition 96.7% (93.3% by the top's bench alone), 95.0% of control; top 86.7% (26 of 30), 90.0% of control (18 of 20) | signoff-8, signoff-top-6 |
| coverage | 90% lines and branches | partition 99.8% lines, 99.4% branches; top 99.4% lines, 98.7% branches | signoff-8, signoff-top-6 |
| partition cells | about 22,000 | 42,267 synthesized at CHANNELS = 16, 55,367 placed and routed | signoff-8, a612ba6 |
| top's own cells | about 20,000 | 33,361 synthesized, 72,930 placed | route-23, measure-8, 4e78c68 |
| partition utilization | 58% routed | 54.2% (die 164.16 x 142.56 um) | signoff-8, measure-8, a612ba6 |
| channels between partitions | 12 um or less | 10.37 um at most | measure-8, 4e78c68 |
| die outline | about 1.6:1 | 699.84 x 406.08 um, 1.72:1 | route-23, 6f513bb |
| core_clk insertion to every flop and macro | 460 to 560 ps | 513.3 to 552.7 ps (SS) over 128,182 sinks | measure-8, 4e78c68 |
| trunk arrival at the eight partition clock pins | 25 ps | 338.3 to 354.1 ps, 15.8 ps (SS); 12.9 ps (FF) | measure-8, 4e78c68 |
| core_clk skew | 100 ps block, 80 ps partition | 39.4 ps block, 22.2 ps within each partition (SS) | measure-8, 4e78c68 |
| cfg_clk against core_clk's mean insertion | 30 ps | +13.1 ps (SS), -23.2 ps (FF) | measure-8, 4e78c68 |
| partition tree | 210 ps, skew 60 ps | 181.1 to 203.3 ps, skew 22.2 ps (SS), by the measure on the routed partition | measure-8, a612ba6 |
| flat timing across the hierarchy, both modes | no miss | setup +2.1 ps (SS, functional, a chain input of partition 0), hold +11.1 ps (FF, functional), +1.8 ps (FF, shift) | measure-8, 4e78c68 |
| line_clk insertion and skew | < 590 ps, 80 ps | 286.3 to 303.7 ps, skew 17.2 ps (SS) | measure-8, 4e78c68 |
| static IR drop | 0.5% partition, 2.0% top | partition VDD 0.207%, VSS 0.236% at sign-off (0.241% and 0.252% by the measure); top VSS 1.78% (12.4 mV) and VDD 1.61% at sign-off, VDD 1.541%, VSS 1.844% by the measure | signoff-8, signoff-top-6, measure-8 |
| SLVT share | 35% of cells or less | partition 3.5% (1,959 of 55,367), top 10.9% (7,952 of 72,930) | measure-8, 4e78c68 |
| layers | M1-M6 partition, M1-M7 top, power M8-M9 | partition routed on M2-M6, top signals on M2-M7, straps on M8-M9 | signoff-8, signoff-top-6 |
| DRC | 0 | partition 0 (51 windows of the deck); top 0 (574 of 2870 windows of the deck) | signoff-8, signoff-top-6 |

## State

The RTL was frozen at commit ac827ff (`runs/freeze.rst`): from there on, a change to the RTL needs a reason from a
sign-off report, the design review or a failing test, and the landing check runs the coverage of both levels. Two
changes have been made since, each with its reason in `runs/freeze.rst`: each partition's `scan_clk` pin is fed
from its regional gate (commit 7f5d282, design review L-1), and the launch, link state, crossing and status mends
of commit 673770b, each with a bench run that failed on the RTL before it.

Both levels were built again from synthesis on a new machine after those mends: the partition as route-7, the top
on it as route-23 with one repair round on sign-off's own parasitics (`make SAR_ECO=1 route-sar`, which `make
signoff` runs). Both levels are signed off at this build: the partition by signoff-8 and the top by signoff-top-6, each SIGNOFF PASS, with the top's levels check on signoff-8.

Timing figures at the top are estimates, since the register file macro has a typical view only. `signoff/pending`
holds no row. The project's own measurements (measure-8) pass every target.

Decided in these runs: the partitions' `scan_clk` pins hang on their regional gates, with their `core_clk` pins.
Fed from the `scan_clk` port over a trunk of their own, the partitions' core to line paths and their line to core
synchronizer paths could not both keep hold at the fast corner, since 5% OCV on the two unshared trunks took about
25 ps from each side (route-14 to route-16). The partition's M5 straps stand 2.7 um apart (route-p1, route-3), for
its static drop. The partition's functional constraints name the core clock on its `scan_clk` port too, but
synthesis takes it on `core_clk` alone, since synthesis does not stop a clock at the line clock mux that
`scan_mode` holds (route-4 and route-19). The band's and the ungated registers of the top sit level with the
partitions' mean insertion, since the partitions' trees and the trunk leave them no room below the window's end
(route-22 and route-23).

Known weaknesses, found in these runs and not yet mended:

- B = 6 covers the loop from an answer to the next request with under one line cycle to spare (the specification,
  Outstanding bound B). A framer that answers later than its contract lowers the port below 104.7 Gb/s.
- The partition's run reset_quiet passes on the RTL before the crossing mend as well: at the partition's pins the
  reset reached the line side first at every offset tried. The fault shows in the top's resets run, which failed
  before the mend. The pointer clears of the answer buffer and the framer error count (line to core) follow the same
  rule as the request and egress FIFOs, but no run was seen to fail without them.
- At a port's removal, the cycle in which PORT_STATUS would show busy and active together cannot be sampled over
  AXI4-Lite, so the provision run checks that half of the rule only as far as reads reach.
- The decision table clears a row at its launch, which no later read can observe, since the request decision writes
  the row again before its next read; a mutant there survives in the top's draw.
- Launch slots s0 to s0 + LA after the first alignment launch no cell, as the specification states, so the far end
  finds those active phases empty.
- The interface's bound of 20 cycles from an event to its count in a channel counter is not checked by the bench.
- The top's sign-off configuration feeds the grid from a bump list generated for route-20's 397.44 um die. On
  route-23's 406.08 um die the generator gives 18 more VSS points, so the top's static drop figures are slightly
  pessimistic. A new list from `scripts/bumps.py` needs a new whole run of the top.
- The flow's extraction of the top passed a scan input path that sign-off's extraction missed by 5.8 ps (route-23);
  the repair round on sign-off's parasitics closes such a gap, and `make signoff` runs it.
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
  estimate does not show; with the band level with the partitions, the window's end keeps 7.3 ps of margin (552.7
  ps at SS, measure-8).
- The flat chain inputs keep 2.1 ps against the one core period that the top's constraints set on them (measure-8),
  where measure-7 missed it by 84.6 ps on route-20; what moved them was not analysed.
- `make signoff` has not been run end to end in one command. Its parts were run from the committed files one by one
  on a new machine: synthesis, both layouts, the repair round, both whole runs and the project's measurements.
- The post-route trunk has no balancing step of its own: the ECO stage pads the top's regions to the partitions'
  mean, but not the partitions' branches against each other (15.8 ps of spread at SS on route-23; 41.0 ps on
  route-19's larger floorplan).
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
