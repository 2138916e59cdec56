# Engine reference model

LANES = 6
CHANNELS = 512
VALID_TAGS = LANES * CHANNELS
TAPS = 16
SETS = 4
GAIN_SETS = 8

ENGINE_ID = 0x444C4601
ADDRESS_BITS = 18

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
MASK32 = (1 << 32) - 1

NORM_MAX = 32767
PRESENT_POWER = 1 << 20
LOCK_LIMIT = 2048
SLOPE_COEFFICIENTS = (-7, -5, -3, -1, 1, 3, 5, 7)
SLOPE_BITS = 22
POWER_SHIFT = 15
POWER_MAX = (1 << 16) - 1

LOCK_PRESENT = 1
LOCK_CODE = 2
LOCK_CARRIER = 4

# lane map offsets
GAIN_BASE = 0x1000
CLEAR_OFFSET = 0x1020
STATE_BASE = 0x2000
MAGNITUDE_BASE = 0x4000
LANE_SPAN = 0x8000

# top map
BROADCAST_BASE = 0x30000
BROADCAST_SPAN = 0x2000
TOP_BASE = 0x3F000
ID_ADDRESS = 0x3F000
PARAMS_ADDRESS = 0x3F004
DROPPED_ADDRESS = 0x3F008

GAIN_REGISTER_MASK = (1 << 25) - 1
STATE_WORD3_WRITABLE = 0xFF
STATE_WORD3_LOCK = 0x700

MIN_MULTIPLIERS = 12
MAX_MULTIPLIERS = 16

OKAY = 'OKAY'
SLVERR = 'SLVERR'


def passes(multipliers):
    return -(-128 // multipliers)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sat32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def get_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def set_field(word, low, width, value):
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def merge_bytes(old, data, strb):
    merged = old
    for byte in range(4):
        if (strb >> byte) & 1:
            merged = set_field(merged, 8 * byte, 8, data >> (8 * byte))
    return merged


def check_range(name, value, low, high):
    if not isinstance(value, int) or not low <= value <= high:
        raise ValueError(f'{name} = {value!r} is outside {low}..{high}')


# Lane arithmetic

def block_exponent(sums):
    magnitude = 0
    for value in sums:
        magnitude |= value ^ (value >> 39)
    return max(0, magnitude.bit_length() - 15)


def norm(numerator, power):
    if power == 0:
        return 0
    if abs(numerator) >= power:
        return NORM_MAX
    return (abs(numerator) << 15) // power


def disc(numerator, power):
    quotient = norm(numerator, power)
    return -quotient if numerator < 0 else quotient


def term(d, k):
    return to_signed(d << 16, 32) >> k


def smooth(m, mag):
    return m + ((mag - m) >> 3)


def slopes(mags):
    early = sum(c * m for c, m in zip(SLOPE_COEFFICIENTS, mags[:8]))
    late = sum(c * m for c, m in zip(SLOPE_COEFFICIENTS, mags[8:]))
    return early, late


def lane_vector(taps, weights, gains, state, mags):

    # check operands
    if len(taps) != TAPS or len(weights) != SETS or len(mags) != TAPS or len(gains) != 5:
        raise ValueError('expected 16 taps, 4 weight sets, 5 gains and 16 magnitudes')
    for i, q in taps:
        check_range('tap', i, -32768, 32767)
        check_range('tap', q, -32768, 32767)
    for weight_set in weights:
        if len(weight_set) != TAPS:
            raise ValueError('a weight set holds 16 weights')
        for w in weight_set:
            check_range('weight', w, -32768, 32767)
    for k in gains:
        check_range('gain', k, 0, 31)
    for value in state:
        check_range('state', value, INT32_MIN, INT32_MAX)
    for m in mags:
        check_range('magnitude', m, 0, 65535)
    code_k1, code_k2, carr_k1, carr_k2, carr_k3 = gains
    ci, c1, c2 = state

    # multiply array
    sums = {}
    for s in range(SETS):
        sums[(s, 'I')] = to_signed(sum(w * tap[0] for w, tap in zip(weights[s], taps)), 40)
        sums[(s, 'Q')] = to_signed(sum(w * tap[1] for w, tap in zip(weights[s], taps)), 40)

    # operand formation
    exponent = block_exponent(sums.values())
    x = {key: value >> exponent for key, value in sums.items()}
    pw = x[(2, 'I')] ** 2 + x[(2, 'Q')] ** 2
    nc = (x[(0, 'I')] + x[(1, 'I')]) * x[(2, 'I')] + (x[(0, 'Q')] + x[(1, 'Q')]) * x[(2, 'Q')]
    np = x[(2, 'I')] * x[(2, 'Q')]
    ns = x[(3, 'I')] * x[(2, 'I')] + x[(3, 'Q')] * x[(2, 'Q')]

    # divider
    dc = disc(nc, pw)
    dp = disc(np, pw)
    ds = disc(ns, pw)

    # code loop
    ci_new = sat32(ci + term(dc, code_k2))
    code_rate = sat32(ci_new + term(dc, code_k1))

    # carrier loop
    c2_new = sat32(c2 + term(dp, carr_k3))
    c1_new = sat32(c1 + sat32(c2_new + term(dp, carr_k2)))
    carr_rate = sat32(c1_new + term(dp, carr_k1))

    # lock flags
    present = pw >= PRESENT_POWER
    lock = 0
    if present:
        lock |= LOCK_PRESENT
        if abs(dc) < LOCK_LIMIT:
            lock |= LOCK_CODE
        if abs(dp) < LOCK_LIMIT:
            lock |= LOCK_CARRIER

    # slope estimator
    new_mags = [smooth(m, (abs(i) + abs(q)) >> 1) for m, (i, q) in zip(mags, taps)]
    slope_early, slope_late = slopes(new_mags)

    return {
        'sums': sums,
        'exponent': exponent,
        'x': x,
        'pw': pw,
        'nc': nc,
        'np': np,
        'ns': ns,
        'dc': dc,
        'dp': dp,
        'ds': ds,
        'power': min(pw >> POWER_SHIFT, POWER_MAX),
        'lock': lock,
        'ci': ci_new,
        'c1': c1_new,
        'c2': c2_new,
        'code_rate': code_rate,
        'carr_rate': carr_rate,
        'mags': new_mags,
        'slope_early': slope_early,
        'slope_late': slope_late,
    }


# Beat and record formats

def pack_beat(taps):
    if len(taps) != TAPS:
        raise ValueError('a beat holds 16 taps')
    data = 0
    for k, (i, q) in enumerate(taps):
        check_range('tap', i, -32768, 32767)
        check_range('tap', q, -32768, 32767)
        data |= to_unsigned(i, 16) << (32 * k)
        data |= to_unsigned(q, 16) << (32 * k + 16)
    return data


def unpack_beat(data):
    check_range('beat', data, 0, (1 << 512) - 1)
    return [(to_signed(get_field(data, 32 * k, 16), 16), to_signed(get_field(data, 32 * k + 16, 16), 16))
            for k in range(TAPS)]


MEASUREMENT_FIELDS = (
    ('tag', 0, 12, False),
    ('lock', 12, 3, False),
    ('exponent', 15, 5, False),
    ('dc', 20, 16, True),
    ('dp', 36, 16, True),
    ('power', 52, 16, False),
    ('ds', 68, 16, True),
    ('slope_early', 84, SLOPE_BITS, True),
    ('slope_late', 106, SLOPE_BITS, True),
)


def pack_measurement(tag, result):
    values = dict(result)
    values['tag'] = tag
    word = 0
    for name, low, width, signed in MEASUREMENT_FIELDS:
        value = values[name]
        if signed:
            check_range(name, value, -(1 << (width - 1)), (1 << (width - 1)) - 1)
        else:
            check_range(name, value, 0, (1 << width) - 1)
        word |= to_unsigned(value, width) << low
    return word


def unpack_measurement(word):
    check_range('measurement', word, 0, (1 << 128) - 1)
    record = {}
    for name, low, width, signed in MEASUREMENT_FIELDS:
        value = get_field(word, low, width)
        record[name] = to_signed(value, width) if signed else value
    return record


def pack_gains(code_k1, code_k2, carr_k1, carr_k2, carr_k3):
    fields = (code_k1, code_k2, carr_k1, carr_k2, carr_k3)
    register = 0
    for index, k in enumerate(fields):
        check_range('gain', k, 0, 31)
        register |= k << (5 * index)
    return register


def unpack_gains(register):
    return tuple(get_field(register, 5 * index, 5) for index in range(5))


# Engine with its memories

class Engine:

    def __init__(self, multipliers=12):
        check_range('multipliers', multipliers, MIN_MULTIPLIERS, MAX_MULTIPLIERS)
        self.multipliers = multipliers
        self.passes = passes(multipliers)
        self.weight_macros = [[[0] * 64 for _ in range(2)] for _ in range(LANES)]
        self.magnitude_macros = [[[0] * 256 for _ in range(4)] for _ in range(LANES)]
        self.state_macros = [[[0] * 256 for _ in range(2)] for _ in range(LANES)]
        self.gain_registers = [[0] * GAIN_SETS for _ in range(LANES)]
        self.dropped = 0

    # resets

    def core_reset(self):
        self.gain_registers = [[0] * GAIN_SETS for _ in range(LANES)]
        self.dropped = 0

    # memory locations

    @staticmethod
    def weight_location(profile, weight_set):
        return weight_set >> 1, profile * 2 + (weight_set & 1)

    @staticmethod
    def state_location(channel):
        return channel >> 8, channel & 255

    @staticmethod
    def magnitude_location(channel, half):
        return 2 * (channel >> 8) + half, channel & 255

    # plain accessors

    def weight(self, lane, profile, weight_set, k):
        macro, row = self.weight_location(profile, weight_set)
        return to_signed(get_field(self.weight_macros[lane][macro][row], 16 * k, 16), 16)

    def weights(self, lane, profile):
        return [[self.weight(lane, profile, s, k) for k in range(TAPS)] for s in range(SETS)]

    def filter_state_word(self, lane, channel):
        macro, row = self.state_location(channel)
        return self.state_macros[lane][macro][row]

    def filter_state(self, lane, channel):
        word = self.filter_state_word(lane, channel)
        return {
            'ci': to_signed(get_field(word, 0, 32), 32),
            'c1': to_signed(get_field(word, 32, 32), 32),
            'c2': to_signed(get_field(word, 64, 32), 32),
            'profile': get_field(word, 96, 5),
            'gain_set': get_field(word, 101, 3),
            'lock': get_field(word, 104, 3),
        }

    def magnitudes(self, lane, channel):
        values = []
        for half in range(2):
            macro, row = self.magnitude_location(channel, half)
            word = self.magnitude_macros[lane][macro][row]
            values += [get_field(word, 16 * t, 16) for t in range(8)]
        return values

    def gain_register(self, lane, g):
        return self.gain_registers[lane][g]

    def gain_set(self, lane, g):
        return unpack_gains(self.gain_registers[lane][g])

    # vector path

    def vector(self, tag, data):
        check_range('tag', tag, 0, (1 << 12) - 1)
        if tag >= VALID_TAGS:
            self.dropped = (self.dropped + 1) & MASK32
            return None
        lane = tag % LANES
        channel = tag // LANES
        taps = unpack_beat(data)

        # prefetch state, weights and gains
        state = self.filter_state(lane, channel)
        weights = self.weights(lane, state['profile'])
        gains = self.gain_set(lane, state['gain_set'])
        mags = self.magnitudes(lane, channel)

        result = lane_vector(taps, weights, gains, (state['ci'], state['c1'], state['c2']), mags)

        # write back filter state
        word = to_unsigned(result['ci'], 32)
        word |= to_unsigned(result['c1'], 32) << 32
        word |= to_unsigned(result['c2'], 32) << 64
        word |= state['profile'] << 96
        word |= state['gain_set'] << 101
        word |= result['lock'] << 104
        macro, row = self.state_location(channel)
        self.state_macros[lane][macro][row] = word

        # write back magnitudes
        for half in range(2):
            macro, row = self.magnitude_location(channel, half)
            packed = 0
            for t in range(8):
                packed |= result['mags'][8 * half + t] << (16 * t)
            self.magnitude_macros[lane][macro][row] = packed

        update = (tag, to_unsigned(result['code_rate'], 32), to_unsigned(result['carr_rate'], 32))
        return update, pack_measurement(tag, result)

    # lane map

    def lane_clear(self, lane):
        self.magnitude_macros[lane] = [[0] * 256 for _ in range(4)]
        self.state_macros[lane] = [[0] * 256 for _ in range(2)]

    def lane_read(self, lane, offset):
        index = offset >> 2
        if offset < GAIN_BASE:
            word, weight_set, profile = index & 7, (index >> 3) & 3, index >> 5
            macro, row = self.weight_location(profile, weight_set)
            return get_field(self.weight_macros[lane][macro][row], 32 * word, 32)
        if offset < CLEAR_OFFSET:
            return self.gain_registers[lane][(offset - GAIN_BASE) >> 2]
        if offset == CLEAR_OFFSET:
            return 0
        if offset < STATE_BASE:
            return None
        if offset < MAGNITUDE_BASE:
            index = (offset - STATE_BASE) >> 2
            word, channel = index & 3, index >> 2
            value = get_field(self.filter_state_word(lane, channel), 32 * word, 32)
            if word == 3:
                value &= STATE_WORD3_WRITABLE | STATE_WORD3_LOCK
            return value
        if offset < LANE_SPAN:
            index = (offset - MAGNITUDE_BASE) >> 2
            word, channel = index & 7, index >> 3
            macro, row = self.magnitude_location(channel, word >> 2)
            return get_field(self.magnitude_macros[lane][macro][row], 32 * (word & 3), 32)
        return None

    def lane_write(self, lane, offset, data, strb):
        index = offset >> 2
        if offset < GAIN_BASE:
            word, weight_set, profile = index & 7, (index >> 3) & 3, index >> 5
            macro, row = self.weight_location(profile, weight_set)
            old_row = self.weight_macros[lane][macro][row]
            merged = merge_bytes(get_field(old_row, 32 * word, 32), data, strb)
            self.weight_macros[lane][macro][row] = set_field(old_row, 32 * word, 32, merged)
            return True
        if offset < CLEAR_OFFSET:
            g = (offset - GAIN_BASE) >> 2
            merged = merge_bytes(self.gain_registers[lane][g], data, strb)
            self.gain_registers[lane][g] = merged & GAIN_REGISTER_MASK
            return True
        if offset == CLEAR_OFFSET:
            self.lane_clear(lane)
            return True
        if offset < STATE_BASE:
            return False
        if offset < MAGNITUDE_BASE:
            index = (offset - STATE_BASE) >> 2
            word, channel = index & 3, index >> 2
            macro, row = self.state_location(channel)
            old_row = self.state_macros[lane][macro][row]
            old_word = get_field(old_row, 32 * word, 32)
            merged = merge_bytes(old_word, data, strb)

            # keep the lock flags and the reserved bits of word 3
            if word == 3:
                merged = (merged & STATE_WORD3_WRITABLE) | (old_word & STATE_WORD3_LOCK)
            self.state_macros[lane][macro][row] = set_field(old_row, 32 * word, 32, merged)
            return True
        if offset < LANE_SPAN:
            index = (offset - MAGNITUDE_BASE) >> 2
            word, channel = index & 7, index >> 3
            macro, row = self.magnitude_location(channel, word >> 2)
            old_row = self.magnitude_macros[lane][macro][row]
            merged = merge_bytes(get_field(old_row, 32 * (word & 3), 32), data, strb)
            self.magnitude_macros[lane][macro][row] = set_field(old_row, 32 * (word & 3), 32, merged)
            return True
        return False

    # top registers

    def params(self):
        return self.multipliers | (self.passes << 8) | (LANES << 12)

    def top_read(self, address):
        if address == ID_ADDRESS:
            return ENGINE_ID
        if address == PARAMS_ADDRESS:
            return self.params()
        return self.dropped

    # AXI4-Lite accesses

    @staticmethod
    def decode(addr):
        check_range('address', addr, 0, (1 << ADDRESS_BITS) - 1)
        addr &= ~3
        if addr < LANES * LANE_SPAN:
            return 'lane', [addr // LANE_SPAN], addr % LANE_SPAN
        if BROADCAST_BASE <= addr < BROADCAST_BASE + BROADCAST_SPAN:
            return 'broadcast', list(range(LANES)), addr - BROADCAST_BASE
        if TOP_BASE <= addr <= DROPPED_ADDRESS:
            return 'top', [], addr
        return 'unmapped', [], addr

    def axi_write(self, addr, data, strb=0xF):
        check_range('data', data, 0, MASK32)
        check_range('strb', strb, 0, 0xF)
        kind, lanes, offset = self.decode(addr)
        if kind == 'top':
            return OKAY
        if kind == 'unmapped':
            return SLVERR
        responses = [self.lane_write(lane, offset, data, strb) for lane in lanes]
        return OKAY if all(responses) else SLVERR

    def axi_read(self, addr):
        kind, lanes, offset = self.decode(addr)
        if kind == 'top':
            return self.top_read(offset), OKAY
        if kind == 'unmapped':
            return 0, SLVERR
        value = self.lane_read(lanes[0], offset)
        if value is None:
            return 0, SLVERR
        return value, OKAY
