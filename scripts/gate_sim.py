# ----------------------------------------------------------------------------
# gate_sim.py  Kit cell models and netlists for gate-level simulation
# ----------------------------------------------------------------------------

import glob
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")
THRESHOLDS = ("LVT", "RVT", "SLVT")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODEL = os.path.join(PROJECT, "rtl", "models", "fakeregfile_128x64.sv")


class SimulationError(Exception):
    pass


def fail_and_exit(message):
    print(f"FAIL {message}")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        raise SimulationError(f"missing file {path}")
    return path


def run(command, log, timeout):
    """Run a tool with its output in a log, and raise on a non-zero exit or a time-out."""
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise SimulationError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise SimulationError(f"{command[0]} exited with {result.returncode}, see {log}\n  " + "\n  ".join(tail))


# ============================================================================
# Cell models
# ============================================================================

def liberty_files():
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                raise SimulationError(f"no {group} {threshold} slow-corner Liberty in {PLATFORM}")
            files.append(found[0])
    return files


def clock_gate_cells(files):
    cells = []
    for path in files:
        if "_SEQ_" in path:
            cells += re.findall(r"cell \((ICG\w+)\)", open(path).read())
    return sorted(set(cells))


def physical_cells():
    """Cells of the kit's LEF with supply pins only (taps, fillers, decaps)."""
    cells = []
    for path in glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_*.lef"):
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.M | re.S):
            pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S)
            signals = [pin for pin, text in pins if not re.search(r"USE (POWER|GROUND)", text)]
            if not signals:
                cells.append(name)
    return sorted(set(cells))


def write_cell_models(folder):
    """Write the standard cells as Verilog from Liberty, with the clock gates
    and supply-only cells that Yosys leaves out. Returns the model files."""
    os.makedirs(folder, exist_ok=True)
    files = liberty_files()
    script = os.path.join(folder, "cells.ys")
    models = os.path.join(folder, "asap7_cells.v")
    with open(script, "w") as stream:
        for path in files:
            stream.write(f"read_liberty -ignore_miss_func {path}\n")
        stream.write(f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", script], os.path.join(folder, "cells.log"), 300)

    # The latch opens while CLK is low, so ENA and SE are taken before the
    # rising edge and GCLK follows CLK while either was high.
    defined = set(re.findall(r"^module (\w+)", open(models).read(), re.M))
    extra = os.path.join(folder, "asap7_extra.v")
    with open(extra, "w") as stream:
        for cell in clock_gate_cells(files):
            if cell in defined:
                continue
            stream.write(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enable;\n"
                         "  always @*\n"
                         "    if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n\n")
        for cell in physical_cells():
            if cell not in defined:
                stream.write(f"module {cell};\nendmodule\n\n")
    return [models, extra, require(MACRO_MODEL)]


# ============================================================================
# Netlists
# ============================================================================

def netlist_from_database(database, folder, name):
    """Verilog of an OpenROAD database, written into the build folder."""
    require(database)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, f"{name}.v")
    script = os.path.join(folder, f"{name}_write.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", script], os.path.join(folder, f"{name}_write.log"), 900)
    return require(netlist)


def netlist_path(path, folder, name):
    if path.endswith(".odb"):
        return netlist_from_database(path, folder, name)
    return require(path)
