#!/usr/bin/env python3
"""Worst paths of the tile's alignment loop on the routed tile, with depth and SLVT share."""

import argparse
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Liberty lines that OpenSTA flags in the ASAP7 libraries themselves
KNOWN_WARNINGS = {"1212"}

NUMBER_KEYS = {
    "annotation_unannotated", "annotation_partially_unannotated", "floating_drivers",
    "unannotated_with_loads", "loop_registers", "clock_period",
}
LIST_KEYS = {"unannotated_driver", "unparsed_annotation", "loop_gate", "loop_path"}


class Miss(Exception):
    pass


def run_sta(script, env, log, timeout, threads):
    command = ["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(script)]
    try:
        result = subprocess.run(command, env=env, cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as error:
        # the output of a killed run comes back as bytes, whatever text= says
        output = error.stdout or b""
        log.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        raise Miss(f"sta ran past {timeout} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
        raise Miss(f"sta exited with {result.returncode}, see {log}" + (f": {errors[0]}" if errors else ""))
    return result.stdout


def parse_session(text, log):
    figures = {}
    lists = {key: [] for key in LIST_KEYS}
    ended = False
    for line in text.splitlines():
        if line.startswith("Error"):
            raise Miss(f"{log}: {line}")
        found = re.match(r"Warning (\d+):", line)
        if found and found.group(1) not in KNOWN_WARNINGS:
            raise Miss(f"{log}: {line}")
        if found or not line.strip():
            continue
        if not line.startswith("result "):
            raise Miss(f"{log}: unread line '{line}'")
        fields = line.split()
        key = fields[1] if len(fields) > 1 else ""
        if key == "end" and len(fields) == 2:
            ended = True
        elif key in NUMBER_KEYS and len(fields) == 3:
            figures[key] = float(fields[2])
        elif key in LIST_KEYS and len(fields) >= 3:
            lists[key].append(fields[2:])
        else:
            raise Miss(f"{log}: unparsed line '{line}'")
    if not ended:
        raise Miss(f"{log}: the session stopped before its end")
    missing = NUMBER_KEYS - figures.keys()
    if missing:
        raise Miss(f"{log}: no {', '.join(sorted(missing))}")
    paths = []
    for fields in lists["loop_path"]:
        if len(fields) != 5:
            raise Miss(f"{log}: unparsed path {' '.join(fields)}")
        slack = float(fields[0])
        if not math.isfinite(slack):
            raise Miss(f"{log}: unconstrained loop path {' '.join(fields)}")
        paths.append((slack, int(fields[1]), int(fields[2]), fields[3], fields[4]))
    return figures, lists, paths


def read_path_report(report, worst):
    """The full report of the worst path must exist and agree with the path list."""
    if not report.is_file():
        raise Miss(f"no path report {report}")
    text = report.read_text()
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    for heading in ("Startpoint:", "Endpoint:"):
        if heading not in text:
            raise Miss(f"{report}: no {heading} line")
    if not slacks:
        raise Miss(f"{report}: no slack line")
    if worst is not None and abs(min(slacks) - worst) > 0.01:
        raise Miss(f"{report}: worst slack {min(slacks):.2f} ps, the path list gives {worst:.2f} ps")


def commit():
    try:
        result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                stdout=subprocess.PIPE, stderr=subprocess.DEVNULL, text=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        raise Miss("git gives no commit for the checkout")
    return result.stdout.strip()


def write_record(record, args, figures, rows, misses, revision, path_report):
    """The run record in runs/, written on every run, passed or failed."""
    patterns = " and ".join(f"``{pattern}``" for pattern in args.loop)
    paragraphs = [
        "The alignment network updates its residue and pointer in one cycle. This "
        "record is written by ``scripts/loop_report.py`` (``make own-loop-report``) "
        "on every run and is not edited by hand.",
        "A loop path starts at the clock pin of a loop register and ends at the data "
        "pin of a loop register or at the enable of the residue's clock gate, which "
        f"the pointer compare drives. The loop registers are the instances matching {patterns} "
        f"({args.registers} expected: 64 residue bits, 6 pointer bits and the residue pair flag). "
        f"The worst path to each endpoint is kept, and the {'ten' if args.paths == 10 else args.paths} worst endpoints are "
        f"listed. Slack is the setup slack at the {args.corner} corner in ``func`` mode with the "
        "tile's constraints, its extracted parasitics and propagated clocks. Depth counts "
        "the cells after the launching register, buffers included, and the SLVT share "
        "counts every cell on the path, the launching register included.",
    ]
    lines = ["Alignment loop report", "=====================", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 76) + [""]
    lines += [
        "Run",
        "---",
        "",
        "===============  ================================================================",
        f"checkout         ``{revision}``",
        f"netlist          ``{relative(args.netlist)}``",
        f"parasitics       ``{relative(args.spef)}``",
        f"constraints      ``{relative(args.sdc)}``",
        f"loop registers   {figures.get('loop_registers', 0):.0f} found",
        f"verdict          {'FAIL' if misses else 'PASS'}",
        "===============  ================================================================",
        "",
        "Paths",
        "-----",
        "",
    ]
    if not rows:
        lines += ["No loop path was found.", ""]
    else:
        rule = "====  ========  =====  ======  ============================================"
        lines += [
            "Names are inside ``u_alignment``, where the residue's clock gate is",
            "``u_residue_gate.u_icg``.",
            "",
            rule,
            "rank  slack ps  depth  SLVT %  path",
            rule,
        ]
        for rank, slack, cells, depth, slvt, share, start, end in rows:
            path = f"``{register_name(start)}`` to ``{register_name(end)}``"
            lines.append(f"{rank:<4d}  {slack:<8.2f}  {depth:<5d}  {share:<6.1f}  {path}")
        lines += [rule, ""]
        worst = rows[0]
        lines += textwrap.wrap(
            f"The worst loop path has {worst[1]:.2f} ps of setup slack, "
            f"{100.0 * worst[1] / figures['clock_period']:.1f}% of the {figures['clock_period']:.0f} ps period.", 76)
        lines += [""]
    if path_report.is_file():
        report = path_report.read_text().strip("\n").splitlines()
        lines += ["The report of the worst path, from the same session::", ""]
        lines += [f"  {line}".rstrip() for line in report] + [""]
    if misses:
        lines += ["Misses", "------", ""] + [f"- {miss}" for miss in misses] + [""]
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("\n".join(lines))


def relative(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def register_name(pin):
    """u_alignment.pointer[0]$_SDFFE_PN0P_/D gives pointer[0]."""
    name = pin.rsplit("/", 1)[0]
    name = name.split("$", 1)[0]
    return name[len("u_alignment."):] if name.startswith("u_alignment.") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/tile/func.sdc")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--loop", nargs="+", default=["u_alignment.residue*", "u_alignment.pointer*"],
                        help="instance patterns of the loop registers")
    parser.add_argument("--registers", type=int, default=71,
                        help="loop registers expected: 64 residue bits, 6 pointer bits and the residue pair flag")
    parser.add_argument("--gate", default="u_alignment.u_residue_gate.u_icg/ENA",
                        help="enable pin of the residue's clock gate, which the pointer compare drives")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", type=Path, default=ROOT / "build/sta_own/loop_report")
    parser.add_argument("--record", type=Path, default=ROOT / "runs/loop_report.rst")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    misses = []
    figures = {}
    rows = []
    revision = "unknown"
    path_report = args.out / "loop_report_paths.txt"
    path_report.unlink(missing_ok=True)

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        revision = commit()
        absent = [str(path) for path in (args.netlist, args.spef, args.sdc) if not path.is_file()]
        if absent:
            raise Miss("missing " + ", ".join(absent))
        env = dict(os.environ)
        for name in ("SCAN_CONTROLS_FREE", "TIMING_VIEW"):
            env.pop(name, None)
        env.update(STA_CORNER=args.corner, STA_MODE="func", STA_NETLIST=str(args.netlist),
                   STA_SPEF=str(args.spef), STA_SDC=str(args.sdc), STA_PATHS=str(args.paths),
                   STA_LOOP=" ".join(args.loop), STA_LOOP_GATE=args.gate)
        log = args.out / "loop_report.log"
        env["STA_PATH_REPORT"] = str(path_report)
        text = run_sta(ROOT / "scripts/sta/loop_report.tcl", env, log, args.timeout, args.threads)
        figures, lists, paths = parse_session(text, log)

        say(f"alignment loop of cancale_tile, {args.corner} corner, func mode, clk period {figures['clock_period']:.0f} ps")
        say(f"  netlist {args.netlist}")
        say(f"  parasitics {args.spef}")
        say(f"  loop registers {' '.join(args.loop)}: {figures['loop_registers']:.0f} found, "
            f"{args.registers} expected")
        say(f"  residue clock gate enable {args.gate}: "
            + ("found" if lists["loop_gate"] else "not found"))
        say("  loop paths: from the clock pin of a loop register to the data pin of a loop register"
            " or the clock gate enable, the worst path to each endpoint")
        say("  cells: every cell that drives the path, launching register included;"
            " depth: cells less the launching register")
        say()

        if figures["loop_registers"] < args.registers:
            misses.append(f"{figures['loop_registers']:.0f} loop registers found, {args.registers} expected")
        if not lists["loop_gate"]:
            misses.append(f"no clock gate enable {args.gate}")
        if lists["unparsed_annotation"]:
            misses.append(f"{len(lists['unparsed_annotation'])} names in the annotation report that match no port or pin,"
                          f" first {' '.join(lists['unparsed_annotation'][0])}")
        unannotated = figures["unannotated_with_loads"] + figures["annotation_partially_unannotated"]
        if unannotated > args.max_unannotated:
            misses.append(f"{unannotated:.0f} drivers without parasitics, {args.max_unannotated} allowed")

        # the gate's paths form a group of their own, so both groups are merged here
        paths.sort(key=lambda path: path[0])
        paths = paths[:args.paths]
        say(f"{'rank':>4} {'slack ps':>9} {'cells':>5} {'depth':>5} {'SLVT':>4} {'SLVT %':>6}  startpoint -> endpoint")
        for rank, (slack, cells, slvt, start, end) in enumerate(paths, 1):
            share = 100.0 * slvt / cells if cells else 0.0
            rows.append((rank, slack, cells, cells - 1, slvt, share, start, end))
            say(f"{rank:4d} {slack:9.2f} {cells:5d} {cells - 1:5d} {slvt:4d} {share:6.1f}  {start} -> {end}")
        if len(paths) < args.paths:
            misses.append(f"{len(paths)} loop paths found, {args.paths} required")
        negative = [row for row in rows if row[1] < 0]
        if negative:
            misses.append(f"{len(negative)} loop paths with negative slack, worst {negative[0][1]:.2f} ps")
        if rows:
            say(f"worst loop path {rows[0][1]:.2f} ps, {100.0 * rows[0][1] / figures['clock_period']:.1f}% of the period")
        read_path_report(path_report, rows[0][1] if rows else None)

        with open(args.out / "loop_report.csv", "w") as table:
            table.write("rank,slack_ps,cells,depth,slvt_cells,slvt_pct,startpoint,endpoint\n")
            for rank, slack, cells, depth, slvt, share, start, end in rows:
                table.write(f"{rank},{slack:.2f},{cells},{depth},{slvt},{share:.1f},{start},{end}\n")
    except (Miss, OSError, ValueError) as error:
        misses.append(str(error))

    say()
    for miss in misses:
        say(f"MISS {miss}")
    say(f"loop report {'FAIL' if misses else 'PASS'}")
    (args.out / "loop_report.txt").write_text("\n".join(lines) + "\n")
    write_record(args.record, args, figures, rows, misses, revision, path_report)
    print(f"record {args.record}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
