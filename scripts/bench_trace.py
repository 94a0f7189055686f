# ----------------------------------------------------------------------------
# bench_trace.py  Traced testbench build and runs for power checks
# ----------------------------------------------------------------------------

import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EXTRA_FILES = ["scripts/power_trace_top.sv", "scripts/macro_enables_monitor.sv"]
PERIOD_NS = "0.941"

# Same clock-gate model as the bench build
KIT_CELLS = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule
"""


class BenchError(Exception):
    pass


def sources():
    bench = json.load(open(ROOT / "tb/bench.json"))
    rtl = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl/models").glob("*.sv"))
    rtl += sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    return rtl + bench["files"] + EXTRA_FILES


def build(folder, jobs=3, replace=None):
    """Builds the traced bench in folder. replace maps a source file to a
    stand-in, for a bench run on a deliberately broken design."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    binary = folder / "obj/bench"
    replace = {str(Path(old).resolve()): str(Path(new).resolve()) for old, new in (replace or {}).items()}
    files = [str(ROOT / name) for name in sources()]
    missing = sorted(set(replace) - set(files))
    if missing:
        raise BenchError(f"no source {missing[0]} to replace")
    files = [replace.get(name, name) for name in files]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-max-array", "4096",
               "--trace-max-width", "4096", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "power_trace_top", "-o", "bench", "--Mdir", str(folder / "obj"), "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", str(folder / "kit_cells.sv")] + files

    # Rebuilt when a source, the file list or the options change
    stamp = folder / "command.txt"
    newest = max(os.path.getmtime(name) for name in files + [__file__])
    if binary.exists() and stamp.exists() and stamp.read_text() == " ".join(command) and os.path.getmtime(binary) > newest:
        return binary
    (folder / "kit_cells.sv").write_text(KIT_CELLS)
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise BenchError(f"traced bench build failed, see {folder / 'build.log'}")
    stamp.write_text(" ".join(command))
    return binary


def run(binary, test, log, plusargs=()):
    command = [str(binary), "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}"] + list(plusargs)
    with open(log, "w") as output:
        subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = Path(log).read_text()
    if "TRACE FAIL" in text:
        raise BenchError(f"{log}: {re.search(r'TRACE FAIL.*', text).group(0)}")
    return text


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def window(found, start, end, where):
    if start not in found or end not in found:
        raise BenchError(f"{where}: the bench printed no FIGURE {start if start not in found else end}")
    if not found[end] > found[start]:
        raise BenchError(f"{where}: empty window {start} {found[start]} to {end} {found[end]}")
    return found[start], found[end]
