Whole sign-off runs of the frozen RTL
=====================================

Each level had a whole run of the sign-off command in both modes, every corner, on the RTL of commit ac827ff. The
excerpts below are copied from the command's output; the figures are in ``runs/signoff.csv``, which the runs wrote
with ``--record``.

Partition, signoff-3
--------------------

Layout route-2 (RTL of commit ac827ff), configuration and bench of commit 0b8fbed with the partition's pending
rows taken out; 3 h 33 min at 8 cores.

::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  design       14 of 14 items passed, 97 s
    PASS  structure    7 of 7 items passed, 113 s
    PASS  grid         7 of 7 items passed, 307 s
    PASS  lvs          7 of 7 items passed, 534 s
    PASS  equiv        5 of 5 items passed, 615 s
    PASS  parasitics   3 of 3 items passed, 648 s
    PASS  electrical   13 of 13 items passed, 648 s
    PASS  corners      11 of 11 items passed, 656 s
    PASS  slack        30 of 30 items passed, 668 s
    PASS  crossings    7 of 7 items passed, 840 s
    PASS  rtl          5 of 5 items passed, 1341 s
    PASS  bench        17 of 17 items passed, 2793 s
    PASS  routing      6 of 6 items passed, 3300 s
    PASS  exceptions   3 of 3 items passed, 3319 s
    PASS  constrained  19 of 19 items passed, 3322 s
    PASS  clocks       13 of 13 items passed, 3322 s
    PASS  sdc          22 of 22 items passed, 3324 s
    PASS  coverage     3 of 3 items passed, 3516 s
    PASS  drc          3 of 3 items passed, 4014 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  power        4 of 4 items passed, 11262 s
    PASS  ir           2 of 2 items passed, 11657 s
    PASS  mutants      2 of 2 items passed, 11756 s
    FAIL  gatesim      23 of 24 items passed, 12753 s
            fail final/test=scanprov: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [390.000 ns]
                 BENCH ERROR ltx 5: beat without ltx_first
    SIGNOFF FAIL lupine_port (not signed off): 25 passed; failed: gatesim

.. list-table:: Figures of signoff-3
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +35.1 ps (functional, SS)
   * - hold slack, worst
     - +10.1 ps (FF)
   * - power (workload, typical corner)
     - 13.10 mW, of it 5.04 mW in the clock tree
   * - static IR drop
     - 0.476% (3.33 mV)
   * - clock latency and skew
     - core clock 182.5 ps mean at SS, line clock 214.0 ps, skew 54.6 ps
   * - DRC
     - 0 in the 48 windows the deck ran on
   * - coverage
     - 99.5% of lines, 99.0% of branches
   * - mutants
     - 96.7% killed, 90.0% of control mutants

The gate-level failure is the only miss. The same run passes on the synthesized netlist and in RTL, and the other
eleven runs pass on both netlists. The three surviving mutants (a counter's partial sum bit in
``csr_counter``, the playout's decision phase in ``egress_playout`` and the reset value of ``calendar_wait`` in
``port_csr``) are above both bars and want sharper tests.

Partition, signoff-4
--------------------

Layout route-2 rebuilt from synthesis on a new machine (the same layout, by sign-off's figures), RTL of commit
ac827ff, bench of commit fa68974 with the fix to the scan provisioning run (the outputs are judged again only once
the reset after the shift has acted); 3 h 22 min at 7 cores, beside the top's layout runs.

::

    PASS  placement    4 of 4 items passed, 70 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  grid         7 of 7 items passed, 290 s
    PASS  equiv        5 of 5 items passed, 342 s
    PASS  lvs          7 of 7 items passed, 527 s
    PASS  crossings    7 of 7 items passed, 730 s
    PASS  routing      6 of 6 items passed, 1389 s
    PASS  electrical   13 of 13 items passed, 1397 s
    PASS  parasitics   3 of 3 items passed, 1402 s
    PASS  corners      11 of 11 items passed, 1410 s
    PASS  slack        30 of 30 items passed, 1413 s
    PASS  rtl          5 of 5 items passed, 1859 s
    PASS  coverage     3 of 3 items passed, 2063 s
    PASS  bench        17 of 17 items passed, 2170 s
    PASS  exceptions   3 of 3 items passed, 3438 s
    PASS  constrained  19 of 19 items passed, 3440 s
    PASS  clocks       13 of 13 items passed, 3441 s
    PASS  sdc          22 of 22 items passed, 3443 s
    PASS  drc          3 of 3 items passed, 6755 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  power        4 of 4 items passed, 10362 s
    PASS  ir           2 of 2 items passed, 11390 s
    PASS  mutants      2 of 2 items passed, 11950 s
            note: survivor 95 (control): rtl/port/egress_playout.sv:217: 'slot_phase == 2'd0' inverted ...
            note: survivor 98 (control): rtl/port/port_csr.sv:337: the value after 'if (!rst_n) begin' stuck at 1 ...
    PASS  gatesim      24 of 24 items passed, 12087 s
    SIGNOFF PASS lupine_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of signoff-4
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +35.1 ps (functional, SS)
   * - hold slack, worst
     - +10.1 ps (FF)
   * - power (workload, typical corner)
     - 13.10 mW, of it 5.04 mW in the clock tree
   * - static IR drop
     - 0.476% (3.33 mV)
   * - clock latency and skew
     - core clock 182.5 ps mean at SS, line clock 214.0 ps, skew 54.6 ps
   * - DRC
     - 0 in the 48 windows the deck ran on
   * - coverage
     - 99.8% of lines, 99.4% of branches
   * - mutants
     - 100% killed with the partition's own bench, 96.7% by the top's bench alone; 90.0% of control mutants
   * - cells
     - 41,727 synthesized, 53,396 placed, 54.7% utilization

The two surviving control mutants, the playout's decision phase and the reset value of ``calendar_wait``, are
above the bar and want sharper tests. DRC ran on 48 of the 238 windows that the deck draws; the rest were not
checked in this run.

Top, signoff-top-1
------------------

Layout route-7 (flow of commit 1085688) on the partition of route-2, configuration of commit f735348, with the
partition's whole run signoff-4 passed beside it; 1 h 55 min at 12 cores.

::

    PASS  size, structure, design, placement, bench (25 of 25), grid, crossings, macros, equiv, coverage, rtl
    PASS  parasitics, electrical, corners, slack (36 of 36), gatesim (24 of 24), mutants, power (12 of 12), lvs
    FAIL  ir           1 of 2 items passed, 2241 s
            fail drop/VSS: 6.4149 % (at most 2), 44.9 mV at clkbuf_2_2_0_clock_ungated_7_out (647.514, 143.1)
    PASS  routing      6 of 6 items passed, 3034 s
    FAIL  exceptions   2 of 3 items passed, 5031 s
            fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/lupine_sar/func.sdc:93 ...
    FAIL  clocks       11 of 13 items passed, 5032 s
            fail slew/func/TT: 63.808 ps (at most 60), gen_port[4].u_write_queue.gen_bank[2].gen_store[1].word[85]$_DFFE_PP_/CLK; 4 of 15052 pins over
    PASS  constrained  19 of 19 items passed, 5033 s
    FAIL  sdc          29 of 30 items passed, 5044 s
            fail output_delay/shift: lrx0_flush, lrx0_req, lrx0_req_chan[0] and 1157 more: [0.5657, 3.566] ns against the mean clock arrival at SS ...
    PASS  drc          3 of 3 items passed, 6884 s
            note: the deck ran on 560 of the die's 2800 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL lupine_sar (not signed off): 25 passed; failed: ir, clocks, sdc, exceptions

.. list-table:: Figures of signoff-top-1 (timing figures are estimates: the macro has a typical view only)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +4.4 ps (functional, SS)
   * - hold slack, worst
     - +15.4 ps (FF)
   * - power (workload, typical corner)
     - 235.0 mW, of it 187.1 mW in the 16 macros (2.0 mW each added) and 10.9 mW in the clock tree
   * - static IR drop
     - VSS 6.41% (44.9 mV), VDD 1.56%
   * - clock latency and skew (the top's own registers)
     - 565.7 ps, skew 94.9 ps
   * - DRC
     - 0 in the 560 windows the deck ran on
   * - coverage
     - 99.4% of lines, 98.6% of branches
   * - mutants
     - 90.0% killed, 90.0% of control mutants
   * - cells
     - 33,278 synthesized, 75,428 placed at the top, 367,018 with the eight partitions; 71.0% utilization

Four checks fail. The VSS drop sits on the band's southmost cell row (y = 143.1 um) along its whole width, 884
instances over 2%, the next rail up at about a seventh of it: that rail meets few straps beside the south
partitions, as the die's edge rows did for VDD in route-3, and wants the same cure (a free row or more straps). The
four clock pins over the slew limit hang on a gated branch whose gate the ECO stage swapped, with a leaf buffer 20
to 30 um from its registers. The shift-mode budget of the framer outputs counts from scan_clk's edge at the pins,
which sign-off reads as a minimum of +0.57 ns against the mean arrival. (This note first said that a minimum of
about -0.6 ns against the mean would mend it; that has the sign wrong, since it would hold every framer output
0.6 ns past the mean arrival. signoff-top-2 below says what was done.) The hold false paths between different line clocks match nothing, since a
lockup on the core clock stands between every two partitions of a chain, and can be dropped. None of these was
mended in this run, since each needs the top's layout or constraints changed and a new whole run.

Top, signoff-top-2
------------------

Layout route-11 (flow of commit 3312dfd) on the partition of route-2, configuration of commit 2f83db8, with the
partition's whole run signoff-4 passed beside it; 1 h 56 min at 12 cores, with the project's measurements and a
landing check running beside it.

::

    PASS  lock, size, structure, design, placement, bench (25 of 25), coverage, grid, crossings, macros, equiv, rtl
    PASS  parasitics, electrical, slack (36 of 36), corners, gatesim (24 of 24), mutants, power (12 of 12)
    PASS  ir           2 of 2 items passed, 2431 s
    PASS  lvs          7 of 7 items passed, 2486 s
    PASS  routing      6 of 6 items passed, 2794 s
    PASS  exceptions   3 of 3 items passed, 4916 s
    PASS  clocks       13 of 13 items passed, 4917 s
    PASS  constrained  19 of 19 items passed, 4917 s
    PASS  sdc          30 of 30 items passed, 4925 s
    PASS  drc          3 of 3 items passed, 6950 s
            note: the deck ran on 560 of the die's 2800 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   frozen, antenna (the kit has no antenna rules), rebuilt, faults, record (figures written with --record)
    SIGNOFF PASS lupine_sar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of signoff-top-2 (timing figures are estimates: the macro has a typical view only)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +8.4 ps (functional, SS: fab_rx3_data[0] into partition 3)
   * - hold slack, worst
     - +13.7 ps (FF, both modes)
   * - power (workload, typical corner)
     - 233.6 mW, of it 187.2 mW in the 16 macros (2.0 mW each added) and 10.0 mW in the clock tree
   * - static IR drop
     - VSS 1.66% (11.6 mV), VDD 1.56% (10.9 mV), both at bank 5's upper macro
   * - clock slew at the typical corner
     - 40.6 ps at worst of 60 ps, 0 of 15,052 pins over
   * - clock latency and skew (the top's own registers)
     - 573.2 ps (scan_clk, SS), skew 72.4 ps
   * - DRC
     - 0 in the 560 windows the deck ran on
   * - coverage
     - 99.4% of lines, 98.6% of branches
   * - mutants
     - 90.0% killed (27 of 30), 90.0% of control mutants (18 of 20)
   * - cells
     - 33,278 synthesized, 76,093 placed at the top; 71.0% utilization

The four misses of signoff-top-1 were mended as follows. The band's southmost row, whose VSS rail lay below the M5
straps' ends, takes no cells (ir). Clock pins over 54 ps of slew at the typical corner after routing hang on a copy
of their leaf driver beside them (clocks). The hold false paths between different line clocks are gone
(exceptions). The framer outputs' shift-mode budget stays counted from scan_clk's edge at the pins, since their
registers are clocked from the line clock pins; a pin-timing entry ('against') outside the locked limits fails the
lock check, so the project's own shift-mode entry for those outputs allows the minimum that this gives against the
mean arrival, 0.6 ns (sdc). The specification binds those ports' budgets in the functional mode only. The
alternative, a minimum of 0 against the mean, asks for delay cells on 1,160 outputs to hold each of them past the
mean arrival of the top's registers.

Top, signoff-top-3
------------------

Layout route-17 (RTL of commit 7f5d282, flow of commit ec8ce2f) on the partition of route-2, configuration of
commit b737f61; 2 h 15 min at 12 cores, with measure-5 running beside it. The command's printed output was not
kept past the machine it ran on; the verdicts below are its summary as read at the end of the run, and the figures
are in ``runs/signoff.csv``, which the run wrote with ``--record``.

::

    PASS  28 checks, among them bench (25 of 25), coverage, mutants, gatesim (24 of 24), power (12 of 12), ir (2 of 2),
          lvs, routing, exceptions, clocks (13 of 13), constrained, sdc (30 of 30), drc, slack (36 of 36)
    FAIL  levels: lupine_port: build/signoff/lupine_port/report.json says PASS, but changed since: rtl/top/lupine_sar.sv

.. list-table:: Figures of signoff-top-3 (timing figures are estimates: the macro has a typical view only)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +5.1 ps (functional, SS)
   * - hold slack, worst
     - +13.1 ps (FF); +15.9 ps in shift mode at FF
   * - power (workload, typical corner)
     - 234.9 mW, of it 187.1 mW in the 16 macros and 10.6 mW in the clock tree
   * - static IR drop
     - 1.68% (11.76 mV) on the worse rail
   * - clock slew, latency and skew (the top's own registers)
     - slew 50.7 ps at worst of 60 ps; latency 525.9 ps; skew 70.5 ps
   * - DRC
     - 0 in the 560 windows the deck ran on
   * - coverage
     - 99.4% of lines, 98.6% of branches
   * - mutants
     - 90.0% killed, 90.0% of control mutants
   * - cells
     - 33,292 synthesized at the top; 71.0% utilization

The one miss is the order of the runs, not the layout: the partition is tested where it stands in the top's bench,
so its run signoff-4 reads ``rtl/top/lupine_sar.sv``, which commit 7f5d282 changed after it. The check passes only
after a new whole run of the partition and then of the top; it is listed in ``signoff/pending``.

Project's measurements, measure-3
---------------------------------

``make measure MEASURE_STAGE=final`` at four threads, scripts of commit e9207da (the partition's tree judged
against its 210 ps share after this run, at the slow corner only, where it passed: 171.8 to 193.2 ps). The
partition is route-2. The top's runs started before route-7 replaced route-5 in the build folder read route-5
(measures-sar and flat timing at FF and in shift mode at SS); the clock reports and the functional flat timing at
SS read route-7.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures
   * - scan shift, partition and top
     - pass
     - 8 chains each, 22,487 flops in the partition, 22,350 to 25,000 a chain at the top
   * - clock report, partition (SS, FF)
     - pass
     - core_clk 171.8 to 193.2 ps, skew 21.4 ps (SS); line_clk 206.3 to 221.7 ps, skew 15.3 ps
   * - clock report, top, SS (route-7)
     - pass
     - core_clk 507.6 to 559.8 ps over 126,214 sinks, skew 52.2 ps, 21.4 ps in each partition; trunk 353.2
       to 372.6 ps (19.4 ps); cfg_clk -1.1 ps from core_clk's mean; line clocks 218.5 to 234.1 ps
   * - clock report, top, FF (route-7)
     - fail
     - cfg_clk's mean 320.0 ps, 34.1 ps ahead of core_clk's mean of 354.1 ps (limit 30 ps)
   * - clock report, top, SS (route-5)
     - fail
     - 94 sinks past 560 ps, latest 566.0 ps; cfg_clk -33.0 ps at FF
   * - flat timing, SS, functional (route-7)
     - fail
     - setup -410.8 ps at 39 endpoints, every one a scan input (a lockup into a partition's first SI); hold
       +28.8 ps
   * - flat timing, FF, functional (route-5)
     - pass
     - setup +19.8 ps, hold +10.7 ps
   * - flat timing, shift mode, SS and FF (route-5)
     - fail
     - hold -519.0 ps at 1,501 endpoints (SS), -206.6 ps at 1,667 (FF); setup +3,268.8 ps
   * - measures, partition
     - fail
     - utilization 54.7%, SLVT 3.9% of 53,396 cells, static drop VDD 0.689% (limit 0.5%), VSS 0.499%
   * - measures, top (route-5)
     - fail
     - channels 8.64 to 10.37 um, SLVT 11.4% of 75,430 cells, static drop VDD 1.424%, VSS 2.947% (limit
       2.0%)
   * - fault targets
     - pass
     - each bad input failed for its own cause: a chain one bit short, 8 sinks with no clock edge, 95,016
       drivers without parasitics, a feed point on no strap

The functional setup misses are shift-only paths. In the flat netlist the top's exception on the partitions'
scan inputs names a hierarchical pin, which is no endpoint there, so it is dropped and the paths are timed in one
cycle. The shift-mode hold misses end on functional inputs between a partition's core and line registers, which
scan_clk reaches some 695 ps apart at SS (through repair buffers on the top, not its tree: see measure-4). With scan_en high nothing captures there, but a
capture cycle on scan_clk across those two domains would miss hold. The static drop figures of the measures
rest on an input activity of 0.2 (28.3 mW a partition, against 13.1 mW from the workload at sign-off), and are
pessimistic for that reason; the top's VSS drop sits on the band's southmost rail, at y = 143.10 um.

Project's measurements, measure-4
---------------------------------

``make measure MEASURE_STAGE=final`` at two threads beside the whole run signoff-top-2, then the targets after the
first failure again with ``-k``; scripts of commit 2c9cb0b, flat timing in the layout tool. The partition is
route-2 and the top route-11. The partition's own clock report is not part of ``make measure`` and was not run
again (its layout is measure-3's).

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures
   * - scan shift, partition and top
     - pass
     - 8 chains each
   * - clock report, top, SS
     - pass
     - core_clk 499.2 to 556.2 ps over 126,214 sinks, skew 57.0 ps, 21.4 ps in each partition; trunk 347.0 to
       360.4 ps (13.5 ps); cfg_clk +14.1 ps from core_clk's mean; line clocks 218.6 to 234.0 ps, skew 15.3 ps
   * - clock report, top, FF
     - pass
     - cfg_clk -20.1 ps from core_clk's mean of 345.9 ps; trunk 237.4 to 248.5 ps (11.1 ps)
   * - flat timing, functional, SS and FF
     - pass
     - setup +5.6 ps (SS), hold +34.9 ps (SS) and +10.7 ps (FF); the partitions' scan inputs now keep their
       bound, taken through the hierarchical pins
   * - flat timing, shift mode, SS and FF
     - fail
     - hold -517.7 ps at 1,541 endpoints (SS), -206.5 ps at 1,653 (FF), none of them a scan input
   * - measures, partition
     - fail
     - utilization 54.7%, SLVT 3.9% of 53,396 cells, static drop VDD 0.689% (limit 0.5%), VSS 0.499%
   * - measures, top
     - pass
     - channels 8.64 to 10.37 um, SLVT 11.8% of 76,093 cells, static drop VDD 1.424%, VSS 1.765% (limit 2.0%)
   * - fault targets
     - pass
     - each bad input failed for its own cause

The shift-mode misses end on the D inputs of the partitions' line registers, from the partitions' core registers
and from the framer inputs. In shift mode each partition's line clock root takes its scan_clk pin, and the top
reaches those pins through a net that repair buffered as data (route-7: 16 buffers, 985 ps at SS), so the line
registers are clocked some 690 ps after the core registers. Shifting is not affected (no failing endpoint is a
scan input), but a capture cycle on scan_clk would miss hold there. route-12 (`runs/routing.rst`) gave those pins a
trunk of their own and brought the misses to +36.5 ps (SS) and -10.5 ps (FF) at 414 endpoints, but missed setup
at sign-off, and was not kept.

Project's measurements, measure-5
---------------------------------

``make measure MEASURE_STAGE=final`` at two threads beside the whole run signoff-top-3, then the fault targets and
the four-state run of the top with ``-k``; scripts and flow of commit b737f61. The partition is route-2 and the top
route-17, whose partitions take their ``scan_clk`` pins from their regional gates.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures
   * - scan shift, partition and top
     - pass
     - 8 chains each
   * - clock report, top, SS
     - pass
     - core_clk 495.3 to 549.4 ps over 126,214 sinks, skew 54.1 ps, 21.4 ps in each partition; trunk 347.4 to
       354.9 ps (7.5 ps); cfg_clk +3.0 ps from core_clk's mean; line clocks 218.5 to 234.1 ps, skew 15.3 ps
   * - clock report, top, FF
     - pass
     - cfg_clk -25.6 ps from core_clk's mean of 343.3 ps; trunk 236.4 to 242.1 ps (5.8 ps); skew 42.3 ps
   * - flat timing, functional, SS and FF
     - pass
     - setup +6.9 ps (SS, partition 3's CSR read data into the configuration bus), hold +36.5 ps (SS) and
       +10.7 ps (FF)
   * - flat timing, shift mode, SS and FF
     - pass
     - hold +36.5 ps (SS) and +10.7 ps (FF), both inside the partitions; across a partition's boundary the
       worst is +13.2 ps (FF, ``lrx1_data[30]`` into its line register); setup +3,863.3 ps
   * - measures, partition
     - fail
     - utilization 54.7%, SLVT 3.9% of 53,396 cells, static drop VDD 0.689% (limit 0.5%), VSS 0.499%
   * - measures, top
     - pass
     - channels 8.64 to 10.37 um, SLVT 12.4% of 77,539 cells, static drop VDD 1.421%, VSS 1.760% (limit 2.0%)
   * - four-state run of the top
     - pass
     - no control output unknown after reset, with no port provisioned and with all provisioned
   * - fault targets
     - pass
     - each bad input failed for its own cause: a chain with a broken link, 8 registers with no clock edge,
       95,016 drivers without parasitics, a feed point on no strap

The shift-mode hold misses of measure-4 are gone. Each partition's line registers now take scan_clk through the
same trunk and regional gate as its core registers, so the worst hold paths in shift mode are the partition's own,
with the figures the partition has alone.

Partition, signoff-5
--------------------

Layout route-3 (RTL of commit 7f5d282, straps 2.7 um apart), configuration of commit cfae041; 2 h 21 min at 8
cores, on a new machine, with the top's layout route-18 and the project's measurements measure-6 running beside it.
Excerpt of the command's output:

::

    PASS  lock, placement, size, design, structure, grid, parasitics, electrical, lvs, corners, slack (30 of 30)
    PASS  crossings, equiv, coverage, bench (17 of 17), rtl, routing, exceptions, constrained, clocks (13 of 13)
    PASS  sdc          22 of 22 items passed, 2816 s
    PASS  drc          3 of 3 items passed, 4003 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 7750 s
    PASS  gatesim      24 of 24 items passed, 7905 s
    FAIL  power        4 of 5 items passed, 8459 s
            fail period/scan_clk: the workload test=workload runs scan_clk at 0.8889 ns, and the mode func signs it
            off at 10 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 8459 s
            error run: the workload's power is not known (period/scan_clk: ...)
    SIGNOFF FAIL lupine_port (not signed off): 24 passed; failed: power, ir; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of signoff-5
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +54.2 ps (functional, SS: rd_data[38] into the playout's word register)
   * - hold slack, worst
     - +10.5 ps (FF, both modes)
   * - power (workload, typical corner)
     - 13.15 mW, computed, though the check fails on the scan clock's period
   * - coverage
     - 99.8% of lines, 99.4% of branches (99.5% and 99.0% by the partition's own bench alone)
   * - mutants
     - 100% (30 of 30), 90.0% of control mutants (18 of 20)
   * - clock slew, latency and skew
     - 28.7 ps; 215.1 ps; 57.6 ps
   * - cells
     - 41,727 synthesized, 53,487 placed; 12,010 um2 of cells, 54.8%

The failure comes from the change of commit 7f5d282: the top now feeds each partition's ``scan_clk`` pin from its
regional gate, the net that feeds ``core_clk``, so in the top's bench, where the partition's workload runs, that pin
toggles at the core clock's 0.8889 ns. The partition's functional constraints named no clock on that pin, and
sign-off took the scan clock's 10 ns of the shift mode. signoff-4 ran before that change, and signoff-top-3 passed
power at the top, whose own ``scan_clk`` port keeps its 10 ns. In the functional mode, ``scan_clk`` reaches only the
scan input of the line clock root's mux, which ``scan_mode`` held at 0 keeps on ``line_clk``.

Project's measurements, measure-6
---------------------------------

``make -k measure control-outputs MEASURE_STAGE=final MEASURE_THREADS=2``, scripts and flow of commit cfae041, beside
signoff-5. The partition is route-3 and the top route-18.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures
   * - scan shift, partition and top
     - pass
     - 8 chains each
   * - clock report, top, SS
     - pass
     - core_clk 505.0 to 554.7 ps over 126,214 sinks, skew 49.7 ps, 21.3 ps in each partition; trunk 349.2 to
       365.1 ps (15.9 ps); cfg_clk +13.5 ps from core_clk's mean of 524.5 ps; line clocks 219.9 to 236.0 ps, skew
       16.0 ps
   * - clock report, top, FF
     - pass
     - cfg_clk -21.8 ps from core_clk's mean of 349.6 ps; trunk 238.8 to 252.2 ps (13.4 ps); skew 47.3 ps
   * - flat timing, functional, SS and FF
     - pass
     - setup +10.2 ps (SS, the configuration bus into partition 3's CSR write data), hold +32.6 ps (SS) and
       +10.8 ps (FF)
   * - flat timing, shift mode, SS and FF
     - pass
     - hold +32.6 ps (SS) and +9.6 ps (FF); the worst at FF crosses a partition's boundary (``lrx1_data[13]`` into
       its line register); setup +3,509.5 ps
   * - measures, partition
     - pass
     - utilization 54.8%, SLVT 3.8% of 53,487 cells, static drop VDD 0.385%, VSS 0.357% (limit 0.5%)
   * - measures, top
     - pass
     - channels 10.37 um at most, SLVT 11.0% of 75,896 cells, static drop VDD 1.426%, VSS 1.767% (limit 2.0%)
   * - four-state run of the top
     - pass
     - no control output unknown after reset, with no port provisioned and with all provisioned
   * - fault targets
     - pass
     - each bad input failed for its own cause: a chain with a broken link, 8 registers with no clock edge,
       95,752 drivers without parasitics, a feed point on no strap

With the partition's straps 2.7 um apart, its static drop at the measure's activity of 0.2 meets the 0.5% share, and
the project's measures have no miss.

Project's measurements, measure-7
---------------------------------

``make -k measure control-outputs MEASURE_STAGE=final MEASURE_THREADS=2``, scripts and flow of commit 4d96358,
beside signoff-7. The partition is route-5 and the top route-20.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures
   * - scan shift, partition and top
     - pass
     - 8 chains each
   * - clock report, top, SS
     - pass
     - core_clk 497.6 to 546.1 ps over 126,214 sinks, skew 48.5 ps, 21.1 ps in each partition; trunk 342.6 to
       366.5 ps (23.9 ps); cfg_clk +25.1 ps from core_clk's mean of 520.7 ps; line clocks 287.9 to 300.5 ps, skew
       12.2 ps
   * - clock report, top, FF
     - pass
     - cfg_clk -14.2 ps from core_clk's mean of 345.4 ps; trunk 232.4 to 252.8 ps (20.4 ps); skew 41.0 ps
   * - flat timing, functional, SS
     - fail
     - setup -84.6 ps on 3 endpoints (-145.3 ps in all), each a scan path from a top lockup latch on the core clock
       into a partition's line clock chain: ``scan_lockup_7_0`` into partition 0's ``beat_value[99]`` scan input
       (-84.6 ps), ``scan_lockup_6_0`` into partition 0 (-31.8 ps), ``scan_lockup_u_port5_29`` into partition 4
       (-29.0 ps), against the one core period that the top's constraints set on every chain input; the worst
       other path +4.9 ps (partition 5's ``frx_credit`` to its port); hold +36.1 ps
   * - flat timing, functional, FF
     - pass
     - setup +182.8 ps, hold +10.6 ps
   * - flat timing, shift mode, SS and FF
     - pass
     - setup +3,965.1 ps; hold +23.1 ps (SS) and +6.3 ps (FF), the worst at FF across partition 7's boundary
       (``ftx_data[115]`` to its port)
   * - measures, partition
     - pass
     - utilization 55.1%, SLVT 3.1% of 53,978 cells, static drop VDD 0.280%, VSS 0.262% (limit 0.5%)
   * - measures, top
     - pass
     - channels 10.37 um at most, SLVT 14.0% of 77,184 cells, static drop VDD 1.545%, VSS 1.913% (limit 2.0%)
   * - four-state run of the top
     - pass
     - no control output unknown after reset, with no port provisioned and with all provisioned
   * - fault targets
     - pass
     - each bad input failed for its own cause: a chain with a broken link, 8 registers with no clock edge,
       99,656 drivers without parasitics, a feed point on no strap

The one miss is the bound on the chain inputs in functional mode. On the worst path the top's wire from the lockup
latch to partition 0's chain input takes 13 buffers and 517 ps after the latch's own 68 ps, and inside the partition
its input buffer, two inverters and seven delay cells, which shift mode's hold put there, another 370 ps. Sign-off's slack check of the top, which reads the partition's timing
views and not its netlist, passed these paths. They carry data only while scan_en shifts, where they pass by 3.97 ns.

Checks alone after signoff-5
----------------------------

Runs of single checks with their own output folders, not sign-off runs:

- The partition's power check on route-3, with a copy of the functional constraints whose ``create_clock`` for
  core_clk names the ``scan_clk`` port too (the pin carries the core clock in that mode since commit 7f5d282):
  PASS, 5 of 5 items, 13.15 mW. The same copy passed sdc (22 of 22), clocks, constrained, exceptions and slack
  (30 of 30). The committed constraints do not have this change yet: it changes the partition's flow input, so it
  needs a new layout and whole runs of both levels, which were not run.
- The top's power and ir checks on route-18: ir PASS, VSS 1.663% (11.6 mV) and VDD 1.558% (10.9 mV), both at
  bank 5's upper macro.

Partition, signoff-6 (stopped)
------------------------------

Layout route-4 (commit 1e1f4dd, the core clock on the ``scan_clk`` port in the functional constraints, read by
synthesis too), ``signoff run signoff/lupine_port.toml --record -j 8``. It was stopped after 1 h 21 min, during
power, once route-4 was replaced (its synthesis had lost the line registers' clock gates; see the routing record).
Until then 24 checks had passed: lock, placement, size, structure, design, grid, crossings, equiv, lvs, coverage,
rtl, electrical, parasitics, corners, slack (30 of 30), bench (17 of 17), routing, drc, exceptions, constrained,
clocks (13 of 13), sdc (22 of 22), mutants and gatesim (24 of 24). power and ir did not finish, so the run has no
verdict.

Partition, signoff-7
--------------------

Layout route-5 (commit 4d96358: the core clock on ``core_clk`` and ``scan_clk`` in the functional constraints, on
``core_clk`` alone in synthesis), ``signoff run signoff/lupine_port.toml --record -j 10``; 2 h 15 min, with the top's
layout route-20, a slack and clocks run of the top and the project's measurements beside it. Excerpt of the
command's output:

::

    PASS  lock, placement, size, structure, design, grid, equiv, parasitics, electrical, corners, slack (30 of 30)
    PASS  crossings, lvs, rtl, coverage, bench (17 of 17), routing, exceptions, constrained, clocks (13 of 13)
    PASS  sdc          22 of 22 items passed, 1951 s
    PASS  drc          3 of 3 items passed, 2042 s
            note: the deck ran on 48 of the die's 238 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2264 s
    PASS  gatesim      24 of 24 items passed, 7171 s
    FAIL  power        5 of 6 items passed, 7888 s
            fail pending/*: nothing fails under the pending row lupine_port:power: remove the row
    FAIL  ir           2 of 3 items passed, 8090 s
            fail pending/*: nothing fails under the pending row lupine_port:ir: remove the row
    SIGNOFF FAIL lupine_port (not signed off): 24 passed; failed: power, ir; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of signoff-7
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +16.1 ps (functional, SS: the receive path's shifted cell word into ``follow_delta_check[15]``)
   * - hold slack, worst
     - +9.9 ps (FF, both modes, a scan path between two receive counters)
   * - power (workload, typical corner)
     - 13.28 mW; the workload runs core_clk and scan_clk at 0.8889 ns and line_clk at 1.2214 ns, as the functional
       mode signs them off
   * - static IR drop
     - VDD 0.227% (1.59 mV), VSS 0.230% (1.61 mV), limit 0.5%
   * - coverage
     - 99.8% of lines, 99.4% of branches
   * - mutants
     - 100%, 90.0% of control mutants
   * - clock slew, latency and skew
     - 26.4 ps; 294.2 ps (line clock); 86.3 ps
   * - cells
     - 41,727 synthesized, 53,978 placed; 12,081 um2 of cells, 55.1%

Every check that judges the design passed: power and ir passed each of their own items, and failed only on the
rows for them that ``signoff/pending`` still listed from signoff-5, since sign-off fails a pending row under which
nothing fails. The rows were removed after the run. The run is no SIGNOFF PASS, and the partition needs a whole run
again; the top's levels check cannot pass before it.

Top, signoff-top-4
------------------

Layout route-20 on the partition's route-5 (commit 4d96358), ``signoff run signoff/lupine_sar.toml --record -j 12``;
2 h 19 min, with the project's measurements beside it for its first half hour. Excerpt of the command's output:

::

    PASS  lock, size, design, structure, bench (25 of 25), placement, coverage, crossings, grid, equiv, rtl, macros
    PASS  parasitics, electrical, slack (36 of 36), corners, gatesim (24 of 24), power (12 of 12), mutants
    PASS  ir           2 of 2 items passed, 2591 s
    PASS  lvs          7 of 7 items passed, 3025 s
    PASS  routing      6 of 6 items passed, 3249 s
    PASS  exceptions, clocks (13 of 13), constrained (19 of 19), sdc (30 of 30), 5621 s
    PASS  drc          3 of 3 items passed, 8327 s
            note: the deck ran on 560 of the die's 2800 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail lupine_port: build/signoff/lupine_port/report.json says FAIL [open: signoff-7, ...]
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN lupine_sar (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table:: Figures of signoff-top-4
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +4.6 ps (functional, SS: the port-active register of partition 7 into its ``core_rst_n`` pin); estimate
   * - hold slack, worst
     - +15.6 ps (FF); estimate
   * - port throughput, lowest port
     - 104.79 Gb/s
   * - power (workload, typical corner)
     - 237.1 mW
   * - static IR drop
     - VSS 1.671% (11.7 mV), VDD 1.565% (11 mV), both at bank 5's upper macro; limit 2%
   * - coverage; mutants
     - 99.4% of lines, 98.6% of branches; 90.0% killed, 90.0% of control mutants
   * - clock slew, latency and skew
     - 33.0 ps; 546.5 ps; 134.9 ps
   * - cells
     - 77,184 placed; 71.0% utilization

levels is the only open item: it reads the partition's report of signoff-7, which failed on the stale pending rows
for power and ir. Every other check of the top passed.

Partition, signoff-8
--------------------

Layout route-7 (commit a612ba6: the RTL mends of commit 673770b and ``scan_en`` buffered at its pin),
``signoff run signoff/lupine_port.toml --record -j 9``; 1 h 32 min, with the top's layouts route-22 and route-23, a
repair round of the top, two slack runs of the top, the project's measurements and the landing check beside it.
Excerpt of the command's output:

::

    PASS  lock, placement, size, structure, design, equiv, lvs, parasitics, electrical, corners, slack (30 of 30)
    PASS  grid, crossings, bench (17 of 17), rtl, drc, routing, exceptions, constrained, clocks, sdc (22 of 22)
            note: the deck ran on 51 of the die's 255 windows; --seed draws others
    PASS  coverage     3 of 3 items passed, 1541 s
    PASS  mutants      2 of 2 items passed, 1815 s
    PASS  gatesim      24 of 24 items passed, 4668 s
    PASS  power        5 of 5 items passed, 5402 s
    PASS  ir           2 of 2 items passed, 5524 s
    SIGNOFF PASS lupine_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of signoff-8
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +27.2 ps (functional, SS: an egress FIFO row into ``ltx_data[2]``)
   * - hold slack, worst
     - +8.5 ps (FF, shift: ``scan_en`` into a transmit counter's enable); +10.3 ps in the functional mode
   * - power (workload, typical corner)
     - 13.45 mW
   * - static IR drop
     - VDD 0.207% (1.45 mV), VSS 0.236% (1.65 mV), limit 0.5%
   * - coverage
     - 99.8% of lines, 99.4% of branches (99.6% and 99.1% by the top's bench alone)
   * - mutants
     - 96.7%, 95.0% of control mutants (93.3% and 95.0% by the top's bench alone)
   * - clock slew, latency and skew
     - 30.0 ps; 290.8 ps (line clock); 84.2 ps
   * - cells
     - 42,267 synthesized, 55,367 placed; 12,252 um2 of cells, 54.2% of a die of 164.16 x 142.56 um

The partition is signed off on route-7. The extra bench's six runs (stale, table_write, imp_count, reset_quiet,
link_restart, credit_load) count in coverage and mutants and passed with no mutant on.

Project's measurements, measure-8
---------------------------------

``make -k measure control-outputs MEASURE_STAGE=final MEASURE_THREADS=2`` and ``make clock-report-port
MEASURE_STAGE=final``, scripts and flow of commit 6f513bb, on the partition's route-7 and the top's route-23 after
its sign-off repair round, beside signoff-8 and signoff-top-5.

.. list-table::
   :header-rows: 1

   * - Target
     - Verdict
     - Figures
   * - scan shift, partition and top
     - pass
     - 8 chains each
   * - clock report, top, SS
     - pass
     - core_clk 513.3 to 552.7 ps over 128,182 sinks, skew 39.4 ps, 22.2 ps in each partition; trunk 338.3 to
       354.1 ps (15.8 ps); cfg_clk +13.1 ps from core_clk's mean of 531.6 ps; line clocks 286.3 to 303.7 ps
   * - clock report, top, FF
     - pass
     - cfg_clk -23.2 ps from core_clk's mean of 354.4 ps; trunk 230.1 to 242.9 ps (12.9 ps); skew 44.6 ps
   * - clock report, partition alone, SS
     - pass
     - core_clk 181.1 to 203.3 ps from its pin (share 210 ps), skew 22.2 ps; line_clk 283.7 to 300.9 ps, skew 17.2 ps
   * - flat timing, functional, SS
     - pass
     - setup +2.1 ps (``scan_lockup_7_0`` into partition 0's answer buffer scan input), hold +33.4 ps
   * - flat timing, functional, FF
     - pass
     - setup +172.7 ps, hold +11.1 ps
   * - flat timing, shift mode, SS and FF
     - pass
     - setup +3,438.7 ps; hold +33.4 ps (SS) and +1.8 ps (FF)
   * - measures, partition
     - pass
     - utilization 54.2%, SLVT 3.5% of 55,367 cells, static drop VDD 0.241%, VSS 0.252% (limit 0.5%)
   * - measures, top
     - pass
     - channels 10.37 um at most, SLVT 10.9% of 72,930 cells, static drop VDD 1.541%, VSS 1.844% (limit 2.0%)
   * - four-state run of the top
     - pass
     - no control output unknown after reset, with no port provisioned and with all provisioned
   * - fault targets
     - pass
     - each bad input failed for its own cause: a chain with a broken link, 8 registers with no clock edge,
       105,112 drivers without parasitics, a feed point on no strap

Every target passes. The chain inputs that measure-7 missed by up to 84.6 ps pass the core period on route-23,
the worst of them by 2.1 ps; the paths were not compared with route-20's, so what moved them is not known, and
the margin is thin. The top's measures feed
VSS at 630 points of the bump list in the top's sign-off configuration, which was generated for the 397.44 um die
of route-20; on route-23's 406.08 um die the generator gives 18 more VSS points, so the figure is slightly
pessimistic.

Top, signoff-top-5 (stopped)
----------------------------

Layout route-23 with its sign-off repair round (commit 4e78c68), ``signoff run signoff/lupine_sar.toml --record -j
12``. It was stopped after 1 h 11 min, when drc had failed on the GDS itself:

::

    PASS  lock, size, structure, placement, design, crossings, bench (25 of 25), equiv, grid, macros, coverage, rtl
    PASS  parasitics, electrical, slack (36 of 36), corners, gatesim (24 of 24), power (12 of 12), exceptions
    PASS  clocks (13 of 13), constrained (19 of 19), sdc (30 of 30), levels, goals
    FAIL  drc          1 of 47 items passed, 3317 s
            fail gds/wires: 1973371 wires, vias or pins of the database are missing from the GDS: on M1 at 344.979 149.229 um, ...
            fail gds/cells: 373432 cells differ between the GDS and the database: ...

The repair round had been run in a copy of the build folder one level deeper, and its layout copied back. The GDS
merge's technology file names the LEFs by paths relative to the DEF's folder, so in the copy they pointed nowhere,
and the merge streamed the top without its cells' and vias' layouts, with only warnings. The technology file and
the GDS were made again in ``build/`` (the merge's log has no warning beyond the register file macro, which has no
layout), and the whole run was started again as signoff-top-6. levels passed here for the first time since
signoff-top-2, on the partition's signoff-8.

Top, signoff-top-6
------------------

Layout route-23 with its sign-off repair round and the GDS made again in ``build/`` (commit 4e78c68 for the layout;
records of later commits), ``signoff run signoff/lupine_sar.toml --record -j 13``; 1 h 09 min, with the landing
check beside it. Excerpt of the command's output:

::

    PASS  lock, size, structure, placement, bench (25 of 25), grid, crossings, design, equiv, macros, rtl, coverage
    PASS  parasitics, electrical, corners, slack (36 of 36), gatesim (24 of 24), mutants, power, lvs, ir, routing
    PASS  clocks, exceptions, constrained, sdc, drc, levels, goals
            note: the deck ran on 574 of the die's 2870 windows; --seed draws others
    SIGNOFF PASS lupine_sar: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of signoff-top-6
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of modes and corners
     - +4.3 ps (functional, SS: ``scan_lockup_7_0`` into partition 0's chain input, the bound of one core period);
       estimate
   * - hold slack, worst
     - +16.0 ps (FF); estimate
   * - port throughput, lowest port
     - 104.81 Gb/s, every framer answering at the latest cycle its contract allows
   * - power (workload, typical corner)
     - 236.7 mW
   * - static IR drop
     - VSS 1.777% (12.4 mV), VDD 1.608% (11.3 mV), both at bank 5's upper macro; limit 2%; fed at the 648 VDD and
       630 VSS points of the configuration's bump list
   * - coverage; mutants
     - 99.4% of lines, 98.7% of branches; 86.7% killed (26 of 30), 90.0% of control mutants (18 of 20)
   * - clock slew, latency and skew
     - 29.5 ps; 543.4 ps; 97.6 ps
   * - cells
     - 33,337 synthesized by sign-off's count, 72,930 placed; 71.4% utilization; DRC 0

Both levels are signed off: the partition by signoff-8 and the top by signoff-top-6, whose levels check read
signoff-8's report.
