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

Results
-------

====================  =============  =============  =============  =============  =============
figure at SS          previous       closure,       closure,       third          fourth
                      build          flow (routed,  sign-off       attempt,       attempt,
                      (sign-off)     base)          (eco)          sign-off       sign-off
                                                                   (eco)          (eco_swap)
====================  =============  =============  =============  =============  =============
setup WNS             -15.3 ps       -13.2 ps       -19.3 ps       -19.6 ps       -13.5 ps
setup endpoints,      105            -              13             51, -211 ps    81, -345.8 ps
TNS
hold WNS (worst       -6.7 ps (SS)   -15.7 ps       -14.2 ps (FF)  +7.2 ps (FF)   +4.9 ps (FF)
corner)
slew pins over        29             17             6              5              6
port registers over   6 (50.3 ps)    -              22 (47.7 ps)   0 (38.8 ps)    0 (39.0 ps)
clock-pin slew, TT    53.0 ps        -              73.8 ps        73.7 ps        40.9 ps
L1 strip nets         342 (centred   0 (centred     -              22             22
                      count)         count)
SLVT share            3.13%          -              5.06%          5.14%          5.32%
IR drop (VSS)         1.90%          -              1.89%          1.89%          1.89%
power at TT           159.4 mW       -              159.9 mW       159.9 mW       159.9 mW
DRC                   0              -              0              0              0
====================  =============  =============  =============  =============  =============

The second column reads the routed base with the flow's constraints in the
ECO session (``as routed``). The L1 strip nets are counted by guide length
(over 20 um of M3 or M5 guide inside a north channel or 3 um into a tile);
the earlier count (``channel nets``) took only guides centred in a channel
and read none for the eco variant, which holds 22 by this count. Four
attempts have now reached sign-off with the top's slack and electrical
classes open (the first build, the closure build, its third ECO and the
fourth attempt); the clocks class closed in the fourth. Slack and
electrical stay in signoff/pending with the fourth attempt's figures, and
its eco_swap variant is the hand-off: the worst setup and the clock-pin
slew are better, the setup endpoints and one slew pin more.

Next
----

- Setup behind ``tex_ready``: the second repair's sizing rule must weigh
  every endpoint behind a buffer's driver, not its worst path. In the swap
  trial on the third attempt, with no buffer sized, the endpoints of the
  other branches read -4.0 ps to +3 ps; sizing ``place9841`` and
  ``clone23892`` moved them about 10 ps later. A trial of the stage without
  detailed routing, with a rule that lets no other load of the driver lose
  more than 0.2 ps below the margin, kept 3 of the 8 sizings (the largest,
  ``clone23892``, to BUFx5 instead of BUFx24); it was not built through
  routing in this session. In the flow itself, the enable tree of the
  output register wants to be built by design before the clock tree
  as a balanced buffer tree, so that no ECO has to mend it.
- Slew: the first ECO's incremental global route must read
  ``flow/top/fastroute.tcl`` (layer adjustments and the channel closure)
  before it starts, or the strip nets come back; in the second repair,
  neither an incremental route after taking their sinks off and back nor a
  new global route of the whole top (which moved hold and slew elsewhere)
  served. Routing those 22 nets alone again, with their old guides removed,
  is the next step.
- Hold at FF is +4.9 ps on a scan link of the output register
  (``tex_data[240]`` to ``tex_data[241]``), within the margins.
