# cancale-tex

cancale-tex is the video-surface YCbCr sampler of one texture unit of a
phone GPU. It takes span requests, fetches the 64-byte lines that hold them
from the unit's L1, unpacks 8-bit packed, 10-bit packed and two-plane 10-bit
4:2:2 surfaces in linear or 128-byte by 32-row tiled layout, rebuilds chroma
at odd pixels with a (-1, 9, 9, -1)/16 filter, converts to 10-bit RGB through
a programmable 3x3 matrix and delivers 16 pixels per clock to the filter
unit. It is built in ASAP7 at 1.066 GHz (938 ps at SS, 0.63 V, 100 C) as a
two-level hard macro: eight identical tiles (`cancale_tile`, one 128 x 64
1R1W SRAM each) under the top (`cancale_tex`).

![routed top, 353.5 x 271.9 um, eight tiles around the spine](runs/top_routed.png)

The picture is the top's hand-off GDS (eco_hold_vt variant of the
rebuild at the current RTL), drawn by
`flow/top/final_picture.py` (`make top-final-picture`): the top cell's own
routing, M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal, with the
tiles as outlines. The thick teal columns over the tiles are the M7 supply
straps, and the thin ones over the two middle north tiles are the L1 buses
on their way down to the spine. The tile's own picture is
`runs/tile_routed.png`.

The RTL of both levels changed at commit `585d10c` (a tile took an entry of
kind 3 as a matrix message, and a write to CTRL could complete with the core
in reset), and the tile's constraints at `2d355b8` (the SRAM's 10% derate
now reaches its setup and hold checks). The tile is laid out again from
that RTL and gives `SIGNOFF PASS`. The top is laid out again from that
RTL, repaired by its routed stages (the load split among them, added at
`d83aa44`, and the input hold swaps, added at `cb604f8`), and gives
`SIGNOFF PASS` with 29 checks, at +0.51 ps of setup at SS. The project's
own checks pass on both levels, the flat timing of both levels among them
(+1.48 ps of hold at FF), which the last stage mended
(runs/repaired_build.rst). Both pictures are of this build.

## Targets and results

Each figure names the run that made it. Tile sign-off figures are from
`signoff run signoff/cancale_tile.toml -j 3 --record` on the tile's ECO
variant built from an empty build folder at commit `2d355b8`, and again
from an empty build folder at `ba383e9` (the tile's sources are unchanged
since `2d355b8`), with the same figures to the last digit, with the
testbench of `585d10c` (logs in `build/signoff_runs/tile`). Top figures
are from the whole `signoff run signoff/cancale_tex.toml -j 10 --record`
on the top's eco_hold_vt variant of the rebuild, built by the flow of
this README's commit from the RTL of `585d10c` (logs in
`build/signoff_runs/top`), and from the project's own checks on the same
databases. Both runs are recorded in `runs/signoff.csv`. Earlier top figures come from the runs' records in
`runs/`. The top's bench rows (throughput, latency, coverage, mutants)
are from the current RTL (`signoff --only bench,mutants,coverage`, which
CI runs).

| target | specification | measured | run |
|---|---|---|---|
| throughput, packed 8-bit | at least 15 pixels per clock | 16.00 | top bench `test=workload` at LANES = 2, top sign-off |
| throughput, packed 10-bit | at least 15 pixels per clock | 16.00 | `test=workload` |
| throughput, two-plane 10-bit | at least 15 pixels per clock | 15.91 | `test=workload` |
| throughput with a 4-cycle L1 | at least 15 pixels per clock | 16.00, 16.00, 15.91 | `test=l1slow` |
| return-to-pixel latency | at most 16 cycles | 14 | `test=latency` |
| coverage, top | 90% of lines and branches | 100.0% and 99.1% | top sign-off |
| coverage, tile | 90% of lines and branches | 99.2% and 98.5% | tile sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top, survivors 4, 24 and 90); 28 of 30, 16 of 20 (tile, survivors 11, 17, 102, 104, 106, 108) | top sign-off; tile sign-off |
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | tile sign-off |
| tile size | 48,000 cells ceiling | 31,497 synthesised, 33,049 placed | tile sign-off |
| tile outline | 58% starting utilisation | 79.319 x 100.152 um, 65.4% routed | tile sign-off |
| tile setup and hold | met in both modes at SS, TT, FF | setup +10.7 ps (func, SS), hold +3.4 ps (SS), +4.8 ps at FF into the SRAM against its derated 55 ps check | tile sign-off |
| tile static IR drop | at most 1% | 0.37% at 17.9 mW | tile sign-off |
| tile clock | skew and clock-pin slew | 257.2 ps mean arrival at SS, port registers within 28.0 ps of it, 28.3 ps clock-pin slew at TT | tile sign-off |
| tile DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | tile sign-off |
| alignment loop | ten worst paths reported | +110.7 to +474.9 ps at SS, depth 5 to 12, 0% SLVT | `make own-loop-report` on the tile of this build |
| SLVT share, tile | at most 32% of cells | 0.87% (286 of 33,049) | `scripts/vt_share.py` on the tile ECO netlist |
| scan shift, tile | every chain shifts | 2 chains of 1,871 flops pass | `make own-scan-tile` |
| four-state reset, tile | no control output unknown | pass on the routed netlist | `make own-reset-tile` |
| top size | 30,000 cells ceiling | 19,386 synthesised (17,707 logic cells); 34,295 placed with taps and repair buffers | top sign-off; `make own-vt-share` |
| die outline | 1.3 : 1 | 353.457 x 271.890 um die, core (1.080, 1.080) to (352.377, 270.810) um | runs/top_real_tile_placement.rst |
| top clock tree | tiles balanced with the top | tile pins 267.9 to 268.6 ps, registers 537.8 ps mean, tile insertion 264.3 ps (SS, after the tree, late arrivals, closure build); 507.2 ps mean arrival at sign-off | runs/top_closure.rst; top sign-off |
| top port registers | within 5% of the period of the mean arrival | 45.6 ps at SS, 38.0 ps at TT, 34.3 ps at FF (limit 46.9 ps), latest `tex_data[477]` | top sign-off |
| filter-port register skew | at most 80 ps | 32.7 ps at SS, 25.8 ps at TT, 22.4 ps at FF | `make own-port-skew` |
| top setup and hold | met in both modes at SS, TT, FF | met: setup +0.51 ps (func, SS, `tex_ready` to `tex_data[261]`), +68.7 ps at TT, +105.1 ps at FF; hold +19.7 ps at SS, +12.3 ps at TT, +3.9 ps at FF | top sign-off |
| top slew | 320 ps signals, 60 ps clock pins at TT | met: worst signal pin 316.0 ps at SS (`place12051/A`); clock pins worst 43.8 ps at TT | top sign-off |
| flat timing across both levels | met | met: func hold +1.48 ps at FF (`tex_ready` to the output stage's `beat[426]`) and +3.26 ps at SS (`l1_ret_data[504]` to a return word register); func setup +7.28 ps at SS; shift setup +719.8 ps, hold +3.93 ps at FF | `make own-flat-timing` |
| top DRC, LVS, routing | clean | 0 DRC in the 202 of 1,008 windows that the deck ran on, LVS pass, 0 router violations | top sign-off |
| static IR drop, top | at most 2% | 1.93% (VSS, 13.5 mV), 1.67% (VDD, 11.7 mV), at 160.9 mW | top sign-off |
| top power | - | 160.9 mW at TT on `test=workload`, 142.9 mW of it in the tiles (the run's macro power) | top sign-off |
| SLVT share, top | at most 32% of cells | 4.99% (1,710 of 34,295; 68 RVT) | `make own-vt-share` |
| scan shift, top | every chain shifts | 19 chains pass: 16 of 1,871 flops through the tiles, 2,538 and 2,539 on clk, 669 on pclk | `make own-scan-top` |
| four-state reset, top | no control output unknown | pass on the routed netlists of both levels | `make own-reset-top` |

The throughput figures come from the sustained workload (`test=workload`)
at LANES = 2, the planned size, in the top's sign-off bench on RTL. The
gatesim check runs the same workload on the synthesised and the final
routed netlists of the closure build; it passes on both, and on the routed
netlist prints the same 16.00, 16.00 and 15.91 pixels per clock.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), port and register behaviour (`interface.rst`), integration notes for the chip (`integration.rst`), verification plan, design review, the project's own checks |
| `rtl/` | SystemVerilog, one module per file: `cancale_tex.sv` and `top/`, `tile/`, wrappers in `common/`, the SRAM's simulation model in `macros/` |
| `model/` | bit-exact reference model and the generator of the testbench cases |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases (`tests/cases/`) and the model's tests |
| `constraints/` | SDC for each level and mode |
| `flow/` | make rules and Tcl hooks for each level, shared hooks in `common/` |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the installed OpenROAD flow scripts with the ASAP7
platform, Yosys with its slang front end, OpenROAD, Verilator, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests and checks that the committed cases equal a fresh
generation, runs `signoff --only lock,design,bench,mutants,coverage` on the
top and `lock,design,bench` on the tile, takes the tile through synthesis,
floorplan, scan insertion and global placement with the flow's own
placed-design checks (endpoints, constraints, macros, supplies; cell legality
is left to the full build) and the floorplan check, and runs `signoff
--early` on the globally placed tile and on the top's synthesised netlist.
The groups run side by side (`CI_JOBS`, 6). On this machine `.ci/run` (which calls `make ci`) took
8.0 minutes (478 s) on a clean clone of commit `686f5dc` with an empty HOME
and the default settings, with nothing else running.

The whole sign-off runs outside CI:

    make signoff

It builds the tile to its routed, ECO-repaired database and views
(`make tile-views`), the top to GDS and through its ten routed repair
stages (`make top-eco`, `make top-eco-fix`, `make top-eco-swap`,
`make top-eco-trim`, `make top-eco-split`, `make top-eco-vt`,
`make top-eco-split2`, `make top-eco-vt2`, `make top-eco-branch`,
`make top-eco-hold-vt`: the
first ECO, the second repair judged on the first's extraction,
threshold-voltage swaps that change no wire, the last repair with clock
delays on single registers and hold delays on input paths, a load split
that gives a long many-load net on a path short of setup copies of its
driver for its far loads and sizes them, threshold-voltage swaps for slew
and setup, the split and the swaps once more, the branch skew, one
clock buffer to SLVT that brings the main register branch and the port
budgets' reference earlier, and slower threshold voltages on input hold
paths, to the margin that the flat timing of both levels needs),
whose eco_hold_vt variant is the top's hand-off (`make top-eco-skew` and
`make top-eco-clock-vt`, two stages tried and not kept, are not on this
path), with its views (`make top-views TOP_TILE_VIEWS=placed`), runs
`signoff run` on both levels (the top's reads the eco_hold_vt variant),
and then the
project's own checks, each also a target of its own: `own-scan-tile`,
`own-scan-top`, `own-reset-tile`, `own-reset-top`, `own-flat-timing`,
`own-port-skew`, `own-loop-report` and `own-vt-share` (doc/own_checks.rst).
Every step runs, and the target fails at the end if any step failed. A
stage is built again when the content of its inputs changes, not their
dates, so the build folder can be kept between checkouts.

`make reset-sweep` runs the testbench's resets over every cycle of the
commit transfer (*cancale-tex verification*, section *Reset sweep*),
outside CI and `make signoff`.

The hand-off views are built by `make handoff` (flow/handoff.mk) from the
databases that sign-off reads (`TILE_HANDOFF` and `TOP_HANDOFF`) into
`build/handoff/tile` and `build/handoff/top`, which are never committed.
Each level gets its GDS, an abstract LEF, netlists without and with the
physical cells (taps, fillers and supply pins), SPEF and a Liberty model at
SS, TT and FF, the SDC of the func and shift modes, and the pin order of
each edge (name, centre in um and layer), with SHA-256 sums. Every corner is
extracted and modelled in an OpenROAD session of its own with 4 threads.
The models leave out the ports' driving cells and loads, keep the scan
controls free as the flow's views do, and at the top read the tile's views
from `TILE_HANDOFF`. The kit has one set of extraction rules, so a level's
three SPEF files are equal. The SDC files are the committed constraints,
which source the sign-off command's `sdc.tcl` for their port budgets. The
tile takes about 3 minutes and the top 4.5.

## Release

Release 1.2 is commit `59af252` (runs/release_1_2.rst), from the current
RTL: the tile as signed off, and the top's hand-off, the eco_hold_vt
variant of the build at that RTL, built by the flow of `59af252`. Under
the release bars (`signoff run signoff/NAME.toml --release`) both levels
give `SIGNOFF PASS`: the tile with 29 checks, the top with 30, and
`signoff/pending` has no row. Its figures are those of the target table
above, and the project's own checks pass on both levels; one `make
signoff` of both levels from an empty build folder in one go was not part
of it.

Release 1.1 is commit `ac06d76` (runs/release_1_1.rst), from the RTL before
the mends of `585d10c` and the SRAM check derate of `2d355b8`: the tile as
signed off, and the top's hand-off from the closure build's eighth attempt (the
eco_branch variant), built by the flow of commit `7aa4567`. Under the
release bars (`signoff run signoff/NAME.toml --release`) both levels give
`SIGNOFF PASS`: the tile with 29 checks, the top with 30, and
`signoff/pending` has no row. Its figures are those of the target table
above; one `make signoff` of both levels from an empty build folder in one
go was not part of it.

Release 1.0 is commit `2dbca4c` (runs/release_1_0.rst): the tile as signed
off, and the top's hand-off from the closure build's third ECO, built by the
flow of commit `9f6b6c3`. In that release the top is **not signed off**:
its setup (-19.6 ps at SS behind `tex_ready`), signal slew (5 pins) and
clock-pin slew (4 pins at TT) were open after three attempts and listed in
`signoff/pending`. Under the release bars the tile gives `SIGNOFF PASS`
(29 checks), and the top `SIGNOFF FAIL` on exactly those three checks, with
27 passing, DRC and LVS among them. The hand-off has moved on since: the
fourth attempt (flow of `d31e2ce`) closes the clock-pin slew, and the
fifth (flow of `d015e29`) the signal slew, with setup at -3.0 ps, the
sixth (flow of `fddd99a`) the project's flat timing, with setup at -1.8 ps,
and the eighth (flow of `7aa4567`) the setup, with `SIGNOFF PASS`; the
fourth to the sixth are not released, and the eighth is release 1.1.

## State

RTL freeze is declared at commit `58dc196` (doc/plan.rst). Later RTL changes
need a reason from a report, a review or a failing test. The RTL changed at
`585d10c` for two faults that the testbench's runs `test=tile_kind3` and
`test=ctrl_reset` show on the earlier RTL and that pass on this one.

Closed: the specification and design review, the reference model and its
cases, the RTL of both levels, the testbench with all its runs passing,
coverage and mutants, the constraints of both levels by mode, and the tile
at the current RTL: laid out from an empty build folder, repaired by a
scripted ECO, and signed off with its record (runs/repaired_build.rst). The
tile's own checks (scan shift, four-state reset on the routed netlist, loop
report, Vt share) pass on it. The reset sweep (`make reset-sweep`, 442 runs,
runs/reset_sweep.rst; passed again on the mended RTL,
runs/repaired_build.rst), the alignment-loop report (runs/loop_report.rst),
the hand-off views (`make handoff`) and the integration notes
(doc/integration.rst) are in place, and CI takes the tile through global
placement. The top at the current RTL is laid out from the same empty
build folder, repaired by its routed stages and signed off with its
record (runs/repaired_build.rst); its scan shift, four-state reset,
filter-port skew, Vt share and the flat timing of both levels pass on it.

The top's closure build (runs/top_closure.rst) carries the first build's
ECO fixes into the flow: the spine's via stacks cut to 8 rows at the
floorplan with a width check, the L1 pins over the north tiles and M3 and
M5 closed in the north channels (342 channel nets to none in the flow's
global route), the scan ports
buffered after stitching, the output register's leaves balanced after the
tree, the reset gate of `tex_valid` by its pin, setup, hold and slew
margins, and, in the routed ECO, SLVT flops for the output register and
per-leaf clock delays for the registers behind `tex_ready` and the early
input-port registers. Its fourth attempt adds two stages judged on the
routed ECO's own extraction at SS, TT and FF: a second repair
(`flow/top/eco_fix.tcl`: buffers sized up and unneeded hold buffers taken
out on paths short of setup, a buffer on `pix_credit`'s 130 um wire, the
one spread register-tree leaf split) and threshold-voltage swaps
(`flow/top/eco_swap.tcl`). The fifth attempt adds to the second repair a
sizing rule that spares the driver's other loads, a delay buffer in front
of the output register's clock leaves that are short of setup (within the
port-register window and the hold margin), and a new global route of the
22 L1 return nets that the first ECO had left in the closed strips; the swap
stage slows those delay buffers to LVT where their leaf still misses. The
sixth attempt adds a last routed repair (`flow/top/eco_trim.tcl`): a BUFx2
between a single output register and its clock leaf where the register is
short of setup and its leaf could take no delay (16 registers), and a
BUFx2 in front of data pins whose hold from an input port is short of the
margin that the project's flat timing needs (74 pins), then a full
detailed route; and threshold-voltage swaps (`flow/top/eco_vt.tcl`),
which took the one port buffer left over its slew limit to SLVT and 14
LVT cells on paths short of setup to SLVT. It gives `SIGNOFF OPEN`:
28 checks pass, DRC, LVS, IR drop, power, the bench, clocks (port
registers within 38.3 ps of the mean, clock-pin slew 40.7 ps at TT),
electrical (worst signal slew 315.7 ps at SS) and goals among them, hold
is met at every corner; antenna does not apply (the kit has no antenna
rules). The project's flat timing of both levels now passes (runs/top_closure.rst,
*Sixth attempt*).
A seventh attempt tried two more routed stages from that variant and kept
neither: clock pins of the registers short of setup moved to later leaves
of the same tree (`flow/top/eco_skew.tcl`, `make top-eco-skew`, kept off the
hand-off's path as its record), whose result missed setup by 2.9 ps and
hold by 10.1 ps at FF on the flow's own extraction, since a moved register
loses the clock reconvergence credit of its scan link and the moves shift
load between branches; and wide wires on the slow nets, whose double width
is not among the widths that the kit allows on M2 to M5 (runs/top_closure.rst,
*Seventh attempt*).

The eighth attempt closes the top. The budgets of `tex_ready` and the
port-register window both count from the mean clock arrival of the top's
registers, and the output register hangs on one branch of the register
tree with 959 registers, the other 4,122 on the main branch. A last stage
(`flow/top/eco_branch.tcl`, `make top-eco-branch`) swaps clock buffers to
SLVT where the port paths, moved by the mean's change, gain and hold and the
window allow, without changing a wire: it took the main branch's root
buffer (`clkbuf_0_clk`), which clocks those registers 6.4 ps earlier and
the mean 5.3 ps earlier at SS. The whole sign-off of its eco_branch variant
gives `SIGNOFF PASS` with 29 checks (setup +3.55 ps at SS, hold +7.0 ps at
FF, port registers within 43.5 ps of the mean), and every project check
passes on it; it is the top's hand-off. A stage tried first, leaf clock
buffers to RVT (`flow/top/eco_clock_vt.tcl`, `make top-eco-clock-vt`), left
the worst endpoint short, since its leaf could take no delay within the
window, and stays off the hand-off's path (runs/top_closure.rst, *Eighth
attempt*).

The current RTL's top build (runs/repaired_build.rst) went on to detailed
routing after three stopped builds: a path that the mended register file
adds from `test_mode` to `apb_pready` had no time in the flow's constraints
and stopped hold repair at its buffer limit; the `tex_ready` pop logic was
left out of the output stage, 137 um from its pin, because placement had
put two buffers in front of its first gate (-187.9 ps after the tree); and
eight beat flags that capture `tex_ready` kept an early clock. After those
changes the global route's repair read -21.2 ps of setup at SS, and a
session of its own after the incremental route -37.5 ps, against -14.6 ps
in the closure build's seventh attempt. Enable trees for `tex_ready` built
by place were tried and not kept: the worst path gained 18 ps at
placement, but that build stopped in the tree's hold repair at the buffer
limit.

From the routed base (-35.87 ps of setup at SS in the flow's final report)
the rebuild's routed repairs read -20.73 ps (first ECO), -7.17 ps (second
repair and swaps) and -7.97 ps (last repair). The last repair's reroute
left the 60-load `tex_ready` enable net of one output lane with 48 ps of
wire to its far loads. A load split (`flow/top/eco_split.tcl`) gave those
loads a copy of their driver and sized the driver down to keep the near
loads' input hold, which took the worst path from -8.0 to -2.0 ps as the
swap stage reads the constraints. A second pass, on the swapped database,
sized a 16-load enable buffer down (-1.8 ps). The branch skew stage, with
its window at 46 ps, took two clock buffers to SLVT (+1.78 ps). The whole
sign-off of that eco_branch variant gives `SIGNOFF PASS` with 29 checks
(runs/repaired_build.rst, *Load split* and *Second load split*), but the
project's flat timing of both levels missed hold at FF on it by 4.45 ps.
The top alone counts its input budgets from the register nearest the mean
clock arrival of its own registers, the flat timing from that of every
register of both levels, which arrived 12.8 ps earlier at FF and 17.1 ps
at SS, and the stages before had held input hold to 11 ps at FF. A last
stage (`flow/top/eco_hold_vt.tcl`, `make top-eco-hold-vt`) takes the cells
of input hold paths below 20 ps at SS, 15 at TT and 15 at FF one step
slower (68 LVT cells to RVT, 33 SLVT cells to LVT) where setup, hold and
slew allow, with no wire or clock change. Its eco_hold_vt variant, the
top's hand-off, gives `SIGNOFF PASS` with 29 checks, and the flat timing
passes on it (+1.48 ps of hold at FF; runs/repaired_build.rst, *Input
hold swaps*).

Open (`signoff/pending` has no row):

- the flat timing's hold margin at FF is +1.48 ps, on two output-stage
  paths from `tex_ready` (`beat[426]`, `tex_data[164]`) that stay 0.7 ps
  below the input hold swaps' figure: every cell left on them that could
  go slower is on `tex_ready`'s setup-critical fan-out. The offset
  between the top's own reading and the flat one (12.8 ps at FF) was
  measured on the eco_branch variant and is written into the stage's
  figures; a stage that moves the clock changes it;
- the top's setup margin at SS is +0.51 ps (`tex_ready` to
  `tex_data[261]`), and its port registers lie 45.6 ps from the mean
  against a limit of 46.9 ps. The rebuild's routed base read -35.87 ps,
  and its `tex_ready` enable nets are the cause (a 60-load buffer whose
  far wire took 48 ps after one reroute). Each full detailed reroute of
  the top moves untouched paths by several picoseconds, and a reroute of
  the changed nets alone stopped on DRT-1231 at a pin that the stage had
  not touched. Building that fan-out by design before the clock tree is
  the next full build's fix (runs/top_closure.rst, *Next*);
- the branch skew stage's window is now 46 ps (it was 44 ps). Its reading
  of the window equalled sign-off's in the closure build (43.54 against
  43.5 ps) and in this one (45.55 against 45.6 ps);
- one clean `make signoff` of both levels from an empty build folder has
  not been run in one go: the tile was built from an empty folder at
  `2d355b8` and at `ba383e9` with `make tile-views`, and the top with
  `make top-views`; from an empty build folder the tile takes 47 minutes
  to its views and the top about 1.8 hours to its routed base, and each of
  the top's six full detailed routes (the base and five routed repairs)
  takes 40 minutes to an hour on 12 threads, and the input hold swaps
  another 40 minutes on 4, so the top's whole chain takes about 8 hours
  (runs/repaired_build.rst);
- the flow's own final reports keep the port budgets as measured on the
  extraction that a stage read, since the SDC that a stage writes keeps
  them: the eco_branch variant's reads -1.77 ps of setup, the eco_hold_vt
  variant's +2.83 ps; sign-off (+0.51 ps) and the project's checks read
  the constraints anew;
- the branch skew stage counts 1,402 registers on the `clk` port paths
  where sign-off's clocks check counts 1,390, and weighs the window on its
  own count;
- the last repair weighs a register's clock delay on the ten worst hold
  paths into each data pin, so a path from an input port beyond those is
  not held to the flat-timing margin; a second pass of the stage was tried
  and dropped for this and for the window (runs/top_closure.rst);
- a detailed reroute of only the changed nets of the top's routed database
  has not converged in any trial (257 to 274 M1 and 508 to 537 M2 spacing
  violations held, or DRT-1231, the last on the load split's three nets),
  so each routed repair routes every signal net again, and each such
  reroute has moved setup on untouched paths by 3 ps or more;
- the first build of the fifth attempt failed the clocks check (17 port
  registers 52.4 ps after the mean): its clock leaf delays moved registers
  behind further clock buffers that the stage had not weighed
  (runs/top_closure.rst);
- the top's DRC runs, as the sign-off deck does, on 202 of the die's 1,008
  windows. On this build's hand-off one further draw (`signoff run
  signoff/cancale_tex.toml --only drc --seed 2`) found 0 violations in
  its 202 windows; on release 1.1's layout, draws N = 2 on its eco_branch
  variant and N = 2, 3 and 4 on its eco_vt variant found 0 each. The
  draws' overlap was not counted, and no draw covers the whole die;
- survivors 4, 24 and 90 of the mutant draw, which change nothing that the
  specification fixes at the ports (doc/verification.rst gives the reasons);
- the top's chains are not reordered by clock leaf, so their scan links
  carry hold buffers (runs/top_clock_tree.rst);
- doc/integration.rst gives the figures of the closure build's second ECO
  (flow of `f0a0634`), with the sign-off figures of this build's hand-off
  beside them; the hand-off's own figures are those above (`make
  handoff-top` ran on this build's eco_hold_vt variant at `cb604f8`, and
  `make handoff-tile` on the rebuilt tile at `59af252`);
- the flow's own abstracts (`make top-views`, `make tile-views`) stop their
  obstructions at the extent of the block's shapes, so their outer edges
  are open by about a micron; `make handoff` widens them to the die. The
  strips hold no shape of the block, and the top's DRC on the merged layout
  found no violation, but the top's own router was given them as free: in
  the fourth attempt the nets of the slew pins ran on M3 in such a strip
  (at x = 170.757 um, where tile 2's obstruction ends at 170.675 um); the
  fifth attempt routes them again under the channel closure;
- the flow's views are written from constraints with a driving cell on the
  inputs, which write_timing_model counts into every arc; `make handoff`
  writes the hand-off models without it.
