#!/usr/bin/env python3
# ============================================================================
# generate_cases.py : writes the testbench cases from the model
# ============================================================================

import argparse
import functools
import math
import random
import sys
import time
from collections import Counter
from pathlib import Path

import spectrum_model as model

REPOSITORY = Path(__file__).resolve().parents[1]
ITERATIONS = model.CORDIC_ITERATIONS

# The extremes of the signed 16-bit frequency sample
FREQUENCY_HIGH = 32767
FREQUENCY_LOW = -32768


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
def hann_window():
    return [round(65535 * 0.5 * (1 - math.cos(2 * math.pi * j / model.POINTS)))
            for j in range(model.POINTS)]


def hamming_window():
    return [round(65535 * (0.54 - 0.46 * math.cos(2 * math.pi * j / model.POINTS)))
            for j in range(model.POINTS)]


def flat_window():
    return [0xFFFF] * model.POINTS


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def clamp16(value):
    return max(-32768, min(32767, round(value)))


def laser_channel(count, rng, common_noise, amplitude, carrier, drift,
                  tones, frequency_noise, iq_noise):
    """I/Q of one heterodyne channel; frequencies in cycles per sample."""
    samples = []
    phase = rng.uniform(0, 2 * math.pi)
    for n in range(count):
        frequency = carrier + drift * n / count
        for tone_frequency, deviation in tones:
            frequency += deviation * math.sin(2 * math.pi * tone_frequency * n)
        frequency += common_noise[n] + rng.gauss(0, frequency_noise)
        phase += 2 * math.pi * frequency
        i = clamp16(amplitude * math.cos(phase) + rng.gauss(0, iq_noise))
        q = clamp16(amplitude * math.sin(phase) + rng.gauss(0, iq_noise))
        samples.append((i, q))
    return samples


def tone_samples(segments, seed, channel0, channel1, common_noise):
    count = model.samples_per_run(segments, ITERATIONS)
    rng = random.Random(seed)
    common = [rng.gauss(0, common_noise) for _ in range(count)]
    first = laser_channel(count, rng, common, **channel0)
    second = laser_channel(count, rng, common, **channel1)
    return [a + b for a, b in zip(first, second)]


# ----------------------------------------------------------------------------
# Exact phases for the limits case
# ----------------------------------------------------------------------------
@functools.lru_cache(maxsize=None)
def point_for_phase(phase):
    """I/Q near radius 32767 whose CORDIC phase is exactly phase, else None."""
    angle = 2 * math.pi * phase / 65536
    for radius in (32767, 32764, 32761):
        for step in range(65):
            offset = (step + 1) // 2 * (1 if step % 2 else -1) / 4
            shifted = angle + 2 * math.pi * offset / 65536
            i = round(radius * math.cos(shifted))
            q = round(radius * math.sin(shifted))
            if model.cordic_phase(i, q, ITERATIONS) == phase:
                return i, q
    return None


def nearest_steps(start_phase, wanted):
    # At fewer than 16 iterations some phase codes are never produced, because
    # no sign sequence of the angle table sums to them. A wanted step whose
    # next phase has no point is moved toward zero by 1 until one has.
    assert point_for_phase(start_phase) is not None
    phases = [start_phase]
    for target in wanted:
        step = target
        while point_for_phase((phases[-1] + step) & 0xFFFF) is None:
            step += -1 if target > 0 else 1
        phases.append((phases[-1] + step) & 0xFFFF)
    return [point_for_phase(phase) for phase in phases]


def limits_targets(segments):
    # Channel 0 alternates between the extremes every 256 samples, so every
    # stage 1 butterfly sees a difference beyond 24 bits. Channel 1 follows it
    # for the first segment, which drives the butterflies into saturation,
    # and then stays at -32768, which drives bin 0 of Y close to -2^19.
    count = model.samples_per_run(segments, ITERATIONS) - 1
    channel0 = [FREQUENCY_HIGH if (m // model.HOP) % 2 == 0 else FREQUENCY_LOW
                for m in range(count)]
    channel1 = [channel0[m] if m < model.POINTS else FREQUENCY_LOW
                for m in range(count)]
    return channel0, channel1


def first_full_step(phase):
    # The first phase at or after phase from which a step of +32,767 lands on
    # a produced code. Below 16 iterations few codes have such a partner (at
    # 14, about 40 of 25,800 at full scale); at 16 it is phase itself.
    while point_for_phase(phase) is None or point_for_phase((phase + FREQUENCY_HIGH) & 0xFFFF) is None:
        phase = (phase + 1) & 0xFFFF
    return phase


def limits_samples(segments):
    channel0, channel1 = limits_targets(segments)
    first = nearest_steps(first_full_step(0x1001), channel0)
    second = nearest_steps(0x9003, channel1)
    return [a + b for a, b in zip(first, second)]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def workload_case():
    segments = 6
    samples = tone_samples(
        segments, seed=1001, common_noise=0.0015,
        channel0=dict(amplitude=24000, carrier=0.021, drift=0.004,
                      tones=[(0.0625, 0.006), (0.171875, 0.002)],
                      frequency_noise=0.001, iq_noise=120),
        channel1=dict(amplitude=21000, carrier=-0.034, drift=-0.003,
                      tones=[(0.109375, 0.004), (0.0625, 0.003)],
                      frequency_noise=0.0015, iq_noise=150))
    return segments, samples, hann_window()


def stalls_case():
    segments = 12
    samples = tone_samples(
        segments, seed=2002, common_noise=0.002,
        channel0=dict(amplitude=30000, carrier=0.047, drift=-0.006,
                      tones=[(0.0234375, 0.01), (0.2109375, 0.001)],
                      frequency_noise=0.002, iq_noise=300),
        channel1=dict(amplitude=15000, carrier=0.012, drift=0.005,
                      tones=[(0.140625, 0.005)],
                      frequency_noise=0.003, iq_noise=200))
    return segments, samples, hamming_window()


def limits_case():
    segments = 3
    return segments, limits_samples(segments), flat_window()


def periodic_samples(segments):
    # 256 samples of two tone channels, repeated: every segment of a run of
    # any length sees the same input, so its sums are S times those of one
    # segment. The long segment-count run of the bench relies on this.
    base = tone_samples(
        1, seed=3003, common_noise=0.001,
        channel0=dict(amplitude=26000, carrier=0.013, drift=0.0,
                      tones=[(0.046875, 0.008), (0.125, 0.002)],
                      frequency_noise=0.001, iq_noise=200),
        channel1=dict(amplitude=18000, carrier=-0.027, drift=0.0,
                      tones=[(0.09375, 0.005)],
                      frequency_noise=0.002, iq_noise=150))[:model.HOP]
    count = model.samples_per_run(segments, ITERATIONS)
    return [base[m % model.HOP] for m in range(count)]


def periodic_case():
    segments = 1
    return segments, periodic_samples(segments), hann_window()


def constant_case():
    segments = 1
    count = model.samples_per_run(segments, ITERATIONS)
    return segments, [(0, 20000, 0, 20000)] * count, flat_window()


CASES = {
    "workload": workload_case,
    "stalls": stalls_case,
    "limits": limits_case,
    "constant": constant_case,
    "periodic": periodic_case,
}


# ----------------------------------------------------------------------------
# Checks of the case contents
# ----------------------------------------------------------------------------
def frequencies_of(samples, channel):
    phases = [model.cordic_phase(s[2 * channel], s[2 * channel + 1], ITERATIONS)
              for s in samples]
    return model.phase_differences(phases)


def check_limits(samples, window, events):
    channel0 = frequencies_of(samples, 0)
    channel1 = frequencies_of(samples, 1)
    assert FREQUENCY_HIGH in channel0 and FREQUENCY_LOW in channel0

    # A 24-bit difference register would wrap in stage 1
    segment = model.window_segment(channel0[:model.POINTS],
                                   channel1[:model.POINTS], window)
    difference = max(abs(segment[j][0] - segment[j + model.HOP][0])
                     for j in range(model.HOP))
    assert difference >= 1 << 23
    assert events["butterfly"] > 0

    # No window output can engage the separation clamp (see the model tests)
    assert events["separation"] == 0


def check_constant(sums):
    assert all(value == 0 for row in sums for value in row)


def check_periodic(window, sums):
    # Three segments of the repeated input give three times the sums of one
    segments = 3
    longer = model.run_spectra(periodic_samples(segments), window, segments,
                               ITERATIONS)
    mask = (1 << 64) - 1
    assert all(value == (segments * single) & mask
               for row, single_row in zip(longer, sums)
               for value, single in zip(row, single_row))
    assert any(value != 0 for row in sums for value in row)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def pack_iq(sample):
    word = 0
    for position, value in enumerate(sample):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, segments, samples, window, sums):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "meta.hex",
                [f"{segments:08x}", f"{len(samples):08x}", f"{ITERATIONS:08x}"])
    write_lines(folder / "iq.hex", [f"{pack_iq(s):016x}" for s in samples])
    write_lines(folder / "window.hex", [f"{w:04x}" for w in window])
    write_lines(folder / "expected.hex",
                [f"{value:016x}" for row in sums for value in row])


def main():
    parser = argparse.ArgumentParser(
        description="Write the testbench cases from the reference model.")
    parser.add_argument("--output", type=Path,
                        default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()

    total_start = time.perf_counter()
    for name, build in CASES.items():
        start = time.perf_counter()
        segments, samples, window = build()
        assert len(samples) == model.samples_per_run(segments, ITERATIONS)

        events = Counter()
        sums = model.run_spectra(samples, window, segments, ITERATIONS, events)
        if name == "limits":
            check_limits(samples, window, events)
        if name == "constant":
            check_constant(sums)
        if name == "periodic":
            check_periodic(window, sums)

        write_case(arguments.output / name, segments, samples, window, sums)
        elapsed = time.perf_counter() - start
        print(f"{name:10s} segments {segments:3d}  samples {len(samples):5d}  "
              f"butterfly saturations {events['butterfly']:5d}  "
              f"separation saturations {events['separation']:3d}  "
              f"{elapsed:6.2f} s")
    print(f"total {time.perf_counter() - total_start:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
