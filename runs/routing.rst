Routing of both levels and the first whole sign-off run
=======================================================

Partition, route-1 and signoff-1
--------------------------------

RTL of commit ba30398 (link restart rules, guards G = 4 and G3 = 3), flow of commit 1f153aa. The partition went
from placement through its clock trees, global routing, detailed routing on M1 to M6, a repair round on the routed
database and the final stage to GDS, and its views were written from the routed database and the extracted
parasitics, one corner a session.

Slack by stage, in ps, at the slow corner in functional mode, from the flow's own reports (5% OCV, the
constraints' uncertainty):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Note
   * - placement
     - +42.4
     - not timed
     - ideal clocks
   * - clock tree, before repair
     - -50.7 (58 endpoints)
     - -63.5 (707 endpoints)
     - propagated clocks; the port budgets follow the tree
   * - clock tree, repaired
     - +0.2
     - +30.9
     -
   * - global route, first
     - -2.4 (1 endpoint)
     - +31.2
     - two gcells over by one track
   * - global route, repaired
     - +10.6
     - +32.4
     -
   * - routed and repaired
     - +18.0
     - +30.6
     - no router violations
   * - final
     - +18.0
     - +34.0
     -

The first whole sign-off run of the partition (signoff-1) read this layout. It passed lock, design, bench (12 runs,
104.79 Gb/s), coverage (99.8% of lines, 99.4% of branches), size, equivalence, the RTL and structure checks,
crossings, placement, macros, grid, routing (no violations), antenna, DRC (0), LVS, corners, parasitics, clocks,
electrical, sdc, constrained and exceptions. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (SS)
     - Typical (TT)
     - Fast (FF)
   * - setup, functional
     - +33.0 ps
     - +136.4 ps
     - +188.8 ps
   * - hold, functional
     - +30.5 ps
     - +19.8 ps
     - +9.2 ps
   * - hold, shift
     - -5.3 ps (3 endpoints)
     - -9.2 ps (3 endpoints)
     - -11.3 ps (5 endpoints)

Placed cells 51,952 (42,003 synthesized), cell area 11,917 um2 in a core of 22,745 um2 (52.7%), wire 386,650 um.
It failed on:

- gatesim: every run on the synthesized netlist stopped at time 0, because the bench judged the framer bus before
  the first reset had acted on a random start. The bench now judges outputs from the first reset on. The final
  netlist's build in the simulator did not end within 60 minutes (patience 3).
- power and ir: the workload run on the final netlist gave no verdict within the time-out.
- mutants at 25 of 30 with the bench of that time; the bench of commit 3e007c6 catches 29 of 30 (19 of 20 in
  control logic).
- shift-mode hold at the scan endpoints in the table above.

The project's own measurements of the same layout (make measure with MEASURE_STAGE=final): SLVT cells 2,712 of
51,952 (5.2%), static IR drop 0.399% on VDD and 0.373% on VSS (limit 0.5%), core clock tree 176.3 to 194.3 ps with
18.0 ps of skew and line clock tree 206.8 to 218.3 ps with 11.6 ps of skew at the slow corner, from the
partition's clock pins. The scan shift simulation passed on all eight chains (22,487 flops, 2,782 to 2,859 a
chain).

Top, route-1
------------

RTL of commit f75e9e8 (write queues per port and bank) with the partition's route-1 views, flow of commit 1f153aa.
The top's own trunk runs from the root mux at the west edge along the band to the centre, then by a two-level H to
the four column taps, with the nine regional gates. The band was raised from 86.4 to 112.32 um, as the specification's band cut asks, because at 86.4 um global
routing overflowed on M2, M4 and M6 beside the central banks; the die is 699.84 x 406.08 um. Signals are routed on
M1 to M7 and the grid reaches M9.
Global routing left 3,635 congested gcells, most along the band, and detailed routing ended with an empty
violation report. Final stage, from the flow's own report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, functional
     - Hold WNS, functional
     - Hold WNS, shift
   * - slow
     - -15.7 ps (15 endpoints)
     - -42.7 ps (6 endpoints)
     - -42.5 ps (6 endpoints)
   * - typical
     - +149.6 ps
     - -32.9 ps (6 endpoints)
     - -32.9 ps (7 endpoints)
   * - fast
     - +224.7 ps
     - -32.6 ps (62 endpoints)
     - -32.4 ps (64 endpoints)

The worst setup paths run from the sync-error flag into the 32-bit SYNC_ERRORS counter, and the worst hold path
from ``scan_in[0]`` into the first stage of the configuration reset synchronizer. The core clock reaches the eight
partition clock pins at 341.6 to 341.7 ps and its registers in every region at 478.2 to 537.5 ps (59.3 ps of
spread) at the slow corner; cfg_clk's registers sit 7.6 ps after the core registers' mean. A whole sign-off run of
the top had not ended at the commit that records this.

Partition, signoff-2 and route-2
--------------------------------

A second whole run (signoff-2) on a layout of the same RTL, with every stage from the tree on timing both modes
at all three corners, and the early input delays of the router's timer aligned with sign-off's, passed every
layout, timing and logic check: setup +21.6 ps, hold +9.9 ps, power 13.39 mW, static IR drop 0.466% (limit 0.5%).
It failed gatesim (every run at time 0, the bench fault fixed in commit 6bdf876), crossings (an entry that matched
nothing, since removed) and record.

route-2 rebuilt the partition from synthesis on the RTL of commit ac827ff (connection table reset fixed), in 19.5
minutes at six threads. Sign-off's checks run one by one on it passed all 16 that were run: setup +35.1 ps (SS),
hold +10.1 ps in both modes, clock latency 214 ps with 55 ps of skew, DRC 0. Die 164.16 x 138.24 um, 54.7%
utilization, 53,396 placed cells, global route two tracks over on two gcell edges. Power and IR were not rerun
on route-2.

Top, route-4 and route-5
------------------------

Both levels were rebuilt from synthesis on a new machine, RTL of commit ac827ff. The partition came out equal to
route-2 (sign-off's slack check read setup +35.1 ps and hold +10.1 ps again), and the top was routed twice on it.

route-4 (flow of commit 9ce600b) keeps the two rows at the north and south die edges free of cells, because in
route-3 the static drop of the outermost VDD rail, which meets few of the M5 straps, reached 19.1% under the input
buffers beside the port pins. Its timing matched route-3's, but the tree builder's branch to the macros' clock
gates spread 192 to 327 ps: bank 4's read gates had been placed 80 um from their macros, towards their enables,
and that bank's macros were clocked at up to 610.8 ps (SS), past the insertion window.

route-5 (flow of commit 8cae379) places every bank's two gates beside its macro's clock pins before the tree is
built. The macros' branch then came out at 205.1 to 206.3 ps, and only the clock tree and the stages after it
were run again. Flow's final report at the slow corner (SS) unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - setup WNS, functional
     - +1.9 ps
     - +2.2 ps
   * - hold WNS, functional, fast corner
     - +14.7 ps
     - +15.8 ps
   * - trunk at the eight partition clock pins
     - 340.4 to 364.2 ps
     - 350.1 to 369.5 ps (19.3 ps)
   * - macro clock pins
     - 483.7 to 610.8 ps
     - 510.8 to 524.8 ps
   * - every core clock sink
     - 483.7 to 610.8 ps (127.1 ps)
     - 510.8 to 566.0 ps (55.2 ps)
   * - cfg_clk against the core registers' mean
     - +18.8 ps
     - -12.4 ps
   * - global route, tracks over the adjusted capacity
     - 7,617 on 7,146 gcell edges
     - 6,998 on 6,585 gcell edges
   * - detailed route
     - 0 violations
     - 0 violations

The latest core sinks of route-5 (566.0 ps) are the stores of one port's write queue for one bank, behind their
own clock gate, whose branch the tree builder does not balance against the band's registers.

Of the top's core registers, 8,611 of the band's 14,179 stand behind the 629 clock gates that synthesis inferred.
In route-5 they came out of routing with a mean of 541.5 ps, level with the other band registers (539.0 ps), but
spread from 525.0 to 566.0 ps, against 527.2 to 553.0 ps for the rest. The tree builder balanced them on estimated
wires to within 30.7 ps.

route-6, a trial not kept, swapped those gates from ICGx1 (RVT) to ICGx2 (SLVT) before the tree was built. At the
clock tree stage the band's spread fell to 21.8 ps, but once routed it rose to 73.2 ps, with the latest register
at 585.1 ps (SS), setup at -15.4 ps on 3 endpoints and cfg_clk at -32.9 ps against the core registers at the fast
corner. The swap was dropped and route-5 stays the top's layout. The tail behind the synthesized gates, which the
estimate does not show, remains the limit of the insertion window.

route-7 (flow of commit 1085688) keeps route-5's tree and works on the routed layout instead: the ECO
stage, timed on the extracted wires, gives each of the synthesized gates whose last register passes 552 ps an
ICGx2 (SLVT) gate, 44 of the 629, before the pads are set again. Only the ECO and final stages were run again.
Flow's final report at the slow corner (SS) unless stated, and sign-off's slack check run alone:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - route-7
   * - setup WNS, functional, sign-off
     - +2.4 ps
     - +4.4 ps
   * - hold WNS, sign-off (FF)
     - +15.5 ps
     - +15.4 ps
   * - band registers
     - 525.0 to 566.0 ps
     - 524.5 to 555.0 ps
   * - ungated registers
     - 526.9 to 548.6 ps
     - 532.4 to 559.8 ps
   * - every core clock sink
     - 510.8 to 566.0 ps (55.2 ps)
     - 512.0 to 559.8 ps (47.8 ps)
   * - trunk at the eight partition clock pins
     - 350.1 to 369.5 ps
     - 351.4 to 370.7 ps
   * - cfg_clk against the core registers' mean, SS and FF
     - -12.4 and -28.5 ps
     - -13.6 and -29.9 ps
   * - detailed route
     - 0 violations
     - 0 violations

Every sink now lies inside the window, with 0.2 ps to spare at the ungated registers of the third column, whose
pad stands 9 ps late because its shortest step is one 18 ps buffer. cfg_clk's offset at the fast corner keeps
0.1 ps of the 30 ps allowed.

route-7's configuration registers stand level with the partitions at the slow corner, but their branch is short,
all cells and little wire, and gains some 30 ps on the core registers at the fast corner: the project's clock
report, which takes core_clk's mean over the partitions' registers too, read cfg_clk 33.0 ps ahead of it there,
against the 30 ps allowed.

route-8, a trial not kept, set the configuration pad 18 ps after the partitions at both the clock tree and the
ECO stage. cfg_clk then stood 1.9 ps after the top's core registers at SS and 18.7 ps ahead at FF, and every core
sink lay in 486.3 to 551.7 ps, but the new tree missed setup by 0.9 ps at sign-off (fab_sync into the slot counter).
The ECO stage on sign-off's own parasitics left a write path into a bank 2 macro at -26.9 ps, so route-8 was
dropped.

route-9, a trial not kept, left the tree stage as in route-7 and asked the ECO stage alone for the 18 ps. Its pad
rounds, timed without new parasitics for the added cells, ended 17.2 ps short of that, with cfg_clk 28.4 ps ahead
of the top's core registers at FF (flow's report), little better than route-7. route-7 stays the top's layout,
and the offset at the fast corner stays listed.

route-10 (flow of commit d5e31a9 with the configuration rule and the scan trunk of that commit not yet in it)
answers three of signoff-top-1's misses in the flow: the power stage blocks every row whose rail no M5 strap of
its net crosses (the band's southmost row, whose VSS rail lay half a row below the straps' ends), and the ECO
stage moves clock pins over 54 ps of slew at the typical corner to a copy of their leaf driver beside them. A
first ECO put a buffer in series instead: the band's spread rose to 91.1 ps (SS) and hold missed by 4.7 ps (FF,
flow), so the copy replaced it. Rebuilt from the floorplan at 8 threads in 16 minutes. Flow's final report: setup
+9.4 ps (SS), hold +14.8 ps (FF), core sinks 485.3 to 551.6 ps (SS), cfg_clk 0.7 ps ahead of the partitions at SS
and 32.8 ps ahead at FF. Sign-off's ir check run alone on route-10: VDD 1.557%, VSS 1.662% (6.41% on route-7).

route-11 keeps route-10's placement and builds the tree and the ECO again with the configuration pad set by a new
rule: cfg_clk stands as far after the partitions at SS as it runs ahead of them at FF, since its branch is cells
and the core trunk's delay is mostly wire, which the fast corner speeds less. Flow's final report: setup +4.9 ps
(SS), hold +13.8 ps (FF), every core sink in 499.3 to 556.4 ps (SS), cfg_clk 15.0 ps after the partitions at SS
and 23.0 ps ahead at FF. One leaf net had 19 pins up to 76.9 ps of slew at the typical corner after routing; they
moved to a copy of their driver. Sign-off's slack and electrical checks run alone passed (36 of 36 and 13 of 13
items). Flat timing: functional setup +5.6 ps (SS), hold +10.7 ps (FF); shift mode hold -517.7 ps at
1,541 endpoints (SS) and -206.5 ps at 1,653 (FF). route-11 is the top's layout of the whole run signoff-top-2.

The shift mode's misses in flat timing come from the partitions' scan_clk pins, which feed each partition's line
clock root in shift mode. Neither tree builder saw that net as a clock (in the functional mode it is no clock, and
the partitions' views are written in that mode), so repair buffered it as data. On route-7, 16 buffers, mostly RVT,
brought the scan clock to partition 7's pin at 985 ps (SS), some 630 ps after its core_clk pin and 690 ps after its
core registers' clock, and every path from a partition's core registers to its line registers misses hold in a
capture cycle on scan_clk.

route-12, a trial not kept, gives those pins a trunk of their own at the tree stage (SAR_SCAN_TRUNK=1): the repair
buffers go, and buffers beside the core trunk's, a tap per column and a buffer beside each partition's
scan_clk pin, with a pad at the root set so that the scan_clk pins meet the core_clk pins' mean in shift mode at SS
(route-10's repair had put 14 buffers on that net).
Routed, the scan_clk pins stood -9.0 to +5.8 ps from their core_clk pins at SS and -11.6 to +1.0 ps at FF (seven
partitions read). Flat timing in shift mode: hold +36.5 ps (SS) and -10.5 ps at 414 endpoints (FF), on core to
line paths in partition 5; the worst line to core path keeps +3.2 ps. The two trunks share no clock path below the
scan_clk port's buffer, so 5% OCV on some 330 ps of each at FF takes about 25 ps that the partition alone does not
lose. But sign-off's slack check run alone missed setup by 0.7 ps (SS) on the reset of partition 3, driven from a
port-control register that the placer left in the third column, 350 um away, and the configuration pad's rounds
in the ECO stopped 16 ps short of their target (cfg_clk 31.0 ps ahead of the partitions at FF): a second ECO
that routed and extracted each round's pads before the next did no better. route-11 stays the top's layout; the
trunk stays in the flow behind its switch.

route-13, a trial not kept, is route-12 with each partition's core_rst_n driver (its port-control register and the
inverter after it) placed beside the partition's pin at the tree stage and the buffers between them removed (21),
also behind SAR_SCAN_TRUNK=1. Flat timing in shift mode: hold +31.2 ps (SS) and -2.5 ps at 19 endpoints (FF). The
configuration pad reached its target (cfg_clk 11.6 ps after the partitions at SS, 25.4 ps ahead at FF), but the
moved registers hang on the ungated tree, whose columns now reach out to the partitions' edges: the ungated
registers spread to 577.8 ps (SS), past the window's end, and the flow's final report missed setup by 0.3 ps on a
shift-only path from a lockup on that tree into partition 0. Sign-off was not run on it. The next step is to hang
those drivers on their partition's own gated branch, or a tree of their own, before the trunk's pads are set.

route-14 to route-16, trials not kept, took the scan trunk further. route-14 moves the reset drivers before the
ungated registers are shared out by column: in route-13, partition 2's register had stayed on the third column's
tree, 190 um away, at 577.8 ps (SS). Its ungated registers then spread 509.0 to 547.0 ps, but with the trunk's pad
set level at SS the routed scan_clk pins stood 10 to 16 ps after the core_clk pins at FF, and flat timing in shift
mode missed hold by 18.8 ps at 1,246 endpoints (FF), from core registers to line registers in every partition.
route-15 sets the pad at FF with the pins 20 ps ahead, which took it to nothing (pins 21.4 ps ahead, routed); its
ECO left setup -12.8 ps (SS) and hold -5.0 ps (FF), each behind the slew guard, which route-16 mends with a last
repair round in the ECO. route-16's flat timing then missed hold the other way, by 16.8 ps at 120 endpoints (FF),
from the line registers' Gray pointers into the core synchronizers' first stages.

The two misses bound the pins' offset from both sides. Read from route-14 and route-16 at FF, core to line passes
with the scan_clk pins at least 5.3 ps ahead, and line to core with them at most 4.6 ps ahead. 5% OCV on the two
unshared trunks, some 330 ps each, takes about 25 ps from each side of the window that the partition alone keeps,
and no balance of the trunks passes both.

route-17 (RTL of commit 7f5d282, flow of commit ec8ce2f) feeds each partition's scan_clk pin from its regional gate,
on the net of its core_clk pin (design review L-1), and drops the trunk. Both of a partition's roots then take
scan_clk over one path. Rebuilt from synthesis (33,316 cells) at 8 threads in 27 minutes. The ECO's last round had
nothing to repair (setup +1.2 ps, hold +13.7 ps after the guard). Flow's final report: setup +1.2 ps (SS), hold
+13.7 ps (FF), core sinks 495.4 to 549.5 ps (SS), trunk at the partitions' pins 345.5 to 352.9 ps, cfg_clk 6.1 ps
before the top's core registers at SS and 20.6 ps before at FF. Flat timing passes every corner and mode:

.. list-table:: Flat timing on route-17
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, functional
     - +6.9 ps
     - +36.5 ps
   * - FF, functional
     - +176.1 ps
     - +10.7 ps
   * - SS, shift
     - +3,863.3 ps
     - +36.5 ps
   * - FF, shift
     - +4,454.8 ps
     - +10.7 ps

The worst hold paths in shift mode are now inside the partitions, with the partition's own figures.

Partition, route-p1
-------------------

route-p1, a trial not yet signed off, is route-2 with the M5 straps 2.7 um apart instead of 5.4
(PORT_STRAP_PITCH=2.7), from the floorplan at 6 threads in 8 minutes. The project's drop measure at an input
activity of 0.2 read VDD 0.385% and VSS 0.357% (route-2: 0.689% and 0.499%), the worst still under the clock
tree's level-2 buffers, whose current the rails carried to straps up to 2.7 um away. Routing stayed clean (0 DRC,
0 antenna), utilization 54.8% with 53,487 cells, and the flow's setup rose to +46.1 ps (SS, route-2 +28.3 ps),
hold +10.8 ps (FF). Its timing views differ from route-2's, so the top must be built again on them, and both
levels need whole sign-off runs.

Partition route-3 and top route-18
----------------------------------

On a new machine, both levels were built again from the committed files by the Makefile's targets (``make synth``,
``make route-port``, ``make route-sar``), at commit cfae041, which makes route-p1's strap pitch of 2.7 um the
partition's default. Synthesis gave the same counts as before (41,727 cells in the partition, 33,292 at the top).

route-3, the partition, came out as route-p1 did: setup +46.1 ps (SS), hold +10.8 ps (FF), 2 tracks over the
adjusted capacity on 2 gcell edges at global route, no DRC, 12,084 um2 of cells in 22,045 um2 (54.8%, 53,487
cells); 14 minutes at 8 threads with the landing check's placement steps running beside it.

route-18, the top on route-3's views, took 27 minutes at 8 threads. The flow's last report:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, functional
     - +3.1 ps
     - +32.6 ps
   * - FF, functional
     - +175.9 ps
     - +14.0 ps
   * - SS, shift
     - +3,740.4 ps
     - +32.6 ps
   * - FF, shift
     - +4,272.7 ps
     - +14.0 ps

Global route ended with 6,690 tracks over the adjusted capacity on 6,103 gcell edges, all with free tracks on the
edge's other layers, and detailed routing with no DRC. Cells take 197,422 um2 (71%). The core tree reached the top's
registers at 505.4 to 554.9 ps (SS) by the flow's own report. Sign-off's slack check alone (``--only slack,clocks``)
read setup +10.1 ps (SS) and hold +12.9 ps (FF), and passed clocks (13 of 13).

Partition route-4 and top route-19: the core clock on the scan_clk port reaches synthesis
-----------------------------------------------------------------------------------------

Commit 1e1f4dd names the core clock on the partition's ``scan_clk`` port as well as on ``core_clk`` in the functional
constraints, since the top feeds both pins from the regional gate and sign-off's power check (signoff-5) read the
shift period there. Both levels were built again from synthesis on a new machine.

Synthesis read the same constraints, and it does not stop a clock at the line clock mux that ``scan_mode`` holds at
0. With the core clock on ``scan_clk`` the line registers were clocked by both clocks, and lost their clock gates:
921 gates for 14,000 bits against 1,418 for 20,267, and 54,232 cells against 41,727, with the same 22,487 registers.
The partition's die grew to 171.07 x 146.88 um (route-4: setup +28.9 ps SS, hold +12.0 ps FF by the flow, 12,850
um2 of cells at 53%, 1 track over the adjusted capacity, no DRC), and the top's to 727.49 x 414.72 um.

route-19, the top on route-4's views, ended at setup -47.9 ps (SS, 49 endpoints, -615.2 ps in all) by the flow.
Timed from its final layout, every partition's worst input was ``frx_data[32]`` (-12.5 to -45.5 ps): inside the
partition that input crosses the block through a 2x buffer and a 1x inverter (294 ps at SS, +29.8 ps against its
own budget), and at the top the partitions' clock pins arrived 340.2 to 381.2 ps (SS, spread 41.0 ps against the
25 ps target), the eastern four earliest, since the routed west H-tree branches took 23 and 19 um more wire than
the eastern ones. The band's registers reached 546.6 to 609.8 ps. The top was not signed off.

Decided: synthesis takes the core clock on the ``core_clk`` port alone (commits 987b837 and 4d96358), which gives
41,727 cells again; the flow and sign-off keep it on both ports. The partition's whole run signoff-6 on route-4 was
stopped when the layout it judged was replaced (see the sign-off record).

Partition route-5 and top route-20
----------------------------------

Both levels were built again from synthesis at commit 4d96358 by the Makefile's targets, the partition in a
folder of its own while signoff-6 still ran, then moved into ``build/``. Synthesis gave 41,727 cells in the
partition again, and 33,316 at the top.

route-5, the partition, took about 15 minutes at 8 threads: setup +12.6 ps (SS) and hold +10.6 ps (FF) by the
flow's last report, 5 tracks over the adjusted capacity on 5 gcell edges at global route, no DRC, 12,155 um2 of
cells at 55% in a die of 164.16 x 138.24 um. Its worst path is internal, from the receive path's shifted cell word
through an adder chain to ``follow_delta_check[15]``, with 43.5 ps of clock skew against it. route-3 had +46.1 ps:
the flow now times the core clock on ``scan_clk`` too, and its timing-driven steps took other ways.

route-20, the top on route-5's views, took 17 minutes at 8 threads. The flow's last report:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
   * - SS, functional
     - +0.5 ps
     - +44.0 ps
   * - FF, functional
     - +184.2 ps
     - +16.2 ps
   * - SS, shift
     - +3,646.8 ps
     - +38.2 ps
   * - FF, shift
     - +4,236.4 ps
     - +16.2 ps

Global route ended with 8,509 tracks over the adjusted capacity on 7,755 gcell edges, all with free tracks on the
edge's other layers, and detailed routing with no DRC. Cells take 197,511 um2 (71%). By the flow's clock report at
SS the trunk reached the partitions' clock pins at 339.7 to 363.6 ps (spread 23.9 ps), the partitions' registers
510.3 to 534.3 ps and the band's 520.2 to 546.2 ps. Sign-off's slack check alone (``--only slack,clocks``, its own
output folder) passed 36 of 36.

Partition route-6 and route-7, top route-21 to route-23: the launch, link and crossing mends
--------------------------------------------------------------------------------------------

The RTL of commit 673770b mends the launch (a decision table kept by launch slot), the IMP_COUNT restart, the
request admission, the load-cycle credit, the ``frx_up`` rise, the crossing pointers in reset and PORT_STATUS busy.
Both levels were built again from synthesis on a new machine. Synthesis gave 42,267 cells in the partition
(41,727 before; the decision table and the pointer clears) and 33,361 at the top.

route-6, the partition, took about 12 minutes at 8 threads: setup +12.1 ps (SS) and hold +10.7 ps (FF) by the
flow, 1 track over the adjusted capacity, no DRC, 12,334 um2 of cells at 54%. Its whole run was stopped after
sign-off's first checks had failed it:

::

    FAIL  electrical   12 of 13 items passed, 241 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        27 of 30 items passed, 250 s
            fail hold/shift/SS: -0.006871 ns (at least 0), scan_en to u_csr.u_transmit_counters.g_kind[2].g_channel[2].u_count.q[12]$_SDFFE_PP0P_/SE; 12 of 71062 endpoints miss

The port net drove 17 pins from the floorplan on, 12 of them scan enable pins of flops. ``buffer_ports`` leaves out
inputs under case analysis, and the functional constraints hold ``scan_en`` at 0, so the port never got its buffer;
on route-5's netlist the same net happened to drive buffers alone. A first fix, the port net made dont-touch after
``buffer_ports`` (commit d29a594), changed nothing, since the net was already unbuffered before that step. route-7
(commit a612ba6) places a BUFx4 beside the pin by hand and keeps it the port's only load: setup +24.7 ps (SS) and
hold +10.3 ps (FF) by the flow, 1 track over the adjusted capacity, no DRC, 12,328 um2 at 54%. Sign-off's slack (30
of 30), electrical (13 of 13) and clocks (13 of 13) checks, run alone in their own folder, passed.

The top was routed three times, each in about 10 minutes at 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Band lag
     - Setup (SS)
     - Hold (FF)
     - Core clock sinks (SS)
   * - route-21
     - route-6
     - 10 ps
     - +0.1 ps
     - +15.7 ps
     - 490.8 to 549.2 ps
   * - route-22
     - route-7
     - 10 ps
     - +9.8 ps
     - +16.4 ps
     - 521.4 to 569.6 ps
   * - route-23
     - route-7
     - 0 ps
     - +10.8 ps
     - +16.3 ps
     - 517.8 to 552.9 ps

route-21 was superseded with its partition. On route-7's views the partitions' registers sat at 536.2 ps on average
at SS, with the top's root pad already at its least, so the trunk (343 to 354 ps at the partitions' pins) and the
partitions' own trees leave no room to move them earlier. The band's pads put its registers 10 ps after that mean,
and with a band spread of 44 ps its latest registers reached 569.6 ps, past the window's end. With the lag at 0
(commit 6f513bb) the band sits at 517.8 to 545.6 ps and the ungated registers at 518.2 to 552.9 ps; at FF the band
is 15.4 ps ahead of the partitions' mean, and the flow's hold repair kept +16.3 ps. Global route ended with 4,331
tracks over the adjusted capacity on 4,069 gcell edges, all with free tracks on the edge's other layers, and
detailed routing with no DRC; cells take 202,828 um2 (71%).

Sign-off's slack check on route-23 (``--only slack,electrical,clocks``, its own folder) failed one item:

::

    FAIL  slack        35 of 36 items passed, 413 s
            fail setup/func/SS: -0.00578 ns (at least 0), scan_in[2] to u_registers.overflow_count[148]$_SDFF_PP0_/SI; 1 of 35780 endpoints miss

The path runs from the west edge through the port buffer, three slew buffers and a hold buffer to the first register
of scan chain 2 in the ungated region 3, against the scan ports' functional budget of 445 ps. The flow's own
extraction gave it 10.8 ps of slack; sign-off's parasitics gave -5.3 ps in the flow's timer too, so the difference is
the extraction. The flow's sign-off repair stage (``make SAR_ECO=1 route-sar``, commit 4e78c68, which ``make
signoff`` now runs) read sign-off's parasitics of route-23, repaired setup with 5 ps of margin and hold with 10, and
routed the 388 nets it touched again with no DRC. On that layout sign-off's slack (36 of 36), electrical (13 of 13)
and clocks checks passed, and the flow's own report gives setup +6.4 ps (SS) and hold +16.3 ps (FF). The die is
699.84 x 406.08 um (1.72:1), 8.64 um taller than route-20's, since the partition's outline grew to 164.16 x 142.56
um with its cells.

Partition route-8, top route-24: the answer FIFO's empty flags
--------------------------------------------------------------

The RTL of commit 0beb3da clears the answer FIFO's empty flags on the line side's pointer clear. Both levels were
built again from synthesis at commit 6a1a791, at 8 threads.
Synthesis gave 42,264 cells in the partition and 33,361 at the top.

route-8, the partition, took 6 minutes from synthesis to its views: setup +43.3 ps (SS) and hold +10.4 ps (FF) by
the flow, 1 track over the adjusted capacity after global route, no DRC and no antenna fault, 12,272 um2 of cells
at 54%. Sign-off's slack, electrical and clocks checks, run alone in their own folder, passed (setup +54.7 ps, hold
+10.1 ps).

route-24, the top on route-8's views, took 8 minutes: setup +2.0 ps (SS) and hold +15.6 ps (FF) by the flow,
3,539 tracks over the adjusted capacity on 3,493 gcell edges after global route, no DRC, 202,865 um2 of cells at
71%. Sign-off's slack check alone (``--only slack``, in ``build/signoff/lupine_sar``) passed 36 of 36 with setup
+4.1 ps and hold +15.4 ps. The repair round on those parasitics (``make SAR_ECO=1 route-sar``) added 3 buffers for
setup and 72 for hold, routed the 222 nets it touched again with no DRC, and took 3 minutes; the flow's report then
gives setup +2.2 ps (SS) and hold +15.6 ps (FF).

The partition's own repair round on sign-off's parasitics (``make PORT_ECO=1 route-port``,
``flow/lupine_port/eco.tcl``) is not part of route-8, which met timing without it. It was run at commit 6a1a791 on
a copy of route-8 in a folder of its own, with the parasitics of signoff-9: it ran to its end in 1 minute at 3
threads, with setup +45.9 ps (SS) and hold +10.1 ps (FF) and no DRC, and its layout was not used.
