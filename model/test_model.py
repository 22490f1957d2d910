import math

import numpy as np
import pytest

from ace_model import (BIN_SIGNED, BIN_USED, OUTER_THRESHOLD, QAM16, QAM64, QAM256,
                       clip_pass, derotate, digit_reverse, forward_pass, inverse_pass,
                       kept_column, process_symbol, project, rsqrt_table, sat, step_size,
                       tmul, tmul_array, tw, update)

DIGIT_REVERSED = np.array([digit_reverse(a) for a in range(1024)])
USES = [(14, 16, 16), (15, 18, 16), (15, 16, 17), (8, 16, 16), (14, 17, 16)]


def random_signed(rng, bits, size):
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), size)


def error_bound(s):
    k = kept_column(s)
    mean = (k - 1) << (k - 2) if k >= 2 else 0
    return max(mean, k * ((1 << k) - 1) - mean) / 2 ** s + 0.5


# tables

def test_twiddle_points():
    assert tw(0) == (16384, 0)
    assert tw(512) == (11585, 11585)
    assert tw(1024) == (0, 16384)
    assert tw(2048) == (-16384, 0)
    assert tw(-1) == tw(4095) == (16384, -25)
    assert tw(4096 + 7) == tw(7)


def test_rsqrt_points():
    assert rsqrt_table(32) == 32515
    assert rsqrt_table(64) == 23080
    assert rsqrt_table(127) == 16416
    with pytest.raises(ValueError):
        rsqrt_table(31)


def test_outer_thresholds():
    for constellation, levels, power in ((QAM16, 4, 10), (QAM64, 8, 42), (QAM256, 16, 170)):
        halfway = (levels - 2) / math.sqrt(power)
        assert OUTER_THRESHOLD[constellation] == math.floor(4096 * halfway + 0.5)


# truncated multiplier

def test_kept_columns():
    assert [kept_column(s) for s in (14, 15, 8)] == [10, 11, 5]


@pytest.mark.parametrize("s, width_a, width_b", USES)
def test_tmul_error_bound(s, width_a, width_b):
    rng = np.random.default_rng(s * 100 + width_a)
    a = random_signed(rng, width_a, 20000)
    b = random_signed(rng, width_b, 20000)
    error = tmul_array(a, b, s) - a * b / 2 ** s
    assert np.max(np.abs(error)) <= error_bound(s)
    # half-up rounding of values on a grid of 2^(K-S) is biased by up to half a step
    assert abs(np.mean(error)) <= 2.0 ** (kept_column(s) - s - 1) + 0.01


@pytest.mark.parametrize("s, width_a, width_b", USES)
def test_tmul_scalar_matches_array_at_any_width(s, width_a, width_b):
    rng = np.random.default_rng(s + width_b)
    a = random_signed(rng, width_a, 300)
    b = random_signed(rng, width_b, 300)
    expected = tmul_array(a, b, s)
    for x, y, z in zip(a, b, expected):
        for width in (width_b, width_b + 1, 20):
            assert tmul(int(x), int(y), s, width) == z


@pytest.mark.parametrize("s, width_a, width_b", USES)
def test_tmul_by_zero(s, width_a, width_b):
    a = np.arange(-(1 << (width_a - 1)), 1 << (width_a - 1))
    assert not np.any(tmul_array(a, 0, s))
    assert tmul(-(1 << (width_a - 1)), 0, s, width_b) == 0
    assert tmul((1 << (width_a - 1)) - 1, 0, s, width_b) == 0


# transforms

def random_spectrum(rng):
    re = np.where(BIN_USED, rng.integers(-6000, 6001, 1024), 0)
    im = np.where(BIN_USED, rng.integers(-6000, 6001, 1024), 0)
    return re, im


@pytest.mark.parametrize("phase", range(4))
def test_inverse_against_fft(phase):
    re, im = random_spectrum(np.random.default_rng(phase))
    spectrum = np.zeros(4096, dtype=complex)
    spectrum[BIN_SIGNED % 4096] = re + 1j * im
    oversampled = np.fft.ifft(spectrum) * 4096 / 32
    grid_re, grid_im = inverse_pass(re, im, phase)
    error = grid_re + 1j * grid_im - oversampled[4 * DIGIT_REVERSED + phase]
    assert np.max(np.abs(error)) < 16
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 2.5


def test_forward_against_fft():
    rng = np.random.default_rng(9)
    signal_re = rng.integers(-3000, 3001, 4096)
    signal_im = rng.integers(-3000, 3001, 4096)
    for phase in range(4):
        location = 4 * DIGIT_REVERSED + phase
        d_re, d_im = derotate(*forward_pass(signal_re[location], signal_im[location]), phase)
        if phase == 0:
            c_re, c_im = d_re, d_im
        else:
            c_re, c_im = sat(c_re + d_re), sat(c_im + d_im)
    spectrum = np.fft.fft(signal_re + 1j * signal_im)[BIN_SIGNED % 4096] / 32
    error = c_re + 1j * c_im - spectrum
    assert np.max(np.abs(error)) < 64
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 8


def test_round_trip_scale():
    re, im = random_spectrum(np.random.default_rng(11))
    back_re, back_im = forward_pass(*inverse_pass(re, im, 0))
    error = back_re - re + 1j * (back_im - im)
    assert np.max(np.abs(error)) < 32
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 3


# clipper

def test_clip_magnitude():
    rng = np.random.default_rng(3)
    re = random_signed(rng, 16, 5000)
    im = random_signed(rng, 16, 5000)
    level = 6600
    noise_re, noise_im = clip_pass(re, im, level)
    over = re * re + im * im > level * level
    assert not np.any(noise_re[~over]) and not np.any(noise_im[~over])
    clipped = np.abs((re + noise_re) + 1j * (im + noise_im))[over]
    assert np.all(np.abs(clipped - level) < level / 128 + 2)


def clip_by_definition(i, q, level):
    power = i * i + q * q
    if power <= level * level:
        return 0, 0
    shift = next(t for t in range(-1, 15) if 1 << 28 <= power * 4.0 ** t < 1 << 30)
    normal = power >> 2 if shift < 0 else power << 2 * shift
    gain = min(level * rsqrt_table(normal >> 23) >> (14 - shift), 32767)
    return sat(tmul(i, gain - 32768, 15, 17)), sat(tmul(q, gain - 32768, 15, 17))


@pytest.mark.parametrize("level", [0, 1, 100, 6600, 32767])
def test_clip_matches_definition(level):
    rng = np.random.default_rng(level)
    bits = rng.integers(1, 17, 2000)
    re = np.array([-32768, 32767, 1, 0] + [int(rng.integers(-(1 << b - 1), 1 << b - 1)) for b in bits])
    im = np.array([-32768, 32767, 0, -1] + [int(rng.integers(-(1 << b - 1), 1 << b - 1)) for b in bits])
    noise_re, noise_im = clip_pass(re, im, level)
    for i, q, nr, ni in zip(re, im, noise_re, noise_im):
        assert (nr, ni) == clip_by_definition(int(i), int(q), level)


def test_clip_level_zero_negates():
    re = np.array([5, -7, 32767, -32768, 0])
    im = np.array([-1, 0, 100, 3, 0])
    noise_re, noise_im = clip_pass(re, im, 0)
    assert list(noise_re) == [-5, 7, -32767, 32767, 0]
    assert list(noise_im) == [1, 0, -100, -3, 0]


# projector, step and update

def test_projection_at_the_limit():
    x = np.array([4700, 4712, 4711, -4700, 4700, 0, 0, 3000])
    c = np.array([100, 100, 100, -100, -100, 5, -5, 100])
    outer = np.array([True] * 7 + [False])
    assert list(project(x, c, outer, 4712)) == [48, 0, 4, -48, 0, 5, 0, 0]


def test_step_size():
    assert step_size(1000, 0, 16384) == 0
    assert step_size(1000, -5, 16384) == 0
    assert step_size(1000, 1000, 16384) == 256
    assert step_size(1000, 300, 16384) == 853
    assert step_size(1000, 10, 16384) == 16384


def test_update_stops_at_the_limit():
    x = np.array([4711, 4800, -4700, 3000, -8192])
    pc = np.array([4, 0, -40, 0, 0])
    outer = np.array([True, True, True, False, True])
    assert list(update(x, pc, outer, 16384, 4712)) == [4712, 4800, -4712, 3000, -8192]
    assert list(update(x, pc, outer, 256, 4712)) == [4712, 4800, -4710, 3000, -8192]


# symbol

def test_zero_iterations_pass_through():
    rng = np.random.default_rng(4)
    cells = [(int(rng.integers(0, 16)), int(rng.integers(-8192, 8192)),
              int(rng.integers(-8192, 8192))) for _ in range(853)]
    out, steps = process_symbol(cells, 0, 7400, 5734, 16384)
    assert steps == []
    assert [(i, q) for _, i, q, _ in out] == [(i, q) for _, i, q in cells]
    assert [last for *_, last in out] == [0] * 852 + [1]
