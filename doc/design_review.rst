lupine-sar design review
========================

The plan (lupine-sar architecture) was reviewed before design work, independently of its writing and from the
requirements and the plan alone. Each fault below was shown with a concrete case, and the plan was changed as
stated. The DR rows come from that review, the R2 rows from a second review of the changed plan, and
the SZ rows from sizing the specification. Findings of the two protocol models are added as M rows, each with
the test made from its counterexample, and faults that the layout runs showed in the plan as L rows. Section names in the Fix column refer to the lupine-sar
specification unless another document is named. Runs are tests of the top testbench, selected with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 32 33 22

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - high
     - The ingress launched cells in arrival order and stamped them with the launch slot, while the egress plays
       each phase on its calendar's channel. A chunk of port 0 channel 3 that reaches the head in slot 1000
       (phase 104) plays at port 9 as channel 17, phase 10 then plays AIS, and a second source launching to port 9
       in slot 1000 is dropped as a duplicate. Asynchronous line clocks move every channel through all phases.
       Storing chunks per channel instead needs 16 kbit of flip-flops (5,970 um2), which does not fit
       (lupine-sar architecture, Function and pipeline).
     - The connection table is indexed by phase, the ingress requests each phase's chunk LA slots ahead and
       launches only in that phase, as a data or idle cell (Ingress).
     - message model; ``reorder`` (several sources on interleaved phases of one egress port, line clocks at
       different offsets)
   * - DR-2
     - high
     - An ODU4 needs 93.15 phases. With 93 the port carries 104.625 Gb/s and loses about 330 chunks per ms. With
       94 every unfilled phase put AIS into a live signal, and an ODU2 on 9 phases got an AIS chunk every 5.8 us
       (lupine-sar architecture, Function and pipeline).
     - 94 phases for an ODU4, idle cells in the phases its data cannot fill, AIS only for a lost cell, and a
       throughput goal of 104.7 Gb/s on the 104.79 Gb/s bus (Slot counter and calendar).
     - ``workload`` (FIGURE port_gbps at least 104.7, no chunk lost, no AIS); ``odu2`` (no AIS)
   * - DR-3
     - high
     - Credits came back only for played cells, so 32 late or bad cells on one link left it without credit for
       good and every active phase then played AIS. A port reset cleared its own count and not its neighbour's
       (lupine-sar architecture, Function and pipeline).
     - One credit per received cell, when freed or dropped for any reason. A port reset is a link reset with a
       stated restart of both counts, and the ``ftx`` counter saturates and counts overflow (Credits, Link
       reset).
     - message model; ``linkreset`` (every drop kind and each port's reset in mid-traffic, all links back at 32
       credits when idle)
   * - DR-4
     - high
     - With synchronous reset and every gate closed by reset, the band and the unprovisioned partitions saw no
       clock edge in reset, so their outputs and the band's arbiters were unknown afterwards. Closing a gate in
       the middle of a cell left ``wr_valid`` stuck high and flooded a bank (lupine-sar architecture, Regional
       gates and provisioning).
     - All nine gates forced open during the core reset and 16 cycles after it, a closed gate always with its
       reset held, removal as a sequence (reset, drain, no access outstanding, close), outputs masked by the
       port-active bit (Regional gates and provisioning).
     - four-state reset simulation of the top from unknown states (``make control-outputs``: none of the 77
       one-bit outputs unknown for 2,000 cycles after reset, with no port and with all eight provisioned);
       ``provision`` (removal in mid-cell at full load);
       ``scanprov`` (provisioning right after scan shift)
   * - DR-5
     - high
     - A ``fab_sync`` at count 0x1234 shifted every port's addresses by 20 and phases by 52. Writing D from 20 to
       16 skipped three slots whose entries were never freed (lupine-sar architecture, Function and pipeline).
     - The counter is aligned once and then runs freely, a disagreeing ``fab_sync`` is counted. D is writable
       only with no port provisioned. Each entry keeps a tag, and a stale entry is freed, credited and not played
       (Slot counter and calendar, Playout).
     - ``sync_delay`` (wrong ``fab_sync`` and a refused D write in mid-traffic)
   * - DR-6
     - medium
     - With bank (p + b + 4 s[0]) mod 8, ports p and p + 4 met whenever their slot parities differed. At full link
       load every meeting lost a write cycle, and the window had no term for the wait (lupine-sar architecture,
       Reorder buffer, crossbar and read path).
     - Replaced by the mapping of R2-1 and R2-4. The worst wait W is derived and added to the guards, and a full
       queue drops and counts (Write queue and worst wait W).
     - pipeline model; ``bankstress`` (all eight links back to back, pauses inside cells)
   * - DR-7
     - medium
     - A 55 um band could not route the crossbar. A vertical cut at a bank crosses about 1,088 write and 512 to
       1,024 read wires plus control, against about 1,250 usable tracks on M2, M4 and M6 (lupine-sar
       architecture, Reorder buffer, crossbar and read path).
     - The band is sized from the cut and the partitions reshaped to keep 1.6:1. SZ-4 re-derives the height.
     - top global route with no overflow at the band, congestion map in the run records
   * - DR-8
     - medium
     - A trunk spread of 30 ps and a partition skew of 80 ps gave 110 ps of skew against 100 ps, and 455 to 565
       ps of insertion against 460 to 560 ps (lupine-sar architecture, Clock structure).
     - Partition skew 60 ps and trunk spread 25 ps, giving 467.5 to 552.5 ps and 85 ps (Clock structure).
     - clock report per region at both corners
   * - DR-9
     - medium
     - The macro's Liberty gives 1.345 pJ per clock edge, about 6.2 mW at full rate, and sign-off adds 2.0 mW
       more, about 5 W/mm2 over a thin band. The top's share of 1.8% did not hold by estimate (lupine-sar
       architecture, Power).
     - Macro clocks gated by their enables, the split moved to 0.5% partition and 2.0% top, denser bumps over the
       band (Power).
     - sign-off IR check at both levels
   * - DR-10
     - medium
     - The partition was sized at exactly 58% of its pre-layout area. Scan, tree, repair and hold buffers add 8
       to 24% on ASAP7, so the routed partition would land at 63 to 72% (lupine-sar architecture, Floorplan).
     - Sized at synthesized area x 1.2 / 0.58, re-derived at RTL freeze (Partition size).
     - utilization script on the routed partition
   * - DR-11
     - low
     - A core reset could accept framer beats, because the old ready signal fell only through a line-clock
       synchronizer, one or two beats after the core entered reset (lupine-sar architecture, Clocks, resets and
       modes).
     - With the pull interface no request is issued in reset, and answers requested before a reset are
       discarded by the flush rule (Crossing flush, Framer flush).
     - ``resets`` (core reset in mid-traffic, framer beat in the first cycle after it ends)
   * - R2-1
     - high
     - With the word address of DR-6, ports p and p + 4 wrote the same word of one bank.
     - Bank {p[2], (p[1:0] + j) mod 4}, word {p[1:0], e}. All 1,024 words are distinct (Mapping).
     - ``bankstress``; ``reorder``
   * - R2-2
     - high
     - Requests in 94 of 128 phases outran the line bus, which carries 93.15 chunks per 128 slots, so answers
       queued without bound and came late.
     - Outstanding bound B with skip to idle, and an empty flag may share a beat-0 cycle (Outstanding bound B).
     - ``workload`` (SKIPPED rises, no chunk lost); ``framer`` (slow framer, empty flags with beat 0)
   * - R2-3
     - high
     - AIS in every active phase of a lost ODU4 exceeds the channel rate and overflowed the egress FIFO.
     - Per-channel AIS pacing accumulator (AIS pacing).
     - ``ais_pacing``
   * - R2-4
     - high
     - Legal reordering loaded one bank at twice its write rate.
     - The mapping of R2-1, under which each bank takes at most four writes per slot (Mapping).
     - ``bankstress``
   * - R2-5
     - high
     - Framer answers to requests from before a reset were paired with new requests.
     - ``lrx_flush`` and ``lrx_flush_ack`` handshake (Framer flush).
     - ``framer``; ``resets``
   * - R2-6
     - high
     - The fabric neighbour could not see a port reset and kept its credit count.
     - ``frx_up`` and ``ftx_up`` link-state wires and the first flag (Link reset).
     - ``linkreset``
   * - SZ-1
     - medium
     - With B = 6 the worst ingress round trip is 43.42 ns. A lookahead of 12 slots (42.67 ns) lets a framer that
       keeps its contract answer late at full load, and the chunk is dropped.
     - LA = 13 slots (Lookahead LA).
     - ``framer`` (framer at its latest allowed answer under full load, TX_LATE stays 0)
   * - SZ-2
     - medium
     - An ODU4 weight of round(1024 x 104.79 / 105.75) = 1015 paces AIS at 104.82 Gb/s, above the 104.79 Gb/s line
       bus. With every cell of the channel lost, the egress FIFO overflows after about 150 us.
     - Weight 1014 (rounded down) and a weight rule per port (AIS pacing).
     - ``ais_pacing`` (an ODU4 lost for 64 calendar periods, 745 AIS chunks where the weight paces 744,
       EG_OVERFLOW stays 0)
   * - SZ-3
     - high
     - With round-robin banks, a link that pauses one cycle before every beat wins every meeting with a port that
       streams contiguous cells, which then gets half its write rate. The wait has no bound from the link alone,
       and a write can land after its playout read, so stale data is played and counted nowhere. The provisional
       guard of 4 slots and D range of 8 to 28 assumed a small wait.
     - The wait is bounded by the queue depth, W = 4N - 1 = 31 cycles for N = 8. G3 = 9, G = 10, D from 10 to 31.
       A full queue drops and counts in WRQ_OVERFLOW (Write queue and worst wait W, Playout window, guards and
       delay).
     - ``bankstress`` (a pausing link against a streaming one, WRQ_OVERFLOW counts and no uncounted stale data);
       pipeline model
   * - SZ-4
     - medium
     - At the centre of the band 2,303 wires cross. With 70% of M4 and M6 usable and M4 blocked over a 33.6 um
       macro, an 85 um band offers about 1,680 tracks.
     - Band height 110 um, partition about 105.5 x 72.5 um, die about 472 x 295 um, all on the area estimate.
       The routed partition is 164.16 x 138.24 um and the die 699.84 x 397.44 um with a 112.32 um band (Outline)
       (Band cut, Outline).
     - top global route with no overflow at the band. In the top's route-3 the global route left 6,559 tracks
       over the adjusted capacity on 6,153 gcell edges (at most 3 on one edge, every one under the raw
       capacity), the tightest at 115% inside the band near its centre, and detailed routing ended with no
       violation: the band routes, with little room to spare
   * - SZ-5
     - low
     - The plan placed bank k under column k/2. With the mapping of R2-1 the north half's banks would all stand
       in the west columns, and every north port east of the centre would reach across it for every write.
     - Column i holds banks i and 4 + i (Band cut).
     - top global route with no overflow at the band
   * - SZ-6
     - high
     - The bound of SZ-3 does not keep legal traffic correct. In ``bankstress`` a link that pauses before every
       beat, against one that streams, fills a write queue: 261 beats were dropped and counted in WRQ_OVERFLOW,
       and 194 stale words were played. The partition cannot see a beat that the top drops, so the cell is
       played as good.
     - One write queue per port and bank, a store of 2 beats behind the port's queue register, each bank
       choosing round-robin among the four queues that feed it (M-5), so a beat waits only for its own bank. W = 6, G3 = 3, G = 4 and D from 4 to 31 replace the
       bound of SZ-3. No queue fills under the fabric contract, and a beat that finds its queue full is still
       dropped and counted in WRQ_OVERFLOW as a defence (Write queue and worst wait W, Playout window, guards and
       delay).
     - ``bankstress`` (a pausing link against a streaming one and the four-port worst case, no WRQ_OVERFLOW and
       no stale word)
   * - M-1
     - high
     - Link message model. After its own reset the sender reloads 32 credits because ``ftx_up`` is still high, while its old cell is still in flight, so credits are no longer conserved.
     - The credit counter loads 32 once per rise of ``ftx_up`` or once after the port's reset, and only in a cycle in which ``ftx_up`` and the port's own ``frx_up`` are both high. Until then it stays 0 and ignores credits. Restarts are edge-triggered, since a level-coupled restart deadlocks in the model (Link reset).
     - message model; ``linkreset`` (port 1's sender across a one-cycle drop of ``fab_tx1_up`` with cells stored,
       never more than 32 cells outstanding; the fabric checks the reload rule every cycle in all runs)
   * - M-2
     - high
     - Link message model. Nothing restarts a receiver when the far port goes down, so its entries and credit count outlive the far end's restart.
     - A fall of ``ftx_up`` restarts the port's receiver. ``frx_up`` falls, the open cell is abandoned, pending credits are discarded and no credit is returned while ``frx_up`` is low. Stored entries are still played and freed at their playout (Link reset, Credits).
     - message model; ``linkreset`` (a one-cycle drop of ``fab_tx1_up`` with two cells stored: ``fab_rx1_up`` falls
       within 4 cycles, no credit while it is low, both cells still played, rise 99 cycles later)
   * - M-3
     - high
     - Link message model. ``frx_up`` rises right after a reset while cells or credits of the old link are still in flight.
     - ``frx_up`` rises only when every entry is free and Q = 32 quiet cycles have passed since the last reset release, restart, received beat, freed entry or sent credit. Q exceeds the link round trip with the sampling at both ends, and each level of ``frx_up`` lasts at least Q cycles (Link reset).
     - message model; ``linkreset`` (port 2 reset in mid-cell: ``fab_rx2_up`` rises 37 cycles after the last beat,
       FRAMING_ERRORS 0, exactly 32 credits after the rise)
   * - M-4
     - low
     - Link message model. The later beats of a cell dropped at beat 0 are counted as FRAMING_ERRORS.
     - A cell dropped at beat 0 stays open as a discarded cell until its last beat, and its later beats are neither written nor counted as framing errors (Receive and write).
     - message model; ``reorder`` and ``bankstress`` (late, early and duplicate cells of four beats, each one
       credit and one drop count, FRAMING_ERRORS 0; a cell whose entry is freed between beat 0 and beat 3)
   * - M-5
     - high
     - Egress pipeline model. With one write FIFO per port, two ports with one-cycle pauses inside cells make one queue grow by a beat every two cycles, and a queue of 8 overflows after about 20 cycles (the cause of SZ-6).
     - One queue of 2 beats per port and bank, each bank's round robin choosing among those queues (Write queue and worst wait W). The model found W = 2 for two ports and W = 6 for the four ports of a half (found by a hand run of 519 s, outside ``make model``), which gives G3 = 3, G = 4 and D from 4 to 31. The playout decision samples the entry in cycle 4c, and the macro reads before it writes at one edge (Playout window, guards and delay).
     - pipeline model; ``bankstress``
   * - L-1
     - medium
     - Flat timing in shift mode, with ``scan_en`` free so that capture cycles are timed. The plan fed each
       partition's ``scan_clk`` pin from the ``scan_clk`` port, and its ``core_clk`` pin over the core trunk and
       its regional gate. The two paths share nothing below the port, so 5% OCV on some 330 ps of each at the
       fast corner takes about 25 ps on each side of a partition's core to line paths. With the pins late
       (route-14), ``row_data[502]`` to ``ltx_data[118]`` missed hold by 18.8 ps; with them early (route-16),
       ``error_gray[0]`` to its synchronizer's first stage missed by 16.8 ps. No balance passes both.
     - Each partition's ``scan_clk`` pin is driven from its gated core clock, the net of its ``core_clk`` pin, so
       both of its roots take ``scan_clk`` over one path in shift mode. In ``func`` the partition's line mux stops
       it (Clocks and modes).
     - flat timing in shift mode at SS and FF (``make measure``); the top's bench and mutants
