#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
import time
from pathlib import Path

from xprop_check import MEMORY_MODELS, ROOT, CheckError, apply_swaps, design_sources, rtl_cell_models, simulate

LEVEL = "girona_ed"
LANES = 8
# back-to-back rows of the monitor, the last for events with a hit in either table at the nearer spacing
TABLES = ("transition", "interval", "either")
ROW_NAMES = {"transition": "transition bins", "interval": "interval bins", "either": "events, either table"}
SPACINGS = 15
DEPTH = 5
BENCH_TOP = "event_latency_tb"
BENCH_FILES = ("tests/latency/event_latency_monitor.sv", "tests/latency/event_latency_tb.sv")
DEFAULT_TESTS = ("workload", "errors", "clear")
# runs whose hits on one bin must reach every spacing up to the bank's depth in both tables
BACK_TO_BACK = ("workload", "errors")

RESULT_LINE = re.compile(
    r"LATENCY (?:"
    r"LIMIT (?P<limit>\d+)"
    r"|LANE (?P<lane>\d+) events (?P<events>\d+) written (?P<written>\d+) cancelled (?P<cancelled_written>\d+) "
    r"(?P<cancelled_unwritten>\d+) other (?P<other>\d+) min (?P<min>-?\d+) max (?P<max>-?\d+) "
    r"checked (?P<checked>\d+) wrong (?P<wrong>\d+) over (?P<over>\d+) lost (?P<lost>\d+) "
    r"waiting (?P<waiting>\d+)"
    r"|CYCLES (?P<cycles_lane>\d+)(?P<cycles>(?: \d+:\d+)*)"
    r"|HITS (?P<hits_lane>\d+) (?P<table>transition|interval|either)(?P<hits>(?: \d+){%d})"
    r"|FAIL lane (?P<fail_lane>\d+): (?P<message>.*)"
    r"|END edges (?P<edges>\d+) in_flight (?P<in_flight>\d+) failures (?P<failures>\d+)"
    r")$" % SPACINGS
)
# faults that a bad case must show, by the lane figure that counts them
EXPECTATIONS = {
    "over-limit": ("over", "events written over the limit"),
    "wrong-count": ("wrong", "macro writes with a wrong bin or count"),
}
BENCH_LINE = re.compile(r"BENCH (PASS|FAIL)")


class Run:
    def __init__(self):
        self.limit = None
        self.lanes = {}
        self.cycles = {}
        self.hits = {}
        self.failures = []
        self.end = None
        self.bench = None


def parse_log(text):
    run = Run()
    for line in text.splitlines():
        bench = BENCH_LINE.fullmatch(line.strip())
        if bench:
            # the bench prints FAIL at its first failure as well as at the end
            run.bench = "fail" if run.bench == "fail" else bench.group(1).lower()
        position = line.find("LATENCY ")
        if position < 0:
            continue
        match = RESULT_LINE.fullmatch(line[position:].rstrip())
        if not match:
            raise CheckError(f"unparsed result line: {line}")
        if match["limit"]:
            run.limit = int(match["limit"])
        elif match["lane"]:
            run.lanes[int(match["lane"])] = {key: int(match[key]) for key in (
                "events", "written", "cancelled_written", "cancelled_unwritten", "other", "min", "max", "checked",
                "wrong", "over", "lost", "waiting")}
        elif match["cycles_lane"]:
            pairs = [pair.split(":") for pair in match["cycles"].split()]
            run.cycles[int(match["cycles_lane"])] = {int(latency): int(count) for latency, count in pairs}
        elif match["hits_lane"]:
            run.hits[(int(match["hits_lane"]), match["table"])] = [int(count) for count in match["hits"].split()]
        elif match["fail_lane"]:
            run.failures.append(f"lane {match['fail_lane']}: {match['message']}")
        else:
            run.end = (int(match["edges"]), int(match["in_flight"]), int(match["failures"]))
    return run


# incomplete or inconsistent figures make the run unreadable, not passed
def validate(run, limit):
    if run.end is None:
        raise CheckError("the simulation ended without the monitor's summary")
    if run.limit != limit:
        raise CheckError(f"the monitor ran with limit {run.limit}, not {limit}")
    for lane in range(LANES):
        if lane not in run.lanes or lane not in run.cycles:
            raise CheckError(f"no figures for lane {lane}")
        for table in TABLES:
            if (lane, table) not in run.hits:
                raise CheckError(f"no back-to-back figures for lane {lane}, {table}")
        figures = run.lanes[lane]
        if figures["events"] == 0:
            raise CheckError(f"lane {lane} sent no bin event")
        if figures["written"] + figures["cancelled_unwritten"] + figures["lost"] + figures["waiting"] \
                != figures["events"]:
            raise CheckError(f"lane {lane}: events, writes, cancelled, lost and waiting do not add up")
        if sum(run.cycles[lane].values()) != figures["written"] or figures["checked"] != 2 * figures["written"]:
            raise CheckError(f"lane {lane}: the latency figures do not match the writes")
        if figures["written"] and (figures["min"] != min(run.cycles[lane]) or figures["max"] != max(run.cycles[lane])):
            raise CheckError(f"lane {lane}: minimum and maximum do not match the latencies")
    if run.end[2] < len(run.failures) or (run.end[2] == 0) != (not run.failures):
        raise CheckError("the failures printed and the failures counted disagree")
    if run.bench is None:
        raise CheckError("the bench printed no verdict")


def file_list(swaps, out):
    design = json.loads((ROOT / "designs" / f"{LEVEL}.json").read_text())
    cells = rtl_cell_models(out)
    memories = [ROOT / name for name in MEMORY_MODELS]
    sources = apply_swaps(design_sources(LEVEL), [ROOT / swap for swap in swaps])
    bench = [ROOT / name for name in design["bench"]["files"]] + [ROOT / name for name in BENCH_FILES]
    files = cells + memories + sources + bench
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing input {path}")
    return files, design["bench"]["plusargs"]


def run_name(test, swaps):
    return "_".join([test] + [Path(swap).stem for swap in swaps])


def spacing_text(counts):
    text = " ".join(f"{spacing}:{counts[spacing - 1]}" for spacing in range(1, DEPTH + 1))
    more = sum(counts[DEPTH:])
    return text + (f" more:{more}" if more else "")


def report(name, run, seconds):
    lanes = [run.lanes[lane] for lane in range(LANES)]
    written = sum(figures["written"] for figures in lanes)
    extremes = [figures for figures in lanes if figures["written"]]
    overall = (min(figures["min"] for figures in extremes), max(figures["max"] for figures in extremes)) \
        if extremes else (None, None)
    print(f"event latency {name}: {sum(figures['events'] for figures in lanes)} bin events, {written} written, "
          f"latency {overall[0]} to {overall[1]} cycles (limit {run.limit}), "
          f"{sum(figures['wrong'] for figures in lanes)} wrong counts in {sum(figures['checked'] for figures in lanes)} "
          f"macro writes, {sum(figures['cancelled_written'] + figures['cancelled_unwritten'] for figures in lanes)} "
          f"cancelled by a clear or reset, {sum(figures['other'] for figures in lanes)} other events, "
          f"{run.end[0]} core cycles, {seconds:.1f} s")
    for lane, figures in enumerate(lanes):
        cycles = " ".join(f"{latency}:{count}" for latency, count in sorted(run.cycles[lane].items()))
        print(f"  lane {lane}: {figures['events']} bin events, {figures['written']} written, "
              f"min {figures['min']} max {figures['max']} cycles ({cycles or 'none'}), "
              f"{figures['cancelled_written'] + figures['cancelled_unwritten']} cancelled, "
              f"{figures['wrong']} wrong counts")
    totals = {}
    for table in TABLES:
        totals[table] = [sum(run.hits[(lane, table)][index] for lane in range(LANES)) for index in range(SPACINGS)]
        print(f"  back-to-back hits, {ROW_NAMES[table]}, by spacing in cycles: {spacing_text(totals[table])}")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Event-to-write latency and exact counting of the histogram banks.")
    parser.add_argument("--sim", default=os.environ.get("SIM", ""), help="simulator command (default: $SIM)")
    parser.add_argument("--test", action="append", default=[], help="bench test to run (default: "
                        + ", ".join(DEFAULT_TESTS) + ")")
    parser.add_argument("--swap", action="append", default=[], help="RTL file that replaces the source of its module")
    parser.add_argument("--limit", type=int, default=6, help="most core cycles from a lane's output to the write")
    parser.add_argument("--expect", choices=sorted(EXPECTATIONS),
                        help="the run passes only if it ends and finds this fault (bad cases)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds a run")
    parser.add_argument("--out", default="build/event_latency", help="folder for file lists and logs")
    args = parser.parse_args()

    tests = args.test or list(DEFAULT_TESTS)
    status = 0
    try:
        command = shlex.split(args.sim)
        if not command:
            raise CheckError("no simulator command: give --sim or set SIM")
        out = Path(args.out)
        out = out if out.is_absolute() else ROOT / out
        out.mkdir(parents=True, exist_ok=True)
        files, plusargs = file_list(args.swap, out)
        for test in tests:
            if f"+test={test}" not in plusargs:
                raise CheckError(f"the design file's bench has no run +test={test}")
    except CheckError as error:
        print(f"event latency: cannot run: {error}")
        return 1

    passed = []
    for test in tests:
        name = run_name(test, args.swap)
        try:
            listing = out / f"{name}.f"
            listing.write_text("// Generated by scripts/event_latency.py\n" + "".join(f"{path}\n" for path in files))
            log = out / f"{name}.log"
            arguments = ["-f", str(listing), "--top", BENCH_TOP, "--seed", str(args.seed), f"+test={test}",
                         f"+latency_limit={args.limit}"]
            start = time.monotonic()
            returncode, text = simulate(command + arguments, args.timeout, log)
            seconds = time.monotonic() - start
            try:
                run = parse_log(text)
                validate(run, args.limit)
            except CheckError as error:
                tail = "\n".join(text.splitlines()[-20:])
                raise CheckError(f"{error} (exit {returncode}, log {log})\n{tail}")
            if run.failures and returncode == 0:
                raise CheckError(f"failures reported but the simulator exited 0, log {log}")
            if not run.failures and run.bench == "pass" and returncode != 0:
                raise CheckError(f"the simulator exited {returncode} with no failure, log {log}")
        except CheckError as error:
            print(f"event latency {name}: cannot run: {error}")
            status = 1
            continue

        # a bad case shows its first failure; a real run every one that the monitor printed
        for failure in run.failures[:1] if args.expect else run.failures:
            print(f"FAIL {failure}")
        totals = report(name, run, seconds)
        if args.expect:
            key, what = EXPECTATIONS[args.expect]
            found = sum(run.lanes[lane][key] for lane in range(LANES))
            if found == 0:
                print(f"event latency {name}: bad case not rejected, no {what}")
                status = 1
            else:
                print(f"event latency {name}: bad case rejected as expected, {found} {what}")
            continue
        if run.failures:
            print(f"event latency {name}: FAILED, {run.end[2]} failures, log {log}")
            status = 1
            continue
        if run.bench != "pass":
            print(f"event latency {name}: FAILED, the bench itself failed, log {log}")
            status = 1
            continue
        missing = [f"{table} at {', '.join(str(spacing) for spacing in spacings)}" for table, spacings in (
            (table, [spacing for spacing in range(1, DEPTH + 1) if totals[table][spacing - 1] == 0])
            for table in TABLES[:2] if test in BACK_TO_BACK) if spacings]
        if missing:
            print(f"event latency {name}: FAILED, no back-to-back hits on one bin at some spacings: "
                  f"{'; '.join(missing)}")
            status = 1
            continue
        if not any(totals["either"][:DEPTH]):
            print(f"event latency {name}: no back-to-back hits in this run: no bin event met an earlier event of "
                  f"its lane to the same bin still in flight")
        print(f"event latency {name}: passed")
        passed.append(run)
    lanes = [run.lanes[lane] for run in passed for lane in range(LANES) if run.lanes[lane]["written"]]
    if len(passed) > 1 and lanes:
        print(f"event latency: {len(passed)} runs passed, {sum(figures['written'] for figures in lanes)} events "
              f"written {min(figures['min'] for figures in lanes)} to {max(figures['max'] for figures in lanes)} "
              f"cycles after they left their lanes (limit {args.limit})")
    return status


if __name__ == "__main__":
    sys.exit(main())
