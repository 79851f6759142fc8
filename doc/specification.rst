lupine-sar specification
========================

lupine-sar is the ODU segmentation-and-reassembly block of an OTN switch chip, implemented on ASAP7. One
instance serves eight ODU4 ports. In the ingress direction each port pulls 64-byte chunks from its framer in
calendar order and launches each one as a four-beat cell on its fabric link, in the slot that the calendar gives
the chunk's channel. In the egress direction each port receives cells in any order, stores them in a shared
reorder buffer by slot index, and plays them to its framer in slot order after a fixed delay. A lost cell is
filled with ODU AIS.

The partition ``lupine_port`` holds one port's ingress and egress and is placed eight times (``u_port0`` to
``u_port7``). The top ``lupine_sar`` holds a middle band with the reorder buffer, the write crossbar, the read
path, the AXI4-Lite slave, the slot counter and the clock trunk with its nine regional gates. The ports, timing
at the pins and registers are specified in the lupine-sar interface.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - partition
     - ``lupine_port``
     - ``u_port0`` to ``u_port7``
     - 22,000 each
   * - top
     - ``lupine_sar``
     - one
     - 20,000 of its own

The parameter ``CHANNELS`` (channels per port) was planned at 32 and may lie from 16 to 48. It was set once,
after the first synthesis, to the value that brings the partition nearest 22,000 cells, which is 16: the
partition synthesized to 41,456 cells at 16 channels and 47,206 at 32, because its storage (answer buffer,
egress FIFO, tables) is fixed and only the counters scale. The counts are recorded in the run record on channel
sizing. Channel numbers are
6-bit fields everywhere, and a channel number equal to or above ``CHANNELS`` is invalid.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Reaches
   * - ``core_clk``
     - 888.9 ps
     - reference
     - trunk, nine regional gates, ungated top registers; behind its gate, each partition's ``core_clk`` and
       ``scan_clk`` pins
   * - ``cfg_clk``
     - 1777.8 ps
     - synchronous 2:1 with ``core_clk``, rising edges aligned
     - AXI4-Lite slave
   * - ``line_clk0`` to ``line_clk7``
     - 1221.4 ps
     - asynchronous to every other clock
     - partition p only, as its ``line_clk`` pin
   * - ``scan_clk``
     - 10 ns
     - shift mode only
     - root muxes of ``core_clk`` and ``cfg_clk``; through the core root and its regional gate, each partition's
       ``scan_clk`` pin

The modes are ``func`` and ``shift``. In ``shift`` the top's root muxes select ``scan_clk`` for ``core_clk`` and
``cfg_clk``, and each partition's mux selects its ``scan_clk`` pin for its line clock root. The top drives that pin
from the partition's gated core clock, the net of its ``core_clk`` pin, so that in ``shift`` both of the
partition's roots take ``scan_clk`` over one path and meet at its pins as the partition's own timing assumes. In
``func`` the pin's clock stops at the partition's mux. ``scan_mode`` changes only while the clocks are stopped. Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous paths.
Every line clock crossing goes through a synchronizer or a Gray-pointer FIFO.

The derivations below use Tc = 0.8889 ns (core cycle), Tl = 1.2214 ns (line cycle) and the slot S = 4 Tc =
3.5556 ns = 2.911 Tl.

Slot counter and calendar
-------------------------

A slot is four core cycles, and the beat phase is the core cycle's position within its slot. The top keeps a
16-bit frame-aligned slot counter. The first ``fab_sync`` after reset aligns it, and from then on it runs
freely. A later ``fab_sync`` that disagrees with the count is counted in SYNC_ERRORS and changes nothing, so
playout never moves under traffic. The top broadcasts the count and phase to the eight partitions through an
equal register depth, and every port sees the same slot in the same cycle. Until the first alignment nothing is
launched or played.

The calendar has 128 phases, and the phase of a slot is its index modulo 128 (the low seven bits). Each phase
carries at most one cell per port in each direction.

.. list-table:: Calendar rates
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - one phase
     - 1.125 Gb/s
     - 512 bits every 128 slots, 512 b / (128 x 3.5556 ns)
   * - all 128 phases
     - 144 Gb/s
     - one cell per slot
   * - line bus
     - 104.79 Gb/s
     - 128 b x 818.7 MHz, one chunk per 4 Tl = 4.886 ns, 0.72773 chunk per slot
   * - ODU4
     - 94 phases
     - 104.794 Gb/s / 1.125 Gb/s = 93.15, rounded up to 94 (105.75 Gb/s)

The 94 phases of an ODU4 offer 0.9% more than the line bus carries. The phases that the data cannot fill carry
idle cells, and AIS is sent only for a cell that was launched and lost.

Ingress
-------

Connection table and lookahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The connection table has one entry per phase: active bit, channel and destination port. In slot t the ingress
reads the entry of phase (t + LA) mod 128. If it is active, and fewer than B requests are outstanding, the
ingress sends a request for that channel to the framer. The entry's active bit, channel and destination are kept
in a decision table under the launch slot t + LA, and each issued request's launch slot and channel in a tag
queue. The launch uses only these kept values, so a table write after the request decision changes nothing in
that launch. If the bound is reached, the phase is skipped: no request is sent, the phase launches an idle cell in its slot, and SKIPPED counts it. The framer keeps
each channel's backlog, so a skip defers data and loses none. A request is outstanding from its issue until its
answer's last entry (beat 3, or the empty flag) has been read on the core side of the answer FIFO.

The framer answers every request in order, with a chunk of four beats on four consecutive line cycles or with an
empty flag. An empty flag may share a cycle with a beat 0, and it then answers the request before that chunk's
request. The framer contract (lupine-sar interface, Framer bus, ingress) bounds the answer time. An answer starts
within 8 line cycles of its request, or in the cycle after the previous answer if that ends later.

Outstanding bound B
~~~~~~~~~~~~~~~~~~~

B is set by Little's law so that the line bus can be kept busy. The unloaded round trip, from the request
register to the answer's last entry in the core read register, is the sum of the request crossing (2 Tc + 4 Tl),
the framer's 8 cycles and the four beats (12 Tl) and the answer crossing (1 Tl + 4 Tc). That is 6 Tc + 17 Tl =
26.10 ns. The request decision in phase 3 compares the answer rows visible in its own cycle, so an answer read in
another phase waits up to 3 Tc for it, and the loop from an answer to the request that takes its place is at most
9 Tc + 17 Tl = 28.76 ns. The bus moves one chunk per 4.886 ns, so 28.76 / 4.886 = 5.89 requests must be in
flight, and **B = 6**. The margin is under one line cycle, so a framer that answers later than its contract
lowers the port's throughput. A larger B would lengthen the worst round trip by 4 Tl per request, and LA with it.

Lookahead LA
~~~~~~~~~~~~

LA must cover the worst round trip with B requests outstanding, so that an answer from a framer that keeps its
contract is never late.

.. list-table:: Worst ingress round trip
   :header-rows: 1

   * - Step
     - Time
   * - request register and request FIFO write
     - 2 Tc
   * - write pointer synchronizer into line_clk, one missed edge included
     - 3 Tl
   * - request FIFO read and ``lrx_req`` register
     - 1 Tl
   * - framer and bus, to the end of the answer's beat 3, with B - 1 answers ahead
     - 4B Tl = 24 Tl
   * - answer FIFO write after the input register
     - 1 Tl
   * - write pointer synchronizer into core_clk
     - 3 Tc
   * - core read register
     - 1 Tc
   * - launch pipeline (decision, header and CRC, ``ftx`` register)
     - 3 Tc
   * - total
     - 9 Tc + 29 Tl = 43.42 ns = 12.21 slots

The bus term holds because requests leave at least one slot (2.911 Tl) apart. When request k is issued at most
B - 1 earlier answers are not yet received, and the oldest of them was requested at least five slots (14.6 Tl)
before k. The framer starts it within 8 cycles of its request, and one cycle of synchronizer jitter is added, so
it starts no later than request k reaches the bus. Five answers ahead plus answer k then end within 24 cycles.
With fewer answers ahead the bound is 11 to 19 cycles. Therefore **LA = 13** slots (46.22 ns), which leaves
2.80 ns of margin. Twelve slots would be 0.76 ns short.

Launch
~~~~~~

The cell of slot t leaves with beat 0 on the ``ftx`` pins in the cycle in which the partition's slot pins show
slot t, phase 0, and beats 1 to 3 follow in phases 1 to 3. Its answer must be in the core read register by the
start of phase 1 of slot t - 1.

.. list-table:: Launch in slot t
   :header-rows: 1

   * - Phase state at launch
     - Cell sent
     - Counted in
   * - inactive when its request would have been issued
     - none
     -
   * - no request decision, in slots s0 to s0 + LA after the first aligned slot s0
     - none
     -
   * - skipped (bound reached, or framer flush pending)
     - idle
     - SKIPPED, TX_IDLE
   * - empty answer
     - idle
     - TX_IDLE
   * - chunk complete on the core side in time
     - data
     - TX_CHUNKS
   * - answer not complete in time
     - idle, and the answer is discarded when it arrives
     - TX_LATE, TX_IDLE
   * - no credit, or ``ftx_up`` low
     - none, and the answer is discarded
     - NO_CREDIT. SKIPPED counts at the request decision, so a skipped phase counts in both

The intermediate port advances round-robin over 0 to IMP_COUNT - 1 with every launched cell, data or idle. The
header (slot index, idle flag, ports, channel and CRC) is given in the interface.

Ingress crossings
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Entries
     - Width
     - Derivation
   * - request FIFO, core to line
     - 8
     - 6
     - never more than B = 6 outstanding
   * - answer FIFO, line to core
     - 64
     - 130 (data, first, empty)
     - answers of requests from slots t - LA to t wait for launch, (LA + 1) x 4 = 56 entries, plus 4 for a late
       answer being discarded, 60
   * - decision table, core
     - 16
     - active, channel, destination
     - one row per launch slot in the lookahead, LA + 1 = 14, indexed by the launch slot modulo 16
   * - tag queue, core
     - 15
     - launch slot, channel
     - one per issued request in the lookahead, at most LA + 1 = 14

The answer FIFO takes one entry per line cycle. A lone empty flag is an entry with empty set. A beat 0 that shares
its cycle with an empty flag is one entry with both first and empty set. The FIFO depths are powers of two
because of the Gray pointers.

Fabric schedule contract
------------------------

The switch schedule outside the block gives each active phase of an egress port to exactly one source channel.
Each egress port therefore receives at most one cell per slot index, and exactly one cell, data or idle, for
every active phase of its egress calendar. The fabric delivers beat 0 of the cell of slot s in slots s + D - 31
to s + D - G at the receiving port (see Playout window), and keeps the four beats of a cell in order. A missing
cell therefore means a lost, late or corrupt one. When the contract is broken the block's outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Break
     - Outcome
   * - second cell for a slot index whose entry is occupied
     - the second cell is dropped, credited, counted in DROP_DUPLICATE
   * - cell for a phase that is inactive in the egress calendar
     - stored, then freed at its playout without being played, credited, counted in DROP_MISDIRECTED
   * - no cell for an active phase
     - AIS if the channel is owed a chunk (see AIS pacing), otherwise nothing
   * - cell outside the window
     - dropped, credited, counted in DROP_LATE or DROP_EARLY
   * - cell sent without a credit
     - received as usual. Its credit saturates the far counter, which counts CREDIT_OVERFLOW
   * - beats without a first beat, or a cell cut short by a new first beat
     - discarded and counted in FRAMING_ERRORS. A cut-short cell frees its entry and is credited. The later beats
       of a cell dropped at beat 0 are not framing errors (see Receive and write)

Egress
------

Receive and write
~~~~~~~~~~~~~~~~~

A beat with ``frx_first`` opens a cell. When beat 0 is on the pins, the partition takes the slot index s from the
header and computes the playout slot ps = slot_count - D of that cycle and delta = s - ps (mod 2^16). The cell is
late if delta < G or delta >= 2^15 and early if 32 <= delta < 2^15. Until the first alignment every cell is early.
Otherwise it claims entry e = s mod 32 if that entry is free. The entry becomes ``receiving`` with tag s[15:5] and
f, the beat phase of beat 0's cycle. Beat b of the cell is written at position j = (f + b) mod 4 of entry e. An
idle cell writes beat 0 only.

A cell dropped at beat 0 (late, early or duplicate) is credited at once and stays open as a discarded cell until
its last beat. Its beats 1 to 3 are not written and are not framing errors. Only a beat without ``frx_first``
while no cell is open at all is a framing error.

At beat 3 the CRC is checked, the destination is compared with PORT_ID, and lateness is checked again with delta3 =
s - (slot_count - D) of beat 3's cycle. The cell is late if delta3 < G3 or delta3 >= 2^15. A good cell makes the
entry ``valid-data`` or ``valid-idle``. A bad one frees the entry and is credited. It counts once, in DROP_CRC for
a bad CRC, else in DROP_MISDIRECTED for another destination, else in DROP_LATE. A beat is written only into an
entry that its own cell claimed, so a cell with a corrupt slot index can never overwrite a valid one.

.. list-table:: Write budget, beat on the ``frx`` pins in cycle m
   :header-rows: 1

   * - Edge
     - Register
   * - m + 1
     - receive register
   * - m + 2
     - address and window check
   * - m + 3
     - partition output register, ``wr_*`` on the pins in cycle m + 3
   * - m + 4
     - top write queue register
   * - m + 5
     - grant and data register at the bank
   * - m + 6 + w
     - macro write, w being the wait at the bank (0 without contention)

.. list-table:: Read budget, ``rd_valid`` on the pins in cycle x
   :header-rows: 1

   * - Edge
     - Register
   * - x
     - partition request register (``rd_*`` pins)
   * - x + 1
     - read address register at the bank
   * - x + 2
     - macro read
   * - x + 3
     - read data register
   * - x + 4
     - return mux register
   * - x + 5
     - spare register across the band, ``rd_data`` on the partition pins in cycle x + 5
   * - x + 6
     - partition input register

Playout
~~~~~~~

Cycle 4c below is the cycle in which the partition's slot pins show slot c, phase 0. In every aligned slot c the
egress decides the playout of ps = c - D. The partition registers its slot pins, so the egress samples
entry e = ps mod 32 in cycle 4c + 2, frees it if occupied and queues its credit. For a valid data cell in an
active phase it puts ``rd_valid`` for position j on the pins in cycle 4c + 4 + j, so every port reads position j
in the cycle of phase j. It then rotates the four beats by f to beat order b = (j - f) mod 4 and pushes the
chunk with the phase's channel to the egress FIFO.

.. list-table:: Playout decision
   :header-rows: 1

   * - Entry at the decision
     - Active egress phase
     - Inactive egress phase
   * - free
     - AIS if owed
     - nothing
   * - ``valid-data``, tag = ps[15:5]
     - chunk played, RX_PLAYED
     - DROP_MISDIRECTED
   * - ``valid-idle``, tag = ps[15:5]
     - nothing sent
     - DROP_MISDIRECTED
   * - ``receiving``, tag = ps[15:5]
     - DROP_LATE, AIS if owed
     - DROP_LATE
   * - occupied, other tag (stale)
     - DROP_STALE, AIS if owed
     - DROP_STALE

Every occupied entry is freed and credited at its decision, whatever the row. A cell still open on the link when
its entry is freed is abandoned, and its later beats are neither written nor credited again. When the playout
decision and a beat-3 result meet on one entry in one cycle, the playout decision wins. The entry is freed and
credited once and the cell counts once, in DROP_LATE.

Playout window, guards and delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last beat of a cell must be written before the first read of its entry. With the write budget and a wait of
at most W cycles at the bank (see Write queue), beat 3 on the pins in cycle m3 is written at edge m3 + 6 + W. The
first read of the entry is the macro read at edge 4c + 6 for ``rd_valid`` in cycle 4c + 4. So m3 + 6 + W must not
exceed 4c + 5. Beat 3 in slot c3 = c - G3 is at worst in its last cycle, m3 = 4(c - G3) + 3, which gives 4 G3 >=
W + 4. The beat-3 result is in the entry state from cycle m3 + 3, well before the decision in cycle 4c + 2.

A beat 3 on the pins up to cycle 4c - 1 is in the entry state at the decision and is judged by its own checks
(DROP_LATE, with RX_DROPS for a good CRC, or DROP_CRC or DROP_MISDIRECTED). A beat 3 in cycle 4c or later meets
or follows the decision, which wins. Either way the entry is freed and credited once, and only the counters
differ.

The relation is safe but not tight. With two ports (W = 2) the egress pipeline model plays no stale word at
G3 = 1, below the relation, when a beat 3 in the last cycle of slot c - 1 reaches the entry state only after the
decision. When that beat 3 is in the entry state at the decision and the reads are in cycles 4c + 4 + j, the same
model plays a stale word at G3 = 1. The design has this second timing. A change of the decision cycle or of the
read cycles therefore needs G3 derived anew.

A read and a write of one macro word at one edge return the old word, because the macro reads before it writes.
Within the window a played word never meets its own write at one edge, since every write of a played cell lands at
least one edge before the read.

.. list-table:: Window
   :header-rows: 1

   * - Name
     - Value
     - Derivation
   * - W
     - 6 cycles
     - worst wait at a bank with a write queue per port and bank (see Write queue)
   * - G3, late guard at beat 3
     - 3 slots
     - 1 + ceil(W / 4)
   * - G, late guard at beat 0
     - 4 slots
     - G3 + 1, so that a contiguous cell accepted at beat 0 also passes at beat 3, one slot later at most
   * - accepted delta at beat 0
     - 4 to 31
     - 28 slots
   * - fabric skew allowance
     - 27 slots (96.0 ns)
     - 31 - G, the spread of beat-0 arrival slots of cells launched together
   * - D_MIN
     - 4
     - G, since below it not even a cell with no fabric latency is accepted
   * - D_MAX
     - 31
     - the largest D at which a cell with no fabric latency is not early, so the fabric needs no minimum latency

The 32 slots of the window are thus the 28 accepted values of delta, which hold 27 slots of fabric skew, and the
guard of 4 slots. The guard (16 cycles) covers the phase of beat 0 (3 cycles), beats 1 to 3 (3), the write
budget and the worst wait (12), and one cycle so that the write comes strictly first, less the 6 cycles from
cycle 4c to the first read, with 3 cycles to spare. D is chosen by the user as the fabric's worst latency in slots plus G,
within D_MIN to D_MAX. An entry freed in cycle 4c + 2 can be claimed by the cell of slot ps + 32 from slot c + 1 on,
whose first write edge, at 4c + 10 or later, follows the last read edge of slot ps at 4c + 9.

AIS pacing
~~~~~~~~~~

Each channel has an accumulator in units of 1/1024 chunk (13 bits, signed). At each played active phase of the
channel EG_WEIGHT is added first, and the channel is owed a chunk when the sum is at least 1.0. A data or AIS chunk
then subtracts 1.0, and only the result is clamped to -2.0 and +2.0. Only a channel that is owed a chunk gets AIS
for a missing cell. Otherwise the missing cell is treated as idle.

The AIS rate must stay below the line bus, or the egress FIFO overflows while a channel is lost. The sum over the
channels of a port of (active phases x EG_WEIGHT) must not exceed 1024 x 128 x 0.72773 = 95,387. For an ODU4 on
94 phases the weight is floor(1024 x 104.79 / 105.75) = 1014, which paces AIS at 104.72 Gb/s. Rounding up to 1015
would pace it at 104.82 Gb/s, above the bus. An ODU2 on 9 phases takes floor(1024 x 10.037 / 10.125) = 1015.

Credits
~~~~~~~

One credit is returned on ``frx_credit`` for every received cell, when its entry is freed or at the moment it is
dropped, for any reason. A counter of pending credits (0 to 32) emits at most one pulse per cycle. Beats that are
not part of a cell (framing errors) return nothing. No credit is returned while ``frx_up`` is low. The credits
pending when it falls, and those of cells freed or dropped while it is low, are discarded, because the far
transmitter reloads its full count on the next rise (see Link reset).

Egress FIFO and calendar rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The egress FIFO moves chunks from core_clk to the port's line clock. It holds 32 beats (8 chunks) of 136 bits
(data, channel, AIS flag, first flag). The line side sends each chunk as four beats on consecutive line cycles.
Pushes come at most one chunk per slot and the line takes 0.72773 chunk per slot, so the FIFO absorbs runs of
active phases. The egress calendar of a port must obey this rule:

   In every run of n consecutive phases (counted around the calendar, 1 <= n <= 128) at most ceil(94 n / 128)
   phases are active, and at most 94 in all.

An evenly spread ODU4 calendar meets it exactly. Under the rule a run of one calendar period gains at most
max over n of (ceil(94 n / 128) - 0.72773 n) = 1.76 chunks, so 2.

.. list-table:: Egress FIFO occupancy
   :header-rows: 1

   * - Share
     - Chunks
   * - calendar spread within a period
     - 2
   * - AIS accumulator headroom (+2.0)
     - 2
   * - chunk on the ``ltx`` bus
     - 1
   * - crossing latency and push staging
     - 1
   * - spare for the source's launch jitter
     - 2
   * - total
     - 8

Over longer runs the data rate is bounded by the source's line bus and the AIS rate by the weight rule. A sustained
data rate above the egress line bus, as from a faster source line clock, overflows any depth. A chunk that finds
the FIFO full is dropped and counted in EG_OVERFLOW.

Reorder buffer
--------------

Mapping
~~~~~~~

The buffer has eight banks, each two ``fakeregfile_128x64`` macros side by side, 128 words of 128 bits. Beat
position j of entry e of port p is stored in bank {p[2], (p[1:0] + j) mod 4} at word {p[1:0], e[4:0]}. Each bank
serves only the four ports of its half, p[2].

The mapping is one-to-one. The word gives p[1:0] and e, the bank gives p[2], and j = (bank[1:0] - p[1:0]) mod 4.
Eight ports x 32 entries x 4 positions fill the 1,024 words exactly, and no two (p, e, j) share a word.

Reads never collide. In every cycle each reading port reads position j = phase, and within a half q -> (q + j)
mod 4 is a permutation, so the up to eight reads fall on eight different banks.

Writes of contiguous cells never collide. A cell whose beats arrive on consecutive cycles has every beat at the
position equal to the phase of its arrival cycle, and the write pipeline has the same length for every port. In
any cycle all ports without a wait therefore write one position j, on four different banks per half. Each bank
receives at most four writes per slot, one from each port of its half.

Write queue and worst wait W
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric may pause inside a cell. A beat after a pause keeps its position but arrives in a later phase, and it
can then meet another port's beat at a bank. Each port therefore has one write queue at the top for each bank of
its half. Every beat enters the port's queue register at edge m + 4. Behind it each queue has a store of two beats,
which takes the beat at edge m + 5 unless the bank grants it from the queue register in that cycle. The head of a
queue is the oldest beat of its store, or the beat in the queue register when the store is empty. Each bank grants
one of the four queues that feed it per cycle, round-robin over the ports of its half, and loads its grant and data
register at edge m + 5 or later. All writes of one word pass through one queue, so they land in the order of their
arrival. The stores are written only from registers of the top, so that their enables become clock gates.

One first-in first-out queue per port would not bound the wait. Take port 0 of a half pausing one cycle before
every beat while port 3 streams contiguous cells. They meet at a bank every other cycle, and the bank pointer,
which has just served port 3 at that bank, favours port 0 every time. Port 3's later beats, bound for free banks,
then wait behind the head of its queue, port 3 is written at half its rate, and its queue grows by a beat every
other cycle. With a queue per port and bank a beat waits only for its own bank, and the wait is bounded by what the
four ports of a half can send to one bank.

The banks do not interact, so one bank with the four ports of its half, each sending cells with pauses anywhere,
gives the worst wait. The egress pipeline model, reduced by hand to one bank and its four ports, finds **W = 6**
cycles past the no-contention edge m + 6, with at most two beats in any queue counting the newest, and shows that a
bound of 5 is exceeded. The worst case puts eight beats on one bank within seven cycles. Below, one character is one cycle on
the ``frx`` pins, cycle 0 is in phase 0, F is a beat 0, b a later beat of the same cell and a dot a cycle without a
beat::

   cycle    0123456789012345
   port 0   ........FbbbF...
   port 1   ......F.bbbF....
   port 2   ..........FbbbF.
   port 3   ..F...bbbF......

Bank 0 of the half receives the beats of cycles 8 (ports 0, 1 and 3), 9 (port 3), 10 (port 2), 11 (port 1), 12
(port 0) and 14 (port 2). When the bank last served port 3 before cycle 8, the beat 0 of port 3 from cycle 9 is
granted last and written at edge 21, six cycles after its no-contention edge 15.

A beat in the queue register whose store already holds two beats is dropped and counted in WRQ_OVERFLOW[p]. This
cannot happen under the fabric contract. With at most two beats in a queue counting the newest, a store holds at
most one beat when a new beat for its bank arrives, and the queue register adds one place to the model's queue. The
drop is a defence only. The partition does not see it, and the cell would be played with one stale word.

Read path
~~~~~~~~~

The read path is fixed at five cycles from ``rd_valid`` to ``rd_data`` on the partition pins (see the read
budget). The bank's read enable is registered one cycle ahead of the macro's read edge, and it gates ``rclk``
through the clock-gate wrapper. The write enable gates ``wclk`` the same way.

Configuration
-------------

The AXI4-Lite slave runs on ``cfg_clk`` and serves one transaction at a time. It forwards each access as a
one-cycle request on the core-side configuration bus (``csr_*``) to a partition or to the top's own registers.
All registers live in core_clk. Access to a port whose gate is closed, whose reset is held or whose sequence is
busy is answered by the top with SLVERR and never reaches the partition. The registers and the order of
simultaneous requests are specified in the interface.

Resets
------

Each domain has its own reset pin, active low and asynchronous at the pin. Each is synchronized on its own clock,
and every flip-flop uses a synchronous reset, because the ASAP7 scan flip-flop has no reset pin. A reset pin must
be held low for at least 16 cycles of its own clock. A port reset is the partition's ``core_rst_n`` pin, driven by
the top.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect in its own domain
     - Effect on the other domains
   * - ``core_rst_n``
     - every core_clk register of the top and partitions, PORT_PROVISION cleared, slot counter unaligned, all nine
       gates forced open during the reset and 16 cycles after it
     - every port's line side is reset through its synchronizer and flushes its framer afterwards. The AXI slave
       answers SLVERR while the core is in reset, and a transaction in flight ends with SLVERR
   * - ``cfg_rst_n``
     - AXI slave
     - none. An access already forwarded completes on the core side and its answer is dropped
   * - ``line_rst_n<p>``
     - port p's line side, ``lrx`` and ``ltx`` logic and the line side of its three FIFOs
     - the core side of port p's FIFOs resets through a synchronizer. The port's active phases launch idle cells
       counted in SKIPPED until the framer flush ends, and chunks played while the line side is in reset are
       dropped and counted in EG_OVERFLOW. The fabric links, entries and credits are not affected
   * - port reset of port p
     - port p's core side, entries freed, tag queue and counters cleared
     - a link reset of both fabric links (see Link reset), the line side resets and flushes its framer, the top
       masks the port's outputs and drains its write queues. The other ports are not affected

The band (reorder buffer, crossbar and read path) has its own reset, held while its gate is closed.

Crossing flush
~~~~~~~~~~~~~~

Port p has three asynchronous FIFOs (request, answer and egress). Their line sides are in reset while the
synchronized ``line_rst_n`` or the port's core reset, synchronized into line_clk, is low. Their core sides are in
reset while the port's core reset or the line reset, synchronized into core_clk, is low. A reset of either domain
thus clears both sides of all three FIFOs, and with the 16-cycle minimum each side enters reset before the other
leaves it. Each side stops at once and writes nothing more into the FIFO, but the pointers and counts that cross,
and every other value that one side writes and the other reads (the empty flags of the answer FIFO's entries),
return to 0 only once the other side is known to be in reset. Neither side thus reads a cleared pointer as new
entries, and the core side launches the entries that it already sees with the empty flags that the line side
wrote. The two sides leave reset at different times. The line side keeps a ready level low until its framer
flush ends. The core side issues no request until it has seen that level, through a synchronizer, low and then
high after its own reset, because right after a core reset alone the synchronized level may still show the old
high value. Chunks played after the core side of the egress FIFO leaves reset are pushed and reach the framer,
also while ``lrx_flush`` is high.

Framer flush
~~~~~~~~~~~~

Answers requested before a reset must never pair with new requests. The line side holds ``lrx_flush`` high
while it is in reset, so after any line, core or port reset the flush is requested. Until it sees ``lrx_flush_ack`` high it ignores every ``lrx``
beat and empty flag and issues no request. It then drops ``lrx_flush`` and resumes. The framer's side of the
handshake is in the interface.

Link reset
~~~~~~~~~~

A port reset is a link reset of both its fabric links, and the link-state wires tell the neighbours. A fall of
``ftx_up`` is a link reset of the port's receiver, whatever its cause at the far end. Every restart is started by
an edge and never waits for the level of the other wire, because two ends that each wait for the other's level
wait for ever.

``frx_up`` is low while the port is in reset. When the receiver restarts on a fall of ``ftx_up``, ``frx_up``
falls, the open cell is abandoned, and the credits pending are discarded. While ``frx_up`` is low the fabric beats
are discarded and no credit is returned, but the entries already stored are still played and freed at their
playout, without a credit. ``frx_up`` rises only when all 32 entries are free and Q = 32 quiet cycles have passed since the last of
the reset release, the restart, a beat on the ``frx`` pins, an entry freed and a credit sent. Q exceeds the
round trip of the link latency contract (12 cycles at most each way) plus the sampling of the wires at both
ends, so every beat and credit of the old link has arrived before the rise. Each level of ``frx_up`` lasts at
least Q cycles. A fall of ``ftx_up`` that comes less than Q cycles after a rise of ``frx_up`` restarts the
receiver Q cycles after the rise. Only a reset cuts a high level short.

The ``ftx`` credit counter is 0 while ``ftx_up`` is low. It loads 32 once per rise of ``ftx_up``, or once after
the port's reset, in the first cycle in which ``ftx_up`` and the port's own ``frx_up`` are both seen high. Until
then nothing is launched (active phases count NO_CREDIT) and ``ftx_credit`` pulses are ignored. After a port
reset the port's own ``frx_up`` stays low for longer than the round trip, so the far receiver has seen it fall and
has restarted before the counter can load, and a level of ``ftx_up`` left from before the reset never stands for
a new link. Each rise of ``frx_up`` therefore stands for 32 credits, both ends restart at 32 credits with an
empty far buffer, and no more than 32 cells are ever outstanding. After a link reset a cell is taken only from a
beat with the first flag.

No transfer in reset
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. Framer beats are ignored while the line side is
in reset or its flush is pending. Fabric beats are ignored, and ``frx_up`` is low, while the port's core side is
in reset. ``ftx_valid``, ``ltx_valid``, ``wr_valid``, ``rd_valid`` and ``lrx_req`` are low in reset, and the top
masks every partition output it uses with the port-active bit. Configuration access to a port in reset never
reaches it. The AXI slave asserts no ready in cfg reset and answers SLVERR in core reset.

Regional gates and provisioning
-------------------------------

There are nine regional gates, eight for the partitions' ``core_clk`` pins and one for the band. Each gate's
enable register is placed beside it on the ungated tree. All nine are forced open while the core reset is held and
for 16 cycles after it, so that every gated register sees its synchronous reset. Afterwards a closed gate always
has its region's reset held.

Provisioning port p opens its gate with the port's reset held and releases the reset 8 cycles later, when the
port-active bit is set. Removing port p asserts its reset and clears its port-active bit, waits until its write
queue is empty and no configuration access to it is outstanding, and then closes its gate. The band gate is open,
with the band's reset released, while any port is provisioned or any sequence is busy. It opens together with
the first port's gate and its reset is released with that port's.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

Scan, the clock tree, repair and hold buffers add 8 to 24% on ASAP7, and utilization is judged on the routed
layout. The partition is therefore sized at the synthesized area x 1.2 / 0.58. Until synthesis gives a measured
area, the estimate of 22,000 cells at about 0.17 um2 (3,700 um2) stands, and the partition is about 7,655 um2.
All sizes in this section rest on that estimate and are re-derived at RTL freeze.

Band cut
~~~~~~~~

Column i (i = 0 to 3, west to east) holds bank i of the north half and bank 4 + i of the south half, in one row
along the band's centre line, under north port i and over south port 4 + i. Every port writes all four banks of
its half and reads all four, so the worst vertical cut is at the centre of the band.

.. list-table:: Wires across the centre cut
   :header-rows: 1

   * - Group
     - Wires
     - Derivation
   * - write streams
     - 1,088
     - 8 ports x 136 (128 data, 5 entry, 2 position, valid), each port reaching both sides
   * - read data
     - 1,024
     - 8 banks x 128, at phase 2 all four ports of a half read across the centre
   * - read requests
     - 48
     - 8 ports x 6
   * - configuration bus
     - 83
     - 45 shared, 4 port selects, 34 returns OR-ed on the east side
   * - slot broadcast
     - 25
     - count, phase, aligned, delay
   * - resets, gate enables, queue status
     - 17
     -
   * - scan
     - 16
     - 8 chains, each crossing once each way
   * - static
     - 2
     - ``scan_mode``, ``scan_en``
   * - total
     - 2,303
     -

The cut is crossed on the horizontal layers M4 (48 nm pitch, 20.8 tracks per um) and M6 (64 nm, 15.6 tracks per
um). M2 is left to the cells. A cut through a bank also meets a macro, 33.6 um high, that blocks M1 to M4. With
70% of the tracks usable for signals, the band height H must satisfy 0.7 (20.8 (H - 33.6) + 15.6 H) >= 2,303,
which gives H = 110 um. The count is recorded here and checked by the top's global route.

Outline
~~~~~~~

The die holds four partition columns with three 10 um channels and 10 um at each side edge, and two partition rows
with the 110 um band, a 10 um channel on each side of the band and 10 um at the top and bottom edges. With a
1.6:1 outline, 4w + 50 = 1.6 (2h + 150) and wh = 7,655 um2 give a partition of about 105.5 x 72.5 um and a die of
about 472 x 295 um (estimate).

The estimate rests on a partition of 22,000 cells. The partition synthesizes to 41,727 cells at the smallest
channel count, because its storage is sized in this specification, and routes at 54.7% utilization in 164.16 x
138.24 um. With the band at 112.32 um the die is therefore 699.84 x 397.44 um (1.76:1) (route-2 of the partition, route-3 of the top).
At 58% the same cell area fits a partition of 155.52 x 138.24 um, as the RTL freeze record derives.

The south row is the north partition mirrored about the x axis, so one abstract serves all eight.

.. list-table:: Partition pin edges
   :header-rows: 1

   * - Edge
     - Pins, in this order
   * - die edge (north row, north side)
     - ``lrx_*``, ``ltx_*``, ``frx_*``, ``ftx_*``, ``line_clk``, ``line_rst_n``, as the framer and fabric
       neighbours expect
   * - band edge (north row, south side)
     - ``wr_*``, ``rd_*``, ``csr_*``, ``slot_*``, ``core_clk`` at the centre, ``core_rst_n``, ``scan_*``

The top's pins for port p stand on the die edge in front of partition p, in the partition's order. AXI4-Lite,
``core_clk``, ``cfg_clk``, ``scan_clk``, ``core_rst_n``, ``cfg_rst_n``, ``fab_sync``, ``scan_mode``, ``scan_en``,
``scan_in`` and ``scan_out`` enter on the west edge of the band. The two macros of a bank stand back to back with
their pin edges facing outward, unrotated, with room for hold buffers at each pin edge. The arbiters sit beside
their banks, and the AXI slave, the configuration root and the clock root at the band's west end.

Clock structure
---------------

``core_clk`` enters at the middle of the west edge. The root mux feeds a trunk east along the band's centre line
to the die centre, and a two-level H to four column taps at x = W/8, 3W/8, 5W/8 and 7W/8. Each tap feeds two
regional gates, under the north partition's clock pin and over the south partition's. The band gate sits at the
centre. The trunk is built from placed buffers with equal loads.

.. list-table:: Insertion budget at the slow corner, ``core_clk`` pin to flip-flop or macro
   :header-rows: 1

   * - Segment
     - Target
   * - pin to a partition's clock pin (root mux, trunk, H, gate)
     - 300 ps, spread 25 ps or less (287.5 to 312.5 ps)
   * - partition clock pin to its registers
     - 210 ps, skew 60 ps or less (180 to 240 ps)
   * - pin to a band register or macro, through the band gate
     - 510 ps, within 42 ps
   * - pin to an ungated top register
     - 510 ps, within 42 ps, padded where the tree is shorter

The partition registers then lie between 467.5 and 552.5 ps, inside the required 460 to 560 ps, with 85 ps of
block-wide skew against 100 ps. The band and top registers are held inside the same window. The ``cfg_clk`` tree
is balanced to the core tree's mean insertion within 30 ps. Each line clock goes through its partition's scan mux
to a tree of at most 590 ps insertion and 80 ps skew. A regional gate sees the trunk's early clock, so its enable
register sits beside it and the enable path is short, and it meets setup and hold without an exception.

Power
-----

The partition's grid uses M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M8 and M9
straps and joins them through M7 to the partitions' M6 pins and the band's grid. The static drop limit of 2.5% per
rail is shared between the levels, because their drops add: 0.5% (3.15 mV at 0.63 V) inside the partition and
2.0% (12.6 mV) in the top. Sign-off adds 2.0 mW for each macro to its Liberty power (1.345 pJ per clock edge,
about 6 mW at full rate). The macro clocks are gated by their enables, and the bump grid on M9 is denser over the
band.

Scan
----

Each partition has eight chains, each in one clock domain and balanced in length. The top has eight chains. Chain i
runs through the top's own segment i and then through chain i of the partitions in the order 0, 1, 2, 3, 7, 6, 5,
4, so that it crosses the band's centre once each way and ends at the west edge. No chain ends on a synchronizer's
first stage. The regional gates' test enable is ``scan_en``.
