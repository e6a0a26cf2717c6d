cancale-tex specification
=========================

cancale-tex is the video-surface sampler of one texture unit. It takes span
requests, fetches the 64-byte lines that hold them from the unit's L1,
unpacks three 4:2:2 YCbCr formats, rebuilds chroma at odd pixels, converts
each pixel to 10-bit RGB through a programmable 3x3 matrix and delivers 16
pixels per core clock to the filter unit.

The block is a two-level hard macro in ASAP7. Eight identical hardened tiles
(``cancale_tile``, instances ``u_tile_0`` to ``u_tile_7``) each hold one
128 x 64 1R1W buffer SRAM and the per-span datapath. The top
(``cancale_tex``) holds span dispatch, the APB register file, the L1 request
arbiter, the return path, the pixel collector and the output stage, and places
the tiles. The port-level behaviour that verification needs is in
:doc:`interface`. This document gives the units, the sizes and the physical
plan.

Targets
-------

=============================  ==============================================
item                           target
=============================  ==============================================
core clock ``clk``             938 ps (1.066 GHz) at SS, 0.63 V, 100 C
APB clock ``pclk``             10 ns, asynchronous to ``clk``
clock uncertainty              setup 28 ps, hold 8 ps
on-chip variation              5% early and late on cells and nets
hold corners                   SS and FF
modes                          ``func``, ``shift`` (both clocks at 10 ns)
filter output and ready        610 ps outside, 328 ps inside the block
L1 request and return          420 ps outside, 518 ps inside
span input                     375 ps outside, 563 ps inside
APB                            5 ns outside, 5 ns inside
filter-port register skew      80 ps
SLVT share                     at most 32% of the cells of each level
size                           tile 24,000 cells, top 15,000 cells
throughput                     15 pixels per clock or more on each format
latency                        16 core cycles or fewer, L1 return to pixel
static IR drop                 1% in a tile, 2% in the top, 3% per rail
=============================  ==============================================

Units
-----

Data moves through the block in this order. The first three steps run ahead
of the pixel pipeline, so a tile fetches the lines of its next span while the
current span drains.

Span input and dispatch (top)
  A span (surface index, x, y, length and group-end flag, see
  :doc:`interface`) is registered at the west edge and expanded with its
  surface descriptor from the active register set. Spans form groups of up
  to eight. Span n of a group goes to tile n. Every entry carries the
  group's pair count, which is half the length of the group's first span,
  and a tile's own length is cut to twice that count. When a group-end flag
  closes a group after span n < 7, tiles n+1 to 7 receive a padding entry of
  length zero with the same pair count. The dispatcher sends one entry per
  clock on the shared ``disp_`` bus, with a valid for each tile, and keeps a
  credit counter for each tile's four-entry dispatch queue.

Register commit (top)
  Software writes shadow registers over APB and then sets ``CTRL.COMMIT``.
  The request crosses to ``clk`` by a toggle synchroniser. The core copies
  the shadow set into the active set only when the dispatcher stands between
  groups, and then sends the matrix to every tile as two messages on the
  ``disp_`` bus. The acknowledge toggle crosses back and clears
  ``STATUS.COMMIT_BUSY``. The shadow is not written by hardware and is held
  stable from the commit request to its acknowledge, because a write to
  ``CTRL`` waits while a commit is busy and software must not write the
  shadow in that time (see :doc:`interface`).

Address generation (tile)
  Each tile turns its span into 64-byte line addresses for the linear layout
  or for the video decoder's 128-byte by 32-row tiled layout, for one plane
  or, in the two-plane format, for both planes with luma and chroma lines
  alternating. A line is requested only when a slot of the SRAM ring is free.
  Requests leave the tile under credits into a two-entry queue in the top.

Request arbitration and return routing (top)
  A round-robin arbiter takes one request per clock from the eight tile
  queues onto the L1 request port and pushes the tile number into a 64-entry
  routing FIFO. The L1 returns lines in request order. The top issues
  ``l1_ret_credit`` for the oldest line that has no credit yet, once that
  line's tile has a free staging entry, and reserves the entry. The return
  is registered at the top and broadcast on the spine with a valid for the
  tile that the routing FIFO names.

Staging and buffer SRAM (tile)
  The tile writes the returned line into one of two 512-bit staging entries.
  The staging entry writes the line into the SRAM ring as eight 64-bit words
  over eight clocks and then frees itself with a ``ret_free`` pulse. The ring
  has sixteen 8-word line slots, filled in arrival order. While a line is
  still in staging the alignment network takes its words from the staging
  entry instead of the SRAM, so the first pixel never waits for the write
  port.

Alignment network (tile)
  A 64-bit residue and a 6-bit pointer in 2-bit units feed a 128-bit funnel
  made of the residue and the next word. The residue holds the last word
  consumed (in the two-plane format the upper halves of the last luma and
  chroma words), and the pointer gives the first bit of the next pair
  within the funnel. Each cycle the pointer is advanced by the pair size
  (16, 21 or 22 units) and compared with 32. The compare decides whether the
  word is consumed, and a consumed word is loaded into the residue in the
  same cycle as the pointer update. The funnel shifter, a six-level shifter
  in 2-bit steps driven by the registered pointer, lies between these
  registers and the extraction register, outside the loop. In the two-plane
  format a luma word and a chroma word are read alternately.

Extraction (tile)
  Two luma samples and their shared Cb and Cr are taken from the funnel
  window according to the format and, for the 10-bit packed format, the
  pair's phase within its 16-byte group.

Chroma filter (tile)
  The even pixel takes the pair's own chroma. The odd pixel's Cb and Cr are
  (-1, 9, 9, -1)/16 of the co-sited chroma of pairs i-1, i, i+1 and i+2,
  rounded half up and clamped to 10 bits, with the first and the last chroma
  taken from the span repeated beyond its ends. The filter holds two pairs
  of look-ahead.

Colour matrix (tile)
  ``LANES`` lanes, each converting one pixel per clock in three pipeline
  stages. The final adders of each lane use the mixed carry-propagation
  structure described under Adders below. Each tile holds a pending matrix
  set and switches to it at the first pair of the first group dispatched
  after the matrix messages (see Matrix switch below).

Collection and output (top)
  Each tile sends its pixel pairs on ``pix_`` under credits into a four-entry
  receive buffer at the east end of the spine. When all eight buffers hold a
  pair and the output register is free or being read, one 480-bit beat is
  loaded into the output register, which drives ``tex_data`` and
  ``tex_valid`` directly. Tile t supplies pixels 2t and 2t+1 of the beat.

Matrix switch
~~~~~~~~~~~~~

The matrix messages travel through each tile's dispatch queue in order with
the span entries. The tile's front end (the stage that starts a span's pairs)
copies the two messages into the pending set and marks the next pair that it
issues, which is the first pair of the next group with a non-zero pair count.
The matrix stage loads the pending set into its working set when the marked
pair arrives. A second matrix message that reaches the front end while a
marked pair is still in flight waits in the queue until that pair has reached
the matrix stage. A second message that arrives before any marked pair has
been issued simply replaces the pending set, since no pixel has used it.
A group that was dispatched before a commit is therefore always converted
with the old set, and every group dispatched after it with the new one.

Pipeline and latency
--------------------

The latency is counted from the clock edge at which ``l1_ret_valid`` is
sampled with the last line that a beat needs, to the edge at which that beat
is first presented with ``tex_valid`` high, with ``tex_ready`` high and the
pipeline otherwise idle. Lines that an earlier tile of the same group needed
wait for the group's last line. That wait is reported separately as the
group-start wait.

=====  ==========================================  ========
cycle  register                                    level
=====  ==========================================  ========
1      return register                             top
2      staging entry                               tile
3      read-data register (staging bypass)         tile
4      residue and pointer (alignment)             tile
5      extracted samples                           tile
6      chroma look-ahead, first pair               tile
7      chroma look-ahead, second pair              tile
8      filtered chroma                             tile
9      matrix products                             tile
10     matrix partial sums                         tile
11     rounded and clamped RGB                     tile
12     tile output register (``pix_``)             tile
13     receive buffer                              top
14     output register (``tex_data``)              top
=====  ==========================================  ========

A pair that needs a second word (the chroma word of the two-plane format, or
a 10-bit packed span that starts in the second half of a word) adds one cycle,
giving 15. The bound of 16 leaves one cycle of margin.

Sizes and margins
-----------------

Period and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The period is 938 ps. The setup uncertainty of 28 ps leaves 910 ps for a
register-to-register path. A port's inside budget is the period less its
outside delay and less the uncertainty: 300 ps for the filter output and
``tex_ready``, 490 ps for the L1 ports and 535 ps for the span port. These
are counted from the mean clock arrival at the registers.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port except ``clk``, ``test_mode``,
``scan_en`` and the chain ends is registered inside the tile. A path between
a tile register and a spine register crosses about 250 um of wire at most and
gets the whole cycle. The tile's own constraints give its inputs and outputs
an outside delay of 60% of the period (563 ps), which leaves the tile 347 ps
for its input flop and output flop paths, and leaves the spine the rest.

Minimum delays count from the mean clock arrival at the tile's registers,
since the top balances its tree to the tile's insertion delay and so launches
from spine registers clocked at that arrival. The fastest such register
(DFFHQNx1 in SLVT at FF, least load) takes 22 ps from clock to output, 21 ps
after the 5% early derate, and the spine wire only adds to that, so every
registered input of the tile holds for 20 ps. Outputs keep a minimum outside
delay of 0 ps, which covers the spine's scan flops, whose data hold times are
negative at every corner. The tile leaves 5 ps of hold slack at every corner,
which flat timing across the hierarchy can take back.

Tile outline
~~~~~~~~~~~~

Trial synthesis gives 31,435 cells and 4,379 um2 of cell area for a tile with
LANES = 2, and 24,316 cells with LANES = 1. One lane would halve the pixel
rate to 8 per clock, so LANES stays 2, 31% over the first estimate and within
the ceiling of 48,000. At 58% starting utilisation and a height 1.27 times
the width, the tile is 79.316 x 100.148 um. Its 804 signal pins stand on its
north edge on M3 and M5, from ``pix_`` at the west end to ``ret_`` at the east
end, next to the SRAM, which sits at R0 flush with the east and south core
edges with its pins facing west and a 2 um keep-out. The tile routes on M2 to
M6 and has its supply pins on M6.

Die and spine
~~~~~~~~~~~~~

Four tile columns with three 10 um channels and 2 um strips at the west and
east edges give a width of 353.457 um, and 1.3 times the height fixes the
height at 271.890 um. The south row sits at the core's lower edge, the north
row is mirrored (MX) so that both pin edges face the spine, and the spine
between them is 65.1 um tall. A 4.3 um strip of standard-cell rows above the
north row holds the buffers of the 564 L1 pins, which stand on M7 above the
spine's middle, so that the L1's driver sees a short wire and the port
buffers drive the 100 um of M7 over the north tiles. The global router is
given M8 at no capacity, because it closes the top routing layer over a
macro whose obstructions reach the layer below. The west edge holds the span,
APB, clock, reset, test and scan pins (223) at the spine, and the east edge
the 482 filter pins.

Between tile columns 2 and 3 the spine carries about 1,300 east-west nets on
about 3,040 usable tracks of M2, M4 and M6 (43% in the global route of the
placed top).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``58dc196``, the last change being the output
register's load by enable. A later change needs a reason from a report, a
review or a failing test. The outline that joins the limits at freeze is the
top's die of 353.457 x 271.890 um (1.3 times as wide as tall), with its core
from (1.080, 1.080) to (352.377, 270.810) um, and the tile's 79.316 x
100.148 um.

IR drop
~~~~~~~

The 3% per rail is split as 1% inside a tile and 2% in the top, since the
drops add. The tile's grid has M1 rails and M5 and M6 straps at 5.4 um. The
top's grid joins the tiles' M6 pins from M7 and carries M8 and M9 straps
under the chip's bumps, which are taken as 50 um apart for each rail.

Clocks and resets
-----------------

``clk`` drives all logic but the APB register file, which runs on ``pclk``.
The two clocks are asynchronous. Every crossing goes through a wrapper:

=========================  ==================================================
wrapper                    use
=========================  ==================================================
``cancale_sync``           two-flop synchroniser for a level or a toggle
``cancale_reset_sync``     reset synchroniser, asynchronous assertion,
                           synchronous release over two flops
``cancale_clock_gate``     integrated clock gate (ICGx1) with test enable
``cancale_buffer_sram``    the 128 x 64 1R1W SRAM
=========================  ==================================================

Both resets assert asynchronously at the pins and release through a reset
synchroniser in their own domain. Every other flip-flop is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Each
reset is also synchronised into the other domain, where it asserts
asynchronously and releases after two edges of that domain's clock. The
minimum length of each reset is 40 ns, which covers four ``pclk`` edges and
the two-flop synchroniser and reset pipeline of each domain. In test
mode every synchronised reset follows its pin and every clock gate is
enabled, so that scan controls every flop.

The output register loads through an enable rather than a clock gate. A
gate's clock arrives ahead of its registers by the gated branch, and
together with the gate's setup that left ``tex_ready`` too little of its
328 ps.

Each tile's clock tree gives its registers 264 ps of insertion delay at SS.
At the top the tiles' clock pins are driven by a balanced trunk of their own
from the west clock pin, one buffer per tile column in the spine. The top's
register tree is built without the tiles, and a chain of buffers at its root,
common to every top register, brings its mean latency to the tiles' pin
arrival plus their insertion delay, so that a spine register and the tile
registers that it talks to are clocked together.

Scan
----

Full scan is inserted by the flow. Each tile has two chains on
``scan_in[1:0]`` and ``scan_out[1:0]``. The top has two ``clk`` chains and
one ``pclk`` chain. At the top, ``scan_in[2t+1:2t]`` feeds tile t and
``scan_in[18:16]`` feed the top's own chains, so ``N`` is 19. Chains never mix
clocks and never end on a synchroniser's first stage.

Adders
------

The alignment pointer add is seven bits wide and each matrix lane's final
adders are 28 bits wide, the exact range of three 27-bit products with the
offset and the rounding constant. Lee et al., "Optimal Design for
Heterogeneous Adder Organization Using Integer Linear Programming", Section
3.1, builds one adder from blocks of different carry-propagation schemes
joined by their carries. Shen and Zhang, "Performance Modeling and
Architecture Optimization of Synthesizable Arithmetic Circuits", Section
3.2, gives the ripple-carry and Ladner-Fischer structures and their
unit-gate delays. The matrix's final adder takes the carry-save sum and
carry from a register, so every bit arrives together, but only the upper
16 bits reach the clamp. The low 12 bits, which only produce the rounding
carry, form a ripple block, and the upper 16 bits a Ladner-Fischer block
that takes the ripple block's carry. The pointer add is too short for a
prefix structure to pay.
