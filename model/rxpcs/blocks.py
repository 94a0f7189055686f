# ----------------------------------------------------------------------------
# blocks.py  Block format, alignment markers and BIP-8
# ----------------------------------------------------------------------------
"""Block format shared by the transmit generator and the receive reference.

A block is a 66-bit integer in receive order: bits [1:0] are the sync header
(bit 0 is received first) and bits [65:2] are payload[63:0].
"""

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
LANES           = 20
PHYS            = 4
BLOCK_BITS      = 66
PAYLOAD_MASK    = (1 << 64) - 1
BLOCK_MASK      = (1 << 66) - 1

# ----------------------------------------------------------------------------
# Sync headers (value of b[1:0]) and kinds
# ----------------------------------------------------------------------------
HEADER_DATA     = 0b10
HEADER_CONTROL  = 0b01
HEADER_INVALID  = 0b00

KIND_DATA       = 0b00
KIND_CONTROL    = 0b01
KIND_MARKER     = 0b10
KIND_INVALID    = 0b11

# grp_type values
TYPE_DATA       = 0b00
TYPE_CONTROL    = 0b01
TYPE_OVERHEAD   = 0b10
TYPE_INVALID    = 0b11

# ----------------------------------------------------------------------------
# Lane codes M0, M1, M2 of the 20 PCS lanes (IEEE Std 802.3, Table 82-2)
# ----------------------------------------------------------------------------
LANE_CODES = (
    (0xC1, 0x68, 0x21), (0x9D, 0x71, 0x8E), (0x59, 0x4B, 0xE8), (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09), (0xDD, 0x14, 0xC2), (0x9A, 0x4A, 0x26), (0x7B, 0x45, 0x66),
    (0xA0, 0x24, 0x76), (0x68, 0xC9, 0xFB), (0xFD, 0x6C, 0x99), (0xB9, 0x91, 0x55),
    (0x5C, 0xB9, 0xB2), (0x1A, 0xF8, 0xBD), (0x83, 0xC7, 0xCA), (0x35, 0x36, 0xCD),
    (0xC4, 0x31, 0x4C), (0xAD, 0xD6, 0xB7), (0x5F, 0x66, 0x2A), (0xC0, 0xF0, 0xE5),
)

# Payload bits compared by the marker matcher: every byte but BIP3 and BIP7
MARKER_COMPARE_MASK = 0x00FFFFFF00FFFFFF


def marker_pattern(lane):
    m0, m1, m2 = LANE_CODES[lane]
    value = m0 | (m1 << 8) | (m2 << 16)
    return value | ((~value & 0xFFFFFF) << 32)


MARKER_PATTERNS = {marker_pattern(lane): lane for lane in range(LANES)}

# ----------------------------------------------------------------------------
# Overhead block: control block, type 0x4B, O code 0x5
# ----------------------------------------------------------------------------
OVERHEAD_TYPE   = 0x4B
OVERHEAD_OCODE  = 0x5

# Control block types of 100GBASE-R other than the ordered set
CONTROL_TYPES = (0x1E, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)


def make_block(header, payload):
    return ((payload & PAYLOAD_MASK) << 2) | (header & 3)


def block_header(block):
    return block & 3


def block_payload(block):
    return (block >> 2) & PAYLOAD_MASK


def header_kind(header):
    if header == HEADER_DATA:
        return KIND_DATA
    if header == HEADER_CONTROL:
        return KIND_CONTROL
    return KIND_INVALID


def kind_header(kind):
    if kind == KIND_DATA:
        return HEADER_DATA
    if kind in (KIND_CONTROL, KIND_MARKER):
        return HEADER_CONTROL
    return HEADER_INVALID


def marker_payload(lane, bip):
    bip &= 0xFF
    return marker_pattern(lane) | (bip << 24) | ((~bip & 0xFF) << 56)


def marker_block(lane, bip):
    return make_block(HEADER_CONTROL, marker_payload(lane, bip))


def match_marker(block):
    """Lane number of a marker block, or None. The sync header takes no part."""
    return MARKER_PATTERNS.get(block_payload(block) & MARKER_COMPARE_MASK)


def marker_bip3(block):
    return (block_payload(block) >> 24) & 0xFF


def overhead_payload(filler):
    payload = filler & PAYLOAD_MASK
    payload &= ~0xFF
    payload |= OVERHEAD_TYPE
    payload &= ~(0xF << 32)
    payload |= OVERHEAD_OCODE << 32
    return payload


def is_overhead(kind, payload):
    return (kind == KIND_CONTROL
            and (payload & 0xFF) == OVERHEAD_TYPE
            and ((payload >> 32) & 0xF) == OVERHEAD_OCODE)


# ----------------------------------------------------------------------------
# BIP-8 (IEEE Std 802.3, Table 82-3)
# ----------------------------------------------------------------------------
# BIP bit i covers block bits 2+i, 10+i, ... and bits 3 and 4 also take the
# two header bits, so a byte fold of the payload plus the header does it.

def bip8(block):
    payload = block_payload(block)
    folded = 0
    for shift in range(0, 64, 8):
        folded ^= (payload >> shift) & 0xFF
    folded ^= (block & 1) << 3
    folded ^= ((block >> 1) & 1) << 4
    return folded


BIP_TABLE = (
    (2, 10, 18, 26, 34, 42, 50, 58),
    (3, 11, 19, 27, 35, 43, 51, 59),
    (4, 12, 20, 28, 36, 44, 52, 60),
    (0, 5, 13, 21, 29, 37, 45, 53, 61),
    (1, 6, 14, 22, 30, 38, 46, 54, 62),
    (7, 15, 23, 31, 39, 47, 55, 63),
    (8, 16, 24, 32, 40, 48, 56, 64),
    (9, 17, 25, 33, 41, 49, 57, 65),
)


def bip8_by_table(block):
    result = 0
    for bit, positions in enumerate(BIP_TABLE):
        parity = 0
        for position in positions:
            parity ^= (block >> position) & 1
        result |= parity << bit
    return result
