Top global and detailed route
=============================

The top was taken from its clock tree (runs/top_clock_tree.rst, last
column) through global route, detailed route, fill and stream out with
``make top-final TOP_TILE_VIEWS=placed TOP_THREADS=8`` at commit
``a10dfa7``, on the tile's ECO views.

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

DETAILED_ROUTE
