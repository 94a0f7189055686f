# ----------------------------------------------------------------------------
# vectors.py  Directed cases written as $readmemh files
# ----------------------------------------------------------------------------
"""Directed cases for the testbench.

    python3 -m model.rxpcs vectors --case smoke --out tests/cases/model_vectors/smoke

Every file starts with one comment line that names the command which wrote
it. Values are hexadecimal, one word a line, most significant digit first,
and a line may end in a comment. The files of a case are:

  stimulus.hex      CYCLES lines of 180 digits, {pma_valid[79:0], pma_data[639:0]}
                    for cycles 0 .. CYCLES-1. Lane n of PHY p is
                    pma_data[160p+8n +: 8] (bit 0 first on the line) and
                    pma_valid[20p+n]. Bytes under a low valid are filler.
  expected_grp.hex  GRP_WORDS lines of 136 digits, {grp_type[15:0], grp_data[527:0]},
                    in output order and without timing.
  expected_blk_phy<p>.hex
                    BLK_PAIRS[p] lines of 33 digits, {blk_type[3:0], blk_data[127:0]},
                    the pairs of PHY p at blk_* in order (partition level).
  settings.hex      32-bit words at fixed lines, each with a comment:
                     0 CYCLES          stimulus lines
                     1 AM_PERIOD       partition register 0x01 of every PHY
                     2 OH_PERIOD       top register OH_PERIOD
                     3 GRP_WORDS       lines of expected_grp.hex
                     4..7 BLK_PAIRS    lines of expected_blk_phy0..3.hex
                     8 DRAIN           cycles to run after the stimulus, pma_valid low
                     9 GRP_STATUS      expected at the last stimulus cycle
                    10..13 PHY_STATUS  expected partition register 0x02 of PHY 0..3
                    14..17 ALIGN_LOSS  count over the stimulus, PHY 0..3
                    18..21 OVERFLOW    count over the stimulus, PHY 0..3
                    22..25 BIP_ERRORS  sum over the lanes, PHY 0..3
                    26 + 20p + n       LANE_MAP of physical lane n of PHY p

The registers are written before the first stimulus line, with pma_valid
low. After the last line pma_valid stays low for DRAIN cycles, fewer than
the 128 that cause a signal loss, and by then exactly the expected words
and pairs must have left, in order.
"""

import os

from . import blocks
from .group import GroupReceiver
from .receive import PhyReceiver
from .transmit import PhyConfig, PhyTransmitter, Stimulus

DRAIN_CYCLES = 100


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def smoke_case():
    """Four PHYs, zero skew, lanes in order, evenly spread valid.

    Markers sit at lane positions 32 + 64m. Block lock completes on lane
    position 63, so the first candidate is the marker at 96 and the lanes
    lock on the one at 160, far from either edge. The first overhead block
    is placed 30 blocks after the first delivered one.
    """
    am_period = 64
    oh_period = 1024
    am_phase = 32
    lock_position = am_phase + 2 * am_period
    first_delivered = blocks.LANES * (lock_position + 1 - 3) + 2
    oh_phase = (first_delivered + 30) % oh_period
    configs = [PhyConfig(am_period=am_period, oh_period=oh_period, am_phase=am_phase,
                         oh_phase=oh_phase, seed=101 + phy)
               for phy in range(blocks.PHYS)]
    return configs, 8000, am_period, oh_period


def reorder_case():
    """Permuted lanes, lane skew up to 9 blocks, bursty valid.

    The skew is whole blocks plus at most 3 bits, so block lock needs few
    slips and every lane still locks before the marker at lane position 96.
    """
    configs, cycles, am_period, oh_period = smoke_case()
    for phy, config in enumerate(configs):
        lane_map = list(range(blocks.LANES))
        shift = 7 * phy + 3
        config.lane_map = [(7 * lane + shift) % blocks.LANES for lane in lane_map]
        config.lane_skew = [blocks.BLOCK_BITS * ((3 * lane + phy) % 10) + (lane + phy) % 4
                            for lane in lane_map]
        config.valid = "bursty"
    return configs, 9000, am_period, oh_period


CASES = {
    "smoke": smoke_case,
    "reorder": reorder_case,
}


# ----------------------------------------------------------------------------
# Run and write
# ----------------------------------------------------------------------------
def run_case(name):
    configs, cycles, am_period, oh_period = CASES[name]()
    transmitters = [PhyTransmitter(config, cycles) for config in configs]
    stimulus = Stimulus(transmitters, cycles, seed=len(name) + 17)
    phys = [PhyReceiver(am_period).run(stimulus.lane_inputs(phy)) for phy in range(len(configs))]
    group = GroupReceiver(oh_period).run(phys)
    return {
        "name": name, "cycles": cycles, "am_period": am_period, "oh_period": oh_period,
        "transmitters": transmitters, "stimulus": stimulus, "phys": phys, "group": group,
    }


def blk_pairs(phy_result):
    pairs = []
    delivered = phy_result.delivered
    for index in range(0, len(delivered) - 1, 2):
        first, second = delivered[index], delivered[index + 1]
        data = first.payload | (second.payload << 64)
        types = first.kind | (second.kind << 2)
        pairs.append((types << 128) | data)
    return pairs


def settings_words(case):
    group = case["group"]
    phys = case["phys"]
    words = [
        (case["cycles"], "CYCLES"),
        (case["am_period"], "AM_PERIOD"),
        (case["oh_period"], "OH_PERIOD"),
        (len(group.words), "GRP_WORDS"),
    ]
    for phy, result in enumerate(phys):
        words.append((len(blk_pairs(result)), "BLK_PAIRS phy %d" % phy))
    words.append((DRAIN_CYCLES, "DRAIN"))

    status = 0
    for phy, result in enumerate(phys):
        status |= int(result.aligned) << phy
        status |= int(group.oh_lock[phy]) << (4 + phy)
    status |= int(group.aligned) << 8
    words.append((status, "GRP_STATUS"))
    for phy, result in enumerate(phys):
        words.append((int(result.aligned) | (int(result.map_error) << 1), "PHY_STATUS phy %d" % phy))
    for phy, result in enumerate(phys):
        words.append((result.align_loss, "ALIGN_LOSS phy %d" % phy))
    for phy, result in enumerate(phys):
        words.append((result.overflow, "OVERFLOW phy %d" % phy))
    for phy, result in enumerate(phys):
        words.append((sum(lane.bip_errors for lane in result.lanes), "BIP_ERRORS phy %d" % phy))
    for phy, result in enumerate(phys):
        for lane, lane_result in enumerate(result.lanes):
            value = (lane_result.number or 0) | (int(lane_result.am_lock) << 8)
            words.append((value, "LANE_MAP phy %d lane %d" % (phy, lane)))
    return words


def write_hex(path, header, values, digits):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(name, out):
    case = run_case(name)
    os.makedirs(out, exist_ok=True)
    header = "// generated by: python3 -m model.rxpcs vectors --case %s --out %s" % (name, out)
    stimulus = case["stimulus"]

    # Stimulus
    with open(os.path.join(out, "stimulus.hex"), "w") as handle:
        handle.write(header + "\n")
        for cycle in range(stimulus.cycles):
            word = (stimulus.valid[cycle] << 640) | stimulus.data_word(cycle)
            handle.write("%0180x\n" % word)

    # Expected words and pairs
    words = [(word.types << 528) | word.data for word in case["group"].words]
    write_hex(os.path.join(out, "expected_grp.hex"), header, words, 136)
    for phy, result in enumerate(case["phys"]):
        write_hex(os.path.join(out, "expected_blk_phy%d.hex" % phy), header, blk_pairs(result), 33)

    # Settings
    with open(os.path.join(out, "settings.hex"), "w") as handle:
        handle.write(header + "\n")
        for value, label in settings_words(case):
            handle.write("%08x  // %s\n" % (value, label))
    return case
