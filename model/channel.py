import numpy as np

import layout


class Troposcatter:
    """Quad-diversity channel: Rayleigh paths per branch at T/2 sampling.

    Each branch has its own independent taps, a delay spread of about one
    symbol, slow Jakes-like fading and white noise at the given SNR per branch.
    """

    def __init__(self, seed, snr_db=15.0, paths=3, spread=1.0, doppler=2e-4, level=0.25, qam16=False):
        self.rng = np.random.default_rng(seed)
        self.paths = paths
        self.delays = np.sort(self.rng.uniform(0.0, 2.0 * spread, size=(4, paths)), axis=1)
        power = np.exp(-self.delays / max(spread, 1e-3))
        self.power = power / power.sum(axis=1, keepdims=True)
        self.doppler = doppler
        self.oscillators = 8
        self.phase = self.rng.uniform(0, 2 * np.pi, size=(4, paths, self.oscillators))
        self.angle = self.rng.uniform(0, 2 * np.pi, size=(4, paths, self.oscillators))
        self.noise = 10 ** (-snr_db / 20)
        self.energy = self.pulse_energy()
        self.level = level / np.sqrt(self.energy)
        self.qam16 = qam16
        self.history = []
        self.shape = np.zeros((4, 2, paths, 8))
        for branch in range(4):
            for sample in range(2):
                for path in range(paths):
                    for lag in range(8):
                        self.shape[branch, sample, path, lag] = self.pulse(sample * 0.5 + lag - self.delays[branch, path])
        self.n = 0
        self.signal_power = 0.0
        self.noise_power = 0.0

    @staticmethod
    def pulse(offset):
        return np.sinc(offset - 1.0) * np.cos(np.pi * 0.35 * (offset - 1.0)) / max(1 - (0.7 * (offset - 1.0)) ** 2, 0.05)

    def pulse_energy(self):
        """Mean energy of one sample for unit path power and unit symbol power."""
        energy = []
        for phase in np.linspace(0, 1, 16, endpoint=False):
            energy.append(sum(self.pulse(phase + lag) ** 2 for lag in range(-1, 9)))
        return float(np.mean(energy))

    def symbols(self, count):
        if self.qam16:
            levels = np.array([-3, -1, 1, 3]) / np.sqrt(10)
            return self.rng.choice(levels, count) + 1j * self.rng.choice(levels, count)
        return (self.rng.choice([-1, 1], count) + 1j * self.rng.choice([-1, 1], count)) / np.sqrt(2)

    def gains(self):
        t = self.n
        rotation = np.cos(2 * np.pi * self.doppler * t * np.cos(self.angle) + self.phase) \
            + 1j * np.sin(2 * np.pi * self.doppler * t * np.sin(self.angle) + self.phase)
        return np.sqrt(self.power) * rotation.sum(axis=2) / np.sqrt(self.oscillators)

    def step(self, symbol):
        """Return the two samples of every branch for the newest symbol."""
        self.history.insert(0, symbol)
        del self.history[8:]
        gains = self.gains()
        out = np.zeros((4, 2), complex)
        for branch in range(4):
            for sample in range(2):
                time = sample * 0.5
                value = 0
                for path in range(self.paths):
                    for lag, past in enumerate(self.history):
                        value += gains[branch, path] * past * self.shape[branch, sample, path, lag]
                out[branch, sample] = self.level * value
        noise = self.level * np.sqrt(self.energy) * self.noise * (self.rng.normal(size=(4, 2)) + 1j * self.rng.normal(size=(4, 2))) / np.sqrt(2)
        self.signal_power += float(np.sum(np.abs(out) ** 2))
        self.noise_power += float(np.sum(np.abs(noise) ** 2))
        out += noise
        self.n += 1
        return out


def to_s16(value):
    return (int(np.clip(np.round(value.real * 32768), -32768, 32767)),
            int(np.clip(np.round(value.imag * 32768), -32768, 32767)))
