diff --git a/model/cycle_model.py b/model/cycle_model.py
index 72c8bd6..761a710 100644
--- a/model/cycle_model.py
+++ b/model/cycle_model.py
@@ -82,8 +82,9 @@ class Bank:
 class Link:
     """The hit link at full rate with hit_busy, feeding both FIFOs."""
 
-    def __init__(self, words, fifos, reads):
+    def __init__(self, words, fifos, reads, core_period=CORE_PERIOD):
         self.words = words
+        self.core_period = core_period
         self.position = 0
         self.edge = 0
         self.idle = 0
@@ -93,14 +94,14 @@ class Link:
         self.busy = False
 
     def advance(self, cycle):
-        while self.edge * HIT_PERIOD <= cycle * CORE_PERIOD:
+        while self.edge * HIT_PERIOD <= cycle * self.core_period:
             self.clock()
             self.edge += 1
 
     def clock(self):
         # Reads reach the link domain through two synchronizer flops.
         seen_time = (self.edge - 2) * HIT_PERIOD
-        seen_cycle = int(seen_time // CORE_PERIOD)
+        seen_cycle = int(seen_time // self.core_period)
         free = [FIFO_DEPTH - (self.written[view] - bisect.bisect_right(self.reads[view], seen_cycle))
                 for view in (0, 1)]
         busy_now = self.busy
@@ -121,7 +122,7 @@ class Link:
         word = self.words[self.position]
         self.position += 1
         # Written at the next edge and seen by the reader about three core cycles later.
-        ready = int(((self.edge + 1) * HIT_PERIOD) // CORE_PERIOD) + 3
+        ready = int(((self.edge + 1) * HIT_PERIOD) // self.core_period) + 3
         view, end_of_event, _, _ = pm.decode_word(word)
         for target in ((0, 1) if end_of_event else (view,)):
             self.fifos[target].append((ready, word))
@@ -129,9 +130,10 @@ class Link:
 
 
 class View:
-    def __init__(self, heights, rotate):
+    def __init__(self, heights, rotate, masked=()):
         self.heights = heights
         self.rotate = rotate
+        self.masked = frozenset(masked)
         self.fifo = deque()
         self.reads = []
         self.step = 0
@@ -150,7 +152,8 @@ class View:
         if key not in self.vote_cache:
             groups = [[], [], [], []]
             height = self.heights[layer]
-            for slope, intercept in pm.hit_votes(strip, height):
+            votes = [] if pm.strip_key(layer, strip) in self.masked else pm.hit_votes(strip, height)
+            for slope, intercept in votes:
                 bank = pm.bank_of(slope, intercept, self.rotate)
                 groups[slope >> 2].append((bank, pm.address_of(slope, intercept)))
             self.vote_cache[key] = groups
@@ -244,15 +247,18 @@ class View:
 
 def simulate(words, heights, events, min_overlap, rotate=pm.rotation, depth=QUEUE_DEPTH,
              stall_rule="free", scan_cycles=SCAN_CYCLES, pair_entries=pm.PAIR_ENTRIES,
-             link=False, eoe_slot=4, hold=True, owned_cycles=None):
+             link=False, eoe_slot=4, hold=True, owned_cycles=None, masks=((), ()),
+             core_period=CORE_PERIOD):
     """Runs the words of one case and returns the counters and statistics.
 
-    owned_cycles is the part of each scan left out of the counters, all of it by default."""
-    views = [View(heights[view], rotate) for view in (0, 1)]
+    owned_cycles is the part of each scan left out of the counters, all of it by default.
+    masks holds the masked hit keys of each view, which take their issue cycles but vote nowhere."""
+    views = [View(heights[view], rotate, masks[view]) for view in (0, 1)]
     event_total = sum(1 for word in words if not word & (1 << 19) and word & pm.END_OF_EVENT)
 
     if link:
-        feeder = Link(words, [view.fifo for view in views], [view.reads for view in views])
+        feeder = Link(words, [view.fifo for view in views], [view.reads for view in views],
+                      core_period)
     else:
         feeder = None
         for word in words:
@@ -323,13 +329,13 @@ class Result:
             counts = []
             windows = []
             for event in range(event_total):
-                if event not in view.hit_reads:
+                # Only a bank write commits the cycles of a window, so an event whose hits
+                # give no valid vote, all of them masked for example, counts none.
+                if event not in view.hit_reads or event not in view.last_write:
                     counts.append(0)
                     continue
-                # An event whose hits give no valid vote counts its first read
-                # only. The specification leaves that case open.
                 start = view.hit_reads[event][0]
-                end = max(view.last_write.get(event, start), start)
+                end = max(view.last_write[event], start)
                 windows.append((start, end))
                 counts.append(self.unscanned(start, end))
             self.event_counts.append(counts)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 16b38ec..f4f00ba 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -17,6 +17,8 @@ import partridge_model as pm
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(REPOSITORY, "tests", "cases")
 HEADER = "// generated by model/gen_cases.py; do not edit"
+PATCHED_HEADER = "// generated by model/gen_cases.py as patched by eco/strip_mask.patch; do not edit"
+PATCHED_CASES = ("strip_mask",)
 
 GAP = 1 << 19
 LINK_END = 0x40000
@@ -26,6 +28,13 @@ REGISTER_END = 0xFFFFFF
 X = pm.VIEW_X
 Y = pm.VIEW_Y
 
+COUNTER_REGISTERS = [pm.EVENT_COUNT, pm.HIT_COUNT_X, pm.HIT_COUNT_Y, pm.SEED_COUNT,
+                     pm.PEAK_COUNT_X, pm.PEAK_COUNT_Y]
+VOTE_CYCLE_REGISTERS = [pm.VOTE_CYCLES_X_LO, pm.VOTE_CYCLES_X_HI, pm.VOTE_CYCLES_Y_LO,
+                        pm.VOTE_CYCLES_Y_HI]
+MASK_REGISTERS = [pm.STRIP_MASK_ENABLE, pm.STRIP_MASK_X0, pm.STRIP_MASK_X1, pm.STRIP_MASK_Y0,
+                  pm.STRIP_MASK_Y1]
+
 
 class Case:
     def __init__(self, name):
@@ -34,6 +43,8 @@ class Case:
         self.words = []
         self.exact_vote_cycles = False
         self.modelled_vote_cycles = False
+        self.pauses = []
+        self.pause_reads = []
         self.chip = None
 
     def write(self, address, value):
@@ -51,6 +62,24 @@ class Case:
     def end_event(self, junk=0):
         self.words.append(pm.END_OF_EVENT | junk)
 
+    def pause(self, writes):
+        """Stops the link after this end-of-event word, lets the chip drain and writes registers."""
+        assert self.words and not self.words[-1] & GAP and self.words[-1] & pm.END_OF_EVENT
+        self.pauses.append((len(self.words), list(writes)))
+
+    def phases(self):
+        bounds = [0] + [index for index, _ in self.pauses] + [len(self.words)]
+        writes = [self.registers] + [writes for _, writes in self.pauses]
+        return [(writes[phase], self.words[bounds[phase]:bounds[phase + 1]])
+                for phase in range(len(writes))]
+
+    def event_by_view(self, x_hits, y_hits, junk=0):
+        """One event with its X words before its Y words, so neither FIFO runs empty within it."""
+        for view, hits in ((X, x_hits), (Y, y_hits)):
+            for layer, strip in sorted(hits):
+                self.hit(view, layer, strip)
+        self.end_event(junk)
+
     def event(self, x_hits, y_hits):
         """One event in readout order: by layer, X before Y, strips rising."""
         for layer in range(pm.LAYERS):
@@ -67,15 +96,42 @@ class Case:
 
     def run(self):
         chip = pm.Partridge()
-        for address, value in self.registers:
-            chip.write(address, value)
-        for word in self.words:
-            if not word & GAP:
-                chip.link_word(word)
+        self.pause_reads = []
+        for phase, (writes, words) in enumerate(self.phases()):
+            for address, value in writes:
+                chip.write(address, value)
+            if phase:
+                self.pause_reads.append([(address, chip.read(address)) for address in
+                                         [pm.ID] + COUNTER_REGISTERS + VOTE_CYCLE_REGISTERS
+                                         + MASK_REGISTERS])
+            first_event = len(chip.events)
+            masks = [chip.masked_keys(view) for view in (X, Y)]
+            for word in words:
+                if not word & GAP:
+                    chip.link_word(word)
+            if self.pauses:
+                cycles = phase_vote_cycles(self.name, words, chip, first_event, masks)
+                chip.vote_cycles = [chip.vote_cycles[view] + cycles[view] for view in (X, Y)]
         self.chip = chip
         return chip
 
 
+def phase_vote_cycles(name, words, chip, first_event, masks):
+    """Vote cycles of the events between two pauses, from the cycle model with the RTL's scan.
+
+    The chip has drained at every pause, so each stretch is modelled on its own. Its figure must
+    not depend on the core period, since one expect file serves both grades."""
+    counters = []
+    for period in (7.5, 6.667):
+        result = cm.simulate(words, chip.heights, chip.events[first_event:], chip.min_overlap,
+                             link=True, scan_cycles=cm.SCAN_RESUME_CYCLES,
+                             owned_cycles=cm.SCAN_OWNED_CYCLES, masks=masks, core_period=period)
+        counters.append(result.counter_union)
+    if counters[0] != counters[1]:
+        raise RuntimeError(f"{name}: vote cycles {counters[0]} at 7.5 ns, {counters[1]} at 6.667 ns")
+    return counters[0]
+
+
 # hit patterns
 def column(layers, intercept, repeat=1):
     """Hits on zero-height layers, so every slope votes the same intercept bin."""
@@ -504,8 +560,114 @@ def build_random():
     return case
 
 
+# strip masks
+def track(heights, slope, intercept, layers):
+    return [(layer, strip_for_cell(slope, intercept, heights[layer])) for layer in layers]
+
+
+def track_fits(heights, slope, intercept, layers):
+    return all(0 <= (512 * intercept + 256 + pm.coefficient(slope) * heights[layer]) // 16 < pm.STRIPS
+               for layer in layers)
+
+
+def crossing_track(rng, heights, noisy, layers):
+    """A track whose cell lies on the line that the noisy hit votes."""
+    layer, strip = noisy
+    cells = [(slope, intercept) for slope, intercept in pm.hit_votes(strip, heights[layer])
+             if track_fits(heights, slope, intercept, layers)]
+    return track(heights, *rng.choice(cells), layers)
+
+
+def clear_track(rng, heights, noisy, layers):
+    """A track whose cell is at least three bins from every cell that the noisy hits vote."""
+    lines = [cell for layer, strip in noisy for cell in pm.hit_votes(strip, heights[layer])]
+    while True:
+        slope = rng.randint(0, pm.SLOPE_BINS - 1)
+        intercept = rng.randint(2, pm.INTERCEPT_BINS - 3)
+        if not track_fits(heights, slope, intercept, layers):
+            continue
+        if all(abs(slope - other_slope) > 2 or abs(intercept - other_intercept) > 2
+               for other_slope, other_intercept in lines):
+            return track(heights, slope, intercept, layers)
+
+
+def build_strip_mask():
+    case = Case("strip_mask")
+    rng = random.Random(21)
+    heights = case.heights()
+    key = pm.strip_key
+
+    # noisy strips, and hits one bit away from them
+    hot_x = (12, 1000)
+    hot_x_next = (16, 700)
+    hot_y = (1, 1300)
+    hot_y_next = (14, 900)
+    near_x = (12, 1001)
+    near_y = (0, 1300)
+
+    def view_hits(view, noisy, crossed, extra=()):
+        """A track of six layers, one of five whose cell the crossed hit's line passes, and the noisy hits."""
+        height = heights[view]
+        while True:
+            start = rng.randint(1, 3)
+            genuine = clear_track(rng, height, list(noisy) + list(extra), range(start, start + 6))
+            start = rng.randint(2, 4)
+            weak = crossing_track(rng, height, crossed, range(start, start + 5))
+            alone = peak_cells(genuine + weak, height, pm.THRESHOLD_RESET)
+            lifted = peak_cells(genuine + weak + [crossed], height, pm.THRESHOLD_RESET)
+            if len(alone) == 1 and len(lifted) == 2:
+                return genuine + weak + list(noisy) + list(extra)
+
+    case.write(pm.STRIP_MASK_X0, key(*hot_x))
+    case.write(pm.STRIP_MASK_Y1, key(*hot_y))
+    case.write(pm.STRIP_MASK_X1, key(*near_x))
+
+    # masks written but off
+    for _ in range(3):
+        case.gap(400)
+        case.event_by_view(view_hits(X, [hot_x], hot_x), view_hits(Y, [hot_y], hot_y))
+    case.pause([(pm.STRIP_MASK_ENABLE, 0xFFF9)])
+
+    # X entry 0 and Y entry 1 on. The end-of-event words carry an enabled entry in their low
+    # bits, and hits that differ from an entry by one bit, or match one of the other view, vote.
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x], hot_x), view_hits(Y, [hot_y], hot_y), key(*hot_x))
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x], hot_x), view_hits(Y, [hot_y], hot_x, [hot_x]),
+                       1 << 17 | key(*hot_y))
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x], near_x, [near_x]), view_hits(Y, [hot_y], near_y, [near_y]))
+    case.pause([(pm.STRIP_MASK_X0, key(*hot_x_next)), (pm.STRIP_MASK_Y0, key(*hot_y)),
+                (pm.STRIP_MASK_ENABLE, 0x000D)])
+
+    # The noisy X strip has moved, and both Y entries hold the noisy Y strip
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x_next, hot_x], hot_x_next), view_hits(Y, [hot_y], hot_y))
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x_next, hot_x], hot_x), view_hits(Y, [hot_y], hot_y))
+    case.pause([(pm.STRIP_MASK_X1, key(*hot_x_next)), (pm.STRIP_MASK_Y1, key(*hot_y_next)),
+                (pm.STRIP_MASK_ENABLE, 0x000F)])
+
+    # both X entries on one strip, and events whose hits in one view are all masked
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x_next], hot_x_next), [hot_y, hot_y_next, hot_y])
+    case.gap(400)
+    case.event_by_view([hot_x_next, hot_x_next], view_hits(Y, [hot_y, hot_y_next], hot_y_next))
+    case.gap(400)
+    case.event_by_view(view_hits(X, [hot_x_next], hot_x_next), view_hits(Y, [hot_y, hot_y_next], hot_y))
+
+    # With the masks on, only the genuine tracks pair. A noisy or near hit that is not masked
+    # lifts its crossing track to a peak, which pairs too.
+    chip = case.run()
+    seeds = [len(event.seeds) for event in chip.events]
+    peaks = [(len(event.peaks[X]), len(event.peaks[Y])) for event in chip.events]
+    assert peaks == [(2, 2)] * 3 + [(1, 1), (1, 2), (2, 2), (1, 1), (2, 1), (1, 0), (0, 1), (1, 1)], peaks
+    assert seeds == [x_peaks * y_peaks for x_peaks, y_peaks in peaks], seeds
+    return case
+
+
 BUILDERS = [build_reference, build_no_conflict, build_directed, build_pairing, build_virus,
-            build_random, build_fifo_full, build_back_to_back]
+            build_random, build_fifo_full, build_back_to_back, build_strip_mask]
 
 
 # expected values
@@ -519,6 +681,8 @@ def expected_registers(case):
         chip.vote_cycles = modelled_vote_cycles(case, chip)
     if case.exact_vote_cycles or case.modelled_vote_cycles:
         addresses += [pm.VOTE_CYCLES_X_LO, pm.VOTE_CYCLES_X_HI, pm.VOTE_CYCLES_Y_LO, pm.VOTE_CYCLES_Y_HI]
+    if case.pauses:
+        addresses += VOTE_CYCLE_REGISTERS + MASK_REGISTERS
     return [(address, chip.read(address)) for address in addresses]
 
 
@@ -544,8 +708,9 @@ def modelled_vote_cycles(case, chip):
 
 
 def write_lines(path, lines):
+    folder = os.path.basename(os.path.dirname(path))
     with open(path, "w") as handle:
-        handle.write(HEADER + "\n")
+        handle.write((PATCHED_HEADER if folder in PATCHED_CASES else HEADER) + "\n")
         for line in lines:
             handle.write(line + "\n")
 
@@ -563,6 +728,15 @@ def write_case(case, folder):
     write_lines(os.path.join(folder, "expect.hex"),
                 [f"{address:02X}{value:04X}" for address, value in expected_registers(case)]
                 + [f"{REGISTER_END:06X}"])
+
+    # writes at each pause and the values read after them, a block for each pause
+    if case.pauses:
+        write_lines(os.path.join(folder, "pause_regs.hex"),
+                    [f"{address:02X}{value:04X}" for _, writes in case.pauses
+                     for address, value in writes + [(REGISTER_END >> 16, REGISTER_END & 0xFFFF)]])
+        write_lines(os.path.join(folder, "pause_expect.hex"),
+                    [f"{address:02X}{value:04X}" for reads in case.pause_reads
+                     for address, value in reads + [(REGISTER_END >> 16, REGISTER_END & 0xFFFF)]])
     return chip
 
 
diff --git a/model/partridge_model.py b/model/partridge_model.py
index 2def850..e289afe 100644
--- a/model/partridge_model.py
+++ b/model/partridge_model.py
@@ -22,6 +22,7 @@ BIST_FAIL = 0x03
 THRESHOLD_X = 0x04
 THRESHOLD_Y = 0x05
 MIN_OVERLAP = 0x06
+STRIP_MASK_ENABLE = 0x07
 EVENT_COUNT = 0x08
 HIT_COUNT_X = 0x09
 HIT_COUNT_Y = 0x0A
@@ -32,6 +33,10 @@ VOTE_CYCLES_X_LO = 0x10
 VOTE_CYCLES_X_HI = 0x11
 VOTE_CYCLES_Y_LO = 0x12
 VOTE_CYCLES_Y_HI = 0x13
+STRIP_MASK_X0 = 0x14
+STRIP_MASK_X1 = 0x15
+STRIP_MASK_Y0 = 0x16
+STRIP_MASK_Y1 = 0x17
 HEIGHT_X = 0x40
 HEIGHT_Y = 0x60
 
@@ -51,6 +56,10 @@ def hit_word(view, layer, strip):
 END_OF_EVENT = 1 << 16
 
 
+def strip_key(layer, strip):
+    return (layer & 31) << 11 | (strip & 2047)
+
+
 def decode_word(word):
     view = (word >> 17) & 1
     end_of_event = (word >> 16) & 1
@@ -228,6 +237,8 @@ class Partridge:
         self.peak_count = [0, 0]
         self.vote_cycles = [0, 0]
         self.vote_cycles_shadow = [0, 0]
+        self.mask_enable = 0
+        self.mask_entries = [[0, 0], [0, 0]]
         self.event_number = 0
         self.grids = [empty_grid(), empty_grid()]
         self.event_hits = [[], []]
@@ -247,6 +258,11 @@ class Partridge:
             self.hit_count[address - HIT_COUNT_X] = value
         elif address == SEED_COUNT:
             self.seed_count = value
+        elif address == STRIP_MASK_ENABLE:
+            self.mask_enable = value & 15
+        elif STRIP_MASK_X0 <= address <= STRIP_MASK_Y1:
+            entry = address - STRIP_MASK_X0
+            self.mask_entries[entry // 2][entry % 2] = value
         elif address in (VOTE_CYCLES_X_LO, VOTE_CYCLES_Y_LO):
             self.vote_cycles[(address - VOTE_CYCLES_X_LO) // 2] = 0
         elif HEIGHT_X <= address < HEIGHT_X + LAYERS:
@@ -269,6 +285,11 @@ class Partridge:
             return self.hit_count[address - HIT_COUNT_X]
         if address == SEED_COUNT:
             return self.seed_count
+        if address == STRIP_MASK_ENABLE:
+            return self.mask_enable
+        if STRIP_MASK_X0 <= address <= STRIP_MASK_Y1:
+            entry = address - STRIP_MASK_X0
+            return self.mask_entries[entry // 2][entry % 2]
         if address in (PEAK_COUNT_X, PEAK_COUNT_Y):
             return self.peak_count[address - PEAK_COUNT_X]
         if address in (VOTE_CYCLES_X_LO, VOTE_CYCLES_Y_LO):
@@ -283,6 +304,14 @@ class Partridge:
             return self.heights[VIEW_Y][address - HEIGHT_Y]
         return 0
 
+    # strip masks
+    def masked_keys(self, view):
+        return {self.mask_entries[view][entry] for entry in (0, 1)
+                if self.mask_enable >> (2 * view + entry) & 1}
+
+    def is_masked(self, view, layer, strip):
+        return strip_key(layer, strip) in self.masked_keys(view)
+
     # link
     def link_word(self, word):
         view, end_of_event, layer, strip = decode_word(word)
@@ -291,6 +320,9 @@ class Partridge:
             return
         self.hit_count[view] = (self.hit_count[view] + 1) & 0xFFFF
         self.event_hits[view].append((layer, strip))
+        # A masked hit is read and counted like any other but casts no vote.
+        if self.is_masked(view, layer, strip):
+            return
         grid = self.grids[view]
         for slope, intercept in hit_votes(strip, self.heights[view][layer]):
             index = slope * INTERCEPT_BINS + intercept
diff --git a/rtl/partridge_core.v b/rtl/partridge_core.v
index a78b679..2a262ad 100644
--- a/rtl/partridge_core.v
+++ b/rtl/partridge_core.v
@@ -183,6 +183,11 @@ module partridge_core (
     wire         vote_active_x;
     wire         vote_active_y;
     wire         clearing;
+    wire [3:0]   strip_mask_enable;
+    wire [15:0]  strip_mask_x0;
+    wire [15:0]  strip_mask_x1;
+    wire [15:0]  strip_mask_y0;
+    wire [15:0]  strip_mask_y1;
 
     spi_slave u_spi (
         .spi_sclk           (spi_clk),
@@ -226,7 +231,12 @@ module partridge_core (
         .bist_done          (bist_done),
         .bist_pass          (bist_pass),
         .bist_fail          (bist_fail_mask),
-        .clearing           (clearing)
+        .clearing           (clearing),
+        .strip_mask_enable  (strip_mask_enable),
+        .strip_mask_x0      (strip_mask_x0),
+        .strip_mask_x1      (strip_mask_x1),
+        .strip_mask_y0      (strip_mask_y0),
+        .strip_mask_y1      (strip_mask_y1)
     );
 
     // scan sequencing
@@ -269,6 +279,7 @@ module partridge_core (
     wire [4:0]  issue_x_layer;
     wire [10:0] issue_x_strip;
     wire [11:0] issue_x_height;
+    wire        issue_x_masked;
     wire        stall_x;
     wire [3:0]  bank_x_write;
     wire        scan_x_own;
@@ -317,6 +328,15 @@ module partridge_core (
         .vote_active    (vote_active_x)
     );
 
+    strip_mask_match u_mask_x (
+        .issue_layer  (issue_x_layer),
+        .issue_strip  (issue_x_strip),
+        .entry0       (strip_mask_x0),
+        .entry1       (strip_mask_x1),
+        .enable       (strip_mask_enable[1:0]),
+        .issue_masked (issue_x_masked)
+    );
+
     genvar lane;
     genvar bank;
     generate
@@ -334,6 +354,7 @@ module partridge_core (
                 .issue_layer  (issue_x_layer),
                 .issue_strip  (issue_x_strip),
                 .issue_height (issue_x_height),
+                .issue_masked (issue_x_masked),
                 .vote_valid   (lane_x_valid[lane]),
                 .vote_marker  (lane_x_marker[lane]),
                 .vote_slope   (lane_x_slope[4*lane +: 4]),
@@ -439,6 +460,7 @@ module partridge_core (
     wire [4:0]  issue_y_layer;
     wire [10:0] issue_y_strip;
     wire [11:0] issue_y_height;
+    wire        issue_y_masked;
     wire        stall_y;
     wire [3:0]  bank_y_write;
     wire        scan_y_own;
@@ -487,6 +509,15 @@ module partridge_core (
         .vote_active    (vote_active_y)
     );
 
+    strip_mask_match u_mask_y (
+        .issue_layer  (issue_y_layer),
+        .issue_strip  (issue_y_strip),
+        .entry0       (strip_mask_y0),
+        .entry1       (strip_mask_y1),
+        .enable       (strip_mask_enable[3:2]),
+        .issue_masked (issue_y_masked)
+    );
+
     generate
         for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_y
             vote_lane #(
@@ -502,6 +533,7 @@ module partridge_core (
                 .issue_layer  (issue_y_layer),
                 .issue_strip  (issue_y_strip),
                 .issue_height (issue_y_height),
+                .issue_masked (issue_y_masked),
                 .vote_valid   (lane_y_valid[lane]),
                 .vote_marker  (lane_y_marker[lane]),
                 .vote_slope   (lane_y_slope[4*lane +: 4]),
diff --git a/rtl/register_file.v b/rtl/register_file.v
index f899dec..8823086 100644
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -33,7 +33,12 @@ module register_file (
     input  wire         bist_done,
     input  wire         bist_pass,
     input  wire [11:0]  bist_fail,
-    input  wire         clearing
+    input  wire         clearing,
+    output wire [3:0]   strip_mask_enable,
+    output wire [15:0]  strip_mask_x0,
+    output wire [15:0]  strip_mask_x1,
+    output wire [15:0]  strip_mask_y0,
+    output wire [15:0]  strip_mask_y1
 );
 
     localparam [6:0] ADDR_ID             = 7'h00;
@@ -368,6 +373,25 @@ module register_file (
         end
     end
 
+    // Strip masks, 0x07 and 0x14 to 0x17
+    wire [15:0] strip_mask_read_value;
+
+    strip_mask_registers u_strip_mask (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .scan_en       (scan_en),
+        .command_valid (command_valid),
+        .command_read  (command_read),
+        .command_addr  (command_addr),
+        .command_data  (command_data),
+        .mask_enable   (strip_mask_enable),
+        .mask_x0       (strip_mask_x0),
+        .mask_x1       (strip_mask_x1),
+        .mask_y0       (strip_mask_y0),
+        .mask_y1       (strip_mask_y1),
+        .read_value    (strip_mask_read_value)
+    );
+
     // Acknowledge
     reg        ack_toggle_q;
     reg [15:0] ack_read_data_q;
@@ -392,7 +416,7 @@ module register_file (
         if (!rst_n)
             ack_read_data_q <= 16'd0;
         else
-            ack_read_data_q <= read_value;
+            ack_read_data_q <= read_value | strip_mask_read_value;
     end
 
     assign ack_toggle    = ack_toggle_q;
diff --git a/rtl/strip_mask_match.v b/rtl/strip_mask_match.v
new file mode 100644
index 0000000..1a19cc2
--- /dev/null
+++ b/rtl/strip_mask_match.v
@@ -0,0 +1,19 @@
+// A hit word whose layer and strip equal an enabled mask entry of its view
+`default_nettype none
+
+module strip_mask_match (
+    input  wire [4:0]  issue_layer,
+    input  wire [10:0] issue_strip,
+    input  wire [15:0] entry0,
+    input  wire [15:0] entry1,
+    input  wire [1:0]  enable,
+    output wire        issue_masked
+);
+
+    wire [15:0] hit = {issue_layer, issue_strip};
+
+    assign issue_masked = (enable[0] && hit == entry0) || (enable[1] && hit == entry1);
+
+endmodule
+
+`default_nettype wire
diff --git a/rtl/strip_mask_registers.v b/rtl/strip_mask_registers.v
new file mode 100644
index 0000000..31ba64f
--- /dev/null
+++ b/rtl/strip_mask_registers.v
@@ -0,0 +1,132 @@
+// Strip mask registers: two entries a view and their enables, written and
+// read back over SPI like the other core registers. The read value is zero at
+// every other address, so the register file ORs it into its own. The four
+// enable bits are too few for a clock gate of their own.
+`default_nettype none
+
+module strip_mask_registers (
+    input  wire        clk,
+    input  wire        rst_n,
+    input  wire        scan_en,
+    input  wire        command_valid,
+    input  wire        command_read,
+    input  wire [6:0]  command_addr,
+    input  wire [15:0] command_data,
+    output wire [3:0]  mask_enable,
+    output wire [15:0] mask_x0,
+    output wire [15:0] mask_x1,
+    output wire [15:0] mask_y0,
+    output wire [15:0] mask_y1,
+    output reg  [15:0] read_value
+);
+
+    localparam [6:0] ADDR_STRIP_MASK_ENABLE = 7'h07;
+    localparam [6:0] ADDR_STRIP_MASK_X0     = 7'h14;
+    localparam [6:0] ADDR_STRIP_MASK_X1     = 7'h15;
+    localparam [6:0] ADDR_STRIP_MASK_Y0     = 7'h16;
+    localparam [6:0] ADDR_STRIP_MASK_Y1     = 7'h17;
+
+    wire write_strobe = command_valid && !command_read;
+
+    wire write_enable = write_strobe && (command_addr == ADDR_STRIP_MASK_ENABLE);
+    wire write_x0     = write_strobe && (command_addr == ADDR_STRIP_MASK_X0);
+    wire write_x1     = write_strobe && (command_addr == ADDR_STRIP_MASK_X1);
+    wire write_y0     = write_strobe && (command_addr == ADDR_STRIP_MASK_Y0);
+    wire write_y1     = write_strobe && (command_addr == ADDR_STRIP_MASK_Y1);
+
+    // Registers
+    reg [3:0]  enable_q;
+    reg [15:0] x0_q;
+    reg [15:0] x1_q;
+    reg [15:0] y0_q;
+    reg [15:0] y1_q;
+
+    wire x0_clk;
+    wire x1_clk;
+    wire y0_clk;
+    wire y1_clk;
+
+    clock_gate u_x0_gate (
+        .clk         (clk),
+        .enable      (write_x0),
+        .test_enable (scan_en),
+        .gated_clk   (x0_clk)
+    );
+
+    clock_gate u_x1_gate (
+        .clk         (clk),
+        .enable      (write_x1),
+        .test_enable (scan_en),
+        .gated_clk   (x1_clk)
+    );
+
+    clock_gate u_y0_gate (
+        .clk         (clk),
+        .enable      (write_y0),
+        .test_enable (scan_en),
+        .gated_clk   (y0_clk)
+    );
+
+    clock_gate u_y1_gate (
+        .clk         (clk),
+        .enable      (write_y1),
+        .test_enable (scan_en),
+        .gated_clk   (y1_clk)
+    );
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            enable_q <= 4'd0;
+        else if (write_enable)
+            enable_q <= command_data[3:0];
+    end
+
+    always @(posedge x0_clk or negedge rst_n) begin
+        if (!rst_n)
+            x0_q <= 16'd0;
+        else
+            x0_q <= command_data;
+    end
+
+    always @(posedge x1_clk or negedge rst_n) begin
+        if (!rst_n)
+            x1_q <= 16'd0;
+        else
+            x1_q <= command_data;
+    end
+
+    always @(posedge y0_clk or negedge rst_n) begin
+        if (!rst_n)
+            y0_q <= 16'd0;
+        else
+            y0_q <= command_data;
+    end
+
+    always @(posedge y1_clk or negedge rst_n) begin
+        if (!rst_n)
+            y1_q <= 16'd0;
+        else
+            y1_q <= command_data;
+    end
+
+    assign mask_enable = enable_q;
+    assign mask_x0 = x0_q;
+    assign mask_x1 = x1_q;
+    assign mask_y0 = y0_q;
+    assign mask_y1 = y1_q;
+
+    // Read back
+    always @(*) begin
+        case (command_addr)
+            ADDR_STRIP_MASK_ENABLE: read_value = {12'd0, enable_q};
+            ADDR_STRIP_MASK_X0:     read_value = x0_q;
+            ADDR_STRIP_MASK_X1:     read_value = x1_q;
+            ADDR_STRIP_MASK_Y0:     read_value = y0_q;
+            ADDR_STRIP_MASK_Y1:     read_value = y1_q;
+            default:                read_value = 16'd0;
+        endcase
+    end
+
+endmodule
+
+`default_nettype wire
diff --git a/rtl/vote_lane.v b/rtl/vote_lane.v
index 6851016..fa67112 100644
--- a/rtl/vote_lane.v
+++ b/rtl/vote_lane.v
@@ -14,6 +14,7 @@ module vote_lane #(
     input  wire [4:0]  issue_layer,
     input  wire [10:0] issue_strip,
     input  wire [11:0] issue_height,
+    input  wire        issue_masked,
     output reg         vote_valid,
     output reg         vote_marker,
     output reg  [3:0]  vote_slope,
@@ -44,6 +45,7 @@ module vote_lane #(
                              | (level1_carry_shifted & partial3);
 
     reg        first_valid;
+    reg        first_masked;
     reg        first_marker;
     reg [3:0]  first_slope;
     reg [4:0]  first_layer;
@@ -52,7 +54,8 @@ module vote_lane #(
     reg [15:0] first_carry;
 
     // A stage is clocked while it or the stage ahead of it holds a vote or a marker. Its slope,
-    // layer and sums are read only behind the valid bit.
+    // layer and sums are read only behind the valid bit. A hit's mask match is taken with its
+    // first slope group and kept for the other three, so a mask write never splits a hit.
     wire first_clk;
     wire vote_clk;
 
@@ -73,6 +76,7 @@ module vote_lane #(
     always @(posedge first_clk or negedge rst_n) begin
         if (!rst_n) begin
             first_valid <= 1'b0;
+            first_masked <= 1'b0;
             first_marker <= 1'b0;
             first_slope <= 4'd0;
             first_layer <= 5'd0;
@@ -81,6 +85,8 @@ module vote_lane #(
             first_carry <= 16'd0;
         end else begin
             first_valid <= issue_valid;
+            if (issue_group == 2'd0)
+                first_masked <= issue_masked;
             first_marker <= issue_marker;
             first_slope <= slope;
             first_layer <= issue_layer;
@@ -114,7 +120,7 @@ module vote_lane #(
             vote_bin <= 6'd0;
             vote_layer <= 5'd0;
         end else begin
-            vote_valid <= first_valid && in_range;
+            vote_valid <= first_valid && in_range && !first_masked;
             vote_marker <= first_marker;
             vote_slope <= first_slope;
             vote_bin <= offset[14:9];
diff --git a/tb/partridge_tb.sv b/tb/partridge_tb.sv
index a3e6563..004635e 100644
--- a/tb/partridge_tb.sv
+++ b/tb/partridge_tb.sv
@@ -30,6 +30,11 @@ module partridge_tb;
     localparam logic [6:0] VOTE_CYCLES_Y_HI = 7'h13;
     localparam logic [6:0] HEIGHT_X = 7'h40;
     localparam logic [6:0] HEIGHT_Y = 7'h60;
+    localparam logic [6:0] STRIP_MASK_ENABLE = 7'h07;
+    localparam logic [6:0] STRIP_MASK_X0 = 7'h14;
+    localparam logic [6:0] STRIP_MASK_X1 = 7'h15;
+    localparam logic [6:0] STRIP_MASK_Y0 = 7'h16;
+    localparam logic [6:0] STRIP_MASK_Y1 = 7'h17;
 
     localparam logic [15:0] CHIP_ID = 16'h5048;
     localparam string REPLAY_CASE = "directed";
@@ -913,11 +918,15 @@ module partridge_tb;
             THRESHOLD_X, THRESHOLD_Y: return 16'h003F;
             MIN_OVERLAP: return 16'h001F;
             EVENT_COUNT, HIT_COUNT_X, HIT_COUNT_Y, SEED_COUNT: return 16'hFFFF;
+            STRIP_MASK_ENABLE: return 16'h000F;
+            STRIP_MASK_X0, STRIP_MASK_X1, STRIP_MASK_Y0, STRIP_MASK_Y1: return 16'hFFFF;
             default: return 16'h0000;
         endcase
     endfunction
 
     function automatic bit defined(input logic [6:0] address);
+        if (address == STRIP_MASK_ENABLE || (address >= STRIP_MASK_X0 && address <= STRIP_MASK_Y1))
+            return 1;
         return address <= MIN_OVERLAP || (address >= EVENT_COUNT && address <= PEAK_COUNT_Y) ||
                (address >= VOTE_CYCLES_X_LO && address <= VOTE_CYCLES_Y_HI) || address >= HEIGHT_X;
     endfunction
@@ -1098,6 +1107,258 @@ module partridge_tb;
         run_bist_once(1, '0);
     endtask
 
+    // Strip masks
+    // The strip_mask case stops its link at pauses. At each one the chip drains, the writes of
+    // the pause's block in pause_regs.hex are made, and the registers of its block in
+    // pause_expect.hex are read back. A pause comes after the end-of-event word that brings
+    // EVENT_COUNT to the value of its block.
+
+    localparam string MASK_CASE = "strip_mask";
+
+    logic [23:0] pause_writes [MAX_REGS];
+    logic [23:0] pause_reads [MAX_REGS];
+    int pause_write_first[$];
+    int pause_read_first[$];
+
+    // Blocks end with an end line, and an empty block ends the file
+    task automatic split_blocks(input string name, input logic [23:0] lines [MAX_REGS], output int first[$]);
+        int line;
+        first.delete();
+        line = 0;
+        while (line < MAX_REGS && lines[line] !== REGS_END) begin
+            first.push_back(line);
+            while (line < MAX_REGS && lines[line] !== REGS_END)
+                line++;
+            line++;
+        end
+        if (line >= MAX_REGS)
+            fail($sformatf("%s/%s has no empty block at its end", case_name, name));
+    endtask
+
+    task automatic load_pauses();
+        string folder;
+        folder = {"tests/cases/", case_name, "/"};
+        if (!file_present({folder, "pause_regs.hex"}) || !file_present({folder, "pause_expect.hex"}))
+            fail($sformatf("case %s is missing pause_regs.hex or pause_expect.hex", case_name));
+        foreach (pause_writes[i]) pause_writes[i] = '1;
+        foreach (pause_reads[i]) pause_reads[i] = '1;
+        $readmemh({folder, "pause_regs.hex"}, pause_writes);
+        $readmemh({folder, "pause_expect.hex"}, pause_reads);
+        split_blocks("pause_regs.hex", pause_writes, pause_write_first);
+        split_blocks("pause_expect.hex", pause_reads, pause_read_first);
+        if (pause_write_first.size() != pause_read_first.size() || pause_write_first.size() == 0)
+            fail($sformatf("%s has %0d blocks of pause writes and %0d of pause reads", case_name,
+                           pause_write_first.size(), pause_read_first.size()));
+    endtask
+
+    task automatic pause_value(input int pause, input logic [6:0] address, output logic [15:0] value);
+        for (int line = pause_read_first[pause]; pause_reads[line] !== REGS_END; line++)
+            if (pause_reads[line][22:16] == address) begin
+                value = pause_reads[line][15:0];
+                return;
+            end
+        fail($sformatf("pause %0d of %s reads no register 0x%02h", pause, case_name, address));
+    endtask
+
+    task automatic check_pause_reads(input int pause, input bit masks_too, input string what);
+        logic [15:0] dummy;
+        for (int line = pause_read_first[pause]; pause_reads[line] !== REGS_END; line++) begin
+            logic [6:0] address;
+            address = pause_reads[line][22:16];
+            if (!masks_too && (address == STRIP_MASK_ENABLE || (address >= STRIP_MASK_X0 && address <= STRIP_MASK_Y1)))
+                continue;
+            if (address == VOTE_CYCLES_X_HI || address == VOTE_CYCLES_Y_HI)
+                spi.read(address - 7'd1, dummy);
+            expect_register(address, pause_reads[line][15:0], what);
+        end
+    endtask
+
+    // Link words up to and with the end-of-event word of the given event count
+    task automatic words_through_event(input int events, output int position);
+        int ends;
+        ends = 0;
+        position = 0;
+        while (ends < events) begin
+            if (position >= hit_total)
+                fail($sformatf("%s has fewer than %0d events", case_name, events));
+            if (!hit_words[position][19] && hit_words[position][16])
+                ends++;
+            position++;
+        end
+    endtask
+
+    task automatic read_masks(output logic [15:0] values [5]);
+        spi.read(STRIP_MASK_ENABLE, values[0]);
+        spi.read(STRIP_MASK_X0, values[1]);
+        spi.read(STRIP_MASK_X1, values[2]);
+        spi.read(STRIP_MASK_Y0, values[3]);
+        spi.read(STRIP_MASK_Y1, values[4]);
+    endtask
+
+    task automatic expect_masks(input logic [15:0] values [5], input string what);
+        expect_register(STRIP_MASK_ENABLE, values[0], what);
+        expect_register(STRIP_MASK_X0, values[1], what);
+        expect_register(STRIP_MASK_X1, values[2], what);
+        expect_register(STRIP_MASK_Y0, values[3], what);
+        expect_register(STRIP_MASK_Y1, values[4], what);
+    endtask
+
+    task automatic run_strip_mask();
+        logic [15:0] zeros [5];
+        logic [15:0] held [5];
+        logic [15:0] events_target;
+        logic [15:0] seeds_target;
+        logic [15:0] status;
+        int polls;
+        int sent;
+        int first_words;
+
+        zeros = '{default: 16'h0000};
+        expect_masks(zeros, "at reset");
+
+        load_case(MASK_CASE);
+        load_pauses();
+        arm_seeds(seed_total);
+        apply_registers();
+        link.clear_counts();
+        #200;
+        traffic_from = $realtime;
+
+        // Stretches between pauses
+        sent = 0;
+        foreach (pause_write_first[pause]) begin
+            pause_value(pause, EVENT_COUNT, events_target);
+            pause_value(pause, SEED_COUNT, seeds_target);
+            words_through_event(int'(events_target - written_value(EVENT_COUNT)), first_words);
+            send_hits(sent, first_words);
+            sent = first_words;
+            link.wait_sent();
+            drain(events_target, 2 * int'(seeds_target - written_value(SEED_COUNT)));
+            for (int line = pause_write_first[pause]; pause_writes[line] !== REGS_END; line++)
+                spi.write(pause_writes[line][22:16], pause_writes[line][15:0]);
+            check_pause_reads(pause, 1, $sformatf("at pause %0d of %s", pause, case_name));
+            check_hit_counts(written_value(HIT_COUNT_X), written_value(HIT_COUNT_Y));
+            note($sformatf("pause %0d: %0d events, %0d seed words, masks written and read back",
+                           pause, events_target, seed_index));
+        end
+        send_hits(sent, hit_total);
+        link.wait_sent();
+        traffic_to = $realtime;
+        finish_case();
+
+        // Frames cut by spi_cs_n change no mask
+        read_masks(held);
+        if (held[0] != 16'h000F)
+            fail($sformatf("%s must end with every entry enabled, STRIP_MASK_ENABLE %h", case_name, held[0]));
+        spi.frame({1'b0, STRIP_MASK_ENABLE, 8'h00, 16'h0000}, 31);
+        spi.frame({1'b0, STRIP_MASK_X0, 8'h00, ~held[1]}, 31);
+        spi.frame({1'b0, STRIP_MASK_X1, 8'h00, ~held[2]}, 24);
+        spi.frame({1'b0, STRIP_MASK_Y0, 8'h00, ~held[3]}, 9);
+        spi.frame({1'b0, STRIP_MASK_Y1, 8'h00, ~held[4]}, 1);
+        spi.frame({1'b1, STRIP_MASK_X0, 8'h00, 16'h0000}, 20);
+        expect_masks(held, "after frames cut by spi_cs_n");
+
+        // BIST leaves the masks alone
+        spi.write(CONTROL, 16'h0001);
+        polls = 0;
+        do begin
+            spi.read(STATUS, status);
+            polls++;
+            if (polls > 200)
+                fail($sformatf("BIST not done after %0d polls of STATUS (%h)", polls, status));
+        end while (!status[1]);
+        expect_masks(held, "after BIST");
+        note("masks kept over cut frames and BIST");
+
+        // rst_n clears the masks, so the first stretch plays again with its false seeds. The
+        // reset is kept off the link clock edges, where the busy check would race with it.
+        #3.3;
+        pulse_reset(40.0);
+        #0.5;
+        expect_register(ID, CHIP_ID, "in the first frame after rst_n");
+        expect_masks(zeros, "after rst_n");
+        pause_value(0, EVENT_COUNT, events_target);
+        pause_value(0, SEED_COUNT, seeds_target);
+        words_through_event(int'(events_target - written_value(EVENT_COUNT)), first_words);
+        arm_seeds(2 * int'(seeds_target - written_value(SEED_COUNT)));
+        link.clear_counts();
+        apply_registers();
+        send_hits(0, first_words);
+        link.wait_sent();
+        drain(events_target, seed_limit);
+        check_pause_reads(0, 0, "in the first stretch again after rst_n");
+        check_hit_counts(written_value(HIT_COUNT_X), written_value(HIT_COUNT_Y));
+        expect_register(STRIP_MASK_ENABLE, written_value(STRIP_MASK_ENABLE), "in the first stretch again after rst_n");
+        note($sformatf("masks cleared by rst_n: first %0d events and %0d seeds as before", events_target, seed_limit / 2));
+    endtask
+
+    // Markers issued in the release cycle
+    // Each X event is followed by an empty event whose end-of-event word is swept over the cycle
+    // in which the scan of the X event releases the banks. The empty event's marker must then be
+    // counted once in the generator, or its reads stop for good. The X hits hold the scan, so an
+    // end-of-event word sent about 264 + 4n core cycles after the first of n X words has its
+    // marker issued near the release. Every pair of events takes the same number of link
+    // cycles, so a block of pairs keeps one phase of the link against the core clock, and the
+    // three blocks take three phases.
+    localparam int MARKER_SIZES[4] = '{8, 9, 10, 11};
+    localparam int MARKER_SPREAD = 2;
+    localparam int MARKER_PAIR = 480;
+
+    task automatic run_marker_wait();
+        int centre;
+        int events;
+        longint sum_x;
+        longint sum_y;
+        logic [31:0] cycles;
+
+        arm_seeds(0);
+        link.clear_counts();
+        events = 0;
+        sum_x = 0;
+        sum_y = 0;
+        link.push(20'h80000 | 20'd400);
+        for (int block = 0; block < 3; block++) begin
+            link.push(20'h80000 | 20'd1);
+            foreach (MARKER_SIZES[size]) begin
+                centre = int'((263.5 + 4.0 * MARKER_SIZES[size]) * core_period / 10.0) - MARKER_SIZES[size] - 1;
+                for (int gap = centre - MARKER_SPREAD; gap <= centre + MARKER_SPREAD; gap++) begin
+                    // Layers of height 0 and one intercept bin a hit, so no cell reaches the
+                    // threshold and no slope group puts two votes into one bank
+                    for (int hit = 0; hit < MARKER_SIZES[size]; hit++)
+                        link.push({4'b0000, 5'(18 + hit), 11'(64 * hit + 32 * size + 1)});
+                    link.push({4'b0010, 5'd18, 11'(1024 + 32 * block)});
+                    link.push(20'h10000);
+                    link.push(20'h80000 | 20'(gap));
+                    link.push(20'h10000);
+                    link.push(20'h80000 | 20'(MARKER_PAIR - MARKER_SIZES[size] - 3 - gap));
+                    events += 2;
+                    sum_x += 4 * (MARKER_SIZES[size] - 1) + 11;
+                    sum_y += 11;
+                end
+            end
+        end
+        // A generator that stops holds hit_busy high, so the traffic is given a time limit
+        fork
+            link.wait_sent();
+            begin
+                #(2.0 * 10.0 * (400 + 3 * (1 + $size(MARKER_SIZES) * (2 * MARKER_SPREAD + 1) * MARKER_PAIR)));
+                fail($sformatf("the link still holds words after %0d end-of-event words were taken, so a generator has stopped",
+                               link.transfers_end));
+            end
+        join_any
+        disable fork;
+        drain(16'(events), 0);
+        check_hit_counts(16'h0000, 16'h0000);
+        read_vote_cycles(0, cycles);
+        if (cycles != 32'(sum_x))
+            fail($sformatf("VOTE_CYCLES_X %0d, 4(n-1)+11 over the events gives %0d", cycles, sum_x));
+        read_vote_cycles(1, cycles);
+        if (cycles != 32'(sum_y))
+            fail($sformatf("VOTE_CYCLES_Y %0d, 4(n-1)+11 over the events gives %0d", cycles, sum_y));
+        note($sformatf("%0d events with end-of-event words swept over the scan release: drained, no seed, vote cycles X %0d Y %0d",
+                       events, sum_x, sum_y));
+    endtask
+
     // Main
 
     initial begin
@@ -1161,9 +1422,23 @@ module partridge_tb;
             "resets":      run_resets();
             "spi":         run_spi();
             "bist":        run_bist();
+            "strip_mask":  run_strip_mask();
+            "marker_wait": run_marker_wait();
             default:       fail($sformatf("unknown test %s", test));
         endcase
 
+        // Sign-off allows twelve bench runs, so a run can go on with a second test after a reset
+        if ($value$plusargs("then=%s", test)) begin
+            #3.3;
+            pulse_reset(40.0);
+            #0.5;
+            case (test)
+                "strip_mask":  run_strip_mask();
+                "marker_wait": run_marker_wait();
+                default:       fail($sformatf("unknown test %s after the first", test));
+            endcase
+        end
+
         $display("BENCH PASS");
         $finish;
     end
