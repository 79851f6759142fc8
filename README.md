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

Figures that rest on the register file macro's typical-only timing model (every top-level figure) are
estimates. Every figure names the run (see `runs/runs.rst` and `runs/routing.rst`) and the commit it came from.
Slack is at the slow corner (SS) in the functional mode unless stated, with 5% OCV.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock, partition | 888.9 ps | setup +35.1 ps (SS), routed, sign-off's checks one by one; +21.6 ps in the whole run signoff-2 | route-2, ac827ff; signoff-2, ba30398 |
| hold, partition | 0 ps | +10.1 ps in both modes | route-2, ac827ff |
| core clock, top | 888.9 ps | setup -15.7 ps at 15 endpoints by the flow's extraction; -63.6 ps at 1,236 fab_rx to frx endpoints by sign-off's slack check alone (estimate) | route-1, f75e9e8 |
| hold, top | 0 ps | -42.7 ps (SS), -32.6 ps (FF) at 6 to 64 endpoints, flow's report, estimate | route-1, f75e9e8 |
| port throughput (lowest port, either direction) | >= 104.7 Gb/s | 104.79 Gb/s, no chunk lost, no AIS (RTL) | bench check, 3e007c6 |
| testbench runs | 12 of 12 | 12 pass, 23.3 s of simulation together in Verilator; 12 pass in the four-state simulator (make bench-sim, 83 s with its build) | bench check, 3e007c6; bench-sim, 6bdf876 |
| mutants | 26 of 30, 14 of 20 control | top 28 of 30, 18 of 20; partition 29 of 30, 19 of 20 | mutants-2, 3e007c6 |
| coverage | 90% lines and branches | partition 99.8% lines, 99.4% branches | signoff-1, ba30398 |
| partition cells | about 22,000 | 42,003 synthesized at CHANNELS = 16, 51,952 placed and routed | signoff-1, ba30398 |
| top's own cells | about 20,000 | 33,326 synthesized | synthesis, f75e9e8 |
| partition utilization | 58% routed | 54.7% (die 164.16 x 138.24 um) | route-2, ac827ff |
| channels between partitions | 12 um or less | 8.64 to 10.37 um (measured on the placed top) | measure, 51ff0b1 |
| die outline | about 1.6:1 | 699.84 x 406.08 um, 1.72:1 (band raised to 112.32 um, as the band cut asks) | route-1, f75e9e8 |
| core_clk insertion to every flop and macro | 460 to 560 ps | 478.2 to 537.5 ps (SS), trunk at the eight partition pins 341.6 to 341.7 ps | route-1, f75e9e8 |
| core_clk skew | 100 ps block, 80 ps partition | 59.3 ps block (SS); 18.0 ps inside the partition | route-1, f75e9e8; signoff-1, ba30398 |
| cfg_clk against core_clk's mean insertion | 30 ps | +7.6 ps (SS) | route-1, f75e9e8 |
| partition tree | about 210 ps, skew 60 ps | 176.3 to 194.3 ps, skew 18.0 ps (SS) | signoff-1, ba30398 |
| line_clk insertion and skew | < 590 ps, 80 ps | 206.8 to 218.3 ps, skew 11.6 ps inside the partition (SS) | signoff-1, ba30398 |
| static IR drop | 0.5% partition, 2.0% top | partition 0.466% (sign-off), 0.399% VDD (own measure); top not measured on its routed layout | signoff-2, ba30398; measure, ba30398 |
| SLVT share | 35% of cells or less | partition 5.2% (2,712 of 51,952) | measure, ba30398 |
| layers | M1-M6 partition, M1-M7 top, power M8-M9 | set in the flow; partition routed on M2-M6 | route-1 |
| DRC | 0 | partition 0 (sign-off deck); top not run yet | route-2, ac827ff |

## State

Not signed off. Both levels are synthesized, placed, clock-tree built, routed and streamed to GDS. The partition
has had a whole sign-off run; the top has not finished one.

Closed: the specification, interface and design review, with the protocol models' findings M-1 to M-5 fixed in
the RTL and tested (the link restart rules in the partition, a write queue per port and bank at the top, so that
the wait at a bank is at most 6 cycles and G3 = 3, G = 4, D from 4 to 31); the bench with twelve runs; mutants above
both bars at both levels; coverage; routing and GDS of both levels; the partition's views from its routed layout;
the project's own measurements (scan shift through every chain, clock report, flat timing, utilization,
channels, SLVT share, IR drop) and the four-state control-output run.

Open, each listed in `signoff/pending` with its figure or reason:

- the partition's gate-level simulation. The first whole run stopped at time 0 on every run, because the bench
  judged outputs before the first reset had acted from a random start; the bench now waits for it. The final
  netlist's build did not end within its time-out.
- setup and hold misses at the top (sign-off -63.6 ps setup at the fabric inputs, -10.0 ps hold) that a budget
  change at the partition's fabric pins and an ECO round have to close. The partition's second whole run passed
  slack, power (13.39 mW) and IR (0.466%).
- the top's whole sign-off run, which had not ended at this commit.
- the RTL is not frozen yet: the connection table's reset value was fixed after the layouts above (commit
  ac827ff), and a random start of the simulator still shows FRAMER_ERRORS counting at start-up, which is being
  traced.

The partition is 1.9 times the planned 22,000 cells even at the smallest channel count. Its storage (the ingress
answer buffer of 16 chunks, the egress FIFO of 8 chunks and the tables) is sized in the specification and was not
cut, so the outline and die are larger than the plan's.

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
