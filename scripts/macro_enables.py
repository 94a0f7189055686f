#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_enables.py  Memory enables in idle and on valid accesses
# ----------------------------------------------------------------------------
# python3 scripts/macro_enables.py [--build build/physchk/power]
#   [--replace rtl/FILE.sv=STAND_IN.sv]

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_trace  # noqa: E402

MEMORIES = 24
RUNS = ("power", "workload", "mbist")

failures = []


def fail(message):
    failures.append(message)


def counts(text, run):
    found = {}
    for match in re.finditer(r"^ENABLES (\S+) (.*)$", text, re.M):
        fields = match.group(2).split()
        found[match.group(1)] = {name: int(value) for name, value in zip(fields[0::2], fields[1::2])}
    if len(found) != MEMORIES:
        raise bench_trace.BenchError(f"run {run}: {len(found)} memory monitors reported, expected {MEMORIES}")
    for line in re.findall(r"^ENABLE_INVALID .*$", text, re.M):
        print(f"  {run}: {line}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/physchk/power")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--replace", action="append", default=[], help="SOURCE=STAND_IN, for a broken design")
    arguments = parser.parse_args()
    folder = Path(arguments.build).resolve()
    replace = dict(item.split("=", 1) for item in arguments.replace)

    try:
        binary = bench_trace.build(folder, arguments.jobs, replace)

        # Idle window from the power run, then the counts inside it
        first = bench_trace.run(binary, "power", folder / "enables_windows.log")
        start, end = bench_trace.window(bench_trace.figures(first), "idle_start_ns", "idle_end_ns", "run power")
        monitors = {}
        for run in RUNS:
            plusargs = [f"+idle_start_ns={start}", f"+idle_end_ns={end}"] if run == "power" else []
            text = bench_trace.run(binary, run, folder / f"enables_{run}.log", plusargs)
            if "BENCH PASS" not in text:
                print(f"note: run {run} did not end with BENCH PASS, see {folder / f'enables_{run}.log'}")
            monitors[run] = counts(text, run)
    except (bench_trace.BenchError, subprocess.TimeoutExpired, OSError) as error:
        fail(str(error))
        monitors = {}

    if monitors:
        print(f"idle window {start:.1f} to {end:.1f} ns")
        print(f"{'memory':52s} {'idle cycles':>11s} {'idle wen':>8s} {'idle ren':>8s} "
              f"{'writes':>8s} {'reads':>8s} {'invalid':>8s}")
        for name in sorted(monitors["power"]):
            idle = monitors["power"][name]
            writes = sum(monitors[run][name]["writes"] for run in RUNS)
            reads = sum(monitors[run][name]["reads"] for run in RUNS)
            invalid = sum(monitors[run][name]["invalid_writes"] + monitors[run][name]["invalid_reads"] for run in RUNS)
            label = name.removeprefix("power_trace_top.tb.dut.")
            print(f"{label:52s} {idle['idle_cycles']:11d} {idle['idle_writes']:8d} {idle['idle_reads']:8d} "
                  f"{writes:8d} {reads:8d} {invalid:8d}")
            if idle["idle_cycles"] == 0:
                fail(f"{label}: the idle window holds no clock edge")
            if idle["idle_writes"] or idle["idle_reads"]:
                fail(f"{label}: enabled in {idle['idle_writes']} write and {idle['idle_reads']} read cycles of idle")
            if invalid:
                fail(f"{label}: {invalid} enables without a valid access")
            if writes == 0 or reads == 0:
                fail(f"{label}: never written or never read, so validity is unchecked")

    for message in failures:
        print(f"FAIL {message}")
    print(f"macro_enables: {'PASS' if not failures else f'FAIL ({len(failures)})'}")
    sys.exit(1 if failures else 0)


main()
