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

![routed tile, 79.3 x 100.1 um, SRAM at the lower right](runs/tile_routed.png)

The picture is drawn from the signed-off tile's GDS (ECO variant) by `flow/tile/picture.py`: M2 blue, M3 red, M4 green, M5 orange.

![routed top, 353.5 x 271.9 um, eight tiles around the spine](runs/top_routed.png)

The top's picture is drawn from its hand-off GDS (handoff variant) by
`flow/top/final_picture.py` (`make top-final-picture`): the top cell's own
routing, M2 blue, M3 red, M4 green, M5 orange, M6 purple, M7 teal, with the
tiles and cells as outlines. The thick teal columns over the tiles are the
M7 supply straps; the thin ones are L1 buses crossing the north tiles.

The tile is signed off (`SIGNOFF PASS`). The top is routed to GDS, repaired
by a scripted ECO and run through the whole sign-off, which it does not pass
yet (`SIGNOFF OPEN`: slack, clocks and electrical are open, every other
check passes or does not apply). The state is given below.

## Targets and results

Each figure names the run that made it. Tile sign-off figures are from
`signoff run signoff/cancale_tile.toml -j 8 --record` on the tile's ECO
variant at commit `58dc196` (recorded in `runs/signoff.csv`). Top figures
are from the whole `signoff run signoff/cancale_tex.toml -j 8 --record` on
the top's hand-off (handoff variant) at commit `d17b7ef` (logs in
`build/signoff_runs/top`, recorded in `runs/signoff.csv`), and from the
project's own checks on the same databases; earlier top figures from the
runs' records in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, packed 8-bit | at least 15 pixels per clock | 16.00 | top bench `test=workload` |
| throughput, packed 10-bit | at least 15 pixels per clock | 16.00 | `test=workload` |
| throughput, two-plane 10-bit | at least 15 pixels per clock | 15.91 | `test=workload` |
| throughput with a 4-cycle L1 | at least 15 pixels per clock | 16.00, 16.00, 15.91 | `test=l1slow` |
| return-to-pixel latency | at most 16 cycles | 14 | `test=latency` |
| coverage, top | 90% of lines and branches | 100.0% and 99.1% | top sign-off |
| coverage, tile | 90% of lines and branches | 98.6% and 97.5% | tile sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top, survivors 4, 24 and 90); 27 of 30, 16 of 20 (tile) | top sign-off; tile sign-off |
| tile sign-off | SIGNOFF PASS | **PASS**, 28 checks | tile sign-off |
| tile size | 48,000 cells ceiling | 31,525 synthesised, 32,726 placed | tile sign-off |
| tile outline | 58% starting utilisation | 79.316 x 100.148 um, 64.9% routed | tile sign-off |
| tile setup and hold | met in both modes at SS, TT, FF | setup +24.4 ps (func, SS), hold +5.6 ps (SS) | tile sign-off |
| tile static IR drop | at most 1% | 0.37% at 17.8 mW | tile sign-off |
| tile clock | skew and clock-pin slew | 259 ps mean arrival at SS, 35 ps skew, 23 ps at port registers, 28 ps clock slew | tile sign-off |
| tile DRC, LVS, router | clean | 0 DRC, LVS pass, 0 router violations | tile sign-off |
| alignment loop | ten worst paths reported | +159.2 to +395.0 ps at SS, depth 5 to 14, 0% SLVT | `make own-loop-report` |
| SLVT share, tile | at most 32% of cells | 0.95% (311 of 32,726) | `scripts/vt_share.py` on the tile ECO netlist |
| scan shift, tile | every chain shifts | 2 chains of 1,871 flops pass | `make own-scan-tile` |
| four-state reset, tile | no control output unknown | pass | `make own-reset-tile` |
| top size | 30,000 cells ceiling | 19,457 synthesised; 33,293 placed with 2,269 taps and the ECO's buffers | top sign-off; flow report (handoff) |
| die outline | 1.3 : 1 | 353.457 x 271.890 um die, core (1.080, 1.080) to (352.377, 270.810) um | runs/top_real_tile_placement.rst |
| top clock tree | tiles balanced with the top | tile pins 268.2 to 269.1 ps, registers 541.2 ps mean, tile insertion 264.3 ps (SS, after the tree) | runs/top_clock_tree.rst |
| top port registers | within 5% of the period of the mean arrival | **miss**: 6 of 1,390 at 50.3 ps after the mean (limit 46.9 ps), the output register behind the ECO's clock buffers | top sign-off |
| filter-port register skew | at most 80 ps | 55.4 ps at SS, 39.4 ps at TT, 31.7 ps at FF | `make own-port-skew` on the handoff |
| top setup and hold | met in both modes at SS, TT, FF | **miss**: setup -15.3 ps (func, SS, 105 endpoints behind `tex_ready`), `tex_valid` output -2.0 ps, hold -6.7 ps (one L1 return register) | top sign-off |
| top slew | 320 ps | **miss**: 29 pins at SS, worst 386.5 ps (268 before the ECO) | top sign-off |
| flat timing across both levels | met | setup -11.6 ps, hold -8.9 ps at SS in func (the top's own misses above); shift and FF met | `make own-flat-timing` on the handoff |
| top DRC, LVS, routing | clean | 0 DRC in the 202 of 1,008 windows that the deck ran on (M6.W.2 and V7.M7.EN.1 before the grid stage); LVS pass; routing pass | top sign-off |
| static IR drop, top | at most 2% | 1.90% (VSS, 13.3 mV), 1.72% (VDD), at 159.4 mW | top sign-off |
| top power | - | 159.4 mW at TT on `test=workload`, 142.1 mW of it in the tiles | top sign-off |
| SLVT share, top | at most 32% of cells | 3.13% (972 of 31,024); 1.18% of the die with the tiles | `make own-vt-share` on the handoff |
| scan shift, top | every chain shifts | 19 chains pass: 16 of 1,871 flops through the tiles, 2,538 and 2,539 on clk, 668 on pclk | `make own-scan-top` on the handoff |
| four-state reset, top | no control output unknown | pass on the synthesised netlists | `make own-reset-top` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), port and register behaviour (`interface.rst`), verification plan, design review |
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
The groups run side by side (`CI_JOBS`, 6), and CI took 14.8 minutes on this
machine with 4 threads a tool.

The whole sign-off runs outside CI:

    make signoff

It builds the tile to its routed, ECO-repaired database and views
(`make tile-views`), the top to GDS and its routed ECO (`make top-eco`),
whose eco variant is the top's hand-off, with its views
(`make top-views TOP_TILE_VIEWS=placed`), runs `signoff run` on both levels
(the top's reads the eco variant), and then the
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

## State

RTL freeze is declared at commit `58dc196` (doc/plan.rst). Later RTL changes
need a reason from a report, a review or a failing test.

Closed: the specification and design review, the reference model and its
cases, the RTL of both levels, the testbench with all its runs passing,
coverage and mutants, the constraints of both levels by mode, and the tile:
routed, repaired by a scripted ECO, and signed off with its record. The
tile's own checks (scan shift, four-state reset, loop report, Vt share)
pass.

The top is routed to GDS (`make top-final`), repaired on its routed
database (`make top-eco`, `flow/top/eco_route.tcl`), its grid's via stacks
mended (`make top-handoff`, `flow/top/grid_vias.tcl`), and run through the
whole sign-off at commit `d17b7ef` (runs/top_routing.rst). Of its checks,
lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, sdc, constrained, exceptions, levels and goals
pass, and
antenna is not applicable (the kit has no antenna rules). Its filter-port
skew, Vt share and reset simulation pass too.

Open, each in `signoff/pending` where it is a sign-off item:

- the top's slack: setup -15.3 ps at SS on the output register's inputs
  behind `tex_ready`, `tex_valid`'s output -2.0 ps, hold -6.7 ps on one L1
  return register; flat timing gives the same misses;
- the top's slew: 29 pins over 320 ps. The L1 return inputs are planned to
  cross the north tiles on M7, but the global router sends most of them
  down the 10 um channels between tile columns on M3 and M5, whose wire
  limits their slew; why it prefers the channels is not found;
- the top's port registers: the ECO's clock buffers on the output
  register's leaves put 6 of them 50.3 ps after the mean arrival, beyond the
  46.9 ps allowed; a smaller delay is needed there;
- the top's DRC was run, as the sign-off deck runs, on 202 of the die's
  1,008 windows; other draws (`--seed`) are not run;
- the whole run's verdict. At `d17b7ef` it was `SIGNOFF FAIL`: clocks was
  not yet a pending row, and the rows of checks that now pass (drc, levels,
  record) were still listed. Its figures are in `runs/signoff.csv`. A second
  whole run at `51b4b73` (`build/signoff_runs/top_confirm`), with the same
  databases and the rows mended, gave `SIGNOFF OPEN`: 27 checks pass,
  record within 2% of the recorded figures, and slack, clocks and
  electrical open;
- the next full build of the top should carry the ECO's fixes upstream:
  `-max_rows 8` on the spine grid's M5 to M8 connection in
  `flow/top/pdn.tcl`, the output register's clock offset in the tree, and
  slew margin at the global route's repair for the channel routes;
- the four-state reset simulation runs on the synthesised netlists, not on
  the routed ones;
- survivors 4, 24 and 90 of the mutant draw, which change nothing that the
  specification fixes at the ports (doc/verification.rst gives the reasons);
- the top's chains are not reordered by clock leaf, so their scan links
  carry hold buffers (runs/top_clock_tree.rst);
- the top's timing views (`make top-views`, built from the handoff variant:
  LEF and Liberty at SS, TT and FF, each corner in a session of its own) are
  written from a constraint set with a driving cell on the inputs, which
  write_timing_model counts into every arc.
