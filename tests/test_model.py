# Reference model tests

import copy
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.dlf_model import (  # noqa: E402
    INT32_MAX, INT32_MIN, Engine, disc, lane_vector, norm, pack_beat, pack_gains,
    pack_measurement, smooth, term, unpack_beat, unpack_measurement,
)
from model.timing import burst_timing, latency_bound, simulate  # noqa: E402

ZERO_TAPS = [(0, 0)] * 16
ZERO_GAINS = (0, 0, 0, 0, 0)
ZERO_STATE = (0, 0, 0)
ZERO_MAGS = [0] * 16


def taps_with(entries):
    taps = list(ZERO_TAPS)
    for k, value in entries.items():
        taps[k] = value
    return taps


def weights_with(entries):
    weights = [[0] * 16 for _ in range(4)]
    for (s, k), value in entries.items():
        weights[s][k] = value
    return weights


def memories(engine):
    return copy.deepcopy((engine.weight_macros, engine.magnitude_macros, engine.state_macros,
                          engine.gain_registers, engine.dropped))


# Lane arithmetic

def test_single_prompt_tap():
    taps = taps_with({3: (100, 0)})
    weights = weights_with({(2, 3): 2})
    result = lane_vector(taps, weights, ZERO_GAINS, (5, -7, 3), ZERO_MAGS)
    assert result['sums'][(2, 'I')] == 200
    assert result['sums'][(2, 'Q')] == 0
    assert result['sums'][(0, 'I')] == 0
    assert result['exponent'] == 0
    assert result['x'][(2, 'I')] == 200
    assert result['pw'] == 40000
    assert result['nc'] == 0
    assert result['np'] == 0
    assert (result['dc'], result['dp']) == (0, 0)
    assert result['lock'] == 0
    assert (result['ci'], result['code_rate']) == (5, 5)
    assert (result['c2'], result['c1'], result['carr_rate']) == (3, -4, -4)
    assert result['mags'][3] == 6
    assert sum(result['mags']) == 6
    assert (result['slope_early'], result['slope_late']) == (-6, 0)


def test_code_discriminator_saturates():
    taps = taps_with({0: (1000, 0)})
    weights = weights_with({(0, 0): 3, (2, 0): 2})
    result = lane_vector(taps, weights, (4, 8, 0, 0, 0), ZERO_STATE, ZERO_MAGS)
    assert result['pw'] == 4000000
    assert result['nc'] == 6000000
    assert result['dc'] == 32767
    assert result['dp'] == 0
    assert result['lock'] == 0b101
    assert result['ci'] == 8388352
    assert result['code_rate'] == 142601984
    assert (result['c1'], result['c2'], result['carr_rate']) == (0, 0, 0)


def test_division_floors_the_magnitude():
    taps = taps_with({0: (3, 1), 1: (1, 0)})
    weights = weights_with({(0, 1): -1, (2, 0): 1})
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert result['sums'][(0, 'I')] == -1
    assert result['pw'] == 10
    assert result['nc'] == -3
    assert result['np'] == 3
    assert result['dc'] == -9830
    assert result['dp'] == 9830
    assert result['ci'] == -644218880
    assert result['code_rate'] == -1288437760
    assert result['c2'] == 644218880
    assert result['c1'] == 1288437760
    assert result['carr_rate'] == 1932656640


def test_divider_rule():
    assert norm(5, 0) == 0
    assert norm(10, 10) == 32767
    assert disc(-10, 10) == -32767
    assert disc(-11, 10) == -32767
    assert norm(9, 10) == 29491
    assert disc(-9, 10) == -29491
    assert disc(1, 1 << 31) == 0
    assert disc((1 << 31) - 1, 1 << 31) == 32767


def test_zero_power_gives_zero_discriminators():
    taps = [(1000, -1000)] * 16
    weights = [[5] * 16, [7] * 16, [0] * 16, [0] * 16]
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert result['pw'] == 0
    assert (result['dc'], result['dp'], result['lock']) == (0, 0, 0)


def test_exponent_at_16_bit_boundary():
    negative = lane_vector(taps_with({0: (-32768, 0)}), weights_with({(2, 0): 1}), ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert negative['exponent'] == 0
    assert negative['x'][(2, 'I')] == -32768

    positive = lane_vector(taps_with({0: (-32768, 0)}), weights_with({(2, 0): -1}), ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert positive['exponent'] == 1
    assert positive['x'][(2, 'I')] == 16384

    below = lane_vector(taps_with({0: (-32768, 0), 1: (-1, 0)}), weights_with({(2, 0): 1, (2, 1): 1}),
                        ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert below['sums'][(2, 'I')] == -32769
    assert below['exponent'] == 1
    assert below['x'][(2, 'I')] == -16385


def test_exponent_of_largest_sums():
    taps = [(-32768, -32768)] * 16
    weights = [[0] * 16, [0] * 16, [-32768] * 16, [0] * 16]
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert result['sums'][(2, 'I')] == 1 << 34
    assert result['exponent'] == 20
    assert result['x'][(2, 'Q')] == 16384
    assert result['pw'] == 1 << 29
    assert result['np'] == 1 << 28
    assert result['dp'] == 16384
    assert result['dc'] == 0
    assert result['lock'] == 0b011


def test_slope_set_shares_the_exponent():
    taps = taps_with({0: (1000, 0)})
    weights = weights_with({(2, 0): 1, (3, 0): 32767})
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    assert result['sums'][(3, 'I')] == 32767000
    assert result['exponent'] == 10
    assert result['x'][(2, 'I')] == 0
    assert result['x'][(3, 'I')] == 31999
    assert result['pw'] == 0


def test_lock_thresholds():
    def lock_of(taps, weights):
        return lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, ZERO_MAGS)

    present = lock_of(taps_with({0: (1024, 0)}), weights_with({(2, 0): 1}))
    assert (present['pw'], present['lock']) == (1 << 20, 0b111)
    absent = lock_of(taps_with({0: (1023, 45)}), weights_with({(2, 0): 1}))
    assert (absent['pw'], absent['lock']) == (1048554, 0)

    code_out = lock_of(taps_with({0: (1024, 0), 1: (64, 0)}), weights_with({(2, 0): 1, (0, 1): 1}))
    assert (code_out['dc'], code_out['lock']) == (2048, 0b101)
    code_in = lock_of(taps_with({0: (1024, 0), 1: (63, 0)}), weights_with({(2, 0): 1, (0, 1): 1}))
    assert (code_in['dc'], code_in['lock']) == (2016, 0b111)

    carrier_out = lock_of(taps_with({0: (71, 1131)}), weights_with({(2, 0): 1}))
    assert (carrier_out['dp'], carrier_out['lock']) == (2048, 0b011)
    carrier_in = lock_of(taps_with({0: (71, 1132)}), weights_with({(2, 0): 1}))
    assert (carrier_in['dp'], carrier_in['lock']) == (2047, 0b111)


def test_gain_term():
    assert term(-1, 31) == -1
    assert term(1, 31) == 0
    assert term(-3, 17) == -2
    assert term(32767, 0) == 2147418112
    assert term(-32767, 0) == -2147418112
    assert term(-32767, 31) == -1


def test_integrators_saturate():
    taps = taps_with({0: (3, -1), 1: (-1, 0)})
    weights = weights_with({(0, 1): -1, (2, 0): 1})
    state = (INT32_MAX - 10, 1 << 30, INT32_MIN + 5)
    result = lane_vector(taps, weights, ZERO_GAINS, state, ZERO_MAGS)
    assert (result['pw'], result['dc'], result['dp']) == (10, 9830, -9830)
    assert result['ci'] == INT32_MAX
    assert result['code_rate'] == INT32_MAX
    assert result['c2'] == INT32_MIN
    assert result['c1'] == -1073741824
    assert result['carr_rate'] == -1717960704


def test_smoothing_floors():
    assert smooth(100, 0) == 87
    assert smooth(0, 32768) == 4096
    assert smooth(65535, 32768) == 61439
    assert smooth(65535, 0) == 57343
    assert smooth(7, 0) == 6


def test_slopes_of_a_ramp():
    taps = [(32 * k, 0) for k in range(16)]
    mags = [16 * k for k in range(16)]
    result = lane_vector(taps, [[0] * 16] * 4, ZERO_GAINS, ZERO_STATE, mags)
    assert result['mags'] == mags
    assert result['slope_early'] == 1344
    assert result['slope_late'] == 1344


def test_slopes_at_full_scale():
    taps = [(0, 0)] * 4 + [(-32768, -32768)] * 8 + [(0, 0)] * 4
    mags = [0] * 4 + [65535] * 8 + [0] * 4
    result = lane_vector(taps, [[0] * 16] * 4, ZERO_GAINS, ZERO_STATE, mags)
    assert result['mags'] == [0] * 4 + [61439] * 8 + [0] * 4
    assert result['slope_early'] == 983024
    assert result['slope_late'] == -983024
    record = unpack_measurement(pack_measurement(7, result))
    assert (record['slope_early'], record['slope_late']) == (983024, -983024)


def test_operands_are_checked():
    with pytest.raises(ValueError):
        lane_vector(taps_with({0: (32768, 0)}), [[0] * 16] * 4, ZERO_GAINS, ZERO_STATE, ZERO_MAGS)
    with pytest.raises(ValueError):
        lane_vector(ZERO_TAPS, [[0] * 16] * 4, (32, 0, 0, 0, 0), ZERO_STATE, ZERO_MAGS)


# Formats

def test_beat_layout():
    taps = taps_with({0: (1, -1), 15: (-32768, 32767)})
    data = pack_beat(taps)
    assert data & 0xFFFFFFFF == 0xFFFF0001
    assert data >> 480 == 0x7FFF8000
    assert (data >> 32) & ((1 << 448) - 1) == 0
    assert unpack_beat(data) == taps


def test_measurement_layout():
    fields = {'lock': 5, 'exponent': 20, 'dc': -1, 'dp': 1, 'power': 0xFFFF, 'ds': -2,
              'slope_early': -1, 'slope_late': (1 << 21) - 1}
    word = pack_measurement(0xABC, fields)
    expected = (0xABC | 5 << 12 | 20 << 15 | 0xFFFF << 20 | 1 << 36 | 0xFFFF << 52 | 0xFFFE << 68
                | 0x3FFFFF << 84 | 0x1FFFFF << 106)
    assert word == expected
    assert unpack_measurement(word) == dict(fields, tag=0xABC)
    with pytest.raises(ValueError):
        pack_measurement(0, dict(fields, slope_late=1 << 21))


def test_slope_discriminator_and_power_field():
    taps = taps_with({0: (1000, 0)})
    weights = weights_with({(2, 0): 2, (3, 0): 1})
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, [0] * 16)
    assert (result['pw'], result['ns'], result['ds'], result['power']) == (4000000, 2000000, 16384, 122)
    weights = weights_with({(2, 0): 1, (3, 0): -1})
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, [0] * 16)
    assert (result['ns'], result['ds']) == (-1000000, -32767)
    taps = taps_with({0: (-32768, -32768)})
    weights = weights_with({(2, 0): 1})
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, [0] * 16)
    assert (result['pw'], result['power']) == (1 << 31, 0xFFFF)


def test_measurement_round_trip():
    taps = taps_with({0: (3, -1), 1: (-1, 0), 9: (-200, 50)})
    weights = weights_with({(0, 1): -1, (2, 0): 1})
    result = lane_vector(taps, weights, ZERO_GAINS, ZERO_STATE, [40000] * 16)
    record = unpack_measurement(pack_measurement(3071, result))
    assert record['tag'] == 3071
    for name in ('lock', 'exponent', 'dc', 'dp', 'power', 'ds', 'slope_early', 'slope_late'):
        assert record[name] == result[name]


# Address map

def test_top_registers():
    engine = Engine()
    assert engine.axi_read(0x3F000) == (0x444C4601, 'OKAY')
    assert engine.axi_read(0x3F004) == (0x6B0C, 'OKAY')
    assert engine.axi_read(0x3F008) == (0, 'OKAY')
    assert engine.axi_read(0x3F00C) == (0, 'SLVERR')
    assert engine.axi_write(0x3F00C, 1) == 'SLVERR'
    assert engine.axi_read(0x3F003) == (0x444C4601, 'OKAY')
    assert Engine(16).axi_read(0x3F004) == (0x6810, 'OKAY')
    assert engine.axi_write(0x3F000, 0) == 'OKAY'
    assert engine.axi_read(0x3F000) == (0x444C4601, 'OKAY')
    with pytest.raises(ValueError):
        Engine(11)


def test_last_word_of_every_memory():
    engine = Engine()
    assert engine.axi_write(0x28FFC, 0x80017FFF) == 'OKAY'
    assert engine.axi_write(0x2901C, 0xFFFFFFFF) == 'OKAY'
    assert engine.axi_write(0x2BFFC, 0xFFFFFFFF) == 'OKAY'
    assert engine.axi_write(0x2BFF8, 0x89ABCDEF) == 'OKAY'
    assert engine.axi_write(0x2FFFC, 0x1234ABCD) == 'OKAY'

    assert engine.axi_read(0x28FFC) == (0x80017FFF, 'OKAY')
    assert engine.weight(5, 31, 3, 14) == 32767
    assert engine.weight(5, 31, 3, 15) == -32767
    assert engine.weight_macros[5][1][63] == 0x80017FFF << 224

    assert engine.axi_read(0x2901C) == (0x01FFFFFF, 'OKAY')
    assert engine.gain_set(5, 7) == (31, 31, 31, 31, 31)

    assert engine.axi_read(0x2BFFC) == (0xFF, 'OKAY')
    assert engine.axi_read(0x2BFF8) == (0x89ABCDEF, 'OKAY')
    state = engine.filter_state(5, 511)
    assert (state['profile'], state['gain_set'], state['lock'], state['c2']) == (31, 7, 0, -1985229329)
    assert engine.state_macros[5][1][255] == (0xFF << 96) | (0x89ABCDEF << 64)

    assert engine.axi_read(0x2FFFC) == (0x1234ABCD, 'OKAY')
    assert engine.magnitudes(5, 511)[14:] == [0xABCD, 0x1234]
    assert engine.magnitude_macros[5][3][255] == 0x1234ABCD << 96

    for lane in range(5):
        assert engine.weight(lane, 31, 3, 15) == 0
        assert engine.filter_state_word(lane, 511) == 0


def test_first_words_and_channel_halves():
    engine = Engine()
    assert engine.axi_write(0x00000, 0x00020001) == 'OKAY'
    assert engine.axi_write(0x04000, 0x0000FFFF) == 'OKAY'
    assert engine.axi_write(0x04000 + (256 * 8 + 4) * 4, 0x00070008) == 'OKAY'
    assert engine.axi_write(0x02000 + 256 * 16, 0x11111111) == 'OKAY'
    assert engine.weight(0, 0, 0, 0) == 1
    assert engine.weight(0, 0, 0, 1) == 2
    assert engine.magnitudes(0, 0)[0] == 65535
    assert engine.magnitude_macros[0][3][0] == 0x00070008
    assert engine.magnitudes(0, 256)[8:10] == [8, 7]
    assert engine.state_macros[0][1][0] == 0x11111111
    assert engine.filter_state(0, 256)['ci'] == 0x11111111


def test_sets_and_halves_in_their_macros():
    engine = Engine()
    engine.axi_write(((5 * 4 + 1) * 8 + 2) * 4, 0x00010002)
    engine.axi_write(((5 * 4 + 2) * 8 + 0) * 4, 0x00030004)
    assert engine.weight_macros[0][0][11] == 0x00010002 << 64
    assert engine.weight_macros[0][1][10] == 0x00030004
    assert engine.weight(0, 5, 1, 4) == 2
    assert engine.weight(0, 5, 2, 1) == 3

    engine.axi_write(0x4000 + (3 * 8 + 5) * 4, 0x00060005)
    engine.axi_write(0x4000 + (300 * 8 + 1) * 4, 0x00080007)
    assert engine.magnitude_macros[0][1][3] == 0x00060005 << 32
    assert engine.magnitude_macros[0][2][44] == 0x00080007 << 32
    assert engine.magnitudes(0, 3)[10:12] == [5, 6]
    assert engine.magnitudes(0, 300)[2:4] == [7, 8]


def test_unmapped_addresses():
    engine = Engine()
    engine.axi_write(0x31000, 0x1234)
    before = memories(engine)
    for address in (0x01024, 0x01FFC, 0x09024, 0x29024, 0x31024, 0x31FFC, 0x32000,
                    0x3EFFC, 0x3F010, 0x3FFFC):
        assert engine.axi_read(address) == (0, 'SLVERR')
        assert engine.axi_write(address, 0xFFFFFFFF) == 'SLVERR'
    assert memories(engine) == before
    with pytest.raises(ValueError):
        engine.axi_read(0x40000)


def test_broadcast_window():
    engine = Engine()
    assert engine.axi_write(0x30FFC, 0x00050004) == 'OKAY'
    assert engine.axi_write(0x31000, pack_gains(1, 2, 3, 4, 5)) == 'OKAY'
    for lane in range(6):
        assert engine.weight(lane, 31, 3, 14) == 4
        assert engine.weight(lane, 31, 3, 15) == 5
        assert engine.gain_set(lane, 0) == (1, 2, 3, 4, 5)

    assert engine.axi_write(0x18FFC, 0x7777) == 'OKAY'
    assert engine.axi_read(0x30FFC) == (0x00050004, 'OKAY')
    assert engine.axi_write(0x00FFC, 0x6666) == 'OKAY'
    assert engine.axi_read(0x30FFC) == (0x6666, 'OKAY')
    assert engine.axi_read(0x18FFC) == (0x7777, 'OKAY')
    assert engine.axi_read(0x31020) == (0, 'OKAY')


def test_clear_one_lane_and_all_lanes():
    engine = Engine()
    for lane in (1, 2):
        base = 0x8000 * lane
        engine.axi_write(base + 0x0000, 0x1234)
        engine.axi_write(base + 0x1004, 0x5678)
        engine.axi_write(base + 0x2000, 0xDEADBEEF)
        engine.axi_write(base + 0x200C, 0xE1)
        engine.axi_write(base + 0x7FFC, 0xFFFF)

    assert engine.axi_write(0x8000 + 0x1020, 0) == 'OKAY'
    assert engine.axi_read(0x8000 + 0x1020) == (0, 'OKAY')
    assert engine.axi_read(0x8000 + 0x2000) == (0, 'OKAY')
    assert engine.axi_read(0x8000 + 0x200C) == (0, 'OKAY')
    assert engine.axi_read(0x8000 + 0x7FFC) == (0, 'OKAY')
    assert engine.axi_read(0x8000 + 0x0000) == (0x1234, 'OKAY')
    assert engine.axi_read(0x8000 + 0x1004) == (0x5678, 'OKAY')
    assert engine.axi_read(0x10000 + 0x2000) == (0xDEADBEEF, 'OKAY')
    assert engine.axi_read(0x10000 + 0x7FFC) == (0xFFFF, 'OKAY')

    assert engine.axi_write(0x31020, 0xFFFFFFFF, strb=0) == 'OKAY'
    assert engine.axi_read(0x10000 + 0x2000) == (0, 'OKAY')
    assert engine.axi_read(0x10000 + 0x7FFC) == (0, 'OKAY')
    assert engine.axi_read(0x10000 + 0x1004) == (0x5678, 'OKAY')
    assert all(row == 0 for lane in engine.state_macros for macro in lane for row in macro)
    assert all(row == 0 for lane in engine.magnitude_macros for macro in lane for row in macro)


def test_write_strobes():
    engine = Engine()
    engine.axi_write(0x00040, 0x11223344)
    assert engine.axi_write(0x00040, 0xAABBCCDD, strb=0b0101) == 'OKAY'
    assert engine.axi_read(0x00040) == (0x11BB33DD, 'OKAY')
    assert engine.axi_write(0x00040, 0, strb=0) == 'OKAY'
    assert engine.axi_read(0x00040) == (0x11BB33DD, 'OKAY')

    engine.axi_write(0x01008, 0xFFFFFFFF)
    engine.axi_write(0x01008, 0, strb=0b1000)
    assert engine.axi_read(0x01008) == (0x00FFFFFF, 'OKAY')

    engine.axi_write(0x04008, 0xFFFF0000)
    engine.axi_write(0x04008, 0x00120034, strb=0b0110)
    assert engine.magnitudes(0, 0)[4:6] == [0x0000, 0xFF12]


def test_state_word_3_keeps_lock_flags():
    engine = Engine()
    engine.axi_write(0x00000, 3)
    engine.axi_write(0x00040, 2)
    engine.vector(0, pack_beat(taps_with({0: (1000, 0)})))
    assert engine.axi_read(0x0200C) == (0x500, 'OKAY')

    assert engine.axi_write(0x0200C, 0xFFFFFFFF) == 'OKAY'
    assert engine.axi_read(0x0200C) == (0x5FF, 'OKAY')
    assert engine.axi_write(0x0200C, 0, strb=0b0010) == 'OKAY'
    assert engine.axi_read(0x0200C) == (0x5FF, 'OKAY')
    assert engine.axi_write(0x0200C, 0x00000000, strb=0b0001) == 'OKAY'
    assert engine.axi_read(0x0200C) == (0x500, 'OKAY')
    assert engine.filter_state_word(0, 0) >> 96 == 0x500


def test_dropped_counter():
    engine = Engine()
    beat = pack_beat(ZERO_TAPS)
    assert engine.vector(3072, beat) is None
    assert engine.vector(4095, beat) is None
    assert engine.vector(0, beat) is not None
    assert engine.axi_read(0x3F008) == (2, 'OKAY')
    with pytest.raises(ValueError):
        engine.vector(4096, beat)

    engine.dropped = 0xFFFFFFFF
    engine.vector(3500, beat)
    assert engine.axi_read(0x3F008) == (0, 'OKAY')


def test_core_reset_keeps_memories():
    engine = Engine()
    engine.axi_write(0x3101C, 0x1FFFFFF)
    engine.axi_write(0x00000, 0x7)
    engine.axi_write(0x2A000, 0x99)
    engine.axi_write(0x2C000, 0x55)
    engine.vector(3072, pack_beat(ZERO_TAPS))
    engine.core_reset()
    assert engine.axi_read(0x3F008) == (0, 'OKAY')
    assert all(engine.gain_set(lane, 7) == ZERO_GAINS for lane in range(6))
    assert engine.axi_read(0x00000) == (0x7, 'OKAY')
    assert engine.axi_read(0x2A000) == (0x99, 'OKAY')
    assert engine.axi_read(0x2C000) == (0x55, 'OKAY')


# Vectors through the engine

def test_vector_uses_profile_and_gain_set():
    engine = Engine()
    engine.axi_write(0x08180, 3)
    engine.axi_write(0x081C0, 2)
    engine.axi_write(0x08000 + 0x1018, pack_gains(4, 8, 0, 0, 0))
    engine.axi_write(0x0A02C, 3 | 6 << 5)
    beat = pack_beat(taps_with({0: (1000, 0)}))

    update, measurement = engine.vector(13, beat)
    assert update == (13, 142601984, 0)
    record = unpack_measurement(measurement)
    assert record == {'tag': 13, 'lock': 5, 'exponent': 0, 'dc': 32767, 'dp': 0, 'power': 122,
                      'ds': 0, 'slope_early': -434, 'slope_late': 0}
    assert engine.axi_read(0x0A020) == (8388352, 'OKAY')
    assert engine.axi_read(0x0A02C) == (0x5C3, 'OKAY')
    assert engine.axi_read(0x0C040) == (62, 'OKAY')

    update, measurement = engine.vector(13, beat)
    assert update == (13, 150990336, 0)
    assert engine.axi_read(0x0A020) == (16776704, 'OKAY')
    assert engine.magnitudes(1, 2)[0] == 116

    engine.axi_write(0x08000 + 0x1018, pack_gains(0, 0, 0, 0, 0))
    update, _ = engine.vector(13, beat)
    assert update == (13, 0x7FFFFFFF, 0)
    assert engine.filter_state(1, 2)['ci'] == INT32_MAX


def test_negative_rates_are_unsigned_in_the_update():
    engine = Engine()
    engine.axi_write(0x00000, 0xFFFF0000)
    engine.axi_write(0x00040, 1)
    engine.axi_write(0x01000, pack_gains(0, 31, 0, 0, 31))
    beat = pack_beat(taps_with({0: (3, -1), 1: (1, 0)}))
    update, measurement = engine.vector(1536, beat)
    record = unpack_measurement(measurement)
    assert (record['dc'], record['dp']) == (-9830, -9830)
    assert update == (1536, (-644218881) & 0xFFFFFFFF, (-1288437761) & 0xFFFFFFFF)
    assert engine.filter_state(0, 256)['ci'] == -1
    assert engine.state_macros[0][1][0] & 0xFFFFFFFF == 0xFFFFFFFF
    assert engine.filter_state_word(0, 0) == 0


# Admission and lane timing

def test_single_beat_latency():
    assert burst_timing([0]) == (44, 44)
    assert burst_timing([2]) == (40, 40)
    assert burst_timing([3500]) == (0, 0)


def test_collector_round_robin():
    records = simulate(list(range(6)))['records']
    assert [r['arrive'] for r in records] == [5, 5, 5, 6, 8, 10]
    assert [r['update'] for r in records] == [44, 45, 42, 43, 46, 49]
    assert [r['measurement'] for r in records] == [44, 45, 42, 43, 46, 49]


def test_one_lane_stream_admission():
    records = simulate([0, 6, 12, 18, 24])['records']
    assert [r['accept'] for r in records] == [0, 1, 12, 23, 34]
    assert [r['start'] - r['arrive'] for r in records] == [4, 14, 14, 14, 14]
    assert [r['update'] - r['accept'] for r in records] == [44, 54, 54, 54, 54]


def test_tag_order_burst_meets_the_bounds():
    for multipliers in (12, 16):
        result = simulate(list(range(3072)), multipliers)
        period = result['passes']
        assert result['max_update_latency'] <= latency_bound(multipliers)
        assert result['max_buffer'] <= 3
        assert 512 * period <= result['epoch_cycles'] <= 512 * period + 50
    assert simulate(list(range(3072)), 12)['epoch_cycles'] <= 5760


def test_random_tags_meet_the_bounds():
    generator = random.Random(7)
    for multipliers in (12, 14, 16):
        tags = [generator.choice((generator.randrange(4096), generator.randrange(12)))
                for _ in range(2000)]
        result = simulate(tags, multipliers)
        assert result['max_update_latency'] <= latency_bound(multipliers)
        assert result['max_wait'] <= 14
        assert result['max_buffer'] <= 3
        assert result['max_collector_wait'] <= 5


def test_held_updates_use_the_credits():
    result = simulate(list(range(3072)), 12, nco_ready=lambda edge: not 100 <= edge < 400)
    assert result['max_reserved'] == 8
    assert result['max_fifo_depth'] <= 8
    assert result['max_measurement_latency'] <= latency_bound(12)
    assert all(r['update'] is not None for r in result['records'])
