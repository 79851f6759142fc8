Channel sizing at first synthesis
=================================

The partition ``lupine_port`` was synthesized at each value of ``CHANNELS`` from 16 to 48, with the slow-corner
RVT and LVT libraries, registers kept, the functional constraints and no scan, port buffers or clock tree. Every
run met the 888.9 ps clock by the synthesis estimate, with 1 to 9 ps to spare.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 16
     - 41,456
     - 22,478
     - 500
     - 8,830
   * - 24
     - 44,218
     - 24,198
     - 564
     - 9,479
   * - 32
     - 47,206
     - 25,918
     - 628
     - 10,143
   * - 40
     - 49,672
     - 27,638
     - 692
     - 10,771
   * - 48
     - 53,762
     - 29,358
     - 756
     - 11,573

Each channel costs about 345 cells (six 32-bit counters, the pacing accumulator and its weight). The rest, about
36,000 cells, does not scale: the ingress answer buffer (16 answers of 512 bits, 8,239 flip-flops), the egress FIFO
(8 chunks, 4,184), the connection table (1,942) and the egress calendar and entry table. All of it is sized in the
specification from the lookahead, the outstanding bound and the egress calendar rule, so none of it was cut.

``CHANNELS`` is set to 16, the value nearest the planned 22,000 cells. The partition stays 1.9 times the plan's
estimate, and the outline rule (synthesized area x 1.2 / 0.58) gives about 18,300 um2 against the planned 7,700.
The top's own logic synthesized to 31,478 cells (13,972 flip-flops, 10,235 um2) with the partition as a black
box, against the planned 20,000: the eight write queues of 8 beats hold 8,700 of its flip-flops.

Not checked in these runs: timing after placement, scan and clock tree, which add cells.
