# ----------------------------------------------------------------------------
# transmit.py  Transmit side of one PHY and the group stimulus
# ----------------------------------------------------------------------------
"""Transmit side: block source, scrambler, lane distribution, markers, skew.

A PHY's aggregate stream is numbered k = 0, 1, ... and block k goes to
logical lane k mod 20 in data row k div 20. Every lane carries a marker at
lane positions am_phase + m * am_period, so a lane position is either a
marker or the next data row. Physical lane p carries logical lane
lane_map[p] and is delayed by lane_skew[p] bits, which are the tail of
earlier data blocks, so the lead-in keeps the stream's block phase.
"""

import random
from dataclasses import dataclass, field

from . import blocks
from .scrambler import Scrambler

# ----------------------------------------------------------------------------
# Valid patterns
# ----------------------------------------------------------------------------
VALID_HIGH      = 165
VALID_PERIOD    = 272
VALID_PATTERNS  = ("spread", "bursty", "always")


def valid_pattern(name, cycles, phase=0):
    """pma_valid of one lane for cycles 0 .. cycles-1, as a list of 0 and 1."""
    if name == "spread":
        return [((c + phase + 1) * VALID_HIGH) // VALID_PERIOD
                - ((c + phase) * VALID_HIGH) // VALID_PERIOD
                for c in range(cycles)]
    if name == "bursty":
        return [1 if (c + phase) % VALID_PERIOD < VALID_HIGH else 0 for c in range(cycles)]
    if name == "always":
        return [1] * cycles
    raise ValueError("unknown valid pattern " + name)


# ----------------------------------------------------------------------------
# Configuration of one PHY
# ----------------------------------------------------------------------------
@dataclass
class PhyConfig:
    am_period:        int = 16384
    oh_period:        int = 20461
    am_phase:         int = 0
    oh_phase:         int = 0
    control_share:    float = 0.1
    lane_map:         list = None
    lane_skew:        list = None
    remaps:           list = field(default_factory=list)
    invalid_headers:  dict = field(default_factory=dict)
    bit_errors:       list = field(default_factory=list)
    valid:            str = "spread"
    valid_phase:      object = 0
    seed:             int = 1

    def lanes_map(self):
        return list(self.lane_map) if self.lane_map is not None else list(range(blocks.LANES))

    def lanes_skew(self):
        return list(self.lane_skew) if self.lane_skew is not None else [0] * blocks.LANES


# ----------------------------------------------------------------------------
# One PHY
# ----------------------------------------------------------------------------
class PhyTransmitter:
    """Builds the line stream of every physical lane for a number of cycles.

    remaps is a list of (lane position, lane map): from that position on the
    physical lanes carry the new map, which is how a relock under another
    lane number is produced. invalid_headers maps an aggregate index to the
    header sent in its place (0 or 3). bit_errors lists (physical lane, line
    bit) pairs that are inverted after the skew.
    """

    def __init__(self, config, cycles):
        self.config = config
        self.cycles = cycles
        rng = random.Random(config.seed)
        if not 0 <= config.am_phase < config.am_period:
            raise ValueError("am_phase must lie in 0 .. am_period-1")

        # Valid pattern and line length of each lane
        phases = config.valid_phase
        if isinstance(phases, int):
            phases = [phases] * blocks.LANES
        self.valid = [valid_pattern(config.valid, cycles, phase) for phase in phases]
        self.lane_map = config.lanes_map()
        self.lane_skew = config.lanes_skew()
        line_bits = [8 * sum(pattern) for pattern in self.valid]
        positions = max((bits - skew) // blocks.BLOCK_BITS + 2
                        for bits, skew in zip(line_bits, self.lane_skew))
        positions = max(positions, 1)
        self.positions = positions
        rows = positions - self.markers_before(positions)

        # Aggregate stream, plain and scrambled
        self.plain = []
        self.scrambled = []
        scrambler = Scrambler(rng.getrandbits(58) | 1)
        for index in range(rows * blocks.LANES):
            header, payload = self._source_block(index, rng)
            self.plain.append((header, payload))
            self.scrambled.append(scrambler.scramble(payload))

        # Logical lane streams with markers and BIP-8
        self.lane_blocks = []
        for lane in range(blocks.LANES):
            stream = []
            bip = 0
            row = 0
            for position in range(positions):
                if self.is_marker_position(position):
                    block = blocks.marker_block(lane, bip)
                    bip = 0
                else:
                    index = row * blocks.LANES + lane
                    header = self.plain[index][0]
                    block = blocks.make_block(header, self.scrambled[index])
                    row += 1
                bip ^= blocks.bip8(block)
                stream.append(block)
            self.lane_blocks.append(stream)

        # Physical lanes: map, skew filler, bit errors
        self.line_bytes = []
        for lane in range(blocks.LANES):
            skew = self.lane_skew[lane]
            value = 0
            for position in reversed(range(positions)):
                logical = self.map_at(position)[lane]
                value = (value << blocks.BLOCK_BITS) | self.lane_blocks[logical][position]
            if skew:
                value = (value << skew) | self._lead_in(skew, rng)
            for error_lane, bit in config.bit_errors:
                if error_lane == lane:
                    value ^= 1 << bit
            total_bits = skew + positions * blocks.BLOCK_BITS
            needed = max(line_bits[lane], total_bits)
            self.line_bytes.append(value.to_bytes((needed + 7) // 8, "little"))

        # Cycle of every line byte
        self.byte_cycles = []
        for lane in range(blocks.LANES):
            self.byte_cycles.append([c for c, bit in enumerate(self.valid[lane]) if bit])

    # Block source
    def _source_block(self, index, rng):
        config = self.config
        if index in config.invalid_headers:
            return config.invalid_headers[index] & 3, rng.getrandbits(64)
        if index % config.oh_period == config.oh_phase % config.oh_period:
            return blocks.HEADER_CONTROL, blocks.overhead_payload(rng.getrandbits(64))
        if rng.random() < config.control_share:
            payload = rng.getrandbits(64) & ~0xFF
            if rng.random() < 0.1:
                # Ordered set with another O code, so the overhead match sees near misses
                payload = (payload & ~(0xF << 32)) | blocks.OVERHEAD_TYPE
            else:
                payload |= rng.choice(blocks.CONTROL_TYPES)
            return blocks.HEADER_CONTROL, payload
        return blocks.HEADER_DATA, rng.getrandbits(64)

    # Skew lead-in: the tail of earlier data blocks, at the stream's block phase
    def _lead_in(self, bits, rng):
        count = -(-bits // blocks.BLOCK_BITS)
        value = 0
        for _ in range(count):
            value = (value << blocks.BLOCK_BITS) | blocks.make_block(blocks.HEADER_DATA, rng.getrandbits(64))
        return value >> (count * blocks.BLOCK_BITS - bits)

    # Lane positions
    def is_marker_position(self, position):
        config = self.config
        return position >= config.am_phase and (position - config.am_phase) % config.am_period == 0

    def markers_before(self, position):
        config = self.config
        if position <= config.am_phase:
            return 0
        return (position - config.am_phase - 1) // config.am_period + 1

    def map_at(self, position):
        current = self.lane_map
        for start, lane_map in self.config.remaps:
            if position >= start:
                current = lane_map
        return current

    def source(self, lane, line_bit):
        """What the block starting at line_bit of physical lane carries.

        Returns ("marker", logical lane, generation), ("data", aggregate index)
        or None when line_bit is not a block boundary.
        """
        offset = line_bit - self.lane_skew[lane]
        if offset < 0 or offset % blocks.BLOCK_BITS:
            return None
        position = offset // blocks.BLOCK_BITS
        if position >= self.positions:
            return None
        logical = self.map_at(position)[lane]
        if self.is_marker_position(position):
            generation = (position - self.config.am_phase) // self.config.am_period
            return ("marker", logical, generation)
        row = position - self.markers_before(position)
        return ("data", row * blocks.LANES + logical)

    def line_bit_cycle(self, lane, line_bit):
        """Cycle in which line bit of a physical lane is presented, or None."""
        index = line_bit // 8
        cycles = self.byte_cycles[lane]
        return cycles[index] if index < len(cycles) else None

    def lane_inputs(self):
        """Per physical lane: (line bytes taken, cycle of each byte)."""
        inputs = []
        for lane in range(blocks.LANES):
            cycles = self.byte_cycles[lane]
            inputs.append((self.line_bytes[lane][:len(cycles)], cycles))
        return inputs


# ----------------------------------------------------------------------------
# Group stimulus
# ----------------------------------------------------------------------------
class Stimulus:
    """Per-cycle pma_data (640 bits) and pma_valid (80 bits) of the group.

    Lane n of PHY p is pma_data[160p+8n+7 : 160p+8n] and pma_valid[20p+n].
    Cycles where a lane is not valid carry filler bytes.
    """

    def __init__(self, transmitters, cycles, seed=7):
        rng = random.Random(seed)
        self.cycles = cycles
        self.phys = len(transmitters)
        self.data = []
        self.valid = []
        positions = [[0] * blocks.LANES for _ in transmitters]
        for cycle in range(cycles):
            row = bytearray(rng.getrandbits(8 * blocks.LANES * self.phys).to_bytes(
                blocks.LANES * self.phys, "little"))
            mask = 0
            for phy, transmitter in enumerate(transmitters):
                for lane in range(blocks.LANES):
                    if transmitter.valid[lane][cycle]:
                        slot = phy * blocks.LANES + lane
                        row[slot] = transmitter.line_bytes[lane][positions[phy][lane]]
                        positions[phy][lane] += 1
                        mask |= 1 << slot
            self.data.append(bytes(row))
            self.valid.append(mask)

    def data_word(self, cycle):
        return int.from_bytes(self.data[cycle], "little")

    def lane_inputs(self, phy):
        """Per physical lane of one PHY: (line bytes, cycle of each byte)."""
        inputs = []
        for lane in range(blocks.LANES):
            slot = phy * blocks.LANES + lane
            taken = bytearray()
            cycles = []
            for cycle in range(self.cycles):
                if (self.valid[cycle] >> slot) & 1:
                    taken.append(self.data[cycle][slot])
                    cycles.append(cycle)
            inputs.append((bytes(taken), cycles))
        return inputs
