# ----------------------------------------------------------------------------
# floorplan.py  Outline, pins, macros and power grid from the database
# ----------------------------------------------------------------------------
# Run inside OpenROAD: openroad -python -exit floorplan.py STEP LEVEL DB [OUT]
# STEP is outline, pins, macros or grid. Every object is found in the database
# by query. The Tcl that it writes is sourced by the flow's hooks.

import argparse
import math
import re
import sys

import odb

# ============================================================================
# Kit grid
# ============================================================================

ROW = 0.27
SITE = 0.054
PLACEMENT_GRID = 0.432       # common multiple of the site, M3 and M5 pitches
TRACKS = {"M3": (0.009, 0.036), "M5": (0.012, 0.048)}
PIN_DEPTH = 0.192
PIN_WIDTH = {"M3": 0.018, "M5": 0.024}

# Supply straps: width, spacing between VDD and VSS, pitch, offset from the core
RAILS = (0.018, 0.54)
STRAPS = {
    "M5": (0.12, 0.072, 5.4, 0.3),
    "M6": (0.288, 0.096, 5.4, 0.513),
    "M7": (0.544, 2.156, 5.4, 2.0),
    "M8": (2.0, 1.0, 6.0, 4.0),
}
STRAP_CLEARANCE = 0.1

# Rails stop at each memory's halo and at the core edge. Where the regular pitch
# leaves such an end fed from one side over more than END_REACH, the end gets
# its own strap pair, with its outer edge a row inside the end.
MEMORY_HALO = 1.0
END_REACH = 2.0
END_INSET = 0.27

# Straps over each memory, from its own lower left corner (M7 at the top only)
MEMORY_STRAPS = {
    "M5": (0.12, 0.072, 2.88, 1.0),
    "M5 top": (0.12, 0.072, 1.44, 0.5),
    "M7": (0.544, 0.806, 2.7, 1.0),
}

# ============================================================================
# Partition rx_phy
# ============================================================================

CORE_INSET = 0.54            # a row pair: the outer rails and their vias stay inside the die
UTILIZATION = 0.52
ASPECT = 1.5                 # width over height
OUTLINE_HEIGHT_STEP = 2.16   # rows and M4 pin tracks of a north-flush memory
MEMORY_CHANNEL = 10.8        # port and read registers between a facing pair at the top
PARTITION_MEMORY_CHANNEL = 14.04   # routing only: 300 memory pins leave each pair here
LANES = 20

# ============================================================================
# Top rx_group
# ============================================================================

PARTITION_CHANNEL = 10.8     # at most 12 um
SOUTH_BAND = 2.16            # rows for the port buffers under the partitions
EDGE_MARGIN = 2.16
PARTITION_HALO = 1.08
BELOW_MEMORIES = 4.32        # input registers between a partition and its memories
ABOVE_MEMORIES = 8.64        # packer and output registers under the north pins
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
M9_STRAP = 2.0               # widest that the kit allows on M8 and M9
M9_STRAPS = 3                # under each bump's pad, 6 um apart
M9_STRAP_STEP = 6.0          # at 3 um the grid builder dropped every other strap


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def um(self, value):
        return value / self.dbu

    def die(self):
        box = self.block.getDieArea()
        return [self.um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

    def core(self):
        box = self.block.getCoreArea()
        return [self.um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

    def macros(self):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        return sorted(found, key=lambda inst: natural(inst.getName()))

    def ports(self):
        return sorted(self.block.getBTerms(), key=lambda bterm: natural(bterm.getName()))

    def signal_ports(self):
        return [port for port in self.ports() if port.getSigType() not in ("POWER", "GROUND")]

    def cell_area(self):
        area = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            area += self.um(master.getWidth()) * self.um(master.getHeight())
        return area


# ============================================================================
# Pin tracks
# ============================================================================

class Edge:
    """Free pin tracks along one edge, with the supply straps kept clear."""

    def __init__(self, layer, low, high, straps=()):
        self.layer = layer
        self.offset, self.pitch = TRACKS[layer]
        self.low, self.high = low, high
        self.straps = straps
        self.used = set()

    def track(self, x):
        return round((x - self.offset) / self.pitch)

    def x_of(self, track):
        return round(self.offset + track * self.pitch, 4)

    def free(self, track):
        x = self.x_of(track)
        if x < self.low + 0.2 or x > self.high - 0.2:
            return False
        if any(track + step in self.used for step in (-1, 0, 1)):
            return False
        return not any(left - STRAP_CLEARANCE < x < right + STRAP_CLEARANCE for left, right in self.straps)

    def take(self, x):
        start = self.track(x)
        for step in range(0, 4000):
            for track in (start + step, start - step):
                if self.free(track):
                    self.used.add(track)
                    return self.x_of(track)
        raise SystemExit(f"no free {self.layer} track near x={x:.3f}")


def strap_spans(layer, low, high, origin=0.0):
    width, spacing, pitch, offset = STRAPS[layer]
    spans = []
    x = origin + offset
    while x < high:
        for left in (x, x + width + spacing):
            if left + width > low:
                spans.append((left, left + width))
        x += pitch
    return spans


def snap_track(value, track, up):
    offset, pitch = track
    steps = (value - offset) / pitch
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(offset + steps * pitch, 4)


def end_pairs(layer, low, high, blocked, track=None):
    """Centres of the first strap of each added pair along one axis."""
    width, spacing, pitch, offset = STRAPS[layer]
    step = width + spacing
    edges = [low]
    for left, right in sorted(blocked):
        if left <= edges[-1]:
            edges[-1] = max(edges[-1], right)
        else:
            edges += [left, right]
    edges.append(high)
    track = track or (0.0, 0.001)
    centres = []
    for start, end in zip(edges[0::2], edges[1::2]):
        if end - start < 2 * END_REACH:
            continue
        regular = [low + offset + index * pitch for index in range(int((end - low) / pitch) + 1)]
        regular = [centre for centre in regular if centre - width / 2 >= start and centre + step + width / 2 <= end]
        if not regular or regular[0] + step - start > END_REACH:
            centres.append(snap_track(start + END_INSET + width / 2, track, True))
        if not regular or end - regular[-1] > END_REACH:
            centres.append(round(snap_track(end - END_INSET - width / 2, track, False) - step, 4))
    return centres


def pair_spans(layer, centres):
    width, spacing = STRAPS[layer][:2]
    spans = []
    for centre in centres:
        for middle in (centre, centre + width + spacing):
            spans.append((middle - width / 2, middle + width / 2))
    return spans


def place_pin(lines, name, layer, x, y):
    """A pin whose outer end lies on the edge at y, and the rest inside the die."""
    size = f"{PIN_WIDTH[layer]} {PIN_DEPTH}"
    y = y + PIN_DEPTH / 2 if y < PIN_DEPTH else y - PIN_DEPTH / 2
    lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} -pin_size {{{size}}}")


def spread(names, centre, pitch):
    start = centre - pitch * (len(names) - 1) / 2
    return [(name, start + index * pitch) for index, name in enumerate(names)]


# ============================================================================
# Outline
# ============================================================================

def outline_partition(design):
    area = design.cell_area()
    height = math.sqrt(area / UTILIZATION / ASPECT)
    height = snap(height, OUTLINE_HEIGHT_STEP)
    width = snap(height * ASPECT, SITE)
    print(f"cell and macro area   {area:10.1f} um2")
    print(f"outline               {width:.3f} x {height:.3f} um")
    print(f"utilization           {100 * area / (width * height):10.1f} %")
    print(f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}")
    print(f"export CORE_AREA = 0 {CORE_INSET} {width:.3f} {height - CORE_INSET:.3f}")


def partition_master(design):
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in design.macros()}
    named = [master for master in masters.values() if master.findMTerm("pma_valid[0]")]
    if not named:
        raise SystemExit("no partition macro with pma_valid[0] found")
    return named[0]


def top_geometry(design):
    master = partition_master(design)
    width = design.um(master.getWidth())
    height = design.um(master.getHeight())
    memory = [inst.getMaster() for inst in design.macros() if inst.getMaster() != master][0]
    memory_height = design.um(memory.getHeight())
    row_width = 4 * width + 3 * PARTITION_CHANNEL
    die_width = snap(row_width + 2 * EDGE_MARGIN, PLACEMENT_GRID)
    band = SOUTH_BAND + height + PARTITION_HALO
    die_height = snap(band + BELOW_MEMORIES + memory_height + ABOVE_MEMORIES, OUTLINE_HEIGHT_STEP)
    return master, width, height, die_width, die_height


def outline_top(design):
    master, width, height, die_width, die_height = top_geometry(design)
    print(f"partition {master.getName()}    {width:.3f} x {height:.3f} um")
    print(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"export CORE_AREA = 0 {CORE_INSET} {die_width:.3f} {die_height - CORE_INSET:.3f}")


# ============================================================================
# Pins
# ============================================================================

def pins_partition(design, lines):
    x0, y0, x1, y1 = design.die()
    core_x0, _, core_x1, _ = design.core()
    blocked = [(x - MEMORY_HALO, x + design.um(inst.getMaster().getWidth()) + MEMORY_HALO)
               for inst, x, y, orientation in memory_places(design)]
    ends = end_pairs("M5", core_x0, core_x1, blocked, TRACKS["M5"])
    straps = strap_spans("M5", x0, x1) + pair_spans("M5", ends)
    south = Edge("M5", x0, x1, straps)
    north = Edge("M5", x0, x1, straps)
    ports = {port.getName(): port for port in design.signal_ports()}
    placed = set()

    # PMA lanes in lane order, lane 0 at the west end
    slot = (x1 - x0) / LANES
    for lane in range(LANES):
        names = [f"pma_data[{8 * lane + bit}]" for bit in range(8)] + [f"pma_valid[{lane}]"]
        for index, name in enumerate(names):
            if name not in ports:
                raise SystemExit(f"port {name} not found")
            x = south.take(x0 + slot * lane + slot * (index + 0.5) / len(names))
            place_pin(lines, name, "M5", x, y0)
            placed.add(name)

    # Clock and reset at the centre, the block output west of it, control east of it
    centre = (x0 + x1) / 2
    for name, x in (("core_clk", centre), ("core_rst_n", centre + 0.5)):
        place_pin(lines, name, "M5", north.take(x), y1)
        placed.add(name)
    block_names = [name for name in ports if name.startswith("blk_")]
    block_names.sort(key=lambda name: (base_name(name) != "blk_data", natural(name)))
    pitch = 0.192
    start = centre - 1.0 - pitch * len(block_names)
    for index, name in enumerate(block_names):
        place_pin(lines, name, "M5", north.take(start + index * pitch), y1)
        placed.add(name)
    control_names = [name for name in ports if re.match(r"(cfg|sts|bist)_|test_mode|scan_en$", name)]
    for index, name in enumerate(control_names):
        place_pin(lines, name, "M5", north.take(centre + 1.5 + index * pitch), y1)
        placed.add(name)

    # Scan pins above the stripe of the chain that they start and end
    chains = sorted({bit_index(name) for name in ports if name.startswith("scan_in")})
    for chain in chains:
        x = x0 + (x1 - x0) * (chain + 0.5) / len(chains)
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            place_pin(lines, name, "M5", north.take(x), y1)
            placed.add(name)

    missing = sorted(set(ports) - placed, key=natural)
    if missing:
        raise SystemExit(f"ports without a side: {' '.join(missing)}")


def partition_origins(design):
    """Lower-left corner of each partition, west to east by PHY, all at R0."""
    x0, y0, x1, y1 = design.core()
    width = design.um(partition_master(design).getWidth())
    start = snap((x0 + x1 - 4 * width - 3 * PARTITION_CHANNEL) / 2, PLACEMENT_GRID)
    step = snap(width + PARTITION_CHANNEL, PLACEMENT_GRID)
    return [(inst, start + phy * step, y0 + SOUTH_BAND) for phy, inst in enumerate(partitions_by_index(design))]


def pin_centre(design, iterm, origin):
    box = iterm.getMTerm().getBBox()
    return origin[0] + design.um((box.xMin() + box.xMax()) / 2), origin[1] + design.um((box.yMin() + box.yMax()) / 2)


def partition_of_port(port):
    net = port.getNet()
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            return iterm
    return None


def partitions_by_index(design):
    master = partition_master(design)
    found = {}
    for inst in design.macros():
        if inst.getMaster() != master:
            continue
        net = inst.findITerm("pma_data[0]").getNet()
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if not ports:
            raise SystemExit(f"{inst.getName()}: pma_data[0] meets no top port")
        found[bit_index(ports[0]) // 160] = inst
    return [found[index] for index in sorted(found)]


def pins_top(design, lines):
    x0, y0, x1, y1 = design.die()
    ports = {port.getName(): port for port in design.signal_ports()}
    placed = set()

    # PMA pins directly below the partition pins that they feed, on M3, clear of the M5 straps
    origins = {inst.getName(): (x, y) for inst, x, y in partition_origins(design)}
    south = Edge("M3", x0, x1)
    for name, port in ports.items():
        if not name.startswith("pma_"):
            continue
        iterm = partition_of_port(port)
        if iterm is None:
            raise SystemExit(f"{name} feeds no partition pin")
        x, _ = pin_centre(design, iterm, origins[iterm.getInst().getName()])
        place_pin(lines, name, "M3", south.take(x), y0)
        placed.add(name)

    north = Edge("M5", x0, x1, strap_spans("M5", x0, x1))
    pitch = 0.192

    # Group output above the partition that each block comes from
    width = design.um(partition_master(design).getWidth())
    for phy, (inst, left, bottom) in enumerate(partition_origins(design)):
        centre = left + width / 2
        names = [name for name in ports if base_name(name) == "grp_data" and bit_index(name) // 132 == phy]
        names += [name for name in ports if base_name(name) == "grp_type" and bit_index(name) // 4 == phy]
        for name, x in spread(names, centre, pitch):
            place_pin(lines, name, "M5", north.take(x), y1)
            placed.add(name)

    # Clocks, resets and the group valid at the centre
    centre = (x0 + x1) / 2
    names = [name for name in ("core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "grp_valid") if name in ports]
    for name, x in spread(names, centre, 1.0):
        place_pin(lines, name, "M5", north.take(x), y1)
        placed.add(name)

    # Scan and test ports from the west end
    names = [name for name in ("scan_en", "test_mode") if name in ports]
    names += [name for name in ports if base_name(name) == "scan_in"]
    names += [name for name in ports if base_name(name) == "scan_out"]
    for index, name in enumerate(names):
        place_pin(lines, name, "M5", north.take(x0 + 1.0 + index * 0.144), y1)
        placed.add(name)

    # Bus slave from the east end
    names = [name for name in ports if name.startswith("ahb_")]
    for index, name in enumerate(names):
        place_pin(lines, name, "M5", north.take(x1 - 1.0 - index * pitch), y1)
        placed.add(name)

    missing = sorted(set(ports) - placed, key=natural)
    if missing:
        raise SystemExit(f"ports without a side: {' '.join(missing)}")


# ============================================================================
# Macros
# ============================================================================

def place_macro(lines, design, inst, x, y, orientation):
    lines.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.4f} {y:.4f}}} -orientation {orientation}")


def facing_pair(design, pair, centre, y, channel=MEMORY_CHANNEL):
    width = design.um(pair[0].getMaster().getWidth())
    left = snap(centre - channel / 2 - width, SITE)
    right = snap(centre + channel / 2, SITE)
    return [(pair[0], left, y, "MY"), (pair[1], right, y, "R0")]


def memory_places(design):
    x0, y0, x1, y1 = design.core()
    memories = design.macros()
    if len(memories) != 4:
        raise SystemExit(f"expected four memories, found {len(memories)}")
    height = design.um(memories[0].getMaster().getHeight())

    # Flush with the north core edge, down to the M4 track grid of the pins
    y = snap_down(y1 - height, 0.048)

    # Memories 0 and 1 are read together, as are 2 and 3
    return (facing_pair(design, memories[0:2], x0 + (x1 - x0) / 4, y, PARTITION_MEMORY_CHANNEL)
            + facing_pair(design, memories[2:4], x0 + 3 * (x1 - x0) / 4, y, PARTITION_MEMORY_CHANNEL))


def macros_partition(design, lines):
    for place in memory_places(design):
        place_macro(lines, design, *place)


def memory_phy(inst, count):
    """The PHY of a top memory: the first index in its name."""
    numbers = [int(number) for number in re.findall(r"\d+", inst.getName())]
    if numbers and numbers[0] < count:
        return numbers[0]
    raise SystemExit(f"{inst.getName()}: no PHY index in the name")


def between_bump_columns(left, width, memory_width):
    """Centre of a top memory pair: midway between the VDD and VSS bump columns
    nearest the centre of its partition, so neither rail is far from its bumps."""
    centre = snap(left + width / 2, BUMP_PITCH)
    half = memory_width + MEMORY_CHANNEL / 2
    if centre - half < left or centre + half > left + width:
        raise SystemExit(f"memory pair at x={centre:.3f} leaves its partition")
    return centre


def macros_top(design, lines):
    x0, y0, x1, y1 = design.core()
    master = partition_master(design)
    partitions = [inst for inst in design.macros() if inst.getMaster() == master]
    memories = [inst for inst in design.macros() if inst.getMaster() != master]
    width = design.um(master.getWidth())
    height = design.um(master.getHeight())

    # Partitions by the PMA bits that they take, west to east
    origins = partition_origins(design)
    for inst, x, y in origins:
        place_macro(lines, design, inst, x, y, "R0")

    # Each PHY's two memories as a facing pair above its partition, between two bump columns
    memory_y = snap(y0 + SOUTH_BAND + height + PARTITION_HALO + BELOW_MEMORIES, 0.048)
    groups = {}
    for inst in memories:
        groups.setdefault(memory_phy(inst, len(origins)), []).append(inst)
    for phy, pair in sorted(groups.items()):
        if len(pair) != 2:
            raise SystemExit(f"PHY {phy} has {len(pair)} memories")
        centre = between_bump_columns(origins[phy][1], width, design.um(pair[0].getMaster().getWidth()))
        for place in facing_pair(design, pair, centre, memory_y):
            place_macro(lines, design, *place)


# ============================================================================
# Power grid
# ============================================================================

def grid_common(lines, pin_layer):
    lines += [
        "add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power",
        "add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}",
        "",
        "# Standard cell grid",
        f"define_pdn_grid -name {{core}} -voltage_domains {{CORE}} -pins {{{pin_layer}}}",
    ]
    width, pitch = RAILS
    for layer in ("M1", "M2"):
        lines.append(f"add_pdn_stripe -grid {{core}} -layer {{{layer}}} -width {{{width}}} -pitch {{{pitch}}} -offset {{0}} -followpins")


def stripe(lines, grid, layer, values=None, count=None):
    width, spacing, pitch, offset = values or STRAPS[layer]
    number = f" -number_of_straps {{{count}}}" if count else ""
    lines.append(f"add_pdn_stripe -grid {{{grid}}} -layer {{{layer}}} -width {{{width}}} -spacing {{{spacing:.3f}}} "
                 f"-pitch {{{pitch}}} -offset {{{offset:.3f}}}{number}")


def memory_grid(lines, design, exclude=None, upper=False):
    names = sorted({inst.getMaster().getName() for inst in design.macros() if inst.getMaster() != exclude})
    lines += [
        "",
        "# Memories: M5 strap pairs over each one meet its M4 supply pins",
        f"define_pdn_grid -name {{memories}} -voltage_domains {{CORE}} -macro -cells {{{' '.join(names)}}} -halo {{{' '.join([str(MEMORY_HALO)] * 4)}}}",
    ]
    # The top's memories get twice the M5 straps, because their few M5 to M6
    # vias were the largest single step of the drop under each memory
    stripe(lines, "memories", "M5", MEMORY_STRAPS["M5 top" if upper else "M5"])
    lines += [
        "add_pdn_connect -grid {memories} -layers {M4 M5}",
        "add_pdn_connect -grid {memories} -layers {M5 M6}",
    ]
    if upper:
        stripe(lines, "memories", "M7", MEMORY_STRAPS["M7"])
        lines += [
            "add_pdn_connect -grid {memories} -layers {M6 M7} -cut_pitch {0.078}",
            "add_pdn_connect -grid {memories} -layers {M7 M8}",
        ]


def grid_partition(design, lines):
    grid_common(lines, "M6")
    stripe(lines, "core", "M5")
    stripe(lines, "core", "M6")

    # Pairs at rail ends beside a memory halo or the core edge
    x0, y0, x1, y1 = design.core()
    blocked = []
    for inst in design.macros():
        box = inst.getBBox()
        blocked.append((design.um(box.xMin()) - MEMORY_HALO, design.um(box.xMax()) + MEMORY_HALO))
    for centre in end_pairs("M5", x0, x1, blocked, TRACKS["M5"]):
        stripe(lines, "core", "M5", STRAPS["M5"][:3] + (centre - x0,), 1)

    # M6 pairs under the core edges where the pitch leaves rows beyond the last pair
    for centre in end_pairs("M6", y0, y1, []):
        stripe(lines, "core", "M6", STRAPS["M6"][:3] + (centre - y0,), 1)
    lines += [
        "add_pdn_connect -grid {core} -layers {M1 M2}",
        "add_pdn_connect -grid {core} -layers {M2 M5}",
        "add_pdn_connect -grid {core} -layers {M5 M6}",
    ]
    memory_grid(lines, design)


def grid_top(design, lines):
    master = partition_master(design)
    grid_common(lines, "M9")
    stripe(lines, "core", "M5")
    stripe(lines, "core", "M6")
    stripe(lines, "core", "M7")
    stripe(lines, "core", "M8")

    # A group of M9 straps centred under each bump column, VSS and VDD in turn.
    # The kit allows no M9 wider than 2 um, so the column is several straps.
    for index in range(M9_STRAPS):
        offset = BUMP_PITCH / 2 + (index - (M9_STRAPS - 1) / 2) * M9_STRAP_STEP
        stripe(lines, "core", "M9", (M9_STRAP, BUMP_PITCH - M9_STRAP, 2 * BUMP_PITCH, offset))
    lines += [
        "add_pdn_connect -grid {core} -layers {M1 M2}",
        "add_pdn_connect -grid {core} -layers {M2 M5}",
        "add_pdn_connect -grid {core} -layers {M5 M6}",
        "add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}",
        "add_pdn_connect -grid {core} -layers {M7 M8}",
        "add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}",
    ]
    memory_grid(lines, design, exclude=master, upper=True)
    lines += [
        "",
        "# Partitions: the M7 straps land on their M6 supply pins",
        f"define_pdn_grid -name {{partitions}} -voltage_domains {{CORE}} -macro -cells {{{master.getName()}}} -halo {{0.5 0.5 0.5 0.5}}",
        "add_pdn_connect -grid {partitions} -layers {M6 M7} -cut_pitch {0.078}",
    ]


# ============================================================================
# Main
# ============================================================================

STEPS = {
    ("outline", "rx_phy"): outline_partition,
    ("outline", "rx_group"): outline_top,
    ("pins", "rx_phy"): pins_partition,
    ("pins", "rx_group"): pins_top,
    ("macros", "rx_phy"): macros_partition,
    ("macros", "rx_group"): macros_top,
    ("grid", "rx_phy"): grid_partition,
    ("grid", "rx_group"): grid_top,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["outline", "pins", "macros", "grid"])
    parser.add_argument("level", choices=["rx_phy", "rx_group"])
    parser.add_argument("database")
    parser.add_argument("output", nargs="?")
    arguments = parser.parse_args(sys.argv[1:])

    design = Design(arguments.database)
    step = STEPS[(arguments.step, arguments.level)]
    if arguments.step == "outline":
        step(design)
        return
    lines = [f"# {arguments.step} for {arguments.level}, written by floorplan.py"]
    step(design, lines)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
