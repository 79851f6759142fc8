lupine-sar integration notes
============================

lupine-sar is delivered as one hardened top, ``lupine_sar``, which contains eight placements of the hardened
partition ``lupine_port``. The chip places sixteen instances of the top. Each top is handed over with its GDS,
LEF, Liberty for each corner, netlist, SPEF and the SDC of both modes, and with a clock report giving insertion,
skew and trunk arrival per region. The partition's views are delivered as well, because the top reads them as a
hardened block. The ports, registers and protocols are specified in the lupine-sar interface, and the sizes in the
lupine-sar specification.

Clocks
------

``core_clk`` and ``cfg_clk`` come from the chip PLL, 2:1 synchronous with rising edges aligned at the block's
pins. Every core_clk register and macro of the block has an insertion between 460 and 560 ps at the slow corner,
and the fabric and framer neighbours balance their own trees to that window. ``cfg_clk`` is balanced inside the
block to the core tree's mean. Each ``line_clk<p>`` comes from port p's framer, is asynchronous to all other
clocks and enters beside the port's pins. ``scan_clk`` runs at 100 MHz in shift mode only.

The boundary budgets, as input and output delays in the constraints, are below. They are part of each neighbour's
budget as well.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Input delay
     - Output delay
   * - ``fab_tx<p>_*``, ``fab_rx<p>_*``, ``fab_sync``
     - ``core_clk``
     - 445 ps
     - 445 ps
   * - ``lrx<p>_*``, ``ltx<p>_*``
     - ``line_clk<p>``
     - 550 ps
     - 490 ps
   * - ``axi_*``
     - ``cfg_clk``
     - 710 ps
     - 710 ps

The fabric pins go straight to the partition, which registers them, and the top adds only the port-active mask on
the outputs. The line pins go straight to the partition with no top logic.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``line_rst_n<p>`` are asynchronous at the pins and synchronized inside. Each must
be held low for at least 16 cycles of its own clock, with that clock running, and they may be released in any
order. The line clock of a port must run while the core reset is held, because the port's line side is reset
through a synchronizer on that clock. Until it has run, that port's ``lrx`` and ``ltx`` outputs are unknown.

After the core reset no port is provisioned, every partition is held in reset behind a closed gate, and the slot
counter waits for ``fab_sync``. The AXI slave takes its first transaction 16 cycles after the core reset ends. A
reset of one domain alone is described in the specification (Resets).

Bring-up
--------

1. Release the resets with all clocks running.
2. Send ``fab_sync`` at the start of slot 0 of the fabric's frame. Its later pulses may continue, and one that
   disagrees with the count is only counted.
3. Write PLAYOUT_DELAY as the specification derives it (Playout window, guards and delay).
4. Provision each port, configure it and wait for its links and framer flush, as the interface describes
   (Provisioning and removal).

A port is removed by clearing its bit in PORT_PROVISION. Its neighbours see ``fab_rx<p>_up`` fall, and when the
port is provisioned again both links restart at 32 credits. PLAYOUT_DELAY can be changed only while no port is
provisioned.

Port masking
------------

The top holds a registered port-active bit for each port. It masks with it every partition output that the top
uses: ``wr_*``, ``rd_*``, ``csr_ready``, ``csr_rdata``, ``csr_error``, and the fabric outputs ``ftx_valid``,
``ftx_first``, ``frx_credit`` and ``frx_up``. An unprovisioned port therefore shows its fabric outputs low,
including ``fab_rx<p>_up``, whatever the state of its gated clock. Configuration access to such a port completes
with SLVERR.

Pins by edge
------------

The outline is wide, about 1.6:1 (see Floorplan in the specification for the current estimate). Ports 0 to 3 face
the north edge and ports 4 to 7 the south edge, west to east in both rows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north, in front of partition p (p = 0 to 3)
     - ``lrx<p>_*``, ``ltx<p>_*``, ``fab_rx<p>_*``, ``fab_tx<p>_*``, ``line_clk<p>``, ``line_rst_n<p>``, grouped in
       that order from west to east
   * - south, in front of partition p (p = 4 to 7)
     - the same groups for port p, in the mirrored order of the south row
   * - west, at the band
     - ``axi_*``, ``core_clk`` at the centre, ``cfg_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``fab_sync``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Each port's line and fabric pins sit together in front of the partition that serves them, so the framer and
fabric neighbours of port p connect within one partition's width.

Abstracts
---------

One partition abstract serves all eight placements. The south row uses it mirrored about the x axis, so its band
edge faces north. The partition uses routing layers M1 to M6 and has its supply pins on M6. The top uses M1 to M7
for signals and M8 and M9 for power, and is fed from a bump grid on M9 that is denser over the band. Sign-off adds
2.0 mW for each of the 16 macros. Static IR drop is shared as 0.5% inside the partition and 2.0% in the top, and a
chip that feeds the top with more drop than that must take it from the top's share.

The timing views of the partition are made for each corner from its own constraints. The top's timing is signed
off with the partition views and checked flat across the hierarchy with the partition's parasitics.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1. ``scan_mode`` selects ``scan_clk`` for the core and cfg roots
and for every partition's line clock root, and it changes only while the clocks are stopped. A partition's
``scan_clk`` pin is fed from its regional gate, with its ``core_clk`` pin, so its line registers shift on the same
clock path as its core registers. ``scan_en`` is also
the test enable of every clock gate, so the regional gates and macro clock gates pass the shift clock. The top has
eight chains. Chain i runs through the top's own segment i and then through chain i of each partition, in the
order given in the specification (Scan). After shift the block must be reset with ``core_rst_n`` before functional use. A port can then be
provisioned at once.
