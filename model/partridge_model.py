"""Reference model of partridge at the level of events, registers and seed words."""

from collections import namedtuple

SLOPE_BINS = 16
INTERCEPT_BINS = 64
LAYERS = 32
REFERENCE_LAYERS = 18
STRIPS = 2048
EMPTY_CELL = 0x03E0
COUNT_MAX = 63
PAIR_ENTRIES = 8

VIEW_X = 0
VIEW_Y = 1

# register map
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
BIST_FAIL = 0x03
THRESHOLD_X = 0x04
THRESHOLD_Y = 0x05
MIN_OVERLAP = 0x06
EVENT_COUNT = 0x08
HIT_COUNT_X = 0x09
HIT_COUNT_Y = 0x0A
SEED_COUNT = 0x0B
PEAK_COUNT_X = 0x0C
PEAK_COUNT_Y = 0x0D
VOTE_CYCLES_X_LO = 0x10
VOTE_CYCLES_X_HI = 0x11
VOTE_CYCLES_Y_LO = 0x12
VOTE_CYCLES_Y_HI = 0x13
HEIGHT_X = 0x40
HEIGHT_Y = 0x60

CHIP_ID = 0x5048
THRESHOLD_RESET = 6
MIN_OVERLAP_RESET = 3

Peak = namedtuple("Peak", "count first last slope intercept")
Seed = namedtuple("Seed", "x y overlap_first overlap_last event")


# hit word
def hit_word(view, layer, strip):
    return (view & 1) << 17 | (layer & 31) << 11 | (strip & 2047)


END_OF_EVENT = 1 << 16


def decode_word(word):
    view = (word >> 17) & 1
    end_of_event = (word >> 16) & 1
    layer = (word >> 11) & 31
    strip = word & 2047
    return view, end_of_event, layer, strip


# geometry
def reference_height(view, layer):
    if layer >= REFERENCE_LAYERS:
        return 0
    base = 64 if view == VIEW_X else 72
    return base + 144 * layer


def reference_heights(view):
    return [reference_height(view, layer) for layer in range(LAYERS)]


# voting arithmetic
def coefficient(slope):
    return 2 * slope - 15


def rotation(slope):
    return ((slope & 3) + 2 * (slope >> 2)) & 3


def vote(strip, height, slope):
    u = 16 * strip - coefficient(slope) * height
    if 0 <= u < 32768:
        return (u >> 9) & 63
    return None


def hit_votes(strip, height):
    votes = []
    for slope in range(SLOPE_BINS):
        intercept = vote(strip, height, slope)
        if intercept is not None:
            votes.append((slope, intercept))
    return votes


def bank_of(slope, intercept, rotate=rotation):
    return (intercept + rotate(slope)) & 3


def address_of(slope, intercept):
    return (slope << 4) | (intercept >> 2)


# accumulator cell
def cell_count(cell):
    return cell >> 10


def cell_first(cell):
    return (cell >> 5) & 31


def cell_last(cell):
    return cell & 31


def update_cell(cell, layer):
    count = min(cell_count(cell) + 1, COUNT_MAX)
    first = min(cell_first(cell), layer)
    last = max(cell_last(cell), layer)
    return count << 10 | first << 5 | last


def empty_grid():
    return [EMPTY_CELL] * (SLOPE_BINS * INTERCEPT_BINS)


# peak rule
def is_peak(counts, slope, intercept, threshold):
    count = counts[slope * INTERCEPT_BINS + intercept]
    if count < threshold:
        return False
    for slope_step in (-1, 0, 1):
        neighbour_slope = slope + slope_step
        if not 0 <= neighbour_slope < SLOPE_BINS:
            continue
        for intercept_step in (-1, 0, 1):
            if slope_step == 0 and intercept_step == 0:
                continue
            neighbour_intercept = intercept + intercept_step
            if not 0 <= neighbour_intercept < INTERCEPT_BINS:
                continue
            other = counts[neighbour_slope * INTERCEPT_BINS + neighbour_intercept]
            earlier = slope_step < 0 or (slope_step == 0 and intercept_step < 0)
            if earlier and count <= other:
                return False
            if not earlier and count < other:
                return False
    return True


def find_peaks(grid, threshold):
    counts = [cell_count(cell) for cell in grid]
    peaks = []
    for slope in range(SLOPE_BINS):
        for intercept in range(INTERCEPT_BINS):
            if is_peak(counts, slope, intercept, threshold):
                cell = grid[slope * INTERCEPT_BINS + intercept]
                peaks.append(Peak(cell_count(cell), cell_first(cell), cell_last(cell),
                                  slope, intercept))
    return peaks


def peak_word(peak):
    return (peak.count << 20 | peak.first << 15 | peak.last << 10
            | peak.slope << 6 | peak.intercept)


# pairing
def overlap(x, y):
    first = max(x.first, y.first)
    last = min(x.last, y.last)
    return first, last, last - first + 1


def pair_peaks(x_peaks, y_peaks, min_overlap, event, entries=PAIR_ENTRIES):
    seeds = []
    if not x_peaks:
        return seeds
    for start in range(0, len(y_peaks), entries):
        block = y_peaks[start:start + entries]
        for x in x_peaks:
            for y in block:
                first, last, shared = overlap(x, y)
                if shared >= min_overlap:
                    seeds.append(Seed(x, y, first, last, event))
    return seeds


def seed_words(seed):
    x, y = seed.x, seed.y
    word0 = x.slope << 12 | x.intercept << 6 | y.slope << 2 | y.intercept >> 4
    word1 = ((y.intercept & 15) << 12 | (seed.overlap_first & 31) << 7
             | (seed.overlap_last & 31) << 2 | (seed.event & 3))
    return word0, word1


def port_words(seeds):
    """Seed port words of one event as (trigger_accept, data) pairs."""
    words = []
    for index, seed in enumerate(seeds):
        word0, word1 = seed_words(seed)
        words.append((0, word0))
        words.append((1 if index == len(seeds) - 1 else 0, word1))
    return words


EventResult = namedtuple("EventResult", "number hits peaks seeds")


class Partridge:
    """The chip from reset on, fed with link words and SPI accesses."""

    def __init__(self, pair_entries=PAIR_ENTRIES):
        self.pair_entries = pair_entries
        self.reset()

    def reset(self):
        self.heights = [reference_heights(VIEW_X), reference_heights(VIEW_Y)]
        self.thresholds = [THRESHOLD_RESET, THRESHOLD_RESET]
        self.min_overlap = MIN_OVERLAP_RESET
        self.event_count = 0
        self.hit_count = [0, 0]
        self.seed_count = 0
        self.peak_count = [0, 0]
        self.vote_cycles = [0, 0]
        self.vote_cycles_shadow = [0, 0]
        self.event_number = 0
        self.grids = [empty_grid(), empty_grid()]
        self.event_hits = [[], []]
        self.events = []
        self.port = []

    # registers
    def write(self, address, value):
        value &= 0xFFFF
        if address in (THRESHOLD_X, THRESHOLD_Y):
            self.thresholds[address - THRESHOLD_X] = value & 63
        elif address == MIN_OVERLAP:
            self.min_overlap = value & 31
        elif address == EVENT_COUNT:
            self.event_count = value
        elif address in (HIT_COUNT_X, HIT_COUNT_Y):
            self.hit_count[address - HIT_COUNT_X] = value
        elif address == SEED_COUNT:
            self.seed_count = value
        elif address in (VOTE_CYCLES_X_LO, VOTE_CYCLES_Y_LO):
            self.vote_cycles[(address - VOTE_CYCLES_X_LO) // 2] = 0
        elif HEIGHT_X <= address < HEIGHT_X + LAYERS:
            self.heights[VIEW_X][address - HEIGHT_X] = value & 0xFFF
        elif HEIGHT_Y <= address < HEIGHT_Y + LAYERS:
            self.heights[VIEW_Y][address - HEIGHT_Y] = value & 0xFFF
        elif address == CONTROL and value & 1:
            raise NotImplementedError("BIST is not modelled")

    def read(self, address):
        if address == ID:
            return CHIP_ID
        if address in (THRESHOLD_X, THRESHOLD_Y):
            return self.thresholds[address - THRESHOLD_X]
        if address == MIN_OVERLAP:
            return self.min_overlap
        if address == EVENT_COUNT:
            return self.event_count
        if address in (HIT_COUNT_X, HIT_COUNT_Y):
            return self.hit_count[address - HIT_COUNT_X]
        if address == SEED_COUNT:
            return self.seed_count
        if address in (PEAK_COUNT_X, PEAK_COUNT_Y):
            return self.peak_count[address - PEAK_COUNT_X]
        if address in (VOTE_CYCLES_X_LO, VOTE_CYCLES_Y_LO):
            view = (address - VOTE_CYCLES_X_LO) // 2
            self.vote_cycles_shadow[view] = (self.vote_cycles[view] >> 16) & 0xFFFF
            return self.vote_cycles[view] & 0xFFFF
        if address in (VOTE_CYCLES_X_HI, VOTE_CYCLES_Y_HI):
            return self.vote_cycles_shadow[(address - VOTE_CYCLES_X_HI) // 2]
        if HEIGHT_X <= address < HEIGHT_X + LAYERS:
            return self.heights[VIEW_X][address - HEIGHT_X]
        if HEIGHT_Y <= address < HEIGHT_Y + LAYERS:
            return self.heights[VIEW_Y][address - HEIGHT_Y]
        return 0

    # link
    def link_word(self, word):
        view, end_of_event, layer, strip = decode_word(word)
        if end_of_event:
            self.end_event()
            return
        self.hit_count[view] = (self.hit_count[view] + 1) & 0xFFFF
        self.event_hits[view].append((layer, strip))
        grid = self.grids[view]
        for slope, intercept in hit_votes(strip, self.heights[view][layer]):
            index = slope * INTERCEPT_BINS + intercept
            grid[index] = update_cell(grid[index], layer)

    def end_event(self):
        peaks = [find_peaks(self.grids[view], self.thresholds[view]) for view in (0, 1)]
        self.grids = [empty_grid(), empty_grid()]
        self.peak_count = [len(peaks[VIEW_X]), len(peaks[VIEW_Y])]

        seeds = pair_peaks(peaks[VIEW_X], peaks[VIEW_Y], self.min_overlap,
                           self.event_number, self.pair_entries)
        self.port.extend(port_words(seeds))
        self.seed_count = (self.seed_count + len(seeds)) & 0xFFFF
        self.event_count = (self.event_count + 1) & 0xFFFF

        self.events.append(EventResult(self.event_number, self.event_hits, peaks, seeds))
        self.event_hits = [[], []]
        self.event_number += 1
