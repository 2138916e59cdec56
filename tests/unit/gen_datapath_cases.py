#!/usr/bin/env python3
# Datapath unit cases

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.dlf_model import (  # noqa: E402
    INT32_MAX, INT32_MIN, lane_vector, pack_beat, pack_gains, pack_measurement, to_unsigned,
)

GAIN_SETS = 8
MAX_GAP = 5

# Stimulus record, most significant field first, and its padded width in bits.
STIMULUS_FIELDS = (('gap', 8), ('tag', 12), ('channel', 9), ('profile', 5), ('gain_set', 3),
                   ('gains', 25), ('state', 96), ('mags', 256), ('weights', 1024), ('taps', 512))
EXPECTED_FIELDS = (('code_rate', 32), ('carr_rate', 32), ('measurement', 128), ('state_word', 128),
                   ('mags', 256))


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | to_unsigned(values[name], width)
    return word


def record_digits(fields):
    return (sum(width for _, width in fields) + 3) // 4


def pack_weights(weights):
    word = 0
    for s, weight_set in enumerate(weights):
        for k, w in enumerate(weight_set):
            word |= to_unsigned(w, 16) << (256 * s + 16 * k)
    return word


def pack_mags(mags):
    word = 0
    for k, m in enumerate(mags):
        word |= m << (16 * k)
    return word


def pack_state(state):
    ci, c1, c2 = state
    return (to_unsigned(c2, 32) << 64) | (to_unsigned(c1, 32) << 32) | to_unsigned(ci, 32)


# Vector sources

def random_tap(rng, bits):
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def random_taps(rng):
    bits = rng.randint(1, 16)
    return [(random_tap(rng, bits), random_tap(rng, bits)) for _ in range(16)]


def random_weights(rng):
    bits = rng.randint(1, 16)
    return [[random_tap(rng, bits) for _ in range(16)] for _ in range(4)]


def correlation_taps(rng):
    # triangle around a random peak with a random carrier phase and noise
    peak = rng.uniform(5.0, 10.0)
    amplitude = rng.choice((30, 300, 3000, 30000))
    phase_i = rng.uniform(-1.0, 1.0)
    phase_q = rng.uniform(-1.0, 1.0)
    taps = []
    for k in range(16):
        shape = max(0.0, 1.0 - abs(k - peak) / 4.0)
        noise = amplitude // 20 + 1
        i = int(amplitude * shape * phase_i) + rng.randint(-noise, noise)
        q = int(amplitude * shape * phase_q) + rng.randint(-noise, noise)
        taps.append((max(-32768, min(32767, i)), max(-32768, min(32767, q))))
    return taps


def tracking_weights(rng):
    # early-minus-late, double-delta, prompt and slope profiles around tap 7
    scale = rng.choice((1, 3, 100, 4096, 32767))
    early_late = [0] * 16
    double_delta = [0] * 16
    prompt = [0] * 16
    slope = [0] * 16
    early_late[5], early_late[9] = scale, -scale
    double_delta[6], double_delta[8] = -(scale // 2), scale // 2
    prompt[7] = scale
    for k in range(16):
        slope[k] = max(-32768, min(32767, (k - 7) * scale // 8))
    return [early_late, double_delta, prompt, slope]


def random_state(rng):
    choice = rng.random()
    if choice < 0.2:
        return tuple(rng.choice((INT32_MAX, INT32_MIN, INT32_MAX - 1, INT32_MIN + 1)) for _ in range(3))
    if choice < 0.3:
        return (0, 0, 0)
    return tuple(rng.randint(INT32_MIN, INT32_MAX) for _ in range(3))


def random_mags(rng):
    choice = rng.random()
    if choice < 0.1:
        return [65535] * 16
    if choice < 0.2:
        return [0] * 16
    return [rng.randint(0, 65535) for _ in range(16)]


def random_gains(rng):
    if rng.random() < 0.3:
        return tuple(rng.choice((0, 1, 15, 16, 17, 18, 30, 31)) for _ in range(5))
    return tuple(rng.randint(0, 31) for _ in range(5))


def corner_vectors(rng):
    full = [(32767, 32767)] * 16
    lowest = [(-32768, -32768)] * 16
    mixed = [(32767, -32768)] * 16
    zero = [(0, 0)] * 16
    high_weights = [[32767] * 16 for _ in range(4)]
    low_weights = [[-32768] * 16 for _ in range(4)]
    zero_weights = [[0] * 16 for _ in range(4)]
    cases = [
        (lowest, low_weights),
        (lowest, high_weights),
        (full, high_weights),
        (full, low_weights),
        (mixed, low_weights),
        (mixed, high_weights),
        (zero, high_weights),
        (full, zero_weights),
        (zero, zero_weights),
    ]
    vectors = []
    for taps, weights in cases:
        for state in ((0, 0, 0), (INT32_MAX, INT32_MAX, INT32_MAX), (INT32_MIN, INT32_MIN, INT32_MIN)):
            vectors.append((taps, weights, (0, 0, 0, 0, 0), state, [65535] * 16))
            vectors.append((taps, weights, random_gains(rng), state, [0] * 16))

    # sweep every shift of every gain field with a small and a saturated discriminator
    for field in range(5):
        for k in range(32):
            gains = [rng.randint(0, 31) for _ in range(5)]
            gains[field] = k
            vectors.append((correlation_taps(rng), tracking_weights(rng), tuple(gains),
                            random_state(rng), random_mags(rng)))
            vectors.append((random_taps(rng), random_weights(rng), tuple(gains),
                            random_state(rng), random_mags(rng)))

    # walk the tap amplitude through the block exponent range
    for bits in range(16):
        for sign in (1, -1):
            taps = [(sign * ((1 << bits) - 1), -sign * (1 << bits) // 2)] * 16
            weights = [[rng.choice((32767, -32768, 1))] * 16 for _ in range(4)]
            vectors.append((taps, weights, random_gains(rng), random_state(rng), random_mags(rng)))
    return vectors


def random_vectors(rng, count):
    vectors = []
    for _ in range(count):
        if rng.random() < 0.5:
            taps, weights = correlation_taps(rng), tracking_weights(rng)
        else:
            taps, weights = random_taps(rng), random_weights(rng)
        vectors.append((taps, weights, random_gains(rng), random_state(rng), random_mags(rng)))
    return vectors


def main():
    parser = argparse.ArgumentParser(description='Write stimulus and expected results for the datapath bench.')
    parser.add_argument('--out', default=str(ROOT / 'build' / 'unit'), help='output folder')
    parser.add_argument('--vectors', type=int, default=2000, help='random vectors after the corners')
    parser.add_argument('--seed', type=int, default=1, help='random seed')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = corner_vectors(rng) + random_vectors(rng, args.vectors)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Pick a gain set that the two previous vectors do not use, because the bench
    # loads each vector's gain set at its start while earlier vectors may still read.
    recent = []
    stimulus_lines = []
    expected_lines = []
    exponents = set()
    limited = 0
    saturated = 0
    zero_power = 0
    for index, (taps, weights, gains, state, mags) in enumerate(vectors):
        gain_set = rng.choice([g for g in range(GAIN_SETS) if g not in recent])
        recent = ([gain_set] + recent)[:2]
        tag = rng.randint(0, 3071)
        stimulus = {
            'gap': 0 if index % 3 else rng.randint(0, MAX_GAP),
            'tag': tag,
            'channel': tag // 6,
            'profile': rng.randint(0, 31),
            'gain_set': gain_set,
            'gains': pack_gains(*gains),
            'state': pack_state(state),
            'mags': pack_mags(mags),
            'weights': pack_weights(weights),
            'taps': pack_beat(taps),
        }
        result = lane_vector(taps, weights, gains, state, mags)
        state_word = (result['lock'] << 104) | (gain_set << 101) | (stimulus['profile'] << 96) \
            | pack_state((result['ci'], result['c1'], result['c2']))
        expected = {
            'code_rate': result['code_rate'],
            'carr_rate': result['carr_rate'],
            'measurement': pack_measurement(tag, result),
            'state_word': state_word,
            'mags': pack_mags(result['mags']),
        }
        exponents.add(result['exponent'])
        limited += any(result[name] in (INT32_MAX, INT32_MIN) for name in ('ci', 'c1', 'c2', 'code_rate', 'carr_rate'))
        saturated += any(abs(result[name]) == 32767 for name in ('dc', 'dp', 'ds'))
        zero_power += result['pw'] == 0
        stimulus_lines.append(f'{pack(STIMULUS_FIELDS, stimulus):0{record_digits(STIMULUS_FIELDS)}x}')
        expected_lines.append(f'{pack(EXPECTED_FIELDS, expected):0{record_digits(EXPECTED_FIELDS)}x}')

    (out / 'datapath_stimulus.hex').write_text('\n'.join(stimulus_lines) + '\n')
    (out / 'datapath_expected.hex').write_text('\n'.join(expected_lines) + '\n')
    (out / 'datapath_count.txt').write_text(f'{len(vectors)}\n')
    print(f'gen_datapath_cases: {len(vectors)} vectors written to {out}')
    print(f'gen_datapath_cases: exponents {min(exponents)} to {max(exponents)} ({len(exponents)} values), '
          f'{limited} vectors at a 32-bit limit, {saturated} with a saturated quotient, {zero_power} with zero power')


if __name__ == '__main__':
    main()
