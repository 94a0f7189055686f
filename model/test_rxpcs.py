# ----------------------------------------------------------------------------
# test_rxpcs.py  Self tests of the reference model
# ----------------------------------------------------------------------------
"""python3 -m unittest model.test_rxpcs (from the repository root)"""

import dataclasses
import os
import random
import tempfile
import unittest

from model.rxpcs import blocks, rates, vectors
from model.rxpcs.group import GroupReceiver, word_blocks, word_types
from model.rxpcs.receive import PhyReceiver
from model.rxpcs.scrambler import Descrambler, Scrambler, scramble_bits
from model.rxpcs.transmit import PhyConfig, PhyTransmitter, Stimulus

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SMOKE_DIR = os.path.join(ROOT, "tests", "cases", "model_vectors", "smoke")

AM_PERIOD = 64
OH_PERIOD = 101
SMOKE_OH_PERIOD = 1024


def small_config(**changes):
    settings = dict(am_period=AM_PERIOD, oh_period=OH_PERIOD, am_phase=32, oh_phase=61, seed=5)
    settings.update(changes)
    return PhyConfig(**settings)


def source_indices(test, transmitter, delivered):
    """Aggregate indices of delivered blocks, each checked against the source."""
    indices = []
    for block in delivered:
        source = transmitter.source(block.lane, block.line_bit)
        test.assertIsNotNone(source)
        test.assertEqual(source[0], "data")
        header, payload = transmitter.plain[source[1]]
        test.assertEqual(block.kind, blocks.header_kind(header))
        test.assertEqual(block.payload, payload)
        indices.append(source[1])
    return indices


def signal_gap(line_bytes, cycles, start, stop):
    """A lane input with the bytes of cycles start .. stop-1 lost."""
    kept = [(byte, cycle) for byte, cycle in zip(line_bytes, cycles) if not start <= cycle < stop]
    return bytes(byte for byte, _ in kept), [cycle for _, cycle in kept]


def assert_consecutive(test, indices):
    test.assertTrue(indices)
    test.assertEqual(indices, list(range(indices[0], indices[0] + len(indices))))


def stream_positions(phys):
    """Position of every delivered block in its PHY's stream since its alignment."""
    positions = {}
    for result in phys:
        epoch = None
        for block in result.delivered:
            if block.epoch != epoch:
                epoch = block.epoch
                position = 0
            positions[id(block)] = position
            position += 1
    return positions


def check_words(test, transmitters, phys, words, oh_period, line_offsets=None):
    """Every word holds the next delivered pair of every PHY, rebuilt and typed.

    The first word holds each PHY's overhead block, as block 2p at an even
    stream position and 2p+1 at an odd one, and every later pair lies the same
    number of pairs after it. Returns the overhead indices of the first word.
    """
    line_offsets = line_offsets or {}
    positions = stream_positions(phys)
    starts = None
    overheads = []
    for number, word in enumerate(words):
        rebuilt = word_blocks(word)
        types = word_types(word)
        indices = []
        places = []
        for slot in range(8):
            phy = slot // 2
            member = word.members[slot]
            line_bit = member.source.line_bit
            if phy in line_offsets:
                line_bit = line_offsets[phy](line_bit)
            source = transmitters[phy].source(member.source.lane, line_bit)
            index = source[1]
            indices.append(index)
            places.append(positions[id(member.source)])
            header, payload = transmitters[phy].plain[index]
            if header in (blocks.HEADER_DATA, blocks.HEADER_CONTROL):
                test.assertEqual(rebuilt[slot], blocks.make_block(header, payload))
            else:
                test.assertEqual(rebuilt[slot], blocks.make_block(blocks.HEADER_INVALID, payload))
            phase = transmitters[phy].config.oh_phase % oh_period
            if index % oh_period == phase:
                test.assertEqual(types[slot], blocks.TYPE_OVERHEAD)
                test.assertEqual(slot, 2 * phy + places[slot] % 2)
                if number == 0:
                    overheads.append(index)
            else:
                expected = {blocks.HEADER_DATA: blocks.TYPE_DATA,
                            blocks.HEADER_CONTROL: blocks.TYPE_CONTROL}.get(header, blocks.TYPE_INVALID)
                test.assertEqual(types[slot], expected)

        # One delivered pair of every PHY
        for phy in range(blocks.PHYS):
            test.assertEqual(places[2 * phy] % 2, 0)
            test.assertEqual(places[2 * phy + 1], places[2 * phy] + 1)
            test.assertEqual(indices[2 * phy + 1], indices[2 * phy] + 1)
            test.assertIs(word.members[2 * phy].source.epoch, word.members[2 * phy + 1].source.epoch)
        if starts is None:
            starts = places[0::2]
            test.assertEqual(len(overheads), blocks.PHYS)
        test.assertEqual(places[0::2], [start + 2 * number for start in starts])
    return overheads


# ----------------------------------------------------------------------------
# Scrambler
# ----------------------------------------------------------------------------
class ScramblerTest(unittest.TestCase):

    def test_round_trip(self):
        rng = random.Random(1)
        scrambler = Scrambler(rng.getrandbits(58))
        descrambler = Descrambler(rng.getrandbits(58))
        payloads = [rng.getrandbits(64) for _ in range(500)]
        received = [descrambler.descramble(scrambler.scramble(payload)) for payload in payloads]

        # The first block seeds the descrambler, from then on the data returns
        self.assertEqual(received[1:], payloads[1:])
        self.assertNotEqual(received[0], payloads[0])

    def test_matches_bit_serial(self):
        rng = random.Random(2)
        state = rng.getrandbits(58)
        scrambler = Scrambler(state)
        payloads = [rng.getrandbits(64) for _ in range(20)]
        wide = [scrambler.scramble(payload) for payload in payloads]
        bits = [(payload >> bit) & 1 for payload in payloads for bit in range(64)]
        serial = scramble_bits(bits, [(state >> bit) & 1 for bit in range(58)])
        wide_bits = [(payload >> bit) & 1 for payload in wide for bit in range(64)]
        self.assertEqual(serial, wide_bits)

    def test_polynomial_taps(self):
        # One set input bit leaves the scrambler followed by its echoes at 39 and 58
        scrambler = Scrambler(0)
        stream = scrambler.scramble(1) | (scrambler.scramble(0) << 64)
        self.assertEqual(stream & ((1 << 70) - 1), (1 << 0) | (1 << 39) | (1 << 58))


# ----------------------------------------------------------------------------
# Blocks, markers, BIP-8
# ----------------------------------------------------------------------------
class BipTest(unittest.TestCase):

    def test_hand_examples(self):
        # Control header (b0 = 1) and payload bit 0 (block bit 2): BIP bits 3 and 0
        self.assertEqual(blocks.bip8(blocks.make_block(blocks.HEADER_CONTROL, 0x1)), 0x09)

        # Data header (b1 = 1), payload bits 7 and 56 (block bits 9 and 58): BIP bits 4, 7, 0
        block = blocks.make_block(blocks.HEADER_DATA, 0x0100000000000080)
        self.assertEqual(blocks.bip8(block), 0x91)

        # Payload byte 0x5A in every byte cancels, the header alone remains
        self.assertEqual(blocks.bip8(blocks.make_block(blocks.HEADER_DATA, 0x5A5A5A5A5A5A5A5A)), 0x10)

        # Payload bits 3 and 4 (block bits 5 and 6) against a control header
        self.assertEqual(blocks.bip8(blocks.make_block(blocks.HEADER_CONTROL, 0x18)), 0x10)

    def test_fold_matches_table(self):
        rng = random.Random(3)
        for _ in range(300):
            block = rng.getrandbits(66)
            self.assertEqual(blocks.bip8(block), blocks.bip8_by_table(block))

    def test_marker_fields(self):
        for lane in range(blocks.LANES):
            marker = blocks.marker_block(lane, 0xA5)
            self.assertEqual(blocks.match_marker(marker), lane)
            payload = blocks.block_payload(marker)
            self.assertEqual((payload >> 24) & 0xFF, 0xA5)
            self.assertEqual((payload >> 56) & 0xFF, 0x5A)
            self.assertEqual(payload & 0xFF, blocks.LANE_CODES[lane][0])
            self.assertEqual((payload >> 32) & 0xFF, blocks.LANE_CODES[lane][0] ^ 0xFF)

    def test_marker_match_ignores_header(self):
        # The code bytes alone decide, under any sync header
        for header in range(4):
            for lane in (0, 3, 19):
                block = blocks.make_block(header, blocks.marker_payload(lane, 0x3C))
                self.assertEqual(blocks.match_marker(block), lane)

                # one wrong code bit is no marker
                self.assertIsNone(blocks.match_marker(block ^ (1 << (2 + 40))))

    def test_transmitted_bip(self):
        transmitter = PhyTransmitter(small_config(), 1500)
        for lane in range(blocks.LANES):
            stream = transmitter.lane_blocks[lane]
            starts = [position for position in range(len(stream)) if transmitter.is_marker_position(position)]
            for previous, current in zip(starts, starts[1:]):
                expected = 0
                for block in stream[previous:current]:
                    expected ^= blocks.bip8_by_table(block)
                self.assertEqual(blocks.marker_bip3(stream[current]), expected)


# ----------------------------------------------------------------------------
# One PHY
# ----------------------------------------------------------------------------
class PhyTest(unittest.TestCase):

    def run_phy(self, config, cycles=4000):
        transmitter = PhyTransmitter(config, cycles)
        return transmitter, PhyReceiver(config.am_period).run(transmitter.lane_inputs())

    def test_lock_after_slips(self):
        rng = random.Random(4)
        skews = [rng.randrange(1, 66) + 66 * rng.randrange(0, 3) for _ in range(blocks.LANES)]
        transmitter, result = self.run_phy(small_config(lane_skew=skews), 4500)
        for lane, lane_result in enumerate(result.lanes):
            self.assertTrue(lane_result.block_lock)
            self.assertTrue(lane_result.am_lock)
            self.assertGreater(lane_result.slips, 0)
            self.assertEqual(lane_result.number, lane)
        self.assertTrue(result.aligned)
        self.assertFalse(result.map_error_seen)
        assert_consecutive(self, source_indices(self, transmitter, result.delivered))

    def test_reorder_and_deskew(self):
        rng = random.Random(5)
        lane_map = list(range(blocks.LANES))
        rng.shuffle(lane_map)
        skews = [66 * rng.randrange(0, 16) + rng.randrange(0, 4) for _ in range(blocks.LANES)]
        transmitter, result = self.run_phy(small_config(lane_map=lane_map, lane_skew=skews, valid="bursty"))
        self.assertEqual(result.lane_map(), lane_map)
        self.assertTrue(result.aligned)
        self.assertEqual(result.overflow, 0)
        self.assertEqual(result.align_loss, 0)
        indices = source_indices(self, transmitter, result.delivered)
        assert_consecutive(self, indices)

        # Delivery starts after the alignment row and the seeding pair
        self.assertEqual(indices[0] % blocks.LANES, 2)
        self.assertGreater(len(indices), 1500)

    def test_relock_under_another_number(self):
        lane_map = list(range(blocks.LANES))
        swapped = list(lane_map)
        swapped[3], swapped[11] = swapped[11], swapped[3]
        config = small_config(remaps=[(300, swapped)])
        transmitter, result = self.run_phy(config, 9000)

        self.assertEqual(result.lane_map(), swapped)
        self.assertEqual(result.align_loss, 1)
        self.assertEqual(len(result.align_cycles), 2)
        self.assertGreater(result.lanes[3].am_lock_cycles[1], result.loss_cycles[0])

        # The fourth missed marker (lane position 544) loses the lock, the next one relocks
        def marker_cycle(position):
            self.assertEqual(transmitter.source(3, 66 * position)[0], "marker")
            return transmitter.line_bit_cycle(3, 66 * position + 65)

        flushes = [event[1] for event in result.lanes[3].events if event[0] == "flush"]
        self.assertEqual(flushes, [marker_cycle(544)])
        self.assertEqual(result.lanes[3].am_lock_cycles[1], marker_cycle(544 + AM_PERIOD))
        self.assertEqual(result.lanes[3].bip_errors, 0)

        # Blocks of the second alignment come back whole and in order
        second = [block for block in result.delivered if block.epoch == 2]
        assert_consecutive(self, source_indices(self, transmitter, second))
        first = [block for block in result.delivered if block.epoch == 1]
        first_good = [block for block in first
                      if transmitter.source(block.lane, block.line_bit)[1] < 20 * (300 - 5)]
        assert_consecutive(self, source_indices(self, transmitter, first_good))

    def test_duplicate_lane_numbers(self):
        lane_map = list(range(blocks.LANES))
        lane_map[7] = 12
        transmitter, result = self.run_phy(small_config(lane_map=lane_map))
        self.assertTrue(result.map_error)
        self.assertTrue(result.map_error_seen)
        self.assertFalse(result.aligned)
        self.assertEqual(result.delivered, [])
        self.assertEqual(result.lanes[7].number, 12)
        self.assertEqual(result.lanes[12].number, 12)

    def test_invalid_header_kept_invalid(self):
        invalid = {3300: 0b00, 3301: 0b11, 3457: 0b00}
        transmitter, result = self.run_phy(small_config(invalid_headers=invalid))
        found = {}
        for block in result.delivered:
            source = transmitter.source(block.lane, block.line_bit)
            if source[1] in invalid:
                found[source[1]] = block
        self.assertEqual(sorted(found), sorted(invalid))
        for index, block in found.items():
            self.assertEqual(block.kind, blocks.KIND_INVALID)
            self.assertEqual(block.payload, transmitter.plain[index][1])
        assert_consecutive(self, source_indices(self, transmitter, result.delivered))

    def test_bip_error_counted(self):
        # Invert one payload bit of lane 6, position 200 (a data block after lock)
        position = 200
        bit = 2 + 17
        config = small_config(bit_errors=[(6, 66 * position + bit)])
        transmitter, result = self.run_phy(config)
        self.assertEqual([lane.bip_errors for lane in result.lanes],
                         [1 if lane == 6 else 0 for lane in range(blocks.LANES)])

        # The descrambler spreads the error to bits 17, 17 + 39 and 17 + 58 of the stream
        source = transmitter.source(6, 66 * position)
        errors = {}
        for block in result.delivered:
            index = transmitter.source(block.lane, block.line_bit)[1]
            difference = block.payload ^ transmitter.plain[index][1]
            if difference:
                errors[index] = difference
        index = source[1]
        self.assertEqual(errors.pop(index), (1 << 17) | (1 << 56))
        self.assertEqual(errors.pop(index + 1), 1 << 11)
        self.assertEqual(errors, {})

    def test_marker_with_data_header(self):
        # Four markers of lane 6 in a row arrive with a data sync header and
        # still hold the lane's marker lock
        positions = [AM_PERIOD * number + 32 for number in range(3, 7)]
        errors = [(6, 66 * position + bit) for position in positions for bit in (0, 1)]
        transmitter, result = self.run_phy(small_config(bit_errors=errors), 7000)
        for position in positions:
            self.assertEqual(transmitter.source(6, 66 * position)[0], "marker")
        self.assertGreater(result.lanes[6].am_lock_cycles[0],
                           transmitter.line_bit_cycle(6, 66 * (positions[0] - 2 * AM_PERIOD)))
        self.assertLess(result.lanes[6].am_lock_cycles[0], transmitter.line_bit_cycle(6, 66 * positions[0]))
        self.assertEqual([event[0] for event in result.lanes[6].events if event[0] != "pass"], ["lock"])
        self.assertTrue(result.lanes[6].am_lock)
        self.assertEqual(result.align_loss, 0)
        self.assertEqual(len(result.align_cycles), 1)

        # Each flipped header lands in the next marker's BIP3
        self.assertEqual(result.lanes[6].bip_errors, len(positions))
        assert_consecutive(self, source_indices(self, transmitter, result.delivered))

    def test_signal_loss(self):
        transmitter = PhyTransmitter(small_config(), 7000)
        inputs = []
        for line_bytes, cycles in transmitter.lane_inputs():
            inputs.append((line_bytes, [cycle + 200 if cycle >= 3000 else cycle for cycle in cycles]))
        result = PhyReceiver(AM_PERIOD).run(inputs)
        self.assertEqual(result.align_loss, 1)
        self.assertEqual(len(result.align_cycles), 2)
        for lane in result.lanes:
            self.assertEqual(len(lane.block_lock_cycles), 2)
        second = [block for block in result.delivered if block.epoch == 2]
        assert_consecutive(self, source_indices(self, transmitter, second))

    def test_skew_beyond_store(self):
        skews = [0] * blocks.LANES
        skews[9] = 66 * 30
        transmitter, result = self.run_phy(small_config(lane_skew=skews))
        self.assertGreater(result.overflow, 0)
        self.assertFalse(result.aligned)
        self.assertEqual(result.delivered, [])


# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------
class GroupTest(unittest.TestCase):

    def run_group(self, configs, cycles):
        transmitters = [PhyTransmitter(config, cycles) for config in configs]
        stimulus = Stimulus(transmitters, cycles)
        phys = [PhyReceiver(configs[0].am_period).run(stimulus.lane_inputs(phy))
                for phy in range(len(configs))]
        return transmitters, phys, GroupReceiver(configs[0].oh_period).run(phys)

    def test_round_trip(self):
        configs = [small_config(seed=20 + phy, control_share=0.3) for phy in range(blocks.PHYS)]
        configs[2].invalid_headers = {3600: 0b11}
        transmitters, phys, group = self.run_group(configs, 6000)
        self.assertTrue(group.aligned)
        self.assertEqual(group.restarts, 0)
        self.assertGreater(len(group.words), 2000)
        overheads = check_words(self, transmitters, phys, group.words, OH_PERIOD)
        self.assertEqual(len(set(overheads)), 1)


        # The overhead blocks sit at odd stream positions, so the first word
        # starts with the block before each and holds it as block 2p + 1
        types = word_types(group.words[0])
        self.assertEqual(types[1::2], [blocks.TYPE_OVERHEAD] * blocks.PHYS)
        self.assertNotIn(blocks.TYPE_OVERHEAD, types[0::2])
        self.assertEqual(len(set(overheads)), 1)

        # The words run out only where the delivered pairs do
        remaining = []
        for phy, result in enumerate(phys):
            first = group.words[0].members[2 * phy].source
            remaining.append(len(result.delivered) - result.delivered.index(first))
        self.assertEqual(2 * len(group.words), min(remaining) - min(remaining) % 2)

    def test_inter_phy_skew(self):
        oh_period = 401
        skews = [0, 66 * 6 + 3, 66 * 2, 66 * 9 + 1]
        configs = []
        for phy in range(blocks.PHYS):
            configs.append(small_config(seed=30 + phy, oh_period=oh_period, oh_phase=3301 % oh_period,
                                        lane_skew=[skews[phy]] * blocks.LANES))
        transmitters, phys, group = self.run_group(configs, 7000)
        self.assertTrue(group.aligned)
        self.assertEqual(group.restarts, 0)
        overheads = check_words(self, transmitters, phys, group.words, oh_period)
        self.assertEqual(len(set(overheads)), 1)
        self.assertGreater(max(group.store_peak), 2 * 9 * blocks.LANES // 2)

        # Overhead blocks at even stream positions lead their words
        types = word_types(group.words[0])
        self.assertEqual(types[0::2], [blocks.TYPE_OVERHEAD] * blocks.PHYS)
        self.assertNotIn(blocks.TYPE_OVERHEAD, types[1::2])

    def test_mixed_overhead_parity(self):
        # PHYs 1 and 3 carry their overhead block one block later, so it sits
        # at the other parity of their streams
        configs = [small_config(seed=60 + phy, oh_phase=61 + phy % 2) for phy in range(blocks.PHYS)]
        transmitters, phys, group = self.run_group(configs, 6000)
        self.assertTrue(group.aligned)
        self.assertEqual(group.restarts, 0)
        overheads = check_words(self, transmitters, phys, group.words, OH_PERIOD)
        self.assertEqual(overheads[1] - overheads[0], 1)
        self.assertEqual(overheads[3] - overheads[2], 1)
        overhead_slots = [slot for slot, kind in enumerate(word_types(group.words[0]))
                          if kind == blocks.TYPE_OVERHEAD]
        self.assertEqual(overhead_slots, [1, 2, 5, 6])

        # OH_PERIOD is odd, so in the next period the parities swap and the
        # overhead blocks of the two parities leave in neighbouring words
        following = [number for number, word in enumerate(group.words[1:], 1)
                     if blocks.TYPE_OVERHEAD in word_types(word)][:2]
        self.assertEqual(following, [OH_PERIOD // 2, OH_PERIOD // 2 + 1])
        self.assertEqual([slot for slot, kind in enumerate(word_types(group.words[following[0]]))
                          if kind == blocks.TYPE_OVERHEAD], [3, 7])
        self.assertEqual([slot for slot, kind in enumerate(word_types(group.words[following[1]]))
                          if kind == blocks.TYPE_OVERHEAD], [0, 4])

    def test_overhead_misses(self):
        # Overhead blocks of PHY 1 at 3394, 3495 (and 3596) arrive with invalid headers
        for misses, restarts in ((2, 0), (3, 1)):
            configs = [small_config(seed=50 + phy) for phy in range(blocks.PHYS)]
            lost = [3394 + OH_PERIOD * number for number in range(misses)]
            configs[1].invalid_headers = {index: 0b00 for index in lost}
            transmitters, phys, group = self.run_group(configs, 6000)
            self.assertEqual(group.restarts, restarts)
            self.assertTrue(group.aligned)
            types = {}
            for word in group.words:
                for slot in (2, 3):
                    member = word.members[slot]
                    types[transmitters[1].source(member.source.lane, member.source.line_bit)[1]] = \
                        word_types(word)[slot]
            if restarts == 0:
                self.assertEqual([types[index] for index in lost], [blocks.TYPE_INVALID] * misses)
                self.assertEqual(types[3394 + OH_PERIOD * misses], blocks.TYPE_OVERHEAD)
            else:
                # Relock needs a candidate and its confirmation, so words resume at 3798
                self.assertNotIn(3596, types)
                self.assertNotIn(3697, types)
                self.assertEqual(types[3798], blocks.TYPE_OVERHEAD)

    def test_restart_on_member_loss(self):
        configs = [small_config(seed=40 + phy) for phy in range(blocks.PHYS)]
        cycles = 8000
        transmitters = [PhyTransmitter(config, cycles) for config in configs]
        phys = []
        for phy, transmitter in enumerate(transmitters):
            inputs = transmitter.lane_inputs()
            if phy == 2:
                inputs = [signal_gap(line_bytes, cycles_of, 3500, 3700) for line_bytes, cycles_of in inputs]
            phys.append(PhyReceiver(AM_PERIOD).run(inputs))
        group = GroupReceiver(OH_PERIOD).run(phys)
        self.assertEqual(phys[2].align_loss, 1)
        self.assertEqual(group.restarts, 1)
        self.assertTrue(group.aligned)
        restart_cycle = phys[2].loss_cycles[0]
        before = [word for word in group.words if word.cycle < restart_cycle]
        after = [word for word in group.words if word.cycle > restart_cycle]
        self.assertTrue(before and after)
        check_words(self, transmitters, phys, before, OH_PERIOD)

        # Line bits of PHY 2 after the gap sit the lost bytes later at the source
        byte_cycles = transmitters[2].byte_cycles[0]
        first_lost = sum(1 for cycle in byte_cycles if cycle < 3500)
        lost = sum(1 for cycle in byte_cycles if 3500 <= cycle < 3700)

        def shift(line_bit):
            return line_bit + 8 * lost if line_bit >= 8 * first_lost else line_bit

        check_words(self, transmitters, phys, after, OH_PERIOD, {2: shift})

    def damaged_group(self, seed, damage):
        """A group run with PHY 1's overhead block at source index 3394 changed by damage."""
        configs = [small_config(seed=seed + phy) for phy in range(blocks.PHYS)]
        transmitters = [PhyTransmitter(config, 6000) for config in configs]
        stimulus = Stimulus(transmitters, 6000)
        phys = [PhyReceiver(AM_PERIOD).run(stimulus.lane_inputs(phy)) for phy in range(blocks.PHYS)]
        changed = None
        for number, block in enumerate(phys[1].delivered):
            if transmitters[1].source(block.lane, block.line_bit)[1] == 3394:
                changed = damage(phys[1].delivered, number)
                break
        self.assertIsNotNone(changed)
        return transmitters, phys, GroupReceiver(OH_PERIOD).run(phys), changed

    def test_damage_at_overhead_position(self):
        # Any block at the locked place that is not an overhead block is one
        # miss and is delivered, typed by its header
        def data_header(delivered, number):
            delivered[number] = dataclasses.replace(delivered[number], kind=blocks.KIND_DATA)
            return delivered[number]

        def invalid_header(delivered, number):
            delivered[number] = dataclasses.replace(delivered[number], kind=blocks.KIND_INVALID)
            return delivered[number]

        def wrong_payload(delivered, number):
            delivered[number] = dataclasses.replace(delivered[number], payload=delivered[number].payload ^ 0x01)
            return delivered[number]

        for damage, expected in ((data_header, blocks.TYPE_DATA), (invalid_header, blocks.TYPE_INVALID),
                                 (wrong_payload, blocks.TYPE_OVERHEAD)):
            with self.subTest(damage=damage.__name__):
                transmitters, phys, group, changed = self.damaged_group(70, damage)
                self.assertEqual(group.restarts, 0)
                self.assertEqual(group.slip_cycles, [])
                self.assertTrue(group.aligned)
                self.assertEqual(group.oh_lock, [True] * blocks.PHYS)
                found = [(word, slot) for word in group.words for slot in (2, 3)
                         if word.members[slot].source is changed]
                self.assertEqual(len(found), 1)
                word, slot = found[0]
                self.assertEqual(word_types(word)[slot], expected)
                self.assertEqual(word_blocks(word)[slot], blocks.make_block(blocks.kind_header(changed.kind),
                                                                            changed.payload))

                # The other members' overhead blocks of that period leave in the same word
                self.assertEqual([word_types(word)[other] for other in (slot - 2, slot + 2, slot + 4)],
                                 [blocks.TYPE_OVERHEAD] * 3)

    def test_slip_restarts(self):
        # PHY 2 loses one delivered block while locked: its next overhead
        # block comes one place early, and the group restarts on it
        def lose_block(delivered, number):
            return delivered.pop(number - 40)

        configs = [small_config(seed=80 + phy) for phy in range(blocks.PHYS)]
        transmitters = [PhyTransmitter(config, 8000) for config in configs]
        stimulus = Stimulus(transmitters, 8000)
        phys = [PhyReceiver(AM_PERIOD).run(stimulus.lane_inputs(phy)) for phy in range(blocks.PHYS)]
        lost = None
        for number, block in enumerate(phys[2].delivered):
            if transmitters[2].source(block.lane, block.line_bit)[1] == 3394:
                lost = lose_block(phys[2].delivered, number)
                break
        group = GroupReceiver(OH_PERIOD).run(phys)

        self.assertEqual(len(group.slip_cycles), 1)
        self.assertEqual(group.restarts, 1)
        self.assertTrue(group.aligned)
        self.assertGreater(group.slip_cycles[0], lost.cycle)
        early = [block for block in phys[2].delivered
                 if transmitters[2].source(block.lane, block.line_bit)[1] == 3394]
        self.assertEqual(group.slip_cycles[0], early[0].cycle)

        before = [word for word in group.words if word.cycle < lost.cycle]
        after = [word for word in group.words if word.cycle > group.slip_cycles[0]]
        self.assertTrue(before and after)
        check_words(self, transmitters, phys, before, OH_PERIOD)
        check_words(self, transmitters, phys, after, OH_PERIOD)


# ----------------------------------------------------------------------------
# Rates and figures
# ----------------------------------------------------------------------------
class RatesTest(unittest.TestCase):

    def test_architecture_table(self):
        figures = rates.architecture_rates()
        self.assertAlmostEqual(figures["lane_bits_per_cycle"], 4.853, places=3)
        self.assertAlmostEqual(figures["valid_share"], figures["valid_share_needed"], places=9)
        self.assertAlmostEqual(figures["lane_blocks_per_valid_period"], 20.0, places=9)
        self.assertAlmostEqual(figures["lane_blocks_per_cycle"], 0.0735, places=4)
        self.assertAlmostEqual(figures["lane_blocks_per_cycle_always"], 0.121, places=3)
        self.assertAlmostEqual(figures["phy_blocks_per_cycle"], 1.471, places=3)
        self.assertAlmostEqual(figures["phy_output_share"], 1.36, places=3)
        self.assertAlmostEqual(figures["group_blocks_per_cycle"], 5.882, places=3)
        self.assertAlmostEqual(figures["lane_block_ns"], 12.8, places=9)
        self.assertAlmostEqual(figures["phy_gbps_nominal"], 103.125, places=9)
        self.assertAlmostEqual(figures["group_gbps_nominal"], 412.5, places=9)
        self.assertAlmostEqual(figures["phy_input_gbps"], 170.0, places=9)
        self.assertAlmostEqual(figures["phy_gbps_at_period"], 103.144, places=3)
        self.assertAlmostEqual(figures["row_cycles_in"], 13.6, places=9)
        self.assertEqual(figures["row_cycles_out"], 10)
        self.assertGreaterEqual(figures["phy_gbps_at_period"], 103.125)

    def test_marker_intervals(self):
        default = rates.marker_interval(16384)
        self.assertEqual(default["data_blocks_per_phy"], 327660)
        self.assertAlmostEqual(default["interval_ns"], 209715.2, places=6)
        test = rates.marker_interval(64)
        self.assertEqual(test["data_blocks_per_lane"], 63)
        self.assertEqual(test["data_blocks_per_phy"], 1260)

    def test_measured_figures(self):
        case = vectors.run_case("smoke")
        aligned = case["phys"][0].align_cycles[0] + 272
        start = case["group"].words[0].cycle + 272
        stop = start + 272 * 16
        for transmitter, phy in zip(case["transmitters"], case["phys"]):
            self.assertAlmostEqual(rates.phy_gbps(transmitter, phy, start, stop), 103.1443, places=3)
        group_gbps = rates.group_gbps(case["transmitters"], case["phys"], case["group"], start, stop)
        self.assertAlmostEqual(group_gbps, 412.577, places=2)

        # A window across the alignment counts only what was delivered
        early = rates.phy_gbps(case["transmitters"][0], case["phys"][0], aligned - 272 * 4, aligned + 272 * 4)
        self.assertLess(early, 103.0)

    def test_store_estimates(self):
        peaks, pairs = rates.partition_schedule([0] * blocks.LANES, "spread", 3000)
        self.assertLessEqual(max(peaks), 2)
        self.assertEqual(len(pairs), len(set(pairs)))
        tolerance = rates.lane_skew_tolerance("bursty", cycles=3000)
        self.assertGreater(rates.bits_to_ns(tolerance), 180.0)


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
class VectorTest(unittest.TestCase):

    def read_lines(self, path):
        with open(path) as handle:
            return handle.read().splitlines()

    def test_smoke_files(self):
        with tempfile.TemporaryDirectory() as directory:
            case = vectors.write_case("smoke", directory)
            lines = self.read_lines(os.path.join(directory, "settings.hex"))[1:]
            settings = [int(line.split()[0], 16) for line in lines]
            cycles, am_period, oh_period, words = settings[:4]
            self.assertEqual((cycles, am_period, oh_period), (8000, AM_PERIOD, SMOKE_OH_PERIOD))
            self.assertEqual(settings[9], 0x1FF)
            self.assertEqual(settings[10:14], [1, 1, 1, 1])
            self.assertEqual(settings[14:26], [0] * 12)
            self.assertEqual(settings[26:46], [0x100 | lane for lane in range(blocks.LANES)])

            stimulus = self.read_lines(os.path.join(directory, "stimulus.hex"))
            self.assertTrue(stimulus[0].startswith("// generated by: python3 -m model.rxpcs vectors --case smoke"))
            self.assertEqual(len(stimulus), cycles + 1)
            self.assertTrue(all(len(line) == 180 for line in stimulus[1:]))

            expected = self.read_lines(os.path.join(directory, "expected_grp.hex"))
            self.assertEqual(len(expected), words + 1)
            self.assertTrue(all(len(line) == 136 for line in expected[1:]))
            first = int(expected[1], 16)
            self.assertEqual(first >> 528, case["group"].words[0].types)
            self.assertEqual([(first >> (528 + 2 * slot)) & 3 for slot in (0, 2, 4, 6)], [2, 2, 2, 2])

            for phy in range(blocks.PHYS):
                pairs = self.read_lines(os.path.join(directory, "expected_blk_phy%d.hex" % phy))
                self.assertEqual(len(pairs), settings[4 + phy] + 1)
                self.assertTrue(all(len(line) == 33 for line in pairs[1:]))

            # pma_valid of the first line follows the evenly spread pattern
            valid = [int(line[:20], 16) for line in stimulus[1:273]]
            self.assertEqual(sum(1 for word in valid if word == (1 << 80) - 1), 165)
            self.assertEqual(sum(1 for word in valid if word == 0), 107)

            size = sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
            self.assertLess(size, 5 * 1024 * 1024)

            # The stored case is the one the model writes now
            stored = sorted(os.listdir(SMOKE_DIR))
            self.assertEqual(stored, sorted(os.listdir(directory)))
            for name in stored:
                self.assertEqual(self.read_lines(os.path.join(SMOKE_DIR, name))[1:],
                                 self.read_lines(os.path.join(directory, name))[1:], name)

    def test_reorder_case(self):
        case = vectors.run_case("reorder")
        for transmitter, phy in zip(case["transmitters"], case["phys"]):
            self.assertEqual(phy.lane_map(), transmitter.lane_map)
            self.assertEqual((phy.align_loss, phy.overflow, len(phy.align_cycles)), (0, 0, 1))
        self.assertEqual(case["group"].restarts, 0)
        self.assertGreater(len(case["group"].words), 3000)
        check_words(self, case["transmitters"], case["phys"], case["group"].words, case["oh_period"])

    def test_stored_smoke_decodes(self):
        # The stored files read back, by the formats alone, as the transmitted streams
        case = vectors.run_case("smoke")
        transmitters = case["transmitters"]
        stimulus = [int(line, 16) for line in self.read_lines(os.path.join(SMOKE_DIR, "stimulus.hex"))[1:]]
        for phy, lane in ((0, 0), (1, 5), (3, 19)):
            slot = phy * blocks.LANES + lane
            taken = bytes((word >> (8 * slot)) & 0xFF for word in stimulus if (word >> (640 + slot)) & 1)
            self.assertEqual(taken, transmitters[phy].lane_inputs()[lane][0])

        header_types = {blocks.HEADER_DATA: blocks.TYPE_DATA, blocks.HEADER_CONTROL: blocks.TYPE_CONTROL}
        words = [int(line, 16) for line in self.read_lines(os.path.join(SMOKE_DIR, "expected_grp.hex"))[1:]]
        for phy, transmitter in enumerate(transmitters):
            rebuilt = [blocks.make_block(header, payload) for header, payload in transmitter.plain]
            phase = transmitter.config.oh_phase

            # Group words: consecutive source blocks, overhead blocks typed 2
            received = []
            for word in words:
                for slot in (2 * phy, 2 * phy + 1):
                    block = (word >> (66 * slot)) & blocks.BLOCK_MASK
                    received.append((block, (word >> (528 + 2 * slot)) & 3))
            start = rebuilt.index(received[0][0])
            self.assertEqual(start % SMOKE_OH_PERIOD, phase)
            self.assertEqual([block for block, _ in received], rebuilt[start:start + len(received)])
            for index, (block, block_type) in enumerate(received, start):
                overhead = index % SMOKE_OH_PERIOD == phase
                self.assertEqual(block_type, blocks.TYPE_OVERHEAD if overhead else header_types[block & 3])

            # Partition pairs: consecutive blocks from the third one after the alignment row
            pairs = [int(line, 16) for line in
                     self.read_lines(os.path.join(SMOKE_DIR, "expected_blk_phy%d.hex" % phy))[1:]]
            payloads = [payload for _, payload in transmitter.plain]
            first = payloads.index(pairs[0] & blocks.PAYLOAD_MASK)
            self.assertEqual(first % blocks.LANES, 2)
            for number, pair in enumerate(pairs):
                index = first + 2 * number
                self.assertEqual(pair & blocks.PAYLOAD_MASK, payloads[index])
                self.assertEqual(pair >> 64 & blocks.PAYLOAD_MASK, payloads[index + 1])
                kinds = [blocks.header_kind(transmitter.plain[index + offset][0]) for offset in (0, 1)]
                self.assertEqual(pair >> 128, kinds[0] | kinds[1] << 2)


if __name__ == "__main__":
    unittest.main()
