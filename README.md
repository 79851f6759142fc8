# lupine-sar

lupine-sar is the ODU segmentation-and-reassembly block of an OTN switch chip, on ASAP7 at 1.125 GHz. One
instance serves eight ODU4 ports. Each port is one placement of the hardened partition `lupine_port`, which pulls
64-byte chunks from its framer in calendar order, launches them as cells on its fabric link, and plays received
cells back to its framer in slot order after a fixed delay, filling lost cells with ODU AIS. The top `lupine_sar`
holds the shared reorder buffer (16 register-file macros in eight banks), the write crossbar, the read path, the
AXI4-Lite slave and the core clock trunk with its nine regional gates.

![placed top, density](runs/lupine_sar_placed.png)

The specification, the interface, the design review and the integration notes are in `doc/`.

## Targets and measured results

Figures that rest on the register file macro's typical-only timing model are estimates. Every figure names the
run (see `runs/runs.rst`) and the commit it came from.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| core clock | 888.9 ps | partition placed WNS +38.5 ps, TNS 0 (slow corner, 5% OCV, scan, clock gates, ideal clocks) | place-2, b104882 |
| core clock at the top | 888.9 ps | placed WNS +47.2 ps, TNS 0 (partition by its slow view; macro timing an estimate) | place-2, b104882 |
| hold | 0 ps | partition +20.3 ps, top +15.1 ps at placement, before any repair | place-2, b104882 |
| partition within 5% of the period at placement | WNS >= -44 ps | +38.5 ps | place-2, b104882 |
| port throughput (lowest port, either direction) | >= 104.7 Gb/s | 104.79 Gb/s, no chunk lost, no AIS (RTL, sign-off bench check) | bench check, 52e0f14 |
| testbench runs | 12 of 12 pass | 12 pass, 88 s per level including the build | bench check, same commit |
| partition cells | about 22,000 | 42,109 synthesized at CHANNELS = 16 (1,417 inferred clock gates) | synthesis, b104882 |
| top's own cells | about 20,000 | 32,362 synthesized | synthesis, b104882 |
| partition utilization | 58% routed | 48.8% placed (die 164.16 x 142.56 um) | place-2, b104882 |
| channels between partitions | 12 um or less | 10.4 um (floorplan) | place-2, b104882 |
| die outline | about 1.6:1 | 699.84 x 380.16 um, 1.84:1 | place-2, b104882 |
| core_clk insertion 460-560 ps, skew 100 ps / 80 ps | | not measured: no clock tree yet | |
| line_clk insertion 590 ps, skew 80 ps | | not measured: no clock tree yet | |
| static IR drop 0.5% partition, 2.0% top | | not measured: not routed | |
| SLVT share | 35% of cells or less | not measured on a routed layout | |
| layers M1-M6 / M1-M7, power M8-M9 | | set in the flow and held by the placed-design check | place-2, b104882 |

## State

Not signed off. Both levels are synthesized at full size and placed; the clock tree, routing, GDS and a whole
sign-off run have not been done. The placed partition meets the core clock at the slow corner with scan flops and
clock gates in.

Closed: the specification, interface and design review; the RTL of both levels; the testbench with its
reference model and twelve runs, all of which pass; synthesis with CHANNELS set to 16; placement of both levels;
the early sign-off run of both levels; equivalence of the placed partition with its RTL.

Open, each listed in `signoff/pending` with its reason: every layout, timing and deck check (no routed layout
yet), coverage (judged from the RTL freeze on), the protocol models' findings (design review rows M-1 to M-5: link reset rules that lose credits, and write queues per port and bank), and mutants, which join the landing check next. The
bankstress run accepts, as the specification states, stale words up to the count of beats dropped at a full write
queue (design review SZ-6), which is the outcome the open rows SZ-6 and M-5 are to remove. Known
weaknesses of the design are listed in the design review, among them a beat dropped at a full write queue, which
the partition cannot see, so the cell plays one stale word.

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
| `bash .ci/run` | the landing check (the test command): bench of each level, placement of the partition with its equivalence proof and placed-design check, and the early sign-off run of both levels |
| `make synth` | synthesis of both levels |
| `make place-port`, `make place-sar` | floorplan, power grid, scan and placement of each level |
| `make model` | the two protocol models (outside CI) |
| `make signoff` | both levels to their layouts and a whole sign-off run of each |

`build/` holds every result and may be a link to a folder elsewhere. Run records are in `runs/`.
