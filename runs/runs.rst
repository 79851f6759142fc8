Runs
====

Each row is one run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the constraints' uncertainty, in ps. Placed figures use ideal clocks and placement-estimated wires; routed
figures use propagated clocks and extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - Commit
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-channels
     - lupine_port
     - synthesis at CHANNELS 16 to 48
     - 0d31098
     - met by estimate
     - 0
     - not run
     - not run
     - not run
     - 8,830 at 16
     - channel-sizing
   * - place-1
     - lupine_port
     - placement, stand-in ingress
     - 6d0f884
     - +56.2
     - 0
     - not run
     - not run
     - not run
     - 10,084 (synthesized)
     - placement
   * - place-2
     - lupine_port
     - placement, full RTL, inferred clock gates
     - b104882
     - +38.5
     - 0
     - +20.3
     - not run
     - not run
     - 11,089 cells, 48.8%
     - placement
   * - place-1
     - lupine_sar
     - placement, partition as black box
     - 6d0f884
     - -131.6 (functional)
     - not recorded
     - not run
     - not run
     - not run
     - die 734.4 x 388.8 um
     - placement
   * - place-2
     - lupine_sar
     - placement, partition views from place-2
     - b104882
     - +47.2
     - 0
     - +15.1
     - not run
     - not run
     - die 699.84 x 380.16 um
     - placement
   * - ci-1
     - both
     - landing check: bench on RTL, partition placement, equivalence, early runs
     - 1b56c72
     - +38.5 (partition, placed)
     - 0
     - +20.3
     - not run
     - not run
     - workload 104.764 Gb/s
     - placement
   * - route-1
     - lupine_port
     - clock trees, routing M1-M6, repair, GDS (flow's reports)
     - ba30398 (RTL), 1f153aa (flow)
     - +18.0
     - 0
     - +34.0
     - 2 gcells, 1 track each (global route)
     - 0 (router)
     - 52.7%, die 164.16 x 142.56 um
     - routing
   * - signoff-1
     - lupine_port
     - first whole sign-off run of route-1
     - ba30398 (RTL), 1f153aa (flow)
     - +33.0
     - 0
     - +30.5 func, -5.3 shift
     - as route-1
     - 0
     - 11,917 um2 of 22,745 um2
     - routing
   * - route-1
     - lupine_sar
     - own trunk and H, routing M1-M7, ECO, GDS (flow's reports)
     - f75e9e8 (RTL), 1f153aa (flow)
     - -15.7
     - -127.0
     - -42.7
     - 3,635 gcells at global route
     - router report empty; sign-off DRC not run yet
     - die 699.84 x 406.08 um
     - routing
   * - mutants-2
     - both
     - mutants with the link and write-queue tests
     - 3e007c6
     - caught 28 of 30 (top), 29 of 30 (partition)
     - -
     - -
     - -
     - -
     - -
     - routing
   * - signoff-2
     - lupine_port
     - second whole sign-off run, both modes timed from the tree on
     - ba30398 (RTL)
     - +21.6
     - 0
     - +9.9
     - 2 tracks
     - 0
     - IR 0.466%, 13.39 mW
     - routing

   * - route-2
     - lupine_port
     - rebuilt from synthesis, sign-off checks one by one
     - ac827ff (RTL)
     - +35.1
     - 0
     - +10.1
     - 2 tracks
     - 0
     - 54.7%, die 164.16 x 138.24 um
     - routing
   * - route-2
     - lupine_sar
     - rebuilt on the partition of route-2; net names apart from cell names (sign-off's slack and electrical
       checks alone)
     - ac827ff (RTL), 883075d (flow)
     - -18.5 (sign-off); -10.8 by the flow's estimate
     - -155.8 (sign-off)
     - -75.6 shift, -4.9 func (sign-off)
     - 6,527 tracks over the adjusted capacity
     - 0 (router)
     - die 699.84 x 397.44 um
     - signoff
   * - route-3
     - lupine_sar
     - the routed stages timed on their extraction read back, with via resistances; port buffers restored
       after each repair (sign-off's slack and electrical checks alone)
     - ac827ff (RTL), 6465d39 (flow)
     - +5.1 (sign-off); +2.0 (flow)
     - 0
     - +15.4 (sign-off, FF); +16.4 (flow)
     - 6,559 tracks over the adjusted capacity, tightest 115%
     - 0 (router)
     - die 699.84 x 397.44 um, 71%
     - signoff
   * - signoff-3
     - lupine_port
     - whole sign-off run on route-2, both modes, every corner; gate-level run scanprov failed (a fault of the bench)
     - ac827ff (RTL), 0b8fbed (bench)
     - +35.1 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 2 tracks
     - 0 (sign-off deck, 48 windows)
     - 54.7%, die 164.16 x 138.24 um
     - signoff
   * - route-4
     - lupine_sar
     - edge rows at north and south kept free of cells, for the outermost rail's drop
     - ac827ff (RTL), 9ce600b (flow)
     - +1.9 (flow)
     - 0
     - +14.7 (flow, FF)
     - 7,617 tracks over the adjusted capacity on 7,146 gcell edges
     - 0 (router)
     - die 699.84 x 397.44 um
     - routing
   * - route-5
     - lupine_sar
     - each bank's clock gates placed beside its macro before the tree
     - ac827ff (RTL), 8cae379 (flow)
     - +2.2 (flow); +2.4 (sign-off's slack check)
     - 0
     - +15.8 (flow, FF); +15.5 (sign-off's slack check)
     - 6,998 tracks over the adjusted capacity on 6,585 gcell edges
     - 0 (router)
     - 197,398 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - route-6
     - lupine_sar
     - trial, not kept: the synthesized clock gates swapped to SLVT before the tree
     - ac827ff (RTL), 8cae379 (flow) with the swap
     - -15.4 (flow), 3 endpoints
     - -38.8 (flow)
     - +15.4 (flow, FF)
     - not compared
     - 0 (router)
     - die 699.84 x 397.44 um
     - routing
   * - route-7
     - lupine_sar
     - route-5 with the late synthesized clock gates swapped to ICGx2 (SLVT) in the ECO stage
     - ac827ff (RTL), 1085688 (flow)
     - +2.4 (flow); +4.4 (sign-off's slack check)
     - 0
     - +16.0 (flow, FF); +15.4 (sign-off's slack check)
     - not rerouted globally (ECO)
     - 0 (router)
     - 197,398 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - route-8
     - lupine_sar
     - trial, not kept: the configuration pad 18 ps after the partitions at the tree and ECO stages
     - ac827ff (RTL), 1085688 (flow) with the change
     - -0.1 (flow); -0.9 (sign-off's slack check); -26.9 (flow) after the ECO on sign-off's parasitics
     - -0.3 (flow)
     - +16.5 (flow, FF); +15.6 (sign-off's slack check)
     - not compared
     - 0 (router)
     - die 699.84 x 397.44 um
     - routing
   * - route-9
     - lupine_sar
     - trial, not kept: route-7 with the configuration pad 18 ps later in the ECO stage alone
     - ac827ff (RTL), 1085688 (flow) with the change
     - +2.0 (flow)
     - 0
     - +16.3 (flow, FF)
     - not rerouted globally (ECO)
     - 0 (router)
     - die 699.84 x 397.44 um
     - routing
   * - signoff-4
     - lupine_port
     - whole sign-off run on route-2 rebuilt, both modes, every corner: SIGNOFF PASS
     - ac827ff (RTL), fa68974 (bench), 8cae379
     - +35.1 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 2 tracks
     - 0 (sign-off deck, 48 windows)
     - 54.7%, die 164.16 x 138.24 um
     - signoff
   * - signoff-top-1
     - lupine_sar
     - whole sign-off run on route-7, both modes, every corner: SIGNOFF FAIL on ir, clocks, sdc and exceptions
     - ac827ff (RTL), 1085688 (flow), f735348
     - +4.4 (sign-off)
     - 0
     - +15.4 (sign-off, FF)
     - not rerouted globally (ECO)
     - 0 (sign-off deck, 560 windows)
     - 71.0%, die 699.84 x 397.44 um
     - signoff
   * - route-10
     - lupine_sar
     - rows without a strap on their rail blocked, clock slew mended by copies of leaf drivers; rebuilt from the
       floorplan
     - ac827ff (RTL), d5e31a9 (flow, configuration rule and scan trunk off)
     - +9.4 (flow)
     - 0
     - +14.8 (flow, FF)
     - 4,480 tracks over the adjusted capacity on 4,183 gcell edges
     - 0 (router); sign-off's ir check alone: VDD 1.557%, VSS 1.662%
     - 197,365 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - route-11
     - lupine_sar
     - route-10's placement, configuration pad balanced between SS and FF; the top's layout
     - ac827ff (RTL), 3312dfd (flow)
     - +4.9 (flow); sign-off's slack check alone passed
     - 0
     - +13.8 (flow, FF)
     - 4,196 tracks over the adjusted capacity on 3,932 gcell edges
     - 0 (router)
     - 197,366 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - route-12
     - lupine_sar
     - trial, not kept: route-11 with a trunk of its own to the partitions' scan_clk pins
     - ac827ff (RTL), d5e31a9 (flow)
     - +1.1 (flow); -0.7 (sign-off's slack check alone)
     - 0 (flow); -0.7 (sign-off)
     - +11.3 (flow, FF)
     - 4,371 tracks over the adjusted capacity on 4,112 gcell edges
     - 0 (router)
     - 197,487 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - signoff-top-2
     - lupine_sar
     - whole sign-off run on route-11, both modes, every corner: SIGNOFF PASS
     - ac827ff (RTL), 3312dfd (flow), 2f83db8
     - +8.4 (sign-off)
     - 0
     - +13.7 (sign-off, FF)
     - 4,196 tracks over the adjusted capacity on 3,932 gcell edges (global route)
     - 0 (sign-off deck, 560 windows)
     - 71.0%, die 699.84 x 397.44 um
     - signoff
   * - route-13
     - lupine_sar
     - trial, not kept: route-12 with the partitions' core_rst_n drivers placed beside their pins
     - ac827ff (RTL), 8c67adb (flow) with SAR_SCAN_TRUNK=1
     - -0.3 (flow)
     - -0.3 (flow)
     - +11.8 (flow, FF)
     - 4,901 tracks over the adjusted capacity on 4,593 gcell edges
     - 0 (router)
     - 197,415 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - route-14 to route-16
     - lupine_sar
     - trials, not kept: the scan trunk with the reset drivers moved before the ungated registers are shared out,
       its pad set at SS (route-14) and then at FF (route-15, route-16), and the ECO's last repair round (route-16)
     - ac827ff (RTL), 33c8640 (flow) with trial edits that were not committed
     - +4.4, -12.8, +8.1 (flow)
     - 0, -12.8, 0 (flow)
     - +11.2, -5.0, +16.5 (flow, FF); flat timing in shift mode -18.8 (route-14) and -16.8 (route-16) at FF
     - 4,698 tracks over the adjusted capacity on 4,375 gcell edges (route-16); not recorded for the others
     - 0 (router)
     - 197,390 um2 of cells, 71% (route-16)
     - routing
   * - route-p1
     - lupine_port
     - trial, not yet signed off: route-2 with the M5 straps at a pitch of 2.7 um (PORT_STRAP_PITCH=2.7)
     - ac827ff (RTL), 33c8640 (flow)
     - +46.1 (flow)
     - 0
     - +10.8 (flow, FF)
     - 2 tracks over on 2 gcell edges
     - 0 (router)
     - 54.8% (project's measure), 53,487 cells
     - routing
   * - route-17
     - lupine_sar
     - the partitions' scan_clk pins on their regional gates, from synthesis
     - 7f5d282 (RTL), ec8ce2f (flow)
     - +1.2 (flow); +5.1 (sign-off's slack check alone)
     - 0
     - +13.7 (flow, FF); +13.1 (sign-off's slack check alone)
     - 6,522 tracks over the adjusted capacity on 6,217 gcell edges
     - 0 (router)
     - 197,503 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - signoff-top-3
     - lupine_sar
     - whole sign-off run on route-17, both modes, every corner: 28 checks pass, levels fails (the partition's run
       signoff-4 predates the RTL change of 7f5d282)
     - 7f5d282 (RTL), ec8ce2f (flow), b737f61
     - +5.1 (sign-off)
     - 0
     - +13.1 (sign-off, FF)
     - 6,522 tracks over the adjusted capacity on 6,217 gcell edges (global route)
     - 0 (sign-off deck, 560 windows)
     - 71.0%, die 699.84 x 397.44 um
     - signoff
   * - route-3
     - lupine_port
     - route-2's flow with the M5 straps 2.7 um apart by default, from synthesis on a new machine
     - ac827ff (RTL), cfae041 (flow)
     - +46.1 (flow)
     - 0
     - +10.8 (flow, FF)
     - 2 tracks over the adjusted capacity on 2 gcell edges
     - 0 (router)
     - 12,084 um2 of cells, 54.8%, 53,487 cells, die 164.16 x 138.24 um
     - routing
   * - route-18
     - lupine_sar
     - route-17's flow on route-3's views, from synthesis
     - 7f5d282 (RTL), cfae041 (flow)
     - +3.1 (flow); +10.1 (sign-off's slack check alone)
     - 0
     - +14.0 (flow, FF); +12.9 (sign-off's slack check alone)
     - 6,690 tracks over the adjusted capacity on 6,103 gcell edges
     - 0 (router)
     - 197,422 um2 of cells, 71%, die 699.84 x 397.44 um
     - routing
   * - signoff-5
     - lupine_port
     - whole sign-off run on route-3, both modes, every corner: 24 checks pass, power fails (the workload runs the
       partition's scan_clk pin at the core clock's period) and ir cannot run without its power
     - 7f5d282 (RTL), cfae041
     - +54.2 (sign-off)
     - 0
     - +10.5 (sign-off, FF)
     - 2 tracks over the adjusted capacity on 2 gcell edges (global route)
     - 0 (sign-off deck)
     - 12,010 um2 of cells, die 22,693 um2
     - signoff
   * - route-4
     - lupine_port
     - route-3's flow with the core clock also on the scan_clk port in the functional constraints
     - 1e1f4dd
     - +28.9 (flow)
     - 0
     - +12.0 (flow, FF)
     - 1 track over the adjusted capacity on 1 gcell edge
     - 0 (router)
     - 12,850 um2 of cells, 53%, 54,232 cells synthesized, die 171.07 x 146.88 um
     - routing
   * - route-19
     - lupine_sar
     - the top on route-4's views, from synthesis
     - 1e1f4dd
     - -47.9 (flow)
     - -615.2 (flow)
     - +15.7 (flow, FF)
     - 5,250 tracks over the adjusted capacity on 4,836 gcell edges
     - 0 (router)
     - 216,953 um2 of cells, 72%, die 727.49 x 414.72 um
     - routing
   * - route-5
     - lupine_port
     - route-4's flow, synthesis with the core clock on core_clk alone
     - 4d96358
     - +12.6 (flow)
     - 0
     - +10.6 (flow, FF)
     - 5 tracks over the adjusted capacity on 5 gcell edges
     - 0 (router)
     - 12,155 um2 of cells, 55%, 41,727 cells synthesized, die 164.16 x 138.24 um
     - routing
   * - route-20
     - lupine_sar
     - the top on route-5's views, from synthesis
     - 4d96358
     - +0.5 (flow); sign-off's slack check alone passed (36 of 36)
     - 0
     - +16.2 (flow, FF)
     - 8,509 tracks over the adjusted capacity on 7,755 gcell edges
     - 0 (router)
     - 197,511 um2 of cells, 71%, 33,316 cells synthesized, die 699.84 x 397.44 um
     - routing
   * - signoff-7
     - lupine_port
     - whole sign-off run on route-5, both modes, every corner: every check passes its own items; power and ir fail
       only on their rows still listed in signoff/pending
     - 4d96358
     - +16.1 (sign-off)
     - 0
     - +9.9 (sign-off, FF)
     - 5 tracks over the adjusted capacity on 5 gcell edges (global route)
     - 0 (sign-off deck)
     - 12,081 um2 of cells, die 22,693 um2
     - signoff
   * - signoff-top-4
     - lupine_sar
     - whole sign-off run on route-20, both modes, every corner: 28 of 29 checks pass, levels open (signoff-7 is
       no SIGNOFF PASS)
     - 4d96358
     - +4.6 (sign-off, estimate)
     - 0
     - +15.6 (sign-off, FF, estimate)
     - 8,509 tracks over the adjusted capacity on 7,755 gcell edges (global route)
     - 0 (sign-off deck, 560 windows)
     - 77,184 cells, 71.0%, die 278,140 um2
     - signoff
   * - route-6
     - lupine_port
     - routed, RTL mends; sign-off fails the unbuffered scan_en port (electrical) and shift hold on its enable pins
     - 673770b
     - +12.1 (flow)
     - 0
     - +10.7 (flow, FF); -6.9 in shift at SS (sign-off)
     - 1 track over the adjusted capacity
     - 0 (router)
     - 12,334 um2 of cells, 54%, 42,267 cells synthesized
     - routing
   * - route-7
     - lupine_port
     - routed, scan_en buffered at its pin; sign-off's slack, electrical and clocks pass
     - a612ba6
     - +24.7 (flow)
     - 0
     - +10.3 (flow, FF)
     - 1 track over the adjusted capacity
     - 0 (router)
     - 12,328 um2 of cells, 54%
     - routing
   * - route-21
     - lupine_sar
     - routed on route-6's views, superseded with them
     - 673770b
     - +0.1 (flow)
     - 0
     - +15.7 (flow, FF)
     - not recorded
     - 0 (router)
     - 71%, 33,361 cells synthesized
     - routing
   * - route-22
     - lupine_sar
     - routed on route-7's views; the band's latest registers at 569.6 ps, past the 560 ps window
     - a612ba6
     - +9.8 (flow)
     - 0
     - +16.4 (flow, FF)
     - 4,511 tracks over the adjusted capacity on 4,218 gcell edges
     - 0 (router)
     - 202,813 um2 of cells, 71%
     - routing
   * - route-23
     - lupine_sar
     - routed on route-7's views with the band level with the partitions: core clock sinks 517.8 to 552.9 ps
     - 6f513bb
     - +10.8 (flow)
     - 0
     - +16.3 (flow, FF)
     - 4,331 tracks over the adjusted capacity on 4,069 gcell edges
     - 0 (router)
     - 202,828 um2 of cells, 71%
     - routing
   * - signoff-8
     - lupine_port
     - whole sign-off run on route-7, both modes, every corner: SIGNOFF PASS
     - a612ba6
     - +27.2 (sign-off)
     - 0
     - +8.5 (sign-off, FF)
     - 1 track over the adjusted capacity (global route)
     - 0 (sign-off deck, 51 windows)
     - 12,252 um2 of cells, 54.2%, die 23,403 um2
     - signoff
   * - signoff-top-5
     - lupine_sar
     - whole sign-off run on route-23 after its repair round, stopped: drc failed on a GDS streamed without its LEFs
     - 4e78c68
     - passed (slack 36 of 36)
     - 0
     - passed
     - not judged
     - GDS incomplete
     - 72,930 cells
     - signoff
   * - signoff-top-6
     - lupine_sar
     - whole sign-off run on route-23 after its repair round, both modes, every corner: SIGNOFF PASS
     - 4e78c68
     - +4.3 (sign-off, estimate)
     - 0
     - +16.0 (sign-off, FF, estimate)
     - 4,331 tracks over the adjusted capacity on 4,069 gcell edges (global route)
     - 0 (sign-off deck, 574 windows)
     - 72,930 cells, 71.4%, die 284,191 um2
     - signoff
   * - route-8
     - lupine_port
     - routed, answer FIFO empty flags on the pointer clear; sign-off's slack, electrical and clocks pass
     - 6a1a791
     - +43.3 (flow)
     - 0
     - +10.4 (flow, FF)
     - 1 track over the adjusted capacity
     - 0 (router)
     - 12,272 um2 of cells, 54%, 42,264 cells synthesized
     - routing
   * - route-24
     - lupine_sar
     - routed on route-8's views, with one repair round on sign-off's parasitics
     - 6a1a791
     - +2.2 (flow); +4.1 (sign-off, before the repair round)
     - 0
     - +15.6 (flow, FF)
     - 3,539 tracks over the adjusted capacity on 3,493 gcell edges
     - 0 (router)
     - 202,865 um2 of cells, 71%, 33,361 cells synthesized
     - routing
   * - signoff-9
     - lupine_port
     - whole sign-off run on route-8, both modes, every corner: SIGNOFF FAIL, power and ir stopped on the workload
       build's time-out
     - 6a1a791
     - +54.7 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 1 track over the adjusted capacity (global route)
     - 0 (sign-off deck, 51 windows)
     - 12,196 um2 of cells, die 23,403 um2
     - signoff
   * - signoff-top-7
     - lupine_sar
     - whole sign-off run on route-24 after its repair round: SIGNOFF FAIL on levels alone (signoff-9's verdict)
     - 6a1a791
     - +4.2 (sign-off, estimate)
     - 0
     - +15.4 (sign-off, FF, estimate)
     - 3,539 tracks over the adjusted capacity on 3,493 gcell edges (global route)
     - 0 (sign-off deck, 574 windows)
     - 33,337 cells synthesized, die 284,191 um2
     - signoff
   * - signoff-10
     - lupine_port
     - whole sign-off run on route-8, both modes, every corner, patience 5: SIGNOFF PASS
     - 6a1a791 (configuration b16c542)
     - +54.7 (sign-off)
     - 0
     - +10.1 (sign-off, FF)
     - 1 track over the adjusted capacity (global route)
     - 0 (sign-off deck, 51 windows)
     - 12,196 um2 of cells, die 23,403 um2
     - signoff
   * - signoff-top-8
     - lupine_sar
     - whole sign-off run on route-24 after its repair round, reading signoff-10: SIGNOFF PASS
     - 6a1a791 (configuration 10928db)
     - +4.2 (sign-off, estimate)
     - 0
     - +15.4 (sign-off, FF, estimate)
     - 3,539 tracks over the adjusted capacity on 3,493 gcell edges (global route)
     - 0 (sign-off deck, 574 windows)
     - 33,337 cells synthesized, die 284,191 um2
     - signoff
