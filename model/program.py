import arith
import layout
import schedule
from engine import (
    COP_END, DEST_BANK, DEST_SPLIT, DEST_SUM, LDSEL_HEAD, LDSEL_INDEX, LDSEL_TAIL,
    OPA_ONE, OPA_OPV, OPA_REG, RFILT_ALL, RFILT_HEAD_ONLY, SOP_ADD, SOP_CHK, SOP_LDB,
    SOP_LDR, SOP_MAC, SOP_MUL, SOP_OPV, SOP_REAL, SOP_RECIP, SOP_SLICE, SOP_STB, SOP_SUB,
    SSIGN_PLUS, UNIT_CONTROL, UNIT_SCALAR, UNIT_SLOT0, UNIT_SLOT1, Geometry, Instr, Stream,
)

SEGMENTS = ("EARLY", "FINAL", "RLS")

NEW = 512

# size of each state area of a lane, in words
SIZES = dict(A=180, B=180, C=21, W=20, Q=45, BETA=45, GG=3, U=5, EB=5, BC=5)

# scalar registers
S_EF = 0
S_EARLY = 9
S_Y = 10
S_DEC = 27
S_ERR = 28
S_LAMBDA = 30
S_LAMBDA_INV = 31

# register blocks of the RLS segment; a SPLIT pass also writes the register
# after its nine results (lane 1 has no fifth channel)
R_LOW = 0
R_MID = 9
R_HIGH = 18
R_SPARE = 27
R_ENERGY = 29

# operand exponents
E_EF = 1
E_GEF = 1
E_U = 0
E_Q2 = 0
E_CP = 0
E_EB = 1
E_GEB = 1
E_GE = 0
E_BETA_TERM = 0
E_GAMMA = 1
E_LAMBDA = 0
E_LAMBDA_INV = 1

# beta is stored divided by BETA_SCALE; the beta c_p pass restores it with its exponent
BETA_SHIFT = 3
BETA_SCALE = 1 << BETA_SHIFT

# default configuration
LAMBDA = 1 - 2 ** -7
DELTA = 1.0


def w24(value):
    return arith.sat(int(round(value * (1 << 20))), 24)


def op16_pair(value, exponent):
    """Pick W24 values for lambda and its inverse that are exact as OP16."""
    return arith.sat(int(round(value * (1 << (15 - exponent)))), 16) << (5 + exponent)


LAMBDA_W24 = op16_pair(LAMBDA, E_LAMBDA)
LAMBDA_INV_W24 = op16_pair(1 / LAMBDA, E_LAMBDA_INV)
GAMMA_MIN_W24 = w24(1 / 16)
GAMMA_MAX_W24 = w24(1 + 1 / 64)


def s(label, **fields):
    return Instr(label=label, unit=UNIT_SCALAR, **fields)


def v(slot, label, **fields):
    return Instr(label=label, unit=slot, **fields)


def stream(base, so=0, sk=0, ext=0, rel=1):
    return Stream(base % 1024, so, sk, ext, rel)


class Plan:
    """Memory map and pass arrangement of the program.

    base[name] is the lane address of the copy read in the current symbol; the
    copy written is at base + 512 (modulo 1024), so a vector that crosses
    address 512 has half of its words in each bank pair.
    """

    def __init__(self, **choices):
        self.base = dict(A=1, C=181, B=202, W=382, Q=402, BETA=447, GG=NEW + 497, U=NEW + 500, EB=NEW + 492,
                         BC=NEW + 505)
        self.base.update(choices.pop("base", {}))
        self.base["PART"] = self.base["U"] % NEW + NEW
        # row order, seed and noise come from a search with search_schedule.py and decide only the placement
        self.tail_rows = [3, 7, 11, 15, 19, 18]
        self.other_rows = [14, 2, 4, 1, 5, 10, 9, 6, 17, 0, 16, 12, 8, 13]
        self.gain_rows = list(reversed(range(20)))
        self.b_rows = list(reversed(range(20)))
        self.pad = dict(X=0, G=0, B=0, Q=0, BETA=0)
        self.bias = {}
        self.order_weight = 1000
        self.seed = 65777
        self.noise = 1000
        self.bcp_slot = 1
        self.early_u_store = False
        self.beta_update_slot = 0
        self.w_slot = 1
        self.keep_u = False
        self.__dict__.update(choices)

    def check_rows(self):
        for rows in (self.tail_rows + self.other_rows, self.gain_rows, self.b_rows):
            if sorted(rows) != list(range(20)):
                return "rows %s are not a permutation of the 20 taps" % rows
        return None

    def cur(self, name):
        if name == "C":
            return (self.base[name] + 1) % 1024
        return self.base[name] % 1024

    def nxt(self, name):
        return (self.cur(name) + NEW) % 1024

    def check_space(self):
        used = {}
        for name, size in SIZES.items():
            for offset in range(size):
                word = (self.base[name] + offset) % 512
                if word in used:
                    return "%s overlaps %s at offset %d" % (name, used[word], word)
                used[word] = name
        return None


def scale_pass(plan, slot, name, label, expo):
    return v(slot, label, no=5, nk=9, each=1, opa=OPA_OPV, idx_a=1, expo=expo,
             b=stream(plan.cur(name), so=9, sk=1), dest=DEST_BANK, d=stream(plan.nxt(name), so=9, sk=1))


def rank_one_rows(plan, slot, name, label, expo, rows, hold_base, neg=0, in_place=False):
    """Rows of M_next[i, k] = M[i, k] + hold[i] * V[k], one instruction a row."""
    source = plan.nxt(name) if in_place else plan.cur(name)
    out = []
    for row in rows:
        out.append(v(slot, "%s row %d" % (label, row), no=1, nk=9, each=1, opa=OPA_OPV, idx_a=1,
                     expo=expo, neg=neg, hold_b=1, b=stream(hold_base + row),
                     add_en=1, c=stream(source + 9 * row, sk=1),
                     dest=DEST_BANK, d=stream(plan.nxt(name) + 9 * row, sk=1)))
    return out


def early(plan):
    split = 5
    return [
        opv("lambda_inv vector", S_LAMBDA_INV, E_LAMBDA_INV, 1, broadcast=True),
        v(UNIT_SLOT0, "forward sums", no=split, nk=20, opa=OPA_REG, idx_a=1, xs=1, conj_b=1,
          b=stream(plan.cur("A"), so=1, sk=9), dest=DEST_SUM, sdst=S_EF),
        v(UNIT_SLOT1, "forward partial sums", no=9 - split, nk=20, opa=OPA_REG, idx_a=1, xs=1, conj_b=1,
          b=stream(plan.cur("A") + split, so=1, sk=9), dest=DEST_BANK, d=stream(plan.cur("PART"), so=1)),
        v(UNIT_SLOT0, "filter older taps", no=1, nk=20, opa=OPA_REG, idx_a=1, rfilt=RFILT_ALL, conj_b=1,
          b=stream(plan.cur("W"), sk=1), dest=DEST_SUM, sdst=S_EARLY),
        scale_pass(plan, UNIT_SLOT1, "Q", "Q scale", E_LAMBDA_INV),
        v(UNIT_SLOT0, "forward sums combine", no=9 - split, nk=1, opa=OPA_ONE,
          b=stream(plan.cur("PART"), so=1), dest=DEST_SUM, sdst=S_EF + split),
        opv("lambda vector", S_LAMBDA, E_LAMBDA, 1, broadcast=True),
        s("gamma(n-1)", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=plan.cur("GG") + 1, sd=R_ENERGY),
    ]


def final(plan):
    # xi is loaded here, where the scalar unit waits for the filter, to shorten the RLS segment
    return [
        v(UNIT_SLOT0, "filter newest taps", no=1, nk=5, opa=OPA_REG, idx_a=1, rfilt=RFILT_HEAD_ONLY, conj_b=1,
          b=stream(plan.cur("W"), sk=1), dest=DEST_SUM, sdst=S_Y, sadd=S_EARLY, ssign=SSIGN_PLUS),
        s("xi", sop=SOP_LDR, n=9, ldsel=LDSEL_HEAD, sd=R_HIGH),
        s("slice", sop=SOP_SLICE, n=1, sa=S_Y, sd=S_DEC),
    ]


def gain_rows(plan, slot, rows, expo):
    """Extended gain: row i of c(n-1) - A u goes to word i of the new c copy."""
    cur, nxt = plan.cur, plan.nxt
    return [v(slot, "extended gain row %d" % row, no=1, nk=9, opa=OPA_OPV, idx_a=1, expo=expo, neg=1,
              b=stream(cur("A") + 9 * row, sk=1), add_en=1, c=stream(cur("C") + row),
              dest=DEST_BANK, d=stream(nxt("C") + row)) for row in rows]


def update_gain_rows(plan, slot, rows, expo):
    """Gain in place: word i - 1 holds c' of tap i until row i overwrites word i."""
    nxt = plan.nxt
    return [v(slot, "gain row %d" % row, no=1, nk=9, opa=OPA_OPV, idx_a=1, expo=expo,
              b=stream(plan.cur("B") + 9 * row, sk=1), add_en=1, c=stream(nxt("C") + row - 1),
              dest=DEST_BANK, d=stream(nxt("C") + row)) for row in rows]


def bias(plan):
    return schedule.Priorities(plan.bias, plan.order_weight, plan.seed, plan.noise)


def opv(label, source, expo, slot, conj=0, n=9, broadcast=False):
    return s(label, sop=SOP_OPV, n=n, sa=source, ia=0 if broadcast else 1, sexpo=expo, sconj_a=conj,
             opv_slot=slot)


def padded(instructions, pad):
    for instr in instructions:
        instr.pad = pad
    return instructions


def rls(plan):
    cur, nxt = plan.cur, plan.nxt
    pad = plan.pad
    program = []
    add = program.append

    def gain_and_forward(rows):
        for row in rows:
            program.extend(padded(gain_rows(plan, UNIT_SLOT0, [row], E_U), pad["X"]))
            program.extend(padded(rank_one_rows(plan, UNIT_SLOT1, "A", "A update", E_GEF, [row], cur("C")),
                                  pad["X"]))
            program[-1].after = program[-2].label

    # forward error and u
    add(s("e_f", sop=SOP_SUB, n=9, sa=R_HIGH, sb=S_EF, ia=1, ib=1, sd=S_EF))
    add(opv("e_f vector", S_EF, E_EF, 0))
    add(v(UNIT_SLOT0, "u", no=5, nk=9, opa=OPA_OPV, idx_a=1, expo=E_EF,
          b=stream(cur("Q"), so=9, sk=1), dest=DEST_SPLIT, sdst=R_HIGH, soff=5))

    # energy scaling, on the lambda vector loaded in EARLY
    add(scale_pass(plan, UNIT_SLOT1, "BETA", "beta scale", E_LAMBDA))

    # gamma(n-1) e_f in two parts, which fit between the register writes of u
    add(s("gamma e_f", sop=SOP_MUL, n=5, sa=S_EF, ia=1, sb=R_ENERGY, ib=0, sexpo=E_GAMMA, sd=R_MID))
    add(s("gamma e_f upper", sop=SOP_MUL, n=4, sa=S_EF + 5, ia=1, sb=R_ENERGY, ib=0, sexpo=E_GAMMA,
          sd=R_MID + 5))
    add(opv("gamma e_f vector", R_MID, E_GEF, 1, conj=1))
    add(s("g(n-1)", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=cur("GG"), sd=R_ENERGY))

    # extended gain and forward update of the last taps, so that c_p is ready early
    add(opv("u vector", R_HIGH, E_U, 0))
    u_store = s("u store", sop=SOP_STB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("U"), sa=R_HIGH)
    if plan.early_u_store:
        add(u_store)
    gain_and_forward(plan.tail_rows)
    if not plan.early_u_store:
        add(u_store)

    # conversion factor of the forward step
    add(s("g_x", sop=SOP_MAC, n=9, sa=R_HIGH, ia=1, sb=S_EF, ib=1, sconj_b=1, sexpo=E_EF, sc=R_ENERGY,
          sd=R_ENERGY))
    add(s("g_x real", sop=SOP_REAL, n=1, sa=R_ENERGY, sd=R_ENERGY))
    add(s("gamma_x", sop=SOP_RECIP, n=1, sa=R_ENERGY, sd=R_SPARE))
    add(s("gamma_x / lambda", sop=SOP_MUL, n=1, sa=R_SPARE, sb=S_LAMBDA_INV, sexpo=E_LAMBDA_INV, sd=R_SPARE))
    add(s("Q term", sop=SOP_MUL, n=9, sa=R_HIGH, ia=1, sb=R_SPARE, ib=0, sexpo=E_LAMBDA_INV, sd=R_LOW))

    # backward error beside the Q update; beta c_p goes to the bank, as the registers are full
    add(opv("Q term vector", R_LOW, E_Q2, 1 - plan.bcp_slot, conj=1))
    add(s("c_p", sop=SOP_LDB, n=9, ldsel=LDSEL_TAIL, lbase=nxt("C"), sd=R_LOW))
    add(opv("c_p vector", R_LOW, E_CP, plan.bcp_slot))
    program.extend(padded(rank_one_rows(plan, 1 - plan.bcp_slot, "Q", "Q update", E_Q2, range(5), nxt("U"),
                                        neg=1, in_place=True), pad["Q"]))
    add(v(plan.bcp_slot, "beta c_p", no=5, nk=9, opa=OPA_OPV, idx_a=1, expo=E_CP + BETA_SHIFT,
          b=stream(cur("BETA"), so=9, sk=1), dest=DEST_BANK, d=stream(nxt("BC"), so=1)))

    # rest of the extended gain and forward update
    add(opv("gamma e_f vector again", R_MID, E_GEF, 1, conj=1))
    add(s("beta c_p load", sop=SOP_LDB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("BC"), sd=R_MID))
    add(opv("u vector again", R_HIGH, E_U, 0))
    gain_and_forward(plan.other_rows)

    # conversion factor and rescue test
    add(s("e_b", sop=SOP_MUL, n=9, sa=R_MID, ia=1, sb=S_LAMBDA, ib=0, sexpo=E_LAMBDA, sd=R_MID))
    add(s("g", sop=SOP_MAC, n=9, sa=R_LOW, ia=1, sb=R_MID, ib=1, sconj_b=1, sneg=1, sexpo=E_EB,
          sc=R_ENERGY, sd=R_ENERGY))
    add(s("g real", sop=SOP_REAL, n=1, sa=R_ENERGY, sd=R_ENERGY))
    add(s("gamma", sop=SOP_RECIP, n=1, sa=R_ENERGY, sd=R_SPARE))
    add(s("g store", sop=SOP_STB, n=1, ldsel=LDSEL_INDEX, lbase=nxt("GG"), sa=R_ENERGY))
    add(s("gamma store", sop=SOP_STB, n=1, ldsel=LDSEL_INDEX, lbase=nxt("GG") + 1, sa=R_SPARE))
    add(s("rescue test", sop=SOP_CHK, n=1, sa=R_SPARE))
    gamma_eb = R_LOW if plan.keep_u else R_HIGH
    gamma_eb_product = s("gamma e_b", sop=SOP_MUL, n=9, sa=R_MID, ia=1, sb=R_SPARE, ib=0, sexpo=E_GAMMA,
                         sd=gamma_eb)
    if not plan.keep_u:
        add(gamma_eb_product)

    # gain, with the backward update trailing it on the other slot
    add(s("beta scale constant", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=cur("GG") + 2, sd=R_ENERGY))
    add(opv("c_p vector again", R_LOW, E_CP, 0))
    if plan.keep_u:
        add(gamma_eb_product)
    add(opv("gamma e_b vector", gamma_eb, E_GEB, 1, conj=1))
    if plan.keep_u:
        add(s("gain heads", sop=SOP_STB, n=9, ldsel=LDSEL_HEAD, lbase=nxt("C") - 1, sa=R_HIGH))
    else:
        add(s("u for gain heads", sop=SOP_LDB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("U"), sd=R_LOW))
        add(s("gain heads", sop=SOP_STB, n=9, ldsel=LDSEL_HEAD, lbase=nxt("C") - 1, sa=R_LOW))
    for row in plan.gain_rows:
        program.extend(padded(update_gain_rows(plan, UNIT_SLOT0, [row], E_CP), pad["G"]))
    for row in plan.b_rows:
        program.extend(padded(rank_one_rows(plan, UNIT_SLOT1, "B", "B update", E_GEB, [row], nxt("C")),
                              pad["B"]))

    # backward energy and weights
    add(s("e_b store", sop=SOP_STB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("EB"), sa=R_MID))
    add(s("gamma e_b / 8", sop=SOP_MUL, n=9, sa=gamma_eb, ia=1, sb=R_ENERGY, ib=0, sexpo=0, sd=gamma_eb))
    add(opv("beta term vector", gamma_eb, E_BETA_TERM, plan.beta_update_slot, conj=1))
    program.extend(padded(rank_one_rows(plan, plan.beta_update_slot, "BETA", "beta update", E_BETA_TERM,
                                        range(5), nxt("EB"), in_place=True), pad["BETA"]))
    add(s("gamma e", sop=SOP_MUL, n=1, sa=S_ERR, sb=R_SPARE, sexpo=E_GAMMA, sd=S_ERR))
    add(opv("gamma e vector", S_ERR, E_GE, plan.w_slot, conj=1, n=1))
    add(v(plan.w_slot, "weight update", no=20, nk=1, each=1, opa=OPA_OPV, idx_a=1, expo=E_GE, hold_b=1,
          b=stream(nxt("C"), so=1), add_en=1, c=stream(cur("W"), so=1),
          dest=DEST_BANK, d=stream(nxt("W"), so=1)))
    return program


def new_plan(lanes=2):
    if lanes == 1:
        import onelane
        return onelane.Plan()
    return Plan()


def segments(lanes=2, plan=None):
    if lanes == 1:
        import onelane
        return onelane.segments(plan)
    plan = plan or Plan()
    program = {"EARLY": early(plan), "FINAL": final(plan), "RLS": rls(plan)}
    for instr in program["RLS"]:
        instr.in_order = True
    return program


def end_word(length):
    return Instr(unit=UNIT_CONTROL, cop=COP_END, start=length, label="end")


# default state

def default_image(plan, lanes=2, weights=None, delta=None, lam=None):
    """Words {(lane, la): (re, im)} of the copy read first; the other copy is equal."""
    delta = DELTA if delta is None else delta
    lam = LAMBDA if lam is None else lam
    geometry = Geometry(lanes)
    image = {}
    q0 = w24(1 / (lam * delta))
    for lane, lane_map in enumerate(geometry.maps):
        for local, channel in enumerate(lane_map.channels):
            image[(lane, plan.cur("Q") + 9 * local + channel)] = (q0, 0)
            beta0 = w24(delta * lam ** -layout.LENGTHS[channel] / BETA_SCALE)
            image[(lane, plan.cur("BETA") + 9 * local + channel)] = (beta0, 0)
    one = w24(1.0)
    image[(0, plan.cur("GG"))] = (one, 0)
    image[(0, plan.cur("GG") + 1)] = (one, 0)
    image[(0, plan.cur("GG") + 2)] = (w24(1 / BETA_SCALE), 0)
    for (lane, tap), value in (weights or {}).items():
        image[(lane, plan.cur("W") + tap)] = value
    return image


def physical_defaults(plan, lanes=2, weights=None):
    """Bank words of the clear sequence; weights are keyed by two-lane (lane, tap) at either lane count."""
    if lanes == 1:
        import onelane
        return onelane.physical_defaults(plan, onelane.weights_from_two_lane(weights or {}))
    geometry = Geometry(lanes)
    words = {}
    for (lane, la), value in default_image(plan, lanes, weights).items():
        for copy in (0, NEW):
            bank, row = geometry.bank_row(lane, (la + copy) % 1024, 1, 0)
            words[(bank, row)] = arith.pack_w24(value)
    return words


def weight_words(plan, lanes=2):
    """Bank words of both copies of the weights, which a rescue keeps."""
    geometry = Geometry(lanes)
    space = geometry.space
    words = set()
    for lane, lane_map in enumerate(geometry.maps):
        for tap in range(lane_map.taps):
            la = (plan.cur("W") + tap) % space
            for address in (la, la ^ NEW if lanes == 1 else (la + NEW) % space):
                words.add(geometry.bank_row(lane, address, 1, 0))
    return frozenset(words)


DEFAULT_WEIGHTS = {(0, 8 + 1): (w24(0.5), 0)}


def defaults_function(plan, lanes=2, weights=DEFAULT_WEIGHTS):
    words = physical_defaults(plan, lanes, weights)
    return lambda bank, row: words.get((bank, row), 0)
