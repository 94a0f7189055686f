#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# x_check.py  Four-state reset check of control outputs in Icarus
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402

BENCH = os.path.join(gate_sim.PROJECT, "tb", "xcheck", "xcheck_tb.sv")
LEVELS = ("rx_phy", "rx_group")


def rtl_sources():
    return sorted(glob.glob(os.path.join(gate_sim.PROJECT, "rtl", "*.sv")))


def main():
    parser = argparse.ArgumentParser(
        description="Start a level with every flop unknown, assert its resets for their minimum length "
                    "(core_rst_n 8 core cycles, fabric_rst_n 4 fabric cycles), release them, hold the "
                    "inputs idle and check in Icarus that every control output is 0 or 1 in every cycle "
                    "after release. Runs on netlists (gate level, kit cells from Liberty) or with --rtl "
                    "on the RTL. Exits 1 on an unknown output, a compile failure or a missing file.")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--rtl", action="store_true", help="simulate rtl/*.sv in place of netlists")
    parser.add_argument("--partition", action="append", default=[], metavar="DB_OR_V",
                        help="netlist or database of the partition that the top instantiates")
    parser.add_argument("--dut", help="module to test in place of the level's own (for test cases)")
    parser.add_argument("--cycles", type=int, default=500, help="core cycles checked after release")
    parser.add_argument("--build", default="build/simchk/xcheck", help="work folder")
    parser.add_argument("netlist", nargs="*", help="the level's database (.odb) or Verilog files")
    arguments = parser.parse_args()

    folder = os.path.abspath(os.path.join(arguments.build, arguments.level))
    os.makedirs(folder, exist_ok=True)
    try:
        gate_sim.require(BENCH)
        models = gate_sim.write_cell_models(os.path.join(folder, "cells"))
        if arguments.rtl:
            if arguments.netlist or arguments.partition:
                raise gate_sim.SimulationError("--rtl takes no netlist")
            sources = [models[1], models[2]] + rtl_sources()
            source = "RTL (rtl/*.sv)"
        else:
            if not arguments.netlist:
                raise gate_sim.SimulationError("no netlist given, and --rtl not set")
            sources = list(models)
            for index, path in enumerate(arguments.partition):
                sources.append(gate_sim.netlist_path(path, folder, f"partition{index}"))
            for index, path in enumerate(arguments.netlist):
                sources.append(gate_sim.netlist_path(path, folder, f"{arguments.level}{index}"))
            source = "netlist " + " ".join(sources[len(models):]) + " (kit cells from Liberty)"

        print(f"level {arguments.level}, source {source}")
        binary = os.path.join(folder, "xcheck.vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-s", f"xcheck_{arguments.level}_tb"]
        if arguments.rtl:
            command.append("-gsupported-assertions")
        if arguments.dut:
            command.append(f"-DDUT_{'PHY' if arguments.level == 'rx_phy' else 'GROUP'}={arguments.dut}")
        gate_sim.run(command + [BENCH] + sources, os.path.join(folder, "compile.log"), 1800)
        log = os.path.join(folder, "simulate.log")
        gate_sim.run(["vvp", "-n", binary, f"+cycles={arguments.cycles}"], log, 7200)
    except gate_sim.SimulationError as error:
        gate_sim.fail_and_exit(error)

    # Result
    lines = [line.split()[1:] for line in open(log).read().splitlines() if line.startswith("XCHECK ")]
    first = {}
    count = {}
    for words in lines:
        if words[0] == "start":
            print(f"before reset: {words[1].split('=')[1]} {' '.join(words[2:])} control outputs unknown")
        elif words[0] == "unknown":
            first.setdefault(words[1], (words[3], words[5]))
            count[words[1]] = count.get(words[1], 0) + 1
        elif words[0] == "data":
            unknown = [item.split("=")[0] for item in words[1:] if item.endswith("=1")]
            print("data outputs unknown at the end, not judged: " + (", ".join(unknown) or "none"))
    for signal in sorted(count):
        cycle, value = first[signal]
        print(f"unknown {signal:<14} in {count[signal]} cycles, first cycle {cycle} after release ({value})")
    done = [" ".join(words) for words in lines if words[0] == "done"]
    found = re.search(r"checked=(\d+) unknown=(\d+)", done[0]) if len(done) == 1 else None
    if not found:
        gate_sim.fail_and_exit(f"the bench did not finish, see {log}")
    print(done[0])
    checked, unknown = int(found.group(1)), int(found.group(2))
    if checked == 0:
        gate_sim.fail_and_exit("no output was checked")
    if unknown:
        gate_sim.fail_and_exit(f"x check: {unknown} of {checked} control output samples unknown after reset")
    print(f"PASS x check: {checked} control output samples known after reset")


if __name__ == "__main__":
    main()
