#!/usr/bin/env python3
"""Flat timing of the routed hierarchy in OpenSTA, one session for each mode and corner."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STA_SCRIPTS = ROOT / "scripts" / "sta"
TOP_RESULTS = "build/top/results/asap7/cancale_tex/base"
TILE_RESULTS = "build/tile/results/asap7/cancale_tile/base"
TILE_COUNT = 8

# 1212 flags lines of the ASAP7 libraries, 1010 the asynchronous clock pair
KNOWN_WARNINGS = {"1212", "1010"}

NUMBER_KEYS = {
    "annotation_unannotated", "annotation_partially_unannotated", "floating_drivers",
    "unannotated_with_loads", "register_clock_pins", "unclocked_registers",
    "setup_wns", "setup_tns", "hold_wns", "hold_tns",
}
LIST_KEYS = {"unannotated_driver", "unparsed_annotation", "setup_path", "hold_path", "reference"}


class Miss(Exception):
    pass


def run_tool(command, env, log, timeout):
    try:
        result = subprocess.run(command, env=env, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        log.write_text(error.stdout or "")
        raise Miss(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise Miss(f"{command[0]} exited with {result.returncode}, see {log}"
                   + (f": {errors[0]}" if errors else ""))
    return result.stdout


def parse_session(text, log):
    figures = {}
    lists = {key: [] for key in LIST_KEYS}
    warnings = []
    ended = False
    for line in text.splitlines():
        if line.startswith("Error"):
            raise Miss(f"{log}: {line}")
        found = re.match(r"Warning (\d+):", line)
        if found and found.group(1) not in KNOWN_WARNINGS:
            warnings.append(line)
        if not line.startswith("result "):
            continue
        fields = line.split()
        if len(fields) < 2:
            raise Miss(f"{log}: unparsed line '{line}'")
        key = fields[1]
        if key == "end":
            ended = True
        elif key in NUMBER_KEYS and len(fields) == 3:
            value = float(fields[2])
            if not math.isfinite(value):
                raise Miss(f"{log}: {key} is {fields[2]}, so nothing was timed")
            figures[key] = value
        elif key in LIST_KEYS and len(fields) >= 3:
            lists[key].append(fields[2:])
        else:
            raise Miss(f"{log}: unparsed line '{line}'")
    if not ended:
        raise Miss(f"{log}: the session stopped before its end")
    missing = NUMBER_KEYS - figures.keys()
    if missing:
        raise Miss(f"{log}: no {', '.join(sorted(missing))}")
    for fields in lists["reference"]:
        if len(fields) != 4:
            raise Miss(f"{log}: unparsed reference {' '.join(fields)}")
        float(fields[2])
    if "clk" not in [fields[0] for fields in lists["reference"]]:
        raise Miss(f"{log}: no reference register for the port budgets of clk")
    for key in ("setup_path", "hold_path"):
        for fields in lists[key]:
            if len(fields) != 3:
                raise Miss(f"{log}: unparsed path {' '.join(fields)}")
            float(fields[0])
    return figures, lists, warnings


def tile_instances(netlist):
    text = netlist.read_text()
    return re.findall(r"^\s*cancale_tile\s+\\?(\S+)\s*\(", text, re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["top", "tile"], default="top")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / TOP_RESULTS / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / TOP_RESULTS / "6_final.spef")
    parser.add_argument("--top-odb", type=Path,
                        help="write the top's netlist from a copy of this database")
    parser.add_argument("--no-spef", action="store_true",
                        help="time the top's own nets without parasitics (placed or clock tree database)")
    parser.add_argument("--estimate", action="store_true",
                        help="with --top-odb, estimate the top's parasitics from placement")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / TILE_RESULTS / "6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=ROOT / TILE_RESULTS / "6_final.spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers with loads but no parasitics that are tolerated")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--jobs", type=int, default=2, help="sessions that run at once")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", type=Path, default=ROOT / "build/sta_own/flat_timing")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    misses = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        # inputs
        if args.level == "tile" and (args.no_spef or args.top_odb or args.estimate):
            raise Miss("--no-spef, --estimate and --top-odb apply to the top alone")
        if args.estimate and (args.no_spef or not args.top_odb):
            raise Miss("--estimate needs --top-odb and excludes --no-spef")
        inputs = [args.tile_netlist, args.tile_spef]
        if args.level == "top":
            inputs.append(args.top_odb if args.top_odb else args.top_netlist)
            if not args.no_spef and not args.estimate:
                inputs.append(args.top_spef)
        absent = [str(path) for path in inputs if not path.is_file()]
        if absent:
            raise Miss("missing " + ", ".join(absent))
        for mode in args.modes:
            sdc = ROOT / f"constraints/{args.level}/{mode}.sdc"
            if not sdc.is_file():
                raise Miss(f"missing {sdc}")

        env = dict(os.environ)
        for name in ("SCAN_CONTROLS_FREE", "TIMING_VIEW"):
            env.pop(name, None)
        env["STA_PATHS"] = str(args.paths)

        # netlists and parasitics
        if args.level == "tile":
            design = "cancale_tile"
            netlists = [args.tile_netlist]
            spefs = [(".", args.tile_spef)]
        else:
            design = "cancale_tex"
            top_netlist = args.top_netlist
            top_spef = args.top_spef
            if args.top_odb:
                copy = args.out / "cancale_tex.odb"
                shutil.copyfile(args.top_odb, copy)
                top_netlist = args.out / "cancale_tex.v"
                env_netlist = dict(env, STA_ODB=str(copy), STA_NETLIST=str(top_netlist), STA_CORNER="slow")
                if args.estimate:
                    top_spef = args.out / "cancale_tex_estimate.spef"
                    env_netlist["STA_ESTIMATE_SPEF"] = str(top_spef)
                run_tool(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                          str(STA_SCRIPTS / "write_netlist.tcl")],
                         env_netlist, args.out / "write_netlist.log", args.timeout)
                for written in [top_netlist] + ([top_spef] if args.estimate else []):
                    if not written.is_file():
                        raise Miss(f"openroad wrote no {written}")
            tiles = tile_instances(top_netlist)
            if len(tiles) != TILE_COUNT:
                raise Miss(f"{top_netlist} holds {len(tiles)} tiles, not {TILE_COUNT}")
            netlists = [args.tile_netlist, top_netlist]
            spefs = [] if args.no_spef else [(".", top_spef)]
            spefs += [(tile, args.tile_spef) for tile in tiles]
        env["STA_NETLISTS"] = " ".join(str(path) for path in netlists)
        env["STA_TOP"] = design
        env["STA_SPEFS"] = " ".join(f"{scope} {path}" for scope, path in spefs)

        say(f"flat timing of {design}")
        for path in netlists:
            say(f"  netlist {path}")
        for scope, path in spefs:
            say(f"  parasitics {path}" + ("" if scope == "." else f" at {scope}"))
        if args.no_spef:
            say("  the top's own nets have no parasitics (--no-spef): an estimate, not sign-off, and")
            say("  unannotated drivers are not judged, since nets across a tile's edge stay incomplete")
        if args.estimate:
            say("  the top's parasitics are estimated from placement (--estimate): an estimate, not sign-off")
        say("  a driver whose net reaches no load (dummy loads of the tree) is not counted as unannotated")
        if "shift" in args.modes:
            say("  shift: test_mode is left free so that gated registers stay clocked (scripts/sta/constraints.tcl)")
        say()

        # sessions, two at a time by default, sharing the threads
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        threads = max(1, args.threads // args.jobs)

        def run_session(session):
            mode, corner = session
            session_env = dict(env, STA_MODE=mode, STA_CORNER=corner,
                               STA_SDC=str(ROOT / f"constraints/{args.level}/{mode}.sdc"))
            log = args.out / f"{mode}_{corner}.log"
            text = run_tool(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit",
                             str(STA_SCRIPTS / "flat_timing.tcl")], session_env, log, args.timeout)
            return parse_session(text, log)

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(run_session, sessions))

        rows = []
        details = []
        for (mode, corner), (figures, lists, warnings) in zip(sessions, results):
            name = f"{mode}_{corner}"
            unannotated = figures["unannotated_with_loads"] + figures["annotation_partially_unannotated"]
            if lists["unparsed_annotation"]:
                misses.append(f"{name}: unparsed annotation report lines "
                              + " ".join(fields[0] for fields in lists["unparsed_annotation"][:5]))
            if figures["setup_wns"] < 0:
                misses.append(f"{name}: setup WNS {figures['setup_wns']:.2f} ps")
            if figures["hold_wns"] < 0:
                misses.append(f"{name}: hold WNS {figures['hold_wns']:.2f} ps")
            if not args.no_spef and unannotated > args.max_unannotated:
                misses.append(f"{name}: {unannotated:.0f} drivers without parasitics, "
                              f"{args.max_unannotated} allowed")
            if figures["unclocked_registers"] > 0:
                misses.append(f"{name}: {figures['unclocked_registers']:.0f} registers without a clock")
            if warnings:
                misses.append(f"{name}: {len(warnings)} tool warnings, first: {warnings[0]}")
            rows.append((mode, corner, figures, unannotated))
            details.append((name, lists))

        say(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}"
            f" {'unannotated':>11} {'floating':>8} {'registers':>9}")
        for mode, corner, figures, unannotated in rows:
            say(f"{mode:6} {corner:6} {figures['setup_wns']:10.2f} {figures['setup_tns']:10.2f}"
                f" {figures['hold_wns']:9.2f} {figures['hold_tns']:9.2f} {unannotated:11.0f}"
                f" {figures['floating_drivers']:8.0f} {figures['register_clock_pins']:9.0f}")
        say()
        say("reference register of the port budgets (nearest the mean arrival of the session's registers)")
        for name, lists in details:
            for clock, pin, mean, count in lists["reference"]:
                say(f"  {name}: {clock} {pin}, mean {float(mean):.2f} ps over {count} registers")
        for name, lists in details:
            for check in ("setup", "hold"):
                say()
                say(f"{name} worst {check} paths (slack ps, startpoint, endpoint)")
                for slack, start, end in lists[f"{check}_path"]:
                    say(f"  {float(slack):9.2f}  {start} -> {end}")
            for fields in lists["unannotated_driver"]:
                say(f"  unannotated driver {fields[0]}")

        with open(args.out / "flat_timing.csv", "w") as table:
            table.write("mode,corner,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,unannotated,floating\n")
            for mode, corner, figures, unannotated in rows:
                table.write(f"{mode},{corner},{figures['setup_wns']:.2f},{figures['setup_tns']:.2f},"
                            f"{figures['hold_wns']:.2f},{figures['hold_tns']:.2f},{unannotated:.0f},"
                            f"{figures['floating_drivers']:.0f}\n")
    except (Miss, OSError, ValueError) as error:
        misses.append(str(error))

    say()
    for miss in misses:
        say(f"MISS {miss}")
    verdict = "FAIL" if misses else "PASS"
    if args.no_spef and not misses:
        verdict = "PASS without the top's parasitics"
    if args.estimate and not misses:
        verdict = "PASS on estimated parasitics"
    say(f"flat timing {verdict}")
    (args.out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
