# ----------------------------------------------------------------------------
# rates.py  Throughput figures, rate checks and store occupancy
# ----------------------------------------------------------------------------
"""Figures as the testbench counts them, and the sizing rates.

phy_gbps and group_gbps count 66 bits for every block delivered intact and
in order and for every marker removed, by the cycle in which its last bit
was offered at pma_*, over a window of input cycles. A window that is a
whole number of 272-cycle valid periods gives the exact line rate.
"""

from . import blocks
from .transmit import VALID_HIGH, VALID_PERIOD, valid_pattern

PERIOD_PS           = 941
CLOCK_GHZ           = 1.0625
LANE_GBPS           = 5.15625
FRONT_CYCLES        = 6
READ_WAIT_CYCLES    = 1


# ----------------------------------------------------------------------------
# Sizing rates
# ----------------------------------------------------------------------------
def architecture_rates(period_ps=PERIOD_PS, valid_high=VALID_HIGH, valid_period=VALID_PERIOD):
    lane_bits_per_cycle = LANE_GBPS / CLOCK_GHZ
    valid_bits_per_cycle = 8.0 * valid_high / valid_period
    lane_blocks_per_cycle = valid_bits_per_cycle / blocks.BLOCK_BITS
    phy_bits_per_cycle = blocks.LANES * valid_bits_per_cycle
    return {
        "lane_bits_per_cycle":          lane_bits_per_cycle,
        "valid_share":                  valid_high / valid_period,
        "valid_share_needed":           lane_bits_per_cycle / 8.0,
        "lane_blocks_per_valid_period": valid_high * 8 / blocks.BLOCK_BITS,
        "lane_blocks_per_cycle":        lane_blocks_per_cycle,
        "lane_blocks_per_cycle_always": 8.0 / blocks.BLOCK_BITS,
        "phy_blocks_per_cycle":         blocks.LANES * lane_blocks_per_cycle,
        "phy_output_share":             2.0 / (blocks.LANES * lane_blocks_per_cycle),
        "group_blocks_per_cycle":       blocks.PHYS * blocks.LANES * lane_blocks_per_cycle,
        "lane_block_ns":                blocks.BLOCK_BITS / LANE_GBPS,
        "phy_gbps_nominal":             blocks.LANES * LANE_GBPS,
        "group_gbps_nominal":           blocks.PHYS * blocks.LANES * LANE_GBPS,
        "phy_input_gbps":               blocks.LANES * 8 * CLOCK_GHZ,
        "phy_gbps_at_period":           phy_bits_per_cycle / (period_ps / 1000.0),
        "group_gbps_at_period":         blocks.PHYS * phy_bits_per_cycle / (period_ps / 1000.0),
        "phy_blocks_per_ns":            blocks.LANES * LANE_GBPS / blocks.BLOCK_BITS,
        "row_cycles_in":                VALID_PERIOD / (VALID_HIGH * 8 / blocks.BLOCK_BITS),
        "row_cycles_out":               blocks.LANES // 2,
    }


def marker_interval(am_period, period_ps=PERIOD_PS):
    """Blocks and time of one marker interval (am_period lane positions)."""
    rates = architecture_rates(period_ps)
    data_per_lane = am_period - 1
    return {
        "lane_positions":       am_period,
        "data_blocks_per_lane": data_per_lane,
        "markers_per_lane":     1,
        "data_blocks_per_phy":  blocks.LANES * data_per_lane,
        "interval_cycles":      am_period * rates["row_cycles_in"],
        "interval_ns":          am_period * rates["lane_block_ns"],
        "delivered_share":      data_per_lane / am_period,
    }


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def figure_gbps(offered_cycles, start, stop, period_ps=PERIOD_PS):
    counted = sum(1 for cycle in offered_cycles if start <= cycle < stop)
    return counted * blocks.BLOCK_BITS / ((stop - start) * period_ps / 1000.0)


def intact_cycles(transmitter, delivered):
    """Offer cycles of the delivered blocks that are intact and in order."""
    cycles = []
    last = -1
    for block in delivered:
        source = transmitter.source(block.lane, block.line_bit)
        if source is None or source[0] != "data":
            continue
        index = source[1]
        header, payload = transmitter.plain[index]
        if index <= last or block.kind != blocks.header_kind(header) or block.payload != payload:
            continue
        last = index
        cycles.append(block.offered)
    return cycles


def phy_figure_cycles(transmitter, phy_result):
    return sorted(intact_cycles(transmitter, phy_result.delivered) + phy_result.markers_removed)


def group_figure_cycles(transmitters, phy_results, group_result):
    cycles = []
    for phy, transmitter in enumerate(transmitters):
        members = []
        for word in group_result.words:
            members.extend(word.members[2 * phy: 2 * phy + 2])
        delivered = [member.source for member in members]
        cycles.extend(intact_cycles(transmitter, delivered))
        cycles.extend(phy_results[phy].markers_removed)
    return sorted(cycles)


def phy_gbps(transmitter, phy_result, start, stop, period_ps=PERIOD_PS):
    return figure_gbps(phy_figure_cycles(transmitter, phy_result), start, stop, period_ps)


def group_gbps(transmitters, phy_results, group_result, start, stop, period_ps=PERIOD_PS):
    cycles = group_figure_cycles(transmitters, phy_results, group_result)
    return figure_gbps(cycles, start, stop, period_ps)


# ----------------------------------------------------------------------------
# Store occupancy estimates
# ----------------------------------------------------------------------------
def lane_arrivals(pattern, cycles, skew_bits, phase=0):
    """Cycle in which each lane position's last bit is offered."""
    valid = valid_pattern(pattern, cycles, phase)
    byte_cycles = [cycle for cycle, bit in enumerate(valid) if bit]
    arrivals = []
    position = 0
    while True:
        last_bit = skew_bits + blocks.BLOCK_BITS * (position + 1) - 1
        index = last_bit // 8
        if index >= len(byte_cycles):
            return arrivals
        arrivals.append(byte_cycles[index])
        position += 1


def partition_schedule(lane_skews, pattern="spread", cycles=6000, phase=0,
                       front=FRONT_CYCLES, read_wait=READ_WAIT_CYCLES):
    """Lane store peaks and pair output cycles of one PHY.

    A block enters its lane store front cycles after its last bit. Pairs are
    read one a cycle in logical order, read_wait cycles after both blocks of
    the pair are stored. Marker rows are read like data rows. blk_ready is
    taken as always high.
    """
    arrivals = [lane_arrivals(pattern, cycles, skew, phase) for skew in lane_skews]
    rows = min(len(lane) for lane in arrivals)
    stored = [[cycle + front for cycle in lane[:rows]] for lane in arrivals]
    pair_cycles = []
    read_cycles = [[0] * rows for _ in range(blocks.LANES)]
    cycle = 0
    for row in range(rows):
        for pair in range(blocks.LANES // 2):
            ready = max(stored[2 * pair][row], stored[2 * pair + 1][row]) + read_wait
            cycle = max(cycle + 1, ready)
            pair_cycles.append(cycle)
            read_cycles[2 * pair][row] = cycle
            read_cycles[2 * pair + 1][row] = cycle

    # Peak occupancy: entries written and not yet read
    peaks = []
    for lane in range(blocks.LANES):
        events = [(c, 1) for c in stored[lane]] + [(c, -1) for c in read_cycles[lane]]
        events.sort(key=lambda event: (event[0], event[1]))
        level = 0
        peak = 0
        for _, step in events:
            level += step
            peak = max(peak, level)
        peaks.append(peak)
    return peaks, pair_cycles


def lane_skew_tolerance(pattern="spread", depth=24, cycles=4000, **schedule):
    """Largest skew in bits of one late lane that keeps every store within depth."""
    low, high = 0, 66 * 40
    while high - low > 1:
        middle = (low + high) // 2
        skews = [0] * blocks.LANES
        skews[blocks.LANES - 1] = middle
        peaks, _ = partition_schedule(skews, pattern, cycles, **schedule)
        if max(peaks) <= depth:
            low = middle
        else:
            high = middle
    return low


def group_store_peak(phy_skew_bits, pattern="spread", cycles=6000, top_front=1, **schedule):
    """Peak group store occupancy of each PHY when PHY p is late by phy_skew_bits[p].

    Each PHY writes the pairs of partition_schedule top_front cycles after
    they leave, and the packer reads a word when every store holds a pair.
    """
    outputs = []
    for skew in phy_skew_bits:
        _, pair_cycles = partition_schedule([skew] * blocks.LANES, pattern, cycles, **schedule)
        outputs.append([cycle + top_front for cycle in pair_cycles])
    words = min(len(output) for output in outputs)
    read = [max(output[word] for output in outputs) + 1 for word in range(words)]
    peaks = []
    for output in outputs:
        events = [(c, 2) for c in output[:words]] + [(c, -2) for c in read]
        events.sort(key=lambda event: (event[0], event[1]))
        level = 0
        peak = 0
        for _, step in events:
            level += step
            peak = max(peak, level)
        peaks.append(peak)
    return peaks


def phy_skew_tolerance(pattern="spread", depth=256, reserve=12, cycles=6000):
    """Largest inter-PHY skew in bits that keeps the early store within depth - reserve."""
    low, high = 0, 66 * 300
    while high - low > 1:
        middle = (low + high) // 2
        peaks = group_store_peak([0, middle, middle, middle], pattern, cycles)
        if max(peaks) <= depth - reserve:
            low = middle
        else:
            high = middle
    return low


def bits_to_ns(bits):
    return bits / LANE_GBPS
