# ----------------------------------------------------------------------------
# check_layout_targets.py  Utilization, SLVT share and clock-gate coverage
# ----------------------------------------------------------------------------
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_layout_targets.py --level rx_phy \
#     --synth 1_synth.odb 6_final.odb
# DEF files with their LEF files (--lef) may stand in for either database.

import argparse
import re
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

PLAN_UTILIZATION = {"rx_phy": 0.52}
PLAN_TOLERANCE = 0.02              # the outline is snapped to rows and pin tracks
SLVT_SHARE_MAX = 0.25
GATED_SHARE_MIN = 0.90

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"(DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
CLOCK_PATH = re.compile(r"(BUF|INV|HB|CKINV)")

failures = []


def fail(message):
    failures.append(message)


def read_database(path, def_file=None, lefs=()):
    db = odb.dbDatabase.create()
    if path and path.endswith(".def"):
        path, def_file = None, path
    if def_file:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), def_file)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"no block in {def_file or path}")
    return chip.getBlock()


def um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() / dbu * master.getHeight() / dbu


def counted(inst):
    master = inst.getMaster()
    return not (master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or PHYSICAL.match(master.getName()))


# ============================================================================
# Utilization
# ============================================================================

def core_area(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    return core.dx() / dbu * core.dy() / dbu


def cell_area(block):
    return sum(um2(block, inst.getMaster()) for inst in block.getInsts() if counted(inst))


def check_utilization(block, synth, level):
    core = core_area(block)
    if core <= 0:
        fail("no core area")
        return
    final = cell_area(block) / core
    plan = PLAN_UTILIZATION.get(level)
    if synth is None:
        print(f"utilization  final {100 * final:5.1f} %")
        if plan is not None:
            fail("no synthesized database given for the start utilization")
        return
    start = cell_area(synth) / core
    print(f"utilization  start {100 * start:5.1f} %  final {100 * final:5.1f} %  growth {100 * (final - start):+5.1f} points")
    if plan is not None:
        print(f"             plan  {100 * plan:5.1f} %")
        if abs(start - plan) > PLAN_TOLERANCE:
            fail(f"start utilization {100 * start:.1f} % is off the plan's {100 * plan:.0f} % by more than {100 * PLAN_TOLERANCE:.0f} points")


# ============================================================================
# Threshold voltage mix
# ============================================================================

def check_slvt(block):
    flavors = {}
    excluded = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not counted(inst):
            excluded += 1
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        flavor = found.group(1) if found else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
    total = sum(flavors.values())
    if total == 0:
        fail("no standard cells")
        return
    share = flavors.get("SL", 0) / total
    mix = "  ".join(f"{name} {flavors.get(name, 0)}" for name in ("L", "R", "SL", "other"))
    print(f"cells        {total}  ({mix}), excluded {excluded} macros and physical cells")
    print(f"SLVT share   {100 * share:5.1f} %  (at most {100 * SLVT_SHARE_MAX:.0f} %)")
    if flavors.get("other"):
        fail(f"{flavors['other']} cells of no known threshold voltage")
    if share > SLVT_SHARE_MAX:
        fail(f"SLVT share {100 * share:.1f} % is above {100 * SLVT_SHARE_MAX:.0f} %")


# ============================================================================
# Clock gates
# ============================================================================

def clock_source(iterm):
    """Walk from a clock pin up through buffers and inverters. Returns the
    gating cells passed, where the walk ended and whether that is a port."""
    gates = []
    net = iterm.getNet()
    for _ in range(256):
        if net is None:
            return gates, "unconnected", False
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return gates, ports[0], True
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return gates, f"undriven net {net.getName()}", False
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.match(master):
            gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        elif CLOCK_PATH.match(master):
            net = inst.getFirstInput().getNet() if inst.getFirstInput() else None
        else:
            return gates, f"{master} {inst.getName()}", False
    return gates, "loop", False


def clock_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK" or
            re.fullmatch(r"(CLK|wclk|rclk|clk|core_clk|fabric_clk)", iterm.getMTerm().getName())]


def check_gating(block, judge=True):
    registers = gated = 0
    ungated = {}
    strays = []
    excluded = {"clock gates": 0, "latches": 0, "macros": 0}
    macro_pins = macro_gated = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            excluded["macros"] += 1
            # Memory clocks each have a gate in the wrapper; a partition's clock is its own root
            if master.findMTerm("pma_valid[0]"):
                continue
            for iterm in clock_pins(inst):
                macro_pins += 1
                gates, end, _ = clock_source(iterm)
                if gates:
                    macro_gated += 1
                else:
                    fail(f"memory clock {inst.getName()}/{iterm.getMTerm().getName()} has no clock gate (from {end})")
            continue
        if CLOCK_GATE.match(name):
            excluded["clock gates"] += 1
            continue
        if LATCH.match(name):
            excluded["latches"] += 1
            continue
        if not REGISTER.match(name):
            continue
        registers += 1
        clock = inst.findITerm("CLK")
        gates, end, from_port = clock_source(clock) if clock else ([], "no clock pin", False)
        if gates:
            gated += 1
        else:
            ungated[end] = ungated.get(end, 0) + 1
        if not from_port:
            strays.append(f"{inst.getName()} ({end})")
    if registers == 0:
        fail("no registers")
        return 0, 0
    share = gated / registers
    print(f"registers    {registers}, behind a clock gate {gated} ({100 * share:.1f} %, at least {100 * GATED_SHARE_MIN:.0f} %)")
    for end, count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"  ungated    {count:6d}  from {end}")
    print("excluded     " + ", ".join(f"{count} {what}" for what, count in excluded.items()))
    if macro_pins:
        print(f"memory clock pins {macro_pins}, behind a clock gate {macro_gated}")
    for stray in strays[:5]:
        fail(f"register clock does not trace to a port: {stray}")
    if len(strays) > 5:
        fail(f"{len(strays)} register clocks do not trace to a port in all")
    if judge and share < GATED_SHARE_MIN:
        fail(f"{100 * share:.1f} % of registers behind a clock gate, below {100 * GATED_SHARE_MIN:.0f} %")
    return registers, gated


# The target holds for the group, so the top is judged with its four
# partition copies, while its own configuration and bus registers are free.
def check_group_gating(top, partition):
    top_registers, top_gated = check_gating(top, judge=False)
    print("partition")
    registers, gated = check_gating(partition, judge=False)
    total = top_registers + 4 * registers
    share = (top_gated + 4 * gated) / max(1, total)
    print(f"group        {total} registers, behind a clock gate {100 * share:.1f} % (at least {100 * GATED_SHARE_MIN:.0f} %)")
    if share < GATED_SHARE_MIN:
        fail(f"{100 * share:.1f} % of the group's registers behind a clock gate, below {100 * GATED_SHARE_MIN:.0f} %")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rx_phy", "rx_group"])
    parser.add_argument("--synth", help="synthesized database, for the start utilization")
    parser.add_argument("--partition", help="the partition's final database, for the group's clock-gate figure")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("database")
    arguments = parser.parse_args(sys.argv[1:])

    block = read_database(arguments.database, lefs=arguments.lef)
    synth = read_database(arguments.synth, lefs=arguments.lef) if arguments.synth else None
    print(f"level        {arguments.level}, {block.getName()}")

    check_utilization(block, synth, arguments.level)
    check_slvt(block)
    if arguments.level == "rx_group":
        if not arguments.partition:
            parser.error("rx_group needs --partition")
        check_group_gating(block, read_database(arguments.partition, lefs=arguments.lef))
    else:
        check_gating(block)

    for message in failures:
        print(f"FAIL {message}")
    print(f"check_layout_targets {arguments.level}: {'PASS' if not failures else f'FAIL ({len(failures)})'}")
    sys.exit(1 if failures else 0)


main()
