S16_BITS = 16
W24_BITS = 24
ACC_BITS = 48

W24_MAX = (1 << 23) - 1
ACC_MIN = -(1 << 47)
ACC_MAX = (1 << 47) - 1

RECIP_TABLE = [((1 << 31) // (129 + 2 * i) + 1) // 2 for i in range(64)]


class AccRangeError(AssertionError):
    pass


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def is_sat(value, bits):
    return sat(value, bits) != value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# scalar conversions

def acc_to_w24(a):
    return sat((a + (1 << 14)) >> 15, W24_BITS)


def w24_to_op16(w, e):
    return sat((w + (1 << (4 + e))) >> (5 + e), S16_BITS)


def w24_to_acc(w):
    return w << 15


def s16_to_acc(s):
    return s << 20


def s16_to_w24(s):
    return s << 5


def w24_to_s16(w):
    return sat((w + (1 << 4)) >> 5, S16_BITS)


# complex conversions

def c_acc_to_w24(a):
    return (acc_to_w24(a[0]), acc_to_w24(a[1]))


def c_w24_to_op16(w, e):
    return (w24_to_op16(w[0], e), w24_to_op16(w[1], e))


def c_w24_to_acc(w):
    return (w[0] << 15, w[1] << 15)


def c_s16_to_w24(s):
    return (s[0] << 5, s[1] << 5)


def c_w24_to_s16(w):
    return (w24_to_s16(w[0]), w24_to_s16(w[1]))


def check_acc(a):
    for part in a:
        if not ACC_MIN <= part <= ACC_MAX:
            raise AccRangeError("accumulator out of range: %d" % part)
    return a


# multiply-accumulate

def product(a, b, e=0, one=False, conj_a=False, conj_b=False, neg=False):
    """Complex product of a 16-bit operand and a W24 operand as ACC.

    Conjugation and negation are exact, so a conjugated -2^15 or -2^23 gives
    +2^15 or +2^23 inside the product.
    """
    b_re, b_im = b
    if conj_b:
        b_im = -b_im
    if one:
        p_re, p_im = b_re << 15, b_im << 15
    else:
        a_re, a_im = a
        if conj_a:
            a_im = -a_im
        p_re = (a_re * b_re - a_im * b_im) << e
        p_im = (a_re * b_im + a_im * b_re) << e
    if neg:
        p_re, p_im = -p_re, -p_im
    return (p_re, p_im)


def mac(acc, a, b, **flags):
    p = product(a, b, **flags)
    return check_acc((acc[0] + p[0], acc[1] + p[1]))


# reciprocal

def recip(x):
    """Return (saturated, result) for a W24 real input."""
    if x <= 0:
        return True, W24_MAX
    shift = 0
    m = x
    while not m >> 22:
        m <<= 1
        shift += 1
    y = RECIP_TABLE[(m >> 16) & 63]
    for _ in range(2):
        t = (m * y) >> 23
        y = (y * ((1 << 23) - t)) >> 22
    if shift >= 5:
        r = y << (shift - 5)
        return r > W24_MAX, min(r, W24_MAX)
    return False, (y + (1 << (4 - shift))) >> (5 - shift)


# word packing

def pack(value, bits):
    re, im = value
    mask = (1 << bits) - 1
    return ((im & mask) << bits) | (re & mask)


def unpack(word, bits):
    return (wrap(word, bits), wrap(word >> bits, bits))


def pack_w24(value):
    return pack(value, 24)


def unpack_w24(word):
    return unpack(word, 24)


def pack_s16(value):
    return pack(value, 16)


def unpack_s16(word):
    return unpack(word, 16)
