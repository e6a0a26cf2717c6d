#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import shutil
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, SRAM_MODEL, CheckError, liberty_files, read_liberty, resolve, run, write_cell_models

TESTS = {"core": "sweep_core", "apb": "sweep_apb", "both": "sweep_both"}
PCLK_PERIOD_NS = 10.0

CUT = re.compile(r"SWEEP cut (\d+) segment (\d+) reset (\w+) clock (\w+) offset (\w+): (\d+) clk edges, (\d+) pclk edges "
                 r"after the toggle, (-?\d+) beats and (\d+) line requests outstanding")
DONE = re.compile(r"SWEEP cut (\d+) done: COMMIT_BUSY (seen clear|not seen clear) when the reset asserted, "
                  r"first access set up at pclk edge (\d+)")
WINDOW = re.compile(r"SWEEP window (\d+) segment (\d+): COMMIT_BUSY read 0 at (\d+) clk edges, (\d+) pclk edges")
OUTCOME = re.compile(r"SWEEP segment (\d+): beats match (.*)")
OUTCOMES = {"beats.hex, commit carried out": "carried", "beats_alt.hex, commit lost": "lost", "both files": "both"}
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:L|R|SL|SRAM))\b")


def build(args, work):
    with open(resolve("design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    replaced = dict(item.split("=", 1) for item in args.replace)
    sources = []
    for path in design["files"] + bench["files"]:
        source = resolve(replaced.pop(path, path))
        if not os.path.isfile(source):
            raise CheckError(f"source {source} not found")
        sources.append(source)
    if replaced:
        raise CheckError("--replace names files that design.json does not list: " + " ".join(replaced))

    # kit cells behind the wrappers get models from the Liberty functions
    cells = set()
    for source in sources:
        with open(source) as handle:
            cells.update(KIT_CELL.findall(handle.read()))
    cell_models = os.path.join(work, "cell_models.v")
    write_cell_models(read_liberty(liberty_files(), cells), cell_models)

    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "--Mdir", objects, "--top-module", bench["top"], "-o", "bench",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-CFLAGS", "-O1", "--output-split", "20000",
               cell_models, SRAM_MODEL] + sources
    status, _ = run(command, os.path.join(work, "build.log"), 3600)
    executable = os.path.join(objects, "bench")
    if status != 0 or not os.path.isfile(executable):
        raise CheckError(f"verilator failed, see {work}/build.log")
    return executable, design["clocks"][0]["period_ns"]


def simulate(executable, period_ns, work, args, kind, seed, clock=None, offset=None):
    measuring = offset is None
    name = f"{kind}_seed{seed}_" + ("measure" if measuring else f"{clock}_{offset}")

    # every run starts from its own random state
    start = 1 + 100000 * list(TESTS).index(kind) + 10000 * seed + (0 if measuring else 1000 * (clock == "pclk") + offset + 1)
    command = [executable, f"+verilator+seed+{start}", "+verilator+rand+reset+2", f"+test={TESTS[kind]}", f"+seed={seed}"]
    if not measuring:
        command += [f"+sweep_clock={clock}", f"+sweep_offset={offset}"]
    command.append(f"+period_ns={period_ns}")
    log = os.path.join(work, "runs", name + ".log")
    result = {"kind": kind, "seed": seed, "clock": clock or "", "offset": "measure" if measuring else offset,
              "start": start, "cuts": [], "windows": [], "busy": "", "commits": "", "result": "miss", "reason": "",
              "seconds": 0.0, "log": log}
    started = time.time()
    try:
        status, output = run(command, log, args.timeout)
    except CheckError as error:
        result["reason"] = str(error)
        result["seconds"] = time.time() - started
        return result
    result["seconds"] = time.time() - started

    lines = output.splitlines()[1:]
    cuts = [match.groups() for match in map(CUT.match, lines) if match]
    done = [match.groups() for match in map(DONE.match, lines) if match]
    result["cuts"] = cuts
    result["windows"] = [(int(match.group(3)), int(match.group(4))) for match in map(WINDOW.match, lines) if match]
    result["busy"] = " ".join("clear" if busy == "seen clear" else "set" for _, busy, _ in done)
    result["commits"] = " ".join(OUTCOMES.get(match.group(2), "unknown") for match in map(OUTCOME.match, lines) if match)

    reasons = []
    if status != 0:
        reasons.append(f"exit status {status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in output:
        reasons.append("no BENCH PASS")
    reasons += [line for line in lines if line.startswith(("ERROR", "%Error", "BENCH FAIL"))][:3]
    if len(done) != len(cuts):
        reasons.append(f"{len(done)} of {len(cuts)} cuts finished")
    if any(edge not in ("1", "2") for _, _, edge in done):
        reasons.append("an access after a release was not set up at the first or second pclk edge")
    if measuring:
        if not cuts or len(result["windows"]) != len(cuts):
            reasons.append(f"{len(cuts)} cuts and {len(result['windows'])} measured windows")
    else:
        expected = args.expected_cuts[(kind, seed)]
        if len(cuts) != expected:
            reasons.append(f"{len(cuts)} cuts, expected {expected}")
        for cut in cuts:
            edges = int(cut[5]) if clock == "clk" else int(cut[6])
            if cut[2] != kind or cut[3] != clock or cut[4] != str(offset) or edges != offset:
                reasons.append(f"cut {cut[0]} landed {edges} {clock} edges after the toggle, not {offset}")
    if reasons:
        result["reason"] = "; ".join(reasons)
    else:
        result["result"] = "pass"
    return result


def ranges(values):
    spans = []
    for value in sorted(values):
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans) or "none"


def main():
    parser = argparse.ArgumentParser(description="reset sweep of the testbench over the commit transfer")
    parser.add_argument("--work", default="build/reset_sweep")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each simulation")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2], help="the testbench's seeds for traffic")
    parser.add_argument("--kinds", nargs="+", choices=list(TESTS), default=list(TESTS))
    parser.add_argument("--clocks", nargs="+", choices=("clk", "pclk"), default=["clk", "pclk"])
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of a file of design.json (to show that the sweep fails)")
    args = parser.parse_args()

    work = resolve(args.work)
    shutil.rmtree(os.path.join(work, "runs"), ignore_errors=True)
    os.makedirs(os.path.join(work, "runs"))
    os.chdir(ROOT)
    started = time.time()
    executable, period_ns = build(args, work)
    built = time.time()
    print(f"testbench built in {built - started:.0f} s")

    # The offsets run from the toggle to one pclk period past the STATUS read
    # that first returns COMMIT_BUSY at 0, in runs whose reset comes after it.
    pairs = [(kind, seed) for kind in args.kinds for seed in args.seeds]
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        measured = list(pool.map(lambda pair: simulate(executable, period_ns, work, args, *pair), pairs))
    results = list(measured)
    margin = math.ceil(PCLK_PERIOD_NS / period_ns)
    plan = []
    args.expected_cuts = {}
    for result in measured:
        kind, seed = result["kind"], result["seed"]
        if result["result"] != "pass":
            print(f"{kind} seed {seed}: the measuring run failed ({result['reason']}), see {result['log']}")
            continue
        args.expected_cuts[(kind, seed)] = len(result["cuts"])
        windows = ", ".join(f"{clk}/{pclk}" for clk, pclk in result["windows"])
        print(f"{kind} seed {seed}: {len(result['cuts'])} cuts, COMMIT_BUSY read 0 at {windows} clk/pclk edges "
              "after the toggle")
        last_clk = max(clk for clk, _ in result["windows"]) + margin
        last_pclk = max(pclk for _, pclk in result["windows"]) + 1
        for clock, last in (("clk", last_clk), ("pclk", last_pclk)):
            if clock in args.clocks:
                plan += [(kind, seed, clock, offset) for offset in range(last + 1)]

    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        results += list(pool.map(lambda item: simulate(executable, period_ns, work, args, *item), plan))

    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["reset", "seed", "clock", "offset", "start_seed", "result", "cuts", "clk_edges", "pclk_edges",
                         "beats_outstanding", "requests_outstanding", "busy_at_reset", "commits", "seconds", "reason"])
        for result in results:
            cuts = result["cuts"]
            writer.writerow([result["kind"], result["seed"], result["clock"], result["offset"], result["start"],
                             result["result"], len(cuts), " ".join(cut[5] for cut in cuts),
                             " ".join(cut[6] for cut in cuts), " ".join(cut[7] for cut in cuts),
                             " ".join(cut[8] for cut in cuts), result["busy"], result["commits"],
                             f"{result['seconds']:.1f}", result["reason"]])

    print(f"{'reset':6} {'seed':>4} {'clock':6} {'offsets':>8} {'runs':>5} {'pass':>5} {'miss':>5}  missed offsets")
    groups = []
    for kind in args.kinds:
        for seed in args.seeds:
            for clock in args.clocks:
                group = [result for result in results
                         if result["kind"] == kind and result["seed"] == seed and result["clock"] == clock]
                if not group:
                    print(f"{kind:6} {seed:4} {clock:6} {'-':>8} {0:5} {0:5} {0:5}  not run")
                    continue
                missed = [result["offset"] for result in group if result["result"] != "pass"]
                span = f"0-{max(result['offset'] for result in group)}"
                print(f"{kind:6} {seed:4} {clock:6} {span:>8} {len(group):5} {len(group) - len(missed):5} "
                      f"{len(missed):5}  {ranges(missed) if missed else ''}")
                groups.append((kind, seed, clock, group))

    # where the reset fell, as each run saw it
    for kind, seed, clock, group in groups:
        cuts = [cut for result in group for cut in result["cuts"]]
        beats = [int(cut[7]) for cut in cuts]
        requests = [int(cut[8]) for cut in cuts]
        clear = [result["offset"] for result in group if result["busy"].split()[:1] == ["clear"]]
        line = (f"{kind} seed {seed} {clock}: {len(cuts)} cuts with {min(beats, default=0)} to {max(beats, default=0)} "
                f"beats and {min(requests, default=0)} to {max(requests, default=0)} line requests outstanding, "
                f"COMMIT_BUSY read 0 before the first cut's reset at offsets {ranges(clear)}")
        if kind == "apb":
            lost = [result["offset"] for result in group if result["commits"].split()[:1] == ["lost"]]
            line += f", first cut's commit lost at offsets {ranges(lost)}"
        print(line)

    misses = [result for result in results if result["result"] != "pass"]
    for result in misses[:20]:
        print(f"miss {result['kind']} seed {result['seed']} {result['clock']} {result['offset']}: {result['reason']} "
              f"({result['log']})")
    print(f"{len(results)} simulations in {time.time() - built:.0f} s, results in {work}/results.csv")
    if misses or len(measured) != len(pairs) or not plan:
        raise CheckError(f"{len(misses)} of {len(results)} simulations missed")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"RESET SWEEP FAIL: {error}")
        sys.exit(1)
    print("RESET SWEEP PASS")
