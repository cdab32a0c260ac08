LENGTHS = (4, 4, 4, 4, 4, 4, 4, 4, 8)
CHANNELS = len(LENGTHS)
TAPS = sum(LENGTHS)
EXTENDED = TAPS + CHANNELS

# channel of each branch sample: (branch, sample) -> channel
SAMPLE_CHANNEL = {
    (0, 1): 0, (1, 1): 1, (0, 0): 2, (1, 0): 3, (2, 0): 4,
    (2, 1): 5, (3, 1): 6, (3, 0): 7,
}
DECISION_CHANNEL = 8

# At one lane the two-lane halves stay contiguous, so that a partial sum over
# either half is one regressor range, and the second-sample heads are taps 12
# to 24.
LANE_CHANNELS = {2: ((0, 1, 2, 3, 4), (5, 6, 7, 8)), 1: ((2, 3, 4, 0, 1, 5, 6, 7, 8),)}


def taps(lengths=LENGTHS):
    """(channel, delay) of every tap in channel order."""
    return [(c, d) for c, length in enumerate(lengths) for d in range(length)]


def extended(lengths=LENGTHS):
    """(channel, delay) of every extended entry in channel order."""
    return [(c, d) for c, length in enumerate(lengths) for d in range(length + 1)]


def regressor_rows(lengths=LENGTHS):
    """Extended-row indices of x(n), x(n-1), the heads xi and the tails eta."""
    entries = extended(lengths)
    index = {entry: i for i, entry in enumerate(entries)}
    current = [index[(c, d)] for c, d in taps(lengths)]
    previous = [index[(c, d + 1)] for c, d in taps(lengths)]
    heads = [index[(c, 0)] for c in range(len(lengths))]
    tails = [index[(c, lengths[c])] for c in range(len(lengths))]
    return current, previous, heads, tails
