Top clock tree on the routed tile's views
=========================================

The top's clock tree was built on the routed tile's views, whose clock tree
path is the tile's real insertion delay (264.3 ps mean of rise and fall at
SS). Each run below is ``make top-cts TOP_TILE_VIEWS=placed TOP_THREADS=6``
from the same placement, except where a change to placement is named. Figures
are at SS with the flow's placement parasitics unless FF is named.

Scan controls in the flow's constraints
---------------------------------------

The first run started setup repair at -695 ps on 6,016 endpoints, nearly all
of them scan enable pins. The flow leaves ``scan_en`` and ``test_mode`` free
so that shift paths get hold repair, and had given them the L1 budget of
469 ps outside, counted from the registers' mean arrival. Once the tree stood
that arrival was 574 ps, so the ports arrived after the next edge, and the
``clk`` to ``pclk`` bound of one period cut them again at the register file.
The flow now gives both the shift mode's half period (``set_max_delay 5000``
from the ports, hold kept), and the ``pclk`` chain's ports are timed on
``pclk``. Sign-off is not affected: it holds both at 0 in ``func`` and at 1
in ``shift``.

Tiles on the tree builder's macro tree
--------------------------------------

With the tiles left on the clock net, the tree builder aims their clock pins
earlier than the registers by the views' insertion delay, and it reached that
by inserting delay buffers in the register branches::

    [INFO CTS-0036]  inserted 119 delay buffers
    [INFO FLW-0953] registers 577.9 ps mean latency over 5081 pins, tile insertion 264.9 ps, tile clock pins aimed at 313.1 ps
    [INFO RSZ-0046] Found 4492 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The snapshot before repair shows why. A scan link from a receive buffer to
the output register was launched through one chain of seven delay buffers
and captured through another of seven, so the two flops were 86 ps apart at
FF, of which the timer credits only 18 ps as common path::

    305.0 ^ u_pixel_collector.gen_buffer[2].u_buffer.gen_entry[3].u_entry.q[50]$_DFF_P_/CLK
    390.9 ^ u_pixel_collector.gen_output[1].u_output.q[60]$_DFF_P_/CLK
    -18.4   clock reconvergence pessimism
    -56.6   slack (VIOLATED)

Hold repair stopped at its buffer limit after 5,006 buffers with -27.1 ps
left.

Tiles on a trunk of their own
-----------------------------

The tiles' clock pins now leave the net before the tree is built
(``flow/common/macro_clock_detach.tcl``, as in the tile for its SRAM), so the
tree builder builds a tree for the registers alone. After the tree,
``flow/top/tile_clock.tcl`` drives the tiles from the clock port through a
repeated wire to the middle of the four tile columns and a balanced split to
one BUFx12 per column in the spine, which feeds the column's two tiles. The
register tree's root then gets one BUFx12 at a time next to the port, each
measured after legalisation, until the registers' mean latency reaches the
tile pins' mean arrival plus the tiles' insertion. Every such buffer is
common to all registers, so none of it adds skew between them::

    [INFO FLW-0964] 0 root delay buffers: registers 420.2 ps, tile pins 326.0 ps, aim 590.3 ps
    [INFO FLW-0964] 1 root delay buffers: registers 408.3 ps, tile pins 268.6 ps, aim 532.9 ps
    [INFO FLW-0964] 6 root delay buffers: registers 527.4 ps, tile pins 270.0 ps, aim 534.3 ps
    [INFO FLW-0962] tile pins 269.6 to 270.3 ps, tile insertion 264.3 ps, registers 527.4 ps after 6 root delay buffers

The first line is read before any root buffer, while the port still drove
the tree's first buffer across the die; the second shows the tile pins once
the port drives two buffers beside it.

Output register behind clock gates
----------------------------------

After that run only eight endpoints failed setup, the clock gates of the
output register, enabled by ``tex_ready`` through the pop logic::

    1139.5 ^ input external delay
    1200.5 ^ tex_ready (in)
    1310.5 ^ u_pixel_collector.gen_output[7].u_output.u_gate.u_icg/ENA
    1290.1 ^ u_pixel_collector.gen_output[7].u_output.u_gate.u_icg/CLK
     -55.9   library setup time
    -104.3   slack (VIOLATED)

The port's delay counts from the registers' mean arrival (527 ps), but the
gate is clocked 175 ps earlier, ahead of its gated branch, and its setup is
56 ps, so of the 328 ps inside the block about 69 ps were left for the
wire from the east pin and the pop logic. Keeping the output stage in a
placement region at the east end of the spine was tried: the detailed placer
stopped on it (a range check, then DPL-0017 with the region on the rows). The
output register now loads through an enable instead
(``rtl/top/cancale_pixel_collector.sv``), so ``tex_ready`` is captured at the
registers' own clock with a flop's setup. The top's bench passes with it
(``signoff run signoff/cancale_tex.toml --only design,bench``: 16.00, 16.00
and 15.91 pixels per clock, return latency 14 cycles).

That alone made it worse. With the gates gone, ``tex_ready`` drove the
enables of all 481 register bits, which placement had spread from x = 108 to
314 um, each output group between its receive buffer and the east pins. The
worst path after the tree's repair was -137.5 ps, 102 ps of it in the last
wire to a far enable.

The output stage is now moved, after global placement and before the
resizer, into a 30 um band beside the east pins (``flow/top/output_stage.tcl``):
the output register, the cells that feed only its bits, the pop logic from
``tex_ready`` with the buffers that timing-driven placement has already put
on it, the read pointer, and each output's inverter and buffers at its pin's
height. Their data comes from the receive buffers with a whole cycle to
spare. Two steps were needed. Moving the registers and their enables alone
left the pop's buffer tree where placement had put it (x = 125 to 242 um)
and gave -280.8 ps; moving the buffers, the read pointer and each output's
driver chain too gave the last column below::

    [INFO FLW-0933] output stage: 493 registers and 1075 cells in front of them moved into 322.4 to 352.4 um, 481 outputs
    [INFO FLW-0962] tile pins 268.2 to 269.1 ps, tile insertion 264.3 ps, registers 541.2 ps after 7 root delay buffers
    worst slack max -13.2
    worst slack min 9.9
    [INFO FLW-0955] slow: tile clock pins 268.2 to 269.1 ps, 481 filter-port registers 544.4 to 574.2 ps (29.8 ps apart)

A placement region for the stage was tried first: the detailed placer
stopped on it (a vector range check, then DPL-0017 with the region on the
rows).

Tile pins off the tracks
------------------------

The first global route of the new tree stopped in pin access::

    [ERROR DRT-0073] No access point for u_tile_0/clk (cancale_tile).

The same eight errors came with the clock pins on the port's net, with the
nets and the pin made signal, with a pin twice as wide and with the supply
grid removed. The tile's pins are centred on its own M3 and M5 tracks, but
the columns stood at multiples of the site width (3.078 um and so on), which
put every pin 6 to 9 nm off the top's tracks. The router reached the other
pins off track, not the clock pins. Each column now starts on a multiple of
0.144 um, the least common multiple of the M3 and M5 pitches (3.024, 92.304,
181.584 and 271.008 um), and pin access passes.

=========================================  ============  ============  ============  ============
figure                                     tree builder  own trunk     enable load,  output stage
                                                                       spread        by the pins
=========================================  ============  ============  ============  ============
register mean latency                      577.9 ps      527.4 ps      525.6 ps      541.2 ps
tile clock pins                            251 to 311    269.6 to      270.2 to      268.2 to
                                           ps            270.3 ps      271.1 ps      269.1 ps
hold buffers                               5,006, at     4,737         5,123         1,234
                                           the limit
hold after repair                          -27.1 ps      +10.0 ps      +10.0 ps      +9.9 ps
setup after repair                         -126.7 ps     -102.6 ps     -137.5 ps     -13.2 ps
filter-port registers, SS                  not reached   42.6 ps       23.7 ps       29.8 ps
                                                         apart         apart         apart
=========================================  ============  ============  ============  ============

The hold buffers are mostly on scan links. The top's chains keep their
placement order: the reorder by clock leaf that the tile uses traces a chain
through single buffers only, and placement had left buffers on links whose
flop output also drives logic.
