#!/usr/bin/env python3
"""Standard-cell instances of each level's netlist by threshold voltage, against the SLVT limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_NETLISTS = [
    "cancale_tile=build/tile/results/asap7/cancale_tile/base/6_final.v",
    "cancale_tex=build/top/results/asap7/cancale_tex/base/6_final.v",
]

VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT",
               "_ASAP7_75t_SRAM": "SRAMVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = {"fakeregfile_128x64", "cancale_tile"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|assign)\b", re.DOTALL)
MODULE = re.compile(rf"^module\s+({IDENTIFIER})\s*(\(.*\))?$", re.DOTALL)
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.DOTALL)


class Miss(Exception):
    pass


def count_cells(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = []
    masters = Counter()
    body = text.strip()
    if not body.endswith("endmodule"):
        raise Miss(f"{path}: does not end with endmodule")
    for statement in re.split(r";|\bendmodule\b", body):
        statement = statement.strip()
        if not statement:
            continue
        found = MODULE.match(statement)
        if found:
            modules.append(found.group(1))
            continue
        if DECLARATION.match(statement):
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise Miss(f"{path}: unparsed statement '{statement[:80]}'")
        masters[found.group(1)] += 1
    if len(modules) != 1:
        raise Miss(f"{path}: {len(modules)} modules, a flat netlist of one module expected")
    for master in masters:
        if master in modules:
            raise Miss(f"{path}: instantiates its own module {master}")
    return modules[0], masters


def classify(masters):
    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for master, count in masters.items():
        vt = next((name for suffix, name in VT_SUFFIXES.items() if master.endswith(suffix)), None)
        if PHYSICAL_ONLY.match(master):
            physical[master] += count
        elif master in MACROS:
            macros[master] += count
        elif vt:
            by_vt[vt] += count
        else:
            unknown[master] += count
    return by_vt, physical, macros, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", default=DEFAULT_NETLISTS, metavar="DESIGN=PATH",
                        help="each level's final netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--out", type=Path, default=ROOT / "build/sta_own/vt_share")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    misses = []
    rows = []

    def say(text=""):
        print(text)
        lines.append(text)

    say("Counted: every standard-cell instance of the level's own netlist, logic, flip-flops,")
    say("clock gates, clock and repair buffers and tie cells. Not counted: macros (the buffer")
    say("SRAM, and the tiles at the top) and physical-only cells (taps, fillers, decaps), which")
    say("are listed apart. A cell of no known Vt fails the count.")
    say()
    say(f"{'design':12} {'cells':>7} {'LVT':>7} {'SLVT':>6} {'RVT':>4} {'SLVT %':>7} {'limit %':>7}"
        f" {'macros':>6} {'physical':>8}  netlist")
    for item in args.netlist:
        design, _, name = item.partition("=")
        path = Path(name) if Path(name).is_absolute() else ROOT / name
        try:
            if not design or not name:
                raise Miss(f"'{item}' is not DESIGN=PATH")
            if not path.is_file():
                raise Miss(f"missing {path}")
            module, masters = count_cells(path)
            if module != design:
                raise Miss(f"{path} holds {module}, not {design}")
            by_vt, physical, macros, unknown = classify(masters)
            if unknown:
                raise Miss(f"{path}: cells of no known Vt: {', '.join(sorted(unknown))}")
            cells = sum(by_vt.values())
            if cells == 0:
                raise Miss(f"{path}: no standard cells")
            share = 100.0 * by_vt["SLVT"] / cells
            say(f"{design:12} {cells:7d} {by_vt['LVT']:7d} {by_vt['SLVT']:6d} {by_vt['RVT']:4d} {share:7.2f}"
                f" {args.limit:7.1f} {sum(macros.values()):6d} {sum(physical.values()):8d}  {path}")
            for vt in sorted(set(by_vt) - {"LVT", "SLVT", "RVT"}):
                say(f"{'':12} {by_vt[vt]:7d} {vt}")
            rows.append((design, cells, by_vt, share, macros, physical))
            if share > args.limit:
                misses.append(f"{design}: SLVT {share:.2f}% of {cells} cells, limit {args.limit}%")
        except (Miss, OSError, UnicodeDecodeError) as error:
            misses.append(str(error))

    with open(args.out / "vt_share.csv", "w") as table:
        table.write("design,cells,lvt,slvt,rvt,slvt_pct,macros,physical_only\n")
        for design, cells, by_vt, share, macros, physical in rows:
            table.write(f"{design},{cells},{by_vt['LVT']},{by_vt['SLVT']},{by_vt['RVT']},{share:.2f},"
                        f"{sum(macros.values())},{sum(physical.values())}\n")

    say()
    for miss in misses:
        say(f"MISS {miss}")
    say(f"Vt share {'FAIL' if misses else 'PASS'}")
    (args.out / "vt_share.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
