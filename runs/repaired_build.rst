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

``make top-views`` goes on from the routed base through the six routed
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

Not done
--------

- The top at this RTL is not signed off. On the rebuild, the routed
  repairs read -20.73, -7.17 and -7.17 ps of setup at SS in the flow's
  final reports (eco, eco_fix, eco_swap), the last repair -7.97 ps, and
  the threshold-voltage swaps after it stopped on their guard, so no
  eco_vt or eco_branch variant exists and the top's sign-off was not run.
- ``make signoff`` of both levels has not been run in one go.

Next
----

- The last repair (``flow/top/eco_trim.tcl``) weighs an input-hold swap
  to LVT by the setup through the cell before the reroute, at the same
  4 ps margin as any other change; its one swap, ``place9341`` on the
  ``tex_ready`` enable with 60 loads, was weighed at +6.9 ps and its paths
  read -7.97 ps after the reroute.
  Such a swap needs a margin that covers the reroute's movement on a
  cell with many loads, or a hold delay at the endpoint instead; then the
  stage runs again from the eco_swap variant (about an hour), and the
  swaps, the branch skew and sign-off follow.
- The swap stage's setup swaps can load the driver of a worse path than
  the one that they mend (above); its guard stops the stage there, and
  the choice of swaps does not yet weigh the other paths through the
  swapped gate's driver.
- The routed base starts further from closure than the closure build did
  (-35.87 ps against -16.7 ps), on the ``tex_ready`` enable nets;
  building that fan-out by design before the clock tree is the full
  build's fix (runs/top_closure.rst, *Next*).
- Read the tree stage's hold repair on both trees (which endpoints it
  skips and why) before the enable trees by place are tried again: they
  gave the worst ``tex_ready`` path 18 ps at placement.
