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

The tile is signed off (`SIGNOFF PASS`); the top is not yet. The state is
given below.

## Targets and results

Each figure names the run that made it. Tile sign-off figures are from
`signoff run signoff/cancale_tile.toml -j 8 --record` on the tile's ECO
variant at commit `58dc196` (recorded in `runs/signoff.csv`); function
figures from `signoff run signoff/cancale_tex.toml --only design,bench` at
commit `58dc196`, after the output register change, and the same again in a
clean-clone CI run at `a10dfa7`; top layout figures from
the runs' records in `runs/`. A dash means not measured yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput, packed 8-bit | at least 15 pixels per clock | 16.00 | top bench `test=workload` |
| throughput, packed 10-bit | at least 15 pixels per clock | 16.00 | `test=workload` |
| throughput, two-plane 10-bit | at least 15 pixels per clock | 15.91 | `test=workload` |
| throughput with a 4-cycle L1 | at least 15 pixels per clock | 16.00, 16.00, 15.91 | `test=l1slow` |
| return-to-pixel latency | at most 16 cycles | 14 | `test=latency` |
| coverage, top | 90% of lines and branches | 100.0% and 99.1% | `signoff --only coverage` in CI at `a10dfa7` |
| coverage, tile | 90% of lines and branches | 98.6% and 97.5% | tile sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (top, survivors 4, 24 and 90); 27 of 30, 16 of 20 (tile) | CI at `a10dfa7`; tile sign-off |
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
| top size | 30,000 cells ceiling | - (final netlist not signed off yet) | |
| die outline | 1.3 : 1 | 353.457 x 271.890 um die, core (1.080, 1.080) to (352.377, 270.810) um | runs/top_real_tile_placement.rst |
| top clock tree | tiles balanced with the top | tile pins 268.2 to 269.1 ps, registers 541.2 ps mean, tile insertion 264.3 ps (SS) | runs/top_clock_tree.rst |
| filter-port register skew | at most 80 ps | 29.8 ps at SS, 21.1 ps at FF (after the tree, estimated wires) | runs/top_clock_tree.rst |
| top setup after the tree | met | -13.2 ps at SS (`tex_valid`), hold +9.9 ps | runs/top_clock_tree.rst |
| top routing, GDS, sign-off | SIGNOFF PASS | global route without overflow, setup -16.5 ps at SS after its repair (`tex_valid`), hold met; detailed route converging (1,457 violations after its third iteration) when work stopped; GDS and sign-off not reached | runs/top_routing.rst |
| static IR drop, top | at most 2% | - | |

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
floorplan, scan insertion and placement with the flow's own placed-design
checks and the floorplan check, and runs `signoff --early` on the placed tile
and on the top's synthesised netlist.

The whole sign-off runs outside CI:

    make signoff

It builds the tile to its routed, ECO-repaired database and views
(`make tile-views`), the top to GDS and views (`make top-views
TOP_TILE_VIEWS=placed`), runs `signoff run` on both levels, and then the
project's own checks, each also a target of its own: `own-scan-tile`,
`own-scan-top`, `own-reset-tile`, `own-reset-top`, `own-flat-timing`,
`own-port-skew`, `own-loop-report` and `own-vt-share` (doc/own_checks.rst).
Every step runs, and the target fails at the end if any step failed. A
stage is built again when the content of its inputs changes, not their
dates, so the build folder can be kept between checkouts.

## State

RTL freeze is declared at commit `58dc196` (doc/plan.rst). Later RTL changes
need a reason from a report, a review or a failing test.

Closed: the specification and design review, the reference model and its
cases, the RTL of both levels, the testbench with all its runs passing,
coverage and mutants in CI, the constraints of both levels by mode, and the
tile: routed, repaired by a scripted ECO, and signed off with its record.
The tile's own checks (scan shift, four-state reset, loop report, Vt share)
pass.

Open, each in `signoff/pending` where it is a sign-off item:

- the top's detailed route (converging, not finished), fill, GDS merge,
  views and whole sign-off run (every `cancale_tex` row of
  `signoff/pending`), and its setup, -16.5 ps at SS on `tex_valid` after the
  global route's repair;
- the top's own checks on its final netlist: scan shift, four-state reset,
  flat timing across the hierarchy, filter-port skew on the routed layout and
  the top's Vt share;
- survivors 4, 24 and 90 of the mutant draw, which change nothing that the
  specification fixes at the ports (doc/verification.rst gives the reasons);
- the top's chains are not reordered by clock leaf, so their scan links
  carry hold buffers (runs/top_clock_tree.rst).
