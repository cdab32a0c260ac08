import program
from engine import (
    DEST_BANK, DEST_SUM, Geometry, LDSEL_HEAD, LDSEL_INDEX, LDSEL_TAIL, OPA_ONE, OPA_OPV, OPA_REG,
    RFILT_HEAD_ONLY, RFILT_ALL, SOP_CHK, SOP_LDB, SOP_LDR, SOP_MAC, SOP_MUL, SOP_RECIP, SOP_REAL, SOP_SLICE,
    SOP_STB, SOP_SUB, SSIGN_PLUS, Stream, UNIT_SLOT0, UNIT_SLOT1,
)
from program import (
    BETA_SHIFT, E_BETA_TERM, E_CP, E_EB, E_EF, E_GAMMA, E_GE, E_GEB, E_GEF, E_LAMBDA, E_LAMBDA_INV, E_Q2,
    E_U, R_ENERGY, R_HIGH, R_LOW, R_MID, R_SPARE, S_DEC, S_EARLY, S_EF, S_ERR, S_LAMBDA, S_LAMBDA_INV, S_Y,
    opv, padded, s, v,
)

SPACE = 2048
QUARTER = 512
GEOMETRY = Geometry(1)
TAPS = GEOMETRY.maps[0].taps
CHANNELS = len(GEOMETRY.maps[0].channels)

# taps of the two-lane halves, which keep their own rounded forward partial sums
HALF = 20

# area sizes in words; c has the word below its first head
SIZES = dict(A=TAPS * CHANNELS, B=TAPS * CHANNELS, C=TAPS + 1, W=TAPS, Q=CHANNELS * CHANNELS,
             BETA=CHANNELS * CHANNELS, GG=3, U=CHANNELS, EB=CHANNELS, BC=CHANNELS, PART=8)


def local(channel):
    return GEOMETRY.channel_lane[channel][1]


def stream(base, so=0, sk=0, ext=0, rel=1):
    return Stream(base % SPACE, so, sk, ext, rel)


class Plan:
    """One-lane memory map and pass arrangement.

    base[name] is the lane address of the copy read in the current symbol.
    The copy written is base xor 512, in the other pair of the same bank
    group, so no area may cross a 512-word boundary.
    """

    def __init__(self, **choices):
        # group 0 (banks 0-3): A, c and beta; group 1 (banks 4-7): B, Q, w, g and the temporaries
        self.base = dict(A=1, C=361, BETA=512 + 402,
                         B=1024, Q=1024 + 360, W=1024 + 441, GG=1024 + 481, U=1536 + 484, EB=1024 + 493,
                         BC=1536 + 502)
        # forward partial sums of EARLY, in the pair of group 0 that the forward sums leave free
        self.base["PART"] = 512 + 483
        self.base.update(choices.pop("base", {}))
        # odd rows hold every last tap; the last taps end two rows early, so that c_p is ready
        # when the first half of the extended gain ends
        self.first_rows = list(range(1, 35, 2)) + [39, 35, 37]
        self.second_rows = list(range(0, TAPS, 2))
        self.gain_rows = list(reversed(range(TAPS)))
        self.b_rows = list(reversed(range(TAPS)))
        self.pad = dict(X=0, G=0, B=0, Q=0, BETA=0)
        self.bias = {"Q scale": -500}
        self.order_weight = 1000
        self.seed = 0
        self.noise = 0
        self.__dict__.update(choices)

    def cur(self, name):
        if name == "C":
            return (self.base[name] + 1) % SPACE
        return self.base[name] % SPACE

    def nxt(self, name):
        return self.cur(name) ^ QUARTER

    def check_space(self):
        used = {}
        for name, size in SIZES.items():
            first = self.base[name]
            if first // QUARTER != (first + size - 1) // QUARTER:
                return "%s crosses a 512-word boundary" % name
            for offset in range(size):
                la = first + offset
                word = (la >> 10, la % QUARTER)
                if word in used:
                    return "%s overlaps %s at %s" % (name, used[word], word)
                used[word] = name
        return None


def index_base(address):
    """Load base of a one-word SLDB or SSTB, whose channel 0 sits at its own index."""
    return (address - local(0)) % SPACE


def scale_pass(plan, slot, name, label, expo):
    return v(slot, label, no=CHANNELS, nk=CHANNELS, each=1, opa=OPA_OPV, idx_a=1, expo=expo,
             b=stream(plan.cur(name), so=9, sk=1), dest=DEST_BANK, d=stream(plan.nxt(name), so=9, sk=1))


def rank_one_rows(plan, slot, name, label, expo, rows, hold_base, neg=0, in_place=False):
    source = plan.nxt(name) if in_place else plan.cur(name)
    return [v(slot, "%s row %d" % (label, row), no=1, nk=9, each=1, opa=OPA_OPV, idx_a=1,
              expo=expo, neg=neg, hold_b=1, b=stream(hold_base + row),
              add_en=1, c=stream(source + 9 * row, sk=1),
              dest=DEST_BANK, d=stream(plan.nxt(name) + 9 * row, sk=1)) for row in rows]


def gain_rows(plan, slot, rows, expo):
    cur, nxt = plan.cur, plan.nxt
    return [v(slot, "extended gain row %d" % row, no=1, nk=9, opa=OPA_OPV, idx_a=1, expo=expo, neg=1,
              b=stream(cur("A") + 9 * row, sk=1), add_en=1, c=stream(cur("C") + row),
              dest=DEST_BANK, d=stream(nxt("C") + row)) for row in rows]


def update_gain_rows(plan, slot, rows, expo):
    nxt = plan.nxt
    return [v(slot, "gain row %d" % row, no=1, nk=9, opa=OPA_OPV, idx_a=1, expo=expo,
              b=stream(plan.cur("B") + 9 * row, sk=1), add_en=1, c=stream(nxt("C") + row - 1),
              dest=DEST_BANK, d=stream(nxt("C") + row)) for row in rows]


def channel_runs():
    """Runs of rows whose channels are consecutive numbers: (first row, first channel, count)."""
    channels = GEOMETRY.maps[0].channels
    runs = []
    for row, channel in enumerate(channels):
        if runs and runs[-1][1] + runs[-1][2] == channel:
            runs[-1][2] += 1
        else:
            runs.append([row, channel, 1])
    return runs


def early(plan):
    cur = plan.cur
    rows = 5
    partial = CHANNELS - rows
    sums = v(UNIT_SLOT0, "forward sums", no=rows, nk=TAPS, opa=OPA_REG, idx_a=1, xs=1, conj_b=1,
             b=stream(cur("A"), so=1, sk=9), dest=DEST_SUM, sdst=S_EF)

    # rows 5 to 8 keep the two-lane rounding, one rounded partial sum a half; the
    # halves of a row follow each other so that the bank parity of both slots
    # breaks at the same cycles
    halves = []
    for row in range(rows, CHANNELS):
        for part, first_tap in enumerate((0, HALF)):
            word = v(UNIT_SLOT1, "forward partial sum %d.%d" % (row, part), no=1, nk=HALF, opa=OPA_REG,
                     idx_a=1, xs=1, conj_b=1, b=stream(cur("A") + 9 * first_tap + row, sk=9), dest=DEST_BANK,
                     d=stream(cur("PART") + row - rows + partial * part))
            word.xoff = first_tap
            halves.append(word)
    return [
        opv("lambda_inv vector", S_LAMBDA_INV, E_LAMBDA_INV, 1, broadcast=True),
        sums,
    ] + halves + [
        v(UNIT_SLOT0, "filter older taps", no=1, nk=TAPS, opa=OPA_REG, idx_a=1, rfilt=RFILT_ALL, conj_b=1,
          b=stream(cur("W"), sk=1), dest=DEST_SUM, sdst=S_EARLY),
        scale_pass(plan, UNIT_SLOT1, "Q", "Q scale", E_LAMBDA_INV),
        v(UNIT_SLOT0, "forward sums combine", no=partial, nk=2, opa=OPA_ONE,
          b=stream(cur("PART"), so=1, sk=partial), dest=DEST_SUM, sdst=S_EF + rows),
        opv("lambda vector", S_LAMBDA, E_LAMBDA, 1, broadcast=True),
        s("gamma(n-1)", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=index_base(cur("GG") + 1), sd=R_ENERGY),
    ]


def final(plan):
    heads = GEOMETRY.maps[0]
    second = sorted(heads.offsets[local(c)] - local(c) for c in (0, 1, 5, 6))
    first_tap, count = second[0], second[-1] - second[0] + 1
    newest = v(UNIT_SLOT0, "filter newest taps", no=1, nk=count, opa=OPA_REG, idx_a=1, rfilt=RFILT_HEAD_ONLY,
               conj_b=1, b=stream(plan.cur("W") + first_tap, sk=1), dest=DEST_SUM, sdst=S_Y, sadd=S_EARLY,
               ssign=SSIGN_PLUS)
    newest.xoff = first_tap
    return [
        newest,
        s("xi", sop=SOP_LDR, n=9, ldsel=LDSEL_HEAD, sd=R_HIGH),
        s("slice", sop=SOP_SLICE, n=1, sa=S_Y, sd=S_DEC),
    ]


def rls(plan):
    cur, nxt = plan.cur, plan.nxt
    pad = plan.pad
    program_words = []
    add = program_words.append

    def gain_and_forward(rows):
        for row in rows:
            program_words.extend(padded(gain_rows(plan, UNIT_SLOT0, [row], E_U), pad["X"]))
            program_words.extend(padded(rank_one_rows(plan, UNIT_SLOT1, "A", "A update", E_GEF, [row],
                                                      cur("C")), pad["X"]))
            program_words[-1].after = program_words[-2].label

    # forward error and u, one pass for each run of channel numbers
    add(s("e_f", sop=SOP_SUB, n=9, sa=R_HIGH, sb=S_EF, ia=1, ib=1, sd=S_EF))
    add(opv("e_f vector", S_EF, E_EF, 0))
    for row, channel, count in channel_runs():
        add(v(UNIT_SLOT0, "u rows %d" % row, no=count, nk=9, opa=OPA_OPV, idx_a=1, expo=E_EF,
              b=stream(cur("Q") + 9 * row, so=9, sk=1), dest=DEST_SUM, sdst=R_HIGH + channel))
    add(scale_pass(plan, UNIT_SLOT1, "BETA", "beta scale", E_LAMBDA))

    # gamma(n-1) e_f in parts that fit between the register writes of u
    for first, count in ((0, 4), (4, 4), (8, 1)):
        add(s("gamma e_f %d" % first, sop=SOP_MUL, n=count, sa=S_EF + first, ia=1, sb=R_ENERGY, ib=0,
              sexpo=E_GAMMA, sd=R_MID + first))
    add(opv("gamma e_f vector", R_MID, E_GEF, 1, conj=1))
    add(s("g(n-1)", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=index_base(cur("GG")), sd=R_ENERGY))

    # extended gain and forward update of the odd rows, which hold every last tap
    add(opv("u vector", R_HIGH, E_U, 0))
    add(s("u store", sop=SOP_STB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("U"), sa=R_HIGH))
    gain_and_forward(plan.first_rows)

    # conversion factor of the forward step
    add(s("g_x", sop=SOP_MAC, n=9, sa=R_HIGH, ia=1, sb=S_EF, ib=1, sconj_b=1, sexpo=E_EF, sc=R_ENERGY,
          sd=R_ENERGY))
    add(s("g_x real", sop=SOP_REAL, n=1, sa=R_ENERGY, sd=R_ENERGY))
    add(s("gamma_x", sop=SOP_RECIP, n=1, sa=R_ENERGY, sd=R_SPARE))
    add(s("gamma_x / lambda", sop=SOP_MUL, n=1, sa=R_SPARE, sb=S_LAMBDA_INV, sexpo=E_LAMBDA_INV, sd=R_SPARE))
    add(s("Q term", sop=SOP_MUL, n=9, sa=R_HIGH, ia=1, sb=R_SPARE, ib=0, sexpo=E_LAMBDA_INV, sd=R_LOW))

    # Q update beside beta c_p
    add(opv("Q term vector", R_LOW, E_Q2, 0, conj=1))
    add(s("c_p", sop=SOP_LDB, n=9, ldsel=LDSEL_TAIL, lbase=nxt("C"), sd=R_LOW))
    add(opv("c_p vector", R_LOW, E_CP, 1))
    program_words.extend(padded(rank_one_rows(plan, UNIT_SLOT0, "Q", "Q update", E_Q2, range(CHANNELS),
                                              nxt("U"), neg=1, in_place=True), pad["Q"]))
    add(v(UNIT_SLOT1, "beta c_p", no=CHANNELS, nk=9, opa=OPA_OPV, idx_a=1, expo=E_CP + BETA_SHIFT,
          b=stream(cur("BETA"), so=9, sk=1), dest=DEST_BANK, d=stream(nxt("BC"), so=1)))

    # extended gain and forward update of the even rows
    add(opv("gamma e_f vector again", R_MID, E_GEF, 1, conj=1))
    add(s("beta c_p load", sop=SOP_LDB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("BC"), sd=R_MID))
    add(opv("u vector again", R_HIGH, E_U, 0))
    gain_and_forward(plan.second_rows)

    # conversion factor and rescue test
    add(s("e_b", sop=SOP_MUL, n=9, sa=R_MID, ia=1, sb=S_LAMBDA, ib=0, sexpo=E_LAMBDA, sd=R_MID))
    add(s("g", sop=SOP_MAC, n=9, sa=R_LOW, ia=1, sb=R_MID, ib=1, sconj_b=1, sneg=1, sexpo=E_EB,
          sc=R_ENERGY, sd=R_ENERGY))
    add(s("g real", sop=SOP_REAL, n=1, sa=R_ENERGY, sd=R_ENERGY))
    add(s("gamma", sop=SOP_RECIP, n=1, sa=R_ENERGY, sd=R_SPARE))
    add(s("g store", sop=SOP_STB, n=1, ldsel=LDSEL_INDEX, lbase=index_base(nxt("GG")), sa=R_ENERGY))
    add(s("gamma store", sop=SOP_STB, n=1, ldsel=LDSEL_INDEX, lbase=index_base(nxt("GG") + 1), sa=R_SPARE))
    add(s("rescue test", sop=SOP_CHK, n=1, sa=R_SPARE))
    add(s("gamma e_b", sop=SOP_MUL, n=9, sa=R_MID, ia=1, sb=R_SPARE, ib=0, sexpo=E_GAMMA, sd=R_HIGH))
    add(s("e_b store", sop=SOP_STB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("EB"), sa=R_MID))

    # u for the heads of the gain, which can be stored only when the A update has ended
    add(s("u for gain heads", sop=SOP_LDB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("U"), sd=R_MID))

    # gain, with the backward update trailing it on the other slot
    add(s("beta scale constant", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=index_base(cur("GG") + 2),
          sd=R_ENERGY))
    add(opv("c_p vector again", R_LOW, E_CP, 0))
    add(s("gain heads", sop=SOP_STB, n=9, ldsel=LDSEL_HEAD, lbase=nxt("C") - 1, sa=R_MID))
    add(opv("gamma e_b vector", R_HIGH, E_GEB, 1, conj=1))
    for row in plan.gain_rows:
        program_words.extend(padded(update_gain_rows(plan, UNIT_SLOT0, [row], E_CP), pad["G"]))
    for row in plan.b_rows:
        program_words.extend(padded(rank_one_rows(plan, UNIT_SLOT1, "B", "B update", E_GEB, [row], nxt("C")),
                                    pad["B"]))

    # backward energy and weights side by side, in different bank groups
    add(s("gamma e_b / 8", sop=SOP_MUL, n=9, sa=R_HIGH, ia=1, sb=R_ENERGY, ib=0, sexpo=0, sd=R_HIGH))
    add(opv("beta term vector", R_HIGH, E_BETA_TERM, 0, conj=1))
    program_words.extend(padded(rank_one_rows(plan, UNIT_SLOT0, "BETA", "beta update", E_BETA_TERM,
                                              range(CHANNELS), nxt("EB"), in_place=True), pad["BETA"]))
    add(s("gamma e", sop=SOP_MUL, n=1, sa=S_ERR, sb=R_SPARE, sexpo=E_GAMMA, sd=S_ERR))
    add(opv("gamma e vector", S_ERR, E_GE, 1, conj=1, n=1))
    add(v(UNIT_SLOT1, "weight update", no=TAPS, nk=1, each=1, opa=OPA_OPV, idx_a=1, expo=E_GE, hold_b=1,
          b=stream(nxt("C"), so=1), add_en=1, c=stream(cur("W"), so=1),
          dest=DEST_BANK, d=stream(nxt("W"), so=1)))
    return program_words


def segments(plan=None):
    plan = plan or Plan()
    words = {"EARLY": early(plan), "FINAL": final(plan), "RLS": rls(plan)}
    for instr in words["RLS"]:
        instr.in_order = True
    return words


def default_image(plan, weights=None, delta=None, lam=None):
    """Words {(0, la): (re, im)} of the copy read first; the other copy is equal."""
    delta = program.DELTA if delta is None else delta
    lam = program.LAMBDA if lam is None else lam
    image = {}
    q0 = program.w24(1 / (lam * delta))
    for row, channel in enumerate(GEOMETRY.maps[0].channels):
        image[(0, plan.cur("Q") + 9 * row + channel)] = (q0, 0)
        beta0 = program.w24(delta * lam ** -program.layout.LENGTHS[channel] / program.BETA_SCALE)
        image[(0, plan.cur("BETA") + 9 * row + channel)] = (beta0, 0)
    one = program.w24(1.0)
    image[(0, plan.cur("GG"))] = (one, 0)
    image[(0, plan.cur("GG") + 1)] = (one, 0)
    image[(0, plan.cur("GG") + 2)] = (program.w24(1 / program.BETA_SCALE), 0)
    for (_, tap), value in (weights or {}).items():
        image[(0, plan.cur("W") + tap)] = value
    return image


def physical_defaults(plan, weights=None):
    words = {}
    for (_, la), value in default_image(plan, weights).items():
        for address in (la, la ^ QUARTER):
            words[GEOMETRY.bank_row(0, address, 1, 0)] = program.arith.pack_w24(value)
    return words


def lane_tap(two_lane_tap):
    """One-lane tap of a two-lane (lane, tap)."""
    lane, tap = two_lane_tap
    two = Geometry(2).maps[lane]
    channel = two.channels[two.local_of_tap(tap)]
    one = GEOMETRY.maps[0]
    row = local(channel)
    return sum(one.lengths[:row]) + two.delay_of_tap(tap)


def weights_from_two_lane(weights):
    return {(0, lane_tap(key)): value for key, value in weights.items()}
