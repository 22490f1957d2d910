# Bit-exact reference model of the Bosna-ACE PAPR reducer

import math

import numpy as np


def tw(i):
    i %= 4096
    angle = 2.0 * math.pi * i / 4096
    return (math.floor(16384 * math.cos(angle) + 0.5),
            math.floor(16384 * math.sin(angle) + 0.5))


def rsqrt_table(i):
    if not 32 <= i <= 127:
        raise ValueError(f"clipper table index {i} outside 32..127")
    return math.floor(32768 * math.sqrt(32 / (i + 0.5)) + 0.5)


# truncated multiplier

def kept_column(s):
    return s - (s - 3).bit_length() if s >= 5 else 0


def _mean_and_round(s):
    k = kept_column(s)
    mean = (k - 1) << (k - 2) if k >= 2 else 0
    half = 1 << (s - 1) if s >= 1 else 0
    return mean + half


def tmul(a, b, s, width_b=None):
    a, b = int(a), int(b)
    k = kept_column(s)
    if width_b is None:
        width_b = max(b.bit_length() + 1, k + 1)
    if not -(1 << (width_b - 1)) <= b < 1 << (width_b - 1):
        raise ValueError(f"{b} does not fit {width_b} bits")
    total = 0
    for j in range(width_b):
        if (b >> j) & 1:
            row = a << j
            if j == width_b - 1:
                row = -row
            total += (row >> k) << k
    return (total + _mean_and_round(s)) >> s


def tmul_array(a, b, s):
    # Only rows below column K lose bits, and for every use here those are
    # plain rows (K < WB - 1), so the result is the exact product less the
    # dropped bits of those rows.
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    k = kept_column(s)
    mask = (1 << k) - 1
    dropped = np.zeros(np.broadcast(a, b).shape, dtype=np.int64)
    for j in range(k):
        dropped += ((b >> j) & 1) * ((a << j) & mask)
    return (a * b - dropped + _mean_and_round(s)) >> s


def sat(x, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(x, (int, np.integer)):
        return int(min(max(x, low), high))
    return np.clip(x, low, high)


def cmul(x, w, s):
    xr, xi = x
    wr, wi = w
    return (sat(tmul(xr, wr, s) - tmul(xi, wi, s)),
            sat(tmul(xr, wi, s) + tmul(xi, wr, s)))


def cmul_array(xr, xi, wr, wi, s):
    return (sat(tmul_array(xr, wr, s) - tmul_array(xi, wi, s)),
            sat(tmul_array(xr, wi, s) + tmul_array(xi, wr, s)))


# tables as arrays

TW_COS = np.array([tw(i)[0] for i in range(4096)], dtype=np.int64)
TW_SIN = np.array([tw(i)[1] for i in range(4096)], dtype=np.int64)
RSQRT = np.zeros(128, dtype=np.int64)
RSQRT[32:] = [rsqrt_table(i) for i in range(32, 128)]


def tw_array(index):
    index = np.asarray(index, dtype=np.int64) % 4096
    return TW_COS[index], TW_SIN[index]


# carriers, bins and cell codes

CARRIERS = 853
POINTS = 1024
CENTRE = 426
FIRST_UNUSED = 427
LAST_UNUSED = 597

DATA, PILOT, RESERVED, OTHER = 0, 1, 2, 3
QPSK, QAM16, QAM64, QAM256 = 0, 1, 2, 3
CODE_QPSK, CODE_PILOT, CODE_RESERVED, CODE_OTHER = 12, 13, 14, 15

OUTER_THRESHOLD = {QAM16: 2591, QAM64: 3792, QAM256: 4398}

CARRIER_BIN = (np.arange(CARRIERS) - CENTRE) % POINTS
BIN_SIGNED = np.where(np.arange(POINTS) < POINTS // 2,
                      np.arange(POINTS), np.arange(POINTS) - POINTS)
BIN_USED = (np.arange(POINTS) < FIRST_UNUSED) | (np.arange(POINTS) > LAST_UNUSED)


def cell_code(tuser, i, q):
    kind = tuser & 3
    constellation = (tuser >> 2) & 3
    if kind == PILOT:
        return CODE_PILOT
    if kind == RESERVED:
        return CODE_RESERVED
    if kind == OTHER:
        return CODE_OTHER
    if constellation == QPSK:
        return CODE_QPSK
    threshold = OUTER_THRESHOLD[constellation]
    outer_i = int(abs(i) >= threshold)
    outer_q = int(abs(q) >= threshold)
    return 4 * (constellation - 1) + 2 * outer_q + outer_i


def code_tuser(code):
    if code == CODE_PILOT:
        return PILOT
    if code == CODE_RESERVED:
        return RESERVED
    if code == CODE_OTHER:
        return OTHER
    if code == CODE_QPSK:
        return QPSK << 2
    return (code // 4 + 1) << 2


def outer_flags(code):
    code = np.asarray(code)
    data = code <= CODE_QPSK
    qpsk = code == CODE_QPSK
    outer_i = data & (qpsk | ((code & 1) == 1))
    outer_q = data & (qpsk | ((code & 2) == 2))
    return outer_i, outer_q


def unpack_tdata(tdata):
    i = tdata & 0x3FFF
    q = (tdata >> 16) & 0x3FFF
    return i - ((i & 0x2000) << 1), q - ((q & 0x2000) << 1)


def pack_tdata(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


# transforms

def _butterfly_locations(span):
    index = np.arange(256)
    j = index % span
    base = (index // span) * 4 * span
    return j, np.stack([base + j + m * span for m in range(4)])


def _times_j(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return -im, re
    if power == 2:
        return -re, -im
    return im, -re


def _butterfly(xr, xi, sign):
    ur = []
    ui = []
    for q in range(4):
        sum_r = np.zeros(256, dtype=np.int64)
        sum_i = np.zeros(256, dtype=np.int64)
        for m in range(4):
            r, i = _times_j(xr[m], xi[m], sign * q * m)
            sum_r += r
            sum_i += i
        ur.append(sum_r)
        ui.append(sum_i)
    return ur, ui


def digit_reverse(a):
    n = 0
    for _ in range(5):
        n = 4 * n + a % 4
        a //= 4
    return n


def inverse_pass(store_re, store_im, phase):
    re = np.where(BIN_USED, store_re, 0).astype(np.int64)
    im = np.where(BIN_USED, store_im, 0).astype(np.int64)
    re, im = cmul_array(re, im, *tw_array(BIN_SIGNED * phase), 14)

    for stage in range(5):
        span = 256 >> (2 * stage)
        j, location = _butterfly_locations(span)
        ur, ui = _butterfly(re[location], im[location], +1)
        new_re = np.empty_like(re)
        new_im = np.empty_like(im)
        new_re[location[0]] = sat((ur[0] + 1) >> 1)
        new_im[location[0]] = sat((ui[0] + 1) >> 1)
        for q in range(1, 4):
            wr, wi = tw_array(4 * q * j * 4 ** stage)
            new_re[location[q]], new_im[location[q]] = cmul_array(ur[q], ui[q], wr, wi, 15)
        re, im = new_re, new_im
    return re, im


def forward_pass(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(5):
        span = 4 ** stage
        j, location = _butterfly_locations(span)
        xr = [re[location[0]]]
        xi = [im[location[0]]]
        for m in range(1, 4):
            wr, wi = tw_array(-m * j * (1024 // span))
            r, i = cmul_array(re[location[m]], im[location[m]], wr, wi, 14)
            xr.append(r)
            xi.append(i)
        ur, ui = _butterfly(xr, xi, -1)
        new_re = np.empty_like(re)
        new_im = np.empty_like(im)
        for q in range(4):
            new_re[location[q]] = sat((ur[q] + 1) >> 1)
            new_im[location[q]] = sat((ui[q] + 1) >> 1)
        re, im = new_re, new_im
    return re, im


# clipper

def clip_pass(re, im, level):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    power = re * re + im * im
    over = power > level * level

    # t from the bit length, so that 2^28 <= P * 4^t < 2^30
    length = np.frexp(np.where(over, power, 1).astype(np.float64))[1].astype(np.int64)
    shift = (30 - length) // 2
    normal = np.where(shift >= 0, power << (2 * np.maximum(shift, 0)), power >> 2)
    index = np.where(over, normal >> 23, 32)
    if np.any((index < 32) | (index > 127)):
        raise AssertionError("clipper index outside 32..127")
    gain = np.minimum((level * RSQRT[index]) >> (14 - shift), 32767)
    delta = gain - 32768

    noise_re = sat(tmul_array(re, delta, 15))
    noise_im = sat(tmul_array(im, delta, 15))
    return np.where(over, noise_re, 0), np.where(over, noise_im, 0)


# projector, step and update

def derotate(spectrum_re, spectrum_im, phase):
    return cmul_array(spectrum_re, spectrum_im, *tw_array(-BIN_SIGNED * phase), 14)


def project(x, c, outer, limit):
    same_sign = ((x >= 0) & (c > 0)) | ((x < 0) & (c < 0))
    moves = outer & same_sign & (np.abs(x) < limit)
    room = np.minimum(np.abs(c), 4 * (limit - np.abs(x)))
    return np.where(moves, np.sign(c) * room, 0)


def step_size(numerator, denominator, cap):
    if denominator <= 0:
        return 0
    return min(max((numerator * 256) // denominator, 0), cap)


def update(x, pc, outer, step, limit):
    v = x + tmul_array(step, pc, 10)
    bound = np.maximum(limit, np.abs(x))
    v = np.where(outer, np.clip(v, -bound, bound), v)
    return np.clip(v, -8192, 8191)


def iterate(store_re, store_im, code, clip_level, ext_limit, step_cap):
    outer_i, outer_q = outer_flags(code)
    data = (code <= CODE_QPSK) & BIN_USED

    for phase in range(4):
        grid_re, grid_im = inverse_pass(store_re, store_im, phase)
        grid_re, grid_im = clip_pass(grid_re, grid_im, clip_level)
        spectrum_re, spectrum_im = forward_pass(grid_re, grid_im)
        d_re, d_im = derotate(spectrum_re, spectrum_im, phase)
        if phase == 0:
            c_re, c_im = d_re, d_im
        else:
            c_re, c_im = sat(c_re + d_re), sat(c_im + d_im)

    pc_re = np.where(data, project(store_re, c_re, outer_i, ext_limit), 0)
    pc_im = np.where(data, project(store_im, c_im, outer_q, ext_limit), 0)
    power = tmul_array(c_re, c_re, 8) + tmul_array(c_im, c_im, 8)
    projected = tmul_array(c_re, pc_re, 8) + tmul_array(c_im, pc_im, 8)
    numerator = int(np.sum(np.where(data, power, 0)))
    denominator = int(np.sum(np.where(data, projected, 0)))
    step = step_size(numerator, denominator, step_cap)

    new_re = np.where(data, update(store_re, pc_re, outer_i, step, ext_limit), store_re)
    new_im = np.where(data, update(store_im, pc_im, outer_q, step, ext_limit), store_im)
    return new_re, new_im, step, numerator, denominator


# whole symbol

def process_symbol(cells, iterations, clip_level, ext_limit, step_cap):
    if len(cells) != CARRIERS:
        raise ValueError(f"a symbol has {CARRIERS} cells, not {len(cells)}")
    store_re = np.zeros(POINTS, dtype=np.int64)
    store_im = np.zeros(POINTS, dtype=np.int64)
    code = np.full(POINTS, CODE_OTHER, dtype=np.int64)
    for carrier, (tuser, i, q) in enumerate(cells):
        b = CARRIER_BIN[carrier]
        store_re[b] = i
        store_im[b] = q
        code[b] = cell_code(tuser, i, q)

    steps = []
    for _ in range(iterations):
        store_re, store_im, step, _, _ = iterate(store_re, store_im, code,
                                                 clip_level, ext_limit, step_cap)
        steps.append(step)

    out_cells = []
    for carrier in range(CARRIERS):
        b = CARRIER_BIN[carrier]
        out_cells.append((code_tuser(int(code[b])), int(store_re[b]), int(store_im[b]),
                          int(carrier == CARRIERS - 1)))
    return out_cells, steps
