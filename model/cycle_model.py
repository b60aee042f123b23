#!/usr/bin/env python3
"""Cycle model of the voting pipeline, giving vote_cycles_per_hit of a case."""

import argparse
import bisect
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import partridge_model as pm

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

QUEUE_DEPTH = 8
SCAN_CYCLES = 262
# The RTL's scan holds the banks for 257 cycles, and a bank reads again 258 cycles after the
# scan starts. Cases whose vote-cycle counters are checked exactly use these.
SCAN_OWNED_CYCLES = 257
SCAN_RESUME_CYCLES = 258
STALL_FREE = 4
SEED_FIFO_DEPTH = 16
LIST_LATENCY = 2
MARKER = -1

HIT_PERIOD = 10.0
CORE_PERIOD = 7.5
BUSY_MARGIN = 4
FIFO_DEPTH = 256

ROTATIONS = {
    "none": lambda s: 0,
    "slope": lambda s: s & 3,
    "sum": lambda s: ((s & 3) + (s >> 2)) & 3,
    "double": lambda s: ((s & 3) + 2 * (s >> 2)) & 3,
    "difference": lambda s: ((s & 3) - (s >> 2)) & 3,
    "xor": lambda s: (s & 3) ^ (s >> 2),
}


# pairing time
def pairing_cycles(x_peaks, y_peaks, min_overlap, entries):
    if not x_peaks or not y_peaks:
        return 2
    cycle = 0
    port_free = 0
    sent = deque()
    for start in range(0, len(y_peaks), entries):
        block = y_peaks[start:start + entries]
        cycle += len(block) + LIST_LATENCY
        for x in x_peaks:
            matches = sum(1 for y in block if pm.overlap(x, y)[2] >= min_overlap)
            if matches == 0:
                cycle += 1
                continue
            for _ in range(matches):
                while sent and sent[0] <= cycle:
                    sent.popleft()
                # Pairing stalls one entry before the seed FIFO is full.
                while len(sent) >= SEED_FIFO_DEPTH - 1:
                    cycle = max(cycle + 1, sent[0])
                    while sent and sent[0] <= cycle:
                        sent.popleft()
                port_free = max(cycle + 1, port_free) + 4
                sent.append(port_free)
                cycle += 1
    return cycle + 2


class Bank:
    __slots__ = ("queue", "stopped", "last_read", "history", "peak_queue")

    def __init__(self):
        self.queue = deque()
        self.stopped = False
        self.last_read = -10
        self.history = deque(maxlen=3)
        self.peak_queue = 0


class Link:
    """The hit link at full rate with hit_busy, feeding both FIFOs."""

    def __init__(self, words, fifos, reads):
        self.words = words
        self.position = 0
        self.edge = 0
        self.idle = 0
        self.fifos = fifos
        self.reads = reads
        self.written = [0, 0]
        self.busy = False

    def advance(self, cycle):
        while self.edge * HIT_PERIOD <= cycle * CORE_PERIOD:
            self.clock()
            self.edge += 1

    def clock(self):
        # Reads reach the link domain through two synchronizer flops.
        seen_time = (self.edge - 2) * HIT_PERIOD
        seen_cycle = int(seen_time // CORE_PERIOD)
        free = [FIFO_DEPTH - (self.written[view] - bisect.bisect_right(self.reads[view], seen_cycle))
                for view in (0, 1)]
        busy_now = self.busy
        self.busy = min(free) < BUSY_MARGIN + 1

        if self.idle:
            self.idle -= 1
            return
        while self.position < len(self.words) and self.words[self.position] & (1 << 19):
            self.idle = self.words[self.position] & 0xFFFF
            self.position += 1
            if self.idle:
                self.idle -= 1
                return
        if self.position >= len(self.words) or busy_now:
            return

        word = self.words[self.position]
        self.position += 1
        # Written at the next edge and seen by the reader about three core cycles later.
        ready = int(((self.edge + 1) * HIT_PERIOD) // CORE_PERIOD) + 3
        view, end_of_event, _, _ = pm.decode_word(word)
        for target in ((0, 1) if end_of_event else (view,)):
            self.fifos[target].append((ready, word))
            self.written[target] += 1


class View:
    def __init__(self, heights, rotate):
        self.heights = heights
        self.rotate = rotate
        self.fifo = deque()
        self.reads = []
        self.step = 0
        self.next_read = 0
        self.schedule = {}
        self.banks = [Bank() for _ in range(4)]
        self.event = 0
        self.hit_reads = {}
        self.last_write = {}
        self.vote_cache = {}
        self.stall_cycles = 0
        self.distances = [0, 0, 0, 0]

    def groups(self, layer, strip):
        key = (layer, strip)
        if key not in self.vote_cache:
            groups = [[], [], [], []]
            height = self.heights[layer]
            for slope, intercept in pm.hit_votes(strip, height):
                bank = pm.bank_of(slope, intercept, self.rotate)
                groups[slope >> 2].append((bank, pm.address_of(slope, intercept)))
            self.vote_cache[key] = groups
        return self.vote_cache[key]

    def bank_read(self, bank, cycle, address, event):
        for previous_cycle, previous_address in bank.history:
            distance = cycle - previous_cycle
            if previous_address == address and distance <= 3:
                self.distances[distance] += 1
        bank.history.append((cycle, address))
        bank.last_read = cycle
        write = cycle + 3
        if self.last_write.get(event, -1) < write:
            self.last_write[event] = write

    def clock(self, cycle, depth, stall_rule, eoe_slot, read_limit):
        banks = self.banks
        free = [depth - len(bank.queue) for bank in banks]

        # queue heads
        bypass = [False, False, False, False]
        for index, bank in enumerate(banks):
            if bank.stopped:
                continue
            if bank.queue:
                address, event = bank.queue[0]
                if address == MARKER:
                    if bank.last_read + 3 < cycle:
                        bank.stopped = True
                    continue
                bank.queue.popleft()
                self.bank_read(bank, cycle, address, event)
            else:
                bypass[index] = True

        # stall rule
        item = self.schedule.get(self.step)
        if stall_rule == "free":
            stalled = min(free) < STALL_FREE
        else:
            need = [0, 0, 0, 0]
            if item is not None:
                event, votes = item
                if votes is None:
                    need = [1, 1, 1, 1]
                else:
                    for bank, _ in votes:
                        need[bank] += 1
            stalled = any(need[index] > free[index] for index in range(4))
        if stalled:
            self.stall_cycles += 1
            return

        # crossbar
        if item is not None:
            del self.schedule[self.step]
            event, votes = item
            if votes is None:
                for bank in banks:
                    bank.queue.append((MARKER, event))
            else:
                for index, address in votes:
                    if bypass[index]:
                        bypass[index] = False
                        self.bank_read(banks[index], cycle, address, event)
                    else:
                        banks[index].queue.append((address, event))
            for bank in banks:
                if len(bank.queue) > bank.peak_queue:
                    bank.peak_queue = len(bank.queue)

        # FIFO read
        if (self.step >= self.next_read and self.fifo and self.fifo[0][0] <= cycle
                and self.event <= read_limit):
            _, word = self.fifo.popleft()
            self.reads.append(cycle)
            _, end_of_event, layer, strip = pm.decode_word(word)
            if end_of_event:
                self.schedule[self.step + 4] = (self.event, None)
                self.event += 1
                self.next_read = self.step + eoe_slot
            else:
                self.hit_reads.setdefault(self.event, []).append(cycle)
                for group, votes in enumerate(self.groups(layer, strip)):
                    if votes:
                        self.schedule[self.step + 4 + group] = (self.event, votes)
                self.next_read = self.step + 4
        self.step += 1


def simulate(words, heights, events, min_overlap, rotate=pm.rotation, depth=QUEUE_DEPTH,
             stall_rule="free", scan_cycles=SCAN_CYCLES, pair_entries=pm.PAIR_ENTRIES,
             link=False, eoe_slot=4, hold=True, owned_cycles=None):
    """Runs the words of one case and returns the counters and statistics.

    owned_cycles is the part of each scan left out of the counters, all of it by default."""
    views = [View(heights[view], rotate) for view in (0, 1)]
    event_total = sum(1 for word in words if not word & (1 << 19) and word & pm.END_OF_EVENT)

    if link:
        feeder = Link(words, [view.fifo for view in views], [view.reads for view in views])
    else:
        feeder = None
        for word in words:
            if word & (1 << 19):
                continue
            view, end_of_event, _, _ = pm.decode_word(word)
            for target in ((0, 1) if end_of_event else (view,)):
                views[target].fifo.append((0, word))

    scans = []
    scanning = False
    scan_end = 0
    scanned = 0
    pairing_release = 0
    cycle = 0
    limit = 200 * len(words) + 100000
    while True:
        if feeder:
            feeder.advance(cycle)

        if scanning and cycle == scan_end:
            scanning = False
            for view in views:
                for bank in view.banks:
                    address, _ = bank.queue.popleft()
                    assert address == MARKER
                    bank.stopped = False
            event = events[scanned]
            pairing_release = cycle + pairing_cycles(event.peaks[0], event.peaks[1],
                                                     min_overlap, pair_entries)
            scanned += 1
            if scanned == event_total:
                break

        # With hold, a view reads no hit of the next event before the scan has started.
        read_limit = len(scans) if hold else event_total
        for view in views:
            view.clock(cycle, depth, stall_rule, eoe_slot, read_limit)

        if (not scanning and cycle >= pairing_release
                and all(bank.stopped for view in views for bank in view.banks)):
            scanning = True
            scan_end = cycle + 1 + scan_cycles
            scans.append((cycle + 1, cycle + 1 + (scan_cycles if owned_cycles is None else owned_cycles)))

        cycle += 1
        if cycle > limit:
            raise RuntimeError("cycle model did not finish")

    return Result(views, scans, event_total, cycle)


class Result:
    def __init__(self, views, scans, event_total, cycles):
        self.scans = scans
        self.cycles = cycles
        self.scan_starts = [start for start, _ in scans]
        self.counter = []
        self.counter_union = []
        self.event_counts = []
        self.hits = []
        self.stall_cycles = [view.stall_cycles for view in views]
        self.distances = [view.distances[1:] for view in views]
        self.peak_queue = [max(bank.peak_queue for bank in view.banks) for view in views]
        self.hit_reads = [view.hit_reads for view in views]
        self.last_write = [view.last_write for view in views]
        for view in views:
            counts = []
            windows = []
            for event in range(event_total):
                if event not in view.hit_reads:
                    counts.append(0)
                    continue
                # An event whose hits give no valid vote counts its first read
                # only. The specification leaves that case open.
                start = view.hit_reads[event][0]
                end = max(view.last_write.get(event, start), start)
                windows.append((start, end))
                counts.append(self.unscanned(start, end))
            self.event_counts.append(counts)
            self.counter.append(sum(counts))
            self.counter_union.append(self.union(windows))
            self.hits.append(sum(len(reads) for reads in view.hit_reads.values()))

    def unscanned(self, start, end):
        total = end - start + 1
        index = max(bisect.bisect_right(self.scan_starts, start) - 1, 0)
        while index < len(self.scans) and self.scans[index][0] <= end:
            scan_start, scan_end = self.scans[index]
            total -= max(0, min(end + 1, scan_end) - max(start, scan_start))
            index += 1
        return total

    def union(self, windows):
        total = 0
        covered = -1
        for start, end in sorted(windows):
            start = max(start, covered + 1)
            if end >= start:
                total += self.unscanned(start, end)
                covered = end
        return total

    def per_hit(self, union=False):
        counter = self.counter_union if union else self.counter
        return [counter[view] / self.hits[view] if self.hits[view] else 0.0 for view in (0, 1)]

    def figure(self, union=False):
        return max(self.per_hit(union))


# case files
def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(folder):
    registers = [value for value in read_hex(os.path.join(folder, "regs.hex")) if value != 0xFFFFFF]
    words = [value for value in read_hex(os.path.join(folder, "hits.hex")) if value != 0x40000]
    chip = pm.Partridge()
    for value in registers:
        chip.write(value >> 16, value & 0xFFFF)
    for word in words:
        if not word & (1 << 19):
            chip.link_word(word)
    return chip, words


def run_case(folder, **options):
    chip, words = load_case(folder)
    return simulate(words, chip.heights, chip.events, chip.min_overlap, **options)


def sweep(folder):
    rows = []
    for name in ROTATIONS:
        figures = []
        for depth in (4, 6, 8, 12):
            result = run_case(folder, rotate=ROTATIONS[name], depth=depth)
            figures.append(result.figure())
        rows.append((name, figures))
    return rows


def height_sweep(depth=QUEUE_DEPTH, hits=100):
    """Mean and worst figure of one-layer streams over every programmable height."""
    rows = []
    for name in ROTATIONS:
        figures = []
        for height in range(0, 4096, 16):
            chip = pm.Partridge()
            chip.write(pm.HEIGHT_X, height)
            strips = [(height * 7919 + index * 104729) % pm.STRIPS for index in range(hits)]
            words = [pm.hit_word(pm.VIEW_X, 0, strip) for strip in strips] + [pm.END_OF_EVENT]
            for word in words:
                chip.link_word(word)
            result = simulate(words, chip.heights, chip.events, chip.min_overlap,
                              rotate=ROTATIONS[name], depth=depth)
            figures.append(result.figure())
        rows.append((name, sum(figures) / len(figures), max(figures)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", nargs="?", default=os.path.join(REPOSITORY, "tests", "cases", "reference"))
    parser.add_argument("--rotation", default="double", choices=sorted(ROTATIONS))
    parser.add_argument("--depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--stall", default="free", choices=("free", "need"))
    parser.add_argument("--link", action="store_true", help="feed the FIFOs from the link at full rate")
    parser.add_argument("--no-hold", dest="hold", action="store_false",
                        help="read hits of the next event before the scan starts")
    parser.add_argument("--sweep", action="store_true", help="rotations against queue depths")
    parser.add_argument("--heights", action="store_true",
                        help="rotations on one-layer streams over all heights")
    arguments = parser.parse_args()

    if arguments.heights:
        print("rotation     mean    worst")
        for name, mean, worst in height_sweep(arguments.depth):
            print(f"{name:12s} {mean:6.3f} {worst:8.3f}")
        return 0

    if arguments.sweep:
        print("rotation     depth 4  depth 6  depth 8  depth 12")
        for name, figures in sweep(arguments.case):
            print(f"{name:12s} " + " ".join(f"{figure:8.3f}" for figure in figures))
        return 0

    result = run_case(arguments.case, rotate=ROTATIONS[arguments.rotation], depth=arguments.depth,
                      stall_rule=arguments.stall, link=arguments.link, hold=arguments.hold)
    per_hit = result.per_hit()
    union = result.per_hit(union=True)
    print(f"events {len(result.event_counts[0])}  hits X {result.hits[0]}  hits Y {result.hits[1]}")
    print(f"vote cycles X {result.counter[0]}  Y {result.counter[1]}")
    print(f"vote_cycles_per_hit X {per_hit[0]:.3f}  Y {per_hit[1]:.3f}  "
          f"(overlapping windows counted once: X {union[0]:.3f}  Y {union[1]:.3f})")
    print(f"stall cycles X {result.stall_cycles[0]}  Y {result.stall_cycles[1]}  "
          f"deepest queue X {result.peak_queue[0]}  Y {result.peak_queue[1]}")
    print(f"vote_cycles_per_hit {result.figure():.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
