RTL freeze
==========

The RTL is frozen at commit ac827ff, the last change to ``rtl/`` (the connection table's reset value). Both levels
were routed to GDS on it: the partition in route-2 and the top in route-3. From the freeze on, the landing check
runs the coverage of both levels beside the bench, and a change to the RTL needs a reason from a sign-off report,
the design review or a failing test, named in its commit message.

Measured sizes
--------------

Cell counts leave out fill, tap and decap cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``lupine_port``
     - Top ``lupine_sar``
     - Run
   * - synthesized cells
     - 41,727, of them 22,487 registers
     - 33,302, of them 14,988 registers
     - synthesis on commit ac827ff
   * - routed cells
     - 53,396
     - 75,492 of its own, eight partitions and 16 register file macros
     - route-2 of the partition, route-3 of the top
   * - whole block, routed
     - 8 x 53,396 + 75,492 = 502,660 cells
     -
     - route-2 of the partition, route-3 of the top
   * - routed cell area
     - 12,067 um2, 54.7% of the core
     - 197,420 um2 with the partitions and macros, 71% of the core
     - route-2 of the partition, route-3 of the top

The block is 2.6 times the plan's 196,000 cells. The partition's storage (the ingress answer buffer, the egress
FIFO and the tables) is sized in the specification and was not cut.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Outline
     - Die
     - Core
     - Note
   * - partition, routed
     - 164.16 x 138.24 um
     - 162.00 x 136.08 um
     - 54.7% utilization (route-2)
   * - partition at 58%
     - 155.52 x 138.24 um
     - 153.36 x 136.08 um
     - the routed cell area of 12,067 um2 at 58% needs a core of 20,805 um2; at the routed core's height and on the
       die's step of 1.728 um this gives 57.8%
   * - top, routed
     - 699.84 x 397.44 um (1.76:1)
     - the die, rows from edge to edge
     - partition rows at the routed partition's height, band of 112.32 um (route-3)

The layouts of this record keep the routed partition outline, which leaves 3.3 points of utilization unused. A
partition rebuilt at 155.52 um would narrow the die by 4 x 8.64 = 34.56 um to 665.28 um.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checked by
   * - Each partition's ``scan_clk`` pin is driven from the partition's gated core clock (``port_clock[p]``, the
       net of its ``core_clk`` pin) instead of the ``scan_clk`` port.
     - Flat timing in shift mode (the project's report, route-14 and route-16): fed from the port over a path of its
       own, the partitions' line registers missed hold at the fast corner by up to 18.8 ps from the core registers
       when their pins came late, and by up to 16.8 ps into the core-domain synchronizers when they came early. No
       balance of the two paths passed both, since 5% OCV on the two unshared trunks takes some 25 ps of each side.
     - the top's bench (25 of 25) and mutants (sign-off's bench and mutants checks on the changed RTL)
   * - The launch takes the active bit, channel and destination kept at the request decision (a decision table of
       16 rows by launch slot), in place of a second table read. An IMP_COUNT write restarts the intermediate
       port at 0, with its ``csr_ready`` two cycles later. The request admission compares the answer rows of the
       request phase itself. A pulse on ``ftx_credit`` in the load cycle is ignored. ``frx_up`` does not rise in
       a cycle whose event restarts the quiet count. The pointers and counts that cross a clock return to 0 only
       once the other side is in reset. PORT_STATUS busy is a register beside active.
     - Failing tests: the partition's runs table_write, imp_count, link_restart and credit_load, and the top's
       workload (104.272 Gb/s against 104.7 with a framer at the latest answer its contract allows), provision
       (a status read with neither busy nor active) and resets (a framer request after a quiet port's removal).
     - the same runs, both benches and the partition's extra benches (sign-off's bench, coverage and mutants
       checks), and a whole sign-off run of each level on the new layouts
   * - The answer FIFO's empty flags return to 0 on the line side's pointer clear, with the pointers, and none is
       written while the line side is in reset.
     - A failing test: the partition's run answer_reset, in which a line reset under empty answers sent a data cell
       in an empty answer's slot that carried the four beats of an older chunk (four of 32 resets on the RTL
       before the change).
     - the same run, both benches and the partition's extra benches (sign-off's bench, coverage and mutants checks),
       and a whole sign-off run of each level on the new layouts
