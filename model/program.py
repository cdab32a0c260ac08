import math

import arith
import layout
from engine import (
    COP_END, DEST_BANK, DEST_SPLIT, DEST_SUM, LDSEL_HEAD, LDSEL_INDEX, LDSEL_TAIL,
    OPA_ONE, OPA_OPV, OPA_REG, RFILT_ALL, RFILT_HEAD_ONLY, SOP_ADD, SOP_CHK, SOP_LDB,
    SOP_LDR, SOP_MAC, SOP_MUL, SOP_OPV, SOP_REAL, SOP_RECIP, SOP_SLICE, SOP_STB, SOP_SUB,
    SSIGN_PLUS, UNIT_CONTROL, UNIT_SCALAR, UNIT_SLOT0, UNIT_SLOT1, Geometry, Instr, Stream,
)

SEGMENTS = ("EARLY", "FINAL", "RLS")

NEW = 512

# size of each state area of a lane, in words
SIZES = dict(A=180, B=180, C=20, W=22, Q=45, BETA=45, GG=2, U=5, EB=5)

# scalar registers
S_EF = 0
S_XI = 9
S_U = 9
S_GX = 18
S_OLD = 19
S_T = 19
S_VEC = 19
S_EARLY = 9
S_Y = 10
S_GN = 10
S_GAMN = 11
S_DEC = 27
S_ERR = 28
S_GAMMA = 29
S_LAMBDA = 30
S_LAMBDA_INV = 31

# operand exponents
E_EF = 1
E_GEF = 1
E_U = 2
E_Q2 = 2
E_CP = 2
E_EB = 1
E_GEB = 1
E_GE = 1
E_GAMMA = 1
E_LAMBDA = 0
E_LAMBDA_INV = 1

# default configuration
LAMBDA = 1 - 2 ** -7
DELTA = 2.0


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
    """Memory map and slot assignment of the program.

    base[name] is the lane address of the copy read in the current symbol; the
    copy written is at base + 512 (modulo 1024), so a vector that crosses
    address 512 has half of its words in each bank pair.
    """

    def __init__(self, **choices):
        self.base = dict(B=421, A=90, C=512 + 270, W=291, Q=512 + 313, BETA=358, GG=403, U=405, EB=411,
                         PART=512 + 405)
        self.base.update(choices.pop("base", {}))
        self.slots = dict(A1=range(0, 20), A0=range(0), X0=range(0, 20), X1=range(0),
                          G0=range(0, 10), G1=range(10, 20), B0=range(0, 10), B1=range(10, 20),
                          Q=range(0), QS=range(0))
        self.slots.update(choices.pop("slots", {}))
        self.beta_scale = "rls"
        self.q_slot = 1
        self.beta_slot = 1
        self.beta_update_slot = 0
        self.w_slot = 0
        self.__dict__.update(choices)

    def cur(self, name):
        return self.base[name] % 1024

    def nxt(self, name):
        return (self.base[name] + NEW) % 1024

    def gain(self):
        return (self.nxt("W") + 1) % 1024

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
    program = [
        s("lambda_inv vector", sop=SOP_OPV, n=9, sa=S_LAMBDA_INV, ia=0, sexpo=E_LAMBDA_INV, opv_slot=1),
        v(UNIT_SLOT0, "forward sums 0-4", no=5, nk=20, opa=OPA_REG, idx_a=1, xs=1, conj_b=1,
          b=stream(plan.cur("A"), so=1, sk=9), dest=DEST_SUM, sdst=S_EF),
        v(UNIT_SLOT1, "forward sums 5-8", no=4, nk=20, opa=OPA_REG, idx_a=1, xs=1, conj_b=1,
          b=stream(plan.cur("A") + 5, so=1, sk=9), dest=DEST_BANK, d=stream(plan.cur("PART"), so=1)),
        v(UNIT_SLOT0, "filter older taps", no=1, nk=20, opa=OPA_REG, idx_a=1, rfilt=RFILT_ALL, conj_b=1,
          b=stream(plan.cur("W"), sk=1), dest=DEST_SUM, sdst=S_EARLY),
        scale_pass(plan, UNIT_SLOT1, "Q", "Q scale", E_LAMBDA_INV),
        v(UNIT_SLOT0, "forward sums 5-8 combine", no=4, nk=1, opa=OPA_ONE,
          b=stream(plan.cur("PART"), so=1), dest=DEST_SUM, sdst=S_EF + 5),
    ]
    if plan.beta_scale == "early":
        program.insert(5, s("lambda vector", sop=SOP_OPV, n=9, sa=S_LAMBDA, ia=0, sexpo=E_LAMBDA, opv_slot=1))
        program.insert(6, scale_pass(plan, UNIT_SLOT1, "BETA", "beta scale", E_LAMBDA))
    return program


def final(plan):
    return [
        v(UNIT_SLOT0, "filter newest taps", no=1, nk=5, opa=OPA_REG, idx_a=1, rfilt=RFILT_HEAD_ONLY, conj_b=1,
          b=stream(plan.cur("W"), sk=1), dest=DEST_SUM, sdst=S_Y, sadd=S_EARLY, ssign=SSIGN_PLUS),
        s("slice", sop=SOP_SLICE, n=1, sa=S_Y, sd=S_DEC),
    ]


def gain_rows(plan, slot, rows, expo):
    """Extended gain in tap layout: row i of c(n-1) - A u goes one word up."""
    cur, nxt = plan.cur, plan.nxt
    return [v(slot, "extended gain row %d" % row, no=1, nk=9, opa=OPA_OPV, idx_a=1, expo=expo, neg=1,
              b=stream(cur("A") + 9 * row, sk=1), add_en=1, c=stream(cur("C") + row),
              dest=DEST_BANK, d=stream(plan.gain() + row + 1)) for row in rows]


def update_gain_rows(plan, slot, rows, expo):
    cur, nxt = plan.cur, plan.nxt
    return [v(slot, "gain row %d" % row, no=1, nk=9, opa=OPA_OPV, idx_a=1, expo=expo,
              b=stream(cur("B") + 9 * row, sk=1), add_en=1, c=stream(plan.gain() + row),
              dest=DEST_BANK, d=stream(nxt("C") + row)) for row in rows]


# tails early, row parity alternating so that lockstep rows never meet in a bank
TAIL_FIRST = [3, 0, 7, 2, 11, 4, 15, 6, 19, 8, 1, 10, 5, 12, 9, 14, 13, 16, 17, 18]


def bias(plan):
    out = {}
    for position, row in enumerate(TAIL_FIRST):
        out["extended gain row %d" % row] = 400 - 10 * position
        out["A update row %d" % row] = 400 - 10 * position - 1
    return out


def rls(plan):
    cur, nxt = plan.cur, plan.nxt
    program = []
    add = program.append

    # forward error
    add(s("xi", sop=SOP_LDR, n=9, ldsel=LDSEL_HEAD, sd=S_XI))
    add(s("e_f", sop=SOP_SUB, n=9, sa=S_XI, sb=S_EF, ia=1, ib=1, sd=S_EF))
    add(s("e_f vector", sop=SOP_OPV, n=9, sa=S_EF, ia=1, sexpo=E_EF, opv_slot=0))
    add(s("gamma(n-1)", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=cur("GG") + 1, sd=S_GX))
    add(s("gamma e_f", sop=SOP_MUL, n=9, sa=S_EF, ia=1, sb=S_GX, ib=0, sexpo=E_GAMMA, sd=S_VEC))
    add(s("gamma e_f vector", sop=SOP_OPV, n=9, sa=S_VEC, ia=1, sexpo=E_GEF, sconj_a=1, opv_slot=1))
    add(v(UNIT_SLOT0, "u", no=5, nk=9, opa=OPA_OPV, idx_a=1, expo=E_EF,
          b=stream(cur("Q"), so=9, sk=1), dest=DEST_SPLIT, sdst=S_U, soff=5))
    add(s("g(n-1)", sop=SOP_LDB, n=1, ldsel=LDSEL_INDEX, lbase=cur("GG"), sd=S_OLD))

    # extended gain beside the forward predictor update
    add(s("u vector", sop=SOP_OPV, n=9, sa=S_U, ia=1, sexpo=E_U, opv_slot=0))
    for row in TAIL_FIRST:
        program.extend(gain_rows(plan, UNIT_SLOT0, [row], E_U))
        program.extend(rank_one_rows(plan, UNIT_SLOT1, "A", "A update", E_GEF, [row], cur("C")))
    add(s("g_x", sop=SOP_MAC, n=9, sa=S_U, ia=1, sb=S_EF, ib=1, sconj_b=1, sexpo=E_EF, sc=S_OLD, sd=S_GX))
    add(s("g_x real", sop=SOP_REAL, n=1, sa=S_GX, sd=S_GX))
    add(s("gamma_x", sop=SOP_RECIP, n=1, sa=S_GX, sd=S_T))
    add(s("u store", sop=SOP_STB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("U"), sa=S_U))

    # inverse forward energy
    add(s("gamma_x / lambda", sop=SOP_MUL, n=1, sa=S_T, sb=S_LAMBDA_INV, sexpo=E_LAMBDA_INV, sd=S_T))
    add(s("Q term", sop=SOP_MUL, n=9, sa=S_U, ia=1, sb=S_T, ib=0, sexpo=E_LAMBDA_INV, sd=S_EF))
    add(s("Q term vector", sop=SOP_OPV, n=9, sa=S_EF, ia=1, sexpo=E_Q2, sconj_a=1, opv_slot=1))
    program.extend(rank_one_rows(plan, UNIT_SLOT1, "Q", "Q update", E_Q2, range(5), nxt("U"), neg=1, in_place=True))

    # backward error and conversion factor
    add(s("c_p", sop=SOP_LDB, n=9, ldsel=LDSEL_TAIL, lbase=plan.gain(), sd=S_VEC))
    add(s("gain heads", sop=SOP_STB, n=9, ldsel=LDSEL_HEAD, lbase=plan.gain(), sa=S_U))
    add(s("c_p vector 0", sop=SOP_OPV, n=9, sa=S_VEC, ia=1, sexpo=E_CP, opv_slot=0))
    add(v(UNIT_SLOT0, "beta c_p", no=5, nk=9, opa=OPA_OPV, idx_a=1, expo=E_CP,
          b=stream(cur("BETA"), so=9, sk=1), dest=DEST_SPLIT, sdst=S_EF, soff=5))
    add(s("c_p vector 1", sop=SOP_OPV, n=9, sa=S_VEC, ia=1, sexpo=E_CP, opv_slot=1))
    for low, high in zip(range(0, 10), range(10, 20)):
        program.extend(update_gain_rows(plan, UNIT_SLOT0, [low], E_CP))
        program.extend(update_gain_rows(plan, UNIT_SLOT1, [high], E_CP))
    add(s("e_b", sop=SOP_MUL, n=9, sa=S_EF, ia=1, sb=S_LAMBDA, ib=0, sexpo=E_LAMBDA, sd=S_EF))
    add(s("g", sop=SOP_MAC, n=9, sa=S_VEC, ia=1, sb=S_EF, ib=1, sconj_b=1, sneg=1, sexpo=E_EB,
          sc=S_GX, sd=S_GN))
    add(s("g real", sop=SOP_REAL, n=1, sa=S_GN, sd=S_GN))
    add(s("gamma", sop=SOP_RECIP, n=1, sa=S_GN, sd=S_GAMN))
    add(s("e_b store", sop=SOP_STB, n=9, ldsel=LDSEL_INDEX, lbase=nxt("EB"), sa=S_EF))
    add(s("lambda vector", sop=SOP_OPV, n=9, sa=S_LAMBDA, ia=0, sexpo=E_LAMBDA, opv_slot=1))
    add(scale_pass(plan, UNIT_SLOT1, "BETA", "beta scale", E_LAMBDA))
    add(s("rescue test", sop=SOP_CHK, n=1, sa=S_GAMN))

    # backward predictor, backward energy and weights
    add(s("gamma e_b", sop=SOP_MUL, n=9, sa=S_EF, ia=1, sb=S_GAMN, ib=0, sexpo=E_GAMMA, sd=S_VEC))
    add(s("gamma e_b vector 0", sop=SOP_OPV, n=9, sa=S_VEC, ia=1, sexpo=E_GEB, sconj_a=1, opv_slot=0))
    add(s("gamma e_b vector 1", sop=SOP_OPV, n=9, sa=S_VEC, ia=1, sexpo=E_GEB, sconj_a=1, opv_slot=1))
    for low, high in zip(range(0, 10), range(10, 20)):
        program.extend(rank_one_rows(plan, UNIT_SLOT0, "B", "B update", E_GEB, [low], nxt("C")))
        program.extend(rank_one_rows(plan, UNIT_SLOT1, "B", "B update", E_GEB, [high], nxt("C")))
    program.extend(rank_one_rows(plan, plan.beta_update_slot, "BETA", "beta update", E_GEB, range(5),
                                 nxt("EB"), in_place=True))
    add(s("gamma e", sop=SOP_MUL, n=1, sa=S_ERR, sb=S_GAMN, sexpo=E_GAMMA, sd=S_ERR))
    add(s("gamma e vector", sop=SOP_OPV, n=1, sa=S_ERR, sexpo=E_GE, sconj_a=1, opv_slot=plan.w_slot))
    add(v(plan.w_slot, "weight update", no=20, nk=1, each=1, opa=OPA_OPV, idx_a=1, expo=E_GE, hold_b=1,
          b=stream(nxt("C"), so=1), add_en=1, c=stream(cur("W"), so=1),
          dest=DEST_BANK, d=stream(nxt("W"), so=1)))
    add(s("g, gamma store", sop=SOP_STB, n=2, ldsel=LDSEL_INDEX, lbase=nxt("GG"), sa=S_GN))
    add(s("gamma readback", sop=SOP_REAL, n=1, sa=S_GAMN, sd=S_GAMMA))
    return program


def segments(lanes=2, plan=None):
    if lanes != 2:
        raise NotImplementedError("only the two-lane program is generated")
    plan = plan or Plan()
    return {"EARLY": early(plan), "FINAL": final(plan), "RLS": rls(plan)}


def end_word(length):
    return Instr(unit=UNIT_CONTROL, cop=COP_END, start=length, label="end")


# default state

def default_image(plan, lanes=2, weights=None, delta=DELTA, lam=LAMBDA):
    """Words {(lane, la): (re, im)} of the copy read first; the other copy is equal."""
    geometry = Geometry(lanes)
    image = {}
    q0 = w24(1 / (lam * delta))
    for lane, lane_map in enumerate(geometry.maps):
        for local, channel in enumerate(lane_map.channels):
            image[(lane, plan.cur("Q") + 9 * local + channel)] = (q0, 0)
            beta0 = w24(delta * lam ** -layout.LENGTHS[channel])
            image[(lane, plan.cur("BETA") + 9 * local + channel)] = (beta0, 0)
    one = w24(1.0)
    image[(0, plan.cur("GG"))] = (one, 0)
    image[(0, plan.cur("GG") + 1)] = (one, 0)
    for (lane, tap), value in (weights or {}).items():
        image[(lane, plan.cur("W") + tap)] = value
    return image


def physical_defaults(plan, lanes=2, weights=None):
    geometry = Geometry(lanes)
    words = {}
    for (lane, la), value in default_image(plan, lanes, weights).items():
        for copy in (0, NEW):
            bank, row = geometry.bank_row(lane, (la + copy) % 1024, 1, 0)
            words[(bank, row)] = arith.pack_w24(value)
    return words


DEFAULT_WEIGHTS = {(0, 8 + 1): (w24(0.5), 0)}


def defaults_function(plan, lanes=2, weights=DEFAULT_WEIGHTS):
    words = physical_defaults(plan, lanes, weights)
    return lambda bank, row: words.get((bank, row), 0)
