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
the ceiling of 48,000.

The core is sized for 58% starting utilisation at a height 1.27 times the
width, on whole rows and sites, and a margin of 1.08 um (four rows) is added
on each side. The tile is 79.316 x 100.148 um, with its core rows from
(1.080, 1.080) to (78.192, 98.820) um. The SRAM sits at R0 flush with the
east and south core edges, its pins facing west toward the alignment
network, with a 2 um keep-out on the sides that face the core. The tile
routes on M2 to M6, and its supply pins are the M6 straps of its grid.

All 804 signal pins stand on the north edge, west to east in the order of
the data flow back from the SRAM: ``pix_`` over the matrix lanes, ``req_``,
the clock, reset and test pins, ``disp_``, and ``ret_`` over the staging
buffer beside the SRAM. A pin takes every second track of M3 (0.072 um
apart) or of M5 (0.096 um apart) over the core's width, and an M5 pin keeps
0.12 um clear of the M5 supply straps. This gives 1,788 slots, over which
the pins are spread evenly.

Die and spine
~~~~~~~~~~~~~

The die is built outward from the tile. Its core is a whole number of
0.27 um rows, so that both tile rows sit on the row grid. Two tile rows
(200.296 um), a 65 um spine and a 4.32 um north strip need 269.616 um, which
rounds up to 999 rows (269.730 um). A margin of four rows (1.08 um) on each
side makes the die 1,007 rows (271.890 um) tall. The die is exactly 1.3 times
as wide, 353.457 um, since 1.3 row heights (0.351 um) are a whole number of
nanometres. Four tile columns and three 10 um channels take 347.264 um of the
351.297 um core width, which leaves 2.016 um at the west and east edges. Each
column is then moved down to a multiple of 0.144 um, the least common
multiple of the M3 and M5 pitches, so that the tiles' pins stand on the top's
tracks as they do on the tile's own. Off the tracks, the detailed router
found no access point for the tiles' clock pins.

The south row stands at the core's lower edge. The north row is mirrored
(MX), so that both pin edges face the spine, and stands at the highest row
boundary that leaves 4.32 um above it.

=======================  ==============================================
item                     value
=======================  ==============================================
die                      353.457 x 271.890 um
core                     (1.080, 1.080) to (352.377, 270.810) um
tile columns             x = 3.024, 92.304, 181.584, 271.008 um
channels                 9.964, 9.964 and 10.108 um
west and east strips     1.944 and 2.053 um
south row (R0)           y = 1.080 to 101.228 um
spine                    y = 101.228 to 166.320 um (65.092 um)
north row (MX)           y = 166.320 to 266.468 um
north strip              y = 266.468 to 270.810 um (4.342 um)
=======================  ==============================================

Rows in the channels and beside the tile rows are removed with their taps,
so that every cell of the top is placed in the spine or the north strip and
none has to be reached over a tile. The 2 um row halo around the tiles leaves
225 full rows (60.75 um) in the spine and eight in the strip, with shorter
rows in the channels at those heights. The output stage is placed in a 30 um
band at the east end of the spine: the output register, its enable logic from
``tex_ready`` and each output's driver chain at its pin's height, including
the gate through which ``rst_n`` forces ``tex_valid`` low.

The west edge holds the span, APB, clock, reset, test and scan pins (223, on
M4), and the east edge the 482 filter pins (on M4 and M6 in turn). Both stand
at the spine, from 2 um inside its edges. The 564 L1 pins stand on the north
edge on M7, over the north tiles only, because a pin over a channel took its
net down the channel on M3 and M5, whose resistance broke the slew limit.
Each north tile has 1,051 free M7 tracks from 1 um inside its edges, once the
tracks under the M7 supply straps and beside them are left out. The pins take
every second free track, half on each side of the die's centre line
(176.7 um, in the channel between tiles 5 and 6), which places them from
129.744 to 223.824 um, over tiles 5 and 6. Each L1 port buffer stands in the
north strip right below its pin, so that the L1's driver sees under a micron
of wire, and drives the 100 um of M7 over its tile down to the spine.

The tiles' obstructions end on M6, so M7 is the only signal layer over a
tile. The global router closes the top routing layer over a macro whose
obstructions reach the layer below, so it is given M8 at no capacity and
finds M7 open over the tiles. Detailed routing is held to M2 to M7 (clocks
M4 to M7). In the channels between the north tiles, M3 and M5 are closed to
the global router, from 3 um inside one tile to 3 um inside the next. These
channels hold no cells and no tile pins. A route down a channel is as short
as M7 over a tile and needs fewer vias, so without the closure the router
sends L1 nets there.

The east-west nets between the tile columns cross the spine on M2, M4 and M6.
M2 has seven tracks in each 0.27 um row, one of them over the rail, and M4
and M6 have pitches of 0.048 and 0.064 um, so the spine's 65.092 um holds
1,688, 1,356 and 1,017 tracks, about 3,050 after the global router's 25%
derating. Their use between columns 2 and 3 is given in the run record *Top
placement and global route on the placed tile*.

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
drops add. The chip's bumps are taken as 50 um apart for each rail, and feed
the top's M9 straps.

Supply grid
~~~~~~~~~~~

Each strap entry below is a VDD and VSS pair, with the spacing between the
two, repeated at the pitch. Sizes are in um, and the offsets are those given
to pdngen.

=====  ======  ===============================  =====  =======  =====  ======
level  layer   use                              width  spacing  pitch  offset
=====  ======  ===============================  =====  =======  =====  ======
tile   M1, M2  rails along the row edges        0.018  -        0.54   0
tile   M5      upright straps                   0.12   0.072    5.4    0.3
tile   M6      straps, the tile's supply pins   0.288  0.096    5.4    0.513
tile   M5      straps over the SRAM             0.12   0.072    2.16   0.5
top    M1, M2  rails in the spine and strip     0.018  -        0.54   0
top    M5      upright straps in the spine      0.12   0.072    5.4    1.5
top    M7      straps over each tile            0.544  0.256    10.8   2.0
top    M8      straps across the die            1.6    0.4      10.8   2.0
top    M9      straps, the top's supply pins    1.6    0.4      10.8   2.0
=====  ======  ===============================  =====  =======  =====  ======

The rails repeat every two rows, one VDD and one VSS rail at alternate row
edges. The tile's straps repeat every 5.4 um, and a pair takes 0.312 um of
M5 and 0.672 um of M6 in each pitch, 6% and 12% of those layers.
The tile joins M1 to M2, M2 to M5 through stacked vias, and M5 to M6. The
SRAM's supply pins are M4 bars across its width, and the denser M5 straps
over it pick up every bar and join the M6 straps above.

The top's upper straps repeat every 10.8 um, twice the tile's pitch. In the
spine, the cells' rails join upright M5 straps, which rise straight to the
M8 straps. M6 and M7 carry no supply in the spine, so their tracks stay free
for the buses. Over each tile, M7 straps 0.544 um wide, the widest in M7's
width table, join the tile's M6 straps to M8. A pair takes 1.344 um of each
10.8 um, and leaves about 150 of the 169 M7 tracks in each pitch to the
buses that cross the tiles. M8 and M9 straps of 1.6 um cross the whole core,
and M9 carries the top's supply pins.

The via stacks from M5 to M8 in the spine are cut to eight rows. Where a
0.12 um M5 strap crosses a 1.6 um M8 strap, pdngen fills the crossing with
20 cuts of V5 and V6 and 21 of V7 at a 0.078 um pitch. Each row of cuts adds
0.078 um to the M6 pads, which are about 0.078 n - 0.02 um tall for n rows.
The full 20 rows give 1.54 um, over M6's maximum width of 0.64 um, and leave
the end cuts of V7 without M7 beyond them. Eight rows give 0.6 um, the most
that stays under 0.64 um, with M7 beyond every V7 cut. The floorplan stops
when a supply shape on M6 is taller than 0.64 um or when no supply via
reaches M6. The arrays from M6 to M7 over the tiles use the same 0.078 um cut
pitch and those from M8 to M9 a 0.114 um pitch, since pdngen's default arrays
break the deck's cut spacing on both.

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

Clock tree
~~~~~~~~~~

Each tile's tree is built by the tree builder from LVT BUFx12, with its wires
estimated on M5. The SRAM's clock pins are taken off the net before the tree
and get a BUFx12 of their own, fed from two levels above the nearest ungated
register leaf, so the SRAM is clocked ahead of its registers. Its inputs need
50 ps of hold, and its write port has over 250 ps of setup to spare. The
tile's slow view gives its insertion delay as its clock tree path, which the
top reads.

The top's tree is built in three steps after placement:

1. The tiles' clock pins are taken off ``clk``, and the tree builder builds a
   tree of LVT BUFx12 for the top's registers alone.
2. The tiles get a trunk of their own from the ``clk`` pin on the west edge.
   A wire repeated at least every 80 um runs to the middle of the tile
   columns, about 148 um from the pin, so it takes two BUFx12. A balanced
   binary split along the spine then ends in one BUFx12 per column beside
   the column's clock pins, which drives its south and north tile about
   33 um away on either side. Every tile pin is five BUFx12 from the port,
   and the branches differ only by the columns' 0.144 um steps.
3. The register tree's root is moved behind a chain of BUFx12 beside the
   port, common to every register, so the chain adds no skew. Buffers are
   added one at a time, each measured after legalisation by its late
   arrivals at SS with placement parasitics, on one register in eight. The
   chain stops when the registers' mean arrival is within half a step (a
   BUFx12 adds about 23 ps) of the tile pins' mean arrival plus the tiles'
   insertion delay.

A spine register and the tile registers that it talks to are then clocked
together, as the tile's port budgets assume. The tree builder's own delay
buffers, spread over its branches, reached the same latency with registers
up to 86 ps apart at FF (run record *Top clock tree on the routed tile's
views*, which also gives the arrivals that the tree reached).

Output register clock
~~~~~~~~~~~~~~~~~~~~~

The output register drives ``tex_valid`` and ``tex_data`` and captures
``tex_ready`` through its load enables, so its clock sets both 610 ps budgets
of the filter port. Sign-off counts a port budget from the late arrival of
one reference register, the ``clk`` register that stays nearest the mean
arrival M of the top's ``clk`` registers at every corner, each register's
arrival being taken midway between its early and late arrival. With the 5%
derates of the func constraints that late arrival is 1.05 M, and the timer
gives port paths no common-path credit against it. With the 28 ps setup
uncertainty each direction has 938 - 610 - 28 = 300 ps. For an output
register clocked at M + d, a ``tex_ready`` path is captured on the
register's early arrival, 0.95 (M + d), and an output path is launched on
its late arrival, 1.05 (M + d):

=================================================  ======================
path                                               time inside the block
=================================================  ======================
``tex_ready`` to the output register               300 - 0.1 M + 0.95 d
output register to ``tex_valid`` and ``tex_data``  300 - 1.05 d
=================================================  ======================

At SS the reference register's late arrival was 546 ps in the hand-off's
sign-off (run record *Top worst paths at sign-off*), so M is about 520 ps, and
a register at the mean leaves ``tex_ready`` 52 ps less than the outputs. Each
picosecond of delay moves 0.95 ps to ``tex_ready`` at a cost of 1.05 ps to the
outputs, and the two are equal at d of about 26 ps. A leaf can only be delayed
in whole steps of a BUFx12, about 25 ps at SS, so the leaves are aimed at
M + 15 ps with a tolerance of 10 ps. After the tree, each leaf net of the
output register whose registers arrive more than 10 ps before M + 15 ps gets a
BUFx12 beside its registers, one more each round until no leaf does. M is
measured again each round, since the register's 481 bits move it too. A
delayed leaf thus ends between M + 5 and about M + 30 ps. At the early end
``tex_ready`` has about 253 ps, at the late end the outputs have about 268 ps,
and the leaf stays about 17 ps inside the 46.9 ps (5% of the period) that
sign-off allows a port register from the mean.

The later clock raises the hold requirement of ``tex_ready`` as well. Its
shortest path to the register must cover 0.1 M + 1.05 d, the 8 ps hold
uncertainty and the flop's hold time, which is about 92 ps before the hold
time at the late end. The arrivals that the current build reaches at the
output register are given in its run record.

Since both budgets and the window count from M, the other registers set M
as much as the output register's own clock does. On the routed top the
output register's 481 bits and 478 other registers hang on one branch of
the register tree, and 4,122 registers on the main branch. The last routed stage
(``flow/top/eco_branch.tcl``) takes the main branch's root buffer to SLVT,
which clocks those registers 6.4 ps earlier at SS and M 5.3 ps earlier: d
grows by 5.3 ps for every output register at once, ``tex_ready`` gains
about 5 ps and the outputs lose as much, and the latest port register ends
43.5 ps from M, inside the 46.9 ps window (run record *Top closure build*,
section *Eighth attempt*).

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
