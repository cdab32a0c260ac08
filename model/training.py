import sys

import engine

LENGTH_MASK = 0xFFF
DELAY_SHIFT, DELAY_MASK = 12, 0x7
SEED_SHIFT, SEED_MASK = 16, 0x7FFF
SEED_OF_ZERO = 0x7FFF

HOLD, TRAIN = "hold", "train"


def prbs_step(state):
    """One step of the x^15 + x^14 + 1 generator: (output bit, next state)."""
    bit = ((state >> 14) ^ (state >> 13)) & 1
    return bit, ((state << 1) | bit) & 0x7FFF


def symbol_bits(state):
    """The four bits of one symbol, b0 first, and the state after them."""
    bits = []
    for _ in range(4):
        bit, state = prbs_step(state)
        bits.append(bit)
    return bits, state


def qpsk_level(bit):
    return -1 if bit else 1


def qam_level(sign, magnitude):
    level = 3 if magnitude else 1
    return -level if sign else level


def reference_levels(bits, qam16):
    """Slicer levels (I, Q) of one reference symbol."""
    if qam16:
        return qam_level(bits[0], bits[1]), qam_level(bits[2], bits[3])
    return qpsk_level(bits[0]), qpsk_level(bits[1])


def reference_word(levels, qam16):
    """Reference as W24, the slicer's decision word of the same levels."""
    return tuple(engine.level_value(level, qam16) << 5 for level in levels)


def preamble(seed, count, qam16=False):
    """Levels of the first count reference symbols of a seed, as a transmitter sends them."""
    state = seed & SEED_MASK or SEED_OF_ZERO
    out = []
    for _ in range(count):
        bits, state = symbol_bits(state)
        out.append(reference_levels(bits, qam16))
    return out


class Training:
    """The TRAIN register, its counters and the reference generator."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.remaining = 0
        self.hold = 0
        self.delay = 0
        self.seed = 0
        self.state = SEED_OF_ZERO

    def write(self, value):
        """A TRAIN write, applied ahead of or inside the symbol that it starts."""
        self.remaining = value & LENGTH_MASK
        self.delay = (value >> DELAY_SHIFT) & DELAY_MASK
        self.seed = (value >> SEED_SHIFT) & SEED_MASK
        self.hold = self.delay if self.remaining else 0
        self.state = self.seed or SEED_OF_ZERO

    def read(self):
        return self.remaining | (self.delay << DELAY_SHIFT) | (self.seed << SEED_SHIFT)

    def next_symbol(self, qam16):
        """Phase of the symbol being sliced and its reference word; counts the symbol."""
        if not self.remaining:
            return None, None
        if self.hold:
            self.hold -= 1
            return HOLD, None
        bits, self.state = symbol_bits(self.state)
        self.remaining -= 1
        return TRAIN, reference_word(reference_levels(bits, qam16), qam16)


def example_rows(seed, count):
    state = seed & SEED_MASK or SEED_OF_ZERO
    rows = []
    for symbol in range(count):
        bits, after = symbol_bits(state)
        qpsk = reference_levels(bits, False)
        qam = reference_levels(bits, True)
        rows.append((symbol, state, bits, qpsk, qam, after))
        state = after
    return rows


def main():
    seed = int(sys.argv[1], 0) if len(sys.argv) > 1 else 0x4B3D
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    for symbol, state, bits, qpsk, qam, after in example_rows(seed, count):
        print("%-6d 0x%04X    %-13s %+-9d %+-9d %-21s 0x%04X"
              % (symbol, state, " ".join("%d" % b for b in bits), qpsk[0], qpsk[1],
                 "%+d, %+d" % qam, after))


if __name__ == "__main__":
    main()
