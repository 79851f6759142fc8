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
