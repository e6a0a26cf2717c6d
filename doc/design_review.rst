Design review
=============

The plan was reviewed before design work by reading it against the statement
of work and working concrete cases through it. A second reading of the plan
added R11 to R14. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. The state of each
run is in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A beat needs the first line of all eight spans of its group, and the
       return port carries one line per clock, so tile 0's first line waits
       7 cycles for tile 7's (15 in the two-plane format) and its first pixel
       leaves about 22 (30) cycles after its return.
     - serious
     - The wait for other tiles' lines is a collector stall. Latency is
       counted from the return of the last line that a beat needs, with the
       pipeline otherwise idle. The group-start wait is reported as its own
       figure.
     - bench run ``test=latency`` (figures ``return_latency_cycles`` and
       ``group_start_wait_cycles``, every format)
   * - R2
     - A two-plane chroma line returns one cycle after its luma line but
       reaches the SRAM only after the luma line's eight writes (23 cycles).
       A span that starts at a line's last pair needs the next line for its
       look-ahead, with the same wait. A spine register beside each tile
       adds two more cycles.
     - serious
     - The alignment network reads a line from its staging entry while the
       line is staged. A tile-to-spine path gets a whole cycle for up to
       250 um, with no added stage. The latency table is 14 cycles, 15 with
       a second word.
     - ``test=latency`` with two-plane spans, a 10-bit span starting inside
       a word, and ``test=groups`` with spans starting at a line's last pair
   * - R3
     - With an accepted request for tile 2 and two unused credits at the L1,
       a core reset alone clears the routing FIFO but not the L1, whose old
       line is then routed to the first new request's tile.
     - serious
     - The L1 shares ``rst_n``, which clears its queue and credit count.
       ``l1_req_valid``, ``l1_ret_credit``, ``span_ready`` and ``tex_valid``
       fall directly with the asserted reset.
     - ``test=reset_core``, with the testbench's L1 reset with the block, a
       check that no line returns without a credit, and a span offered in
       the first cycle after release
   * - R4
     - After one commit both toggles are 1. An APB reset alone clears the
       request toggle, and the core reads the change as a commit of the
       shadow's reset values, or the APB side waits forever for an
       acknowledge. A core reset after an odd number of commits causes a
       commit at release.
     - serious
     - Each reset is synchronised into the other domain. During the other
       side's reset and one synchroniser delay after, each side ignores the
       toggle and realigns its copy. CTRL writes wait while the core is in
       reset. An APB reset keeps the active set. A core reset returns it to
       the defaults and sets STATUS.DEFAULTS.
     - ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both``:
       each reset alone in mid-traffic after odd and even commit counts, both
       together, at the minimum length, in each cycle of a commit, and an
       access in the first cycle after each release
   * - R5
     - A group whose first span has length 0 and whose others have 64
       pixels: tile 0 emits nothing, so every later beat pairs pixels of
       different groups. An early group-end flag has the same effect.
     - serious
     - Every entry carries the group's pair count, tiles left out get a
       padding entry, every tile emits exactly that count with zero pixels
       after its span, and the collector checks that the eight last-pair
       flags agree (STATUS.GROUP_ERROR).
     - ``test=groups``: zero-length first span, unequal lengths, early group
       ends; GROUP_ERROR read at the end of every run
   * - R6
     - A 40 um spine carries about 1,150 east-west wires between tile
       columns 2 and 3 on 1,174 derated tracks, before any of the top's own
       routing.
     - serious
     - A spine of about 65 um, tiles of about 64 x 81 um and a die of about
       294 x 226 um, confirmed by global route before the tile outline is
       hardened.
     - the top's global-route congestion record in runs/
   * - R7
     - With ``tex_ready`` registered and the port driven from one flop, the
       beat taken in the cycle in which ready rises is taken twice.
     - minor
     - The output register drives the pins, and ``tex_ready`` drives the
       output register's load enables and the receive-buffer pops through a
       short buffer tree.
     - ``test=toggle`` (ready toggling every cycle) and
       ``test=backpressure`` (random), checked beat by beat
   * - R8
     - A commit after four spans of a group expands the rest with new
       descriptors and converts them with the old matrix, and a tile that
       loads a matrix on arrival converts the previous group's tail with the
       new one.
     - minor
     - Dispatch copies a committed set only between groups, and each tile
       switches at the first pair of the first group dispatched after the
       matrix messages.
     - ``test=commit``: commits while older groups drain, every group
       checked against its own set
   * - R9
     - A scan flop that registers ``scan_en`` in the tile holds 0 at the
       first shift edge and then shifts chain data into the shift enable.
     - minor
     - ``clk``, ``test_mode``, ``scan_en`` and the chain ends are not
       registered at the tile boundary.
     - scan shift simulation through every chain at both levels (not built
       yet)
   * - R10
     - Each staging entry is held from its credit to the end of its eight
       writes, about 13 cycles with a one-cycle L1, so two entries sustain a
       line per tile every eight clocks only while the L1 answers a credit
       within about four cycles.
     - minor
     - :doc:`interface` states the four-cycle L1 latency that the
       throughput assumes.
     - ``test=l1slow``: the workload with the L1 returning four cycles after
       each credit, which must still reach 15 pixels per clock
   * - R11
     - Group A drains with matrix M0 and group B was dispatched under M0
       when M1 is committed. If the tile switches at the next group-start
       flag, B is converted with M1. A second commit before B starts can
       overwrite a pending set that was never used.
     - serious
     - The matrix messages travel in order through each tile's dispatch
       queue. The front end marks the first pair issued after them, and the
       matrix stage switches only on that mark. A further matrix message
       waits while a marked pair is in flight, and replaces the pending set
       when no pair has used it yet.
     - ``test=commit`` (commits while older groups drain, two commits in a
       row)
   * - R12
     - ``presetn`` falls 0.5 ns before the clk edge at which the core copies
       the shadow, and a ``pclk`` edge 20 ps before it clears the shadow, so
       the active set takes a mixture of old and cleared bits.
     - serious
     - The shadow and its toggle clear only on the second ``pclk`` edge
       after ``presetn`` falls, and the core's copy of ``presetn`` asserts
       asynchronously and blocks the copy at once. The commit is then
       carried out whole or not at all. The 40 ns minimum reset length
       covers the delay.
     - ``test=reset_apb``: an APB reset in each cycle of a commit, with the
       next group's pixels equal to the old set's or the new set's
   * - R13
     - After one commit the request toggle is 1. A core reset alone clears
       the core's copy to 0, and after release the core commits a half-
       written shadow set, although the APB side was never in reset.
     - serious
     - After its own reset, too, each side ignores the incoming toggle for
       one synchroniser delay and takes its value as seen.
     - ``test=reset_core``: a core reset after an odd commit count with
       uncommitted shadow writes, followed by spans that the defaults must
       convert
   * - R14
     - The 328 ps for the filter output starts at the ``clk`` pin, so a tree
       balanced to the tiles' insertion delay (about 220 ps at the output
       registers) leaves 80 ps.
     - none for this budget
     - The port budgets are counted from the mean clock arrival at the port
       registers, as the chip-level timing of the filter port is, so the
       insertion delay is not part of the 328 ps. What must hold is the
       80 ps skew among the filter-port registers and the insertion delay
       that the block states for integration.
     - sign-off timing of the routed top with ``at_mean_arrival`` budgets,
       and the port-register skew script (not built yet)
   * - R15
     - The plan puts the 128-bit funnel shifter inside the alignment loop, so
       the pointer add, the compare, a five-level shifter and the residue
       load fan-out all fall in one cycle, with about 720 loads on the
       shifter selects, which is the block's critical path by the plan's own
       count.
     - minor
     - The residue holds the last consumed word and the pointer indexes the
       funnel, so the loop is the pointer add, the compare and the residue
       load enable. The shifter takes the registered pointer and feeds the
       extraction register. Residue and pointer still update in one cycle.
     - the run record *Alignment loop report* (``make own-loop-report`` on
       the routed tile's ECO database), whose worst loop path,
       ``residue_pair`` to ``pointer[0]``, has +159.2 ps of slack at SS
       (17.0% of the period) through 12 cells with no SLVT cell, and every
       testbench run through the extraction
