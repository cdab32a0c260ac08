import arith
import equalizer
import program
import training

ID_VALUE = (0x5A45 << 16)
REALIGN_SYMBOLS = 65

CONTROL, LAMBDA, LAMBDA_INV, GAMMA_MIN, GAMMA_MAX, TRAIN = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05
ID, SYMBOLS, RESCUES, GAMMA = 0x10, 0x11, 0x12, 0x13

REGISTER_WRITE, STATE_WRITE, STATUS_REQUEST = 1, 2, 3


class Branch:
    def __init__(self, number):
        self.number = number
        self.locked = False
        self.expect_second = False
        self.symbols = []
        self.first = None

    def accept(self, tuser, tlast, tdata, others_waiting):
        """Take one sample transfer; return True when the branch realigned."""
        sample = arith.unpack_s16(tdata)
        marker = tuser & 1
        second = bool(tlast)
        if not self.locked:
            if marker and not second:
                self.locked = True
                self.first = sample
                self.expect_second = True
            return False
        if second != self.expect_second:
            return False
        if not second:
            if len(self.symbols) >= REALIGN_SYMBOLS and others_waiting:
                self.locked = False
                self.symbols = []
                self.accept(tuser, tlast, tdata, False)
                return True
            self.first = sample
            self.expect_second = True
        else:
            self.symbols.append((self.first, sample))
            self.expect_second = False
        return False

    @property
    def firsts_delivered(self):
        if not self.locked:
            return 0
        return len(self.symbols) + (1 if self.expect_second else 0)

    @property
    def tag(self):
        """Tag of a configuration action: first samples delivered, and whether a second is due."""
        return self.firsts_delivered, self.locked and self.expect_second


class Parser:
    """Configuration packets of branch 0 into tagged actions."""

    def __init__(self):
        self.in_packet = False
        self.kind = 0
        self.address = 0
        self.pending_i = None
        self.actions = []

    def word(self, tuser, tlast, tdata, tag):
        first = (tuser >> 2) & 1
        if first:
            self.in_packet = True
            self.kind = (tdata >> 28) & 0xF
            self.address = tdata & 0xFFFF
            self.pending_i = None
            if self.kind == STATUS_REQUEST:
                self.actions.append((tag, STATUS_REQUEST, self.address, 0))
                self.in_packet = False
            if tlast:
                self.in_packet = False
            return
        if not self.in_packet:
            return
        if self.kind == REGISTER_WRITE:
            self.actions.append((tag, REGISTER_WRITE, self.address, tdata & 0xFFFFFFFF))
            self.address = (self.address + 1) & 0xFFFF
        elif self.kind == STATE_WRITE:
            if self.pending_i is None:
                self.pending_i = tdata & 0xFFFFFF
            else:
                word = ((tdata & 0xFFFFFF) << 24) | self.pending_i
                self.actions.append((tag, STATE_WRITE, self.address, word))
                self.address = (self.address + 1) & 0xFFFF
                self.pending_i = None
        if tlast:
            self.in_packet = False


class SahandEqModel:
    """Symbol and status beats of sahand_eq for four branch streams."""

    def __init__(self, lanes=2, built=None, training_mode=True):
        """With training_mode False, TRAIN is an unlisted index, as in release 1.1."""
        self.lanes = lanes
        self.built = built or equalizer.build_program(lanes)
        self.training_mode = training_mode
        self.reset()

    def reset(self):
        self.engine = equalizer.Engine(self.lanes, built=self.built)
        self.training = training.Training()
        if self.training_mode:
            self.engine.training = self.training
        self.registers = {CONTROL: 3, LAMBDA: program.LAMBDA_W24, LAMBDA_INV: program.LAMBDA_INV_W24,
                          GAMMA_MIN: program.GAMMA_MIN_W24, GAMMA_MAX: program.GAMMA_MAX_W24}
        self.symbols_decided = 0
        self.rescue_count = 0
        self.rescued_last = False
        self.apply_control()
        self.load_lambda()

    def bist_exit(self):
        """Memory BIST exit: as after a reset, except that the configuration registers other than TRAIN keep their values."""
        registers = dict(self.registers)
        self.reset()
        self.registers = registers
        self.apply_control()
        self.load_lambda()

    def apply_control(self):
        m = self.engine.machine
        control = self.registers[CONTROL]
        m.rescue_enable = bool(control & 1)
        self.engine.adapt = bool(control & 2)
        m.qam16 = bool(control & 4)
        m.gamma_min = arith.wrap(self.registers[GAMMA_MIN], 24)
        m.gamma_max = arith.wrap(self.registers[GAMMA_MAX], 24)

    def load_lambda(self):
        """The engine's copies of LAMBDA and LAMBDA_INV, taken before every EARLY segment."""
        m = self.engine.machine
        m.scalar[program.S_LAMBDA] = (arith.wrap(self.registers[LAMBDA], 24), 0)
        m.scalar[program.S_LAMBDA_INV] = (arith.wrap(self.registers[LAMBDA_INV], 24), 0)

    def register_value(self, index):
        if index in self.registers:
            return self.registers[index]
        if index == TRAIN:
            return self.training.read()
        if index == ID:
            return ID_VALUE | self.lanes
        if index == SYMBOLS:
            return self.symbols_decided & 0xFFFFFFFF
        if index == RESCUES:
            return self.rescue_count & 0xFFFFFFFF
        if index == GAMMA:
            return self.engine.machine.gamma_register & 0xFFFFFF
        return 0

    def apply(self, action):
        _, kind, address, data = action
        if kind == REGISTER_WRITE:
            if address == CONTROL:
                self.registers[CONTROL] = data & 7
            elif address in (LAMBDA, LAMBDA_INV, GAMMA_MIN, GAMMA_MAX):
                self.registers[address] = data & 0xFFFFFF
            elif address == TRAIN and self.training_mode:
                self.training.write(data)
            self.apply_control()
            return None
        if kind == STATE_WRITE:
            bank, row = (address >> 8) & 7, address & 0xFF
            self.engine.machine.banks[bank, row] = arith.unpack_w24(data)
            return None
        return (1 << 60) | ((address & 0xFFF) << 48) | (self.register_value(address) & ((1 << 48) - 1))

    def run(self, streams):
        """streams[b] is a list of (tuser, tlast, tdata); returns (symbol beats, status beats)."""
        branches = [Branch(b) for b in range(4)]
        parser = Parser()
        for step in range(max(len(stream) for stream in streams)):
            waiting = [not branch.locked for branch in branches]
            for b, stream in enumerate(streams):
                if step >= len(stream):
                    continue
                tuser, tlast, tdata = stream[step]
                if b == 0 and (tuser >> 1) & 1:
                    # before all four branches are locked every action is due ahead of symbol 0
                    tag = (0, False) if any(waiting) else branches[0].tag
                    parser.word(tuser, tlast, tdata, tag)
                    continue
                others = any(waiting[o] for o in range(4) if o != b)
                branches[b].accept(tuser & 1, tlast, tdata, others)

        symbol_beats = []
        status_beats = []
        actions = list(parser.actions)
        count = min(len(branch.symbols) for branch in branches)
        def apply_while(due):
            while actions and due(*actions[0][0]):
                beat = self.apply(actions.pop(0))
                if beat is not None:
                    status_beats.append(beat)

        # actions ahead of the first sample of n apply before its EARLY segment, and those
        # between its two samples after EARLY and before FINAL
        for n in range(count + 1):
            apply_while(lambda firsts, between: firsts <= n)
            if n == count:
                break
            samples = [branch.symbols[n] for branch in branches]
            symbol_beats.append(self.symbol(n, samples, lambda: apply_while(
                lambda firsts, between: between and firsts <= n + 1)))
        return symbol_beats, status_beats

    def symbol(self, n, samples, between=None):
        rescued_before = self.rescued_last
        self.load_lambda()
        soft, levels, rescued = self.engine.symbol(samples, between)
        qam16 = self.engine.machine.qam16
        self.symbols_decided += 1
        if rescued:
            self.rescue_count += 1
        self.rescued_last = rescued
        flags = (int(self.engine.phase is not None) << 2) | (int(rescued_before) << 1) | int(qam16)
        decision = ((levels[1] & 0xF) << 4) | (levels[0] & 0xF)
        return (flags << 56) | ((n & 0xFF) << 48) | (decision << 32) | arith.pack_s16(soft)
