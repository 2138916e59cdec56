# Admission and lane timing estimate for the documents

import sys
from collections import deque

from model.dlf_model import LANES, VALID_TAGS, passes

BAND_STAGES = (3, 2, 1, 1, 2, 3)
ADMISSION_STAGES = 1
LANE_INPUT_STAGES = 1
PREFETCH_CYCLES = 4
WAIT_ALLOWANCE = 14
LANE_FIXED_CYCLES = 18
COLLECTOR_INPUT_STAGES = 1
LANE_SLOTS = 8
BUFFER_ENTRIES = 3


def always(edge):
    return True


def arrival_offset(lane):
    return ADMISSION_STAGES + BAND_STAGES[lane] + LANE_INPUT_STAGES


def latency_bound(multipliers):
    return 48 + passes(multipliers)


class Collector:

    def __init__(self, ready):
        self.ready = ready
        self.queues = [deque() for _ in range(LANES)]
        self.pointer = 0
        self.port = None
        self.max_wait = 0
        self.max_depth = 0

    def step(self, edge, arrivals):
        accepted = []

        # take the port register
        if self.port is not None and self.port[1] < edge and self.ready(edge):
            accepted.append(self.port[0])
            self.port = None

        # load the port from one lane's FIFO head, round robin from the lane after the last grant
        if self.port is None:
            for offset in range(LANES):
                lane = (self.pointer + offset) % LANES
                queue = self.queues[lane]
                if queue and queue[0][1] < edge:
                    index, written = queue.popleft()
                    self.port = (index, edge)
                    self.pointer = (lane + 1) % LANES
                    self.max_wait = max(self.max_wait, edge - written - 1)
                    break

        # write the lane FIFOs
        for lane, index in arrivals:
            self.queues[lane].append((index, edge))
            self.max_depth = max(self.max_depth, len(self.queues[lane]))
            if len(self.queues[lane]) > LANE_SLOTS:
                raise RuntimeError(f'FIFO overflow of lane {lane} at edge {edge}')
        return accepted


def simulate(tags, multipliers=12, nco_ready=always, meas_ready=always, max_edges=None):
    period = passes(multipliers)
    if max_edges is None:
        max_edges = 100 * (len(tags) * period + 1000)

    free = [0] * LANES
    loads = {}
    records = []
    updates = Collector(nco_ready)
    measurements = Collector(meas_ready)
    reserved_updates = [0] * LANES
    reserved_measurements = [0] * LANES
    max_reserved = 0
    ready_low = 0
    outstanding = 0
    ready = True
    next_beat = 0
    edge = 0

    while next_beat < len(tags) or outstanding:
        if edge >= max_edges:
            raise RuntimeError(f'no progress after {max_edges} edges')

        # collectors and ports
        arrivals = loads.pop(edge, [])
        for index in updates.step(edge, arrivals):
            records[index]['update'] = edge
            reserved_updates[records[index]['lane']] -= 1
            if records[index]['measurement'] is not None:
                outstanding -= 1
        for index in measurements.step(edge, arrivals):
            records[index]['measurement'] = edge
            reserved_measurements[records[index]['lane']] -= 1
            if records[index]['update'] is not None:
                outstanding -= 1

        # accept a beat and admit it to its lane
        if not ready and next_beat < len(tags):
            ready_low += 1
        if ready and next_beat < len(tags):
            tag = tags[next_beat]
            record = {'tag': tag, 'lane': None, 'accept': edge, 'arrive': None, 'start': None,
                      'update': None, 'measurement': None}
            if tag < VALID_TAGS:
                lane = tag % LANES
                arrive = edge + arrival_offset(lane)
                start = max(arrive + PREFETCH_CYCLES, free[lane])
                free[lane] = start + period
                output = start + period + LANE_FIXED_CYCLES
                loads.setdefault(output + BAND_STAGES[lane] + COLLECTOR_INPUT_STAGES, []).append((lane, len(records)))
                record.update(lane=lane, arrive=arrive, start=start)
                reserved_updates[lane] += 1
                reserved_measurements[lane] += 1
                outstanding += 1
            records.append(record)
            next_beat += 1
        max_reserved = max(max_reserved, *reserved_updates, *reserved_measurements)

        # register tap_ready for the next cycle
        ready = True
        for lane in range(LANES):
            if reserved_updates[lane] >= LANE_SLOTS or reserved_measurements[lane] >= LANE_SLOTS:
                ready = False
            arrive = edge + 1 + arrival_offset(lane)
            if max(PREFETCH_CYCLES, free[lane] - arrive) > WAIT_ALLOWANCE:
                ready = False
        edge += 1

    return summarize(records, period, updates, measurements, max_reserved, ready_low)


def summarize(records, period, updates, measurements, max_reserved, ready_low):
    valid = [r for r in records if r['lane'] is not None]
    first = records[0]['accept'] if records else 0
    last = max([r['accept'] for r in records] + [max(r['update'], r['measurement']) for r in valid], default=0)

    # count vectors held in each lane from arrival to the end of their passes
    max_buffer = 0
    for lane in range(LANES):
        events = []
        for r in valid:
            if r['lane'] == lane:
                events.append((r['arrive'], 1))
                events.append((r['start'] + period, -1))
        held = 0
        for _, step in sorted(events):
            held += step
            max_buffer = max(max_buffer, held)

    return {
        'passes': period,
        'epoch_cycles': last - first,
        'max_update_latency': max((r['update'] - r['accept'] for r in valid), default=0),
        'max_measurement_latency': max((r['measurement'] - r['accept'] for r in valid), default=0),
        'max_wait': max((r['start'] - r['arrive'] for r in valid), default=0),
        'max_buffer': max_buffer,
        'max_reserved': max_reserved,
        'max_collector_wait': max(updates.max_wait, measurements.max_wait),
        'max_fifo_depth': max(updates.max_depth, measurements.max_depth),
        'ready_low_cycles': ready_low,
        'records': records,
    }


def burst_timing(tags, multipliers=12, nco_ready=always):
    result = simulate(tags, multipliers, nco_ready)
    return result['epoch_cycles'], result['max_update_latency']


def main():
    workloads = (
        ('tag order', list(range(VALID_TAGS))),
        ('lane 0 only', list(range(0, VALID_TAGS, LANES))),
        ('lane 2 only', list(range(2, VALID_TAGS, LANES))),
    )
    header = f'{"workload":<12} {"M":>3} {"P":>3} {"epoch":>6} {"latency":>8} {"bound":>6} {"wait":>5} {"buffer":>7} {"in flight":>10}'
    print(header)
    failures = 0
    for name, tags in workloads:
        for multipliers in range(12, 17):
            result = simulate(tags, multipliers)
            bound = latency_bound(multipliers)
            if result['max_update_latency'] > bound or result['max_buffer'] > BUFFER_ENTRIES:
                failures += 1
            print(f'{name:<12} {multipliers:>3} {result["passes"]:>3} {result["epoch_cycles"]:>6} '
                  f'{result["max_update_latency"]:>8} {bound:>6} {result["max_wait"]:>5} '
                  f'{result["max_buffer"]:>7} {result["max_reserved"]:>10}', flush=True)
    print('timing estimate ' + ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
