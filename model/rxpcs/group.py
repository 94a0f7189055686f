# ----------------------------------------------------------------------------
# group.py  Overhead lock, group deskew and packer
# ----------------------------------------------------------------------------
"""Untimed reference of the top: overhead lock per PHY and the packer.

Rules of the reference:
  overhead lock   while searching, the first overhead block is the
                  candidate and the block oh_period later confirms it, else
                  the search starts again. Locked, three consecutive misses
                  lose the lock. Any block at the locked position that is not
                  an overhead block is a miss, whatever its header. A new
                  alignment of the PHY starts a search.
  slip            an overhead block away from the locked position of a
                  locked PHY, while every member holds lock, restarts the
                  group and starts the search again on every member.
  group store     while the group is not aligned, a member's store discards
                  blocks until the pair that holds an overhead block at a
                  locked position (the confirming block included) and keeps
                  everything from the first block of that pair.
  packer          once every store has started, each word takes one pair of
                  every member as delivered (PHY p gives blocks 2p and 2p+1),
                  so an overhead block at an odd stream position is block
                  2p+1.
  types           a block at the locked position with a control header is
                  typed as overhead whatever its payload.
  restart         a member's loss of alignment or overhead lock, a slip, or
                  a store above its depth, empties every store and counts
                  one restart when the group was aligned.
"""

import heapq
from collections import deque
from dataclasses import dataclass, field

from . import blocks

OH_MISSES_TO_LOSE   = 3
STORE_DEPTH         = 256


@dataclass
class GroupBlock:
    phy:        int
    index:      int
    kind:       int
    payload:    int
    cycle:      int
    offered:    int
    overhead:   bool
    marked:     bool
    confirms:   bool
    loses:      bool
    stray:      bool
    epoch:      int
    source:     object = None

    def group_type(self):
        if self.marked and self.kind == blocks.KIND_CONTROL:
            return blocks.TYPE_OVERHEAD
        return {blocks.KIND_DATA: blocks.TYPE_DATA,
                blocks.KIND_CONTROL: blocks.TYPE_CONTROL}.get(self.kind, blocks.TYPE_INVALID)

    def rebuilt(self):
        return blocks.make_block(blocks.kind_header(self.kind), self.payload)


@dataclass
class GroupWord:
    data:       int
    types:      int
    cycle:      int
    members:    list


@dataclass
class GroupResult:
    words:          list = field(default_factory=list)
    restarts:       int = 0
    slip_cycles:    list = field(default_factory=list)
    oh_lock:        list = field(default_factory=list)
    aligned:        bool = False
    store_peak:     list = field(default_factory=list)


class OverheadLock:
    """Overhead lock of one PHY, fed its delivered blocks in order."""

    def __init__(self, oh_period, phy=0):
        self.oh_period = oh_period
        self.phy = phy
        self.epoch = None
        self.index = 0
        self.search()

    def search(self):
        self.locked = False
        self.candidate = None
        self.expected = None
        self.misses = 0

    def step(self, block):
        if block.epoch != self.epoch:
            self.epoch = block.epoch
            self.index = 0
            self.search()
        index = self.index
        self.index += 1
        found = blocks.is_overhead(block.kind, block.payload)
        overhead = False
        marked = False
        confirms = False
        loses = False
        stray = False

        if not self.locked:
            if self.candidate is None:
                if found:
                    self.candidate = index
            elif index == self.candidate + self.oh_period:
                if found:
                    self.locked = True
                    overhead = True
                    marked = True
                    confirms = True
                    self.expected = index + self.oh_period
                    self.misses = 0
                else:
                    self.candidate = None
        elif index == self.expected:
            self.expected += self.oh_period
            marked = True
            if found:
                overhead = True
                self.misses = 0
            else:
                self.misses += 1
                if self.misses == OH_MISSES_TO_LOSE:
                    self.search()
                    loses = True
        elif found:
            stray = True

        return GroupBlock(self.phy, index, block.kind, block.payload, block.cycle, block.offered,
                          overhead, marked, confirms, loses, stray, block.epoch, block)


class GroupReceiver:

    def __init__(self, oh_period, store_depth=STORE_DEPTH):
        self.oh_period = oh_period
        self.store_depth = store_depth

    def run(self, phy_results):
        phys = len(phy_results)
        result = GroupResult(oh_lock=[False] * phys, store_peak=[0] * phys)
        locks = [OverheadLock(self.oh_period, phy) for phy in range(phys)]

        # Time-ordered merge of blocks and alignment losses
        queue = []
        for phy, phy_result in enumerate(phy_results):
            for sequence, block in enumerate(phy_result.delivered):
                queue.append((block.cycle, 1, phy, sequence, block))
            for number, cycle in enumerate(phy_result.loss_cycles):
                queue.append((cycle, 0, phy, number, None))
        heapq.heapify(queue)

        ready = [False] * phys
        stores = [None] * phys
        previous = [None] * phys

        def restart():
            if all(store is not None for store in stores):
                result.restarts += 1
            for phy in range(phys):
                stores[phy] = None

        while queue:
            cycle, _, phy, _, delivered = heapq.heappop(queue)
            if delivered is None:
                ready[phy] = False
                restart()
                continue

            block = locks[phy].step(delivered)
            before = previous[phy]
            previous[phy] = block
            if block.confirms:
                ready[phy] = True
            if block.loses:
                ready[phy] = False
                restart()
                continue

            # Slip of a locked member
            if block.stray and all(ready):
                result.slip_cycles.append(cycle)
                restart()
                for lock in locks:
                    lock.search()
                ready = [False] * phys
                continue

            # Store start on the pair that holds an overhead block
            if stores[phy] is None:
                if not (block.overhead and ready[phy]):
                    continue
                stores[phy] = deque()
                if block.index % 2 == 1:
                    assert before.epoch == block.epoch and before.index == block.index - 1
                    stores[phy].append(before)
            stores[phy].append(block)

            # Packer
            while all(store is not None and len(store) >= 2 for store in stores):
                members = []
                for store in stores:
                    members.append(store.popleft())
                    members.append(store.popleft())
                data = 0
                types = 0
                for slot, member in enumerate(members):
                    data |= member.rebuilt() << (blocks.BLOCK_BITS * slot)
                    types |= member.group_type() << (2 * slot)
                result.words.append(GroupWord(data, types, max(member.cycle for member in members), members))

            # Store depth
            for phy_index in range(phys):
                store = stores[phy_index]
                if store is not None:
                    result.store_peak[phy_index] = max(result.store_peak[phy_index], len(store))
            if any(store is not None and len(store) > self.store_depth for store in stores):
                restart()

        result.oh_lock = ready
        result.aligned = all(store is not None for store in stores)
        return result


def word_blocks(word):
    """The eight rebuilt 66-bit blocks of a group word, block 0 first."""
    return [(word.data >> (blocks.BLOCK_BITS * slot)) & blocks.BLOCK_MASK for slot in range(8)]


def word_types(word):
    return [(word.types >> (2 * slot)) & 3 for slot in range(8)]
