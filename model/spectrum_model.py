# ============================================================================
# spectrum_model.py : bit-exact reference model of the data path
# ============================================================================
import functools
import math

CORDIC_ITERATIONS = 14
POINTS = 512
HOP = 256
BINS = 256


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def saturate(value, bits, events=None, name=None):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    clamped = min(max(value, low), high)
    if events is not None and clamped != value:
        events[name] += 1
    return clamped


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def samples_per_run(segments, iterations=CORDIC_ITERATIONS):
    return HOP * (segments + 1) + iterations + 4


# ----------------------------------------------------------------------------
# CORDIC vectoring
# ----------------------------------------------------------------------------
# Guard bits below the input LSB (x, y) and below the phase LSB (z)
XY_GUARD = 6
Z_GUARD = 7

# x is unsigned 23-bit. y entering iteration i is signed Y_BITS[i] bits,
# which its magnitude bound cannot exceed.
X_BITS = 23
Y_BITS = [23, 23, 23, 22, 21, 20, 19, 18, 17, 16, 15, 14, 13, 12, 11, 10]


@functools.lru_cache(maxsize=None)
def angle_table(iterations, z_guard):
    # Round half up on the float value. No entry lies within 0.01 of a half,
    # so the float rounding cannot move one.
    scale = (1 << (16 + z_guard)) / (2 * math.pi)
    return tuple(math.floor(math.atan(2.0 ** -i) * scale + 0.5)
                 for i in range(iterations))


def atan_table(iterations=CORDIC_ITERATIONS):
    """ATAN[i] in units of 2^-Z_GUARD phase LSB (full circle = 2^(16 + Z_GUARD))."""
    return list(angle_table(iterations, Z_GUARD))


def cordic_phase(i, q, iterations=CORDIC_ITERATIONS, xy_guard=XY_GUARD):
    angle_bits = 16 + Z_GUARD
    angle_mask = (1 << angle_bits) - 1

    # Another x and y guard width moves every register range by as many bits
    extra_bits = xy_guard - XY_GUARD

    # Pre-rotation into the right half-plane
    if i >= 0:
        x, y, z = i, q, 0
    elif q >= 0:
        x, y, z = q, -i, 1 << (angle_bits - 2)
    else:
        x, y, z = -q, i, 3 << (angle_bits - 2)
    x <<= xy_guard
    y <<= xy_guard

    # Vectoring stages
    for stage, angle in enumerate(angle_table(iterations, Z_GUARD)):
        # The magnitude bounds keep x and y inside their registers, so the
        # model checks the range in place of wrapping
        y_bits = Y_BITS[stage] + extra_bits
        assert 0 <= x < (1 << (X_BITS + extra_bits))
        assert -(1 << (y_bits - 1)) <= y < (1 << (y_bits - 1))

        if y >= 0:
            x, y, z = x + (y >> stage), y - (x >> stage), z + angle
        else:
            x, y, z = x - (y >> stage), y + (x >> stage), z - angle
        z &= angle_mask

    # Round half up to the 16-bit phase, modulo 2^16
    half = (1 << Z_GUARD) >> 1
    return ((z + half) >> Z_GUARD) & 0xFFFF


# ----------------------------------------------------------------------------
# Phase difference
# ----------------------------------------------------------------------------
def phase_differences(phases):
    # The first phase of a run only seeds the previous phase, so freq[m]
    # comes from phases m and m + 1.
    return [to_signed(phases[m + 1] - phases[m], 16)
            for m in range(len(phases) - 1)]


# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
def window_segment(freq0, freq1, window):
    segment = []
    for f0, f1, w in zip(freq0, freq1, window):
        real = (f0 * w + 128) >> 8
        imag = (f1 * w + 128) >> 8
        segment.append((real, imag))
    return segment


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------
COSINE = [round(32767 * math.cos(2 * math.pi * k / POINTS)) for k in range(129)]


def twiddle(exponent):
    if exponent <= 128:
        return COSINE[exponent], -COSINE[128 - exponent]
    return -COSINE[256 - exponent], -COSINE[exponent - 128]


def butterfly(a, b, exponent, events=None):
    (ar, ai), (br, bi) = a, b
    upper = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)

    # 25-bit difference
    dr = ar - br
    di = ai - bi

    # W^0 is exact unity and bypasses the multipliers
    if exponent == 0:
        lower_r = (dr + 1) >> 1
        lower_i = (di + 1) >> 1
    else:
        wr, wi = twiddle(exponent)
        lower_r = (dr * wr - di * wi + (1 << 15)) >> 16
        lower_i = (dr * wi + di * wr + (1 << 15)) >> 16

    lower = (saturate(lower_r, 24, events, "butterfly"),
             saturate(lower_i, 24, events, "butterfly"))
    return upper, lower


def fft_dif(segment, events=None):
    """Return the memory image after stage 9: bin k at address bit_reverse(k)."""
    z = list(segment)
    for stage in range(1, 10):
        span = 256 >> (stage - 1)
        for base in range(0, POINTS, 2 * span):
            for j in range(span):
                exponent = j << (stage - 1)
                z[base + j], z[base + j + span] = butterfly(
                    z[base + j], z[base + j + span], exponent, events)
    return z


# ----------------------------------------------------------------------------
# Separation
# ----------------------------------------------------------------------------
def separate(memory, events=None):
    def scale(total):
        return saturate((total + 16) >> 5, 20, events, "separation")

    separated = []
    for k in range(BINS):
        zr, zi = memory[bit_reverse(k)]
        mr, mi = memory[bit_reverse((POINTS - k) % POINTS)]
        separated.append((scale(zr + mr), scale(zi - mi),
                          scale(zi + mi), scale(mr - zr)))
    return separated


# ----------------------------------------------------------------------------
# Accumulation
# ----------------------------------------------------------------------------
def accumulate(sums, separated):
    mask = (1 << 64) - 1
    result = []
    for (sxx, syy, re_sxy, im_sxy), (xr, xi, yr, yi) in zip(sums, separated):
        result.append(((sxx + xr * xr + xi * xi) & mask,
                       (syy + yr * yr + yi * yi) & mask,
                       (re_sxy + xr * yr + xi * yi) & mask,
                       (im_sxy + xi * yr - xr * yi) & mask))
    return result


# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
def run_spectra(samples, window, segments, iterations=CORDIC_ITERATIONS,
                events=None):
    """samples: (I0, Q0, I1, Q1) tuples in the order the run accepts them.

    Returns 256 tuples (Sxx, Syy, ReSxy, ImSxy), each as an unsigned value
    modulo 2^64 (the cross sums in two's complement).
    """
    # The last iterations + 3 accepted samples only push the final frequency
    # sample through the pipeline, so the model stops at the samples it needs.
    needed = HOP * (segments + 1) + 1
    assert len(samples) >= needed
    used = samples[:needed]

    phases0 = [cordic_phase(i0, q0, iterations) for i0, q0, _, _ in used]
    phases1 = [cordic_phase(i1, q1, iterations) for _, _, i1, q1 in used]
    freq0 = phase_differences(phases0)
    freq1 = phase_differences(phases1)

    # The first segment writes without reading, the same as adding to zero
    sums = [(0, 0, 0, 0)] * BINS
    for n in range(segments):
        start = HOP * n
        segment = window_segment(freq0[start:start + POINTS],
                                 freq1[start:start + POINTS], window)
        memory = fft_dif(segment, events)
        sums = accumulate(sums, separate(memory, events))
    return sums

