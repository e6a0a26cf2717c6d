Top closure build
=================

The first routed top (runs/top_routing.rst) reached sign-off with its
misses mended by a routed ECO and a grid stage. This build carries those
fixes into the flow's own stages, finds the causes of the three open
classes (slack, slew, port-register clocks) and fixes them there. It was
built from the floorplan with ``make top-final TOP_TILE_VIEWS=placed``
(8 threads up to the global route, 12 for detailed routing), then
``make top-eco`` and ``make top-views``, and for the fourth attempt
``make top-eco-fix`` and ``make top-eco-swap`` (12 threads), from the
commits named below.

Causes and fixes
----------------

**Spine via stacks.** The stacks from M5 to M8 had 20 and 21 cuts, with M6
pads 1.54 um tall against M6's 0.64 um maximum width, and V7 end cuts
without their M7 enclosure (M6.W.2 and V7.M7.EN.1). ``flow/top/pdn.tcl`` now
cuts them to 8 rows at the floorplan (``-max_rows 8``), and a check after
the grid (``flow/top/pdn_check.tcl``) stops the flow on any supply shape on
M6 taller than 0.64 um. On the previous floorplan's grid it stops with
``[ERROR FLW-0995] 2310 supply shapes on M6 are taller than 0.64 um``; on
this one it reports ``4168 supply via shapes on M6, none taller than 0.64
um``. The grid stage of the hand-off (``flow/top/grid_vias.tcl``) is removed.

**L1 nets in the channels.** Of the 624 L1 input nets, 342 had more than
50 um of guide on M3 or M5 in a channel between the north tiles, and only
126 crossed a tile on M7. A route down a channel is as short as M7 over a
tile and needs fewer vias, so the router takes it whenever a pin stands
near a channel, and M3's resistance then broke the slew limit. The L1 pins
now stand over the north tiles only (``flow/top/pins.tcl``), and M3 and M5
are closed to the global router in the north channels, 3 um into each
tile, where the tile blocks them anyway (``flow/top/fastroute.tcl``, read
again before the global route, since region adjustments are not kept in
the database). The flow's global routes and probes of the global route
alone on this build's first tree database (10 congestion iterations, not
committed), counted from the guides:

============================================  =====  ===========  ============  ========
global route                                  run    channel      M7 over a     overflow
                                                     nets         north tile
============================================  =====  ===========  ============  ========
previous build                                flow   342          126           0
pins over tiles, strip's horizontals at 10%   flow   265          229           0
and M3, M5 closed in the channels             probe  60           295           356
closure 3 um into the tiles, strip at 30%     probe  0            378           761
closure 3 um into the tiles alone             probe  0            379           2
closure 3 um into the tiles alone             flow   0            379           0
============================================  =====  ===========  ============  ========

Narrowing the north strip's horizontal layers was tried first and dropped:
nets then turned in the strip toward their registers' columns and
overflowed it.

**Output stage.** ``tex_valid`` is its register ANDed with ``rst_n``, and
the gate sat between the west reset pin and the east output pin, so the
register's path to ``tex_valid`` ran through 8 buffers and missed its
budget by 51.8 ps at the global route. The output stage placement now
follows the chain back through that gate to the register, and places the
gate at the pin with the output buffers (``flow/top/output_stage.tcl``).
After the tree, setup went from -22.2 ps to +2.8 ps at SS.

**Output register clock.** The ECO's BUFx12 on each leaf of the output
register put 6 port registers 50.3 ps after the mean arrival. The tree
stage now checks each output-register leaf against the mean arrival plus
15 ps and delays those more than 10 ps early by a BUFx12 at their
registers (``flow/top/cts_repair.tcl``). After the tree one leaf of 35
needed one; the 481 filter-port registers then lay 543.1 to 565.8 ps at SS
(late arrival) against a mean of 503.9 ps.

**Scan ports.** The top's own chains are stitched after the flow's port
buffering, so six scan ports met a flop directly. They are now buffered
after stitching (``flow/top/global_place_post.tcl``). The flow's
constraints also named the clk chains' ports with ``get_ports -regexp``,
which matched nothing (STA-0366), so the flow had left those ports
untimed; they are now listed by name.

**Margins.** Setup is repaired to 25 ps and hold to 15 ps after the tree
and at the global route, and slew to 20% below the limit at the global
route, since the routed top had read 34 ps of setup and 17 ps of hold
worse than the flow's estimates, and sign-off's slew up to 145 ps worse.

**Hold behind tex_ready.** The output register's D pins take ``tex_ready``
through a short branch (about 90 ps at SS) and a long one (about 200 ps)
that share their last cells. Sign-off counts the input budget from the
late arrival of the register nearest the mean and captures on the early
arrival, so 5% of derate each way costs about 50 ps of the window at SS.
At the global route the short branches missed hold at FF by up to 47.7 ps
while the long ones had 8 ps of setup, and ``repair_timing`` stopped
(RSZ-0064), since it can only buffer at D. A repair of its own that
buffered each missing path on the load pin where its branch leaves the
long one was tried in the routed ECO and dropped (see below).

Detailed route
--------------

``make top-final TOP_TILE_VIEWS=placed TOP_THREADS=12`` at commit
``3c87cba`` routed the top to no violation in 54.5 minutes on 12 threads
(21 GB)::

    Number of violations: 13454, 2185, 1686, 134, 29, 12, 8, 8, 0

The flow's final report gave setup -16.7 ps at SS (TNS -1651.8 ps), on
``tex_ready`` into the output register, and 72% utilisation. Read as
routed with the sign-off constraints, the output register's inputs missed
by up to 13.2 ps while its outputs had 19.9 ps or more to spare (most over
50 ps), and its 35 leaves lay 1.4 to 24.3 ps after the mean arrival.

Routed ECO
----------

``make top-eco`` (``flow/top/eco_route.tcl``) now starts with the output
register: its 481 flops go to SLVT, whose setup and clock-to-output are
about 5 and 10 ps shorter at SS in the same outline, and each leaf whose
flops still have less than 10 ps of setup from ``tex_ready`` gets a BUFx12
before them, if the leaf stays within 40 ps of the mean arrival and its
outputs keep 15 ps. 18 of the 35 leaves were delayed and 17 kept::

    [INFO FLW-0966] 481 output register flops to SLVT
    [INFO FLW-0965] leaf clknet_leaf_44_clk_regs delayed: 5.8 ps after the mean, setup -5.7 ps in and 110.7 ps out
    [INFO FLW-0967] leaf clknet_leaf_63_clk_regs kept: 14.8 ps after the mean, setup -6.4 ps in and 76.9 ps out
    [INFO FLW-0964] 18 of 35 output register leaves delayed

Slew, setup and hold repair follow as before, then every signal net is
routed again from the guides.

Three versions failed before this one:

- The first read the slacks that ``get_property`` gives in ps as seconds,
  so every leaf with any setup slack was left alone. It was stopped.
- The second swapped the flops after the placement estimates had joined
  the extracted parasitics, and the estimator stopped:
  ``[ERROR EST-0104] inconsistent parasitics state``. The swaps and the
  leaf delays now come before that step.
- A repair that buffered each hold miss on the load pin nearest its end
  whose worst setup path kept the margin, meant to keep hold buffers off
  the shared enable tree, made both worse in each round (its lines below,
  on the routed database), also with tile pins, clock pins and start points
  left out. Its cause was not found, and it was taken out of the flow::

      [INFO FLW-0968] hold round 0: 110 paths under the margin, 5 load pins to delay, 0 paths with no pin that keeps setup
      [INFO FLW-0968] hold round 3: 174 paths under the margin, 32 load pins to delay, 6 paths with no pin that keeps setup
      [INFO FLW-0980] after hold repair on branches: setup -86.6 ps, hold -14.0 ps, 0 slew and 0 capacitance misses

Sign-off
--------

``signoff run signoff/cancale_tex.toml -j 10 --record`` on the eco variant,
built by the flow of commit ``f0a0634`` (logs in ``build/signoff_runs/top``,
figures in runs/signoff.csv, worst paths in runs/top_worst_paths.rst)::

    SIGNOFF OPEN cancale_tex (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

The open items:

- **slack.** Setup -19.3 ps at SS on 13 endpoints, 12 behind ``tex_ready``
  (the worst ``pix_credit`` and output-stage ``beat`` registers) and one L1
  request register at -2.7 ps. The first share the
  output register's enable but are not on its leaves, so the ECO's leaf
  delays left them early. Hold -2.2 ps at SS, -8.4 ps at TT and -14.2 ps at
  FF on the short branches into the output stage (worst ``beat[182]``, 6
  endpoints at FF).
- **clocks.** 22 of 1,390 port registers lie more than 46.9 ps from the
  mean arrival, all of them span entry registers, the worst 47.7 ps early; and 4 clock pins
  over the 60 ps clock slew at TT (73.8 ps on a receive-buffer register).
- **electrical.** 6 pins over 320 ps at SS (worst 345.5 ps), 3 at TT, 2 at
  FF, on repair buffers' inputs.

The flow's final report after the ECO read -40.5 ps of setup, on the same
paths, because the ECO session wrote the constraints with the reference
register that ``at_mean_arrival`` had chosen before the leaf delays, and
that register's leaf was then delayed. Sign-off chooses its reference on
the final database. The ECO's own setup repair saw the same stale
reference.

The project's own checks on the same databases pass (scan shift, four-state
reset, filter-port skew 39.9 ps at SS, Vt share 5.06% in the top) except
flat timing: func SS setup -4.25 ps and hold -16.44 ps, func FF hold
-24.12 ps and shift FF hold -9.71 ps, on the same output-stage paths.

Third attempt
-------------

The ECO's clock step was widened at ``9f6b6c3``: a leaf gets its BUFx12
before every register behind ``tex_ready`` with less than 10 ps of setup
(``pix_credit`` and the ``beat`` registers too, not only the output
register), and before the input-port registers that arrive more than
35 ps before the mean; the leaf of the register that the constraints took
as the mean arrival's reference is never delayed, so that the session's
budgets and the constraints it writes stay true. 26 of 40 leaves were
delayed, among them the 8 leaves of the early span entry registers::

    [INFO FLW-0965] leaf clknet_2_0__leaf_u_span_dispatch.gen_span_entry[0].u_entry.gated_clk delayed: 16 registers -44.2 ps after the mean, setup 286.7 ps in and 427.3 ps out
    [INFO FLW-0964] 26 of 40 leaves delayed, reference u_pixel_collector.tex_data[311]$_DFFE_PP_/CLK
    [INFO FLW-0980] after hold repair: setup 0.2 ps, hold 8.1 ps, 0 slew and 0 capacitance misses

The reroute converged to no violation (14028, 2392, 1554, 114, 6, 1, 0).
Sign-off (``build/signoff_runs/top3``, figures recorded in
runs/signoff.csv)::

    SIGNOFF OPEN cancale_tex (not signed off): 26 passed; open: slack, clocks, electrical

- **slack.** Hold is met at every corner in both modes (+14.3 ps at SS,
  +11.5 ps at TT, +7.2 ps at FF). Setup misses by 19.6 ps at SS on 51
  endpoints behind ``tex_ready`` (TNS -211 ps), the worst ``pix_credit``
  and ``tex_data[214]``: their leaves were delayed, but the new nets were
  estimated from placement in the ECO and came out slower as routed
  (the session read +0.2 ps).
- **clocks.** The port registers are within the window (38.8 ps, limit
  46.9 ps). The clock-pin slew of the one spread leaf remains (73.7 ps at
  TT on 4 pins).
- **electrical.** 5 pins over 320 ps at every corner, worst 415.3 ps at SS
  on the repair buffer of an L1 return input.

Flat timing on the same databases: setup -6.33 ps and hold -0.77 ps at SS,
hold -1.87 ps at FF; shift met. The other own checks pass (scan shift,
four-state reset, filter-port skew 42.3 ps at SS, Vt share 5.14%).

Fourth attempt: a second repair judged as routed
------------------------------------------------

The third attempt's eco database was read again in OpenROAD sessions with
its own extraction at SS, TT and FF and the flow's constraints (trial
scripts, not committed; their figures are the flow's, which read setup
-20.2 ps where sign-off read -19.6 ps), and the setup, slew and clock-slew
misses were traced to four causes:

- **Hold buffers on the enable tree.** The first ECO's hold repair, which
  saw placement estimates for the nets it made, put BUFx2 hold buffers
  (``hold24517``, ``hold24611``, ``hold24592`` and others, 30 to 37 ps at
  SS) between the ``tex_ready`` tree and the output register's muxes. As
  routed, those endpoints hold by 20 to 40 ps at every corner without them.
- **A long wire.** The ECO's setup repair cloned a buffer of the ``tex_ready``
  tree (``clone14293``, at x = 327 um) and left ``pix_credit``'s AND2
  (x = 197 um) on it: 65 ps of wire and 45 ps in the AND2 from the slew at
  its input, against 20 ps missing.
- **The ECO's global route.** The first ECO's incremental global route ran
  without the flow's settings (flow/top/fastroute.tcl: layer adjustments,
  M8 at no capacity and the north channel closure). 22 nets made or changed
  by the ECO have over 20 um of M3 or M5 guide in the closed strips at the
  north tiles' edges, and the nets of the 5 slew pins run about 105 um on
  M3 there (``net351``: M3 at x = 170.757 um, inside tile 2's outline but
  outside its obstruction, read from the DEF). Sizing the drivers
  does not help: on ``net351`` the load's slew goes from 395 ps (BUFx2 SLVT)
  to 304 ps (BUFx24 SLVT), the wire's share alone near 300 ps.
- **A spread clock leaf.** ``clknet_leaf_30_clk_regs`` drives two register
  pairs 43 and 45 um either side of its BUFx12; its slew at TT is 73.6 ps,
  68.2 ps with a BUFx24 SLVT: the wire's, not the driver's.

Swap trial
~~~~~~~~~~

A swap-only trial on the third attempt's database (LVT cells of each
failing path tried in SLVT from the endpoint back, kept where the endpoint
gains and hold through the cell keeps 3 ps at every corner) kept 86 swaps,
mostly the output register's OA211/AOI21 muxes and the hold buffers, and
took setup from -20.2 to -15.5 ps at SS in the same session, hold unchanged
(+7.0 ps at FF). 12 endpoints stayed between -5.0 and -0.2 ps with no LVT
cell left on their paths, and ``pix_credit`` at -15.5 ps on its wire.
In that trial the timer's running worst slack read -746 ps and, with
``replace_cell``, -1,310.9 ps after swaps that were undone, where the worst
path read -15.5 ps: the stage's end check (FLW-0931) stopped it, and the
swap stage now reads its worst slack from the worst path of each group.

Second repair, first version (full global route)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of ``flow/top/eco_fix.tcl`` routed the whole top again
globally with the flow's settings, so that the strip nets would follow the
closure, and gave the place9841 branch of the ``tex_ready`` tree a buffer
for its 24 far loads (wire delay over 30 ps). As routed (flow extraction,
session at SS, TT, FF):

- setup -14.1 ps at SS: the branch buffer went in front of ``clone24178``,
  itself one of the far loads, and added a stage (30.5 ps) where the wire
  stayed 19 ps;
- hold -11.1 ps at SS on L1 return registers (``l1_ret_data[52]``), whose
  clock leaves the new global route had routed differently;
- 18 slew misses: the L1 nets' new global routes no longer matched the
  buffers that the flow had sized on its own global route.

It was dropped. Trials before it, without detailed routing, had shown that
an incremental global route leaves the strip nets where they are (22 nets,
before and after), that legalising with every unchanged cell locked left the
resized buffers overlapping (DPL-0005, 7 overlaps), and that splitting a
leaf whose registers include clock gates (``clknet_leaf_0_clk``, which
sign-off does not count) moved hold by up to 30 ps on placement estimates;
clock gates are now left out of the split.

Second repair and swaps as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages as committed at ``d31e2ce``:

- ``make top-eco-fix`` (``flow/top/eco_fix.tcl``, variant ``eco_fix``)
  reads the eco variant and its extraction at SS, TT and FF and decides
  everything before it changes anything: 8 buffers on paths within 5 ps of
  setup sized up where their endpoint gains 1 ps or more, 13 hold buffers
  taken out where every hold path through them keeps 8 ps at each corner
  without their delay, one buffer halfway along ``pix_credit``'s 130 um
  wire (wire delay over 45 ps), and ``clknet_leaf_30_clk_regs`` split: its
  two registers farther from the driver (45 um west) go to a copy of the
  driver halfway to them, their launch paths holding by 34.6 ps or more.
  Then every signal wire is removed, the changed nets are globally routed
  again with the flow's settings and the others keep their guides, as in
  the first ECO, and detailed routing ran to no violation (14337, 2211,
  1648, 157, 32, 3, 3, 0). The 22 strip nets kept their guides: taking
  their sinks off and putting them back did not make the incremental global
  route reroute them.
- ``make top-eco-swap`` (``flow/top/eco_swap.tcl``, variant ``eco_swap``,
  the new hand-off) swaps LVT cells on paths within 3 ps of setup to SLVT
  and, the other way, SLVT cells on paths within 3 ps of hold to LVT, each
  kept only where its endpoint gains and the other check through the cell
  keeps its margin; no wire changes. It kept 60 SLVT swaps and needed no
  LVT one: setup -14.1 to -13.7 ps and TNS -544.3 to -358.6 ps at SS, hold
  +4.9 ps at FF unchanged (the flow's constraints read afresh).

The buffer sizing cost what it gained elsewhere: ``place9841`` (BUFx10 to
BUFx12f) and ``clone23892`` (BUFx4 to BUFx24) load ``_21370_`` and
``place9864``, which feed every other branch of the ``tex_ready`` tree, and
the rule compared only the worst path through the buffer's driver, which was
the endpoint being mended. As routed, ``_21370_`` is 3.1 ps and
``place9864`` 4.7 ps later than in the third attempt relative to the
budget's reference, and ``tex_data[459]`` arrives 10.9 ps later
(-4.0 to -13.5 ps); ``tex_data[194]`` went from -2.5 to -14.1 ps. The rule
should weigh every endpoint behind the driver (its total negative slack,
not its worst path).

Sign-off of the fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cancale_tex.toml -j 12 --record`` on the eco_swap
variant (``build/signoff_runs/top4``)::

    SIGNOFF FAIL cancale_tex (not signed off): 26 passed; failed: clocks; open: slack, electrical

- **clocks** failed only because nothing failed under its pending row
  (``nothing fails under the pending row cancale_tex:clocks: remove the
  row``): the split leaf's clock-pin slew is within 60 ps at TT and the
  port registers within their window. The row was removed.
- **slack.** Setup -13.5 ps at SS on 81 of 17,110 endpoints, all behind
  ``tex_ready``, TNS -345.8 ps, worst ``tex_data[459]``; hold met at every
  corner in both modes (+4.9 ps).
- **electrical.** 6 pins over 320 ps at SS, 4 at TT, 3 at FF, worst
  ``wire23888/A`` 414.4 ps: the strip nets.

The whole run was repeated with the row removed (``signoff run
signoff/cancale_tex.toml -j 10 --record``, ``build/signoff_runs/top4c``,
figures recorded in runs/signoff.csv), with the same figures::

    SIGNOFF OPEN cancale_tex (not signed off): 27 passed; open: slack, electrical

The project's own checks on the same databases: scan shift (19 chains),
four-state reset on the routed netlists, filter-port skew (47.8 ps at SS)
and Vt share (5.32% SLVT) pass. Flat timing, with the tiles' netlists in
place of their views, meets setup (+1.73 ps at SS on ``tex_data[459]``,
where sign-off reads -13.5 ps: the two take the input budget's reference
arrival from different clock networks) and misses hold by 1.53 ps at SS on
L1 return inputs and 1.36 ps at FF on span inputs, whose budgets have no
minimum delay.

Fifth attempt: the output register's clock and the strip nets
-------------------------------------------------------------

The fourth attempt's misses were read again on its eco_swap database with
its own extraction (trial sessions, not committed). The input budget of
``tex_ready`` counts from the register nearest the mean clock arrival
(``u_return_router.route_tile[30][0]``, 541.4 ps late at SS), and the
output register captures on its early arrival: ``tex_data[459]`` at
494.6 ps, so about 47 ps of the window goes to the derates on two clock
paths that share no credited stage. 23 leaves held the 86 endpoints within
3 ps of setup; the port registers spanned -24.2 to +39.0 ps about the mean
against 46.9 ps allowed. Three changes went into the second repair
(``flow/top/eco_fix.tcl``) and one into the swap stage
(``flow/top/eco_swap.tcl``):

- **Sizing rule.** A buffer is sized up only where no other load of its
  driver falls below the margin or loses more than 0.2 ps (3 of the 8
  sizings of the fourth attempt are kept: ``clone23892`` to BUFx5,
  ``place9830`` and ``place9828`` to BUFx10).
- **Clock leaf delays.** A leaf of register clock pins only, with an
  endpoint within 5 ps of setup at SS, gets a BUFx2 (LVT or SLVT) in front
  of its driver where the capture gains, hold into the leaf keeps 4 ps at
  every corner (weighed jointly with the other delayed leaves, and without
  the hold buffers taken out), launch setup keeps its margin and the leaf's
  registers stay within 42 ps of the mean. The delays come from the
  library's tables (BUFx2 driving a BUFx12 input at 10 to 40 ps input slew:
  LVT 19.9 to 22.6 ps at SS, 15.8 at TT, 12.1 at FF; SLVT 16.7 to 18.7,
  13.5, 10.7), because a trial that put the buffer into the netlist to time
  it lost the extraction of the clock net that it cut.
- **Strip nets.** One sink of each of the 22 nets in the closed north
  strips is taken off before the incremental global route starts and put
  back inside it, so that the router sees new pin positions, clears the
  net's guides and routes it under the channel closure (a disconnection and
  reconnection inside the incremental run leaves the pin set unchanged and
  the guides in place, which is why the fourth attempt's reconnection did
  not move them). 0 nets are left in the strips after the global route.
- **Swap stage.** The delay buffers whose leaf still misses setup are tried
  in LVT, kept where the capture gains and hold into the leaf, the worst
  hold of every corner, launch setup and the window keep their margins.
  Register swaps in either direction now weigh the register's own data
  inputs too.

First build of the fifth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco-fix`` at ``9b3fdcc`` (eco_fix variant, 12 threads, 58
minutes): 3 buffers sized up, 13 hold buffers taken out, 20 clock leaves
delayed (2 LVT, 18 SLVT BUFx2), 22 strip nets routed again and none left in
the strips, detailed routing to no violation (14123, 2058, 1760, 95, 16, 11,
11, 0). The flow's session read setup -14.6 ps at SS, hold +3.7 ps at FF
and no slew miss; the swap stage of ``d31e2ce`` took setup to -7.1 ps (33
SLVT swaps). ``signoff run signoff/cancale_tex.toml -j 10 --record``
(``build/signoff_runs/top5``)::

    SIGNOFF FAIL cancale_tex (not signed off): 27 passed; failed: clocks; open: slack

- **electrical passed**: no pin over the slew limit at any corner. A run of
  ``--only electrical`` (``build/signoff_runs/top5_elec``) failed only on
  its pending row, which was removed before the whole run.
- **clocks failed**: 17 of 1,390 port registers over the window, worst
  ``tex_data[221]`` at 559.1 ps against a mean of 506.8 ps at SS (52.4 ps,
  limit 46.9). Three of the delayed leaves (``clknet_leaf_50``,
  ``_39`` and ``_41``) also drive the first ECO's output-register clock
  buffers (``eco_output_clock_723788`` and others), whose registers sat
  near +38 ps already; the stage had weighed only the registers on the
  leaf itself.
- **slack**: setup -7.1 ps at SS on 12 endpoints (TNS -32.4 ps); hold
  +2.1 ps. The delay buffer in front of ``tex_data[459]``'s leaf
  (``clknet_leaf_31``) gained about 2.5 ps where the stage planned 16: its
  branch (``clkbuf_3_7_0``, 13 loads) slews at 59 ps at SS, the BUFx2 took
  49.7 ps from it, and the leaf driver, now driven sharply, went from about
  74 ps to 26.8 ps.

Trials of the swap stage on this build's eco_fix database (same variant,
another work folder):

- slowing the delay buffers to LVT where their leaf still missed setup
  gained about 8 ps on each leaf (``clknet_leaf_31``: -7.2 to +0.8 ps) and
  took setup to -4.9 ps at SS, but ended hold at +2.7 ps at FF: the LVT
  input loads the branch, and its other leaves arrive later. The stage's end
  check (FLW-0932) stopped it; the stage now checks each corner's worst hold
  before it keeps such a swap.
- the hold pass took ``tex_data[311]``'s register to LVT for a scan link's
  hold and left its own data input 2.3 ps short of setup; register swaps
  now weigh the register's data inputs too.
- with both checks: 11 buffers to LVT, setup -4.9 ps at SS, hold +3.7 ps at
  FF.

Second build of the fifth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf with any load other than a register now gets no delay. The first
version of that rule took the clock tree's dummy loads (``clkload``, output
unconnected) for clock buffers and left 3 of 31 candidate leaves; its run
was stopped after the decisions, about 10 minutes in, and the rule now
passes a load whose outputs drive nothing (``d015e29``).

The second build (``make top-eco-fix`` at ``d015e29``, 12 threads, about 60
minutes): 3 buffers sized up, 13 hold buffers taken out, 9 clock leaves
delayed (``clknet_leaf_69`` with an LVT BUFx2, ``_31``, ``_32``, ``_33``,
``_34``, ``_35``, ``_36``, ``_37`` and ``_38`` with an SLVT one); 16
candidate leaves feed the first ECO's output-register clock buffers and were
left; 22 strip nets routed again, none left in the strips; detailed routing
to no violation (14173, 2252, 1618, 98, 7, 4, 4, 0). Flow session: setup
-13.2 ps at SS, hold +5.0 ps at FF, no slew miss. ``make top-eco-swap``
(``f86934a``): 32 cells to SLVT, 2 delay buffers to LVT, setup -3.6 ps at SS,
hold +5.0 ps at FF.

``signoff run signoff/cancale_tex.toml -j 12 --record`` on this eco_swap
variant (``build/signoff_runs/top6``, figures in runs/signoff.csv)::

    SIGNOFF OPEN cancale_tex (not signed off): 28 passed; open: slack

- **slack**: setup -3.0 ps at SS on 3 of 17,110 endpoints, TNS -3.7 ps,
  worst ``tex_data[349]`` (``tex_ready`` through ``place9850``,
  ``place9849``, ``rebuffer21882`` and ``clone14286``, every cell SLVT),
  captured on ``clknet_leaf_41``, one of the leaves that feed an
  output-register clock buffer and got no delay. Setup at TT +65.9 ps, at
  FF +98.3 ps. Hold +14.4, +11.6 and +5.0 ps at SS, TT and FF.
- **clocks passes**: port registers within 38.6 ps of the 506.9 ps mean
  at SS (limit 46.9 ps), clock-pin slew 41.5 ps at TT.
- **electrical passes**: no pin over 320 ps at any corner, worst
  ``output696/A`` 308.5 ps at SS (6 pins over, worst 414.4 ps, in the
  fourth attempt).
- DRC 0 in the deck's 202 windows, LVS, IR drop 1.89% (VSS) and 1.65%
  (VDD), power 159.9 mW, the bench, gatesim, coverage, mutants, equiv and
  goals pass.

The project's own checks on the same databases (``make own-flat-timing
own-port-skew own-vt-share own-scan-top own-reset-top``):

- pass: scan shift (19 chains), four-state reset on the routed netlists
  (1,013 samples, no unknown control output), filter-port skew 45.2 ps at
  SS (limit 80), Vt share 5.25% SLVT on the top (1,770 of 33,717 cells);
- fail: flat timing. Setup is met (+11.46 ps at SS), but hold misses by
  2.94 ps at SS (``l1_ret_data[8]`` to a return word register) and 4.53 ps
  at FF (``l1_ret_data[510]``), on L1 return and span inputs whose budgets
  have no minimum delay; in the fourth attempt it missed by 1.53 and 1.36 ps.
  The L1 return nets routed again out of the strips are faster. Sign-off,
  with the tiles' views and its own choice of the budgets' reference
  register, reads hold +14.4 ps at SS on the same input.

``make handoff`` was run on this eco_swap variant.

Sixth attempt: a last routed repair
-----------------------------------

Two classes stayed open on the fifth attempt's hand-off: setup -3.0 ps at
SS behind ``tex_ready`` on leaves that the second repair could not delay,
and the project's flat timing, which missed input hold by 2.94 ps at SS and
4.53 ps at FF. Both were read on that hand-off before anything was changed:

- **Flat timing's reference.** Sessions of the flat check with the
  reference printed (``build/lead/ana4/flat_ref.tcl``, not committed) and a
  session of the top alone on the same databases gave the same input paths
  17.75 ps less hold at SS and 9.94 ps less at FF in the flat check, on every
  path (``l1_ret_data[8]``: +14.81 against -2.94 ps at SS;
  ``l1_ret_data[510]``, ``span_data[14]`` and ``tex_ready`` to
  ``tex_data[30]`` at FF alike). The port budgets count from the register
  nearest the mean arrival of the session's registers: 35,025 in a flat
  session, the tiles' 29,944 among them, against the top's 5,081 where each
  tile is a macro. The flat mean is 491.1 ps at SS (top 506.9 ps) and its
  reference register lies inside a tile (``u_tile_6``'s ``partial_sum[18]``,
  early arrival 457.5 ps). The flat check keeps that reference; the top's
  input hold paths need the margin (doc/own_checks.rst, *Flat timing*).
- **Setup.** The 18 registers within 4 ps of setup at SS are output
  registers behind ``tex_ready`` on leaves that feed the first ECO's
  output-register clock buffers, which the second repair left whole. A
  delay on a single register's clock pin moves that register alone.

``flow/top/eco_trim.tcl`` (stage ``top-eco-trim``) reads the swap stage's
extraction at SS, TT and FF and inserts BUFx2 cells: one between a register
and its clock leaf where its capture setup gains, hold into it keeps its
guard (4 ps, or 20/15/11 ps at SS/TT/FF on paths from input ports), its
launch setup keeps the margin and it stays inside the port-register window;
and one in front of each data pin whose hold from an input port is below
20/15/11 ps, where its setup keeps the margin. A dry run measured the SLVT
BUFx2 at 16.1 to 16.7 ps (clock pin) and 17.6 to 18.5 ps (data pin) at SS,
11.9 to 12.6 ps at TT and 9.6 to 10.0 ps at FF on placement estimates;
the stage's delay table takes that range.

First trial (decisions of ``4a8fab2`` without the scan-input buffers; not
kept):

- 14 register clock delays (SLVT), 74 input hold delays, 1 cell to LVT;
  4 registers had no fit, 3 of them on a scan input's hold from the
  previous flop of their chain.
- Routing only the changed nets and those of the 1,237 cells within 2 um
  of a new buffer stopped in the router's third iteration on
  ``u_return_router.gen_return_word[4].u_word.q[30]``'s scan input without
  access (DRT-1231; 5,094 and 1,073 violations before), as the first ECO's
  partial reroute had. The stage now removes every signal wire, as the
  second repair does.
- With the full reroute (14,136, 2,310, 1,541, 161, 27, 3, 3, 0
  violations), a session of the top alone read setup -3.56 ps at SS on 13
  endpoints, hold +20.4, +12.6 and +6.7 ps at SS, TT and FF, and input hold
  +20.4, +19.8 and +12.5 ps. The budgets' reference register had changed
  from ``tex_data[101]`` (late arrival 539.1 ps at SS) to
  ``route_tile[30][0]`` (541.3 ps) with a mean 0.19 ps later, and the
  endpoints that the stage had not touched moved by up to 4.2 ps (worst
  ``tex_data[250]``, 0.6 to -3.56 ps, one of the registers without a fit;
  three ``l1_req_ready`` registers of the return router at -1.7 ps).

So the stage now gives a scan input behind a short link its own hold
buffer where a register's clock delay needs it.

The stage as built (``make top-eco-trim`` at ``4a8fab2``, 12 threads, about
55 minutes): 18 registers within 4 ps of setup at SS, 16 of them delayed
(SLVT BUFx2) with 1 hold buffer on a scan input, 74 input hold delays, 1
cell to LVT (``hold23372`` on ``tex_data[36]``'s input path), 91 cells
added, none moved, the 156 changed nets routed from new guides and every
other net from its own (14,143, 2,297, 1,656, 120, 21, 1, 1, 0 violations).
A session of the top alone on its extraction read:

- setup -0.99 ps at SS on 4 endpoints (TNS -2.44 ps; ``tex_data[421]``,
  ``tex_data[299]``, ``tex_data[43]``, ``beat[487]``); the budgets'
  reference register is ``route_tile[30][0]``, mean 507.85 ps at SS;
- hold +19.2, +13.1 and +7.0 ps at SS, TT and FF; input hold +19.2, +18.6
  and +11.7 ps;
- one slew miss: ``eco_trim_hold_8/A`` at 343.5 ps at SS (limit 320 ps),
  at the end of 113 um of wire (38 fF) from the BUFx2 port buffer
  ``input419`` at the die's north edge; the L1 return net had been routed
  again.

A second pass of the stage on this extraction with an 8 ps margin
(``top-eco-trim2``, 4a8fab2's flow) was stopped in detailed routing and
dropped from the flow:

- 140 registers within 8 ps; 89 delayed, with 5 scan-input hold buffers;
  51 without a fit, 48 of them because a delay would take them out of the
  port-register window (offsets 45 to 59 ps against 42), the two worst
  (``tex_data[299]`` -0.7 ps, ``tex_data[43]`` -0.4 ps) among them: these
  output registers are already clocked late, and their setup is short on
  ``tex_ready``'s fan-out;
- the fit reads the ten worst hold paths into each data pin, and
  ``tex_ready``'s were not among them on 10 output registers, so their
  input hold would have ended at 14.7 to 16.3 ps at SS, under the 20 ps
  that flat timing needs. The weakness is in the stage's code (one pass)
  and is listed.

A stage of slew swaps (``flow/top/eco_slew.tcl`` at ``0f68dff``, no wire
changes) then took the driver of each pin over its slew limit to SLVT:
``input419`` to ``BUFx2_ASAP7_75t_SL``, which left no pin over its limit
and setup and hold as they were. The header of ``flow/top/eco_trim.tcl`` was
changed after the run (a comment); the stage's stamp was written again with
``TOP_ORFS=true``, so its results are those of the run.

First sign-off of the sixth attempt (eco_slew variant)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cancale_tex.toml -j 12 --record`` on the eco_slew
variant (``build/signoff_runs/top7``)::

    SIGNOFF OPEN cancale_tex (not signed off): 28 passed; open: slack

- **slack**: setup -2.07 ps at SS on 9 of 17,110 endpoints, TNS -9.97 ps,
  worst ``tex_data[421]`` behind ``tex_ready``; setup at TT +65.9 ps, at FF
  +96.4 ps. Sign-off's own reference register for the budgets is
  ``u_request_arbiter.gen_queue[1].u_queue.gen_entry[0].u_entry.q[38]``,
  late arrival 542.1 ps at SS, where the fifth attempt's was 539.1 ps: the
  3 ps went to every ``tex_ready`` path. Hold +17.5, +13.1 and +7.0 ps at
  SS, TT and FF (+14.4, +11.6 and +5.0 in the fifth attempt).
- **clocks passes**: port registers within 38.3 ps of the 507.9 ps mean at
  SS (limit 46.9 ps), clock-pin slew 40.7 ps at TT.
- **electrical passes**: worst signal slew ``eco_trim_hold_8/A`` 315.7 ps
  at SS (limit 320 ps), after the slew stage's swap.
- DRC 0 in the deck's 202 windows, LVS, IR drop 1.89% (VSS) and 1.65%
  (VDD), power 159.9 mW, the bench, gatesim, coverage, mutants, equiv and
  goals pass.

The project's own checks on the same databases (``make own-scan-top
own-reset-top own-port-skew own-vt-share``, and ``scripts/flat_timing.py``
with the arguments of ``make own-flat-timing`` and ``--threads 3 --jobs
1``) passed: flat timing (func setup +13.55 ps at SS, hold +2.23 ps at SS
and +0.78 ps at FF, shift met), scan shift, four-state reset, filter-port
skew 45.2 ps at SS and Vt share 5.50% SLVT on the top.

The worst endpoint, ``tex_data[421]``, ends in an OA211x2 and an AOI21x1
in LVT (64 ps at SS): the swap stage had passed over it while it had
margin, and the reroute took that margin.

Threshold-voltage swaps after the last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slew stage became ``flow/top/eco_vt.tcl`` (stage ``top-eco-vt``): the
same slew pass, then the swap stage's setup pass (LVT cells of each path
within 3 ps of setup at SS to SLVT, from the endpoint back), with hold
through the cell kept at 3 ps and hold from input ports through it at the
flat margins (20/15/11 ps). On the last repair's extraction: ``input419``
to SLVT for slew, then 14 cells to SLVT in the first pass and none in the
second (``tex_data[421]`` -1.0 to +9.6 ps, ``tex_data[43]`` -0.4 to
+10.5 ps, ``beat[487]``'s own flop -0.3 to +7.8 ps); the session then read
setup -0.7 ps at SS, hold +19.2, +13.1 and +7.0 ps, no slew miss. The 22
endpoints still within 3 ps have no LVT cell left on their worst path.

Sign-off of the sixth attempt (eco_vt variant)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cancale_tex.toml -j 12 --record`` on the eco_vt
variant, built by the flow of ``fddd99a`` (``build/signoff_runs/top8``,
figures in runs/signoff.csv)::

    SIGNOFF OPEN cancale_tex (not signed off): 28 passed; open: slack

- **slack**: setup -1.80 ps at SS on 5 of 17,110 endpoints, TNS -4.47 ps,
  worst ``tex_data[299]`` (``tex_ready`` through ``place12557``,
  ``_23902_``, ``place9825``, ``place9824``, ``place9816``, ``place9810``
  and its AOI21, every cell SLVT), an output register clocked about 30 ps
  after the mean; setup at TT +65.9 ps, at FF +96.4 ps. The reference
  register is the same as in the first sign-off (542.1 ps). Hold +17.5,
  +13.1 and +7.0 ps at SS, TT and FF.
- **clocks passes**: port registers within 38.3 ps of the 507.9 ps mean at
  SS (limit 46.9 ps), clock-pin slew 40.7 ps at TT.
- **electrical passes**: worst signal slew ``eco_trim_hold_8/A`` 315.7 ps
  at SS (limit 320 ps).
- DRC 0 in the deck's 202 windows, LVS, IR drop 1.89% (VSS) and 1.65%
  (VDD), power 159.9 mW, the bench, gatesim, coverage, mutants, equiv and
  goals pass.

The project's own checks on the same databases all pass (doc/own_checks.rst,
*Runs on the hand-off databases*): flat timing (func setup +13.55 ps at SS,
hold +2.23 ps at SS and +0.78 ps at FF, shift met), scan shift (19
chains), four-state reset (1,013 samples, none unknown), filter-port skew
45.2 ps at SS (limit 80) and Vt share 5.55% SLVT on the top (1,875 of
33,808 cells). ``make handoff`` was run on the eco_vt variant.



Results
-------

====================  =============  =============  =============  =============  =============  =============  =============
figure at SS          previous       closure,       closure,       third          fourth         fifth          sixth
                      build          flow (routed,  sign-off       attempt,       attempt,       attempt,       attempt,
                      (sign-off)     base)          (eco)          sign-off       sign-off       sign-off       sign-off
                                                                   (eco)          (eco_swap)     (eco_swap)     (eco_vt)
====================  =============  =============  =============  =============  =============  =============  =============
setup WNS             -15.3 ps       -13.2 ps       -19.3 ps       -19.6 ps       -13.5 ps       -3.0 ps        -1.8 ps
setup endpoints,      105            -              13             51, -211 ps    81, -345.8 ps  3, -3.7 ps     5, -4.5 ps
TNS
hold WNS (worst       -6.7 ps (SS)   -15.7 ps       -14.2 ps (FF)  +7.2 ps (FF)   +4.9 ps (FF)   +5.0 ps (FF)   +7.0 ps (FF)
corner)
slew pins over        29             17             6              5              6              0              0
port registers over   6 (50.3 ps)    -              22 (47.7 ps)   0 (38.8 ps)    0 (39.0 ps)    0 (38.6 ps)    0 (38.3 ps)
clock-pin slew, TT    53.0 ps        -              73.8 ps        73.7 ps        40.9 ps        41.5 ps        40.7 ps
L1 strip nets         342 (centred   0 (centred     -              22             22             0              -
                      count)         count)
SLVT share            3.13%          -              5.06%          5.14%          5.32%          5.25%          5.55%
IR drop (VSS)         1.90%          -              1.89%          1.89%          1.89%          1.89%          1.89%
power at TT           159.4 mW       -              159.9 mW       159.9 mW       159.9 mW       159.9 mW       159.9 mW
DRC                   0              -              0              0              0              0              0
====================  =============  =============  =============  =============  =============  =============  =============

The second column reads the routed base with the flow's constraints in the
ECO session (``as routed``). The L1 strip nets are counted by guide length
(over 20 um of M3 or M5 guide inside a north channel or 3 um into a tile);
the earlier count (``channel nets``) took only guides centred in a channel
and read none for the eco variant, which holds 22 by this count; the fifth
attempt's figure is the stage's own count after its global route; the
sixth attempt's reroute was not counted. Six attempts have now reached
sign-off with the top's slack class open (the first build, the closure
build, its third ECO, the fourth, the fifth and the sixth attempt); clocks
closed in the fourth, electrical in the fifth, and the project's flat
timing in the sixth. Slack stays in signoff/pending with the sixth
attempt's figures (-1.8 ps at SS on 5 endpoints; the fifth attempt's -3.0
ps was on 3 endpoints with a smaller TNS, -3.7 ps), and its eco_vt variant
is the hand-off.

Next
----

- Setup behind ``tex_ready``: the output registers left short are clocked
  late already (a clock delay would take them out of the port-register
  window), and their data paths run through ``tex_ready``'s buffer tree
  (``clone21977``, a BUFx12f at 53 ps, in front of ``tex_data[250]``'s
  mux). The fan-out wants to be built by design before the clock tree, as
  the output stage's plan asks, rather than mended by ECO. Each full
  reroute moved the budgets' reference register's late arrival by 2 to 3
  ps, so the repair's margin must hold that.
- ``flow/top/eco_trim.tcl`` reads the ten worst hold paths into each data
  pin when it weighs a register's clock delay, so a path from an input port
  beyond those is not held to the input margin. One pass ran, and its
  result meets flat timing, but the fit should read the ports' paths on
  their own.
- The first ECO's incremental global route still runs without
  ``flow/top/fastroute.tcl``.
