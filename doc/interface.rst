lupine-sar interface
====================

This document specifies what is seen at the ports and registers of ``lupine_port`` and ``lupine_sar``. The sizes
and their derivations (LA, B, G, G3, D_MIN, D_MAX, W and the FIFO depths) are in the lupine-sar specification
and are referred to here by name.

A cycle is a ``core_clk`` cycle unless a line cycle is named. A signal is on the pins in cycle x when it is driven
from a register loaded at the edge that starts cycle x, and the receiver samples it at the edge that ends cycle x.
Cycle 4c is the cycle in which a partition's ``slot_count`` and ``slot_phase`` pins show slot c, phase 0. All
resets are active low.

Partition ports
---------------

.. list-table:: ``lupine_port``
   :header-rows: 1
   :widths: 18 6 6 12 58

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - gated core clock from the top's regional gate
   * - ``line_clk``
     - in
     - 1
     -
     - this port's line clock, 818.7 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, muxed into the line clock root in shift mode; the top drives it from the net of ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous port reset from the top, already synchronized
   * - ``line_rst_n``
     - in
     - 1
     - async
     - raw line reset, synchronized inside on the line clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in shift mode, selects ``scan_clk`` for the line clock root
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - chain ends, inserted after synthesis (``scan_out`` is 0 in RTL)
   * - ``lrx_req``
     - out
     - 1
     - line_clk
     - request to the framer, one cycle per request
   * - ``lrx_req_chan``
     - out
     - 6
     - line_clk
     - channel of the request
   * - ``lrx_flush``
     - out
     - 1
     - line_clk
     - framer must discard every pending request, held until ``lrx_flush_ack``
   * - ``lrx_flush_ack``
     - in
     - 1
     - line_clk
     - framer has discarded its pending requests, a level while ``lrx_flush`` is high
   * - ``lrx_valid``, ``lrx_first``
     - in
     - 1, 1
     - line_clk
     - answer beat valid, beat 0 of a chunk
   * - ``lrx_empty``
     - in
     - 1
     - line_clk
     - empty answer, alone or in the cycle of a beat 0
   * - ``lrx_data``
     - in
     - 128
     - line_clk
     - chunk beat
   * - ``ltx_valid``, ``ltx_first``
     - out
     - 1, 1
     - line_clk
     - egress beat valid, beat 0 of a chunk
   * - ``ltx_chan``
     - out
     - 6
     - line_clk
     - channel of the chunk
   * - ``ltx_ais``
     - out
     - 1
     - line_clk
     - the chunk is ODU AIS (data all ones)
   * - ``ltx_data``
     - out
     - 128
     - line_clk
     - egress beat
   * - ``ftx_valid``, ``ftx_first``
     - out
     - 1, 1
     - core_clk
     - fabric link out beat valid, beat 0 of a cell
   * - ``ftx_data``, ``ftx_hdr``
     - out
     - 128, 16
     - core_clk
     - beat data and header sideband
   * - ``ftx_credit``
     - in
     - 1
     - core_clk
     - one credit returned per cycle high, ignored until the count is loaded
   * - ``ftx_up``
     - in
     - 1
     - core_clk
     - far receiver is up. A rise loads 32 credits, a fall restarts this port's receiver
   * - ``frx_valid``, ``frx_first``
     - in
     - 1, 1
     - core_clk
     - fabric link in beat valid, beat 0 of a cell
   * - ``frx_data``, ``frx_hdr``
     - in
     - 128, 16
     - core_clk
     - beat data and header sideband
   * - ``frx_credit``
     - out
     - 1
     - core_clk
     - one credit returned per cycle high, never while ``frx_up`` is low
   * - ``frx_up``
     - out
     - 1
     - core_clk
     - this receiver is up, with all entries free at each rise
   * - ``wr_valid``
     - out
     - 1
     - core_clk
     - reorder buffer write beat
   * - ``wr_pos``, ``wr_entry``
     - out
     - 2, 5
     - core_clk
     - position j and entry e of the beat
   * - ``wr_data``
     - out
     - 128
     - core_clk
     - beat data
   * - ``rd_valid``
     - out
     - 1
     - core_clk
     - playout read request
   * - ``rd_pos``, ``rd_entry``
     - out
     - 2, 5
     - core_clk
     - position j (the phase of the cycle) and entry e read
   * - ``rd_data``
     - in
     - 128
     - core_clk
     - read data, on the pins 5 cycles after ``rd_valid``
   * - ``csr_valid``, ``csr_write``
     - in
     - 1, 1
     - core_clk
     - one-cycle request, 1 for a write
   * - ``csr_addr``, ``csr_wdata``
     - in
     - 12, 32
     - core_clk
     - byte offset in the port's 4 KiB window, write data
   * - ``csr_ready``
     - out
     - 1
     - core_clk
     - one-cycle response, exactly one per request
   * - ``csr_rdata``, ``csr_error``
     - out
     - 32, 1
     - core_clk
     - read data and error, valid with ``csr_ready``
   * - ``slot_count``, ``slot_phase``
     - in
     - 16, 2
     - core_clk
     - broadcast slot index and beat phase of this cycle
   * - ``slot_aligned``
     - in
     - 1
     - core_clk
     - the counter has been aligned by ``fab_sync``
   * - ``slot_delay``
     - in
     - 6
     - core_clk
     - playout delay D in slots, static while any port is provisioned

Top pins
--------

.. list-table:: ``lupine_sar``
   :header-rows: 1
   :widths: 30 8 62

   * - Name
     - Dir
     - Meaning
   * - ``lrx<p>_*``, ``ltx<p>_*`` (p = 0 to 7)
     - as partition
     - wired straight to ``u_port<p>``'s ``lrx_*`` and ``ltx_*``, on ``line_clk<p>``
   * - ``fab_tx<p>_valid``, ``_first``, ``_data``, ``_hdr``
     - out
     - ``u_port<p>``'s ``ftx_*``, wired straight, no top register
   * - ``fab_tx<p>_credit``, ``fab_tx<p>_up``
     - in
     - ``u_port<p>``'s ``ftx_credit`` and ``ftx_up``
   * - ``fab_rx<p>_valid``, ``_first``, ``_data``, ``_hdr``
     - in
     - ``u_port<p>``'s ``frx_*``, wired straight
   * - ``fab_rx<p>_credit``, ``fab_rx<p>_up``
     - out
     - ``u_port<p>``'s ``frx_credit`` and ``frx_up``, masked low while port p is not active
   * - ``line_clk<p>``, ``line_rst_n<p>``
     - in
     - port p's line clock and raw line reset
   * - ``fab_sync``
     - in
     - one-cycle pulse on core_clk marking the start of slot 0
   * - ``core_clk``, ``cfg_clk``, ``scan_clk``
     - in
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``
     - in
     - raw resets, synchronized inside on their own clocks
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - scan control and chains
   * - ``axi_*``
     - as AXI4-Lite
     - configuration slave on ``cfg_clk``, 16-bit byte address, 32-bit data

The ``fab_tx<p>`` outputs of a port that is not active are held low by the top.

Slot counter
------------

When ``fab_sync`` is on the pin in cycle k and the counter is not yet aligned, the top's counter reads slot 0,
phase 0 in cycle k + 1 and SLOT_STATUS[31] is set. The broadcast to the partitions has a register depth of two
(``BROADCAST_DEPTH`` in ``lupine_sar``), so every partition's pins show slot 0, phase 0 and ``slot_aligned`` high
in cycle k + 3. A later ``fab_sync`` in cycle k agrees if the counter reads slot 0, phase 0 in cycle k + 1 without
it. An agreeing pulse changes nothing. A disagreeing one increments SYNC_ERRORS and changes nothing.
``fab_sync`` is ignored while the core is in reset. Before the first ``fab_sync`` the counter runs from slot 0,
phase 0 after the core reset, and the slot pins and SLOT_STATUS[15:0] show it with ``slot_aligned`` and
SLOT_STATUS[31] low.

Framer bus, ingress
-------------------

The block sends requests and the framer answers every request once, in request order.

- A request is ``lrx_req`` high for one line cycle with ``lrx_req_chan``. Requests may come on consecutive
  cycles. No request is sent while the line side is in reset or ``lrx_flush`` is high.
- A chunk answer is four beats on four consecutive line cycles, with ``lrx_valid`` on all four and ``lrx_first``
  on beat 0. An empty answer is ``lrx_empty`` for one cycle, alone or in the cycle of a beat 0. In that cycle it
  answers the request before the chunk's. ``lrx_empty`` never comes on beats 1 to 3.
- Answer k starts (its beat 0, or its empty flag) no earlier than line cycle r + 1 and no later than max(r + 8,
  e + 1), where r is the cycle of request k on ``lrx_req`` and e the last cycle of answer k - 1. An empty flag in
  the cycle of a beat 0 ends answer k - 1 in the cycle that starts answer k. The framer answers with a chunk when
  it holds a complete 64-byte chunk of the channel, and with an empty answer otherwise.
- The 128 data bits of ``lrx`` beat b leave unchanged as ``ftx`` beat b of the cell.

.. list-table:: Framer answer outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - answer complete on the core side in time for its launch slot
     - launched as a data or idle cell
   * - answer too late for its launch slot (late framer answer)
     - an idle cell went out in the slot, the answer is discarded on arrival and counted in TX_LATE of its channel
   * - beat or empty flag with no request outstanding
     - discarded, FRAMER_ERRORS
   * - beat without ``lrx_first`` outside a chunk
     - discarded, FRAMER_ERRORS, no request answered
   * - ``lrx_first`` or ``lrx_empty`` inside a chunk
     - the beat is discarded, the answer in progress counts as an empty answer, FRAMER_ERRORS
   * - gap inside a chunk
     - the answer in progress counts as an empty answer at the gap, FRAMER_ERRORS. Each later beat of the chunk
       is then a beat outside a chunk, so a gap counts twice or more
   * - any beat or empty flag while the line side is in reset or ``lrx_flush`` is high
     - ignored, not counted

Flush handshake. The line side holds ``lrx_flush`` high while it is in reset, so after a line, core or port
reset the request to flush stands from the first cycle of the reset on. The framer then discards every pending request and any answer in progress, stops answering, and raises
``lrx_flush_ack``, which it holds while ``lrx_flush`` is high. The block lowers ``lrx_flush`` two line cycles after
the first cycle in which ``lrx_flush_ack`` is high on the pins and the line side is out of reset. The framer lowers ``lrx_flush_ack`` after ``lrx_flush`` falls, and
treats every request after that fall as new. ``lrx_flush_ack`` is ignored while ``lrx_flush`` is low. The block
waits for the acknowledgement without a time limit, and LINK_STATUS[10] shows that it is waiting.

Framer bus, egress
------------------

A chunk is four beats on four consecutive line cycles with ``ltx_valid`` on all four, ``ltx_first`` on beat 0,
and ``ltx_chan`` and ``ltx_ais`` constant over the chunk. AIS data is all ones. Chunks leave in playout order with
any gap between them. The framer accepts every beat, because the bus has no back-pressure. A reset ends
``ltx_valid`` within the bound of Resets at the pins, even in the middle of a chunk, and no beat of a chunk that
was already played follows it. The 128 data bits of ``frx`` beat b leave unchanged as
``ltx`` beat b.

Fabric link
-----------

Cells
~~~~~

A cell is four beats with ``valid`` on each, ``first`` on beat 0, 128 data bits and 16 header bits per beat. The
block launches the four beats of a cell on four consecutive cycles, with beat 0 in cycle 4t of its launch slot t.
An idle cell carries zero data.

.. list-table:: Header sideband, beat b of a cell
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - [15:0]
     - slot index of the launch slot
   * - 1
     - [15]
     - idle flag
   * - 1
     - [14:8], [7], [6:0]
     - destination port (chip-wide), 0, source port (PORT_ID)
   * - 2
     - [15:10], [9:7], [6:0]
     - source channel, 0, intermediate port
   * - 3
     - [15:0]
     - CRC-16 over the 48 bits {beat 0, beat 1, beat 2}, most significant bit first, polynomial 0x1021, initial
       value 0xFFFF, no reflection, no final inversion

For example, slot 0x1234 from port 3 channel 17 to port 9 through intermediate port 5 has beats 0x1234, 0x0903,
0x4405 and the CRC 0x21B6. The idle cell with the same fields has beat 1 0x8903 and CRC 0xFC8E. This CRC gives
0x29B1 over the ASCII string "123456789".

Receiving
~~~~~~~~~

The link may pause between cells and inside a cell, and keeps the beats of a cell in order. A beat with
``frx_first`` opens a cell, and an unfinished earlier cell is abandoned (freed if it claimed an entry, credited,
counted in FRAMING_ERRORS). A beat without ``frx_first`` while no cell is open is discarded and counted in
FRAMING_ERRORS, without a credit. A cell dropped at beat 0 (late, early or duplicate) stays open until its last
beat, and its later beats are discarded without a count in FRAMING_ERRORS. A cell dropped at beat 0 that is cut
short counts in FRAMING_ERRORS and is not credited again. The window of beat 0 and beat 3 uses the slot pins in the cycle in which that beat
is on the ``frx`` pins. The outcomes are given in the specification (Receive and write, Playout).

Credits and link state
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``ftx_credit``
     - each cycle high returns one credit. The counter (0 to 32) saturates at 32 and counts CREDIT_OVERFLOW.
       Pulses are ignored while the counter is not loaded, and in the cycle in which it loads
   * - ``ftx_up`` low
     - low on the pins in cycle k: no launch decision from cycle k + 1 on sends a cell, and the counter is 0 from
       cycle k + 2 (active phases count NO_CREDIT). A cell already started finishes its four beats. The counter
       is armed for one load
   * - counter load
     - the counter is armed by the port's reset and by ``ftx_up`` low. Armed, it loads 32 in the first cycle x
       in which ``ftx_up`` was high on the pins in cycle x - 1 and ``frx_up`` is high on the pins in cycle x, and
       holds 32 from cycle x + 1. A level of ``ftx_up`` without a new rise never loads it again
   * - launch
     - a cell leaves only when the counter is above 0 at its launch decision, and it takes one credit
   * - ``frx_credit``
     - one pulse per received cell, when its entry is freed or when it is dropped, at most one pulse per cycle,
       and only while ``frx_up`` is high. A credit is on the pins at most (credits pending + 3) cycles after its
       event. The event is in cycle m + 2 for a cell dropped, failed at beat 3 or abandoned by a beat on the
       ``frx`` pins in cycle m, and in cycle 4c + 2 for an entry freed by the playout decision in slot c. Credits pending when ``frx_up`` falls and credits of events while it is low are discarded
   * - ``frx_up`` fall
     - low while the port is in reset. ``ftx_up`` low on the pins in cycle k restarts the receiver: ``frx_up`` is
       low on the pins from cycle k + 2, or from cycle R + 33 if it rose in cycle R and k + 2 is earlier. Beats
       on the ``frx`` pins from the cycle two cycles before ``frx_up`` is low are discarded without a credit and
       without a count, the open cell is abandoned, and its claimed entry stays ``receiving`` until its playout.
       Stored entries are played and freed as usual
   * - ``frx_up`` rise
     - only with all 32 entries free and after Q = 32 quiet cycles: high no earlier than cycle R0 + 33 for a
       reset released in cycle R0 (first cycle out of reset), m + 35 for the last beat on the ``frx`` pins in
       cycle m (beats while it is low count too), and k + 35 for a restart on ``ftx_up`` low in cycle k. Entries
       freed and credits sent also restart the count, and no rise comes in a cycle in which the count restarts. A
       fall of ``ftx_up`` in cycle k thus meets only a rise in cycle k + 1 or earlier, which the fall row then
       ends. Two inputs are not seen before a rise: a beat on the ``frx`` pins in the cycle before it, which the
       neighbour never sends while ``frx_up`` is low, and a fall of ``ftx_up`` in cycle R0, after which the rise
       comes in cycle R0 + 33. The rise never waits for ``ftx_up``. Each rise stands for 32 credits
   * - neighbour
     - the far transmitter sends nothing while our ``frx_up`` is low, sets its count to 0 when it falls and to 32
       on a rise seen while its own receiver is up. The far receiver restarts when our ``frx_up`` falls. The link
       latency each way, pin to pin with the neighbour's registers, is at most 12 cycles
   * - first flag
     - after a link reset a cell is taken only from a beat with the first flag

Reorder buffer ports
--------------------

A beat on the ``frx`` pins in cycle m that is to be stored is on the ``wr_*`` pins in cycle m + 3, with ``wr_pos`` =
(f + b) mod 4 and ``wr_entry`` = s mod 32. No write is made for late, early or duplicate cells, for beats of a
cell after it is abandoned, for framing errors, or for beats 1 to 3 of an idle cell. Beat 3 is written whatever
its checks give, because a failing cell's entry is freed and the word is never played. There is at most one write
per cycle. The top writes the
beat into bank {p[2], (p[1:0] + ``wr_pos``) mod 4} at word {p[1:0], ``wr_entry``} at edge m + 6 when the bank is
free, or up to W cycles later. Each port has a queue register and, for each bank of its half, a store of 2 beats
behind it. A beat whose store is full is dropped and counted in WRQ_OVERFLOW[p]. Under the fabric contract no store
fills.

For the playout of ps = c - D with a valid data cell in an active phase, ``rd_valid`` is on the pins in cycles
4c + 4 + j for j = 0 to 3, with ``rd_pos`` = j and ``rd_entry`` = ps mod 32. The top returns the word on
``rd_data`` in cycle x + 5 for ``rd_valid`` in cycle x. ``rd_data`` is undefined in other cycles.

Configuration bus
-----------------

The top sends at most one request to a partition at a time. ``csr_valid`` is high for one cycle with
``csr_write``, ``csr_addr`` and ``csr_wdata``. The partition answers with ``csr_ready`` for one cycle, 1 to 8
cycles after ``csr_valid`` (in cycles v + 1 to v + 8), with ``csr_rdata`` (0 for a write) and ``csr_error``. A
write has taken effect on traffic and on later reads by the cycle of its ``csr_ready``. ``csr_error`` is set for
an undefined offset, an offset with bits [1:0] not zero, a write to a read-only register, or an illegal value. A
request with ``csr_error`` has no effect. The partition accepts a request in the first cycle after its reset ends.

AXI4-Lite
---------

The slave serves one transaction at a time. It starts a write when ``axi_awvalid`` and ``axi_wvalid`` are both
high, and raises ``axi_awready`` and ``axi_wready`` together in the next cycle. It starts a read when
``axi_arvalid`` is high and no write is ready to start, and raises ``axi_arready`` in the next cycle. When a write
and a read are both ready in one idle cycle the write is served first. A response is held until ``axi_bready`` or
``axi_rready``. After its handshake in ``cfg_clk`` cycle h the slave raises the ready of a waiting transaction
in cycle h + 2 or h + 3. The response comes within 16 ``cfg_clk`` cycles after
``axi_awready`` or ``axi_arready``. ``axi_awprot`` and ``axi_arprot`` are ignored. The response is OKAY or SLVERR (2'b10), and SLVERR means no
effect. It is given for:

- an address outside the defined registers (0x9000 to 0xFFFF included), or with bits [1:0] not zero,
- a write with ``axi_wstrb`` other than 4'b1111, or to a read-only register,
- an illegal value (see the register tables),
- an access to a port window whose port is not active, is in reset or has a sequence busy,
- any access while the core is in reset, and a transaction in flight when the core reset comes.

During the 16 cycles after a core reset, while the gates are forced open, the slave holds a new transaction and
starts it afterwards.

Registers
---------

Every register is 32 bits, and unlisted bits read as 0 and are ignored on writes. The top's registers are on the
ungated core clock and reset by the core reset only. A port's registers are reset by its port reset, so they read
their reset values after every provisioning. Counters are read-only, count from 0 and wrap at 2^32.

.. list-table:: Top registers, 0x0000 to 0x0FFF
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C530001
     -
   * - 0x004
     - PORT_PROVISION
     - RW
     - 0
     - [7:0] port p provisioned. A change of bit p from 0 to 1 starts provisioning, from 1 to 0 removal. A write
       that changes a bit whose sequence is busy is SLVERR
   * - 0x008
     - PORT_STATUS
     - RO
     - 0
     - [7:0] port active, [15:8] sequence busy, [16] band gate open
   * - 0x00C
     - PLAYOUT_DELAY
     - RW
     - 16
     - [5:0] D. SLVERR if any port is provisioned, active or busy, or if the value is outside D_MIN to D_MAX
   * - 0x010
     - SLOT_STATUS
     - RO
     - 0
     - [31] aligned, [15:0] slot count of the top's counter
   * - 0x014
     - SYNC_ERRORS
     - RO
     - 0
     - disagreeing ``fab_sync`` pulses
   * - 0x020 + 4p
     - WRQ_OVERFLOW[p]
     - RO
     - 0
     - beats of port p dropped at a full write queue

.. list-table:: Port p registers, base 0x1000 + 0x1000 p, offsets below
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - PORT_ID
     - RW
     - 0
     - [6:0] chip-wide port number, source in headers and checked as destination
   * - 0x004
     - IMP_COUNT
     - RW
     - 1
     - [7:0] intermediate ports, 1 to 128. 0 reads as 1, above 128 is SLVERR. A write restarts the
       round-robin at 0
   * - 0x008
     - LINK_STATUS
     - RO
     - 0
     - [5:0] ``ftx`` credits, [8] ``ftx_up`` as seen, [9] ``frx_up``, [10] framer flush pending
   * - 0x010
     - SKIPPED
     - RO
     - 0
     - phases skipped at the outstanding bound or during a flush
   * - 0x014
     - NO_CREDIT
     - RO
     - 0
     - cells not sent for want of a credit or of ``ftx_up``
   * - 0x018
     - CREDIT_OVERFLOW
     - RO
     - 0
     - ``ftx_credit`` pulses at a full counter
   * - 0x01C
     - FRAMER_ERRORS
     - RO
     - 0
     - framer protocol errors
   * - 0x020
     - FRAMING_ERRORS
     - RO
     - 0
     - stray fabric beats and abandoned cells. The later beats of a cell dropped at beat 0, and beats discarded
       while ``frx_up`` is low, are not counted
   * - 0x024 to 0x038
     - DROP_LATE, DROP_EARLY, DROP_DUPLICATE, DROP_CRC, DROP_MISDIRECTED, DROP_STALE
     - RO
     - 0
     - dropped cells by reason, in that order
   * - 0x03C
     - EG_OVERFLOW
     - RO
     - 0
     - chunks dropped at a full egress FIFO or while its line side is in reset
   * - 0x200 + 4k
     - connection table k (0 to 127)
     - RW
     - 0
     - [31] active, [13:8] channel, [6:0] destination. Active with a channel at or above CHANNELS is SLVERR
   * - 0x400 + 4k
     - egress calendar k (0 to 127)
     - RW
     - 0
     - [31] active, [5:0] channel. Active with a channel at or above CHANNELS is SLVERR
   * - 0x600 + 4c
     - EG_WEIGHT[c], c < CHANNELS
     - RW
     - 0
     - [9:0] AIS weight in 1/1024 chunk per played phase
   * - 0x800 + 32c
     - channel c counters, c < CHANNELS
     - RO
     - 0
     - +0x00 TX_CHUNKS, +0x04 TX_IDLE, +0x08 TX_LATE, +0x0C RX_PLAYED, +0x10 RX_AIS, +0x14 RX_DROPS

TX counters count by the connection table's channel of the phase. RX_PLAYED and RX_AIS count by the egress
calendar's channel. RX_DROPS counts dropped cells whose CRC was good, including stale ones, by the egress
calendar's channel of phase s mod 128 when that phase is active. A cell freed at its playout while still
receiving is not attributed. Every other offset of the window, including +0x18 and +0x1C of a channel, and
channels at or above CHANNELS, is undefined.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - two ports' writes on one bank in one cycle
     - round-robin grant per bank over the four ports' queues for that bank, the other beats wait in their
       queues, at most W cycles for a beat that entered its queue. Order between ports is free
   * - read and write on one bank in one cycle
     - no conflict, separate macro ports
   * - read and write of one word in one cycle
     - cannot happen for a cell inside the window, the guards keep every write before its read. The macro
       returns the old word
   * - a second cell for an occupied entry
     - dropped and credited, DROP_DUPLICATE. The first cell keeps the entry
   * - playout decision in slot c and beat 3 of that entry's cell on the ``frx`` pins in cycle 4c
     - the playout decision wins, one free, one credit, DROP_LATE once
   * - late framer answer
     - see Framer bus, ingress
   * - connection table write and the request decision of that phase
     - the decision uses the old or the new entry, order free. The launch uses the entry read at the request
       decision
   * - egress calendar or EG_WEIGHT write and the playout of that phase
     - old or new value, order free
   * - counter read and a counted event in the same cycles
     - the read returns the count at one cycle between ``csr_valid`` and ``csr_ready``, order free. An event is
       counted at most 20 cycles after the cycle that decides it
   * - PORT_ID or IMP_COUNT write under traffic
     - applies from the next cell launched or received after ``csr_ready``
   * - access to a port whose gate is closed, whose reset is held or whose sequence is busy
     - SLVERR from the top, the partition sees nothing
   * - AXI read and write pending together
     - the write first (see AXI4-Lite)
   * - ``ftx_credit`` pulse in the cycle in which the counter loads
     - ignored, the counter loads 32
   * - fall of ``ftx_up`` less than Q cycles after a rise of ``frx_up``
     - the receiver restarts when ``frx_up`` has been high for Q = 32 cycles
   * - an empty flag in the cycle of a beat 0
     - the empty answers the earlier request

Resets at the pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Outputs while held
     - After release
   * - ``core_rst_n``
     - every partition control output low (``frx_up``, ``frx_credit``, ``ftx_valid``, ``wr_valid``, ``rd_valid``,
       ``csr_ready``), and ``lrx_req`` and ``ltx_valid`` low and ``lrx_flush`` high within 12 line cycles of the
       reset on the pins. AXI responses SLVERR
     - no port provisioned, counter unaligned, AXI held for 16 cycles then served. Line sides flush their framers
   * - ``cfg_rst_n``
     - AXI ready and valid outputs low
     - transactions accepted in the first cycle after the synchronized reset ends
   * - ``line_rst_n<p>``
     - ``lrx_req`` and ``ltx_valid`` of port p low and ``lrx_flush`` high within 6 line cycles of the reset on the
       pins. Fabric pins unchanged
     - ``lrx_flush`` stays high until the handshake, requests after it. Beats on ``lrx`` before the handshake
       are ignored
   * - port reset (removal, or provisioning before release)
     - port p's fabric, ``wr``, ``rd`` and ``csr`` control outputs low, ``fab_rx<p>_up`` low. Its ``lrx_req`` and
       ``ltx_valid`` low and ``lrx_flush`` high within 12 line cycles of the reset
     - accepts configuration in the first cycle, ``frx_up`` rises 33 cycles or more later, framer flush as above

Provisioning and removal
------------------------

To provision port p, software writes PLAYOUT_DELAY if it must change (only while no port is provisioned), then
writes PORT_PROVISION with bit p set. The top opens the port's gate with its reset held, releases the reset 8
cycles later and sets PORT_STATUS active[p], and busy[p] is set in between. Software waits for active[p], then
writes PORT_ID, IMP_COUNT, the connection table, the egress calendar and EG_WEIGHT. Cells flow once LINK_STATUS
shows both links up and no flush pending, and the first active phase has been reached.

To remove port p, software may first clear its table entries, then writes PORT_PROVISION with bit p clear. The
top asserts the port's reset and clears active[p] at once, waits until the port's write queues are empty and no
configuration access to it is outstanding, and closes the gate. busy[p] is set until the gate is closed. The
port's configuration is lost, and its neighbours see ``frx_up`` fall.

Latencies for the testbench
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - ``fab_sync`` on the pin in cycle k, counter unaligned
     - partition slot pins at slot 0 phase 0 in cycle k + 3, SLOT_STATUS aligned from cycle k + 1
   * - launch slot t
     - ``fab_tx`` beat 0 in cycle 4t (k + 3 + 4t after the aligning ``fab_sync``), beats 1 to 3 in the next 3
   * - ``fab_rx`` beat in cycle m
     - ``wr_*`` in cycle m + 3, macro write at edge m + 6 plus any wait
   * - playout of slot ps, c = ps + D
     - entry sampled and freed in cycle 4c + 2, ``rd_valid`` in cycles 4c + 4 to 4c + 7
   * - ``rd_valid`` in cycle x
     - ``rd_data`` in cycle x + 5
   * - ``csr_valid`` in cycle v
     - ``csr_ready`` in one of cycles v + 1 to v + 8
   * - PORT_PROVISION bit set
     - port reset released 8 cycles after the gate opens
   * - port reset released
     - ``frx_up`` high no earlier than 33 cycles later, and 35 cycles after the last ``frx`` beat
