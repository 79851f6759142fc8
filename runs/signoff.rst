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
