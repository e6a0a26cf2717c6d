Top global and detailed route
=============================

The top was taken from its clock tree (runs/top_clock_tree.rst, last
column) through global route, detailed route, fill and stream out with
``make top-final TOP_TILE_VIEWS=placed TOP_THREADS=8`` at commit
``a7f91bc``, on the tile's ECO views. The global route below was run at
``a10dfa7`` and again, with the same figures, at ``a7f91bc``.

Global route
------------

Signals are routed on M2 to M7, M8 is given to the router at no capacity
(runs/top_real_tile_placement.rst), and the global route has no overflow::

    M2              956264        320207           33.49%             0 /  0 /  0
    M4              919585        353902           38.48%             0 /  0 /  0
    M6              618952        152355           24.61%             0 /  0 /  0
    M7             1101873         49307            4.47%             0 /  0 /  0
    Total          5696082       1459220           25.62%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 895230 um

The flow repairs again with the global route's parasitics at SS. Setup
started at -57.3 ps on 374 endpoints, all behind the pop of the output
register, and ended at -16.5 ps on ``tex_valid``, after 204 cells were
resized (155 of them to SLVT) and 6 buffers inserted. Hold started at
-11.4 ps and needed 2 buffers. The top then has 30,270 cells, taps, port
buffers and repair buffers included.

==========================  ===============  ===============
figure, SS                  after the tree   global route,
                                             after repair
==========================  ===============  ===============
setup WNS                   -13.2 ps         -16.5 ps
setup endpoints failing     36               38
hold WNS                    +9.9 ps          met (+5.5 ps
                                             after repair)
overflow                    -                0
==========================  ===============  ===============

Detailed route
--------------

The first detailed route stopped at once: the router no longer takes its
layers as arguments (DRT-0509). Its layers now come from
``set_routing_layers`` in a hook before it (``flow/top/detail_route_layers.tcl``),
M2 to M7 for signals and M4 to M7 for clocks, so that M8, which the global
router had at no capacity, takes no signal.

The second run was still in detailed routing when work stopped, converging
at about 20 minutes an iteration on eight threads::

    [INFO DRT-0199]   Number of violations = 12327.
    [INFO DRT-0199]   Number of violations = 1964.
    [INFO DRT-0199]   Number of violations = 1457.
        Completing 60% with 801 violations.

=====================  ===========
iteration              violations
=====================  ===========
0                      12,327
1                      1,964
2                      1,457
3, at 60%              801
=====================  ===========

Not done: the end of detailed routing, fill, the final report with
extracted parasitics, the GDS merge with the tiles' layout, the top's views,
its pictures, and every sign-off and own check that needs them.
