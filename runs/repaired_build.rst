Build of the repaired RTL
=========================

Three faults were mended together: a tile took an entry of kind 3 as a
matrix message (``rtl/tile/cancale_pair_sequencer.sv``), a write to CTRL
could complete with the core in reset (``rtl/top/cancale_register_file.sv``),
and the buffer SRAM's 10% derate did not reach its setup and hold checks
(the tile's constraints and the flat-timing sessions). Both levels are laid
out again from an empty build folder, since no database of the earlier
builds was at hand.

Tile
----

``make tile-views NUM_CORES=12`` at commit ``2d355b8`` (RTL and
constraints as mended) built the tile from synthesis to its views in 54
minutes. The flow's final report read -2.46 ps of setup on the routed
database, and the ECO stage swapped 11 cells to SLVT::

    [INFO FLW-0975] round 0: 71 paths under 10 ps, 11 cells to SLVT
    [INFO FLW-0970] 11 cells swapped, no wire changed
    worst slack max 7.1

``signoff run signoff/cancale_tile.toml -j 3 --record`` on the ECO variant
gave ``SIGNOFF PASS cancale_tile: 28 passed`` (logs in
``build/signoff_runs/tile``), with the testbench of commit ``585d10c``:

==============================  ====================  ====================
figure                          sign-off at 58dc196   this build
==============================  ====================  ====================
setup, func, SS                 +24.4 ps              +10.7 ps
hold, func, SS                  +5.6 ps               +3.4 ps
hold into the SRAM, FF          not recorded          +4.8 ps
synthesised cells               31,525                31,497
placed cells                    32,726                33,049
SLVT share                      0.95%                 0.87%
power, TT, test=workload        17.8 mW               17.9 mW
IR drop                         0.37%                 0.37%
port registers from the mean    23 ps                 28.0 ps
lines and branches covered      98.6%, 97.5%          99.2%, 98.5%
mutants, all and control        27 of 30, 16 of 20    28 of 30, 16 of 20
==============================  ====================  ====================

The tighter hold comes from the SRAM's checks: its worst input,
``wdata_in[2]``, holds by 4.8 ps at FF against a 55 ps requirement.

SRAM check derate
~~~~~~~~~~~~~~~~~

The derate was judged in an OpenROAD session on the routed tile
(``6_final.odb`` with its SPEF, every derate cleared with
``unset_timing_derate`` before the constraints were read), once with the
tile's func constraints of commit ``2a3cc61`` and once with those of
``2d355b8``, reporting the worst path into ``u_buffer_sram.u_sram/wdata_in[2]``
at FF (hold) and SS (setup)::

    previous constraints        mended constraints
     50.00  227.36   library hold time       55.00  232.36   library hold time
              6.22   slack (MET)                      1.22   slack (MET)
    -50.00 1146.75   library setup time     -55.00 1141.75   library setup time
            223.84   slack (MET)                    218.84   slack (MET)

With the cell-delay derate alone, the requirement stays at the Liberty's
50 ps; with the check derate at 1.10, early and late, both rise to 55 ps.
The session's hold slack (1.2 ps) differs from sign-off's (4.8 ps) on the
same path, and the cause was not looked into; sign-off's figure is the one
that counts.

The project's checks on the tile's ECO netlist pass: ``make own-scan-tile``
(two chains of 1,871 flops), ``make own-reset-tile`` and ``make
own-loop-report``, and ``scripts/vt_share.py`` gives 0.87% SLVT (286 of
33,049).

The reset sweep ran again on the mended RTL (``make reset-sweep
RESET_SWEEP_THREADS=2``; *cancale-tex verification*, section *Reset
sweep*)::

    442 simulations in 61 s, results in /work/main/build/reset_sweep/results.csv
    RESET SWEEP PASS

Top
---

``make top-views TOP_TILE_VIEWS=placed TOP_THREADS=12`` started from the
tile's new views. Three builds stopped at the tree or the global route, each
on a cause that a change then removed, and a fourth went on to detailed
routing.

First build, tree: hold repair ran out of buffers::

    [INFO RSZ-0094] Found 596 endpoints with setup violations.
       final | ... | -672.659 | ... | apb_pready
    [INFO RSZ-0046] Found 5866 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The worst setup path ran from ``test_mode`` through the core reset
synchroniser's bypass to ``apb_pready``, a path that the mended register
file adds. In the flow's constraints, which leave the scan controls free,
``test_mode`` has a 5 ns bound, and ``apb_pready`` a 5 ns output delay, so
the path had no time at all; sign-off holds ``test_mode`` at 0 in func and
``rst_n`` at 1 in shift, where the path does not exist. The flow's
constraints now give it the whole shift period (``constraints/top/func.sdc``).

Second build, tree (219 hold buffers, hold -22.5 ps): setup -187.9 ps at SS from ``tex_ready`` to the output
register. The pop logic from ``tex_ready`` sat at x = 216 um, 137 um from
the pin, so each path crossed the spine and came back. The output stage
takes that logic three cells deep from the pin, and timing-driven placement
had put two buffers in front of its first gate, which then fell outside::

    tex_ready (in)     353.1 um
    input647           349.7    BUFx12f
    place11825         350.5    BUFx12f
    place11824         333.3    BUFx12f
    _23796_            216.5    OAI21x1      <- first gate, not in the stage
    place9374          214.8    BUFx10
    wire12165          294.8    BUFx24       92.0 ps
    _27723_            326.2    AOI21x1      -> tex_data[39]

The stage now counts gates alone, two deep, and takes every buffer between
them (``flow/top/output_stage.tcl``). In the third build, setup read
-20.8 ps after the tree and -26.4 ps after the global route's repair, at
``beat[365]``: eight beat
flags capture ``tex_ready`` too, and stayed on the main branch 22 ps before
the mean arrival.

Fourth build: the tree stage gives every register that captures
``tex_ready`` (the output register, the eight beat flags, the read pointers
and ``pix_credit``) the output register's late clock, and delays a leaf once
it is more than 5 ps (was 10) before the mean plus 15 ps
(``flow/top/cts_repair.tcl``, ``TOP_OUTPUT_CLOCK_TOLERANCE``).

==============================  ===========  ===========  ===========  ===========
figure, flow, SS                first        second       third        fourth
==============================  ===========  ===========  ===========  ===========
setup after the tree            -672.7 ps    -187.9 ps    -20.8 ps     -6.9 ps
hold after the tree             stopped      -22.5 ps     -19.7 ps     -19.7 ps
output register delay buffers   11           35           26           30
setup after the global route    not run      not run      -26.4 ps     -21.2 ps
global route overflow           not run      not run      0            0
==============================  ===========  ===========  ===========  ===========

The fourth build's global route is the start of detailed routing and of the
routed repair stages (``make top-views``). A replay of the fourth build
from its placement (``make top-views TOP_TILE_VIEWS=placed
TOP_THREADS=12``) reproduced its tree to the last figure, and detailed
routing ended clean in 62.7 minutes on 12 threads::

    [INFO DRT-0199]   Number of violations = 0.

The flow's final report of the routed base variant reads -35.87 ps of setup
at SS (TNS -3044.6 ps), on ``tex_ready`` to ``tex_data[37]``, where the
closure build's second base route read -16.7 ps (TNS -1651.8 ps). Its
first routed repair (``make top-eco``) was running when this record was
written.

Enable trees by place (tried, not kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the fourth build's global route, its worst paths ran from
``tex_ready`` through a 31-pin buffer whose wire to one mux took 96 ps
(-37.5 ps at SS in a session of its own after the incremental route, where
the repair had read -21.2 ps). A trial script after the output stage took
the buffers out of the two pop gates' nets (490 sinks each) and built each
a tree by place: leaves of 24 sinks in 30 um columns, sorted by height,
branches over 6 leaves, a root beside the gate. On the fourth build's
global placement, with ideal clocks, the worst ``tex_ready`` path went from
-35.1 to -17.2 ps (leaves of 16 or 12 read -29.4 and -32.8 ps). The build
with it got a different register tree (mean 491.5 ps, against 510.5 ps),
read -19.4 ps of setup after the tree, and stopped in hold repair at the
buffer limit::

    [INFO RSZ-0046] Found 5005 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5428 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The trial was built again in a copy of the checkout with 3 threads, and
stopped the same way. At the tree's snapshot (``4_1_tree.odb``, before
the output register's delays and the repair), a session of its own at FF
counted fewer hold misses than the fourth build, not more:

==============================  ===============  ===============
endpoints with hold under 0     fourth build     trial
==============================  ===============  ===============
data pins from a tile           1,131            434
data pins from input ports      383              344
scan inputs from registers      456              472
==============================  ===============  ===============

So the stop comes from the repair itself: in the fourth build it inserted 2
hold buffers for 5,696 endpoints under its 15 ps margin and left -19.8 ps,
in the trial it went on to the limit. Why the repair takes the two trees so
differently was not found, so the script was not kept, and the fourth
build's flow went on to detailed routing.

Rebuild from an empty build folder
----------------------------------

The build folder of the runs above did not survive a change of machine, so
both levels were built again from an empty build folder at commit
``ba383e9``, whose tile sources are those of ``2d355b8`` and whose top flow
runs the same commands (its one change moves a sign-off exception, see
below).

Tile
~~~~

``make tile-views NUM_CORES=12`` took 47 minutes to the views (synthesis 2,
floorplan and placement 8, clock tree 2, global route 5, detailed route 23,
final report and ECO 6) and repeated the first build to the last figure:
the flow's final report read -2.46 ps of setup, and the ECO swapped the
same 11 cells::

    [INFO FLW-0970] 11 cells swapped, no wire changed
    worst slack max 7.1

``signoff run signoff/cancale_tile.toml -j 3 --record`` on the ECO variant
gave ``SIGNOFF PASS cancale_tile: 28 passed`` (logs in
``build/signoff_runs/tile``), and ``--record`` left ``runs/signoff.csv``
unchanged: every figure equals the first build's (setup +10.7 ps and hold
+3.4 ps at SS, 31,497 synthesised cells, 17.863 mW). ``make
own-scan-tile``, ``make own-reset-tile`` and ``make own-loop-report`` pass
on it, and ``scripts/vt_share.py`` gives 0.87% SLVT (286 of 33,049).

Top
~~~

``make top-views TOP_TILE_VIEWS=placed TOP_THREADS=12`` started from the
rebuilt tile's views and repeated the fourth build: the tree's hold repair
found the same 5,696 endpoints and inserted 2 hold buffers, and the routed
base's final report read the same -35.87 ps of setup at SS (TNS -3044.56
ps). From synthesis to the routed base took 1 hour 51 minutes: synthesis,
floorplan and placement 6 minutes, clock tree 6, global route with its
repair 34 (25 of them in ``repair_timing``), detailed route 59 (56 in the
router), final report and merged GDS 6.

The sign-off command's own checks were run on the routed base, with a copy
of the top's sign-off configuration whose layout files are those of the
base variant (``--only`` size, structure, equiv, crossings, placement,
grid, macros, parasitics, corners, lvs, exceptions, constrained, sdc,
slack, clocks, electrical, levels; ``-j 3``; logs in
``build/signoff_runs/tex_base``). Fifteen pass, LVS, equivalence with the
synthesised netlist and the clocks among them. Two fail, as the routed
repair stages are there to mend::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 18 pins over; worst hold15764/A 0.4571 ns (at most 0.32)
    FAIL  slack        25 of 33 items passed
        fail output_setup/func/SS: -0.019805 ns (at least 0), ... to l1_req_data[11]
        fail setup/func/SS: -0.033354 ns (at least 0), tex_ready to u_pixel_collector.tex_data[37]$_DFFE_PP_/D;
             342 of 17112 endpoints miss
        fail hold/func/SS: -0.010999 ns (at least 0), l1_ret_data[360] to u_return_router.gen_return_word[5].u_word.q[40]$_DFF_P_/D

An earlier run of these checks on the first machine's routed base (the
same final report), with the constraints before ``ba383e9``, had failed
``exceptions`` as well: the bound of
``set_max_delay`` from ``rst_n`` to ``apb_pready`` matched no path in
either mode. With ``test_mode`` held at 0 that path runs through the
``pclk`` core reset synchroniser's asynchronous clear, which static timing
does not trace; it exists only through the scan bypass, where the flow
leaves ``test_mode`` free. Commit ``ba383e9`` moves the bound into the
constraints' branch for free scan controls, so the flow reads the same
commands as before (a trace of the commands that the flow's reading of
``constraints/top/func.sdc`` gives was the same before and after) and
sign-off no longer reads the bound; ``exceptions`` and ``constrained``
pass above.

Routed repairs
~~~~~~~~~~~~~~

``make top-views`` goes on from the routed base through the routed
repair stages (*Building and testing* in the README) to the views. The
first routed repair (``make top-eco``, 90 minutes, 72 of them in the full
detailed route) repeated the first machine's run: on the flow's own
extraction at SS it read, before and after its repairs::

    [INFO FLW-0980] with the parasitics for the repair: setup -26.4 ps, hold -8.8 ps, 18 slew and 0 capacitance misses
    [INFO FLW-0980] after hold repair: setup -0.1 ps, hold 10.0 ps, 0 slew and 0 capacitance misses
    [INFO FLW-0966] 481 output register flops to SLVT
    [INFO FLW-0964] 9 of 35 leaves delayed, reference u_request_arbiter.gen_queue[4].u_queue.write_pointer$_SDFF_PN0_/CLK
    [INFO FLW-0982] 199 cells added, 746 cells resized or moved, 0 removed
    [INFO DRT-0199]   Number of violations = 0.

Every signal net was routed again (1,925 of them changed), and the final
report of the eco variant reads -20.73 ps of setup at SS (TNS -219.99 ps),
against -19.3 ps after the closure build's first ECO. Its worst path runs
from ``tex_ready`` through the enable buffer ``place9404`` (BUFx24, 16
loads) and ``place9390`` to ``pix_credit``, whose last wire, to
``_29742_``, takes 63.8 ps.

The second repair (``make top-eco-fix``, 70 minutes, 59 of them in the
full detailed route) judged the eco variant on its own extraction at three
corners::

    [INFO FLW-0950] as routed by the first ECO: slow setup -20.7 hold 16.5 ps; typical setup 40.2 hold 12.8 ps; fast setup 74.7 hold 6.4 ps; 13 slew misses
    [INFO FLW-0929] 7 buffers sized up
    [INFO FLW-0945] _29742_/A: 63.8 ps of wire from place9390/Y, on the path to u_pixel_collector.pix_credit$_SDFF_PN0_/D
    [INFO FLW-0945] wire13558/A: 70.9 ps of wire from wire13559/Y, on the path to u_return_router.route_tile[16][2]$_DFFE_PP_/D
    [INFO FLW-0944] 2 wire buffers, 0 clock driver copies
    [INFO FLW-0959] 2 clock leaf delay buffers
    [INFO FLW-0956] 39 nets in the closed strips to be routed again
    [INFO FLW-0942] 0 nets left with over 20 um of guide on M3 or M5 in a north channel after the global route
    [INFO DRT-0199]   Number of violations = 0.

Three output register leaves that were short of setup took no delay
buffer (``FLW-0957`` on ``clknet_leaf_24_clk_regs``, ``_25_`` and
``_26_``): the stage delays a leaf only where no clock gate or further
clock buffer hangs on it, since the registers behind that buffer would
move unweighed, and each of these leaves drives a clock buffer that the
first repair added for the output register (``eco_output_clock_823886``,
``_723885`` and ``_623884``, read on the eco variant's database). The
final report of the eco_fix variant reads -7.17 ps of setup at SS (TNS
-29.73 ps).

The threshold-voltage swaps (``make top-eco-swap``, 7 minutes, no wire
changed) took 16 cells on paths short of setup to SLVT::

    [INFO FLW-0933] 16 cells to SLVT, 0 to LVT
    [INFO FLW-0936] after the swaps: slow setup -7.2 hold 6.7 ps; typical setup 65.6 hold 4.9 ps; fast setup 102.7 hold 0.9 ps; 0 slew misses

The final report of the eco_swap variant reads -7.17 ps at SS (TNS
-28.21 ps), now on ``tex_ready`` to ``tex_data[451]``, a register on
``clknet_leaf_24_clk_regs``, one of the three leaves that the second
repair could not delay. The last repair (``make top-eco-trim``) puts a
clock delay buffer in front of single registers in that case.

The last repair (``make top-eco-trim``, 57 minutes, 44 of them in the
full detailed route) gave 17 registers a clock delay (the 8 output
registers short of setup among them, ``tex_data[451]`` estimated from -7.2
to +7.1 ps), with 4 hold delays on their data pins, put 31 hold delays on
data pins fed from input ports, and took one cell to LVT for input hold::

    [INFO FLW-0894] 17 register clock delays, with 4 hold delays on their data pins
    [INFO FLW-0891] 31 input hold delays
    [INFO FLW-0878] u_pixel_collector.tex_data[169]$_DFFE_PP_/D: place9341 to LVT, hold at fast 8.1 to 9.8 ps, setup through it 6.9 ps
    [INFO FLW-0884] 52 cells added, 0 cells moved
    [INFO DRT-0199]   Number of violations = 0.

The final report of the eco_trim variant reads -7.97 ps of setup at SS,
with TNS -67.41 ps against -28.21 ps before. The new worst path is that
swap's: ``place9341`` is a BUFx12f with 60 loads on the ``tex_ready``
enable, and as LVT it drives a 47.8 ps wire at 150 ps of slew::

    tex_ready (in)        1157.98
    _23796_/Y  OAI21x1    1245.94
    place9354/Y BUFx6f    1274.47
    place9341/Y BUFx12f_L 1306.43   60 loads
    _26732_/A2 AOI21x1    1354.23   47.8 ps of wire
    tex_data[151]/D       1391.12   required 1383.14, slack -7.97

The stage weighed setup through the swapped cell at +6.9 ps on the swap
stage's extraction, with the wires as they were; after the full detailed
route the same cell's paths read 15 ps less. The stage weighs a swap on
a cell with many loads against the same margin (4 ps) as any other.

The threshold-voltage swaps after it (``make top-eco-vt``) stopped on
their own guard, which fails the stage where setup at a corner ends worse
than it began::

    [INFO FLW-0868] source database as read: slow setup -8.0 hold 21.5 ps; typical setup 58.8 hold 13.2 ps; fast setup 92.6 hold 4.1 ps; 0 slew misses
    [INFO FLW-0856] _26876_: AOI21x1 to SLVT, u_pixel_collector.tex_data[135]$_DFFE_PP_/D from -1.6 to 1.2 ps
    ...
    [INFO FLW-0868] after the setup swaps: slow setup -8.1 hold 21.5 ps; typical setup 58.7 hold 13.2 ps; fast setup 92.4 hold 4.1 ps; 0 slew misses
    [ERROR FLW-0858] setup at slow ends at -8.1 ps

No swap reached the worst path through ``place9341``, which the stage
keeps at LVT since it holds ``tex_data[169]`` from an input port. Two
of the 19 gates swapped, ``_26876_`` and ``_26998_``, are loads of
``place9341``'s net (``net9340``, 61 pins, read on the eco_trim
database), so their swap adds load to the worst path's driver; that this
accounts for the 0.1 ps was not timed. The stage wrote no database, so ``make top-views``
stopped there, and the branch skew stage, the views and the top's
sign-off did not run on this build.

Load split
~~~~~~~~~~

Read on the eco_swap and eco_trim databases (their own extraction, SS),
the worst path's loss lies mostly in one wire: ``net9340``, the 60-load
``tex_ready`` enable net of the pixel collector lane of ``tex_data[120]``
to ``[179]``, spans 11 um of register rows, and its far loads lie 10 um
from the driver::

    figure (SS)                          eco_swap    eco_trim
    place9341 (BUFx12f) delay            28.0 ps     31.5 ps (LVT)
    wire to _26732_/A2                   34.8 ps     47.8 ps
    slew at _26732_/A2                   113.1 ps    150.2 ps
    tex_data[151] setup                  +13.9 ps    -8.0 ps

So the LVT swap cost about 3.5 ps and the reroute about 13 ps of wire on
the same net. No threshold-voltage swap mends a wire, so a new stage,
``flow/top/eco_split.tcl`` (``make top-eco-split``, between the last
repair and the swaps), splits such nets. A net qualifies where the worst
path of an endpoint within ``ECO_SPLIT_SETUP_MARGIN`` (5 ps) of setup at SS
has ``ECO_SPLIT_WIRE_DELAY`` (20 ps) of wire on it, with at least 16 loads
and a buffer as driver. Its loads are halved by location to groups of at
most 30. The group nearest the driver keeps it, and each other group gets a
copy of the driver at its centre. The sizes of copies and driver come from
five copy:driver options, each weighed as its change on placement estimates
added to the extracted figures. Hold through the loads keeps 3 ps, input
hold keeps the flat timing's margin, neither loses anything where it had
less, and no pin goes over its slew limit. On the eco_trim database::

    [INFO FLW-0791] net9340: 60 loads, 48.0 ps of wire on a path short of setup, driver place9341 (BUFx12f_ASAP7_75t_L), 2 groups
    [INFO FLW-0789] net9340: copies BUFx12f, driver BUFx12f: setup through the loads -8.0 to 10.0 ps, worst hold 4.5, from inputs 4.5 ps, 0 slew misses; no fit
    [INFO FLW-0789] net9340: copies BUFx12f, driver BUFx6f: setup through the loads -8.0 to 4.8 ps, worst hold 10.0, from inputs 10.0 ps, 0 slew misses
    [INFO FLW-0789] net9340: copies BUFx12f, driver BUFx4f: setup through the loads -8.0 to -10.5 ps, worst hold 16.6, from inputs 16.6 ps, 0 slew misses
    [INFO FLW-0789] net9340: copies BUFx6f, driver BUFx6f: setup through the loads -8.0 to -0.8 ps, worst hold 9.4, from inputs 9.4 ps, 0 slew misses
    [INFO FLW-0789] net9340: copies BUFx6f, driver BUFx4f: setup through the loads -8.0 to -9.3 ps, worst hold 16.1, from inputs 16.1 ps, 0 slew misses
    [INFO FLW-0787] net9340: copies BUFx12f, driver BUFx6f

The first option fails on ``tex_data[169]``, whose input hold at FF (8.7
ps, under the flat timing's 11 ps) a faster near group would cut to 4.5
ps. With the driver at BUFx6f the near group slows, and that hold rises
to 10.0 ps.

A first run routed only the three changed nets again. The router stopped
in its first iteration, with 303 violations, on a pin that the split did
not touch::

    [ERROR DRT-1231] Pin u_commit_core.commit_ack_toggle$_SDFFE_PN0P_/SE does not have access point

So the stage routes every signal net again, as the last repair does. The
eco_split variant took 46 minutes (38.8 in the detailed route, 0
violations). Its final report reads -0.28 ps of setup at SS (TNS -0.35
ps, 3 endpoints) and hold +3.64 ps. That report counts the port budgets as
measured on the eco_trim extraction, in the SDC that the stage writes.

The swap stage now weighs the drivers of a swapped cell's inputs: a swap
is kept only where the worst setup through each of them keeps
``ECO_VT_SETUP_MARGIN`` or loses nothing. A trial of the changed stage on
the eco_trim database (scratch variant) refused the two loads of
``net9340`` and ended at -8.0 ps with 17 swaps, no longer below its
start. On the eco_split variant it reads the constraints on that
variant's extraction, so it starts from -2.0 ps at SS. It took 22 LVT
cells to SLVT and ended at -2.0 ps::

    [INFO FLW-0868] source database as read: slow setup -2.0 hold 22.1 ps; typical setup 63.8 hold 13.6 ps; fast setup 100.5 hold 4.0 ps; 0 slew misses
    [INFO FLW-0854] 22 cells to SLVT for setup
    [INFO FLW-0868] after the setup swaps: slow setup -2.0 hold 22.1 ps; typical setup 63.8 hold 13.6 ps; fast setup 100.5 hold 4.0 ps; 0 slew misses

The eco_vt variant's final report reads -2.03 ps at SS (TNS -8.83 ps, 7
endpoints), all from ``tex_ready`` to the output register. The worst,
to ``tex_data[38]``, runs through another lane's enable buffers, ones that
the split had not taken (their wire was under 20 ps, or their paths had
more than 5 ps, on the eco_trim extraction)::

    place9404/Y    BUFx24    1262.4   16 loads
    rebuffer21826  BUFx12f   1300.9   38.5 ps with its input wire
    clone13837/Y   BUFx12f   1328.1   31 loads
    _27733_/Y      OA211x2   1373.5   45.4 ps with its input wire
    tex_data[38]/D           1391.0   required 1389.0, slack -2.03

The branch skew stage started on this variant and was stopped once the
second split below was chosen. It shows that the port-register window
leaves it little room. The window starts at 44.06 ps, above the stage's
44 ps. The main branch's root (``clkbuf_0_clk``), which the closure build
took, would give +3.07 ps of setup, but with the window at 47.13 ps, over
sign-off's 46.9 ps, and hold at 1.98 ps at FF::

    [INFO FLW-0821] source database, reference register u_span_dispatch.credit_count[9]$_SDFF_PN0_: slow setup -2.03 ... port registers within 44.06 ps of the mean
    [INFO FLW-0819] clkbuf_0_clk (4122 registers) to SLVT: slow setup 3.07 ... fast setup 102.27 hold 1.98 ps ... port registers within 47.13 ps of the mean; no: hold 1.98 ps at fast, port registers 47.13 ps from the mean

A second run of the split stage with a setup margin of 12 ps and a wire limit of 15 ps, from the
eco_trim database, selected the same split of ``net9340`` and one driver
with a single group (``place9404``'s ``net9403``, no option fitting). It
was stopped before its reroute: at a fixed thread count it would have
repeated the first run's layout.

Second load split
~~~~~~~~~~~~~~~~~

The split and the swaps run once more on the eco_vt variant (``make
top-eco-split2``, ``make top-eco-vt2``), with the split's setup margin at 8
ps and its wire limit at 15 ps. The split took one net, ``place9404``'s
16 loads, in one group, so the option was the driver's size alone::

    [INFO FLW-0793] source database as read: slow setup -2.0 hold 22.1 ps; typical setup 63.8 hold 13.6 ps; fast setup 100.5 hold 4.0 ps; 0 slew misses
    [INFO FLW-0791] net9403: 16 loads, 29.3 ps of wire on a path short of setup, driver place9404 (BUFx24_ASAP7_75t_SL), 1 groups
    [INFO FLW-0789] net9403: copies BUFx12f, driver BUFx12f: setup through the loads -2.0 to 2.3 ps, worst hold 13.0, from inputs 13.0 ps, 0 slew misses
    [INFO FLW-0787] net9403: copies BUFx12f, driver BUFx12f

The BUFx12f loads ``_21279_`` (OA21x2) less than the BUFx24 did. The
eco_split2 variant took 46 minutes (39.5 in the full detailed route, 0
violations), and its final report reads -1.77 ps of setup at SS (TNS
-4.45 ps, 3 endpoints), hold +3.58 ps. The worst endpoint is now
``tex_data[261]``, -1.79 ps on the eco_vt variant. Its path has no wire over
11.3 ps: two input buffers, an OA21x2, three enable buffers, an OA211x2
and an AOI21, all SLVT. The swaps after it (eco_vt2) found no LVT cell to
take on the 14 endpoints within 3 ps and left -1.8 ps.

The branch skew stage's window (``ECO_BRANCH_WINDOW``) was 44 ps, and the
eco_vt2 variant starts at 44.04 ps. A clock buffer that moves the
mean earlier widens the window, so each such candidate was refused, and
the one that fitted (``clkbuf_leaf_4_clk``, +0.32 ps) gains less than the
stage's 0.5 ps step. Sign-off's limit is 5% of the period, 46.9 ps. The
closure build's stage read the window within 0.04 ps of sign-off's clocks
check (43.54 against 43.5 ps), so the stage's window is now 46 ps.
With it, the stage (``make top-eco-branch`` on the eco_vt2 variant, about
17 minutes a round over its 34 candidates) kept::

    [INFO FLW-0817] kept clkbuf_1_0_0_clk (2039 registers) to SLVT: slow setup 0.71 hold 19.46 ps (mean 508.30 ps, moved -2.48 ps); typical setup 68.25 hold 12.26 ps (mean 386.76 ps, moved -1.43 ps); fast setup 104.08 hold 3.93 ps (mean 318.10 ps, moved -0.75 ps); port registers within 44.48 ps of the mean
    [INFO FLW-0817] kept clkbuf_leaf_15_clk (726 registers) to SLVT: slow setup 1.78 hold 18.39 ps (mean 507.23 ps, moved -3.55 ps); typical setup 68.96 hold 12.30 ps (mean 386.05 ps, moved -2.15 ps); fast setup 104.51 hold 3.93 ps (mean 317.67 ps, moved -1.18 ps); port registers within 45.55 ps of the mean

The main branch's root (``clkbuf_0_clk``) stayed out: it would have given
+3.33 ps, with hold at 1.91 ps at FF and the window at 47.10 ps.

Sign-off of the rebuilt top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eco_branch variant's views followed (``make top-views``), and
``signoff run signoff/cancale_tex.toml -j 12 --record`` on it, with
``signoff/pending`` emptied of the top's rows, gave (logs in
``build/signoff_runs/top``; 23 minutes, 20 of them in DRC)::

    PASS  slack        33 of 33 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS cancale_tex: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures:

- setup +0.51 ps at SS (``tex_ready`` to ``tex_data[261]``), +68.6 ps at
  TT, +105.1 ps at FF; output setup +57.4 ps at SS;
- hold +17.1 ps at SS, +12.3 ps at TT, +3.9 ps at FF (a scan link into
  ``tex_data[470]``);
- port registers within 45.6 ps of the mean at SS (``tex_data[477]``,
  limit 46.9 ps), 38.0 ps at TT, 34.3 ps at FF; clock-pin slew 43.8 ps at TT;
- worst signal slew 316.0 ps at SS (``place12051/A``, limit 320 ps);
- IR drop 1.93% on VSS (13.5 mV) and 1.67% on VDD, at 160.9 mW;
- 0 DRC in the deck's 202 of 1,008 windows, LVS pass, 0 router
  violations; 19,386 synthesised cells, 34,295 placed.

``--record`` updated the top's rows of ``runs/signoff.csv``.

The project's own checks on the same databases: ``make own-scan-top``
(19 chains, 669 flops on ``pclk``), ``make own-reset-top``, ``make
own-port-skew`` (32.7 ps at SS) and ``make own-vt-share`` (5.08% SLVT,
1,743 of 34,295) pass. ``make own-flat-timing`` fails::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   slow         7.28       0.00      0.61      0.00
    func   fast       118.31       0.00     -4.45    -30.79
    shift  slow       719.84       0.00     20.95      0.00
    shift  fast       816.12       0.00      3.93      0.00
    MISS func_fast: hold WNS -4.45 ps

Its ten worst hold paths at FF run from ``l1_ret_data`` to the return
word registers (-4.45 to -1.56 ps) and from ``tex_ready`` to the output
register (-2.53 to -1.41 ps).

Input hold swaps
~~~~~~~~~~~~~~~~

The top alone and the flat timing read the same input hold paths 12.8 ps
apart at FF and 17.1 ps apart at SS on the eco_branch variant
(``l1_ret_data[459]`` to ``gen_return_word[7].u_word.q[11]``: +8.36 ps in
the top's own session, -4.45 ps flat; ``l1_ret_data[494]`` at SS: +17.73
against +0.61 ps). The capture clock is the same in both (339.94 ps at FF);
the input delay's reference, the register nearest the mean arrival, is
297.63 ps at FF in the top's session and 284.82 ps flat, where the tiles'
registers count too. The stages before the branch skew held input hold to
11 ps at FF, which no longer covered that offset.

A new stage after the branch skew (``flow/top/eco_hold_vt.tcl``, ``make
top-eco-hold-vt``) takes the cells of input hold paths below ``slow:20
typical:15 fast:15`` one step slower, SLVT to LVT or LVT to RVT, from the
endpoint back, where every pin of the cell and of its inputs' drivers
keeps its setup (or 3 ps) and hold (or 3 ps) and no pin goes over its slew
limit. It leaves registers and clock cells alone, so no clock arrival and
neither the mean nor the port-register window moves, and it changes no
wire. The variant reads the RVT Liberty and LEF (``ASAP7_USE_VT``), and its
stream out merges the RVT layouts. On the eco_branch variant (36 minutes
for the stage, 40 with the report and the GDS)::

    [INFO FLW-0776] source database as read: slow setup 2.83 hold 17.73 ps; typical setup 70.02 hold 12.30 ps; fast setup 105.62 hold 3.93 ps; 0 slew misses
    [INFO FLW-0775] 79 endpoints below the input hold figure at some corner
    [INFO FLW-0773] u_return_router.gen_return_word[7].u_word.q[11]$_DFF_P_/D: eco_trim_hold_7 BUFx2_ASAP7_75t_SL to BUFx2_ASAP7_75t_L, input hold at fast 8.36 to 10.13 ps
    [INFO FLW-0773] u_return_router.gen_return_word[7].u_word.q[11]$_DFF_P_/D: wire23937 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_R, input hold at fast 10.13 to 12.56 ps
    [INFO FLW-0773] u_return_router.gen_return_word[7].u_word.q[11]$_DFF_P_/D: hold15401 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, input hold at fast 12.56 to 14.56 ps
    [INFO FLW-0773] u_return_router.gen_return_word[7].u_word.q[11]$_DFF_P_/D: input462 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, input hold at fast 14.56 to 16.45 ps
    [INFO FLW-0774] u_pixel_collector.tex_data[164]$_DFFE_PP_/D: _21279_ OA21x2_ASAP7_75t_SL to OA21x2_ASAP7_75t_L undone (setup at _21279_/A2 2.83 to -4.19 ps)
    [INFO FLW-0771] u_pixel_collector.beat[426]$_DFFE_PP_/D stays below the figure: input hold slow 38.44, typical 22.89, fast 14.29 ps
    [INFO FLW-0771] u_pixel_collector.tex_data[164]$_DFFE_PP_/D stays below the figure: input hold slow 38.17, typical 21.62, fast 14.30 ps
    [INFO FLW-0770] 101 cells one step slower; 2 of 79 endpoints stay below the figure
    [INFO FLW-0776] after the swaps: slow setup 2.83 hold 20.37 ps; typical setup 70.06 hold 12.30 ps; fast setup 105.64 hold 3.93 ps; 0 slew misses

It took 68 LVT cells to RVT (43 of them BUFx2, the L1 return path's input
and hold buffers) and 33 SLVT cells to LVT (the last OA211 and AOI21 of the
output register's ``tex_ready`` paths). It refused 10 swaps, each on
setup: the ``tex_ready`` input buffers, the first gate behind them and
enable buffers after it, and one OA211 whose setup would have gone from
16.89 to 0.96 ps.
Two endpoints behind ``tex_ready`` stay at 14.3 ps at FF, 0.7 ps below the
figure, whose 2.2 ps over the offset leaves them above 0 in the flat
timing. The flow's final report of the variant reads +2.83 ps of setup at
SS, since the stage wrote its SDC from constraints read on the eco_branch
database, with the port budgets' reference as the branch skew left it.

Sign-off of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/cancale_tex.toml`` reads the eco_hold_vt variant.
``signoff run signoff/cancale_tex.toml -j 10 --record`` on it gave (logs
in ``build/signoff_runs/top``; 21 minutes, most of them in DRC)::

    PASS  slack        33 of 33 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS cancale_tex: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against the eco_branch variant, hold at SS rose from +17.1 to +19.7 ps
(``l1_ret_data[504]``), setup at TT from +68.6 to +68.7 ps, and no other
figure moved: setup +0.51 ps at SS, hold +12.3 ps at TT and +3.9 ps at
FF (a scan link), port registers within 45.6 ps of the mean, worst signal
slew 316.0 ps, clock-pin slew 43.8 ps, IR drop 1.93% and 1.67% at 160.9
mW, 0 DRC in 202 windows, LVS pass. ``--record`` updated the top's row of
``runs/signoff.csv``.

The project's own checks on the same databases all pass: ``make
own-flat-timing``::

    mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
    func   slow         7.28       0.00      3.26      0.00
    func   fast       118.34       0.00      1.48      0.00
    shift  slow       719.84       0.00     20.95      0.00
    shift  fast       816.12       0.00      3.93      0.00
    flat timing PASS

with ``tex_ready`` to ``beat[426]`` (+1.48 ps) and ``tex_data[164]``
(+1.49 ps) worst at FF, 12.81 ps under the stage's reading of the same
paths; ``make own-port-skew`` (32.7 ps at SS, unchanged), ``make
own-vt-share`` (4.99% SLVT, 1,710 of 34,295, and 68 RVT), ``make
own-scan-top`` (19 chains) and ``make own-reset-top``. The scan and reset
checks and the flat timing now read the RVT Liberty as well.

One more DRC draw on the same GDS, ``signoff run signoff/cancale_tex.toml
--only drc --seed 2 -j 8`` (logs in ``build/signoff_runs/top_drc_seed2``,
20 minutes), found 0 violations in its 202 windows; the two draws' overlap
was not counted. ``make handoff-top`` at ``cb604f8`` wrote the top's
hand-off views from the eco_hold_vt database (2 minutes on 4 threads).

Not done
--------

- ``make signoff`` of both levels has not been run in one go.
- The flat timing's hold at FF is +1.48 ps, on two paths from
  ``tex_ready`` that stay 0.7 ps below the swap stage's figure; the cells
  left on them are on ``tex_ready``'s setup-critical fan-out.

Next
----

- The input hold swaps take the offset between the top's reading and the
  flat one as a figure measured once (12.8 ps at FF). A stage that reads
  the mean of both levels, from the tiles' clock insertion in their
  views, would follow it as the clock changes.
- Each full detailed reroute of the top moves setup on paths that no
  stage touched by several picoseconds (``net9340``'s far wire went from
  34.8 to 47.8 ps). A reroute of the changed nets alone stopped on
  DRT-1231 on a pin that the stage did not touch. Making that reroute
  work would let the last stages converge instead of sampling a new route
  each time.
- The routed base starts further from closure than the closure build did
  (-35.87 ps against -16.7 ps), on the ``tex_ready`` enable nets;
  building that fan-out by design before the clock tree is the full
  build's fix (runs/top_closure.rst, *Next*).
- Read the tree stage's hold repair on both trees (which endpoints it
  skips and why) before the enable trees by place are tried again: they
  gave the worst ``tex_ready`` path 18 ps at placement.
