# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
# Run inside OpenROAD:
#   openroad -python -exit scripts/check_floorplan.py --level rx_phy \
#     --config flow/rx_phy/config.mk --limits signoff/rx_phy.limits.toml DB
# A DEF with its LEF files may stand in for the database (--def, --lef).

import argparse
import math
import re
import sys
import tomllib

import odb

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_RANGE = (0.45, 0.72)   # cells and macros over the core, after placement
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
PARTITION_CHANNEL_MAX = 12.0
FLUSH_TOLERANCE = 0.048            # one M4 track, to which the memory pins are snapped
INPUT_REGISTER_PORTS = ("pma_data", "pma_valid")
SYNCHRONIZER_FIRST_STAGE = "sync_meta"
LANES = 20

failures = []


def fail(message):
    failures.append(message)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


class Layout:
    def __init__(self, arguments):
        self.db = odb.dbDatabase.create()
        if arguments.def_file:
            for lef in arguments.lef:
                odb.read_lef(self.db, lef)
            odb.read_def(self.db.getTech(), arguments.def_file)
        else:
            odb.read_db(self.db, arguments.database)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def box(self, rect):
        return [self.um(v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]

    def macros(self):
        return sorted((inst for inst in self.block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: natural(inst.getName()))

    def ports(self):
        return {bterm.getName(): bterm for bterm in self.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ============================================================================
# Outline and utilization
# ============================================================================

def check_outline(layout, level):
    core = layout.box(layout.block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    if width <= 0 or height <= 0:
        fail("no core area")
        return core
    area = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        area += layout.um(master.getWidth()) * layout.um(master.getHeight())
    utilization = area / (width * height)
    print(f"outline {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f} %")
    if level == "rx_phy":
        if abs(width / height - ASPECT) > ASPECT_TOLERANCE * ASPECT:
            fail(f"outline {width:.2f} x {height:.2f} is not 3:2")
        if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
            fail(f"utilization {100 * utilization:.1f} % outside {UTILIZATION_RANGE[0]:.0%} to {UTILIZATION_RANGE[1]:.0%}")
    return core


# ============================================================================
# Macros and keep-outs
# ============================================================================

def partition_macros(layout):
    return [inst for inst in layout.macros() if inst.getMaster().findMTerm("pma_valid[0]")]


def check_macros_partition(layout, core):
    memories = layout.macros()
    if len(memories) != 4:
        fail(f"{len(memories)} memories, expected 4")
        return
    placed = sorted(memories, key=lambda inst: layout.box(inst.getBBox())[0])
    orientations = [inst.getOrient() for inst in placed]
    if orientations != ["MY", "R0", "MY", "R0"]:
        fail(f"memory orientations west to east are {' '.join(orientations)}, expected MY R0 MY R0")
    for inst in placed:
        box = layout.box(inst.getBBox())
        if abs(box[3] - core[3]) > FLUSH_TOLERANCE:
            fail(f"{inst.getName()} is not flush with the north core edge ({box[3]:.3f} against {core[3]:.3f})")
    # Each pair shares one channel, with the pins facing it
    for left, right in (placed[0:2], placed[2:4]):
        gap = layout.box(right.getBBox())[0] - layout.box(left.getBBox())[2]
        if gap <= 0:
            fail(f"{left.getName()} and {right.getName()} leave no channel")


def check_macros_top(layout, core):
    partitions = sorted(partition_macros(layout), key=lambda inst: layout.box(inst.getBBox())[0])
    memories = [inst for inst in layout.macros() if inst not in partitions]
    if len(partitions) != 4 or len(memories) != 8:
        fail(f"{len(partitions)} partitions and {len(memories)} memories, expected 4 and 8")
    bottoms = {round(layout.box(inst.getBBox())[1], 3) for inst in partitions}
    if len(bottoms) != 1:
        fail("the partitions are not in one row")
    for inst in partitions:
        if inst.getOrient() != "R0":
            fail(f"{inst.getName()} is {inst.getOrient()}, expected R0")
    for left, right in zip(partitions, partitions[1:]):
        channel = layout.box(right.getBBox())[0] - layout.box(left.getBBox())[2]
        if not 0 < channel <= PARTITION_CHANNEL_MAX:
            fail(f"channel between {left.getName()} and {right.getName()} is {channel:.2f} um")
    # Two memories above each partition, as a facing pair
    for inst in partitions:
        span = layout.box(inst.getBBox())
        above = sorted((memory for memory in memories if span[0] <= centre(layout.box(memory.getBBox()))[0] <= span[2]),
                       key=lambda memory: layout.box(memory.getBBox())[0])
        if [memory.getOrient() for memory in above] != ["MY", "R0"]:
            fail(f"memories above {inst.getName()}: {[memory.getName() for memory in above]}, expected one MY and one R0 pair")
        for memory in above:
            if layout.box(memory.getBBox())[1] < span[3]:
                fail(f"{memory.getName()} is not above {inst.getName()}")


def check_keepouts(layout, settings, legal):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    zones = []
    for inst in layout.macros():
        box = layout.box(inst.getBBox())
        zones.append((inst.getName(), box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y))
    intruders = 0
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        # Global placement is not legal yet: only held cells are judged there
        if not legal and not inst.isFixed():
            continue
        box = layout.box(inst.getBBox())
        for name, x0, y0, x1, y1 in zones:
            if box[0] < x1 - 1e-3 and box[2] > x0 + 1e-3 and box[1] < y1 - 1e-3 and box[3] > y0 + 1e-3:
                intruders += 1
                if intruders <= 5:
                    fail(f"{inst.getName()} lies in the keep-out of {name}")
    if intruders > 5:
        fail(f"{intruders} cells lie in macro keep-outs in all")


# ============================================================================
# Pins
# ============================================================================

def pin_box(layout, bterm):
    pins = list(bterm.getBPins())
    if not pins:
        return None
    return layout.box(pins[0].getBBox())


def check_pins_partition(layout, die):
    ports = layout.ports()
    lanes = {}
    for name, bterm in ports.items():
        box = pin_box(layout, bterm)
        if box is None:
            fail(f"{name} is not placed")
            continue
        south = name.startswith("pma_")
        edge = die[1] if south else die[3]
        if abs((box[1] if south else box[3]) - edge) > 0.001:
            fail(f"{name} is not on the {'south' if south else 'north'} edge")
        if south:
            lane = bit_index(name) // 8 if base_name(name) == "pma_data" else bit_index(name)
            lanes.setdefault(lane, []).append(centre(box)[0])
    # Lane order, lane 0 at the west end
    previous = -math.inf
    for lane in sorted(lanes):
        if min(lanes[lane]) < previous:
            fail(f"lane {lane} pins are not east of lane {lane - 1}")
        previous = max(lanes[lane])


def check_pins_top(layout, die):
    ports = layout.ports()
    partitions = sorted(partition_macros(layout), key=lambda inst: layout.box(inst.getBBox())[0])
    spans = [layout.box(inst.getBBox()) for inst in partitions]
    middle = (die[0] + die[2]) / 2
    for name, bterm in ports.items():
        box = pin_box(layout, bterm)
        if box is None:
            fail(f"{name} is not placed")
            continue
        x = centre(box)[0]
        if name.startswith("pma_"):
            if abs(box[1] - die[1]) > 0.001:
                fail(f"{name} is not on the south edge")
            net = bterm.getNet()
            targets = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()] if net else []
            buffered = [iterm for iterm in net.getITerms()] if net else []
            if not targets and buffered:
                # Through the port buffer to the partition pin
                driver = buffered[0].getInst()
                output = driver.getFirstOutput()
                targets = [iterm for iterm in output.getNet().getITerms() if iterm.getInst().getMaster().isBlock()] if output and output.getNet() else []
            for iterm in targets:
                pin_x = iterm_centre(layout, iterm)[0]
                if abs(pin_x - x) > 0.05:
                    fail(f"{name} at x={x:.3f} is not below its partition pin at x={pin_x:.3f}")
            continue
        if abs(box[3] - die[3]) > 0.001:
            fail(f"{name} is not on the north edge")
        if base_name(name) in ("grp_data", "grp_type") and spans:
            phy = bit_index(name) // (132 if base_name(name) == "grp_data" else 4)
            if not spans[phy][0] <= x <= spans[phy][2]:
                fail(f"{name} is not above partition {phy}")
        elif name.startswith("ahb_") and spans and x < spans[-1][0]:
            fail(f"{name} is not at the east end")
        elif name.startswith(("scan_", "test_mode")) and spans and x > centre(spans[0])[0]:
            fail(f"{name} is not at the west end")
        elif name in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n") and abs(x - middle) > 0.05 * (die[2] - die[0]):
            fail(f"{name} is not at the centre")


def iterm_centre(layout, iterm):
    return centre(layout.box(iterm.getBBox()))


# ============================================================================
# Input registers
# ============================================================================

def registers_behind(net, depth=2):
    found = set()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(SDFH|DFF)", master):
            if iterm.getMTerm().getName() == "D":
                found.add(inst)
        elif depth > 0 and not inst.getMaster().isBlock():
            output = inst.getFirstOutput()
            if output and output.getNet():
                found |= registers_behind(output.getNet(), depth - 1)
    return found


def check_input_registers(layout, reach):
    worst, count = 0.0, 0
    for name, bterm in layout.ports().items():
        if not name.startswith(INPUT_REGISTER_PORTS) or bterm.getNet() is None:
            continue
        box = pin_box(layout, bterm)
        registers = registers_behind(bterm.getNet())
        if not registers:
            fail(f"{name} reaches no input register")
        for inst in registers:
            distance = math.dist(centre(box), centre(layout.box(inst.getBBox())))
            worst = max(worst, distance)
            count += 1
            if distance > reach:
                fail(f"input register {inst.getName()} is {distance:.1f} um from {name}")
    print(f"input registers {count}, farthest {worst:.1f} um from its pin")


# ============================================================================
# Scan chains
# ============================================================================

def clock_root(net):
    for _ in range(64):
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        driver = net.getFirstOutput()
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.getFirstInput().getNet()
        else:
            return ""
        if net is None:
            return ""
    return ""


def next_flops(net, seen):
    """Scan flops whose SI the net reaches, through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif re.match(r"(BUF|INV|HB)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.getFirstOutput()
            if output and output.getNet():
                found += next_flops(output.getNet(), seen)
    return found


def reaches_port(net, port, seen):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) or inst.getName() in seen:
            continue
        seen.add(inst.getName())
        output = inst.getFirstOutput()
        if output and output.getNet() and reaches_port(output.getNet(), port, seen):
            return True
    return False


def check_chains(layout, settings):
    limit = int(settings.get("SCAN_CHAIN_LIMIT", "350"))
    plan = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    expected = sum(int(count) for count in plan[1::2])
    clocks = []
    for clock, count in zip(plan[0::2], plan[1::2]):
        clocks += [clock] * int(count)
    flops = {inst.getName() for inst in layout.block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    stitched = set()
    longest = 0
    for chain in range(expected):
        scan_in = layout.block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None or scan_in.getNet() is None:
            fail(f"scan_in[{chain}] is missing or unconnected")
            continue
        order = []
        roots = set()
        net = scan_in.getNet()
        while True:
            following = next_flops(net, set())
            if not following:
                break
            if len(following) > 1:
                fail(f"chain {chain} forks at {net.getName()}")
            inst = following[0]
            if inst.getName() in stitched or inst.getName() in {member.getName() for member in order}:
                fail(f"{inst.getName()} is in more than one chain")
                break
            order.append(inst)
            roots.add(clock_root(inst.findITerm("CLK").getNet()))
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        stitched |= {inst.getName() for inst in order}
        longest = max(longest, len(order))
        if not order:
            fail(f"chain {chain} holds no flop")
            continue
        if len(order) > limit:
            fail(f"chain {chain} holds {len(order)} flops, more than {limit}")
        if len(roots) != 1:
            fail(f"chain {chain} mixes clocks {sorted(roots)}")
        elif clocks and roots != {clocks[chain]}:
            fail(f"chain {chain} is on {roots.pop()}, the plan gives {clocks[chain]}")
        if SYNCHRONIZER_FIRST_STAGE in order[-1].getName():
            fail(f"chain {chain} ends on the synchronizer stage {order[-1].getName()}")
        if net is None or not reaches_port(net, f"scan_out[{chain}]", set()):
            fail(f"chain {chain} does not reach scan_out[{chain}]")
    missing = flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, e.g. {sorted(missing)[0]}")
    print(f"scan chains {expected}, {len(stitched)} flops, longest {longest}")


# ============================================================================
# Routing layers
# ============================================================================

def check_layers(layout, settings, limits, level):
    top = limits.get("routing", {}).get("top_layer")
    if top and settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top}")
    tech = layout.db.getTech()
    top_level = tech.findLayer(top).getRoutingLevel() if top and tech.findLayer(top) else 99
    for name, bterm in layout.ports().items():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    fail(f"pin {name} is on {shape.getTechLayer().getName()}, above {top}")
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            if shape.getTechLayer() and shape.getTechLayer().getRoutingLevel() > top_level:
                fail(f"net {net.getName()} is routed on {shape.getTechLayer().getName()}")
                break
    if level == "rx_phy":
        supply_layers = set()
        for bterm in layout.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                for pin in bterm.getBPins():
                    supply_layers |= {shape.getTechLayer().getName() for shape in pin.getBoxes()}
        if supply_layers != {"M6"}:
            fail(f"supply pins on {sorted(supply_layers) or 'no layer'}, expected M6")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rx_phy", "rx_group"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is from global placement, where only held cells are in place")
    parser.add_argument("database", nargs="?")
    arguments = parser.parse_args(sys.argv[1:])

    settings = read_settings(arguments.config)
    limits = tomllib.load(open(arguments.limits, "rb")) if arguments.limits else {}
    layout = Layout(arguments)
    die = layout.box(layout.block.getDieArea())

    core = check_outline(layout, arguments.level)
    if arguments.level == "rx_phy":
        check_macros_partition(layout, core)
        check_pins_partition(layout, die)
        check_input_registers(layout, float(settings.get("INPUT_REGISTER_DISTANCE", "10")))
    else:
        check_macros_top(layout, core)
        check_pins_top(layout, die)
    check_keepouts(layout, settings, legal=not arguments.global_placement)
    check_chains(layout, settings)
    check_layers(layout, settings, limits, arguments.level)

    for message in failures:
        print(f"FAIL {message}")
    print(f"check_floorplan {arguments.level}: {'PASS' if not failures else f'FAIL ({len(failures)})'}")
    sys.exit(1 if failures else 0)


main()
