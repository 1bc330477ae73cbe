# ============================================================================
# test_model.py : checks of the reference model
# ============================================================================

import functools
import itertools
import math
import random
from collections import Counter
from pathlib import Path

import numpy
import pytest

import spectrum_model as model

TURN = 65536
MASK64 = (1 << 64) - 1


def angle_error(phase, i, q):
    exact = math.atan2(q, i) / (2 * math.pi) * TURN
    return abs((phase - exact + TURN / 2) % TURN - TURN / 2)


def natural_order(memory):
    return numpy.array([complex(*memory[model.bit_reverse(k)])
                        for k in range(model.POINTS)])


def separated_pairs(pairs):
    """Separate bin pairs (Z[k], Z[512 - k]), placing up to 255 in one memory."""
    results = []
    for first in range(0, len(pairs), model.BINS - 1):
        chunk = pairs[first:first + model.BINS - 1]
        memory = [(0, 0)] * model.POINTS
        for k, (z, m) in enumerate(chunk, start=1):
            memory[model.bit_reverse(k)] = z
            memory[model.bit_reverse(model.POINTS - k)] = m
        results += model.separate(memory)[1:len(chunk) + 1]
    return results


def separated_pair(z, m):
    return separated_pairs([(z, m)])[0]


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------
# Guard widths, angle table and phase error bounds of the specification
# (section 3.2), typed in so that a wrong model cannot move them
SPEC_Z_GUARD = 7
SPEC_XY_GUARD = 6
SPEC_TABLE = [1048576, 619011, 327068, 166025, 83335, 41708, 20859, 10430,
              5215, 2608, 1304, 652, 326, 163, 81, 41]
SPEC_X_BOUND = 4884013
SPEC_Y_BOUNDS = [2097152, 2965821, 2097154, 1172349, 604220, 304467, 152538, 76315,
                 38171, 19097, 9560, 4792, 2409, 1219, 625, 329]
SPEC_Y_BITS = [23, 23, 23, 22, 21, 20, 19, 18, 17, 16, 15, 14, 13, 12, 11, 10]
FULL_SCALE = 32767
MINUS_40_DBFS = 327.67
# iterations: (bound at full scale, bound at -40 dBFS) in phase LSB
SPEC_BOUNDS = {12: (5.65, 8.97), 13: (3.11, 6.73), 14: (1.84, 5.76),
               15: (1.21, 5.43), 16: (0.89, 5.41)}
COUNTS = sorted(SPEC_BOUNDS)


def angle_term(iterations):
    return math.atan(2.0 ** -(iterations - 1)) * TURN / (2 * math.pi)


def table_term(iterations):
    scale = (1 << (16 + SPEC_Z_GUARD)) / (2 * math.pi)
    exact = [math.atan(2.0 ** -i) * scale for i in range(iterations)]
    return sum(abs(math.floor(angle + 0.5) - angle) for angle in exact) / (1 << SPEC_Z_GUARD)


def xy_term(iterations, radius):
    # Truncation error bounds of x and y in units of 2^-6 input LSB, and the
    # angle within which a wrong direction can be taken at each iteration
    error_x = error_y = 0.0
    gain = 1.0
    largest = 0.0
    for i in range(iterations):
        if i >= 1:
            largest = max(largest, math.asin(min(1.0, error_y / ((1 << SPEC_XY_GUARD) * gain * radius))))
        step = 1 if i >= 1 else 0
        error_x, error_y = error_x + error_y * 2.0 ** -i + step, error_y + error_x * 2.0 ** -i + step
        gain *= math.sqrt(1 + 4.0 ** -i)
    return largest * TURN / (2 * math.pi)


def cordic_bound(iterations, radius):
    return 0.5 + angle_term(iterations) + table_term(iterations) + xy_term(iterations, radius)


def worst_error(points, iterations):
    return max(angle_error(model.cordic_phase(i, q, iterations), i, q) for i, q in points)


def points_at_least(rng, radius, count):
    """Axes, diagonals and random points with an amplitude of radius or more."""
    top = math.ceil(radius)
    side = math.ceil(radius / math.sqrt(2))
    points = [(top, 0), (-top, 0), (0, top), (0, -top),
              (side, side), (-side, side), (-side, -side), (side, -side),
              (top, 1), (top, -1), (-top, 1), (-top, -1),
              (1, top), (-1, top), (1, -top), (-1, -top)]
    while len(points) < count:
        angle = rng.uniform(0, 2 * math.pi)
        amplitude = rng.uniform(radius, radius + 2)
        i = min(max(round(amplitude * math.cos(angle)), -32768), 32767)
        q = min(max(round(amplitude * math.sin(angle)), -32768), 32767)
        if math.hypot(i, q) >= radius:
            points.append((i, q))
    assert all(math.hypot(i, q) >= radius for i, q in points)
    return points


def full_scale_points():
    rng = random.Random(11)
    points = points_at_least(rng, FULL_SCALE, 40000)
    # Corners and -32768 components, which lie beyond full scale
    points += [(-32768, 0), (0, -32768), (-32768, -32768), (-32768, 32767),
               (32767, -32768), (32767, 32767), (-32768, 1), (-32768, -1),
               (1, -32768), (-1, -32768)]
    for _ in range(2000):
        edge = rng.randint(-32768, 32767)
        points += [(edge, -32768), (edge, 32767), (-32768, edge), (32767, edge)]
    return points


def small_amplitude_points():
    return points_at_least(random.Random(12), MINUS_40_DBFS, 40000)


def any_amplitude_points():
    rng = random.Random(13)
    points = [(i, q) for i in range(-16, 17) for q in range(-16, 17) if (i, q) != (0, 0)]
    points += [(-32768, 1), (1, -32768), (-32768, -1), (-1, -32768)]
    for _ in range(10000):
        i = rng.randint(-32768, 32767) >> rng.randint(0, 15)
        q = rng.randint(-32768, 32767) >> rng.randint(0, 15)
        if (i, q) != (0, 0):
            points.append((i, q))
    return points


def test_angle_table():
    assert model.atan_table(16) == SPEC_TABLE
    for iterations in COUNTS:
        assert model.atan_table(iterations) == SPEC_TABLE[:iterations]
    # No entry lies within 0.01 of a half, so the float rounding is safe
    scale = (1 << (16 + SPEC_Z_GUARD)) / (2 * math.pi)
    for i in range(16):
        fraction = math.atan(2.0 ** -i) * scale % 1
        assert abs(fraction - 0.5) > 0.01


def test_bound_formula_gives_the_specification_table():
    for iterations, (full, small) in SPEC_BOUNDS.items():
        assert math.ceil(cordic_bound(iterations, FULL_SCALE) * 100) / 100 == full
        assert math.ceil(cordic_bound(iterations, MINUS_40_DBFS) * 100) / 100 == small
    # The guard rule: table and x/y terms at most a quarter of the angle term
    assert table_term(16) + xy_term(16, FULL_SCALE) <= angle_term(16) / 4


@pytest.mark.parametrize("iterations", COUNTS)
def test_cordic_error_at_full_scale(iterations):
    points = full_scale_points()
    assert len(points) > 40000
    assert worst_error(points, iterations) <= SPEC_BOUNDS[iterations][0]


@pytest.mark.parametrize("iterations", COUNTS)
def test_cordic_error_at_minus_40_dbfs(iterations):
    points = small_amplitude_points()
    assert len(points) >= 40000
    assert worst_error(points, iterations) <= SPEC_BOUNDS[iterations][1]


@pytest.mark.parametrize("iterations", COUNTS)
def test_cordic_error_at_any_amplitude(iterations):
    # Tiny inputs included: the x/y term grows as 1/amplitude. The bound
    # holds for r >= 1 only, since (0, 0) has no angle.
    points = any_amplitude_points()
    assert (0, 0) not in points
    for i, q in points:
        error = angle_error(model.cordic_phase(i, q, iterations), i, q)
        assert error <= cordic_bound(iterations, math.hypot(i, q))


@pytest.mark.parametrize("iterations", COUNTS)
def test_cordic_odd_phases_and_frequencies(iterations):
    rng = random.Random(14)
    points = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4000)]
    phases = [model.cordic_phase(i, q, iterations) for i, q in points]
    frequencies = model.phase_differences(phases)
    odd_phases = sum(phase & 1 for phase in phases) / len(phases)
    odd_frequencies = sum(frequency & 1 for frequency in frequencies) / len(frequencies)
    assert 0.4 < odd_phases < 0.6
    assert 0.4 < odd_frequencies < 0.6


def test_zero_input_phase():
    # x and y stay 0, so every iteration adds its table entry
    codes = {iterations: model.cordic_phase(0, 0, iterations) for iterations in COUNTS}
    assert codes == {12: 18178, 13: 18181, 14: 18182, 15: 18183, 16: 18183}
    for iterations in COUNTS:
        assert codes[iterations] == (sum(SPEC_TABLE[:iterations]) + 64) >> 7


def test_register_bounds_of_the_specification():
    # x bound and y bounds of section 3.2.3: the formula rounded up, and each
    # bound below its register's range
    radius = 32768 * math.sqrt(2)
    gains = [1.0]
    for k in range(16):
        gains.append(gains[-1] * math.sqrt(1 + 4.0 ** -k))
    errors_y = []
    error_x = error_y = 0.0
    for i in range(16):
        errors_y.append(error_y)
        step = 1 if i >= 1 else 0
        error_x, error_y = error_x + error_y * 2.0 ** -i + step, error_y + error_x * 2.0 ** -i + step
    assert error_x <= 17
    x_bound = math.ceil((1 << SPEC_XY_GUARD) * radius * gains[16] + 17)
    assert x_bound == SPEC_X_BOUND < 1 << model.X_BITS
    y_bounds = [1 << 21] + [math.ceil((1 << SPEC_XY_GUARD) * gains[i] * radius * math.sin(math.atan(2.0 ** -(i - 1)))
                                      + 2 * errors_y[i]) for i in range(1, 16)]
    assert y_bounds == SPEC_Y_BOUNDS
    assert model.Y_BITS == SPEC_Y_BITS
    for bound, bits in zip(y_bounds, SPEC_Y_BITS):
        assert bound < 1 << (bits - 1)


def test_guard_rule_figures():
    # The limit of the guard rule, a quarter of A_16, and the x/y term at
    # -40 dBFS against the input rounding of 22.5 LSB
    assert round(angle_term(16) / 4, 4) == 0.0796
    input_rounding = math.asin(0.5 * math.sqrt(2) / MINUS_40_DBFS) * TURN / (2 * math.pi)
    assert round(input_rounding, 1) == 22.5
    assert max(xy_term(iterations, MINUS_40_DBFS) for iterations in COUNTS) / input_rounding <= 0.21


# ----------------------------------------------------------------------------
# CORDIC directions against exact arithmetic
# ----------------------------------------------------------------------------
# The operand of iteration k is a multiple of 2^(6 - k (k - 1) / 2) units,
# so the shifts truncate nothing before iteration 4 (section 3.2.2)
SPEC_FIRST_TRUNCATION = 4
SPEC_ERROR_Y_15 = 11.1
FIRST_TRUNCATION = next(k for k in itertools.count(1) if k * (k + 1) // 2 > SPEC_XY_GUARD)
ANGLES = [math.atan(2.0 ** -i) for i in range(16)]
GAINS = [math.prod(math.sqrt(1 + 4.0 ** -k) for k in range(i)) for i in range(16)]

# Float residuals are good to about 1e-15 rad, so a residual this close to
# a window edge is not held to either side
FLOAT_SLACK = 1e-9


def truncation_bounds():
    """ey entering each iteration in units, truncations counted from the first."""
    error_x = error_y = 0.0
    bounds = []
    for i in range(16):
        bounds.append(error_y)
        step = 1 if i >= FIRST_TRUNCATION else 0
        error_x, error_y = error_x + error_y * 2.0 ** -i + step, error_y + error_x * 2.0 ** -i + step
    return bounds


ERRORS_Y = truncation_bounds()


def direction_window(iteration, radius):
    return math.asin(min(1.0, ERRORS_Y[iteration] / ((1 << SPEC_XY_GUARD) * GAINS[iteration] * radius)))


def exact_cordic(i, q, iterations):
    """Phase of the same iterations on exact x and y, and the residual angles."""
    if i >= 0:
        x, y, z = i, q, 0x000000
    elif q >= 0:
        x, y, z = q, -i, 0x200000
    else:
        x, y, z = -q, i, 0x600000
    residual = math.atan2(y, x)
    residuals = []
    for stage in range(iterations):
        residuals.append(residual)
        direction = 1 if residual >= 0 else -1
        residual -= direction * ANGLES[stage]
        z += direction * SPEC_TABLE[stage]
    return ((z + (1 << (SPEC_Z_GUARD - 1))) >> SPEC_Z_GUARD) % TURN, residuals


def run_angle(rng, flip, start):
    """Pre-rotated angle whose exact directions are all positive from
    iteration start to flip - 1 and whose residual entering flip is 0."""
    residual = 0.0
    for k in reversed(range(flip)):
        if k >= start:
            direction = 1
        else:
            direction = rng.choice([d for d in (1, -1) if (residual + d * ANGLES[k] >= 0) == (d > 0)])
        residual += direction * ANGLES[k]
        if (residual >= 0) != (direction > 0):
            return None
    return residual if abs(residual) < math.pi / 2 else None


@functools.lru_cache(maxsize=None)
def edge_cases(iterations):
    """Inputs outside every window but near one, after a run of one direction,
    with the phase of exact arithmetic.

    While the direction repeats, every truncation moves y the same way, so
    these inputs come nearest to the bound ey.
    """
    # Two angles for each iteration that can go wrong, the second mirrored so
    # that its run is of negative directions
    rng = random.Random(51)
    angles = []
    for flip in range(FIRST_TRUNCATION + 1, iterations):
        for sign in (1, -1):
            angle = None
            while angle is None:
                angle = run_angle(rng, flip, rng.randint(1, flip - 1))
            angles.append((flip, sign * angle))

    cases = []
    for flip, angle in angles:
        # Lattice points beside the ray, kept within three windows at flip
        slope = math.tan(angle)
        for x in range(8192 + rng.randrange(4), 32768, 4):
            for y in (math.floor(x * slope), math.floor(x * slope) + 1):
                if not -32768 <= y <= 32767:
                    continue
                offset = abs(math.atan2(y, x) - angle)
                if offset > 3 * direction_window(flip, math.hypot(x, y)):
                    continue

                # Every other point goes through the left half-plane's pre-rotation
                if x % 2 and y > 0:
                    i, q = -y, x
                elif x % 2 and y < 0:
                    i, q = y, -x
                else:
                    i, q = x, y

                phase, residuals = exact_cordic(i, q, iterations)
                radius = math.hypot(i, q)
                if all(abs(residual) > direction_window(stage, radius) + FLOAT_SLACK
                       for stage, residual in enumerate(residuals)):
                    cases.append((i, q, phase))
    return cases


def test_truncation_figures():
    assert FIRST_TRUNCATION == SPEC_FIRST_TRUNCATION
    assert round(ERRORS_Y[15], 1) == SPEC_ERROR_Y_15


@pytest.mark.parametrize("iterations", COUNTS)
def test_cordic_directions_outside_the_windows(iterations):
    cases = edge_cases(iterations)
    assert len(cases) >= 5000
    misses = [(i, q) for i, q, phase in cases if model.cordic_phase(i, q, iterations) != phase]
    assert not misses, f"{len(misses)} of {len(cases)} phases differ from exact arithmetic, first {misses[0]}"


@pytest.mark.parametrize("iterations", COUNTS)
def test_five_guard_bits_fail_the_directions(iterations):
    # The test above must tell five guard bits on x and y from six
    misses = [(i, q) for i, q, phase in edge_cases(iterations)
              if model.cordic_phase(i, q, iterations, xy_guard=5) != phase]
    assert len(misses) >= 20


def test_every_phase_code_and_frequency_at_16_iterations():
    steps = 1 << 18
    codes = set()
    for k in range(steps):
        angle = 2 * math.pi * k / steps
        codes.add(model.cordic_phase(round(FULL_SCALE * math.cos(angle)),
                                     round(FULL_SCALE * math.sin(angle)), 16))
    assert len(codes) == TURN
    # The extremes of the frequency sample
    phases = [model.cordic_phase(i, q, 16) for i, q in [(32767, 0), (-32767, 3), (32767, 0), (-32767, 0)]]
    assert model.phase_differences(phases) == [32767, -32767, -32768]


@pytest.mark.parametrize("iterations", [14, 15])
def test_every_frequency_with_missing_phase_codes(iterations):
    # Below 16 iterations phase codes go missing, yet at 14 and 15 the
    # differences of the codes of one full-scale circle still give every
    # frequency value (the missing values at 12 and 13 need all 2^32 inputs)
    steps = 1 << 18
    codes = set()
    for k in range(steps):
        angle = 2 * math.pi * k / steps
        codes.add(model.cordic_phase(round(FULL_SCALE * math.cos(angle)),
                                     round(FULL_SCALE * math.sin(angle)), iterations))
    assert len(codes) < TURN
    present = numpy.zeros(TURN)
    present[list(codes)] = 1
    spectrum = numpy.fft.rfft(present)
    pairs = numpy.fft.irfft(spectrum * numpy.conj(spectrum), TURN)
    assert int((pairs > 0.5).sum()) == TURN


# ----------------------------------------------------------------------------
# Phase difference and window
# ----------------------------------------------------------------------------
def test_phase_difference_wraps():
    phases = [0xFFFF, 0x0001, 0x8001, 0x0001, 0x7FFF, 0xFFFE]
    assert model.phase_differences(phases) == [2, -32768, -32768, 32766, 32767]


def test_window_rounding():
    assert model.window_segment([32767], [-32768], [0xFFFF]) == [(8388224, -8388480)]
    assert model.window_segment([1], [-1], [128]) == [(1, 0)]
    assert model.window_segment([-1], [-1], [129]) == [(-1, -1)]
    assert model.window_segment([5], [0], [0]) == [(0, 0)]


def test_samples_per_run():
    assert model.samples_per_run(6, 14) == 256 * 7 + 18
    assert model.samples_per_run(1, 12) == 256 * 2 + 16


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------
def fft_tolerance(segment):
    # Every stage adds at most 0.71 of rounding and, on |a - b| <= 2 max|z|,
    # the twiddle error against exp(-j theta) / 2: a scale of 32767 in place
    # of 32768 and half an LSB of rounding in each component. The stages
    # never grow an error, so nine stages bound the total.
    largest = max(abs(complex(*value)) for value in segment)
    twiddle_error = (1 + math.sqrt(0.5)) / 65536
    return 9 * (math.sqrt(0.5) + 2 * largest * twiddle_error)


def fft_inputs():
    rng = random.Random(21)
    inputs = []
    for amplitude in (1 << 16, 1 << 21, 1 << 22):
        inputs.append([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                       for _ in range(model.POINTS)])
    inputs.append([(round(3e6 * math.cos(2 * math.pi * 37 * n / 512)),
                    round(2e6 * math.sin(2 * math.pi * 201 * n / 512)))
                   for n in range(model.POINTS)])
    return inputs


@pytest.mark.parametrize("segment", fft_inputs())
def test_fft_matches_numpy(segment):
    result = natural_order(model.fft_dif(segment))
    reference = numpy.fft.fft(numpy.array([complex(*value) for value in segment])) / 512
    assert numpy.max(numpy.abs(result - reference)) <= fft_tolerance(segment)


def test_butterfly_full_scale_difference():
    # The difference of 16776704 needs 25 bits
    upper, lower = model.butterfly((8388224, 0), (-8388480, 0), 64)
    assert upper == (-128, 0)
    assert lower == (5931339, -5931339)


def test_butterfly_unity_bypass():
    # The multiplier path with 32767 would give 1 here
    assert model.butterfly((3, 0), (0, 0), 0)[1] == (2, 0)
    assert model.butterfly((0, -7), (0, 0), 0)[1] == (0, -3)


def test_butterfly_saturation():
    events = Counter()
    lower = model.butterfly((8388607, 8388607), (-8388608, -8388608), 0, events)[1]
    assert lower == (8388607, 8388607)
    # W^32 = (30273, -12539): the real part clamps, the imaginary part is
    # (16777215 * (30273 - 12539) + 2^15) >> 16
    lower = model.butterfly((8388607, 8388607), (-8388608, -8388608), 32, events)[1]
    assert lower == (8388607, 4539904)
    assert events["butterfly"] == 3


# ----------------------------------------------------------------------------
# Separation
# ----------------------------------------------------------------------------
def test_separation_recovers_two_real_inputs():
    rng = random.Random(31)
    x = [rng.randint(-1 << 21, 1 << 21) for _ in range(model.POINTS)]
    y = [round(2e6 * math.cos(2 * math.pi * 45 * n / 512)) + rng.randint(-1 << 18, 1 << 18)
         for n in range(model.POINTS)]
    segment = list(zip(x, y))
    separated = numpy.array(model.separate(model.fft_dif(segment)))

    # X and Y come out as FFT / 512 / 16
    spectrum_x = numpy.fft.fft(x)[:model.BINS] / 8192
    spectrum_y = numpy.fft.fft(y)[:model.BINS] / 8192
    tolerance = fft_tolerance(segment) / 16 + 1
    assert numpy.max(numpy.abs(separated[:, 0] + 1j * separated[:, 1] - spectrum_x)) <= tolerance
    assert numpy.max(numpy.abs(separated[:, 2] + 1j * separated[:, 3] - spectrum_y)) <= tolerance


def test_separation_rounding_and_clamp():
    assert separated_pair((8, 0), (8, 0)) == (1, 0, 0, 0)
    assert separated_pair((7, 0), (8, 0)) == (0, 0, 0, 0)
    assert separated_pair((-8, 0), (-8, 0)) == (0, 0, 0, 0)
    assert separated_pair((-8, 0), (-9, 0)) == (-1, 0, 0, 0)
    events = Counter()
    memory = [(0, 0)] * model.POINTS
    memory[model.bit_reverse(1)] = (8388607, 8388607)
    memory[model.bit_reverse(511)] = (8388607, -8388608)
    assert model.separate(memory, events)[1] == (524287, 524287, 0, 0)
    assert events["separation"] == 2


def test_separation_clamp_cannot_engage():
    # Interval bounds through the FFT for every window output, which lies in
    # [-8388480, 8388224]. Stage 8 at exponent 128 multiplies by 32767 and
    # the window stops 128 codes short of the 24-bit range, so no separated
    # sum reaches 2^24 - 16, where the clamp starts.
    def clamp(value):
        return min(max(value, -(1 << 23)), (1 << 23) - 1)

    def product_range(low, high, factor):
        return sorted((low * factor, high * factor))

    low, high = (-32768 * 65535 + 128) >> 8, (32767 * 65535 + 128) >> 8
    bounds = [((low, high), (low, high))] * model.POINTS
    for stage in range(1, 10):
        span = 256 >> (stage - 1)
        for base in range(0, model.POINTS, 2 * span):
            for j in range(span):
                exponent = j << (stage - 1)
                a, b = bounds[base + j], bounds[base + j + span]
                upper = tuple(((p[0] + r[0] + 1) >> 1, (p[1] + r[1] + 1) >> 1)
                              for p, r in zip(a, b))
                dr = (a[0][0] - b[0][1], a[0][1] - b[0][0])
                di = (a[1][0] - b[1][1], a[1][1] - b[1][0])
                if exponent == 0:
                    lower = tuple(((d[0] + 1) >> 1, (d[1] + 1) >> 1) for d in (dr, di))
                else:
                    wr, wi = model.twiddle(exponent)
                    terms = [(product_range(*dr, wr), product_range(*di, -wi)),
                             (product_range(*dr, wi), product_range(*di, wr))]
                    lower = tuple(((p[0] + r[0] + (1 << 15)) >> 16,
                                   (p[1] + r[1] + (1 << 15)) >> 16) for p, r in terms)
                lower = tuple((clamp(d[0]), clamp(d[1])) for d in lower)
                bounds[base + j], bounds[base + j + span] = upper, lower

    largest = 0
    smallest = 0
    for k in range(model.BINS):
        zr, zi = bounds[model.bit_reverse(k)]
        mr, mi = bounds[model.bit_reverse((model.POINTS - k) % model.POINTS)]
        largest = max(largest, zr[1] + mr[1], zi[1] - mi[0], zi[1] + mi[1], mr[1] - zr[0])
        smallest = min(smallest, zr[0] + mr[0], zi[0] - mi[1], zi[0] + mi[0], mr[0] - zr[1])
    assert (largest + 16) >> 5 <= (1 << 19) - 1
    assert (smallest + 16) >> 5 >= -(1 << 19)


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------
def test_accumulate_signs_and_wrap():
    sums = [(MASK64, 5, 0, 0)] + [(0, 0, 0, 0)] * (model.BINS - 1)
    separated = [(1, -2, 3, -4)] + [(0, 0, 0, 0)] * (model.BINS - 1)
    result = model.accumulate(sums, separated)[0]
    assert result[0] == 4
    assert result[1] == 5 + 9 + 16
    assert model.to_signed(result[2], 64) == 1 * 3 + (-2) * (-4)
    assert model.to_signed(result[3], 64) == (-2) * 3 - 1 * (-4)


def test_extreme_bounds_per_segment():
    rails = [-(1 << 23), -(1 << 23) + 1, -(1 << 23) + 15, -(1 << 23) + 16,
             -(1 << 23) + 17, -1, 0, 1, (1 << 23) - 17, (1 << 23) - 16,
             (1 << 23) - 15, (1 << 23) - 2, (1 << 23) - 1]
    rng = random.Random(41)
    combinations = list(itertools.product(rails, repeat=4))
    combinations += [tuple(rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(4))
                     for _ in range(20000)]
    combinations += [tuple(rng.choice((-1, 1)) * (1 << 23) - rng.randint(-64, 64)
                           for _ in range(4))
                     for _ in range(20000)]
    combinations = [tuple(min(max(v, -(1 << 23)), (1 << 23) - 1) for v in values)
                    for values in combinations]

    largest_auto = 0
    largest_cross = 0
    pairs = [((zr, zi), (mr, mi)) for zr, zi, mr, mi in combinations]
    for xr, xi, yr, yi in separated_pairs(pairs):
        largest_auto = max(largest_auto, xr * xr + xi * xi, yr * yr + yi * yi)
        largest_cross = max(largest_cross, abs(xr * yr + xi * yi), abs(xi * yr - xr * yi))

    # Both bounds are reached exactly, with separated values of -2^19
    assert largest_auto == 1 << 39
    assert largest_cross == 1 << 38

    # 2^24 segments stay within the unsigned and signed 64-bit ranges
    assert (1 << 24) * largest_auto <= MASK64
    assert (1 << 24) * largest_cross <= (1 << 63) - 1


# ----------------------------------------------------------------------------
# Whole runs
# ----------------------------------------------------------------------------
def test_constant_phase_gives_zero_sums():
    # Phase 0x4000 or so: a first difference against phase 0 would show
    samples = [(0, 20000, 0, 20000)] * model.samples_per_run(2)
    sums = model.run_spectra(samples, [0xFFFF] * model.POINTS, 2)
    assert all(value == 0 for row in sums for value in row)


def test_first_difference_discarded():
    # The first sample only seeds the previous phase, so a step between the
    # first two samples is freq[0] and its spectrum is flat. Keeping a first
    # difference against phase 0 would add a second step of about 0x8000.
    assert model.phase_differences([0x4001, 0x4001, 0x4011]) == [0, 16]
    samples = [(-20000, 0, 0, 20000)] + [(0, 20000, 0, 20000)] * (model.samples_per_run(1) - 1)
    sums = model.run_spectra(samples, [0xFFFF] * model.POINTS, 1)
    assert sums[0][0] > 0
    assert all(row == sums[0] for row in sums)


def test_segments_overlap_by_half():
    # One frequency step at sample 300 lies in segments 0 and 1 but not 2
    segments = 3
    samples = [(20000, 0, 20000, 0)] * 301 + [(0, 20000, 20000, 0)] * 800
    step = model.cordic_phase(0, 20000) - model.cordic_phase(20000, 0)
    sums = model.run_spectra(samples[:model.samples_per_run(segments)],
                             [0xFFFF] * model.POINTS, segments)
    single = ((step * 0xFFFF + 128) >> 8) / 8192
    for sxx, syy, re_sxy, im_sxy in sums:
        assert abs(sxx - 2 * single ** 2) <= 0.01 * single ** 2
        assert syy == re_sxy == im_sxy == 0


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------
CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


def read_hex(path, digits):
    lines = path.read_text().split()
    assert all(len(line) == digits for line in lines)
    return [int(line, 16) for line in lines]


@pytest.mark.parametrize("name", ["workload", "stalls", "limits", "constant"])
def test_case_files_match_model(name):
    segments, count, iterations = read_hex(CASES / name / "meta.hex", 8)
    words = read_hex(CASES / name / "iq.hex", 16)
    window = read_hex(CASES / name / "window.hex", 4)
    expected = read_hex(CASES / name / "expected.hex", 16)
    assert count == len(words) == model.samples_per_run(segments, iterations)
    assert len(window) == model.POINTS and len(expected) == 4 * model.BINS

    samples = [tuple(model.to_signed(word >> (16 * lane), 16) for lane in range(4))
               for word in words]
    sums = model.run_spectra(samples, window, segments, iterations)
    assert [value for row in sums for value in row] == expected
