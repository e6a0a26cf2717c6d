Tile rebuild and timing ECO
===========================

The tile was rebuilt from its clock tree with the repair margins raised
(setup 20 ps, hold 8 ps) and with the chain reorder that gives each
``scan_out`` a buffer of its own (``make tile-views NUM_CORES=8``). The
rebuild took 45 minutes to the views.

The routed tile came out 1.6 ps short on the same endpoint as before, now
with 15 ps more margin at global route. Detailed routing again read the path
worse than the global route did: the pointer register's fanout buffer drives
59 loads over 58 fF, and the farthest sink sees a 225 ps slew::

    finish report_worst_slack
    worst slack max -1.61
    Endpoint: u_address_generator.end_byte[16]$_DFFE_PP_
     59   57.90   52.93   34.24  427.50 v place5005/Y (BUFx10_ASAP7_75t_L)
                 225.18   74.01  501.51 v _33037_/A1 (OA211x2_ASAP7_75t_SL)

ECO
---

The ECO is a stage of the flow (``make tile-eco``, ``flow/common/eco_repair.tcl``)
on the routed database with its extracted parasitics. It writes the fill
stage of the variant ``eco``, from which the flow's final report, stream out
and the tile's views are made. Two forms were tried first:

- ``repair_timing`` with hold repair at the 8 ps margin inserted 299 hold
  buffers, and the incremental detailed route of the 615 nets that they
  touched stopped on a pin without access (``DRT-1231`` at
  ``u_pixel_pipe.in_offsets[23]$_SDFF_PN0_/SI``).
- ``repair_timing -setup`` limited to moves that keep the footprint
  (``-match_cell_footprint`` and every other move skipped) ended with a
  segmentation fault.

The stage now moves the LVT logic of every path under 10 ps to SLVT, a round
at a time, and then checks that no cell was added or removed and that every
cell kept its outline and place, so no wire changes::

    [INFO FLW-0975] round 0: 1 paths under 10 ps, 17 cells to SLVT
    [INFO FLW-0970] 17 cells swapped, no wire changed
    worst slack max 15.5

==================================  ===========  ===========
figure, flow's final report, SS     routed       after ECO
==================================  ===========  ===========
setup WNS                           -1.61 ps     +15.45 ps
hold WNS (flow constraints)         -2.9 ps      -2.9 ps
SLVT cells                          294          311
==================================  ===========  ===========

The flow's hold figure comes from its own constraints, in which
``scan_en`` is free, so shift paths are timed at the functional period; its
worst endpoint is a dispatch register behind ``disp_data[58]``.

Sign-off
--------

``signoff run signoff/cancale_tile.toml -j 8`` on the ECO variant passed
every check but the record, and the two pending rows that it reported as no
longer failing were removed. Setup slack is +24.4 ps and hold slack +5.6 ps
over both modes and the three corners, with 15,410 timed endpoints and
17.8 mW. The run with ``--record`` then wrote the tile's row in
``runs/signoff.csv``.
