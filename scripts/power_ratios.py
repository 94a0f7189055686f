#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratios.py  Idle and partial-load power against full load
# ----------------------------------------------------------------------------
# python3 scripts/power_ratios.py --top-netlist TOP.v --phy-netlist PHY.v \
#   [--top-spef TOP.spef --phy-spef PHY.spef] [--build build/physchk/power]

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bench_trace  # noqa: E402

# ============================================================================
# Targets
# ============================================================================

IDLE_RATIO_MAX = 0.15
PARTIAL_RATIO_MAX = 0.35
MEMORY_MW = 4.0                    # per enabled memory, the requirements' estimate
MEMORIES = 24
ANNOTATED_MIN = 0.90               # registers that take their activity from the simulation

WINDOWS = {
    "load":    ("workload", "load_start_ns", "load_end_ns"),
    "idle":    ("power", "idle_start_ns", "idle_end_ns"),
    "partial": ("power", "partial_start_ns", "partial_end_ns"),
}

failures = []


def fail(message):
    failures.append(message)


# ============================================================================
# Activity
# ============================================================================

def read_saif(path, window_ns, scope=("power_trace_top", "tb", "dut")):
    """Duty and toggle count of every bit under the design, keyed by its RTL
    path. The simulator starts the counts at the window but not the duration,
    so the window length comes from the caller."""
    window_ps = window_ns * 1000.0
    activity = {}
    stack = []
    net = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            stack.append(stripped.split()[1])
        elif stripped in ("(NET", "(SAIFILE"):
            stack.append(stripped)
        elif stripped == ")":
            if not stack:
                raise bench_trace.BenchError(f"{path}:{number}: unbalanced parenthesis")
            stack.pop()
        elif stack and stack[-1] == "(NET":
            found = net.match(line)
            if not found:
                raise bench_trace.BenchError(f"{path}:{number}: unparsed line")
            if tuple(stack[1:1 + len(scope)]) == scope:
                instances = [name for name in stack[1 + len(scope):] if not name.startswith("(")]
                key = ".".join(instances + [found.group(1).replace("\\", "")])
                activity[key] = (int(found.group(2)) / window_ps, int(found.group(3)))
        elif not (stripped.startswith("(") and stripped.endswith(")")) and stripped and not stripped.startswith("//"):
            raise bench_trace.BenchError(f"{path}:{number}: unparsed line")
    if stack:
        raise bench_trace.BenchError(f"{path}: truncated ({len(stack)} scopes open)")
    if not activity:
        raise bench_trace.BenchError(f"{path}: no signal under {'.'.join(scope)}")
    return activity


def enabled_memories(activity):
    memories = set()
    for key, (duty, toggles) in activity.items():
        found = re.match(r"(.*\.u_memory(?:_even|_odd)?)\.(write_enable|read_enable)$", key)
        if found:
            if duty > 0 or toggles > 0:
                memories.add(found.group(1))
            else:
                memories.add(found.group(1) + " off")
    on = {name for name in memories if not name.endswith(" off")}
    seen = {name.removesuffix(" off") for name in memories}
    if len(seen) != MEMORIES:
        raise bench_trace.BenchError(f"found {len(seen)} memory wrappers in the activity, expected {MEMORIES}")
    return len(on)


def simulate(folder, jobs):
    binary = bench_trace.build(folder, jobs)
    logs = {}
    for test in ("workload", "power"):
        logs[test] = bench_trace.figures(bench_trace.run(binary, test, folder / f"{test}.log"))
    results = {}
    for name, (test, start, end) in WINDOWS.items():
        start_ns, end_ns = bench_trace.window(logs[test], start, end, f"run {test}")
        saif = folder / f"{name}.saif"
        text = bench_trace.run(binary, test, folder / f"{name}.log",
                               [f"+dump_file={saif}", f"+dump_start_ns={start_ns}", f"+dump_end_ns={end_ns}"])
        if not re.search(r"^TRACE END", text, re.M):
            raise bench_trace.BenchError(f"run {test} ended before the {name} window closed at {end_ns} ns")
        activity = read_saif(saif, end_ns - start_ns)
        memories = enabled_memories(activity)
        table = folder / f"{name}.activity"
        with open(table, "w") as output:
            output.write(f"window_ns {end_ns - start_ns}\n")
            for key, (duty, toggles) in activity.items():
                output.write(f"{{{key}}} {duty:.6f} {toggles}\n")
        results[name] = {"start": start_ns, "end": end_ns, "memories": memories, "table": table}
        print(f"window {name:8s} {start_ns:9.1f} to {end_ns:9.1f} ns, {len(activity)} bits, {memories} memories enabled")
    return results


# ============================================================================
# Power
# ============================================================================

def analyse(arguments, results, folder):
    project = Path(__file__).resolve().parent.parent
    environment = dict(os.environ)
    environment.update({
        "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        "CORNER": arguments.corner,
        "TOP_NETLIST": arguments.top_netlist,
        "PHY_NETLIST": arguments.phy_netlist,
        "TOP_SPEF": arguments.top_spef or "",
        "PHY_SPEF": arguments.phy_spef or "",
        "SDC": str(project / "flow/rx_group/func.sdc"),
        "WINDOWS": " ".join(f"{name} {{{result['table']}}}" for name, result in results.items()),
    })
    log = folder / "power_sta.log"
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-threads", str(arguments.jobs), "-exit",
                                 str(project / "scripts/power_windows.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    for line in re.findall(r"^POWER FAIL.*$", text, re.M):
        fail(line.removeprefix("POWER FAIL "))
    if failures:
        return
    if status != 0:
        fail(f"sta stopped with status {status}, see {log}")
    for found in re.finditer(r"^POWER WINDOW (\w+) total (\S+) internal \S+ switching \S+ leakage (\S+) clock (\S+) "
                             r"macro (\S+) annotated (\d+) missing (\d+) ports (\d+) of (\d+)$", text, re.M):
        name = found.group(1)
        # The macros' own Liberty power is replaced by the per-memory estimate
        results[name].update(watts=float(found.group(2)) - float(found.group(5)), leakage=float(found.group(3)),
                             clock=float(found.group(4)), annotated=int(found.group(6)), missing=int(found.group(7)),
                             ports=int(found.group(8)), inputs=int(found.group(9)))
    for name, result in results.items():
        if "watts" not in result:
            fail(f"no power figure for the {name} window, see {log}")
            continue
        share = result["annotated"] / max(1, result["annotated"] + result["missing"])
        if share < ANNOTATED_MIN:
            fail(f"{name}: only {100 * share:.1f} % of register outputs found in the activity")
        if result["ports"] != result["inputs"]:
            fail(f"{name}: {result['inputs'] - result['ports']} input ports not found in the activity")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--phy-netlist", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--phy-spef")
    parser.add_argument("--corner", default="typical", choices=["typical", "slow", "fast"])
    parser.add_argument("--build", default="build/physchk/power")
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    for path in (arguments.top_netlist, arguments.phy_netlist, arguments.top_spef, arguments.phy_spef):
        if path and not Path(path).is_file():
            fail(f"cannot read {path}")
    folder = Path(arguments.build).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    results = {}
    if not failures:
        try:
            results = simulate(folder, arguments.jobs)
        except (bench_trace.BenchError, subprocess.TimeoutExpired, OSError) as error:
            fail(str(error))
    if not failures:
        analyse(arguments, results, folder)

    if not failures:
        load = results["load"]
        load_cells = load["watts"] * 1e3
        load_total = load_cells + MEMORY_MW * load["memories"]
        print()
        print(f"activity from the RTL simulation (register outputs and inputs annotated, "
              f"combinational nets propagated), corner {arguments.corner}")
        print(f"netlists: top {arguments.top_netlist}, partition {arguments.phy_netlist}")
        print(f"parasitics: top {arguments.top_spef or 'none'}, partition {arguments.phy_spef or 'none'}")
        print(f"{'window':8s} {'cells mW':>9s} {'clock mW':>9s} {'memories':>8s} {'total mW (est.)':>16s} "
              f"{'cells ratio':>11s} {'target':>7s} {'total ratio (est.)':>19s} {'annotated':>10s}")
        for name in ("load", "idle", "partial"):
            result = results[name]
            cells = result["watts"] * 1e3
            total = cells + MEMORY_MW * result["memories"]
            ratio = cells / load_cells
            target = {"idle": IDLE_RATIO_MAX, "partial": PARTIAL_RATIO_MAX}.get(name)
            share = result["annotated"] / max(1, result["annotated"] + result["missing"])
            print(f"{name:8s} {cells:9.2f} {result['clock'] * 1e3:9.2f} {result['memories']:8d} {total:16.2f} "
                  f"{100 * ratio:10.1f}% {f'{100 * target:.0f}%' if target else '':>7s} "
                  f"{100 * total / load_total:18.1f}% {100 * share:9.1f}%")
            if target is not None and ratio > target:
                fail(f"{name} standard-cell power is {100 * ratio:.1f} % of full load, above {100 * target:.0f} %")
        print("total figures add 4 mW for each memory enabled in the window and are estimates")

    for message in failures:
        print(f"FAIL {message}")
    print(f"power_ratios: {'PASS' if not failures else f'FAIL ({len(failures)})'}")
    sys.exit(1 if failures else 0)


main()
