#!/usr/bin/env python3
# Lane unit bench: stimulus, simulation and model comparison

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.dlf_model import Engine, pack_beat, pack_gains  # noqa: E402

LANE_SPAN = 0x8000
CLEAR_WORD = 0x408
GAIN_WORD = 0x400
STATE_WORD = 0x800
MAGNITUDE_WORD = 0x1000
IDLE_CYCLES = 100

# cycles from a request on the configuration port to its first macro access
ACCESS_DELAY = 3


def read_package(path):
    text = Path(path).read_text()
    values = {}
    for name, expression in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*([^;]+);', text):
        values[name] = eval(expression.replace('/', '//'), {}, dict(values))
    return values


def weight_word(profile, weight_set, word):
    return (profile * 4 + weight_set) * 8 + word


def state_word(channel, word):
    return STATE_WORD + channel * 4 + word


def magnitude_word(channel, word):
    return MAGNITUDE_WORD + channel * 8 + word


class Scenario:
    """Command list for the testbench and the same operations in model order."""

    def __init__(self, name, lane, package, seed):
        self.name = name
        self.lane = lane
        self.package = package
        self.passes = package['PASSES']
        self.random = random.Random(seed)
        self.lines = []
        self.operations = []
        self.deferred = []
        self.now = 0
        self.free = -1000
        self.known = True

    # timeline of the ingress model

    def start_of(self, cycle):
        arrive = cycle + 1
        return max(arrive + self.package['PREFETCH_CYCLES'], self.free), arrive

    def admissible(self, cycle):
        start, arrive = self.start_of(cycle)
        return start - arrive <= self.package['WAIT_ALLOWANCE']

    # commands

    def tag(self, channel):
        return channel * 6 + self.lane

    def vector(self, delay, channel, data=None, exact=False):
        if data is None:
            data = self.random_beat()
        cycle = self.now + delay
        start = None
        if self.known:
            while not self.admissible(cycle):
                if exact:
                    raise ValueError(f'{self.name}: vector at {cycle} is not admissible')
                cycle += 1
            start, _ = self.start_of(cycle)
            self.free = start + self.passes
            self.now = cycle
        elif exact:
            raise ValueError(f'{self.name}: exact vector on an unknown timeline')
        self.lines.append(f'V {delay} {self.tag(channel)} {data:0128x} {int(exact)}')
        self.operations.append(('V', self.tag(channel), data))
        for operation in self.deferred:
            self.operations.append(operation)
        self.deferred = []
        return start

    def config(self, delay, write, word, data=0, strb=0xF, exact=False, after_next_vector=False):
        if exact and not self.known:
            raise ValueError(f'{self.name}: exact request on an unknown timeline')
        self.lines.append(f'C {delay} {int(write)} {word:04x} {data:08x} {strb} {int(exact)}')
        operation = ('C', int(write), word, data, strb)
        if after_next_vector:
            self.deferred.append(operation)
        else:
            self.operations.append(operation)
        if exact:
            self.now += delay
        else:
            self.known = False

    def write(self, word, data, strb=0xF, delay=0, **options):
        self.config(delay, True, word, data, strb, **options)

    def read(self, word, delay=0, **options):
        self.config(delay, False, word, **options)

    def sync(self):
        self.lines.append('S')
        self.known = False

    def wait(self, cycles):
        self.lines.append(f'D {cycles}')
        self.now += cycles

    def idle(self):
        """Wait for the configuration path and let the lane drain, so timing is known again."""
        self.sync()
        self.wait(IDLE_CYCLES)
        self.now = 0
        self.free = -1000
        self.known = True

    # data

    def random_beat(self, amplitude=None):
        if amplitude is None:
            amplitude = self.random.choice((40, 600, 9000, 32767))
        taps = [(self.random.randint(-amplitude, amplitude), self.random.randint(-amplitude, amplitude))
                for _ in range(16)]
        return pack_beat(taps)

    def random_word(self):
        return self.random.getrandbits(32)

    def random_selection(self):
        return self.random.randrange(4) | (self.random.randrange(7) << 5)

    # set-up of memories and tables

    def clear(self):
        self.write(CLEAR_WORD, 0)
        self.sync()

    def load_profile(self, profile):
        for weight_set in range(4):
            for word in range(8):
                self.write(weight_word(profile, weight_set, word), self.random_word())

    def load_gains(self):
        for g in range(8):
            fields = [self.random.randint(0, 31) for _ in range(5)]
            self.write(GAIN_WORD + g, pack_gains(*fields))

    def load_channel(self, channel, profile, gain_set):
        for word in range(3):
            self.write(state_word(channel, word), self.random_word())
        self.write(state_word(channel, 3), profile | (gain_set << 5))
        for word in range(8):
            self.write(magnitude_word(channel, word), self.random_word())

    def read_channel(self, channel):
        for word in range(4):
            self.read(state_word(channel, word))
        for word in range(8):
            self.read(magnitude_word(channel, word))

    def setup(self, channels, profiles=4):
        self.clear()
        for profile in range(profiles):
            self.load_profile(profile)
        self.load_gains()
        # gain set 7 and profile 31 stay free for writes during traffic
        for channel in channels:
            self.load_channel(channel, self.random.randrange(profiles), self.random.randrange(7))
        self.idle()

    def stimulus(self):
        return '\n'.join(self.lines) + '\n'


# Scenarios

def start_timing(package, seed):
    scenario = Scenario('start_timing', 0, package, seed)
    channels = [0, 1, 255, 256, 300, 511]
    scenario.setup(channels)
    passes = scenario.passes

    # single vectors start four cycles after arrival
    for channel in channels:
        scenario.vector(40, channel, exact=True)
    scenario.idle()

    # pairs at every gap up to the point where the second no longer waits
    for gap in range(1, passes + 6):
        scenario.vector(0, channels[gap % 6], exact=True)
        exact = scenario.admissible(scenario.now + gap)
        scenario.vector(gap, channels[(gap + 1) % 6], exact=exact)
        scenario.wait(60)

    # a stream at one vector every P cycles runs the array back to back
    for index in range(40):
        scenario.vector(passes, channels[index % 6], exact=True)
    scenario.idle()

    # a stream offered every cycle is held to the wait allowance by the driver
    for index in range(60):
        scenario.vector(1, channels[index % 6])
    scenario.idle()
    for channel in channels:
        scenario.read_channel(channel)
    return scenario, {'arrival_limited': 1, 'array_limited': 1}


def buffer_three(package, seed):
    scenario = Scenario('buffer_three', 5, package, seed)
    channels = [3, 260, 17, 400, 128, 511]
    scenario.setup(channels)
    wait = package['WAIT_ALLOWANCE']
    passes = scenario.passes

    # fill all three entries: two back to back, the third as soon as it may wait
    for round_index in range(12):
        first = scenario.vector(0, channels[round_index % 6], exact=True)
        scenario.vector(1, channels[(round_index + 1) % 6], exact=scenario.admissible(scenario.now + 1))
        third_arrival = first + 2 * passes - wait
        delay = max(third_arrival - 1 - scenario.now, 1)
        scenario.vector(delay, channels[(round_index + 2) % 6], exact=scenario.admissible(scenario.now + delay))
        scenario.vector(passes, channels[(round_index + 3) % 6])
        scenario.wait(40 + round_index)
    scenario.idle()
    for channel in channels:
        scenario.read_channel(channel)
    return scenario, {'buffer_full': 1, 'fetch_delayed': 1}


def config_idle(package, seed):
    scenario = Scenario('config_idle', 2, package, seed)
    rand = scenario.random
    scenario.clear()

    # weights: every set of the first and last profile, partial strobes
    for profile in (0, 31, 17):
        for weight_set in range(4):
            for word in range(8):
                scenario.write(weight_word(profile, weight_set, word), rand.getrandbits(32))
    for strb in range(16):
        scenario.write(weight_word(17, strb % 4, strb % 8), rand.getrandbits(32), strb)
    for profile in (0, 31, 17):
        for weight_set in range(4):
            for word in range(8):
                scenario.read(weight_word(profile, weight_set, word))

    # gain table, with the reserved bits written as ones
    for g in range(8):
        scenario.write(GAIN_WORD + g, 0xFFFFFFFF if g == 7 else rand.getrandbits(32), rand.randrange(16))
        scenario.read(GAIN_WORD + g)

    # filter state and magnitudes of channels on both macros
    for channel in (0, 255, 256, 511, 77):
        for word in range(4):
            scenario.write(state_word(channel, word), rand.getrandbits(32))
            scenario.write(state_word(channel, word), rand.getrandbits(32), rand.randrange(16))
        for word in range(8):
            scenario.write(magnitude_word(channel, word), rand.getrandbits(32))
            scenario.write(magnitude_word(channel, word), rand.getrandbits(32), rand.randrange(16))
        scenario.read_channel(channel)

    # unmapped offsets and the write-only CLEAR
    for word in (0x409, 0x40A, 0x5FF, 0x7FF):
        scenario.read(word)
        scenario.write(word, rand.getrandbits(32))
    scenario.read(CLEAR_WORD)

    # lock flags are read-only: set them with a vector, then write word 3
    scenario.load_profile(0)
    scenario.load_channel(77, 0, 7)
    scenario.write(GAIN_WORD + 7, pack_gains(3, 4, 5, 6, 7))
    scenario.idle()
    scenario.vector(0, 77, scenario.random_beat(32767))
    scenario.idle()
    scenario.read(state_word(77, 3))
    scenario.write(state_word(77, 3), 0xFFFFFFFF)
    scenario.read(state_word(77, 3))
    scenario.read_channel(77)
    return scenario, {}


def config_in_flight(package, seed):
    scenario = Scenario('config_in_flight', 1, package, seed)
    rand = scenario.random
    channels = [5, 200, 301, 444]
    scenario.setup(channels)

    # reads and writes of a channel that has just been sent wait for its write-back
    for channel in channels:
        for delay in (0, 1, 3):
            scenario.vector(0, channel, exact=True)
            scenario.write(state_word(channel, rand.randrange(3)), rand.getrandbits(32), delay=delay)
            scenario.sync()
            scenario.vector(0, channel)
            scenario.read(state_word(channel, 0), delay=2)
            scenario.sync()
            scenario.vector(0, channel)
            scenario.write(magnitude_word(channel, rand.randrange(8)), rand.getrandbits(32), delay=1)
            scenario.sync()
            scenario.vector(0, channel)
            scenario.read(magnitude_word(channel, rand.randrange(8)), delay=delay)
            scenario.idle()

    # a stream of other channels goes on while the access waits
    for channel in channels:
        others = [c for c in channels if c != channel]
        scenario.vector(0, channel, exact=True)
        scenario.write(state_word(channel, 3), scenario.random_selection(), delay=1)
        for index in range(6):
            scenario.vector(scenario.passes, others[index % 3])
        scenario.sync()
        scenario.read(state_word(channel, 3))
        scenario.idle()

    # a vector arriving against the request: before the read, between read and write, after the write;
    # a prefetch read in the arrival cycle blocks the write one cycle later than a staged one
    state_cut = ACCESS_DELAY + (1 if package['PREFETCH_CYCLES'] == 4 else 0)
    for channel in channels:
        for offset in range(ACCESS_DELAY + 3):
            after = offset < state_cut
            scenario.write(state_word(channel, 3), scenario.random_selection(), exact=True,
                           after_next_vector=after)
            scenario.vector(offset, channel, exact=True)
            scenario.idle()
            scenario.write(state_word(channel, rand.randrange(3)), rand.getrandbits(32), exact=True,
                           after_next_vector=after)
            scenario.vector(offset, channel, exact=True)
            scenario.idle()
        for offset in range(ACCESS_DELAY + 2):
            after = offset < ACCESS_DELAY
            scenario.write(magnitude_word(channel, rand.randrange(8)), rand.getrandbits(32), exact=True,
                           after_next_vector=after)
            scenario.vector(offset, channel, exact=True)
            scenario.idle()

    # weights of a profile whose vector has already fetched them, and an unused gain set
    scenario.write(state_word(channels[0], 3), 2 | (1 << 5))
    scenario.idle()
    scenario.vector(0, channels[0], exact=True)
    scenario.write(weight_word(2, 1, 3), rand.getrandbits(32), delay=2, exact=True, after_next_vector=False)
    scenario.write(GAIN_WORD + 6, rand.getrandbits(32))
    scenario.idle()
    scenario.vector(0, channels[0], exact=True)
    scenario.idle()
    for channel in channels:
        scenario.read_channel(channel)
    return scenario, {'config_wait': 1, 'config_retry': 1}


def clear_in_flight(package, seed):
    scenario = Scenario('clear', 3, package, seed)
    channels = [9, 255, 256, 480]
    scenario.setup(channels)

    # clear while vectors are in flight; they finish first
    for delay in (1, 5, 12):
        for index in range(5):
            scenario.vector(1, channels[index % 4])
        scenario.write(CLEAR_WORD, 0, delay=delay)
        scenario.sync()
        for channel in channels:
            scenario.read_channel(channel)
        for word in range(4):
            scenario.read(weight_word(0, word, word))
        scenario.read(GAIN_WORD + 3)
        scenario.load_channel(channels[0], 1, 2)
        scenario.idle()
        scenario.vector(0, channels[0])
        scenario.vector(0, channels[1])
        scenario.idle()
    for channel in channels:
        scenario.read_channel(channel)
    return scenario, {}


def repeat_gaps(package, seed):
    scenario = Scenario('repeat_gaps', 4, package, seed)
    channels = [10, 266, 44, 500]
    scenario.setup(channels)

    # the same tag twice at every gap from 1 to 20
    for gap in range(1, 21):
        channel = channels[gap % 4]
        scenario.vector(0, channel, exact=True)
        scenario.vector(gap, channel, exact=scenario.admissible(scenario.now + gap))
        scenario.wait(60)

    # three of one tag, and a repeated tag between others
    for gap in range(1, 21):
        channel = channels[gap % 4]
        scenario.vector(0, channel)
        scenario.vector(gap, channel)
        scenario.vector(gap, channel)
        scenario.vector(1, channels[(gap + 1) % 4])
        scenario.vector(1, channel)
        scenario.wait(60)
    scenario.idle()
    for channel in channels:
        scenario.read_channel(channel)
    return scenario, {}


def collisions(package, seed):
    scenario = Scenario('collisions', 0, package, seed)
    rand = scenario.random
    low = [2, 40, 130, 255]
    high = [256, 300, 420, 511]
    scenario.setup(low + high)

    # a prefetch on the write-back's macro in the write-back cycle and around it,
    # with the next vector of the same channel or of another one on that macro
    for macro_channels in (low, high, low + high):
        for second_gap in range(1, 13):
            for offset in range(-3, 4):
                first_channel = rand.choice(macro_channels)
                second_channel = first_channel if offset % 2 == 0 else rand.choice(macro_channels)
                first = scenario.vector(0, first_channel, exact=True)
                scenario.vector(second_gap, second_channel, exact=scenario.admissible(scenario.now + second_gap))
                target = first + package['FS_WRITE'] + offset
                delay = target - 1 - scenario.now
                if delay >= 1 and scenario.admissible(scenario.now + delay):
                    scenario.vector(delay, rand.choice(macro_channels), exact=True)
                    if scenario.admissible(scenario.now + 1):
                        scenario.vector(1, rand.choice(macro_channels), exact=True)
                scenario.wait(70)
    scenario.idle()
    for channel in low + high:
        scenario.read_channel(channel)
    expected = {'parked': 1, 'read_delayed': 1}
    if package['FS_WRITE'] - package['FS_READ_OPEN'] > package['PASSES']:
        expected.update({'bypass_after_read': 1, 'bypass_before_read': 1})
    return scenario, expected


def soak(package, seed):
    scenario = Scenario('soak', 0, package, seed)
    rand = scenario.random
    channels = [1, 2, 3, 100, 255, 256, 257, 400, 510, 511]
    scenario.setup(channels)
    locked = None
    for index in range(3000):
        channel = rand.choice(channels)
        if channel == locked:
            scenario.sync()
            locked = None
        scenario.vector(rand.choice((1, 1, 2, 3, 5, 8, 11, 13, 20)), channel)
        choice = rand.random()
        if choice < 0.04 and locked is None:
            locked = rand.choice(channels)
            word = rand.choice((state_word(locked, rand.randrange(4)), magnitude_word(locked, rand.randrange(8))))
            data = scenario.random_selection() if word == state_word(locked, 3) else rand.getrandbits(32)
            scenario.config(rand.randrange(3), rand.random() < 0.6, word, data, rand.randrange(16))
        elif choice < 0.05 and locked is None:
            scenario.write(weight_word(31, rand.randrange(4), rand.randrange(8)), rand.getrandbits(32))
            scenario.read(weight_word(31, rand.randrange(4), rand.randrange(8)))
            scenario.write(GAIN_WORD + 7, rand.getrandbits(32))
    scenario.idle()
    for channel in channels:
        scenario.read_channel(channel)
    return scenario, {'config_wait': 1, 'config_blocked': 1}


SCENARIOS = (start_timing, buffer_three, config_idle, config_in_flight, clear_in_flight, repeat_gaps,
             collisions, soak)


# Model replay

def replay(scenario, multipliers):
    engine = Engine(multipliers)
    base = scenario.lane * LANE_SPAN
    updates = []
    responses = []
    for operation in scenario.operations:
        if operation[0] == 'V':
            _, tag, data = operation
            update, measurement = engine.vector(tag, data)
            updates.append((update[0], update[1], update[2], measurement))
        else:
            _, write, word, data, strb = operation
            address = base + word * 4
            if write:
                response = engine.axi_write(address, data, strb)
                responses.append((1, word, None, int(response != 'OKAY')))
            else:
                value, response = engine.axi_read(address)
                responses.append((0, word, value, int(response != 'OKAY')))
    return updates, responses


def parse_results(path):
    updates = []
    responses = []
    counters = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'U':
            updates.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16)))
        elif fields[0] == 'C':
            responses.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16), int(fields[4])))
        elif fields[0] == 'K':
            counters[fields[1]] = int(fields[2])
    return updates, responses, counters


def compare(scenario, multipliers, results, expected_counters):
    problems = []
    want_updates, want_responses = replay(scenario, multipliers)
    got_updates, got_responses, counters = parse_results(results)

    if len(got_updates) != len(want_updates):
        problems.append(f'{len(got_updates)} updates, expected {len(want_updates)}')
    for index, (got, want) in enumerate(zip(got_updates, want_updates)):
        if got != want:
            problems.append(f'update {index} of tag {want[0]}: got {got[:3]} {got[3]:032x}, '
                            f'expected {want[:3]} {want[3]:032x}')
    if len(got_responses) != len(want_responses):
        problems.append(f'{len(got_responses)} configuration responses, expected {len(want_responses)}')
    for index, (got, want) in enumerate(zip(got_responses, want_responses)):
        if got[0] != want[0] or got[1] != want[1] or got[3] != want[3] or (want[2] is not None and got[2] != want[2]):
            value = 'write' if want[2] is None else f'{want[2]:08x}'
            problems.append(f'response {index} at word {want[1]:04x}: got {got[2]:08x} error {got[3]}, '
                            f'expected {value} error {want[3]}')
    for name, minimum in expected_counters.items():
        if counters.get(name, 0) < minimum:
            problems.append(f'case {name} not reached ({counters.get(name, 0)})')
    if counters.get('errors', 1) != 0:
        problems.append(f'testbench reported {counters.get("errors", "no")} errors')
    return problems[:20], counters, len(want_updates), len(want_responses)


# Build and run

def build(build_dir, rtl_dir, package_text, multipliers, prefetch):
    work = build_dir / (f'm{multipliers}' if prefetch is None else f'm{multipliers}_p{prefetch}')
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # The bench sizes the package for each multiplier count it runs.
    text = re.sub(r'(localparam int MULTIPLIERS = )\d+;', rf'\g<1>{multipliers};', package_text)
    if prefetch is not None:
        text = re.sub(r'(localparam int PREFETCH_CYCLES = )\d+;', rf'\g<1>{prefetch};', text)
    package = work / 'dlf_lane_pkg.sv'
    package.write_text(text)
    lane_files = sorted((rtl_dir / 'lane').glob('dlf_*.sv'))
    sources = [str(package)]
    sources += [str(p) for p in lane_files if p.name.endswith('_pkg.sv') and p.name != 'dlf_lane_pkg.sv']
    sources += sorted(str(p) for p in (rtl_dir / 'common').glob('sram_*.sv'))
    sources += sorted(str(p) for p in (rtl_dir / 'macros').glob('*.sv'))
    sources += [str(p) for p in lane_files if not p.name.endswith('_pkg.sv')]
    sources.append(str(ROOT / 'tests' / 'unit' / 'lane_tb.sv'))
    command = ['verilator', '--binary', '--timing', '--assert', '-j', '4', '--top-module', 'lane_tb',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '--Mdir', str(work / 'obj'), '-o', 'lane_tb'] + sources
    print(f'lane_bench: building M = {multipliers} in {work}', flush=True)
    log = work / 'build.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-4000:])
        raise RuntimeError(f'build failed for M = {multipliers}, see {log}')
    return work


def run(work, scenario, timeout):
    stimulus = work / f'{scenario.name}.stim'
    results = work / f'{scenario.name}.out'
    stimulus.write_text(scenario.stimulus())
    if results.exists():
        results.unlink()
    command = [str(work / 'obj' / 'lane_tb'), f'+stimulus={stimulus}', f'+results={results}']
    log = work / f'{scenario.name}.log'
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    text = log.read_text()
    return result.returncode, results, text


def main():
    parser = argparse.ArgumentParser(description='Run the lane unit bench against the reference model.')
    parser.add_argument('--build-dir', default=str(ROOT / 'build' / 'unit_lane'))
    parser.add_argument('--rtl-dir', default=str(ROOT / 'rtl'))
    parser.add_argument('--multipliers', type=int, nargs='+', default=[12, 16])
    parser.add_argument('--prefetch', type=int, default=None, help='prefetch cycles in place of the package value')
    parser.add_argument('--only', nargs='*', default=None)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=900)
    args = parser.parse_args()

    rtl_dir = Path(args.rtl_dir)
    package_text = (rtl_dir / 'lane' / 'dlf_lane_pkg.sv').read_text()
    if not (rtl_dir / 'lane' / 'dlf_datapath.sv').exists():
        print('lane_bench: FAIL the datapath is missing from', rtl_dir / 'lane')
        print('0 passed, 1 failed')
        return 1

    passed = 0
    failed = 0
    for multipliers in args.multipliers:
        try:
            work = build(Path(args.build_dir), rtl_dir, package_text, multipliers, args.prefetch)
        except RuntimeError as error:
            print(f'lane_bench: FAIL {error}')
            failed += 1
            continue
        package = read_package(work / 'dlf_lane_pkg.sv')
        for index, generator in enumerate(SCENARIOS):
            if args.only and generator.__name__ not in args.only:
                continue
            scenario, expected_counters = generator(package, args.seed * 100 + index)
            label = f'M = {multipliers}, prefetch {package["PREFETCH_CYCLES"]}, {scenario.name}'
            try:
                code, results, log = run(work, scenario, args.timeout)
            except subprocess.TimeoutExpired:
                print(f'lane_bench: FAIL {label}: timed out')
                failed += 1
                continue
            if code != 0 or not results.exists():
                print(f'lane_bench: FAIL {label}: simulation exit {code}')
                print('\n'.join(log.splitlines()[-15:]))
                failed += 1
                continue
            problems, counters, updates, responses = compare(scenario, multipliers, results, expected_counters)
            summary = ', '.join(f'{name} {value}' for name, value in counters.items() if name != 'errors')
            if problems:
                print(f'lane_bench: FAIL {label}')
                for problem in problems:
                    print(f'  {problem}')
                failed += 1
            else:
                print(f'lane_bench: PASS {label}: {updates} updates, {responses} responses match the model')
                passed += 1
            print(f'  {summary}', flush=True)

    print(f'{passed} passed, {failed} failed')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
