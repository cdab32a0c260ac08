import numpy as np

import layout


class FloatFtf:
    """Multichannel a priori fast transversal filter in double precision."""

    def __init__(self, lam, delta, weights=None, lengths=layout.LENGTHS):
        self.lengths = lengths
        self.lam = lam
        p = len(lengths)
        n = sum(lengths)
        self.current, self.previous, self.heads, self.tails = layout.regressor_rows(lengths)
        self.gain_rows = np.array(self.current)
        self.extended = np.zeros(n + p, complex)
        self.A = np.zeros((n, p), complex)
        self.B = np.zeros((n, p), complex)
        self.c = np.zeros(n, complex)
        self.w = np.zeros(n, complex) if weights is None else np.array(weights, complex)
        self.Q = np.eye(p) / (lam * delta)
        self.beta = np.diag([delta * lam ** -length for length in lengths]).astype(complex)
        self.g = 1.0
        self.gamma = 1.0

    def shift(self, xi):
        ext = self.extended
        new = np.empty_like(ext)
        new[self.previous] = ext[self.current]
        new[self.heads] = xi
        self.extended = new

    def regressor(self):
        return self.extended[self.current]

    def filter(self):
        return np.vdot(self.w, self.regressor())

    def update(self, error):
        ext = self.extended
        x_prev = ext[self.previous]
        xi = ext[self.heads]

        e_f = xi - self.A.conj().T @ x_prev
        u = self.Q @ e_f
        g_x = self.g + np.vdot(e_f, u).real
        gamma_x = 1.0 / g_x

        c_ext = np.empty(len(ext), complex)
        c_ext[self.heads] = u
        c_ext[self.previous] = self.c - self.A @ u
        c_p = c_ext[self.tails]
        c_rest = c_ext[self.current]

        self.A = self.A + np.outer(self.c, np.conj(self.gamma * e_f))
        self.Q = (self.Q - gamma_x * np.outer(u, u.conj())) / self.lam

        e_b = self.lam * self.beta @ c_p
        g = g_x - np.vdot(e_b, c_p).real
        gamma = 1.0 / g

        self.c = c_rest + self.B @ c_p
        self.B = self.B + np.outer(self.c, np.conj(gamma * e_b))
        self.beta = self.lam * self.beta + gamma * np.outer(e_b, e_b.conj())
        self.w = self.w + self.c * np.conj(gamma * error)
        self.g = g
        self.gamma = gamma
        return dict(e_f=e_f, e_b=e_b, gamma_x=gamma_x)


class DirectRls:
    """Exponentially weighted RLS with an explicit inverse, for checking."""

    def __init__(self, lam, delta, weights=None, lengths=layout.LENGTHS):
        self.lam = lam
        n = sum(lengths)
        delays = [d for _, d in layout.taps(lengths)]
        self.P = np.diag([lam ** d / delta for d in delays]).astype(complex)
        self.w = np.zeros(n, complex) if weights is None else np.array(weights, complex)
        self.c = np.zeros(n, complex)
        self.g = 1.0

    def step(self, x, desired):
        y = np.vdot(self.w, x)
        error = desired - y
        self.c = self.P @ x / self.lam
        self.g = 1.0 + np.vdot(x, self.c).real
        gain = self.c / self.g
        self.w = self.w + gain * np.conj(error)
        self.P = self.P / self.lam - np.outer(self.c, self.c.conj()) / self.g
        self.P = (self.P + self.P.conj().T) / 2
        return y, error
