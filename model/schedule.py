import random
from collections import defaultdict

from engine import (
    BANK_WRITE, CHECK_GAP, COMBINE_WRITE, DEST_BANK, LANE_RESULT, LOAD_LATENCY,
    OPA_OPV, OPERAND_WINDOW, PRODUCT_LATENCY, RECIP_LATENCY, SCALAR_LATENCY, SOP_CHK, SOP_LDB,
    SOP_LDR, SOP_MAC, SOP_MUL, SOP_OPV, SOP_RECIP, SOP_SLICE, SOP_STB, SSIGN_NONE, STORE_WRITE, UNIT_SCALAR,
    DEST_SPLIT, element_addresses,
)


# the sequencer indexes a segment with 7 bits, its end word included
MAX_WORDS = 127

# program fetch: queue depth, dispatch lead before the start cycle, and how
# early the first word of a segment is taken to be fetched
QUEUE_DEPTH = 2
VECTOR_DISPATCH = 3
SCALAR_DISPATCH = 2
LOAD_DISPATCH = 2
FETCH_AHEAD = 9


class ScheduleError(Exception):
    pass


class Events:
    """Accesses of one instruction, in cycles from its start."""

    def __init__(self):
        self.reads = []      # (key, first, last)
        self.writes = []     # (key, visible)
        self.banks = []      # (lane, la, rel, cycle, is_write)
        self.ports = []      # cycles of scalar register writes


def bank_key(lane, la, rel):
    return ("M", lane, la, rel)


def instruction_events(instr, geometry):
    ev = Events()
    if instr.is_vector:
        slot = instr.unit
        for lane, lane_map in enumerate(geometry.maps):
            elements = element_addresses(instr, lane_map)
            for t, (o, k, b_address, c_address, d_address) in enumerate(elements):
                if not instr.hold_b or k == 0:
                    ev.reads.append((bank_key(lane, b_address, instr.b.rel), t, t))
                    ev.banks.append((lane, b_address, instr.b.rel, t, False))
                if instr.add_en and (instr.each or k == 0):
                    ev.reads.append((bank_key(lane, c_address, instr.c.rel), t, t))
                    ev.banks.append((lane, c_address, instr.c.rel, t, False))
                row_end = instr.each or k == instr.nk - 1
                if row_end and (instr.each or instr.dest == DEST_BANK):
                    ev.writes.append((bank_key(lane, d_address, instr.d.rel), t + BANK_WRITE + 1))
                    ev.banks.append((lane, d_address, instr.d.rel, t + BANK_WRITE, True))
                if row_end and not instr.each and instr.dest != DEST_BANK:
                    offset = instr.soff * lane if instr.dest == DEST_SPLIT else 0
                    if lane == 0 or instr.dest == DEST_SPLIT:
                        ev.writes.append((("S", (instr.sdst + offset + o) % 32), t + COMBINE_WRITE + 1))
                        if instr.ssign != SSIGN_NONE:
                            ev.reads.append((("S", (instr.sadd + offset + o) % 32), t + LANE_RESULT, t + COMBINE_WRITE))
                    if lane == 0:
                        ev.ports.append(t + COMBINE_WRITE)
                if lane == 0 and instr.opa == OPA_OPV:
                    idx = k if instr.idx_a else o
                    ev.reads.append((("V", slot, idx), t, t + OPERAND_WINDOW))
        return ev

    if instr.unit != UNIT_SCALAR:
        return ev
    op = instr.sop
    n = instr.n
    for i in range(n):
        a = ("S", (instr.sa + i * instr.ia) % 32)
        b = ("S", (instr.sb + i * instr.ib) % 32)
        d = ("S", (instr.sd + i) % 32)
        if op == SOP_OPV:
            ev.reads.append((a, i, i))
            ev.writes.append((("V", instr.opv_slot, (instr.opv_index + i) % 9), i + SCALAR_LATENCY))
        elif op == SOP_LDR:
            ev.writes.append((d, i + SCALAR_LATENCY))
            ev.ports.append(i + SCALAR_LATENCY - 1)
        elif op == SOP_LDB:
            lane, la = geometry.channel_address(i, instr.ldsel, instr.lbase)
            ev.reads.append((bank_key(lane, la, 1), i, i))
            ev.banks.append((lane, la, 1, i, False))
            ev.writes.append((d, i + LOAD_LATENCY))
            ev.ports.append(i + LOAD_LATENCY - 1)
        elif op == SOP_STB:
            lane, la = geometry.channel_address(i, instr.ldsel, instr.lbase)
            ev.reads.append((("S", (instr.sa + i) % 32), i, i))
            ev.writes.append((bank_key(lane, la, 1), i + STORE_WRITE + 1))
            ev.banks.append((lane, la, 1, i + STORE_WRITE, True))
        elif op == SOP_MAC:
            ev.reads.append((a, i, i))
            ev.reads.append((b, i, i))
        elif op in (SOP_RECIP, SOP_CHK, SOP_SLICE):
            ev.reads.append((a, i, i))
        else:
            ev.reads.append((a, i, i))
            if op not in (5,):
                ev.reads.append((b, i, i))
            latency = PRODUCT_LATENCY if op == SOP_MUL else SCALAR_LATENCY
            ev.writes.append((d, i + latency))
            ev.ports.append(i + latency - 1)
    if op == SOP_MAC:
        ev.reads.append((("S", instr.sc % 32), 0, n + 1))
        ev.writes.append((("S", instr.sd % 32), n - 1 + PRODUCT_LATENCY))
        ev.ports.append(n - 1 + PRODUCT_LATENCY - 1)
    elif op == SOP_RECIP:
        ev.writes.append((("S", instr.sd % 32), RECIP_LATENCY))
        ev.ports.append(RECIP_LATENCY - 1)
    elif op == SOP_SLICE:
        ev.writes.append((("S", instr.sd % 32), SCALAR_LATENCY))
        ev.writes.append((("S", (instr.sd + 1) % 32), SCALAR_LATENCY))
        ev.ports.append(SCALAR_LATENCY - 1)
    return ev


def physical(geometry, lane, la, rel, role):
    return geometry.bank_row(lane, la, rel, role)


def segment_length(instructions, events):
    length = 0
    for instr, ev in zip(instructions, events):
        length = max(length, instr.start + instr.issue_cycles)
        for _, visible in ev.writes:
            length = max(length, instr.start + visible)
        for _, _, last in ev.reads:
            length = max(length, instr.start + last + 1)
    return length


def location_extremes(ev):
    """Per location: latest visible write, earliest read, latest read, earliest visible write."""
    table = {}
    for key, first, last in ev.reads:
        entry = table.setdefault(key, [None, None, None, None])
        entry[1] = first if entry[1] is None else min(entry[1], first)
        entry[2] = last if entry[2] is None else max(entry[2], last)
    for key, visible in ev.writes:
        entry = table.setdefault(key, [None, None, None, None])
        entry[0] = visible if entry[0] is None else max(entry[0], visible)
        entry[3] = visible if entry[3] is None else min(entry[3], visible)
    return table


def dependencies(instructions, events):
    """Edges (i, j, distance): start_j - start_i >= distance for i before j in program order."""
    tables = [location_extremes(ev) for ev in events]
    by_location = defaultdict(list)
    for index, table in enumerate(tables):
        for key in table:
            by_location[key].append(index)
    edges = defaultdict(lambda: None)
    for key, users in by_location.items():
        for a in range(len(users)):
            i = users[a]
            wi, _, ri_last, _ = tables[i][key]
            for b in range(a + 1, len(users)):
                j = users[b]
                wj, rj_first, _, wj_first = tables[j][key]
                if wi is None and wj is None:
                    continue
                distance = 0
                if wi is not None and rj_first is not None:
                    distance = max(distance, wi - rj_first)
                if ri_last is not None and wj_first is not None:
                    distance = max(distance, ri_last - wj_first + 1)
                if wi is not None and wj_first is not None:
                    distance = max(distance, wi - wj_first + 1)
                if edges[(i, j)] is None or distance > edges[(i, j)]:
                    edges[(i, j)] = distance
    checks = [i for i, instr in enumerate(instructions) if instr.unit == UNIT_SCALAR and instr.sop == SOP_CHK]
    for c in checks:
        for i in range(c + 1, len(instructions)):
            if instructions[i].commit:
                edges[(c, i)] = max(edges[(c, i)] or 0, CHECK_GAP)
    labels = {instr.label: index for index, instr in enumerate(instructions)}
    for j, instr in enumerate(instructions):
        partner = getattr(instr, "after", None)
        if partner is not None and labels.get(partner, j) < j:
            i = labels[partner]
            edges[(i, j)] = max(edges[(i, j)] or 0, 0)
    return {key: value for key, value in edges.items() if value is not None}


class Priorities(dict):
    """Priority bias by label, with the weight of program order and an optional random perturbation."""

    def __init__(self, bias=None, order_weight=0, seed=0, noise_scale=0):
        super().__init__(bias or {})
        self.order_weight = order_weight
        self.seed = seed
        self.noise_scale = noise_scale


class Scheduler:
    def __init__(self, geometry, bias=None, noise=None):
        self.geometry = geometry
        self.bias = bias if bias is not None else {}
        self.noise = noise
        self.noise_scale = 6
        self.order_weight = getattr(self.bias, "order_weight", 0)
        if getattr(self.bias, "seed", 0):
            self.noise = random.Random(self.bias.seed)
            self.noise_scale = self.bias.noise_scale

    def run(self, instructions):
        geometry = self.geometry
        events = [instruction_events(instr, geometry) for instr in instructions]
        for instr, ev in zip(instructions, events):
            own = {}
            for lane, la, rel, cycle, is_write in ev.banks:
                for role in (0, 1):
                    bank, row = physical(geometry, lane, la, rel, role)
                    used = own.get((role, bank, cycle))
                    if used is not None and (used[0] or is_write or used[1] != row):
                        raise ScheduleError("%s accesses bank %d twice in one cycle" % (instr.describe(), bank))
                    own[(role, bank, cycle)] = (is_write, row)
            table = location_extremes(ev)
            for key, (w_last, r_first, r_last, w_first) in table.items():
                if w_first is not None and r_last is not None and w_first <= r_last:
                    raise ScheduleError("%s reads %s after writing it" % (instr.describe(), key))
        edges = dependencies(instructions, events)
        count = len(instructions)
        preds = defaultdict(list)
        succs = defaultdict(list)
        for (i, j), distance in edges.items():
            preds[j].append((i, distance))
            succs[i].append((j, distance))

        # priority: longest path to the end
        priority = [0] * count
        for i in reversed(range(count)):
            tail = instructions[i].issue_cycles + 10
            for j, distance in succs[i]:
                tail = max(tail, distance + priority[j])
            priority[i] = tail + self.bias.get(instructions[i].label, 0)
            if self.noise is not None:
                priority[i] += self.noise.uniform(0, self.noise_scale)
        for i in range(count):
            if getattr(instructions[i], "in_order", False):
                priority[i] += self.order_weight * (count - i)

        placed = {}
        busy = defaultdict(list)
        bank_use = {}
        port_use = set()
        remaining = set(range(count))
        while remaining:
            ready = [i for i in remaining if all(p in placed for p, _ in preds[i])]
            i = max(ready, key=lambda x: (priority[x], -x))
            instr, ev = instructions[i], events[i]
            earliest = 0
            for p, distance in preds[i]:
                earliest = max(earliest, placed[p] + distance)
            start = earliest
            is_check = instr.unit == UNIT_SCALAR and instr.sop == SOP_CHK
            while not (self.unit_free(busy[instr.unit], start, instr.issue_cycles + instr.pad)
                       and self.fits(ev, start, bank_use, port_use)
                       and self.check_gap(start, is_check, placed, instructions)):
                start += 1
                if start >= geometry.start_limit:
                    raise ScheduleError("%s cannot be placed" % instr.describe())
            placed[i] = start
            instr.start = start
            busy[instr.unit].append((start, start + instr.issue_cycles + instr.pad))
            self.claim(ev, start, bank_use, port_use)
            remaining.remove(i)
        order = sorted(range(count), key=lambda x: (placed[x], x))
        instructions[:] = [instructions[x] for x in order]
        events = [events[x] for x in order]
        return segment_length(instructions, events)

    @staticmethod
    def check_gap(start, is_check, placed, instructions):
        """No instruction starts in the two cycles after the rescue test."""
        for index, other in placed.items():
            other_check = instructions[index].unit == UNIT_SCALAR and instructions[index].sop == SOP_CHK
            if is_check and start < other < start + CHECK_GAP:
                return False
            if other_check and other < start < other + CHECK_GAP:
                return False
        return True

    @staticmethod
    def unit_free(spans, start, length):
        for s0, e0 in spans:
            if start < e0 and s0 < start + length:
                return False
        return True

    def fits(self, ev, start, bank_use, port_use):
        for cycle in ev.ports:
            if start + cycle in port_use:
                return False
        for lane, la, rel, cycle, is_write in ev.banks:
            for role in (0, 1):
                bank, row = physical(self.geometry, lane, la, rel, role)
                used = bank_use.get((role, bank, start + cycle))
                if used is not None and (used[0] or is_write or used[1] != row):
                    return False
        return True

    def claim(self, ev, start, bank_use, port_use):
        for cycle in ev.ports:
            port_use.add(start + cycle)
        for lane, la, rel, cycle, is_write in ev.banks:
            for role in (0, 1):
                bank, row = physical(self.geometry, lane, la, rel, role)
                bank_use[(role, bank, start + cycle)] = (is_write, row)


def check(instructions, geometry, limit=None):
    """Independent check of a timed segment; returns a list of violations."""
    errors = []
    events = [instruction_events(instr, geometry) for instr in instructions]
    busy = defaultdict(list)
    for index, instr in enumerate(instructions):
        busy[instr.unit].append((instr.start, instr.start + instr.issue_cycles, index))
    for unit, spans in busy.items():
        spans.sort()
        for (s0, e0, i0), (s1, e1, i1) in zip(spans, spans[1:]):
            if s1 < e0:
                errors.append("unit %d: %s overlaps %s" % (unit, instructions[i1].describe(), instructions[i0].describe()))
    starts = [instr.start for instr in instructions]
    if starts != sorted(starts):
        errors.append("instructions are not in start order")

    # every read sees the value of program order
    accesses = defaultdict(list)
    for index, (instr, ev) in enumerate(zip(instructions, events)):
        for key, first, last in ev.reads:
            accesses[key].append(("r", index, instr.start + first, instr.start + last))
        for key, visible in ev.writes:
            accesses[key].append(("w", index, instr.start + visible, None))
    for key, items in accesses.items():
        writes = [(i, vis) for kind, i, vis, _ in items if kind == "w"]
        for kind, i, first, last in items:
            if kind != "r":
                continue
            before = [vis for j, vis in writes if j < i]
            if before and max(before) > first:
                errors.append("%s reads %s at %d before its write is visible at %d"
                              % (instructions[i].describe(), key, first, max(before)))
            after = [vis for j, vis in writes if j >= i]
            if after and min(after) <= last:
                errors.append("%s reads %s until %d but a later write is visible at %d"
                              % (instructions[i].describe(), key, last, min(after)))
        ordered = sorted(writes)
        for (i0, v0), (i1, v1) in zip(ordered, ordered[1:]):
            if i0 != i1 and v1 <= v0:
                errors.append("writes of %s land out of program order" % (key,))

    # one access a bank cycle, and one scalar register write a cycle
    for role in (0, 1):
        use = defaultdict(list)
        for index, (instr, ev) in enumerate(zip(instructions, events)):
            for lane, la, rel, cycle, is_write in ev.banks:
                bank, row = geometry.bank_row(lane, la, rel, role)
                use[(bank, instr.start + cycle)].append((is_write, row, index))
        for (bank, cycle), items in use.items():
            if len(items) > 1:
                rows = {row for _, row, _ in items}
                if any(w for w, _, _ in items) or len(rows) > 1:
                    errors.append("bank %d cycle %d (role %d): %d accesses" % (bank, cycle, role, len(items)))
    ports = defaultdict(list)
    for index, (instr, ev) in enumerate(zip(instructions, events)):
        for cycle in ev.ports:
            ports[instr.start + cycle].append(index)
    for cycle, items in ports.items():
        if len(items) > 1:
            errors.append("cycle %d: %d scalar register writes" % (cycle, len(items)))

    # rescue test boundary
    checks = [i for i, instr in enumerate(instructions) if instr.unit == UNIT_SCALAR and instr.sop == SOP_CHK]
    for c in checks:
        t = instructions[c].start
        for i, instr in enumerate(instructions):
            if i != c and t < instr.start < t + CHECK_GAP:
                errors.append("%s starts within %d cycles of the rescue test" % (instr.describe(), CHECK_GAP))
            if instr.commit and i < c:
                errors.append("%s commits state before the rescue test" % instr.describe())

    for instr in instructions:
        errors += field_errors(instr, geometry)
    if len(instructions) + 1 > MAX_WORDS:
        errors.append("%d words with the end word, over %d" % (len(instructions) + 1, MAX_WORDS))
    errors += late_words(instructions)
    length = segment_length(instructions, events)
    if limit is not None and length > limit:
        errors.append("segment length %d exceeds %d" % (length, limit))
    return errors, length


def field_errors(instr, geometry):
    """Fields that do not fit the instruction word of the geometry."""
    errors = []
    if not 0 <= instr.start < geometry.start_limit:
        errors.append("%s start out of range" % instr.describe())
    if instr.is_vector:
        for name in ("no", "nk"):
            if not 1 <= getattr(instr, name) <= geometry.count_max:
                errors.append("%s: %s out of range" % (instr.describe(), name))
        if not 0 <= instr.xoff <= geometry.count_max:
            errors.append("%s: regressor offset out of range" % instr.describe())
        if instr.xoff and geometry.lanes != 1:
            errors.append("%s: regressor offset at two lanes" % instr.describe())
        for name in ("b", "c", "d"):
            stream = getattr(instr, name)
            if not 0 <= stream.base < geometry.space:
                errors.append("%s: %s base out of range" % (instr.describe(), name))
            if not (-32 <= stream.so <= 31 and -32 <= stream.sk <= 31):
                errors.append("%s: %s step out of range" % (instr.describe(), name))
    elif instr.unit == UNIT_SCALAR and not 0 <= instr.lbase < geometry.space:
        errors.append("%s: load base out of range" % instr.describe())
    return errors


def late_words(instructions, first_fetch=-FETCH_AHEAD):
    """Words that would reach their unit's queue after their dispatch cycle.

    The sequencer fetches one word a cycle in program order into a queue of
    QUEUE_DEPTH words a unit. A load also enters the load address queue, as
    soon as that has room and even while its unit queue is full, and must be
    there LOAD_DISPATCH cycles before its start. A word that cannot enter its
    queue stops the fetch of every later word.
    """
    def dispatch(instr):
        return instr.start - (VECTOR_DISPATCH if instr.is_vector else SCALAR_DISPATCH)

    def is_load(instr):
        return instr.unit == UNIT_SCALAR and instr.sop == SOP_LDB

    errors = []
    queues = defaultdict(list)
    loads = []
    pending = list(instructions)
    fetched = None
    load_queued = False
    cycle = first_fetch
    while pending or fetched is not None:
        for unit in queues:
            queues[unit] = [instr for instr in queues[unit] if dispatch(instr) >= cycle]
        loads = [instr for instr in loads if instr.start - LOAD_DISPATCH >= cycle]
        if fetched is not None:
            if is_load(fetched) and not load_queued and len(loads) < QUEUE_DEPTH:
                if cycle + 1 > fetched.start - LOAD_DISPATCH:
                    errors.append("%s reaches the load queue at %d, after its address leaves at %d"
                                  % (fetched.describe(), cycle + 1, fetched.start - LOAD_DISPATCH))
                loads.append(fetched)
                load_queued = True
            if (load_queued or not is_load(fetched)) and len(queues[fetched.unit]) < QUEUE_DEPTH:
                if cycle + 1 > dispatch(fetched):
                    errors.append("%s reaches its queue at %d, after its dispatch at %d"
                                  % (fetched.describe(), cycle + 1, dispatch(fetched)))
                queues[fetched.unit].append(fetched)
                fetched = None
                load_queued = False
        if fetched is None and pending:
            fetched = pending.pop(0)
        cycle += 1
    return errors


def merge_rows(instructions, space=1024, count_max=31, across=False):
    """Join back-to-back one-row instructions of one slot into one instruction.

    Rows join when they follow each other without a gap and every address
    stream advances by the same step from row to row, so the element timing
    and the addresses are unchanged. With across, a row also joins the last
    instruction of its slot when words of other units lie between them; the
    checker then holds the joined program to program order.
    """
    out = []
    for instr in instructions:
        previous = out[-1] if out else None
        if across and instr.is_vector:
            previous = next((word for word in reversed(out) if word.unit == instr.unit), None)
        steps = join_steps(previous, instr, space, count_max) if previous is not None else None
        if steps is None:
            out.append(instr)
            continue
        for name, step in steps.items():
            getattr(previous, name).so = step
        previous.no += 1
        previous.label = previous.label.split(" row")[0] + " rows"
    return out


def signed_step(a, b, space=1024):
    return (b - a + space // 2) % space - space // 2


def join_steps(first, second, space=1024, count_max=31):
    if not (first.is_vector and second.is_vector and first.unit == second.unit):
        return None
    if second.no != 1 or first.no >= count_max or second.start != first.start + first.issue_cycles:
        return None
    if any(getattr(first, name) != getattr(second, name) for name in FIELDS_COMPARED):
        return None
    steps = {}
    for name in ("b", "c", "d"):
        a, b = getattr(first, name), getattr(second, name)
        if (a.sk, a.ext, a.rel) != (b.sk, b.ext, b.rel) or a.ext or b.so != 0:
            return None
        if first.no == 1:
            if a.so != 0:
                return None
            step = signed_step(a.base, b.base, space)
            if not -32 <= step <= 31:
                return None
        else:
            step = a.so
            if (a.base + step * first.no - b.base) % space != 0:
                return None
        steps[name] = step
    return steps


FIELDS_COMPARED = ("nk", "each", "opa", "idx_a", "xs", "xoff", "rfilt", "expo", "conj_a", "conj_b", "neg",
                   "hold_b", "add_en", "dest", "sdst", "soff", "sadd", "ssign")
