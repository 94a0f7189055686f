# ----------------------------------------------------------------------------
# receive.py  Receive reference of one PHY
# ----------------------------------------------------------------------------
"""Untimed receive reference of the partition.

Time is the cycle in which a block's last bit is at pma_*. Lane events are
merged in that order, which is exact for the lane and PHY state and only an
estimate of when the read side acts.

Rules of the reference where the Clause 82 text leaves a choice:
  block lock      the block that brings the 64th good header is the first
                  locked one. A slip drops one bit, so the next block starts
                  67 bits after the slipped one. A lane whose bytes stop for
                  more than 128 cycles loses block lock.
  marker lock     at the expected position a block that does not confirm
                  the candidate becomes the next candidate when it matches
                  any lane code. Locked, every expected position is passed
                  on as a marker, matched or not, so a damaged marker keeps
                  its row. The fourth consecutive miss is not passed on,
                  loses the lock and may start the next candidate.
  BIP-8           checked at matched markers while locked. The sum restarts
                  at every expected position.
  lane stores     before alignment a head that is not a marker is dropped.
                  More than 24 blocks in a store counts an overflow, also
                  before alignment, and empties every store.
  read side       pairs in logical order. A pair whose marker flags differ
                  from those of the row's first pair ends the alignment.
                  The first pair after alignment only seeds the descrambler.
"""

import heapq
from collections import deque
from dataclasses import dataclass, field

from . import blocks
from .scrambler import Descrambler

# ----------------------------------------------------------------------------
# Lock rules
# ----------------------------------------------------------------------------
LOCK_GOOD_HEADERS   = 64
LOCK_WINDOW         = 1024
LOCK_BAD_HEADERS    = 65
SIGNAL_LOSS_CYCLES  = 128
AM_MISSES_TO_LOSE   = 4
FIFO_DEPTH          = 24
PAIRS_PER_ROW       = blocks.LANES // 2


@dataclass
class LaneBlock:
    cycle:      int
    lane:       int
    line_bit:   int
    tag:        int
    kind:       int
    payload:    int


@dataclass
class LaneResult:
    events:         list = field(default_factory=list)
    block_lock:     bool = False
    am_lock:        bool = False
    number:         int = None
    bip_errors:     int = 0
    slips:          int = 0
    block_lock_cycles: list = field(default_factory=list)
    am_lock_cycles: list = field(default_factory=list)


# ----------------------------------------------------------------------------
# One physical lane: gearbox, block lock, marker lock, BIP-8
# ----------------------------------------------------------------------------
class LaneReceiver:
    """Events are ("lock", cycle, number), ("pass", LaneBlock) and
    ("flush", cycle, number). A block is passed while the lane is am-locked,
    starting with the marker that completes the lock.
    """

    def __init__(self, am_period, lane=0):
        self.am_period = am_period
        self.lane = lane

    def run(self, line_bytes, cycles):
        result = LaneResult()
        stream = int.from_bytes(line_bytes, "little")
        total_bits = 8 * len(line_bytes)

        # Bytes that follow a signal loss
        signal_loss = []
        for index in range(1, len(cycles)):
            if cycles[index] - cycles[index - 1] - 1 > SIGNAL_LOSS_CYCLES:
                signal_loss.append(index)
        loss_pointer = 0

        locked = False
        header_count = 0
        bad_count = 0
        am_state = "search"
        candidate = None
        count = 0
        misses = 0
        number = None
        bip = 0
        position = 0
        last_byte_done = -1

        while position + blocks.BLOCK_BITS <= total_bits:
            last_byte = (position + blocks.BLOCK_BITS - 1) // 8
            cycle = cycles[last_byte]

            # Loss of signal in a gap before this block
            while loss_pointer < len(signal_loss) and signal_loss[loss_pointer] <= last_byte:
                gap_byte = signal_loss[loss_pointer]
                loss_pointer += 1
                if gap_byte <= last_byte_done:
                    continue
                loss_cycle = cycles[gap_byte - 1] + SIGNAL_LOSS_CYCLES + 1
                if am_state == "locked":
                    result.events.append(("flush", loss_cycle, number))
                locked = False
                header_count = 0
                bad_count = 0
                am_state = "search"
                candidate = None
            last_byte_done = last_byte

            block = (stream >> position) & blocks.BLOCK_MASK
            header = block & 3
            good = header in (blocks.HEADER_DATA, blocks.HEADER_CONTROL)
            slip = False

            # Block lock
            if not locked:
                if good:
                    header_count += 1
                    if header_count == LOCK_GOOD_HEADERS:
                        locked = True
                        header_count = 0
                        bad_count = 0
                        result.block_lock_cycles.append(cycle)
                else:
                    header_count = 0
                    slip = True
            else:
                header_count += 1
                if not good:
                    bad_count += 1
                if bad_count == LOCK_BAD_HEADERS:
                    locked = False
                    header_count = 0
                    bad_count = 0
                    slip = True
                    if am_state == "locked":
                        result.events.append(("flush", cycle, number))
                    am_state = "search"
                    candidate = None
                elif header_count == LOCK_WINDOW:
                    header_count = 0
                    bad_count = 0

            if slip:
                result.slips += 1
                position += blocks.BLOCK_BITS + 1
                continue
            position += blocks.BLOCK_BITS
            if not locked:
                continue

            # Marker lock
            match = blocks.match_marker(block)
            if am_state == "search":
                if candidate is None:
                    if match is not None:
                        candidate = match
                        count = 0
                    continue
                count += 1
                if count < self.am_period:
                    continue
                if match is not None and match == candidate:
                    am_state = "locked"
                    number = match
                    count = 0
                    misses = 0
                    bip = blocks.bip8(block)
                    result.am_lock_cycles.append(cycle)
                    result.events.append(("lock", cycle, number))
                    result.events.append(("pass", LaneBlock(cycle, self.lane, position - blocks.BLOCK_BITS,
                                                            number, blocks.KIND_MARKER,
                                                            blocks.block_payload(block))))
                    continue
                candidate = match
                count = 0
                continue

            count += 1
            line_bit = position - blocks.BLOCK_BITS
            if count < self.am_period:
                bip ^= blocks.bip8(block)
                kind = blocks.header_kind(header)
                result.events.append(("pass", LaneBlock(cycle, self.lane, line_bit, number, kind,
                                                        blocks.block_payload(block))))
                continue

            # Expected marker position
            count = 0
            if match == number:
                misses = 0
                if blocks.marker_bip3(block) != bip:
                    result.bip_errors += 1
            else:
                misses += 1
                if misses == AM_MISSES_TO_LOSE:
                    result.events.append(("flush", cycle, number))
                    am_state = "search"
                    candidate = match
                    continue
            bip = blocks.bip8(block)
            result.events.append(("pass", LaneBlock(cycle, self.lane, line_bit, number, blocks.KIND_MARKER,
                                                    blocks.block_payload(block))))

        result.block_lock = locked
        result.am_lock = am_state == "locked"
        result.number = number if am_state == "locked" else None
        return result


# ----------------------------------------------------------------------------
# One PHY: lane stores, alignment, read side, descrambler
# ----------------------------------------------------------------------------
@dataclass
class Delivered:
    kind:       int
    payload:    int
    cycle:      int
    offered:    int
    lane:       int
    line_bit:   int
    epoch:      int


@dataclass
class PhyResult:
    lanes:          list
    delivered:      list = field(default_factory=list)
    markers_removed: list = field(default_factory=list)
    align_cycles:   list = field(default_factory=list)
    loss_cycles:    list = field(default_factory=list)
    aligned:        bool = False
    align_loss:     int = 0
    overflow:       int = 0
    map_error:      bool = False
    map_error_seen: bool = False

    def lane_map(self):
        return [lane.number for lane in self.lanes]


class PhyReceiver:

    def __init__(self, am_period, fifo_depth=FIFO_DEPTH, descramble=True):
        self.am_period = am_period
        self.fifo_depth = fifo_depth
        self.descramble = descramble

    def run(self, lane_inputs):
        lanes = []
        for lane, (line_bytes, cycles) in enumerate(lane_inputs):
            lanes.append(LaneReceiver(self.am_period, lane).run(line_bytes, cycles))
        result = PhyResult(lanes=lanes)

        # Merge lane events in time order
        queue = []
        for lane, lane_result in enumerate(lanes):
            for sequence, event in enumerate(lane_result.events):
                cycle = event[1].cycle if event[0] == "pass" else event[1]
                queue.append((cycle, lane, sequence, event))
        heapq.heapify(queue)

        self.result = result
        self.fifos = [deque() for _ in range(blocks.LANES)]
        self.numbers = [None] * blocks.LANES
        self.aligned = False
        self.epoch = 0
        self.pair = 0
        self.row_marker = False
        self.first_pair = False
        self.last_cycle = 0
        self.descrambler = Descrambler()

        while queue:
            cycle, lane, _, event = heapq.heappop(queue)
            if event[0] == "lock":
                self.numbers[lane] = event[2]
                self._check_map()
            elif event[0] == "flush":
                self.numbers[lane] = None
                self.fifos[event[2]].clear()
                self._check_map()
                if self.aligned:
                    self._leave(cycle)
            else:
                self._push(event[1])

        result.aligned = self.aligned
        return result

    def _check_map(self):
        locked = [number for number in self.numbers if number is not None]
        self.result.map_error = len(locked) != len(set(locked))
        self.result.map_error_seen |= self.result.map_error

    def _leave(self, cycle):
        self.aligned = False
        self.result.align_loss += 1
        self.result.loss_cycles.append(cycle)
        for fifo in self.fifos:
            fifo.clear()

    def _push(self, block):
        fifo = self.fifos[block.tag]
        fifo.append(block)

        if self.aligned:
            self._read()
            if len(fifo) > self.fifo_depth:
                self.result.overflow += 1
                self._leave(block.cycle)
            return

        # Discard until every head is a marker
        while fifo and fifo[0].kind != blocks.KIND_MARKER:
            fifo.popleft()
        if len(fifo) > self.fifo_depth:
            self.result.overflow += 1
            for other in self.fifos:
                other.clear()
            return
        self._try_align(block.cycle)

    def _try_align(self, cycle):
        if None in self.numbers or self.result.map_error:
            return
        if any(not fifo or fifo[0].kind != blocks.KIND_MARKER for fifo in self.fifos):
            return
        for fifo in self.fifos:
            self.result.markers_removed.append(fifo.popleft().cycle)
        self.aligned = True
        self.epoch += 1
        self.result.align_cycles.append(cycle)
        self.pair = 0
        self.first_pair = True
        self.descrambler = Descrambler()
        self._read()

    def _read(self):
        while self.aligned:
            first = self.fifos[2 * self.pair]
            second = self.fifos[2 * self.pair + 1]
            if not first or not second:
                return
            pair = (first.popleft(), second.popleft())
            markers = [block.kind == blocks.KIND_MARKER for block in pair]
            if self.pair == 0:
                self.row_marker = markers[0]
            if markers[0] != self.row_marker or markers[1] != self.row_marker:
                self._leave(max(block.cycle for block in pair))
                return
            self.pair = (self.pair + 1) % PAIRS_PER_ROW
            if self.row_marker:
                self.result.markers_removed.extend(block.cycle for block in pair)
                continue

            # Descrambler, first pair seeds it
            self.last_cycle = max(self.last_cycle, pair[0].cycle, pair[1].cycle)
            payloads = []
            for block in pair:
                if self.descramble:
                    payloads.append(self.descrambler.descramble(block.payload))
                else:
                    payloads.append(block.payload)
            if self.first_pair:
                self.first_pair = False
                continue
            for block, payload in zip(pair, payloads):
                self.result.delivered.append(Delivered(block.kind, payload, self.last_cycle, block.cycle,
                                                       block.lane, block.line_bit, self.epoch))
