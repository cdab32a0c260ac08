import numpy as np

import arith
import layout

UNIT_SLOT0, UNIT_SLOT1, UNIT_SCALAR, UNIT_CONTROL = range(4)
OPA_REG, OPA_OPV, OPA_ONE = range(3)
RFILT_ALL, RFILT_NO_HEAD, RFILT_HEAD_ONLY = range(3)
DEST_BANK, DEST_SUM, DEST_SPLIT = range(3)
SSIGN_NONE, SSIGN_PLUS, SSIGN_MINUS = range(3)
(SOP_NOP, SOP_MUL, SOP_MAC, SOP_ADD, SOP_SUB, SOP_REAL, SOP_RECIP, SOP_OPV,
 SOP_LDR, SOP_LDB, SOP_STB, SOP_CHK, SOP_SLICE) = range(13)
LDSEL_HEAD, LDSEL_TAIL, LDSEL_INDEX = range(3)
COP_NOP, COP_END = range(2)

SOP_NAMES = {SOP_MUL: "SMUL", SOP_MAC: "SMAC", SOP_ADD: "SADD", SOP_SUB: "SSUB",
             SOP_REAL: "SREAL", SOP_RECIP: "SRECIP", SOP_OPV: "SOPV", SOP_LDR: "SLDR",
             SOP_LDB: "SLDB", SOP_STB: "SSTB", SOP_CHK: "SCHK", SOP_SLICE: "SLICE"}

# pipeline timing, in cycles from the issue of an element
BANK_WRITE = 7
OPERAND_WINDOW = 3
LANE_RESULT = 6
COMBINE_WRITE = 8
SCALAR_LATENCY = 3
PRODUCT_LATENCY = 4
RECIP_LATENCY = 10
LOAD_LATENCY = 5
STORE_WRITE = 2
CHECK_GAP = 3

# slicer levels, S16
QPSK_LEVEL = 23170
QAM_LEVEL_1 = 10362
QAM_LEVEL_3 = 31086
QAM_THRESHOLD = (QAM_LEVEL_1 + QAM_LEVEL_3) // 2


class Stream:
    __slots__ = ("base", "so", "sk", "ext", "rel")

    def __init__(self, base=0, so=0, sk=0, ext=0, rel=0):
        self.base, self.so, self.sk, self.ext, self.rel = base, so, sk, ext, rel

    def address(self, o_value, k, space=1024):
        return (self.base + self.so * o_value + self.sk * k) % space


class Instr:
    FIELDS = ("start", "unit", "no", "nk", "each", "opa", "idx_a", "xs", "rfilt", "expo",
              "conj_a", "conj_b", "neg", "hold_b", "add_en", "dest", "sdst", "soff",
              "sadd", "ssign", "sop", "n", "sa", "sb", "sc", "sd", "ia", "ib", "sconj_a",
              "sconj_b", "sneg", "sexpo", "opv_slot", "opv_index", "ldsel", "lbase", "cop")

    def __init__(self, label="", **fields):
        for name in self.FIELDS:
            setattr(self, name, 0)
        self.b = Stream()
        self.c = Stream()
        self.d = Stream()
        self.label = label
        self.xoff = 0
        self.pad = 0
        self.commit = False
        for name, value in fields.items():
            setattr(self, name, value)

    @property
    def is_vector(self):
        return self.unit in (UNIT_SLOT0, UNIT_SLOT1)

    @property
    def issue_cycles(self):
        if self.is_vector:
            return self.no * self.nk
        if self.unit == UNIT_SCALAR:
            return max(self.n, 1)
        return 1

    def describe(self):
        if self.is_vector:
            return "slot%d %s %dx%d" % (self.unit, self.label, self.no, self.nk)
        if self.unit == UNIT_SCALAR:
            return "%s %s n=%d" % (SOP_NAMES[self.sop], self.label, self.n)
        return "END"


class LaneMap:
    """Channel layout of one lane: extended rows and tap rows."""

    def __init__(self, channels, space=1024):
        self.channels = channels
        self.space = space
        self.lengths = [layout.LENGTHS[c] for c in channels]
        self.offsets = []
        self.ext = []
        self.delay_of_ext = []
        self.channel_of_ext = []
        offset = 0
        for local, length in enumerate(self.lengths):
            self.offsets.append(offset)
            for d in range(length + 1):
                self.delay_of_ext.append(d)
                self.channel_of_ext.append(local)
            offset += length + 1
        self.ext = [self.offsets[self.local_of_tap(i)] + self.delay_of_tap(i) for i in range(self.taps)]
        self.rows = offset

    @property
    def taps(self):
        return sum(self.lengths)

    def local_of_tap(self, i):
        for local, length in enumerate(self.lengths):
            if i < length:
                return local
            i -= length
        raise IndexError("tap out of lane")

    def delay_of_tap(self, i):
        for length in self.lengths:
            if i < length:
                return i
            i -= length
        raise IndexError("tap out of lane")

    def ext_of(self, i):
        if i < len(self.ext):
            return self.ext[i]
        return i + len(self.lengths)


class Geometry:
    def __init__(self, lanes=2):
        self.lanes = lanes

        # one lane: 11-bit lane addresses, 6-bit counts, 11-bit start cycles
        self.space = 2048 if lanes == 1 else 1024
        self.count_max = 63 if lanes == 1 else 31
        self.start_limit = 2048 if lanes == 1 else 1024

        self.maps = [LaneMap(channels, self.space) for channels in layout.LANE_CHANNELS[lanes]]
        self.channel_lane = {}
        for lane, lane_map in enumerate(self.maps):
            for local, channel in enumerate(lane_map.channels):
                self.channel_lane[channel] = (lane, local)

    def bank_row(self, lane, la, rel, role):
        pair = ((la >> 9) & 1) ^ (rel & role)
        group = (la >> 10) & 1 if self.lanes == 1 else lane
        return 4 * group + 2 * pair + (la & 1), (la >> 1) & 0xFF

    def channel_address(self, channel, ldsel, lbase):
        lane, local = self.channel_lane[channel]
        lane_map = self.maps[lane]
        head = sum(lane_map.lengths[:local])
        if ldsel == LDSEL_HEAD:
            offset = head
        elif ldsel == LDSEL_TAIL:
            offset = head + lane_map.lengths[local] - 1
        else:
            offset = local
        return lane, (lbase + offset) % self.space


def element_addresses(instr, lane_map):
    """Per element: (o, k, B address, C address, D address) for one lane."""
    out = []
    for o in range(instr.no):
        for k in range(instr.nk):
            values = []
            for stream in (instr.b, instr.c, instr.d):
                o_value = lane_map.ext_of(o) if stream.ext else o
                values.append(stream.address(o_value, k, lane_map.space))
            out.append((o, k, values[0], values[1], values[2]))
    return out


class Machine:
    def __init__(self, geometry, defaults, kept=frozenset()):
        self.geometry = geometry
        self.banks = np.zeros((8, 256, 2), dtype=np.int64)
        self.defaults = defaults
        self.kept = kept
        self.clear()
        self.regressor = [np.zeros((m.rows, 2), dtype=np.int64) for m in geometry.maps]
        self.scalar = np.zeros((32, 2), dtype=np.int64)
        self.vectors = np.zeros((2, 9, 2), dtype=np.int64)
        self.role = 0
        self.recip_saturated = False
        self.gamma_register = 1 << 20
        self.gamma_min = 0
        self.gamma_max = 0
        self.rescue_enable = True
        self.qam16 = False
        self.train_phase = None
        self.train_reference = None
        self.beats = []
        self.max_acc = 0
        self.plans = {}

    def clear(self):
        for bank in range(8):
            for row in range(256):
                self.banks[bank, row] = arith.unpack_w24(self.defaults(bank, row))
        self.role = 0

    def restore(self):
        """Rescue: the default state in every bank word except the weights, the role unchanged."""
        for bank in range(8):
            for row in range(256):
                if (bank, row) not in self.kept:
                    self.banks[bank, row] = arith.unpack_w24(self.defaults(bank, row))

    # regressor

    def shift(self, entries, pending):
        """Shift every channel by one and load the new heads.

        Heads of channels listed in pending read zero until load_heads.
        """
        for lane, lane_map in enumerate(self.geometry.maps):
            reg = self.regressor[lane]
            for local, channel in enumerate(lane_map.channels):
                offset = lane_map.offsets[local]
                length = lane_map.lengths[local]
                reg[offset + 1:offset + length + 1] = reg[offset:offset + length].copy()
                reg[offset] = (0, 0) if channel in pending else entries[channel]

    def load_heads(self, entries):
        for channel, value in entries.items():
            lane, local = self.geometry.channel_lane[channel]
            self.regressor[lane][self.geometry.maps[lane].offsets[local]] = value

    def head(self, channel):
        lane, local = self.geometry.channel_lane[channel]
        return tuple(int(v) for v in self.regressor[lane][self.geometry.maps[lane].offsets[local]])

    # bank access

    def read_word(self, lane, la, rel):
        bank, row = self.geometry.bank_row(lane, la, rel, self.role)
        return self.banks[bank, row]

    def write_word(self, lane, la, rel, value):
        bank, row = self.geometry.bank_row(lane, la, rel, self.role)
        self.banks[bank, row] = value

    # vector instructions

    def run_vector(self, instr):
        slot = instr.unit
        results = []
        write_index, write_value = [], []
        for lane, lane_map in enumerate(self.geometry.maps):
            plan = self.vector_plan(instr, lane, lane_map)
            if instr.opa == OPA_REG:
                a = self.regressor[lane][plan["a_rows"]] * plan["a_keep"][:, None]
            elif instr.opa == OPA_OPV:
                a = self.vectors[slot][plan["a_index"]]
            else:
                a = np.zeros((plan["count"], 2), dtype=np.int64)
            b = self.banks[plan["b_bank"], plan["b_row"]]
            addend = np.zeros((plan["count"], 2), dtype=np.int64)
            if plan["c_used"] is not None:
                addend[plan["c_used"]] = self.banks[plan["c_bank"], plan["c_row"]]
            product = self.products(instr, a, b)
            acc = addend << 15
            if instr.each:
                acc = acc + product
                self.note_acc(acc)
                write_index.append(plan["d_write"])
                write_value.append(acc)
            else:
                shaped = product.reshape(instr.no, instr.nk, 2)
                start = acc.reshape(instr.no, instr.nk, 2)[:, :1, :]
                rows = start[:, 0, :] + shaped.sum(axis=1)
                self.note_acc(np.cumsum(shaped, axis=1) + start)
                results.append(rows)
                if instr.dest == DEST_BANK:
                    write_index.append(plan["d_write"])
                    write_value.append(rows)
        flat = self.banks.reshape(-1, 2)
        for (index, keep), value in zip(write_index, write_value):
            flat[index] = np.clip((value[keep] + (1 << 14)) >> 15, -(1 << 23), (1 << 23) - 1)
        if not instr.each and instr.dest in (DEST_SUM, DEST_SPLIT):
            self.combine(instr, results)

    def vector_plan(self, instr, lane, lane_map):
        """Index arrays of one instruction in one lane, cached by its fields and the role."""
        key = (lane, self.role, instr.no, instr.nk, instr.each, instr.opa, instr.idx_a, instr.xs,
               instr.xoff, instr.rfilt, instr.hold_b, instr.add_en, instr.dest,
               tuple((st.base, st.so, st.sk, st.ext, st.rel) for st in (instr.b, instr.c, instr.d)))
        plan = self.plans.get(key)
        if plan is not None:
            return plan
        elements = element_addresses(instr, lane_map)
        count = len(elements)
        a_rows, a_keep, a_index = [], [], []
        b_bank, b_row, c_used, c_bank, c_row, d_flat = [], [], [], [], [], []
        held = None
        for index, (o, k, b_address, c_address, d_address) in enumerate(elements):
            idx = k if instr.idx_a else o
            row = lane_map.ext_of(idx + instr.xoff) + instr.xs if instr.opa == OPA_REG else 0
            a_rows.append(row)
            head = instr.opa == OPA_REG and lane_map.delay_of_ext[row] == 0
            drop = (instr.rfilt == RFILT_NO_HEAD and head) or (instr.rfilt == RFILT_HEAD_ONLY and not head)
            a_keep.append(0 if drop else 1)
            a_index.append(idx)
            if not instr.hold_b or k == 0:
                held = self.geometry.bank_row(lane, b_address, instr.b.rel, self.role)
            b_bank.append(held[0])
            b_row.append(held[1])
            if instr.add_en and (instr.each or k == 0):
                bank, row_c = self.geometry.bank_row(lane, c_address, instr.c.rel, self.role)
                c_used.append(index)
                c_bank.append(bank)
                c_row.append(row_c)
            if instr.each or k == instr.nk - 1:
                bank, row_d = self.geometry.bank_row(lane, d_address, instr.d.rel, self.role)
                d_flat.append(bank * 256 + row_d)
        plan = dict(count=count, a_rows=np.array(a_rows, dtype=np.intp),
                    a_keep=np.array(a_keep, dtype=np.int64), a_index=np.array(a_index, dtype=np.intp),
                    b_bank=np.array(b_bank, dtype=np.intp), b_row=np.array(b_row, dtype=np.intp),
                    c_used=np.array(c_used, dtype=np.intp) if c_used else None,
                    c_bank=np.array(c_bank, dtype=np.intp), c_row=np.array(c_row, dtype=np.intp),
                    d_write=self.last_writes(d_flat))
        self.plans[key] = plan
        return plan

    @staticmethod
    def last_writes(flat):
        """Words written and the element that writes each last, as in program order."""
        index = np.array(flat, dtype=np.intp)
        _, last = np.unique(index[::-1], return_index=True)
        keep = np.sort(len(index) - 1 - last)
        return index[keep], keep

    def note_acc(self, values):
        peak = int(np.max(np.abs(values))) if np.size(values) else 0
        self.max_acc = max(self.max_acc, peak)
        if peak > arith.ACC_MAX:
            raise arith.AccRangeError("accumulator out of range")

    @staticmethod
    def products(instr, a, b):
        a_re, a_im = a[:, 0], a[:, 1]
        b_re, b_im = b[:, 0], b[:, 1]
        if instr.conj_b:
            b_im = -b_im
        out = np.empty_like(b)
        if instr.opa == OPA_ONE:
            out[:, 0] = b_re << 15
            out[:, 1] = b_im << 15
        else:
            if instr.conj_a:
                a_im = -a_im
            shift = instr.expo if instr.opa == OPA_OPV else 0
            out[:, 0] = (a_re * b_re - a_im * b_im) << shift
            out[:, 1] = (a_re * b_im + a_im * b_re) << shift
        if instr.neg:
            np.negative(out, out=out)
        return out

    def combine(self, instr, results):
        sign = {SSIGN_NONE: 0, SSIGN_PLUS: 1, SSIGN_MINUS: -1}[instr.ssign]
        writes = []
        for o in range(instr.no):
            if instr.dest == DEST_SUM:
                total = [int(sum(r[o][part] for r in results)) for part in (0, 1)]
                targets = [(instr.sdst + o, total, instr.sadd + o)]
            else:
                targets = []
                for lane, r in enumerate(results):
                    offset = instr.soff * lane
                    targets.append((instr.sdst + offset + o, [int(r[o][0]), int(r[o][1])], instr.sadd + offset + o))
            for register, total, addend_register in targets:
                if sign:
                    total = [total[p] + sign * (int(self.scalar[addend_register % 32][p]) << 15) for p in (0, 1)]
                writes.append((register % 32, (arith.acc_to_w24(total[0]), arith.acc_to_w24(total[1]))))
        for register, value in writes:
            self.scalar[register] = value

    # scalar instructions

    def s(self, index):
        return tuple(int(v) for v in self.scalar[index % 32])

    def run_scalar(self, instr):
        op = instr.sop
        n = instr.n
        writes = []
        if op in (SOP_MUL, SOP_MAC):
            acc = [0, 0]
            if op == SOP_MAC:
                acc = list(arith.c_w24_to_acc(self.s(instr.sc)))
            for i in range(n):
                a = self.s(instr.sa + i * instr.ia)
                b = arith.c_w24_to_op16(self.s(instr.sb + i * instr.ib), instr.sexpo)
                if instr.sconj_a:
                    a = (a[0], -a[1])
                p = arith.product(b, a, e=instr.sexpo, conj_a=bool(instr.sconj_b), neg=bool(instr.sneg))
                if op == SOP_MUL:
                    writes.append((instr.sd + i, arith.c_acc_to_w24(p)))
                else:
                    acc = [acc[0] + p[0], acc[1] + p[1]]
            if op == SOP_MAC:
                arith.check_acc(acc)
                writes.append((instr.sd, arith.c_acc_to_w24(acc)))
        elif op in (SOP_ADD, SOP_SUB):
            sign = 1 if op == SOP_ADD else -1
            for i in range(n):
                a = self.s(instr.sa + i * instr.ia)
                b = self.s(instr.sb + i * instr.ib)
                writes.append((instr.sd + i, (arith.sat(a[0] + sign * b[0], 24), arith.sat(a[1] + sign * b[1], 24))))
        elif op == SOP_REAL:
            for i in range(n):
                writes.append((instr.sd + i, (self.s(instr.sa + i * instr.ia)[0], 0)))
        elif op == SOP_RECIP:
            saturated, value = arith.recip(self.s(instr.sa)[0])
            self.recip_saturated |= saturated
            writes.append((instr.sd, (value, 0)))
        elif op == SOP_OPV:
            for i in range(n):
                source = self.s(instr.sa + i * instr.ia)
                if instr.sconj_a:
                    source = (source[0], -source[1])
                if instr.sneg:
                    source = (-source[0], -source[1])
                value = arith.c_w24_to_op16(source, instr.sexpo)
                self.vectors[instr.opv_slot, (instr.opv_index + i) % 9] = value
        elif op == SOP_LDR:
            for i in range(n):
                lane, local = self.geometry.channel_lane[i]
                lane_map = self.geometry.maps[lane]
                row = lane_map.offsets[local] + (lane_map.lengths[local] if instr.ldsel == LDSEL_TAIL else 0)
                value = self.regressor[lane][row]
                writes.append((instr.sd + i, arith.c_s16_to_w24((int(value[0]), int(value[1])))))
        elif op == SOP_LDB:
            for i in range(n):
                lane, la = self.geometry.channel_address(i, instr.ldsel, instr.lbase)
                writes.append((instr.sd + i, tuple(int(v) for v in self.read_word(lane, la, 1))))
        elif op == SOP_STB:
            for i in range(n):
                lane, la = self.geometry.channel_address(i, instr.ldsel, instr.lbase)
                self.write_word(lane, la, 1, self.s(instr.sa + i))
        elif op == SOP_CHK:
            gamma = self.s(instr.sa)[0]
            outside = gamma < self.gamma_min or gamma > self.gamma_max or self.recip_saturated
            self.recip_saturated = False
            rescued = self.rescue_enable and outside
            if not rescued:
                self.gamma_register = gamma
            return rescued
        elif op == SOP_SLICE:
            y = self.s(instr.sa)
            levels, decision = slice_decision(y, self.qam16)
            target = self.train_reference if self.train_phase == "train" else decision
            error = (arith.sat(target[0] - y[0], 24), arith.sat(target[1] - y[1], 24))
            if self.train_phase == "hold":
                error = (0, 0)
            writes.append((instr.sd, decision))
            writes.append((instr.sd + 1, error))
            self.beats.append((arith.c_w24_to_s16(y), levels, arith.c_w24_to_s16(decision)))
        for register, value in writes:
            self.scalar[register % 32] = value
        return False

    def run_segment(self, instructions):
        """Run a segment in program order; return True if a rescue stopped it."""
        for instr in instructions:
            if instr.is_vector:
                self.run_vector(instr)
            elif instr.unit == UNIT_SCALAR:
                if self.run_scalar(instr):
                    return True
        return False


def slice_level(value, qam16):
    if not qam16:
        return 1 if value >= 0 else -1
    threshold = QAM_THRESHOLD << 5
    if value >= threshold:
        return 3
    if value >= 0:
        return 1
    if value >= -threshold:
        return -1
    return -3


def level_value(level, qam16):
    if not qam16:
        return level * QPSK_LEVEL
    return {3: QAM_LEVEL_3, 1: QAM_LEVEL_1, -1: -QAM_LEVEL_1, -3: -QAM_LEVEL_3}[level]


def slice_decision(y, qam16):
    levels = (slice_level(y[0], qam16), slice_level(y[1], qam16))
    decision = tuple(level_value(level, qam16) << 5 for level in levels)
    return levels, decision
