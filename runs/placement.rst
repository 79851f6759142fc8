Placement of both levels
========================

First run (place-1)
-------------------

The partition was placed with a stand-in for the ingress, which was not written yet, and reached +56.2 ps of
worst setup slack. The run showed that the flow and the checks work, and gave the first measured outline: a
partition of 172.8 x 146.9 um against the planned 95 x 81 um, because the partition has about 41,000 cells and
not 22,000 (see the channel sizing record). The top was placed at 734.4 x 388.8 um with that partition.

Its worst functional path missed by 131.6 ps, from the port-active register in the band to ``fab_tx7_valid`` on
the die edge::

    -131.6   10  u_port_control7.active -> fab_tx7_valid

The mask register shared its cycle with the 445 ps output budget across the whole partition. Each port now has
its own mask register, loaded with the sequencer's next state, which the placer puts beside the pins (commit
ee5d9ed).

The run also timed the scan chains in the functional mode (-948 ps, ``u_port4/scan_out`` to ``scan_out``). The
partitions' views carry no scan-enable condition, so case analysis on ``scan_en`` at the top cannot cut them. The
top's functional constraints now bound the joints between ``core_clk`` and each ``line_clk`` with a written
reason, and give ``scan_out`` a setup-only false path.

Second run (place-2)
--------------------

Full RTL, with the storage enables turned into 1,417 clock gates by synthesis (commit 9e4dd06 for the RTL,
b104882 for the flow). The partition placed at +38.5 ps with scan flops, clock gates, port buffers, 5% OCV and
the constraints' uncertainty, which meets the target of -44 ps (5% of the period). Hold is +20.3 ps before any
repair. Die 164.16 x 142.56 um, utilization 48.8%, 48,570 cells including 2,606 taps.

.. list-table:: Worst partition paths at placement
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Path
     - Unit
   * - +38.5
     - 21
     - ``u_pacing.sum_credit[0]`` to ``update_sum[12]``
     - AIS pacing accumulator
   * - +38.6
     - 17
     - ``beat_header[1]`` to ``u_receive.first_delta_check[15]``
     - receive window check
   * - +54.7
     - 20
     - ``slot_count_q[0]`` to ``follow_delta_check[15]``
     - beat-3 lateness check
   * - +59.0
     - 12
     - ``cell_data`` to ``u_launch.ftx_data[95]``
     - launch

The top placed at +47.2 ps with the partition's slow view, die 699.84 x 380.16 um, 50,170 cells including 6,963
taps, 64 lockup latches and 588 clock gates.

.. list-table:: Worst top paths through the crossbar and read path at placement
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - partition write pins to the write queue
     - +279.3
   * - write data into the macros
     - +268.6
   * - macro read data to the read data register
     - +286.8
   * - read data into the partitions' pins
     - +207.1

Not run yet: clock tree, hold repair, global and detailed routing, extraction. The slack above will move once
the clock tree replaces ideal clocks.

Landing check (ci-1)
--------------------

The landing check ran on a clean clone of commit 1b56c72 in 1,725 s: all eight steps passed. The bench check of
each level passed eleven runs and found ``bankstress`` failing as listed, with the workload printing
``FIGURE port_gbps 104.764``. Compiling the bench takes about 25 minutes of the 29; its generated code for the
bench module alone is 11.7 MB in one file.
