cancale-tex integration
=======================

``cancale_tex`` is placed on the chip as one hard macro (``CLASS BLOCK``) of
353.457 x 271.890 um in ASAP7, with its origin at the lower left corner.
It holds the eight hardened tiles (``u_tile_0`` to ``u_tile_7``) in two rows
of four, with the top's logic in a 65.1 um spine between the rows. The
south row is placed R0 and the north row MX, so that both rows face the
spine with their pin edge. The signal pins stand on the west and east edges
at the spine and on the north edge above its middle, and the supply comes in
from above on M9.

The behaviour at the ports is specified in *cancale-tex interface*, and the
targets and floorplan in *cancale-tex specification*. Measured figures stand
once, in the table under Figures, and the sections below refer to its rows
by name, so that a later closure run changes only that table. The table's
runs are from the closure build's second ECO; the hand-off that gives
``SIGNOFF PASS`` on both levels and its differences from the table are
given under Figures.

Hand-off views
--------------

``make handoff`` writes the block's hand-off views into ``build/handoff/``:
the layout with the tiles merged, the abstract, the netlist, the parasitics
and timing views at SS, TT and FF, the constraints of both modes and the
full pin order of each edge. They are written from the databases that
sign-off reads, which are the ECO variant of the top and of the tile. The
constraints by mode are ``constraints/top/func.sdc`` and
``constraints/top/shift.sdc``. The databases that the figures in this
document come from are named with each run under Figures.

Pins
----

Pins are placed by ``flow/top/pins.tcl`` on free routing tracks at the die
edge, each 0.384 um deep. The south edge has no pins. Within each bus the
bits stand in increasing index from south to north on the west and east
edges and from west to east on the north edge. The full order of each edge
comes with the hand-off views, and the pins' extents along each edge are in
the row *pin extents*.

.. list-table::
   :header-rows: 1
   :widths: 8 8 54 8 22

   * - edge
     - layer
     - ports, in order along the edge
     - pins
     - spacing, um
   * - west
     - M4
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``pclk``, ``presetn``, ``clk``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``,
       ``span_valid``, ``span_ready``, ``span_data[95:0]``
     - 223
     - 0.240 or 0.288
   * - east
     - M4
     - ``tex_valid``, then the even bits of ``tex_data``
     - 241
     - 0.240 or 0.288
   * - east
     - M6
     - ``tex_ready``, then the odd bits of ``tex_data``
     - 241
     - 0.192, wider at the grid's via stacks
   * - north
     - M7
     - ``l1_req_valid``, ``l1_req_ready``, ``l1_req_data[47:0]``,
       ``l1_ret_credit``, ``l1_ret_valid``, ``l1_ret_data[511:0]``
     - 564
     - 0.128, wider at the M7 supply straps and across the channel
       between the two tiles

The east edge alternates the two layers bit by bit, so that ``tex_data[2k]``
is on M4 and ``tex_data[2k+1]`` on M6 at about the same height. The north
pins stand over the two middle north tiles (``u_tile_5`` and ``u_tile_6``),
with none over the channel between them, and their wires cross only these
two tiles on M7 to reach the spine.

Each switching port is buffered inside the block before it meets logic.
The L1 ports are buffered in a 4.3 um strip of rows along the north edge,
directly under their pins, and these buffers drive the 100 um of M7 down to
the spine. Sign-off assumes a ``BUFx2_ASAP7_75t_L`` driving each input and
5 fF on each output.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole outline, so the chip routes
nothing over the block and has no feedthrough. It connects to the block only
at the signal pins and at the M9 supply straps, which are the block's
``VDD`` and ``VSS`` pins.

Inside the block, signals are routed on M2 to M7 (clocks on M4 to M7), and
M7 is the only signal layer over the tiles. The supply grid uses M1 and M2
rails, M5 straps in the spine, M7 straps over the tiles, and M8 and M9
across the whole block. M8 and M9 carry no signal.

The hand-off abstract (``make handoff``) blocks every layer that the block
uses over the whole outline. The flow's own abstract (``make top-views``)
stops its obstructions at the extent of the block's shapes, 1.057 um above
the south edge, so it must not be used for chip routing.

Clocks
------

=========  ========  =======================  ===============================
clock      period    uncertainty (setup,      registers
                     hold)
=========  ========  =======================  ===============================
``clk``    938 ps    28 ps, 8 ps              the tiles and the top's
                                              registers but the APB register
                                              file
``pclk``   10 ns     28 ps, 8 ps              the APB register file
=========  ========  =======================  ===============================

The two clocks are asynchronous, and each path between them ends on a
synchroniser or on the committed register set, so the chip need not relate
their phases. Either clock may run slower than its period in the table.
``pclk`` may stop between APB accesses, and ``clk`` while no span, line or
beat is in flight, in which case a commit stays busy until ``clk`` runs. In
scan shift both run at 10 ns. Timing uses 5% early and
late derates on cells and nets.

``clk`` enters on the west edge. After the tree was built for the top's
registers alone, the tiles' clock pins were given a separate balanced
trunk, with one ``BUFx12`` per tile column in the spine. A chain of root
buffers common to all top registers then brings the registers' mean
latency to the tile pins' arrival plus the tiles' insertion delay, so that
a spine register and the tile registers that it talks to are clocked
together. The output register (``tex_data``) is clocked later than the
other top registers, which gives ``tex_ready`` more of its budget.

Port budgets count from the mean clock arrival at the block's registers of
the port's clock, as sign-off measures it (rows *clk mean arrival* and
*pclk mean arrival*). The chip should clock the registers that talk to the
block at that arrival, that is, balance the block's ``clk`` and ``pclk``
pins as a macro with that insertion delay. Sign-off requires each register
on a port path to lie within 5% of the period of the mean (46.9 ps for
``clk``). The arrivals of the port registers of each interface are in the
rows *clk at the port registers* and *pclk at the port registers*.

==============  =======================  ======  =========  =========  =========
interface       ports                    clock   outside,   outside,   inside
                                                 max        min        (plan)
==============  =======================  ======  =========  =========  =========
filter output   ``tex_valid``,           clk     610 ps     0          300 ps
                ``tex_data``
filter ready    ``tex_ready``            clk     610 ps     0          300 ps
L1 request      ``l1_req_*``,            clk     420 ps     0          490 ps
and return      ``l1_ret_*``
span input      ``span_*``               clk     375 ps     0          535 ps
APB             ``apb_*``                pclk    5 ns       0          4.97 ns
==============  =======================  ======  =========  =========  =========

The inside budget is the period less the outside delay and the setup
uncertainty. The resets, ``test_mode``, ``scan_en`` and the scan ports are
covered under Resets and Scan and test.

The registers at the filter port are held to 80 ps of skew among
themselves, because the filter uses texels in their arrival cycle. The
project's check ``make own-port-skew`` measures it on the hand-off
(row *filter-port register skew*).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 16 38

   * - reset
     - clock
     - active
     - minimum low
     - assertion
     - release
   * - ``rst_n``
     - clk
     - low
     - 40 ns and four periods of each clock
     - asynchronous
     - through a two-flop synchroniser on ``clk``, and synchronised into
       ``pclk``
   * - ``presetn``
     - pclk
     - low
     - 40 ns and four periods of each clock
     - asynchronous
     - through a two-flop synchroniser on ``pclk``, and synchronised into
       ``clk``

The minimum covers four edges of each clock, which the synchroniser and
reset pipeline of each domain need. No order is required between the two resets. Either may
assert in any cycle, alone or together with the other, and each is released
through synchronisers inside the block, so its rising edge needs no
alignment to either clock. The block's constraints bound each reset pin by
one core period to every synchroniser and to the outputs that it forces low,
with no hold check. ``rst_n`` also takes ``apb_pready`` low during a
``CTRL`` write. With ``test_mode`` at 0 that path runs through the
``pclk`` reset synchroniser's asynchronous clear, an arc that static timing
does not trace, so sign-off does not bound it; the layout flow, which
leaves ``test_mode`` free, bounds the path through the synchroniser's scan
bypass by the ``pclk`` period less the port's 5 ns output delay.

The L1 must be reset with ``rst_n``. A core reset clears the L1's queue of
this block's requests and its count of unused credits, since the block's
routing of returns to tiles starts empty after the reset.

While ``rst_n`` is low, ``l1_req_valid``, ``l1_ret_credit``, ``span_ready``
and ``tex_valid`` are forced low combinationally from the pin, before any
clock edge. After the release:

- ``span_ready`` stays low for three ``clk`` cycles after ``rst_n`` rises
  (four where the release meets a ``clk`` edge),
- a write to ``CTRL`` waits with ``apb_pready`` low while the core is in
  reset and after either reset is released, and with no commit busy a
  held write completes at the seventh ``pclk`` edge after the reset's pin
  rises (the eighth where the release meets a ``pclk`` edge),
- an APB access whose setup phase falls within two ``pclk`` edges after
  ``presetn`` rises waits at most two cycles and then completes.

APB accesses are not allowed while ``presetn`` is low. What each reset does
alone is given in *cancale-tex interface*, section Resets. In scan shift
both resets are held high.

L1 ports
--------

The L1 must return lines in the order of the requests. The block raises
``l1_ret_credit`` for one cycle for each line that it can take, in request
order, and only for a request that the L1 has already accepted. The L1 may
return a line only against a credit that it has not used yet, at the
earliest in the cycle after that credit, and a return is always taken.
The block keeps at most 64 requests outstanding, the depth of its routing
FIFO, and grants no further request while that FIFO is full.

The stated throughput of 16 pixels per clock, with lines used in full and
``tex_ready`` high, assumes that the L1 accepts a request every cycle and
returns each line within four cycles of its credit. A slower L1 is legal and
lowers the throughput of the two-plane format first. The request and return
formats are in *cancale-tex interface*, section L1 ports.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, and its pins are the
M9 straps. The M8 straps run under them across the whole block.

=====  ==========  =======  ========  ============  ============  ======  =====================
layer  direction   width    pitch     VSS centres   VDD centres   straps  extent
=====  ==========  =======  ========  ============  ============  ======  =====================
M9     vertical    1.6 um   10.8 um   x = 3.08 +    x = 5.08 +    33      y 1.071 to 270.819 um
                                      10.8k um      10.8k um      each
M8     horizontal  1.6 um   10.8 um   y = 3.08 +    y = 5.08 +    25      across the core
                                      10.8k um      10.8k um      each
=====  ==========  =======  ========  ============  ============  ======  =====================

k counts from 0. M8 also has one 0.4 um strap of each net along the north
edge.

The drop analysis assumes that the chip feeds the M9 straps through
flip-chip bumps 50 um apart for each rail, with VDD and VSS on alternate
sites (VDD bumps centred at x, y = 25 + 50i um, 25 + 50j um, and VSS bumps
at 50 + 50i um, 50 + 50j um) and a 16 um pad over the straps. Each strap
under a pad is fed at three points, at the pad's centre and 6 um to either
side along the strap, which gives 165 VDD and 150 VSS feed points. They are
generated from the placed design's straps by ``flow/top/power_sources.py``
(``make top-power-sources``) into ``signoff/cancale_tex.power.toml``. A chip
whose bumps fall elsewhere must give its points and have the drop
analysis run again.

The specification's 3% static drop per rail is shared out as 1% inside a
tile and 2% in the top, because the drops of the two levels add (rows
*static drop, tile*, *static drop, top* and *static drop, sum per rail*).
The analysis takes the feed points as ideal sources, so the drop in the
chip's bumps and grid above M9 is not in these figures. Power is given at
TT on the testbench's sustained workload (row *power*), with activity from
a run without cell delays, so glitch power is left out.

Scan and test
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks and resets
   * - func
     - 0
     - 0
     - ``clk`` at 938 ps, ``pclk`` at 10 ns
   * - shift
     - 1
     - 1
     - both clocks at 10 ns, ``rst_n`` and ``presetn`` held high

``test_mode`` makes the synchronised resets follow their pins and enables
the clock gates, so that scan controls the flops. In functional mode the
chains take no data, and their ports are bounded by one core period like
asynchronous pins. In shift mode the scan ports have 5 ns outside at the
10 ns period, on ``clk`` for chains 0 to 17 and on ``pclk`` for chain 18.

The block has 19 chains, and no chain mixes clocks. Their lengths are in
the row *scan chains*.

=========  ============================  ======  ================================
chain i    ``scan_in[i]``,               clock   content
           ``scan_out[i]``
=========  ============================  ======  ================================
2t + j     t from 0 to 7, j 0 or 1       clk     chain j of ``u_tile_t`` alone
16         16                            clk     top's ``clk`` registers
17         17                            clk     top's ``clk`` registers
18         18                            pclk    APB register file
=========  ============================  ======  ================================

The scan flops are ``SDFH`` cells, whose only output is inverted, and the
chains hold no inverter. A chain therefore inverts its data once per flop,
and ``scan_out[i]`` gives the bit shifted into ``scan_in[i]`` after as many
edges as the chain has flops, inverted when that count is odd. The eight
reset synchroniser flops have an asynchronous reset and no scan twin, so
they are outside scan.

The project's scan shift simulation (``make own-scan-top``) shifts a
sequence through all 19 chains of the hand-off netlist. It does not cover
capture or the ``test_mode`` paths beyond what a shift needs. The shift
mode's timing is covered by sign-off.

Estimates
---------

The buffer SRAM (``fakeregfile_128x64``, one in each tile) has a
typical-only view, and its power is taken as the specification's 3 mW plus
its Liberty power. These figures rest on that view and are estimates:

- the power of each tile and therefore of the block,
- the static drop of the tile and of the top, which follows from that
  power,
- the tile's timing at the SRAM's pins, which uses the typical view with a
  10% derate at SS and FF.

The top's port timing does not rest on the SRAM's view, because the tile's
data ports are registered inside the tile.

Figures
-------

The figures below come from the closure build's second ECO (flow of commit
``f0a0634``), not from the hand-off. The hand-off is the top's eco_hold_vt
variant of the build at the current RTL (runs/repaired_build.rst), which
gives ``SIGNOFF PASS`` and whose sign-off differs in these figures: setup
+0.51 ps at SS, hold met at every corner (+3.9 ps at FF), ``clk`` mean
arrival 507.2 ps at SS, 386.1 ps at TT and 317.7 ps at FF, port registers
within 45.6 ps of the mean at SS (the latest ``tex_data[477]``), no signal
pin over the slew limit (worst 316.0 ps), clock-pin slew 43.8 ps at TT, IR
drop 1.93% and power 160.9 mW. Two buffers of the register tree
(``clkbuf_1_0_0_clk`` and ``clkbuf_leaf_15_clk``) are SLVT and clock their
registers earlier than the output register's branch; the port budgets
count from the mean that this sets. Its input data pins of the L1 return
and span ports carry hold delay buffers, some of them RVT, and 17
registers a clock delay buffer of their own (``eco_trim_*`` cells).

The table below is the only place where measured figures stand. Its runs
are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - command and databases
   * - top sign-off of the closure build (commit f0a0634)
     - ``signoff run signoff/cancale_tex.toml -j 10 --record`` on the top's
       ECO variant built by the flow at f0a0634 and the tile's ECO views,
       verdict SIGNOFF OPEN (26 checks pass, open on slack, clocks and
       electrical), logs in ``build/signoff_runs/top``. The clock arrivals
       are read from its functional-mode timing logs, and each interface's
       arrivals from the port registers that those logs list.
   * - tile sign-off at 58dc196
     - ``signoff run signoff/cancale_tile.toml -j 8 --record`` on the tile's
       ECO variant, verdict SIGNOFF PASS
   * - project checks on the hand-off
     - the project's checks (``make own-port-skew``,
       ``make own-flat-timing``, ``make own-scan-top``) on the top's ECO
       variant of the closure build and the tile's ECO variant
   * - top-cts of the closure build
     - the clock tree stage of the closure build, with the tile's placed
       views, at SS with placement parasitics, before routing

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - figure
     - value
     - run
   * - pin extents
     - West and east edges y = 103.312 to 164.240 um (``clk`` at 126.108,
       ``pclk`` at 125.580), north edge x = 129.744 to 170.256 um over
       ``u_tile_5`` and 182.608 to 223.824 um over ``u_tile_6``
     - top sign-off of the closure build (commit f0a0634), its database
   * - clk mean arrival
     - 507.0 ps at SS, 387.2 ps at TT, 319.4 ps at FF, over the 5,081
       ``clk`` registers of the top
     - top sign-off of the closure build (commit f0a0634)
   * - clk at the port registers
     - 459.2 to 545.2 ps at SS over 1,390 registers (filter 505.3 to
       545.2, L1 486.1 to 525.7, span 459.2 to 529.6), 352.2 to 420.6 ps
       at TT, 291.3 to 350.6 ps at FF
     - top sign-off of the closure build (commit f0a0634)
   * - clk port register furthest from the mean
     - **Miss.** 47.7 ps before the mean at SS, where 22 of the 1,390 (all
       span entry registers of ``u_span_dispatch``) are earlier than the
       46.9 ps allowed. The latest is 38.2 ps after the mean. 34.9 ps at
       TT and 31.3 ps at FF.
     - top sign-off of the closure build (commit f0a0634)
   * - pclk mean arrival
     - 191.9 ps at SS, 140.1 ps at TT, 110.9 ps at FF, over the 672
       ``pclk`` registers
     - top sign-off of the closure build (commit f0a0634)
   * - pclk at the port registers
     - 181.8 to 206.0 ps at SS over 658 registers (latest 14.0 ps after the
       mean), 132.1 to 152.1 ps at TT, 104.1 to 122.2 ps at FF
     - top sign-off of the closure build (commit f0a0634)
   * - clock-pin slew
     - **Miss.** 73.8 ps at TT on 4 of the 5,753 register clock pins, worst
       in ``u_pixel_collector`` (limit 60 ps)
     - top sign-off of the closure build (commit f0a0634)
   * - filter-port register skew
     - 39.9 ps at SS, 36.5 ps at TT, 34.7 ps at FF over 492 registers
       (limit 80 ps)
     - ``make own-port-skew``, project checks on the hand-off
   * - tile clock pins
     - 254.0 to 258.7 ps at SS, 196.4 to 200.4 ps at TT, 163.3 to 166.8 ps
       at FF
     - ``make own-port-skew``, project checks on the hand-off
   * - tile insertion delay
     - 259.2 ps mean at SS, 190.1 ps at TT and 150.8 ps at FF in the tile,
       and 264.3 ps at SS in the tile's views (mean of rise and fall)
     - tile sign-off at 58dc196, and top-cts of the closure build for the
       views
   * - top register latency at the tree
     - 537.8 ps mean after 7 root buffers, tile pins 267.9 to 268.6 ps, at
       SS with placement parasitics
     - top-cts of the closure build
   * - setup
     - **Miss.** -19.3 ps at SS in func from ``tex_ready`` to
       ``u_pixel_collector.pix_credit``. 13 endpoints miss, 12 of them
       behind ``tex_ready`` and one L1 request register (-2.7 ps). Met at
       TT (+45.8 ps) and FF (+80.1 ps).
     - top sign-off of the closure build (commit f0a0634)
   * - hold
     - **Miss.** -2.2 ps at SS, -8.4 ps at TT and -14.2 ps at FF from
       ``tex_ready`` to ``u_pixel_collector.beat[182]``, at FF on 6
       endpoints behind ``tex_ready``. The same in shift.
     - top sign-off of the closure build (commit f0a0634)
   * - flat timing of both levels
     - **Miss.** Setup -4.25 ps and hold -16.44 ps at SS in func, and hold
       -24.12 ps at FF in func and -9.71 ps at FF in shift, on the
       ``tex_ready`` paths above. Setup at FF and both checks of shift at SS
       met.
     - ``make own-flat-timing``, project checks on the hand-off
   * - slew
     - **Miss.** 6 pins over 320 ps at SS, worst 345.5 ps on the
       ``l1_ret_data[102]`` wire where it reaches the spine. 3 pins over at
       TT and 2 at FF.
     - top sign-off of the closure build (commit f0a0634)
   * - static drop, top
     - 1.65% on VDD (11.5 mV) and 1.89% on VSS (13.2 mV), limit 2%,
       estimate
     - top sign-off of the closure build (commit f0a0634)
   * - static drop, tile
     - 0.37% on VDD (2.6 mV) and 0.37% on VSS (2.6 mV), limit 1%,
       estimate
     - tile sign-off at 58dc196
   * - static drop, sum per rail
     - 2.02% on VDD and 2.26% on VSS, limit 3%, estimate
     - sum of the two rows above
   * - power
     - 159.9 mW at TT on ``test=workload``, of which 142.1 mW in the tiles
       (17.76 mW each, from the tile's run) and 17.8 mW in the top's
       cells, estimate
     - top sign-off of the closure build (commit f0a0634)
   * - scan chains
     - 1,871 flops in each of chains 0 to 15, 2,538 in chain 16, 2,539 in
       chain 17 and 668 in chain 18, 35,681 scan flops in all
     - ``make own-scan-top``, project checks on the hand-off
   * - DRC and LVS
     - 0 DRC violations in the 202 of the die's 1,008 windows that the deck
       ran on, beyond 92,585 markers in the 21 rules that stock blocks also
       break. The other windows were not run. LVS passes.
     - top sign-off of the closure build (commit f0a0634)
