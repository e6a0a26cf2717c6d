cancale-tex own checks
======================

Scripts of the project make the checks that the sign-off command leaves
out. Each exits with a non-zero status on any miss, including a tool that
fails, a missing file or a report line that it cannot read.

Scan shift simulation
---------------------

The flow swaps every flip-flop for an SDFH scan flop and stitches the chains
by placement. SDFHx1 has only an inverted output, so every flop inverts the
chain, and buffers or inverters can stand between a port and a chain end.
``scripts/scan_shift.py`` first traces every chain in the netlist. It walks
back from each scan input (``SI``, or a tile's ``scan_in`` pin at the top)
through buffers and inverters to the flop or port that drives it, follows
the chain from ``scan_in[i]`` to ``scan_out[i]``, and counts its flops and
inversions. At the top, each tile chain counts with the length and
inversions that the trace of the tile's own netlist gives. The trace fails
when:

- a scan flop or tile chain is on no chain, or two scan inputs share a
  driver,
- a scan input is driven by anything but a chain or a ``scan_in`` port,
- ``scan_out[i]`` is not driven by the last flop of chain i,
- the flops of a chain have more than one clock root, or a root other than
  the plan's (``clk`` for tile chains 0 and 1 and top chains 0 to 17,
  ``pclk`` for top chain 18),
- top chain 2t+j (j is 0 or 1) does not pass through chain j of
  ``u_tile_t`` alone, or top chains 16 to 18 pass through a tile,
- a chain ends on a synchroniser's first stage,
- a scan enable pin is not driven by ``scan_en`` without inversion.

This script and the reset simulation below build their cell models from the
functions in the ASAP7 Liberty files (LVT, SLVT and RVT, TT corner) for exactly
the cells that the netlists use, with no delay. The SRAM is the project's own
model of ``fakeregfile_128x64`` (``rtl/macros/fakeregfile_128x64.sv``), and
tap and filler cells get empty modules. The testbench, the models and the
logs are written under ``build/sim_own/``.

The script then simulates the netlist in Verilator with ``scan_en`` and
``test_mode`` at 1, the resets inactive, both clocks at 10 ns and ``pclk``
offset by 2 ns, and every other input at 0. Every chain shifts its own
pseudo-random sequence at once. The sequence is 64 bits longer than the
longest chain, and every bit of it must appear at ``scan_out[i]`` after the
traced number of edges, inverted when the chain's inversion count is odd.
The run fails on any mismatch or when a chain is checked for fewer bits than
the sequence holds.

=========================================================  ============================
command                                                    netlists (defaults)
=========================================================  ============================
``python3 scripts/scan_shift.py --level tile``             the tile's ``6_final.v``
``python3 scripts/scan_shift.py --level top``              the top's ``6_final.v`` and
                                                           the tile's ``6_final.v``
=========================================================  ============================

``--tile-netlist`` and ``--top-netlist`` name other netlists, ``--threads``
sets the Verilator build threads (4), ``--trace-only`` stops after the trace,
``--resets-asserted`` holds ``rst_n`` and ``presetn`` low during the shift,
and ``--length CHAIN=FLOPS`` replaces a traced length, which is used only to
show that the simulation fails.

The check does not cover capture, the scan-in and scan-out timing of the
shift mode (the sign-off timing does), the ``test_mode`` path of the reset
synchronisers and clock gates beyond what a shift needs, or the eight reset
synchroniser flops, which have an asynchronous reset and therefore no scan
twin. These are listed by the script as flops outside scan. Verilator is a
two-state simulator, so flops start at random values, and only bits that
were shifted in are compared.

Results
~~~~~~~

The top's final netlist did not exist yet, so the top ran on a netlist
written by ``write_verilog`` from a copy of the top's placed database
(``3_place.odb``), which already holds the stitched chains and the port
buffers. Its eight tiles are the tile's routed ``6_final.v``, in which the
chains are reordered by clock leaf and a buffer of its own drives each
``scan_out``. An earlier routed tile, in which the last flop of each chain
drives ``scan_out`` directly, gave the same chain lengths and also passed at
both levels.

======  =====================================  ======  ==============  ======  ==========================
level   netlists                               chains  flops           result  time
======  =====================================  ======  ==============  ======  ==========================
tile    tile ``6_final.v`` (default command)   2       1871, 1871      pass    trace 3 s, build 62 s,
                                                                               shift of 1935 bits 1 s
top     top placed, tile ``6_final.v``         19      1871 each on    pass    trace 6 s, build 382 s,
                                                       0 to 15, 2538,          shift of 2603 bits 2 s
                                                       2539, 668
======  =====================================  ======  ==============  ======  ==========================

The top ran as ``python3 scripts/scan_shift.py --level top --tile-netlist
TILE --top-netlist TOP`` with the copies named above. Both levels also passed
with ``--resets-asserted``, on the earlier tile and an earlier placed top. The chains hold no inverter,
so each inverts once per flop, and chains 16 and 18 of the top have an even
count. Top chain 2t+j runs through chain j of tile t. The top has 35,681
scan flops on its chains and the eight reset synchroniser flops outside
scan. The Verilator build takes most of the time (290 s to 382 s at the top,
depending on the machine's load) and needs about 3 GB there.

Two runs on bad inputs failed as they must:

==================================================  ==========================================
input                                               result
==================================================  ==========================================
tile netlist with the ``SI`` pins of flops 100 and  the trace fails with 900 faults, because
1000 of chain 0 swapped                             chain 0 keeps 971 flops and the other 900
                                                    form a loop that no port reaches
tile netlist as traced, with ``--length 0=1870``    the simulation fails with 987 mismatches
                                                    in 1935 bits on chain 0 and none on
                                                    chain 1
==================================================  ==========================================

Four-state reset simulation
---------------------------

``scripts/reset_xcheck.py`` simulates a netlist in Icarus, in which every
flip-flop, latch and SRAM word starts unknown. Both clocks run at their
functional periods (938 ps and 10 ns). Test mode and scan are off, no span,
return or APB access is offered, and ``tex_ready`` and ``l1_req_ready`` are
low, so that any state that a stall holds must have been cleared by the
reset. At the top the resets are applied in this order, each for the
specification's minimum of 40 ns and each followed by 200 ``clk`` cycles:

#. both resets together, from the unknown start,
#. the core reset alone,
#. the APB reset alone,
#. both resets together again.

The tile has only ``rst_n`` and gets the first step alone. From the first
release to the end, the control outputs are sampled at every falling edge
of either clock and must be 0 or 1. During every core reset the four outputs
that the core reset forces low must be 0. Data outputs are checked only
while their valid is high, which no idle input allows.

======  ===================================================================  ===============================
level   control outputs                                                      other outputs
======  ===================================================================  ===============================
top     ``span_ready``, ``l1_req_valid``, ``l1_ret_credit``, ``tex_valid``,  ``l1_req_data``, ``tex_data``,
        ``apb_pready``, ``apb_pslverr``                                      ``apb_prdata``, ``scan_out``
tile    ``disp_credit``, ``req_valid``, ``ret_free``, ``pix_valid``          ``req_data``, ``pix_data``,
                                                                             ``pix_last``, ``scan_out``
======  ===================================================================  ===============================

An output that is in neither list fails the run, so a new port must be
classified before the check passes. The script also prints how many control
outputs were unknown before the first reset, which shows that the
simulation starts from unknown values.

The check runs on the routed netlists that sign-off reads, and on the
synthesised ones as targets of their own outside ``make signoff``:

=========================  ====================================================================
target                     netlists
=========================  ====================================================================
``own-reset-tile``         the tile's ``6_final.v`` from ``TILE_HANDOFF``
``own-reset-top``          the top's ``6_final.v`` from ``TOP_HANDOFF`` and the tile's from
                           ``TILE_HANDOFF``
``own-reset-tile-synth``   the tile's ``1_2_yosys.v``
``own-reset-top-synth``    the top's and the tile's ``1_2_yosys.v``
=========================  ====================================================================

The script has no default netlist. ``--tile-netlist``, and at the top
``--top-netlist``, name them. ``--reset-ns`` sets the length of each reset,
``--cycles`` the cycles checked after each release, and ``--skip-reset``
never asserts a reset, which is used only to show that the check fails.

A routed netlist holds the clock tree's buffers and inverters, the clock
gates and the scan flops. They are modelled from their Liberty functions
like every other cell, with no delay, so a clock edge reaches every flop in
the same time step whatever the depth of the tree, and with ``scan_en`` at 0
a scan flop takes its ``D`` input. The flow's ``6_final.v`` holds no tap or
filler. A netlist written with its physical cells (the hand-off's netlist
with physical cells) connects the supply pins of every cell, so the script
removes the ``VDD`` and ``VSS`` pins in a copy under its build folder first.
Taps and fillers are then instances without pins and get empty modules.

The check does not drive traffic, so it does not show that a reset in
mid-traffic clears every pipeline (the testbench's reset runs and the
reset sweep do that on RTL), and it cannot see a flop whose next value is set by idle inputs
regardless of its reset. The Liberty-based models resolve an unknown select
pessimistically, so a miss must be read in the netlist before it is taken as
a design fault.

Results
~~~~~~~

The routed netlists are the tile's ECO variant
(``build/tile/results/asap7/cancale_tile/eco``) and the top's eco variant
(``build/top/results/asap7/cancale_tex/eco``) of the previous build, and the
previous build's grid-stage variant, run with ``--top-netlist``. The top's
check was run again on the closure build's eco variants (flows of
``f0a0634`` and ``9f6b6c3``) and passed the same way (6 of 6 outputs unknown before reset,
1,013 samples, none unknown after). Times are Icarus's compile and run.

=====  ===============================================  ============================  ======================
level  netlists                                         result                        time
=====  ===============================================  ============================  ======================
tile   tile ECO ``6_final.v`` (``own-reset-tile``)      pass, 4 of 4 outputs unknown  compile 9 s, run 3 s
                                                        before reset, 200 samples
top    top ECO and tile ECO ``6_final.v``               pass, 6 of 6 outputs unknown  compile 43 s, run 42 s
       (``own-reset-top``)                              before reset, 1013 samples
top    top handoff and tile ECO ``6_final.v``           pass, as above                compile 42 s, run 45 s
tile   the tile's hand-off netlist with physical        pass, as above                compile 11 s, run 4 s
       cells (taps, fillers and supply pins)
tile   tile ``1_2_yosys.v`` (``own-reset-tile-synth``)  pass, as above                compile 10 s, run 3 s
top    top and tile ``1_2_yosys.v``                     pass, as above                compile 33 s, run 27 s
       (``own-reset-top-synth``)
top    top placed, tile ``6_final.v``, as for the       pass                          compile 25 s, run 28 s
       scan run (earlier)
=====  ===============================================  ============================  ======================

Before its supply pins were removed, the netlist with physical cells failed
with ``cells without a liberty model`` for the fillers and taps. With
``--reset-ns`` the synthesised top also passes with resets of 20 ns and
30 ns and fails with 10 ns, where ``l1_req_valid`` is still unknown after the
release, so the specification's 40 ns holds with a margin of two. The
shorter resets were not run on the routed netlists.

Runs on bad inputs failed as they must:

===============================================  ==============================================
input                                            result
===============================================  ==============================================
tile ``1_2_yosys.v`` with ``--skip-reset``       796 unknown samples of the four outputs
tile ECO ``6_final.v`` with ``--skip-reset``     796 unknown samples of the four outputs
top ``1_2_yosys.v`` with the ``D`` input of the  ``tex_valid`` unknown from the first release
``tex_valid`` flop tied to its own output, so    on, 919 unknown samples
that its reset is cut
a copy of the top ECO ``6_final.v`` with the     ``tex_valid`` unknown from the first release
``D`` input of the ``tex_valid`` scan flop tied  on, 919 unknown samples
to its ``QN`` output
===============================================  ==============================================

Flat timing
-----------

The sign-off command times the top against the tile's Liberty views, so it
sees neither the paths inside a tile nor how the tile's own clock tree meets
the top's. ``scripts/flat_timing.py`` times the whole hierarchy flat in
OpenSTA. It reads the tile's and the top's ``6_final.v``, links
``cancale_tex``, reads the top's ``6_final.spef`` and the tile's
``6_final.spef`` once for each of ``u_tile_0`` to ``u_tile_7``
(``read_spef -path``), and then the top's constraints of the mode with every
clock propagated. A net that crosses a tile's edge is annotated from both
files, which OpenSTA joins at the tile's pin. Each mode (``func`` and
``shift``) and corner (SS and FF, LVT, SLVT and RVT cells) is a session of its
own, and each reports setup and hold WNS and TNS and the ten worst endpoints
of each check.

Three settings are made by the scripts themselves
(``scripts/sta/constraints.tcl``):

- ``::clock_tree_built`` is set before the constraints are read, so that the
  port delays count from the mean clock arrival of the built tree.
- The buffer SRAM has a typical view only. The tile's constraints derate it
  by 10%, but they are not read in a flat run, so the same derate is set
  after the top's constraints.
- OpenSTA passes no rising edge through a clock gate whose test enable is
  held at 1, which would leave every gated register untimed in ``shift``.
  The case analysis on ``test_mode`` is therefore removed after the
  constraints are read, so that the paths of both ``test_mode`` values are
  timed, which covers shift.

The port budgets count from the register nearest the mean clock arrival of
the session's registers (the sign-off command's SDC helper, sourced by the
top's constraints). In a flat session those are the registers of the whole
hierarchy, the tiles' included, while sign-off and the top's own flow see
each tile as a macro and count the top's registers alone. Read on the fifth
attempt's hand-off (sessions of ``build/lead/ana4/flat_ref.tcl``, not
committed): 35,025 registers in the flat session (29,944 in the tiles)
against 5,081; mean arrival 491.1 ps at SS and 307.5 ps at FF, against
506.9 and 319.1 ps for the top alone; reference registers inside tiles
(``u_tile_6``'s ``partial_sum[18]`` at SS, ``u_tile_4``'s ``pix_data[0]``
at FF) in place of the top's ``tex_data[101]``. Every input path's hold
then reads 17.75 ps less at SS and 9.94 ps less at FF than in the top's
own sessions, and input setup about 14.5 ps more at SS. The check keeps
this stricter reference for input hold, and the top's last routed repair
(``flow/top/eco_trim.tcl``) gives input hold paths the margin that it
needs. Each session prints its reference register, the mean and the number
of registers it counted.

A session fails when:

- a file is missing, or the tool stops with an error, runs past its time-out
  or prints a result line that the script does not parse,
- setup or hold WNS is negative,
- a driver with loads has no parasitics or only part of them, beyond
  ``--max-unannotated`` (0). A driver whose net reaches no load, such as the
  tree builder's dummy loads (271 in each tile), is counted apart,
- a register's clock pin has no arrival, or no reference register is
  chosen for ``clk``'s port budgets,
- OpenSTA prints a warning other than 1212 (lines of the ASAP7 Liberty
  files) or 1010 (no common period of ``clk`` and ``pclk``).

``--level tile`` times the tile alone with its own constraints.
``--top-odb`` writes the top's netlist with ``write_verilog`` from a copy of
a placed or clock-tree database, without its taps and fillers. With
``--estimate`` the top's parasitics are then estimated from placement
(``estimate_parasitics -spef_file``) and read like a routed SPEF. With
``--no-spef`` the top's own nets have none, so its wires have no delay, and
its unannotated drivers are counted but not judged, because a net that
crosses a tile's edge cannot be complete without the top's parasitics. Both
are reported as estimates. Two sessions run at once with two threads each
(``--jobs``, ``--threads``). A top session takes about 4 minutes and
4.5 GB.

Results
~~~~~~~

The top has no routed database yet. It ran on a netlist written from a copy
of its clock-tree database (``4_cts.odb``) with ``--estimate``, and with the
tile's routed ``6_final.v`` and ``6_final.spef`` of its second routed run in
all eight tiles. The tile ran alone with ``--level tile``. Slack is in ps.

==========================  =====  ======  =========  =========  ========  =========
run                         mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
==========================  =====  ======  =========  =========  ========  =========
tile alone, routed          func   SS          -1.61      -1.61      5.47       0.00
tile alone, routed          func   FF         176.90       0.00      6.14       0.00
tile alone, routed          shift  SS        4650.49       0.00     23.57       0.00
tile alone, routed          shift  FF        4792.19       0.00      7.47       0.00
top flat, tree, estimated   func   SS         -82.38    -664.13      6.75       0.00
top flat, tree, estimated   func   FF          75.35       0.00    -39.69   -6651.04
top flat, tree, estimated   shift  SS        -406.80   -1330.43   -399.02   -1999.59
top flat, tree, estimated   shift  FF        -269.27    -889.87   -278.07   -7759.83
==========================  =====  ======  =========  =========  ========  =========

Both runs fail. The tile's one setup miss is
``u_address_generator.end_byte[16]`` from ``generator_pointer[1]``, which
reads -0.55 ps in every tile when the same database is timed flat with
``--no-spef``. At the top, before routing,
``tex_ready`` reaches the enables of the output stage's clock gates 82 ps
late at SS, and paths within the pixel collector miss hold by up to 40 ps at
FF. In ``shift``, the paths from ``rst_n`` through the output gates to
``l1_req_valid``, ``l1_ret_credit``, ``tex_valid`` and ``span_ready`` miss
setup by up to 407 ps, and ``presetn`` misses removal by 399 ps at the
flops that synchronise the APB reset into ``clk``. The shift constraints time both resets as
ordinary inputs with 5 ns outside, where the functional constraints bound
them with ``set_max_delay`` and no hold check, so these are misses of the
shift constraints rather than of the layout. Every driver with loads had
parasitics in both runs.

The same database with ``--no-spef`` gave setup WNS -0.55 ps and hold WNS
-98.7 ps at SS, the latter at ``l1_ret_data`` into the return register, where
the input buffers' wire delay is missing. OpenROAD with parasitics estimated
from placement reads that path at +92.8 ps. Timing without the top's
parasitics therefore says nothing about hold at the top.

Whether the tiles' parasitics join the top's at the tile pins was checked on
the top's placed database with the estimated SPEF and all eight tile SPEFs.
No driver with loads was left without parasitics, and 2,215 drivers reach no
load (eight times the 271 dummy loads, and 47 top inputs).

Runs on bad inputs fail as they must:

=====================================================  =================================================
input                                                  result
=====================================================  =================================================
tile SPEF cut in the middle of a net                   OpenSTA stops with a syntax error (1670), FAIL
tile SPEF cut after its 20,000th net                   12,952 drivers without parasitics, FAIL
a session log with its ``result reference clk`` line   "no reference register for the port budgets of
taken out, given to the script's parser                clk", FAIL
(``parse_session``)
=====================================================  =================================================

Filter-port skew
----------------

The plan allows 80 ps of skew among the top's registers at the filter port.
``scripts/port_skew.py`` reads a copy of the top's final database and its
SPEF in OpenROAD, with the tile's Liberty view of the same corner, and
collects:

- for each of the 481 outputs ``tex_valid`` and ``tex_data``, the top
  register that launches its worst path,
- for ``tex_ready``, every top register whose data input it reaches.

The arrival of a register is taken midway between the early and the late
rise arrival at its clock pin, as the port budgets count it, and the skew is
the latest arrival less the earliest. Each mode and corner (SS, TT and FF) is
a session of its own, with the same settings as flat timing. The script also
prints the arrival at each tile's ``clk`` pin, which is the top's tree alone,
since the tile's insertion delay is inside its view. The eight clock gates
of the output stage, whose enables ``tex_ready`` drives, are listed but are
not registers.

A session fails when the skew is over ``--limit`` (80 ps), when fewer
registers are found than the 482 filter ports imply, when an output has no
launching register or an input no capturing one, when a register or a tile
pin has no clock arrival, or for a missing file, an error, an unparsed line,
an unannotated driver or an unknown warning. ``--no-spef`` estimates the
parasitics from placement, for a placed or clock-tree database, and marks
the result as an estimate.

Results
~~~~~~~

The top has no final database yet, so the script ran with ``--no-spef`` on a
copy of the top's clock-tree database (``4_cts.odb``), with the views of the
tile's second routed run. These figures are estimates. Arrival and skew are
in ps, and the figures are equal in both modes.

======  ==========  =========  ========  ======  ==========================
corner  registers   earliest   latest    skew    tile ``clk`` pins
======  ==========  =========  ========  ======  ==========================
SS      484         524.3      579.4     55.2    296.6 to 298.0
TT      484         404.4      467.5     63.1    238.9 to 240.2
FF      484         337.6      404.2     66.6    204.7 to 205.9
======  ==========  =========  ========  ======  ==========================

The 484 registers are the 481 output registers and three more that
``tex_ready`` reaches (``pix_credit`` and the two read pointer bits). The
``tex_valid`` register both launches and captures. The earliest register is
``pix_credit``, and the 481 output registers alone span 43.6 ps at SS.

Runs on bad inputs fail as they must:

=====================================================  =================================================
input                                                  result
=====================================================  =================================================
``--limit 50`` on the tree before timing repair        skew of 60.4 to 65.6 ps over the limit at SS, TT
                                                       and FF, FAIL
``--outputs "tex_valid tex_data[*] scan_out[0]"``      481 of 482 outputs have a launching register,
                                                       since a tile drives ``scan_out[0]``, FAIL
``--inputs "tex_ready scan_en"``                       1 of 2 inputs has a capturing register, since
                                                       ``scan_en`` is held at 0 in ``func``, FAIL
=====================================================  =================================================

Loop report
-----------

The alignment network updates its residue and pointer in one cycle.
``scripts/loop_report.py`` times the routed tile (``6_final.v`` with
``6_final.spef``) at SS in ``func`` mode with the tile's constraints. The
loop is made of the registers ``u_alignment.residue*`` and
``u_alignment.pointer*`` (64 residue bits, 6 pointer bits and the residue
pair flag, 71 in all) and the enable of the residue's clock gate
(``u_alignment.u_residue_gate.u_icg/ENA``), which the pointer compare
drives. The script reports the ten worst paths from a loop register to the
loop, one for each endpoint, in ``loop_report.txt`` and ``loop_report.csv``:

==========  ==================================================================
column      meaning
==========  ==================================================================
slack       setup slack at SS with the sign-off derates and uncertainty, ps
cells       cells that drive the path, the launching register included
depth       logic stages, the cells less the launching register
SLVT        SLVT cells among the cells, and their share in percent
==========  ==================================================================

It fails when fewer than 71 loop registers or no clock gate are found, when
fewer than ten paths exist, when a slack is negative, or for a missing file,
an error, an unparsed line, an unannotated driver or a warning other than
1212.

Results
~~~~~~~

On the tile's second routed run, all 71 registers and the clock gate were
found, and every driver had parasitics. The report passes.

====  ========  =====  =====  ======  ============================================
rank  slack ps  depth  cells  SLVT %  path (in ``u_alignment``)
====  ========  =====  =====  ======  ============================================
1     159.21    12     13     0       ``residue_pair`` to ``pointer[0]``
2     159.72    12     13     0       ``residue_pair`` to ``pointer[2]``
3     204.35    14     15     0       ``pointer[1]`` to ``pointer[4]``
4     217.76    14     15     0       ``pointer[1]`` to ``pointer[3]``
5     219.46    11     12     0       ``residue_pair`` to ``pointer[1]``
6     242.38    14     15     0       ``pointer[1]`` to ``pointer[5]``
7     259.72    13     14     0       ``pointer[1]`` to ``residue_pair``
8     389.18    9      10     0       ``pointer[1]`` to the residue's clock gate
9     394.64    5      6      0       ``residue_pair`` to ``residue[21]``
10    395.01    5      6      0       ``residue_pair`` to ``residue[19]``
====  ========  =====  =====  ======  ============================================

Runs on bad inputs fail as they must:

=====================================================  =================================================
input                                                  result
=====================================================  =================================================
``--loop "u_alignment.residue*"``                      65 loop registers of 71, FAIL
tile SPEF cut in the middle of a net                   OpenSTA stops with a syntax error (1670), FAIL
tile SPEF cut after its 20,000th net                   12,952 drivers without parasitics, FAIL
a session log with its ``result reference clk`` line   "no reference register for the port budgets of
taken out, given to the script's parser                clk", FAIL
(``parse_session``)
=====================================================  =================================================

Vt share
--------

The plan allows SLVT for at most 32% of the cells of each level.
``scripts/vt_share.py`` parses each level's final netlist and counts the
instances of each standard cell by its suffix (``_L`` LVT, ``_SL`` SLVT,
``_R`` RVT). Every standard cell counts: logic, flip-flops, clock gates,
clock and repair buffers and tie cells. Macros (the SRAM in the tile, the
tiles in the top) and physical-only cells (taps, fillers and decaps) are not
counted and are listed apart. The final netlists of the flow hold no
physical-only cell, but a netlist written from a database holds the taps.
Each level counts its own cells only, so the top's share leaves out the
tiles'. The script fails over ``--limit`` (32%), on a cell of no known Vt, on
a statement that it cannot parse, on a netlist of more than one module, or
on a missing file.

Results
~~~~~~~

The top has no final netlist yet. Its figure comes from a netlist written
from its placed database, before the clock tree and repair, and is not the
final count.

==========================  ======  ======  ====  =======  ========================
netlist                     cells   LVT     SLVT  SLVT %   not counted
==========================  ======  ======  ====  =======  ========================
tile, second routed run     32,726  32,432  294   0.90     1 SRAM
top, placed                 21,200  21,200  0     0.00     8 tiles
==========================  ======  ======  ====  =======  ========================

Runs on bad inputs fail as they must:

=====================================================  =================================================
input                                                  result
=====================================================  =================================================
tile netlist with ``--limit 0.5``                      0.90% over the limit, FAIL
tile netlist cut after 20,000 lines                    no ``endmodule`` at the end, FAIL
=====================================================  =================================================

Runs on the hand-off databases
------------------------------

The results above come from the netlists that stood while the scripts were
written. The runs below are on the hand-off databases of the build at the
current RTL: the tile's ECO variant
(``build/tile/results/asap7/cancale_tile/eco``, built from an empty build
folder at commit ``ba383e9``) and the top's eco_hold_vt variant
(``build/top/results/asap7/cancale_tex/eco_hold_vt``, built by the flow of
the README's commit), each run by its ``make own-...`` target on those
databases (runs/repaired_build.rst, *Sign-off of the hand-off*).

=====================  ==============================================  =====================================
target                 netlists                                        result
=====================  ==============================================  =====================================
``own-scan-tile``      tile ECO ``6_final.v``                          pass, 2 chains of 1,871 flops, each
                                                                       inverting 1,871 times
``own-scan-top``       top eco_hold_vt, tile ECO ``6_final.v``         pass, 19 chains: 16 through the tiles
                                                                       (1,871 flops), 2,538 and 2,539 flops
                                                                       on clk, 669 on pclk; 2,603 bits
                                                                       shifted through each
``own-reset-tile``     tile ECO ``6_final.v``                          pass, 4 of 4 control outputs unknown
                                                                       before reset, 200 samples, none
                                                                       unknown after
``own-reset-top``      top eco_hold_vt, tile ECO ``6_final.v``         pass, 6 of 6 control outputs unknown
                                                                       before reset, 1,013 samples, none
                                                                       unknown after
``own-loop-report``    tile ECO ``6_final.v`` and                      pass, 71 loop registers, ten worst
                       ``6_final.spef``, SS                            paths +110.7 to +474.9 ps, depth 5 to
                                                                       12, no SLVT cell on them
``own-flat-timing``    top eco_hold_vt, tile ECO ``6_final.v``         pass: func setup +7.28 ps at SS, hold
                       and ``6_final.spef``                            +3.26 ps at SS (``l1_ret_data[504]``)
                                                                       and +1.48 ps at FF (``tex_ready``);
                                                                       shift met
``own-port-skew``      top eco_hold_vt ``6_final.odb``,                pass, 492 filter-port registers
                       ``6_final.spef``                                within 32.7 ps at SS, 25.8 ps at TT,
                                                                       22.4 ps at FF (limit 80 ps)
``own-vt-share``       tile ECO and top eco_hold_vt ``6_final.v``      pass, 0.87% SLVT in the tile, 4.99%
                                                                       (1,710 of 34,295) in the top, which
                                                                       also holds 68 RVT cells
=====================  ==============================================  =====================================

Flat timing counts the input budgets from the register nearest the mean
clock arrival of every register of both levels, and the top's own timing
from that of the top's registers alone. On the current build's eco_branch
variant the two references stood 12.8 ps apart at FF and 17.1 ps at SS,
and the flat timing missed input hold at FF by 4.45 ps, since the stages
before had held input hold to 11 ps at FF. The input hold swaps
(``flow/top/eco_hold_vt.tcl``) give those paths the offset and about 2 ps
more, and the flat timing passes on the eco_hold_vt variant with 1.48 ps
of hold left at FF. Flat, the top's setup paths behind ``tex_ready`` read
more than sign-off does (+0.51 ps), for the same reason; the flat setup
is set by a path between the top's registers (+7.28 ps,
runs/repaired_build.rst).
