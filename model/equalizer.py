import numpy as np

import arith
import layout
import program
import schedule
import training
from engine import Geometry, Machine

PENDING = {channel for (branch, sample), channel in layout.SAMPLE_CHANNEL.items() if sample == 1}


def build_program(lanes=2, plan=None):
    plan = plan or program.new_plan(lanes)
    geometry = Geometry(lanes)
    segments = program.segments(lanes, plan)
    lengths = {}
    for name in program.SEGMENTS:
        lengths[name] = schedule.Scheduler(geometry, program.bias(plan)).run(segments[name])
        segments[name] = schedule.merge_rows(segments[name], geometry.space, geometry.count_max,
                                             across=lanes == 1)
        errors, length = schedule.check(segments[name], geometry)
        if length != lengths[name]:
            raise schedule.ScheduleError("%s: merged length %d differs" % (name, length))
        if errors:
            raise schedule.ScheduleError("%s: %s" % (name, errors[0]))
    return plan, segments, lengths


class Engine:
    """Adaptation engine running the generated program, one symbol a call."""

    def __init__(self, lanes=2, weights=program.DEFAULT_WEIGHTS, built=None):
        self.plan, self.segments, self.lengths = built or build_program(lanes)
        self.geometry = Geometry(lanes)
        self.machine = Machine(self.geometry, program.defaults_function(self.plan, lanes, weights),
                               program.weight_words(self.plan, lanes))
        self.reset_registers()
        self.decision = (0, 0)
        self.feedback = (0, 0)
        self.rescues = 0
        self.adapt = True
        self.training = None
        self.phase = None

    def reset_registers(self):
        m = self.machine
        m.scalar[:] = 0
        m.scalar[program.S_LAMBDA] = (program.LAMBDA_W24, 0)
        m.scalar[program.S_LAMBDA_INV] = (program.LAMBDA_INV_W24, 0)
        m.gamma_min = program.GAMMA_MIN_W24
        m.gamma_max = program.GAMMA_MAX_W24

    def symbol(self, samples, between=None):
        """samples[branch] = (first, second) as S16 complex pairs.

        between, when given, is called after the EARLY segment and before the FINAL segment.
        """
        m = self.machine
        entries = {}
        for (branch, sample), channel in layout.SAMPLE_CHANNEL.items():
            entries[channel] = samples[branch][sample]
        entries[layout.DECISION_CHANNEL] = self.feedback
        m.shift(entries, PENDING)
        m.run_segment(self.segments["EARLY"])
        if between:
            between()
        m.load_heads({channel: entries[channel] for channel in PENDING})
        self.phase, reference = None, None
        if self.training is not None:
            self.phase, reference = self.training.next_symbol(m.qam16)
        m.train_phase, m.train_reference = self.phase, reference
        m.run_segment(self.segments["FINAL"])
        soft, levels, decision = m.beats[-1]
        self.decision = decision
        self.feedback = (decision[0] >> 1, decision[1] >> 1)
        if self.phase == training.HOLD:
            self.feedback = (0, 0)
        elif self.phase == training.TRAIN:
            self.feedback = (reference[0] >> 6, reference[1] >> 6)
        rescued = False
        if self.adapt:
            rescued = m.run_segment(self.segments["RLS"])
            if rescued:
                self.rescues += 1
                m.restore()
            else:
                m.role ^= 1
        return soft, levels, rescued

    def weights(self):
        """Current weights as a 40-entry complex array in channel order."""
        m = self.machine
        out = {}
        for lane, lane_map in enumerate(self.geometry.maps):
            for tap in range(lane_map.taps):
                la = (self.plan.cur("W") + tap) % self.geometry.space
                value = m.read_word(lane, la, 1)
                key = (lane_map.channels[lane_map.local_of_tap(tap)], lane_map.delay_of_tap(tap))
                out[key] = complex(int(value[0]), int(value[1])) / (1 << 20)
        return np.array([out[key] for key in layout.taps()])
