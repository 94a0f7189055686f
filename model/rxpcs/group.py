# ----------------------------------------------------------------------------
# group.py  Overhead lock, group deskew and packer
# ----------------------------------------------------------------------------
"""Untimed reference of the top: overhead lock per PHY and the packer.

Rules of the reference:
  overhead lock   while searching, the first overhead block is the
                  candidate and the block oh_period later confirms it, else
                  the search starts again. Locked, three consecutive misses
                  lose the lock. A new alignment of the PHY starts a search.
  group store     while the group is not aligned, a member's store discards
                  blocks until an overhead block at a locked position (the
                  confirming block included) and keeps everything from it.
  packer          once every store has started, each word takes two blocks
                  from every member (PHY p gives blocks 2p and 2p+1).
  restart         a member's loss of alignment or overhead lock, or a store
                  above its depth, empties every store and counts one
                  restart when the group was aligned.

Because every store starts on an overhead block and all members share
oh_period, the locked overhead positions of the members always fall at the
same place in a word, so the packer's position check never fires here. A
missed overhead block at a locked position is typed as what it is and
counts only towards the loss of overhead lock.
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
    confirms:   bool
    loses:      bool
    source:     object = None

    def group_type(self):
        if self.overhead:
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
    oh_lock:        list = field(default_factory=list)
    aligned:        bool = False
    store_peak:     list = field(default_factory=list)


def overhead_lock(delivered, oh_period, phy=0):
    """Annotates one PHY's delivered blocks with the overhead lock state."""
    annotated = []
    epoch = None
    index = 0
    locked = False
    candidate = None
    expected = None
    misses = 0
    for block in delivered:
        if block.epoch != epoch:
            epoch = block.epoch
            index = 0
            locked = False
            candidate = None
            misses = 0
        found = blocks.is_overhead(block.kind, block.payload)
        overhead = False
        confirms = False
        loses = False

        if not locked:
            if candidate is None:
                if found:
                    candidate = index
            elif index == candidate + oh_period:
                if found:
                    locked = True
                    overhead = True
                    confirms = True
                    expected = index + oh_period
                    misses = 0
                else:
                    candidate = None
        elif index == expected:
            expected += oh_period
            if found:
                overhead = True
                misses = 0
            else:
                misses += 1
                if misses == OH_MISSES_TO_LOSE:
                    locked = False
                    loses = True
                    candidate = None

        annotated.append(GroupBlock(phy, index, block.kind, block.payload, block.cycle, block.offered,
                                    overhead, confirms, loses, block))
        index += 1
    return annotated


class GroupReceiver:

    def __init__(self, oh_period, store_depth=STORE_DEPTH):
        self.oh_period = oh_period
        self.store_depth = store_depth

    def run(self, phy_results):
        phys = len(phy_results)
        result = GroupResult(oh_lock=[False] * phys, store_peak=[0] * phys)

        # Time-ordered merge of blocks and alignment losses
        queue = []
        for phy, phy_result in enumerate(phy_results):
            for block in overhead_lock(phy_result.delivered, self.oh_period, phy):
                queue.append((block.cycle, 1, phy, block.index, block))
            for number, cycle in enumerate(phy_result.loss_cycles):
                queue.append((cycle, 0, phy, number, None))
        heapq.heapify(queue)

        ready = [False] * phys
        stores = [None] * phys

        def restart():
            if all(store is not None for store in stores):
                result.restarts += 1
            for phy in range(phys):
                stores[phy] = None

        while queue:
            cycle, _, phy, _, block = heapq.heappop(queue)
            if block is None:
                ready[phy] = False
                restart()
                continue

            if block.confirms:
                ready[phy] = True
            if block.loses:
                ready[phy] = False
                restart()
                continue

            # Store start on an overhead block
            if stores[phy] is None:
                if not (block.overhead and ready[phy]):
                    continue
                stores[phy] = deque()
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
