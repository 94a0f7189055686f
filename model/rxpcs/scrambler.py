# ----------------------------------------------------------------------------
# scrambler.py  Self-synchronous scrambler x^58 + x^39 + 1
# ----------------------------------------------------------------------------
"""Payload scrambler and descrambler, 64 bits a block.

The state holds the last 58 bits of the scrambled stream, state bit j being
stream bit n - 58 + j when bit n is next.
"""

STATE_MASK = (1 << 58) - 1
CHUNK_MASK = (1 << 32) - 1
PAYLOAD_MASK = (1 << 64) - 1


class Scrambler:

    def __init__(self, state=0):
        self.state = state & STATE_MASK

    def scramble(self, payload):
        history = self.state
        result = 0

        # Chunks of 32 bits never reach back less than 39 bits
        for shift in (0, 32):
            data = (payload >> shift) & CHUNK_MASK
            chunk = data ^ (history & CHUNK_MASK) ^ ((history >> 19) & CHUNK_MASK)
            history = (history >> 32) | (chunk << 26)
            result |= chunk << shift

        self.state = history & STATE_MASK
        return result


class Descrambler:

    def __init__(self, state=0):
        self.state = state & STATE_MASK

    def descramble(self, payload):
        window = ((payload & PAYLOAD_MASK) << 58) | self.state
        result = ((window >> 58) ^ (window >> 19) ^ window) & PAYLOAD_MASK
        self.state = (window >> 64) & STATE_MASK
        return result


def scramble_bits(bits, state_bits):
    """Bit-serial scrambler, the reference for the block-wide one."""
    history = list(state_bits)
    output = []
    for bit in bits:
        scrambled = bit ^ history[-39] ^ history[-58]
        history.append(scrambled)
        output.append(scrambled)
    return output
