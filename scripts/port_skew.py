#!/usr/bin/env python3
"""Clock arrival at the top's filter-port registers and at the tiles' clock pins, against the skew limit."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP_RESULTS = "build/top/results/asap7/cancale_tex/base"
TILE_RESULTS = "build/tile/results/asap7/cancale_tile/base"

# STA-1212 flags lines of the ASAP7 libraries, ORD-2056 the SRAM's Liberty,
# which has no LEF at the top, and STA-1010 the asynchronous clock pair
KNOWN_WARNINGS = {"STA-1212", "ORD-2056", "STA-1010"}

NUMBER_KEYS = {
    "annotation_unannotated", "annotation_partially_unannotated", "floating_drivers",
    "unannotated_with_loads", "output_ports", "input_ports",
}
LIST_KEYS = {"unannotated_driver", "unparsed_annotation", "launch", "launch_not_register", "capture",
             "capture_not_register", "block_clock"}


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
        if line.startswith("Error") or line.startswith("[ERROR"):
            raise Miss(f"{log}: {line}")
        found = re.match(r"\[WARNING (\S+)\]", line)
        if found and found.group(1) not in KNOWN_WARNINGS:
            warnings.append(line)
        if not line.startswith("result "):
            continue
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
    for key, size in (("launch", 3), ("capture", 3), ("block_clock", 2)):
        for fields in lists[key]:
            if len(fields) != size:
                raise Miss(f"{log}: unparsed {key} {' '.join(fields)}")
    return figures, lists, warnings


def arrival(value):
    return None if value == "none" else float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, default=ROOT / TOP_RESULTS / "6_final.odb")
    parser.add_argument("--spef", type=Path, default=ROOT / TOP_RESULTS / "6_final.spef")
    parser.add_argument("--no-spef", action="store_true",
                        help="estimate parasitics from placement (clock tree database)")
    parser.add_argument("--tile-views", type=Path, default=ROOT / TILE_RESULTS,
                        help="folder of cancale_tile_CORNER.lib")
    parser.add_argument("--outputs", default="tex_valid tex_data[*]")
    parser.add_argument("--inputs", default="tex_ready")
    parser.add_argument("--blocks", default="u_tile_*/clk", help="clock pins of the blocks")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--limit", type=float, default=80.0, help="largest skew in ps")
    parser.add_argument("--max-unannotated", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", type=Path, default=ROOT / "build/sta_own/port_skew")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lines = []
    misses = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        views = {corner: args.tile_views / f"cancale_tile_{corner}.lib" for corner in args.corners}
        inputs = [args.odb, *views.values()] + ([] if args.no_spef else [args.spef])
        inputs += [ROOT / f"constraints/top/{mode}.sdc" for mode in args.modes]
        absent = [str(path) for path in inputs if not path.is_file()]
        if absent:
            raise Miss("missing " + ", ".join(absent))

        # the top is rebuilt in place, so its database is read from a copy
        odb = args.out / "cancale_tex.odb"
        shutil.copyfile(args.odb, odb)
        spef = None
        if not args.no_spef:
            spef = args.out / "cancale_tex.spef"
            shutil.copyfile(args.spef, spef)

        env = dict(os.environ)
        for name in ("SCAN_CONTROLS_FREE", "TIMING_VIEW", "STA_SPEF"):
            env.pop(name, None)
        env.update(STA_ODB=str(odb), STA_OUTPUTS=args.outputs, STA_INPUTS=args.inputs,
                   STA_BLOCK_CLOCKS=args.blocks)
        if spef:
            env["STA_SPEF"] = str(spef)

        say(f"clock arrival at the filter-port registers of {args.odb}")
        say(f"  parasitics {'estimated from placement (--no-spef), not sign-off' if args.no_spef else args.spef}")
        say(f"  registers that launch {args.outputs} or capture {args.inputs}")
        say("  arrival: midway between the early and the late rise arrival at the clock pin, ps")
        say("  shift: test_mode is left free so that gated registers stay clocked (scripts/sta/constraints.tcl)")
        say()

        summary = []
        details = []
        for mode in args.modes:
            for corner in args.corners:
                name = f"{mode}_{corner}"
                session_env = dict(env, STA_MODE=mode, STA_CORNER=corner, STA_EXTRA_LIBS=str(views[corner]),
                                   STA_SDC=str(ROOT / f"constraints/top/{mode}.sdc"))
                log = args.out / f"{name}.log"
                text = run_tool(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                 str(ROOT / "scripts/sta/port_skew.tcl")], session_env, log, args.timeout)
                figures, lists, warnings = parse_session(text, log)
                if warnings:
                    misses.append(f"{name}: {len(warnings)} tool warnings, first: {warnings[0]}")
                if lists["unparsed_annotation"]:
                    misses.append(f"{name}: unparsed annotation report line {lists['unparsed_annotation'][0][0]}")
                unannotated = figures["unannotated_with_loads"] + figures["annotation_partially_unannotated"]
                if not args.no_spef and unannotated > args.max_unannotated:
                    misses.append(f"{name}: {unannotated:.0f} drivers without parasitics, "
                                  f"{args.max_unannotated} allowed")

                # every filter output has a launching register, and every input a capturing one
                registers = {}
                launched = set()
                for port, pin, value in lists["launch"]:
                    registers[pin] = arrival(value)
                    launched.add(port)
                captured = set()
                for port, pin, value in lists["capture"]:
                    registers[pin] = arrival(value)
                    captured.add(port)
                ports = figures["output_ports"] + figures["input_ports"]
                if figures["output_ports"] == 0 or figures["input_ports"] == 0:
                    misses.append(f"{name}: no port matches {args.outputs} or {args.inputs}")
                if len(launched) < figures["output_ports"]:
                    misses.append(f"{name}: {len(launched)} of {figures['output_ports']:.0f} filter outputs "
                                  "have a launching register")
                if len(captured) < figures["input_ports"]:
                    misses.append(f"{name}: {len(captured)} of {figures['input_ports']:.0f} filter inputs "
                                  "have a capturing register")
                if len(registers) < ports:
                    misses.append(f"{name}: {len(registers)} filter-port registers, "
                                  f"at least {ports:.0f} expected from the port count")
                unclocked = sorted(pin for pin, value in registers.items() if value is None)
                if unclocked:
                    misses.append(f"{name}: {len(unclocked)} filter-port registers without a clock, "
                                  f"first {unclocked[0]}")
                times = [value for value in registers.values() if value is not None]
                if not times:
                    misses.append(f"{name}: no clock arrival at any filter-port register")
                    continue
                earliest = min(registers, key=lambda pin: registers[pin] if registers[pin] is not None else 1e9)
                latest = max(registers, key=lambda pin: registers[pin] if registers[pin] is not None else -1e9)
                skew = max(times) - min(times)
                if skew > args.limit:
                    misses.append(f"{name}: skew {skew:.1f} ps at the filter-port registers, limit {args.limit} ps")
                blocks = {pin: arrival(value) for pin, value in lists["block_clock"]}
                if not blocks or any(value is None for value in blocks.values()):
                    misses.append(f"{name}: a block clock pin {args.blocks} has no arrival or none was found")
                summary.append((mode, corner, len(registers), min(times), max(times), skew, blocks))
                details.append((name, earliest, registers[earliest], latest, registers[latest],
                                lists["launch_not_register"], lists["capture_not_register"], blocks))

        say(f"{'mode':6} {'corner':8} {'registers':>9} {'earliest':>9} {'latest':>9} {'skew':>7} {'limit':>6}"
            f" {'tiles min':>9} {'tiles max':>9}")
        for mode, corner, count, low, high, skew, blocks in summary:
            known = [value for value in blocks.values() if value is not None]
            tile_low = f"{min(known):9.1f}" if known else f"{'-':>9}"
            tile_high = f"{max(known):9.1f}" if known else f"{'-':>9}"
            say(f"{mode:6} {corner:8} {count:9d} {low:9.1f} {high:9.1f} {skew:7.1f} {args.limit:6.1f}"
                f" {tile_low} {tile_high}")
        for name, earliest, low, latest, high, loose_launch, loose_capture, blocks in details:
            say()
            say(f"{name}: earliest {earliest} {low:.1f} ps, latest {latest} {high:.1f} ps")
            for port, start in loose_launch:
                say(f"  {port} is also reached from {start}, which is no register")
            for port, end in loose_capture:
                say(f"  {port} also reaches {end}, which is no register")
            for pin, value in sorted(blocks.items()):
                say(f"  tile clock pin {pin} " + ("no arrival" if value is None else f"{value:.1f} ps"))

        with open(args.out / "port_skew.csv", "w") as table:
            table.write("mode,corner,registers,earliest_ps,latest_ps,skew_ps,tile_earliest_ps,tile_latest_ps\n")
            for mode, corner, count, low, high, skew, blocks in summary:
                known = [value for value in blocks.values() if value is not None] or [float("nan")]
                table.write(f"{mode},{corner},{count},{low:.2f},{high:.2f},{skew:.2f},"
                            f"{min(known):.2f},{max(known):.2f}\n")
    except (Miss, OSError, ValueError) as error:
        misses.append(str(error))

    say()
    for miss in misses:
        say(f"MISS {miss}")
    verdict = "FAIL" if misses else "PASS"
    if args.no_spef and not misses:
        verdict = "PASS on estimated parasitics"
    say(f"filter-port skew {verdict}")
    (args.out / "port_skew.txt").write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
