#!/usr/bin/env python3
# Dandelion-TOA reference model

import argparse
import os
import random
import sys

STIM_MAGIC = 0x70A55001
EXPECT_MAGIC = 0x70A5E001

PARTITIONS = 4
LINKS = 16
REGIONS = 16
GROUPS = 8
MAX_WINDOW = 8
CONFIG_TAG = 0xC5

# Region reuse needs the previous slice read out, so keep new slices this
# many link edges clear of a close in the same region.
REUSE_MARGIN = 12

# A burst of closes can push the merger backlog over its limit, which throttles
# every partition. Slices closed within this many edges count as unsent, and
# hits are not predicted exactly for this many edges after such a burst.
BACKLOG_EDGES = 8
BACKLOG_THROTTLE_EDGES = 48

# The merger's word register and the framer's output register and two-entry
# skid buffer hold this many words while the uplink is held, so the slices
# whose words fit in them can leave the backlog during a hold.
HELD_WORDS = 4

# A close reaches the partitions' masks through the backlog count this many
# link edges later
BACKLOG_LOOP_EDGES = 3

# Closed slices that may wait while the uplink is held
WAITING_LIMIT = 240

# While the uplink is held the merger may still build this many slices ahead
BUILD_AHEAD = 16

# A partition answers only the slices that the merger has requested, at most
# REQUEST_DEPTH (4) beyond those it has built, so while the uplink is held
# the closes from this one of the hold on are not answered
ANSWER_AHEAD = BUILD_AHEAD + 4

# Refused spill hits go to the dropped count of the next slice built; without
# a backlog that slice closes within this many edges of the refusal
REFUSAL_EDGES = 16

# Hits of a region beyond this go to the pool
REGION_HITS = 64

# Every spill word that the arbiter takes between a close and the slice's
# last close mark delays the slice's data by two core cycles (Dandelion-TOA
# interface, section Uplink words). The idle check of a slice therefore
# starts two core cycles later for each spill hit accepted within this many
# link edges of its close, counting each hit as a word of its own.
SPILL_WAIT_EDGES = 8

# A closed slice's marker word leaves about 20 core cycles after its close,
# and its words follow at one per core cycle. The backlog's upper bound counts
# a slice as unsent from its close until these many link edges later and
# then until its words have gone at the least rate that the receiver allows.
SEND_LATENCY_EDGES = 7

# Each partition queues every close mark, in close order from the core reset,
# in a FIFO of this many entries
MARK_DEPTH = 16

DEFAULTS = {
    "window": 4,
    "headroom": 12,
    "release": 64,
    "pool_share": 32,
    "backlog_limit": 5,
    "spill_limit": 6,
    "link_enable": 0xFFFF,
}

READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_RECEIVER = 3
SEND_WORDS = {READY_HIGH: 3, READY_RANDOM: 1, READY_LOW: 0, READY_RECEIVER: 1}

NO_LIMIT = 0xFFFF

# The throttled and dropped header fields saturate here and then read as at
# least this many
COUNT_FULL = 255

# Throttle loop: a hit sampled at link edge n is counted, predicted and turned
# into throttle bits in six core cycles, so the bits first act on the hits of
# edge n + 2. A column group stays busy for the hits of the four edges after
# the edge of its own hit, n + 2 to n + 5.
LOOP_EDGES = 2
BUSY_EDGES = 4

# Every slice closed when the uplink opens must be sent within 2,000 core
# cycles. The merger sends an empty slice in about nine core cycles, so even
# 40 waiting slices with a few hundred hits leave well inside it, and a
# deadlock fails here instead of at the end of the bench's drain time.
SEND_LIMIT_EDGES = 667


class GeneratorError(Exception):
    pass


class SliceRecord:
    def __init__(self, slice_number, run_flag, hits, throttled, dropped,
                 late, ontime, exact, balance):
        self.slice_number = slice_number
        self.run_flag = run_flag
        self.hits = sorted(hits)
        self.throttled = throttled
        self.dropped = dropped
        self.late = late
        self.ontime = ontime
        self.exact = exact
        self.balance = balance
        self.min_hits = 0
        self.max_hits = NO_LIMIT
        self.max_dropped = NO_LIMIT
        self.min_throttled = 0
        self.report = False
        self.close_edge = 0
        self.close_order = 0
        self.uplink_busy = False
        self.sequence = 0
        self.burst = False
        self.spilled = False
        self.allowance = 0
        self.wild = False

    # The close sequence number modulo 512 tells apart slices of one number
    def epoch(self):
        return (self.sequence >> 4) & 0x1F

    # Fewest words the slice can take on the uplink
    def least_words(self):
        hits = len(self.hits) if self.exact else self.min_hits
        return (hits + 2) // 2

    def header(self):
        return ((self.slice_number & 0x3F) << 26
                | (min(len(self.hits), 511) << 17)
                | (min(self.throttled, COUNT_FULL) << 9)
                | (min(self.dropped, COUNT_FULL) << 1)
                | (1 if self.run_flag else 0))


# Slices of a hold, in close order, that can be passed on in the held words
def passed_in_hold(records, held_words=HELD_WORDS):
    words = 0
    count = 0
    for record in records:
        words += record.least_words()
        if words > held_words:
            break
        count += 1
    return count


# Most slices passed on during a hold. Slices queued before it may take some
# of the held words, one word each at the least, and the hold's own slices
# the rest.
def sent_in_hold(records, queued):
    return max(ahead + passed_in_hold(records, HELD_WORDS - ahead)
               for ahead in range(min(queued, HELD_WORDS) + 1))


class Model:
    """Applies the slice rules of the specification one link edge at a time."""

    def __init__(self):
        self.edge = -1
        self.core_level = 0
        self.link_level = 0
        self.core_fall = -100
        self.core_rise = None
        self.run_start = None
        self.link_fall = -100
        self.link_rise = None
        self.running = False
        self.run_index = 0
        self.epochs = [[]]
        self.epoch_cut = []
        self.wild = False
        self.balance = True
        self.serial = 1
        self.predict = False
        self.backlog_held = False
        self.busy_until = -1
        self.deadlines = []
        self.mask_by_edge = []
        self.ready = READY_HIGH
        self.uplink_busy = False
        self.spill_hits = {}
        self.clear_core()

    # Clear every core-domain state
    def clear_core(self):
        self.config = dict(DEFAULTS)
        self.forced = [0] * 8
        self.pending = []
        self.counter_reset_edge = None
        self.counter_reset_value = 0
        self.packet_address = None
        self.crossing = 0
        self.current = 0
        self.age = 0
        self.offset = 0
        self.late = 0
        self.late_parts = [0] * PARTITIONS
        self.late_held = set()
        self.run_flag_pending = False
        self.regions = [[("free", 0, 0)] * REGIONS for _ in range(PARTITIONS)]
        self.accepted = {}
        self.throttled = {}
        self.ontime = {}
        self.uncertain = set()
        self.unbalanced = set()
        self.no_late_until = -1
        self.closes = []
        self.sending = []
        self.send_credit = 0
        self.closes_this_edge = 0
        self.bursts_this_edge = 0
        self.sequence = 0
        self.last_close = {}
        self.hold = None
        self.hold_queued = 0
        self.holds = []
        self.backlog_low = {}
        self.backlog_high = {}
        self.backlog = "none"
        self.spill_risk = {}
        self.spill_split = set()
        self.last_accept = {}
        self.receivers_until = -1
        self.pending_refusals = 0
        self.throttled_state = [False] * PARTITIONS
        self.throttle_history = {}
        self.group_history = {}
        self.fill = {}
        self.passed = [0] * PARTITIONS
        self.throttle_bits = 0

    # Classify the edge for hits and configuration words
    def status(self):
        n = self.edge
        if self.core_level == 0:
            core = "idle" if n - self.core_fall < 2 else "reset"
        elif n < self.run_start:
            core = "idle"
        else:
            core = "run"
        if self.link_level == 0:
            since = n - self.link_fall
            if since <= 1:
                link = "optional"
            elif since <= 5:
                link = "idle"
            else:
                link = "reset"
        elif self.link_rise is not None and n - self.link_rise <= 3:
            link = "idle"
        else:
            link = "run"
        if core == "idle" or link == "idle":
            return "idle"
        if core == "reset" or link == "reset":
            return "ignored"
        if link == "optional":
            return "optional"
        return "normal"

    def window_open(self, slice_number):
        age = (self.current - slice_number) % 64
        return age <= self.age

    # Advance to the next edge: resets, crossing counter, closes, config
    def begin(self, core_level, link_level, core_delay=0):
        self.edge += 1
        n = self.edge
        if core_level == 0 and self.core_level == 1:
            self.core_fall = n
            if self.running:
                self.running = False
                self.epoch_cut.append(True)
                self.epochs.append([])
            self.clear_core()
        if core_level == 1 and self.core_level == 0:
            self.core_rise = n
            # The pin rises core_delay core cycles after link edge n. The run
            # starts at the first link edge after the fourth core edge that
            # follows, and its hits are those of the record one edge earlier.
            self.run_start = n + (core_delay + 4) // 3
        if link_level == 0 and self.link_level == 1:
            self.link_fall = n
        if link_level == 1 and self.link_level == 0:
            self.link_rise = n
        self.core_level = core_level
        self.link_level = link_level
        self.closes_this_edge = 0
        self.bursts_this_edge = 0

        if core_level == 1 and self.core_rise is not None and n == self.run_start:
            self.clear_core()
            self.running = True
            self.run_index += 1
            self.crossing = 0
            self.current = 0
            self.age = 0
            self.offset = 0
            self.run_flag_pending = True
            self.apply_config(n)
        elif self.running:
            if self.counter_reset_edge == n:
                self.counter_reset(n)
            else:
                self.crossing = (self.crossing + 1) % 256
                if self.crossing % 4 == 0:
                    self.boundary(n)

        self.track_uplink(n)
        status = self.status()
        if status != "normal":
            self.packet_address = None
        self.passed = [0] * PARTITIONS
        self.throttle_bits = self.predicted_bits(n)
        self.mask_by_edge.append(self.expected_mask(status))
        return status

    def apply_config(self, n):
        keep = []
        for effect, address, data in self.pending:
            if effect <= n:
                self.write_register(address, data)
            else:
                keep.append((effect, address, data))
        self.pending = keep

    def write_register(self, address, data):
        if address == 0x01:
            self.config["window"] = min(data & 0xF, MAX_WINDOW)
        elif address == 0x02:
            self.config["headroom"] = data & 0x7F
        elif address == 0x03:
            self.config["release"] = data & 0xFF
        elif address == 0x04:
            self.config["pool_share"] = data & 0xFF
        elif address == 0x05:
            self.config["backlog_limit"] = data & 0xF
        elif address == 0x06:
            self.config["spill_limit"] = data & 0xF
        elif address == 0x08:
            self.config["link_enable"] = data & 0xFFFF
        elif 0x10 <= address <= 0x17:
            self.forced[address - 0x10] = data & 0xFFFF

    def boundary(self, n):
        self.current = (self.current + 1) % 64
        self.apply_config(n)
        old_age = self.age
        self.age = min(old_age + 1, self.config["window"])
        count = 1 + old_age - self.age
        first = (self.current - 1 - old_age) % 64
        for i in range(count):
            self.close((first + i) % 64, n, burst=i > 0)
        if count > 1:
            self.no_late_until = n + 3

    def counter_reset(self, n):
        value = self.counter_reset_value
        self.counter_reset_edge = None
        first = (self.current - self.age) % 64
        for i in range(self.age + 1):
            self.close((first + i) % 64, n, burst=i > 0)
        if self.age + 1 > 1:
            self.no_late_until = n + 3
        self.offset = (self.current + self.offset + 1 - (value >> 2)) % 16
        self.crossing = value
        self.current = value >> 2
        self.age = 0
        self.run_flag_pending = True
        self.run_index += 1
        self.apply_config(n)

    def close(self, slice_number, n, burst=False):
        hits = self.accepted.pop(slice_number, [])
        spilled = False
        for p in range(PARTITIONS):
            spilled |= self.fill.pop((p, slice_number), 0) > REGION_HITS
            self.last_accept.pop((p, slice_number), None)
        throttled = self.throttled.pop(slice_number, 0)
        ontime = self.ontime.pop(slice_number, 0)
        uncertain = slice_number in self.uncertain
        self.uncertain.discard(slice_number)
        unbalanced = slice_number in self.unbalanced
        self.unbalanced.discard(slice_number)
        risk = self.spill_risk.pop(slice_number, 0)
        split = slice_number in self.spill_split
        self.spill_split.discard(slice_number)
        exact = not self.wild and not uncertain and not risk and not split
        balance = self.balance and not unbalanced and not risk

        # A partition whose late-count store is full keeps its count for a
        # later close
        late = sum(count for p, count in enumerate(self.late_parts) if p not in self.late_held)
        record = SliceRecord(slice_number, self.run_flag_pending, hits, throttled,
                             late, late, ontime, exact, balance)
        record.close_edge = n
        record.close_order = self.closes_this_edge
        record.uplink_busy = self.uplink_busy
        record.sequence = self.sequence
        record.burst = burst
        record.spilled = spilled
        record.wild = self.wild
        if risk or split:
            record.min_hits = len(hits) - risk
        if not exact and not self.wild:
            record.max_hits = len(hits)
        region = (slice_number + self.offset) % 16
        if region != self.sequence % 16:
            raise GeneratorError("close %d of slice %d takes region %d" % (self.sequence, slice_number, region))
        self.sequence += 1
        self.last_close[region] = record

        # A slice that closes while refused spill hits are due may carry them
        if n <= self.receivers_until or (self.hold is not None and self.pending_refusals):
            self.receive_refusals(record, self.pending_refusals)
        elif self.hold is None:
            self.pending_refusals = 0

        self.run_flag_pending = False
        self.late_parts = [count if p in self.late_held else 0
                           for p, count in enumerate(self.late_parts)]
        self.late = sum(self.late_parts)
        self.closes_this_edge += 1
        self.closes.append(record)
        self.sending.append([n + SEND_LATENCY_EDGES, (max(len(hits), ontime) + 2) // 2])
        if burst:
            self.bursts_this_edge += 1
        self.epochs[-1].append(record)
        for p in range(PARTITIONS):
            state, tag, _ = self.regions[p][region]
            if state == "open" and tag == slice_number:
                self.regions[p][region] = ("closed", slice_number, n)
        return record

    # Drop the exact header of a slice that may carry refused spill hits
    def receive_refusals(self, record, count):
        if record.exact:
            record.exact = False
            record.min_hits = len(record.hits)
            record.max_hits = len(record.hits)
        record.balance = False
        record.allowance += count

    # Hold periods of the uplink, and the backlog of closed, unsent slices less
    # the burst credit, as a lower and an upper bound
    def track_uplink(self, n):
        if self.ready == READY_LOW and self.core_level == 1:
            if self.hold is None:
                self.hold = [n, None]
                self.hold_queued = len(self.sending) - self.closes_this_edge
                self.holds.append(self.hold)
            if len(self.sending) >= WAITING_LIMIT:
                raise GeneratorError("%d slices waiting at edge %d" % (len(self.sending), n))
        elif self.hold is not None:
            high = self.backlog_high.get(n - 1, 0)
            self.hold[1] = n + max(BACKLOG_THROTTLE_EDGES, 4 * high)
            self.hold = None
            if self.pending_refusals:
                self.receivers_until = max(self.receivers_until, n + REFUSAL_EDGES)
        keep = n - BACKLOG_EDGES if self.hold is None else self.hold[0] - BACKLOG_EDGES
        self.closes = [record for record in self.closes if record.close_edge > keep]

        # Send the oldest slices at the least rate
        words = SEND_WORDS[self.ready]
        while self.sending and self.sending[0][0] <= n and words:
            taken = min(words, self.sending[0][1])
            self.sending[0][1] -= taken
            words -= taken
            if self.sending[0][1] == 0:
                self.sending.pop(0)

        # Hold the burst credit down to the unsent count, then add this
        # edge's burst closes, which are every close of the edge after the
        # first. The count is taken as if every send of the edge came before
        # its closes, so the credit is no higher than the predictor's and the
        # upper bound stays an upper bound.
        before = len(self.sending) - self.closes_this_edge
        self.send_credit = min(self.send_credit, before) + self.bursts_this_edge
        self.send_credit = min(self.send_credit, len(self.sending))
        high = len(self.sending) - self.send_credit

        # The credit covers burst closes alone, so the backlog is at least
        # the ordinary closes since the hold began less the slices passed on
        # in the held words
        low = 0
        if self.hold is not None:
            held = [record for record in self.closes if record.close_edge >= self.hold[0]]
            ordinary = sum(1 for record in held if not record.burst)
            low = ordinary - sent_in_hold(held, self.hold_queued)
        self.backlog_low[n] = low
        self.backlog_high[n] = high
        self.backlog = self.backlog_throttle(n)

    # A hold's backlog drains for some time after the uplink opens again
    def settling(self, n):
        return any(start <= n and (end is None or end >= n) for start, end in self.holds)

    # Backlog condition acting on the hits of edge n: all, none or unknown
    def backlog_throttle(self, n):
        limit = self.config["backlog_limit"]
        decided = n - BACKLOG_LOOP_EDGES
        if self.hold is not None and self.hold[0] <= decided \
                and self.backlog_low.get(decided, 0) > limit:
            return "all"
        if self.hold is None and self.settling(n):
            return "unknown"
        if any(self.backlog_high.get(k, 0) > limit
               for k in range(n - BACKLOG_THROTTLE_EDGES, n + 1)):
            return "unknown"
        return "none"

    # Pool region of a spill hit: free for the slice, refused, or unknown
    def pool_status(self, slice_number, n):
        region = (slice_number + self.offset) % 16
        previous = self.last_close.get(region)
        if previous is None:
            return "free"
        edge = previous.close_edge
        if self.hold is not None and edge >= self.hold[0]:
            behind = sum(1 for record in self.closes if self.hold[0] <= record.close_edge <= edge)
            if previous.spilled or behind >= BUILD_AHEAD:
                return "refused"
            return "unknown"
        if edge < n - BACKLOG_EDGES and not any(
                start <= edge + BACKLOG_EDGES and (end is None or end >= n)
                for start, end in self.holds):
            return "free"
        return "unknown"

    # A hit past its region's 64 goes to the pool as a spill word
    def spill_hit(self, slice_number, word, split):
        n = self.edge
        status = self.pool_status(slice_number, n)
        if status == "free":
            return True
        if split:
            self.spill_split.add(slice_number)
        cutoff = n - BACKLOG_EDGES
        starts = [start for start, end in self.holds if end is None or end >= n]
        if starts:
            cutoff = min(starts) - BACKLOG_EDGES
        for record in self.epochs[-1]:
            if record.close_edge >= cutoff:
                self.receive_refusals(record, 1)

        # A certain refusal goes to an older slice that is still to be built
        if status == "refused":
            self.accepted[slice_number].remove(word)
            return False
        self.pending_refusals += 1
        self.receivers_until = max(self.receivers_until, n + REFUSAL_EDGES)
        self.spill_risk[slice_number] = self.spill_risk.get(slice_number, 0) + 1
        return True

    def link_enabled(self, link):
        return (self.config["link_enable"] >> link) & 1

    def forced_bit(self, link, group):
        return (self.forced[link // 2] >> (8 * (link % 2) + group)) & 1

    def forced_mask(self):
        mask = 0
        for link in range(LINKS):
            for group in range(GROUPS):
                if self.forced_bit(link, group):
                    mask |= 1 << (8 * link + group)
        return mask

    def expected_mask(self, status):
        if status == "ignored":
            return 0
        if status != "normal" or self.wild or not self.running:
            return None
        if self.backlog == "all":
            return (1 << (8 * LINKS)) - 1
        if self.backlog != "none" or self.edge <= self.busy_until:
            return None
        return self.forced_mask() | self.throttle_bits

    # Throttle bits acting on the hits of edge n, from the decision of edge n - 2
    def predicted_bits(self, n):
        if not self.predict:
            return 0
        decided = self.throttle_history.get(n - LOOP_EDGES, [False] * PARTITIONS)
        bits = 0
        for edge in range(n - LOOP_EDGES - BUSY_EDGES + 1, n - LOOP_EDGES + 1):
            for link, group in self.group_history.get(edge, ()):
                if decided[link // 4]:
                    bits |= 1 << (8 * link + group)
        return bits

    # Predict every open region after the hits of this edge
    def end_edge(self):
        if not self.predict or not self.running:
            return
        if self.backlog != "none" or self.wild:
            raise GeneratorError("exact throttle prediction under load at edge %d" % self.edge)
        threshold = 64 + self.config["pool_share"] - self.config["headroom"]
        release = self.config["release"]
        state = []
        for p in range(PARTITIONS):
            predicted = [self.fill.get((p, (self.current - age) % 64), 0) + 2 * self.passed[p]
                         for age in range(self.age + 1)]
            over = any(value > threshold for value in predicted)
            clear = all(value < release for value in predicted)
            state.append(over or (self.throttled_state[p] and not clear))
        self.throttled_state = state
        self.throttle_history[self.edge] = state

    # Judge one hit sampled at this edge; returns what happened to it
    def judge(self, link, word, optional):
        if not self.link_enabled(link):
            return "disabled"
        slice_number = (word >> 2) & 0x3F
        group = (word >> 29) & 0x7
        partition = link // 4
        if not self.window_open(slice_number):
            if not self.wild and not optional and self.edge <= self.no_late_until:
                raise GeneratorError("late hit in a burst crossing at edge %d" % self.edge)
            if optional:
                raise GeneratorError("optional hit out of window at edge %d" % self.edge)
            self.late += 1
            self.late_parts[partition] += 1
            return "late"
        region = (slice_number + self.offset) % 16
        state, tag, closed_at = self.regions[partition][region]
        held = state == "closed" and self.hold is not None and closed_at >= self.hold[0]
        if state == "closed" and not held and self.region_read(closed_at):
            state = "free"
        if state == "closed" or (state == "open" and tag != slice_number):
            if not self.wild and not held:
                raise GeneratorError("hit of slice %d meets region %d busy at edge %d"
                                     % (slice_number, region, self.edge))
            self.late += 1
            self.late_parts[partition] += 1
            return "late"
        self.regions[partition][region] = ("open", slice_number, 0)
        self.ontime[slice_number] = self.ontime.get(slice_number, 0) + 1
        # An optional hit may be lost uncounted; under an unknown backlog a
        # hit is sent or counted as throttled
        if optional:
            self.unbalanced.add(slice_number)
        if optional or self.backlog == "unknown":
            self.uncertain.add(slice_number)
        masked = self.forced_bit(link, group) or (self.throttle_bits >> (8 * link + group)) & 1
        if self.backlog_held and self.backlog != "all" and not masked:
            self.check_group_idle(link, group)
        self.group_history.setdefault(self.edge, set()).add((link, group))

        # The backlog condition masks every link and group of every partition
        if masked or self.backlog == "all":
            self.throttled[slice_number] = self.throttled.get(slice_number, 0) + 1
            return "throttled"
        self.accepted.setdefault(slice_number, []).append(word)
        key = (partition, slice_number)
        self.fill[key] = self.fill.get(key, 0) + 1
        self.passed[partition] += 1
        if self.fill[key] > REGION_HITS:
            # The 64th and 65th hits of one edge reach the banks in either order
            split = self.fill[key] == REGION_HITS + 1 and self.last_accept.get(key) == self.edge
            if not self.spill_hit(slice_number, word, split):
                self.unbalanced.add(slice_number)
                return "refused"
            self.spill_hits[self.edge] = self.spill_hits.get(self.edge, 0) + 1
        self.last_accept[key] = self.edge
        return "accepted"

    # A closed region is read once its slice has left, which a hold of the
    # uplink delays
    def region_read(self, closed_at):
        if any(start <= closed_at + REUSE_MARGIN and (end is None or end >= self.edge)
               for start, end in self.holds):
            if self.wild:
                return False
            raise GeneratorError("hit at edge %d meets a region closed at edge %d that a hold "
                                 "may keep unread" % (self.edge, closed_at))
        return self.edge - closed_at >= REUSE_MARGIN

    # A region's fill under a held uplink can throttle the busy groups of its
    # partition, and the mask port then shows them. A hit that finds its
    # column group idle still passes, so the slices stay exact, but the port is
    # not predicted until the groups have aged out.
    def check_group_idle(self, link, group):
        for edge in range(self.edge - LOOP_EDGES - BUSY_EDGES, self.edge):
            if (link, group) in self.group_history.get(edge, ()):
                raise GeneratorError("link %d group %d hit again at edge %d while the backlog "
                                     "can throttle" % (link, group, self.edge))
        self.busy_until = self.edge + LOOP_EDGES + BUSY_EDGES

    # Decode one configuration word sampled at this edge
    def config_word(self, data):
        n = self.edge
        if self.packet_address is None:
            if (data >> 8) == CONFIG_TAG:
                self.packet_address = data & 0xFF
            return
        address = self.packet_address
        self.packet_address = None
        if address == 0x20:
            self.counter_reset_edge = n + 2
            self.counter_reset_value = data & 0xFF
            return
        # Effect at the first slice boundary at or after n + 2
        effect = n + 2
        crossing = (self.crossing + 2) % 256
        while crossing % 4 != 0:
            effect += 1
            crossing = (crossing + 1) % 256
        self.pending.append((effect, address, data))


class Stimulus:
    """Builds one test's link-edge records while stepping the model."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Model()
        self.records = []
        self.phases = []
        self.core_level = 0
        self.core_delay = 0
        self.link_level = 0
        self.link_late = False
        self.ready = READY_HIGH
        self.traffic = False
        self.expect_waiting = False
        self.pending_hits = [[] for _ in range(PARTITIONS)]
        self.counts = None
        self.spread = 4
        self.group_of = None
        self.offered_total = 0
        self.uplink_busy = False
        self.mask_unchecked = False

    def phase(self, name):
        if len(name) > 32:
            raise GeneratorError("phase name longer than 32 characters: %s" % name)
        self.phases.append(name)
        print("  %s: phase %d %s at edge %d" % (self.name, len(self.phases) - 1,
                                                  name, len(self.records)))

    def word(self, crossing, group):
        serial = self.model.serial
        self.model.serial += 1
        if serial >= 1 << 21:
            raise GeneratorError("hit serial overflow")
        column = (group << 5) | ((serial >> 16) & 0x1F)
        return (column << 24) | ((serial & 0xFFFF) << 8) | (crossing & 0xFF)

    def crossing_of(self, slice_number):
        return ((slice_number & 0x3F) << 2) | self.random.randrange(4)

    # Add one link edge; hits is a list of (link, word) or a function of the status
    def step(self, hits=None, cfg=None, fill=True):
        rising = self.core_level == 1 and self.model.core_level == 0
        delay = self.core_delay if rising else 0
        if delay and cfg is not None:
            raise GeneratorError("configuration word on a delayed core reset release")
        self.model.ready = self.ready
        self.model.uplink_busy = self.uplink_busy
        status = self.model.begin(self.core_level, self.link_level, delay)
        if self.mask_unchecked:
            self.model.mask_by_edge[-1] = None
        if callable(hits):
            hits = hits(status)
        hits = list(hits or [])
        if fill and status == "normal" and self.model.running:
            hits += self.scheduled_hits(set(link for link, _ in hits))
        elif fill and self.pending_due():
            raise GeneratorError("traffic pending while the edge is %s" % status)
        if status == "idle" and (hits or cfg is not None):
            raise GeneratorError("stimulus on an idle edge %d" % self.model.edge)
        if status == "optional" and cfg is not None:
            raise GeneratorError("configuration word on an optional edge")
        links = [link for link, _ in hits]
        if len(set(links)) != len(links):
            raise GeneratorError("two hits on one link at edge %d" % self.model.edge)
        offered = 0
        optional = status == "optional"
        for link, word in sorted(hits):
            if status in ("normal", "optional") and self.model.running:
                result = self.model.judge(link, word, optional)
                if result != "disabled":
                    offered |= 1 << link
                    if not optional:
                        self.offered_total += 1
        if status in ("normal", "optional"):
            self.model.end_edge()
        if cfg is not None and status == "normal" and self.model.running:
            self.model.config_word(cfg)
        self.records.append({
            "hits": dict(hits),
            "cfg": cfg,
            "offered": offered,
            "core": self.core_level,
            "core_delay": delay,
            "link": self.link_level,
            "late": self.link_late,
            "ready": self.ready,
            "optional": optional,
            "traffic": self.traffic,
            "waiting": self.expect_waiting,
            "phase": max(len(self.phases) - 1, 0),
        })
        self.link_late = False
        self.expect_waiting = False
        self.core_delay = 0
        return status

    def idle(self, edges, fill=True):
        for _ in range(edges):
            self.step(fill=fill)

    # Send a configuration packet, optionally with other downlink words between
    def write(self, address, data, gap=0, junk=None):
        self.step(cfg=(CONFIG_TAG << 8) | address)
        for i in range(gap):
            self.step(cfg=junk[i] if junk else None)
        self.step(cfg=data & 0xFFFF)
        return self.model.edge

    def until_boundary(self):
        while True:
            self.step()
            if self.model.crossing % 4 == 3:
                return

    def settle(self):
        # Wait until a pending register write has reached its boundary
        while self.model.pending or self.model.counter_reset_edge is not None:
            self.step()

    def start(self):
        self.phase("reset and start")
        self.core_level = 0
        self.link_level = 0
        self.idle(2)
        self.link_level = 1
        self.idle(4)
        self.core_level = 1
        self.idle(1)

    # Spread traffic: counts(index) gives hits per partition for each new slice
    def traffic_run(self, slices, counts, spread=None, groups=None):
        self.counts = counts
        self.spread = self.model.config["window"] if spread is None else spread
        self.group_of = groups
        made = 0
        while made < slices:
            self.step()
            if self.model.crossing % 4 == 0:
                self.new_slice(made)
                made += 1
        self.counts = None

    def new_slice(self, index):
        model = self.model
        slice_number = model.current
        edges = 4 * (self.spread + 1) - 1
        start = model.edge + 1
        for partition, count in enumerate(self.counts(index)):
            for _ in range(count):
                earliest = start + self.random.randrange(max(edges - 2, 1))
                group = self.group_of(partition) if self.group_of else self.random.randrange(GROUPS)
                self.pending_hits[partition].append(
                    [start + edges - 1, earliest, slice_number, group])

    def pending_due(self):
        return any(self.pending_hits[p] for p in range(PARTITIONS))

    def scheduled_hits(self, used):
        model = self.model
        n = model.edge
        chosen = []
        for partition in range(PARTITIONS):
            queue = self.pending_hits[partition]
            if not queue:
                continue
            queue.sort()
            free = [k for k in range(4 * partition, 4 * partition + 4) if k not in used]
            self.random.shuffle(free)
            keep = []
            for entry in queue:
                deadline, earliest, slice_number, group = entry
                if free and earliest <= n:
                    if not model.window_open(slice_number):
                        raise GeneratorError("scheduled hit of slice %d out of window at edge %d"
                                             % (slice_number, n))
                    link = free.pop()
                    chosen.append((link, self.word(self.crossing_of(slice_number), group)))
                else:
                    if deadline < n:
                        raise GeneratorError("hit of slice %d missed its deadline" % slice_number)
                    keep.append(entry)
            self.pending_hits[partition] = keep
        return chosen

    # Every slice closed by this edge must be sent within the send limit
    def send_deadline(self):
        model = self.model
        closed = sum(len(epoch) for epoch in model.epochs)
        model.deadlines.append((closed, model.edge, model.edge + SEND_LIMIT_EDGES))

    def drain(self, slices=None):
        self.traffic = False
        while self.pending_due():
            self.step()
        extra = (self.model.config["window"] + 3) if slices is None else slices
        self.idle(4 * extra)


# Output files

def hex_lines(words):
    return ["%08x" % (w & 0xFFFFFFFF) for w in words]


def ascii_words(text):
    data = text.encode("ascii")[:32].ljust(32, b"\0")
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, 32, 4)]


def stim_words(stim):
    words = [STIM_MAGIC, len(stim.records), len(stim.phases)]
    for name in stim.phases:
        words += ascii_words(name)
    for record in stim.records:
        valid = 0
        for link in record["hits"]:
            valid |= 1 << link
        cfg = record["cfg"]
        control = ((1 if cfg is not None else 0)
                   | (record["core"] << 1)
                   | (record["link"] << 2)
                   | ((1 if record["late"] else 0) << 3)
                   | (record["ready"] << 4)
                   | ((1 if record["optional"] else 0) << 6)
                   | ((1 if record["traffic"] else 0) << 7)
                   | ((1 if record["waiting"] else 0) << 8)
                   | ((1 if record["core_delay"] else 0) << 9))
        # A delayed core reset release carries its delay in the configuration field
        low = record["core_delay"] if record["core_delay"] else (cfg or 0) & 0xFFFF
        words.append((valid << 16) | low)
        words.append((record["offered"] << 16) | (record["phase"] << 10) | control)
        for link in sorted(record["hits"]):
            words.append(record["hits"][link])
    return words


def mask_segments(masks):
    # Check the port only where the expected value held for five edges
    segments = []
    start = None
    for n, value in enumerate(masks):
        steady = n >= 4 and all(masks[k] == value for k in range(n - 4, n + 1)) and value is not None
        if steady and start is not None and masks[start] == value:
            segments[-1][1] = n
        elif steady:
            segments.append([n, n, value])
            start = n
        else:
            start = None
    return segments


def expect_words(model):
    cut = model.epoch_cut + [False]
    body = []
    records = 0
    for index, epoch in enumerate(model.epochs):
        body += [0x01000000 | (1 if cut[index] else 0), len(epoch)]
        records += 1
        for record in epoch:
            # A slice that may carry refused spill hits drops at most those more
            if record.allowance and not record.wild and record.max_dropped == NO_LIMIT:
                record.max_dropped = record.late + record.allowance
            # A late count of 255 or more that the model is sure of fills the field
            full = not record.wild and record.dropped >= COUNT_FULL
            flags = ((1 if record.exact else 0) | ((1 if record.balance else 0) << 1)
                     | ((1 if record.report else 0) << 2) | ((1 if full else 0) << 3))
            count = len(record.hits) if record.exact else 0
            body.append((0x02 << 24) | (flags << 16) | count)
            body.append(record.header())
            body.append((record.min_hits << 16) | record.max_hits)
            body.append((record.max_dropped << 16) | min(record.min_throttled, COUNT_FULL))
            body.append((min(record.ontime, 0xFFFF) << 16) | min(record.late, 0xFFFF))
            if record.exact:
                body += record.hits
            records += 1
    for first, last, value in mask_segments(model.mask_by_edge):
        body += [0x03000000, first, last]
        body += [(value >> (32 * k)) & 0xFFFFFFFF for k in (3, 2, 1, 0)]
        records += 1
    for closed, start, limit in model.deadlines:
        body += [0x05000000, closed, start, limit]
        records += 1
    sent = [record for epoch in model.epochs for record in epoch]
    for index, record in enumerate(sent):
        if record.uplink_busy:
            near = range(record.close_edge - SPILL_WAIT_EDGES, record.close_edge + SPILL_WAIT_EDGES + 1)
            wait = 2 * sum(model.spill_hits.get(n, 0) for n in near)
            if wait > 0xFF:
                raise GeneratorError("slice %d waits %d core cycles behind spill words"
                                     % (record.slice_number, wait))
            body += [0x06000000 | (wait << 8) | record.close_order, index, record.close_edge]
            records += 1
    body.append(0x04000000)
    return [EXPECT_MAGIC, records + 1] + body


def write_case(stim, directory, command):
    os.makedirs(directory, exist_ok=True)
    banner = "// generated by %s; do not edit" % command
    for suffix, words in (("stim", stim_words(stim)), ("expect", expect_words(stim.model))):
        path = os.path.join(directory, "%s.%s.hex" % (stim.name, suffix))
        with open(path, "w") as handle:
            handle.write(banner + "\n")
            handle.write("\n".join(hex_lines(words)) + "\n")
    slices = sum(len(e) for e in stim.model.epochs)
    exact = sum(1 for e in stim.model.epochs for r in e if r.exact)
    print("  %s: %d edges, %d hits offered, %d slices (%d exact), %d epochs"
          % (stim.name, len(stim.records), stim.offered_total, slices, exact,
             len(stim.model.epochs)))


# Tests

def spread_counts(random_source, total_low, total_high):
    def counts(index):
        total = random_source.randint(total_low, total_high)
        share = [total // 4] * 4
        for i in random_source.sample(range(4), total % 4):
            share[i] += 1
        return share
    return counts


# Every link offers a hit at every edge with probability 0.3375, 5.4 hits a
# crossing or 1.8 per core cycle. The run places 5.4 hits per crossing in all,
# rounded up, on (link, edge) slots drawn at random, so the offered load is
# never below 1.8. A hit's slice is the current one or one, two or three back
# (70, 20, 7 and 3 percent), inside the open window.
WORKLOAD_CROSSINGS = 4000
WORKLOAD_AGES = (0, 1, 2, 3)
WORKLOAD_AGE_WEIGHTS = (70, 20, 7, 3)


def workload_hits(s, links):
    out = []
    for link in links:
        age = s.random.choices(WORKLOAD_AGES, WORKLOAD_AGE_WEIGHTS)[0]
        slice_number = (s.model.current - min(age, s.model.age)) % 64
        out.append((link, s.word(s.crossing_of(slice_number), s.random.randrange(GROUPS))))
    return out


def test_workload():
    s = Stimulus("workload", 11)
    s.start()
    s.phase("1.8 hits per core cycle")
    s.uplink_busy = True
    s.traffic = True
    hits = (27 * WORKLOAD_CROSSINGS + 4) // 5
    slots = set(s.random.sample(range(LINKS * WORKLOAD_CROSSINGS), hits))
    for edge in range(WORKLOAD_CROSSINGS):
        links = [k for k in range(LINKS) if LINKS * edge + k in slots]
        s.step(hits=lambda status: workload_hits(s, links))
    s.phase("drain")
    s.drain()
    return s


# Hold the uplink from core cycle 30 to core cycle 270 of 160 link edges
def stalled_span(s, hits):
    for edge in range(160):
        s.ready = READY_LOW if 10 <= edge < 90 else READY_HIGH
        s.step(hits=hits)
    s.ready = READY_HIGH


# Slices queued behind an uplink stall leave back to back
# Each link sends a hit of the current slice with probability 14/64 at every
# edge, about 14 hits a slice. Some 17 closed slices wait when the uplink
# opens. BACKLOG_LIMIT 15 keeps the first of them full. Once more than eleven
# wait, a new slice finds its region held and its hits are dropped into the
# late count of another slice, so the round is held to the conservation of
# all hits and not slice by slice. The second round has no hits, and its
# empty slices must leave one per cycle.
def test_readout_queue():
    s = Stimulus("readout_queue", 221)
    s.start()
    s.phase("backlog limit 15")
    s.write(0x05, 15)
    s.settle()
    s.idle(24)
    s.uplink_busy = True

    s.phase("14/64 per link, stall of 240")
    s.model.wild = True
    s.model.balance = False
    stalled_span(s, lambda status: [
        (k, s.word(s.crossing_of(s.model.current), s.random.randrange(GROUPS)))
        for k in range(LINKS) if s.random.randrange(64) < 14])
    s.drain()
    s.model.wild = False
    s.model.balance = True

    # The backlog throttle shows on the mask until the queue has drained
    s.phase("no hits, stall of 240")
    s.mask_unchecked = True
    stalled_span(s, None)
    s.mask_unchecked = False
    s.phase("drain")
    s.drain()
    return s


# One partition's four links fill a slice with 17 to 32 hits, 9 to 16 words
# Each count is used once, in turn by partitions 0 to 3. A target slice takes
# its hits in its first five to eight edges, and the next target starts at
# the boundary after them, so the uplink keeps up.
def test_readout_stream():
    s = Stimulus("readout_stream", 231)
    s.start()
    s.uplink_busy = True
    s.phase("17 to 32 hits in one partition")
    counts = list(range(17, 33))
    s.random.shuffle(counts)
    targets = {}
    for index, count in enumerate(counts):
        links = range(4 * (index % PARTITIONS), 4 * (index % PARTITIONS) + 4)
        s.until_boundary()
        target = (s.model.current + 1) % 64
        targets[target] = count
        left = count
        while left > 0:
            sending = links[:min(4, left)]
            s.step(hits=[(k, s.word(s.crossing_of(target), (k + left) % GROUPS)) for k in sending])
            left -= len(sending)
    s.phase("drain")
    s.drain()
    expect_hits(s, targets)
    return s


# A backlog of 145 closed slices drains, and later hits are accepted
# The uplink is held for 584 link edges (1,752 core cycles) with no hits. The
# backlog throttle shows on the mask until the queue has drained. The traffic
# after the stall starts 600 edges after the uplink opens, time enough for
# the queue to drain even at one slice per crossing.
def test_backlog_drain():
    s = Stimulus("backlog_drain", 241)
    s.start()
    s.phase("traffic before the stall")
    s.traffic_run(4, spread_counts(s.random, 6, 10))
    s.drain(0)
    s.uplink_busy = True
    s.mask_unchecked = True
    s.phase("uplink held for 1,752 cycles")
    s.ready = READY_LOW
    s.idle(584)
    open_uplink(s, "uplink open, 145 slices wait")
    s.idle(600)
    s.mask_unchecked = False
    s.phase("traffic after the drain")
    s.traffic_run(8, spread_counts(s.random, 8, 12))
    s.phase("drain")
    s.drain()
    return s


def test_core_reset():
    s = Stimulus("core_reset", 21)
    s.start()
    s.phase("window 6, forced mask, traffic")
    s.write(0x01, 6)
    s.write(0x15, 0x00F0)
    s.traffic_run(16, spread_counts(s.random, 10, 14))
    s.phase("ready low, word waiting")
    s.ready = READY_LOW
    s.traffic_run(2, spread_counts(s.random, 10, 14))
    s.pending_hits = [[] for _ in range(PARTITIONS)]
    # Start a packet that the reset must discard
    s.step(cfg=(CONFIG_TAG << 8) | 0x01, hits=current_hits(s, (0, 3, 6, 9, 12)))
    s.phase("core reset with ready low")
    s.core_level = 0
    s.expect_waiting = True
    s.step(fill=False)
    s.step(fill=False)
    # Offer hits and a whole packet while the core domain is in reset
    for i in range(10):
        hits = [(k, s.word(s.random.randrange(256), k % 8)) for k in range(LINKS)]
        cfg = (CONFIG_TAG << 8) | 0x01 if i == 2 else (0x0001 if i == 3 else None)
        s.step(hits=hits, cfg=cfg, fill=False)
    s.core_level = 1
    s.step(fill=False)
    s.phase("first edge after core reset")
    s.ready = READY_RECEIVER
    first = [(k, s.word(s.random.randrange(4), k % 8)) for k in range(LINKS)]
    # A new packet on edge 0; had the old one survived, its tag word would set W to 0
    status = s.step(hits=first, cfg=(CONFIG_TAG << 8) | 0x10)
    assert status == "normal" and s.model.crossing == 0
    s.step(cfg=0x0101, hits=current_hits(s, (2, 7, 11)))
    s.phase("defaults after core reset")
    # Age 5 is late under the default window of 4
    s.traffic_run(8, spread_counts(s.random, 8, 12), spread=3,
                  groups=lambda p: s.random.choice((0, 0, 3, 4, 5, 6)))
    for _ in range(3):
        s.until_boundary()
        s.step(hits=[(1, s.word(s.crossing_of(s.model.current - 5), 1)),
                     (14, s.word(s.crossing_of(s.model.current - 4), 2))])
    s.traffic_run(6, spread_counts(s.random, 8, 12))
    s.phase("drain")
    s.drain()
    return s


def test_link_reset():
    s = Stimulus("link_reset", 31)
    s.start()
    s.phase("forced mask and traffic")
    s.write(0x13, 0x0300)
    s.traffic_run(10, spread_counts(s.random, 10, 14))
    s.drain(0)
    # Word 0 two edges before the link reset and word 1 after it: discarded
    s.step(cfg=(CONFIG_TAG << 8) | 0x13)
    s.step(hits=current_hits(s, (1, 2, 3, 8)))
    s.phase("link reset just before an edge")
    s.link_level = 0
    s.link_late = True

    def racing(status):
        assert status == "optional"
        return [(k, s.word(s.crossing_of(s.model.current), k % 8)) for k in (0, 5, 10, 15)]

    s.step(hits=racing)
    s.step(hits=racing)
    s.idle(4)
    s.phase("hits offered during link reset")
    for i in range(16):
        hits = [(k, s.word(s.random.randrange(256), 7)) for k in range(LINKS)]
        s.step(hits=hits, cfg=(CONFIG_TAG << 8) | 0x01 if i == 3 else None)
    s.link_level = 1
    s.idle(4)
    s.phase("first edge after link reset")
    first = [(k, s.word(s.crossing_of(s.model.current), k % 8)) for k in range(LINKS)]
    status = s.step(hits=first, cfg=0x0000)
    assert status == "normal"
    s.phase("traffic after link reset")
    s.traffic_run(10, spread_counts(s.random, 10, 14))
    s.phase("drain")
    s.drain()
    return s


def test_ready_random():
    s = Stimulus("ready_random", 41)
    s.start()
    s.phase("traffic with ready at random")
    s.ready = READY_RANDOM
    s.traffic_run(60, spread_counts(s.random, 5, 9))
    s.phase("ready from a registered receiver")
    s.ready = READY_RECEIVER
    s.traffic_run(20, spread_counts(s.random, 5, 9))
    s.ready = READY_RANDOM
    s.phase("drain with ready at random")
    s.drain(6)
    s.ready = READY_HIGH
    s.idle(8)
    return s


def old_hits(s, status):
    current = s.model.crossing
    return [(2, s.word((current - 240) % 256, 2)), (9, s.word((current + 9) % 256, 3))]


def test_backlog():
    s = Stimulus("backlog", 51)
    s.start()
    s.phase("timestamps 240 crossings old")
    s.traffic_run(4, spread_counts(s.random, 8, 12))
    for _ in range(3):
        s.until_boundary()
        s.step()
        s.step(hits=lambda status: old_hits(s, status))
    s.traffic_run(4, spread_counts(s.random, 8, 12))
    s.drain()

    s.phase("ready held low for 300 cycles")
    s.model.wild = True
    s.model.balance = False
    s.traffic_run(6, spread_counts(s.random, 14, 18))
    s.ready = READY_LOW
    s.traffic_run(25, spread_counts(s.random, 14, 18))
    s.ready = READY_HIGH
    s.traffic_run(4, spread_counts(s.random, 14, 18))
    s.drain(24)

    s.phase("16 slices at the full link rate")
    for _ in range(64):
        s.step(hits=[(k, s.word(s.model.crossing, k % 8)) for k in range(LINKS)])
    s.drain(28)
    s.model.wild = False
    s.model.balance = True
    s.phase("recovery traffic")
    s.traffic_run(8, spread_counts(s.random, 8, 12))
    s.drain()
    return s


def test_late_window():
    s = Stimulus("late_window", 61)
    s.start()
    s.phase("W 3, hits 17 crossings late")
    s.write(0x01, 3)
    s.settle()
    s.traffic_run(4, spread_counts(s.random, 6, 10))
    for i in range(6):
        s.until_boundary()
        s.step()
        hits = [(4 * i % 16, s.word(s.model.crossing - 17, 1)),
                ((4 * i + 7) % 16, s.word(s.model.crossing - 17, 5))]
        s.step(hits=hits)
    s.phase("late hits on the closing edge")
    for i in range(3):
        s.until_boundary()
        # This edge closes slice current - 4; its hits arrive one edge late
        s.step(hits=lambda status: [(3, s.word(s.crossing_of(s.model.current - 4), 0))])
        s.step()
    s.traffic_run(3, spread_counts(s.random, 6, 10))

    s.phase("W 2 to 8, hits of sent slices")
    s.drain(0)
    s.write(0x01, 2)
    s.settle()
    s.traffic_run(4, spread_counts(s.random, 6, 10), spread=2)
    s.write(0x01, 8)
    for i in range(8):
        s.until_boundary()
        # The newest closed slice is age + 1 behind; the oldest open one is age
        s.step(hits=lambda status: [
            (6, s.word(s.crossing_of(s.model.current - s.model.age - 1), 4)),
            (11, s.word(s.crossing_of(s.model.current - s.model.age), 4))])
        s.step()
    s.traffic_run(4, spread_counts(s.random, 6, 10), spread=8)

    s.phase("W 8 to 2, a burst of closes")
    s.drain(0)
    s.write(0x01, 2)
    s.settle()
    # Let the backlog of the burst drain before new traffic
    s.idle(BACKLOG_THROTTLE_EDGES)
    s.traffic_run(6, spread_counts(s.random, 6, 10), spread=2)
    s.phase("W 0, then W 12")
    s.drain(0)
    s.write(0x01, 0)
    s.traffic_run(5, spread_counts(s.random, 6, 10), spread=0)
    s.write(0x01, 0x0FFC)
    s.traffic_run(10, spread_counts(s.random, 6, 10), spread=8)
    s.phase("drain")
    s.drain()
    return s


def test_close_race():
    s = Stimulus("close_race", 71)
    s.start()
    s.phase("hits in the last crossing")
    s.traffic_run(6, spread_counts(s.random, 6, 10))
    for i in range(6):
        s.until_boundary()
        s.step()
        s.step()
        s.step()
        # Last edge before the boundary that closes current - window
        s.step(hits=lambda status: [
            (k, s.word(s.crossing_of(s.model.current - s.model.age), k % 8))
            for k in range(LINKS)])
        # The boundary edge itself: the slice has closed and these are late
        s.step(hits=lambda status: [(k, s.word(s.crossing_of(s.model.current - s.model.age - 1), 1))
                                    for k in (2, 6)])
    s.traffic_run(4, spread_counts(s.random, 6, 10))
    s.drain()

    s.phase("full staging load, busy spill")
    thresholds_off(s)
    s.model.wild = True
    s.until_boundary()
    target = (s.model.current + 1) % 64
    # From its tenth crossing every link sends hits of one slice until the last
    # crossing before its close: 104 per partition, 40 of them past the region
    while True:
        late_enough = (s.model.current - target) % 64 >= 2 and \
            not ((s.model.current - target) % 64 == 2 and s.model.crossing % 4 < 2)
        s.step(hits=lambda status: [(k, s.word(s.crossing_of(target), k % 8))
                                    for k in range(LINKS)] if late_enough else [])
        if (s.model.current - target) % 64 == 8 and s.model.crossing % 4 == 3:
            break
    s.drain(14)
    spill_drops_before_frees(s)
    s.model.wild = False
    marks_behind_backlog(s)
    s.phase("drain")
    s.drain()
    return s


# Close marks of partition 0 behind a staging backlog that link 3 keeps longest
# Partition 0 fills its region and spills an odd number of hits, so the last
# spill hit rides on the close mark, and link 3 alone sends the last hits.
# The mark waits in the sort writer's queue while the next one is pushed. The
# targets are the slices whose marks take entries 14 and 1 of that queue.
def marks_behind_backlog(s):
    # Let the merger send the large slice and its backlog first
    s.idle(BACKLOG_THROTTLE_EDGES * 3)
    for tail, entry in ((5, 14), (1, 1)):
        s.phase("link 3 tail of %d, mark entry %d" % (tail, entry))
        s.model.wild = True
        target, offered = spill_slice(s, tail, (3,), mark_entry=entry)
        s.drain(14)
        s.model.wild = False

        # Hold only this close of the slice number to every hit offered
        record = [r for r in s.model.epochs[-1] if r.slice_number == target][-1]
        if record.exact or len(record.hits) != offered:
            raise GeneratorError("slice %d offered %d hits" % (target, len(record.hits)))
        record.min_hits = offered


# Spill-full drops of a slice must reach its report even when regions of older
# slices are read out and freed between the drops and the report
def spill_drops_before_frees(s):
    s.phase("spill drops, region 13")
    # Let the merger send the large slice and its backlog first
    s.idle(BACKLOG_THROTTLE_EDGES * 3)
    s.model.wild = False
    s.idle(12)
    s.until_boundary()
    while (s.model.current + 2 + s.model.offset) % 16 != 13:
        s.until_boundary()
    target = (s.model.current + 2) % 64

    # Give every partition a hit in each of the seven slices before the target
    for i in range(4):
        s.step(hits=[(k, s.word(s.crossing_of(s.model.current - (4 * i + k) % 7), 6))
                     for k in range(LINKS)])
    assert (s.model.current + 1) % 64 == target and s.model.crossing % 4 == 3
    s.model.wild = True

    # Every link sends hits of the target from its first crossing to its last
    while True:
        s.step(hits=[(k, s.word(s.crossing_of(target), k % 8)) for k in range(LINKS)])
        if (s.model.current - target) % 64 == 8 and s.model.crossing % 4 == 3:
            break
    s.drain(14)


def thresholds_off(s):
    s.write(0x01, 8)
    s.write(0x04, 255)
    s.write(0x02, 0)
    s.write(0x06, 15)
    s.write(0x05, 15)
    s.settle()
    s.idle(40)


def set_limits(s, slice_number, **limits):
    for epoch in s.model.epochs:
        for record in epoch:
            if record.slice_number == slice_number and not record.exact:
                for key, value in limits.items():
                    setattr(record, key, value)


def test_pool():
    s = Stimulus("pool", 81)
    s.start()
    s.phase("window 8, pool share 64")
    s.write(0x01, 8)
    s.write(0x04, 64)
    s.settle()
    s.idle(40)
    s.phase("two partitions overflow slices")
    s.model.wild = True
    # Start in region 2 so that both slices use pool regions away from region 0
    s.until_boundary()
    while (s.model.current + 1 + s.model.offset) % 16 != 2:
        s.until_boundary()
    first = (s.model.current + 1) % 64
    wanted = {first: 80, (first + 1) % 64: 72}
    sent = [{first: 0, (first + 1) % 64: 0} for _ in range(2)]

    # Partitions 0 and 1 fill the first slice, then the second while the first is read
    def hits(status):
        out = []
        for partition in (0, 1):
            for j in range(4):
                for slice_number in wanted:
                    if sent[partition][slice_number] < wanted[slice_number] \
                            and s.model.window_open(slice_number):
                        out.append((4 * partition + j,
                                    s.word(s.crossing_of(slice_number), j + 2)))
                        sent[partition][slice_number] += 1
                        break
        return out

    while any(sent[p][k] < wanted[k] for p in (0, 1) for k in wanted):
        if sent[0][first] < wanted[first] and s.model.edge > 0 \
                and (s.model.current - first) % 64 == 8 and s.model.crossing % 4 == 3:
            raise GeneratorError("first pool slice closed before it was full")
        s.step(hits=hits)
    s.drain(14)
    s.model.wild = False
    set_limits(s, first, min_hits=129)
    pool_region_sweep(s)
    pool_region_full(s)
    s.phase("drain")
    s.drain()
    return s


# Spill a few hits of one slice into each of the 16 pool regions in turn
# The merger sends an empty slice in about nine core cycles and a target in
# some 38, so the targets are 11 slices apart and BACKLOG_LIMIT is raised to
# 15 to keep every partition unthrottled. Eleven is prime to 16, so the 16
# targets take every pool region once. Each partition spills every fourth
# target, 1 to 4 hits past its bank region, so the pool part is a single hit
# with the close mark, a pair, or both. The partition two along adds 2 hits.
def pool_region_sweep(s):
    # Let the backlog of the two large slices clear, one slice in three closes
    s.idle(BACKLOG_THROTTLE_EDGES * 3)
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)
    s.phase("spill into all 16 pool regions")
    s.until_boundary()
    first = (s.model.current + 1) % 64
    targets = [(first + 11 * k) % 64 for k in range(REGIONS)]
    jobs = [[] for _ in range(PARTITIONS)]
    regions = []
    started = 0

    # Serve each partition's jobs in order, four links per edge
    def hits(status):
        nonlocal started
        model = s.model
        if started < len(targets) and model.crossing % 4 == 0 \
                and model.current == targets[started]:
            target = targets[started]
            partition = started % PARTITIONS
            jobs[partition].append([target, 65 + started // PARTITIONS])
            jobs[(partition + 2) % PARTITIONS].append([target, 2])
            regions.append((target + model.offset) % REGIONS)
            started += 1
        out = []
        for partition in range(PARTITIONS):
            links = list(range(4 * partition, 4 * partition + 4))
            for job in jobs[partition]:
                if not model.window_open(job[0]):
                    raise GeneratorError("pool sweep slice %d closed with %d hits left"
                                         % (job[0], job[1]))
                while links and job[1] > 0:
                    link = links.pop(0)
                    out.append((link, s.word(s.crossing_of(job[0]), (link + job[1]) % GROUPS)))
                    job[1] -= 1
            jobs[partition] = [job for job in jobs[partition] if job[1] > 0]
        return out

    while started < len(targets) or any(jobs):
        s.step(hits=hits)
    if sorted(regions) != list(range(REGIONS)):
        raise GeneratorError("pool sweep missed regions: %s" % regions)
    s.drain(0)


# Fill one pool region to 64 words and drop the spill words past it
# Every partition fills its bank region in the first 16 edges of the slice and
# then spills 36 hits up to its close, 2 per edge with every fifth edge at 1,
# and partition 3 adds one hit on the last edge. The arbiter takes fewer words
# than that, so each partition still has several words queued at the close,
# and the round robin fills the region with 16 pairs of each partition before
# any partition's last word. The pool then drops 8 pairs and the single hit
# that rides on partition 3's close mark, 17 hits. Which pairs are dropped
# depends on the arbitration, so the slice is held to its hit count, 384, and
# the balance of its counts rather than to its hits.
def pool_region_full(s):
    s.phase("pool region full, 17 dropped")
    s.until_boundary()
    target = (s.model.current + 1) % 64
    for edge in range(36):
        if edge < 16:
            counts = [4] * PARTITIONS
        else:
            counts = [1 if edge % 5 == 0 else 2] * PARTITIONS
        if edge == 35:
            counts[3] += 1
        s.step(hits=[(4 * p + j, s.word(s.crossing_of(target), (edge + j) % GROUPS))
                     for p in range(PARTITIONS) for j in range(counts[p])])
    assert (s.model.current - target) % 64 == 8 and s.model.crossing % 4 == 3
    s.drain(14)
    record = [r for r in s.model.epochs[-1] if r.slice_number == target][-1]
    kept = 4 * 64 + 2 * 64
    if len(record.hits) != kept + 17 or not record.exact:
        raise GeneratorError("pool full slice %d offered %d hits" % (target, len(record.hits)))
    record.exact = False
    record.min_hits = kept
    record.max_hits = kept
    record.max_dropped = len(record.hits) - kept


def test_largest():
    s = Stimulus("largest", 91)
    s.start()
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)
    s.phase("every partition fills one slice")
    s.model.wild = True
    s.until_boundary()
    target = (s.model.current + 1) % 64
    sent = [0] * PARTITIONS

    # Fill each region at the full rate, then spill at 2 hits per crossing
    def hits(status):
        if not s.model.window_open(target):
            raise GeneratorError("largest slice closed before it was full")
        out = []
        for partition in range(PARTITIONS):
            if sent[partition] < 64:
                count = 4
            elif sent[partition] < 96:
                count = 2
            else:
                count = 0
            for j in range(count):
                out.append((4 * partition + j, s.word(s.crossing_of(target), j)))
                sent[partition] += 1
        return out

    while min(sent) < 96:
        s.step(hits=hits)
    s.drain(16)
    s.model.wild = False
    set_limits(s, target, min_hits=257)
    s.phase("drain")
    s.drain()
    return s


def test_throttle():
    s = Stimulus("throttle", 101)
    s.start()
    s.phase("W 8, one partition at 4/crossing")
    s.write(0x01, 8)
    s.settle()
    for _ in range(120):
        s.step(hits=[(k, s.word(s.model.crossing, k)) for k in range(4, 8)])
    s.drain()
    s.phase("region driven to its threshold")
    s.model.wild = True
    s.until_boundary()
    target = (s.model.current + 1) % 64
    # Every link of partition 0 sends hits of one slice until it closes
    while True:
        s.step(hits=[(k, s.word(s.crossing_of(target), k + 1)) for k in range(4)])
        if (s.model.current - target) % 64 == 8 and s.model.crossing % 4 == 3:
            break
    s.drain(14)
    s.model.wild = False
    set_limits(s, target, min_hits=77, max_hits=64 + DEFAULTS["pool_share"],
               max_dropped=0, min_throttled=1)
    s.phase("light traffic after release")
    s.traffic_run(6, spread_counts(s.random, 6, 10))
    s.drain()
    throttle_at_release(s, 0)
    # RELEASE applies at a slice boundary whatever core cycle its data word
    # arrives in, so write it once with the data on crossing 1 and once on 2
    s.phase("RELEASE on crossing 1, part 2")
    write_on_crossing(s, 0x03, DEFAULTS["release"], 1)
    s.settle()
    throttle_at_release(s, 2)
    s.phase("RELEASE on crossing 2, part 3")
    write_on_crossing(s, 0x03, DEFAULTS["release"], 2)
    s.settle()
    throttle_at_release(s, 3)
    s.phase("drain")
    s.drain()
    return s


# Send a register write whose data word is sampled on the given crossing mod 4
def write_on_crossing(s, address, data, crossing):
    while (s.model.crossing + 2) % 4 != crossing:
        s.step()
    edge = s.write(address, data)
    assert s.model.crossing % 4 == crossing
    return edge


def throttle_at_release(s, partition):
    s.phase("threshold 64, fill at release")
    s.model.predict = True
    s.until_boundary()
    while (s.model.current + 1 + s.model.offset) % 16 != 0:
        s.until_boundary()
    target = (s.model.current + 1) % 64
    s.step()
    links = range(4 * partition, 4 * partition + 4)

    # Fill region 0 of the partition to 62 below the default threshold, with
    # every column group of every link, so that all 32 throttle bits age out
    turn = 0
    while s.model.fill.get((partition, target), 0) < 60:
        s.step(hits=[(k, s.word(s.crossing_of(target), (turn + k) % GROUPS)) for k in links])
        turn += 1
    s.step(hits=[(k, s.word(s.crossing_of(target), (turn + k) % GROUPS)) for k in links[:2]])

    # Lower the threshold to 64, then offer one hit every other edge: the
    # fill comes to rest at the release level of 64 while throttled
    s.write(0x02, 32)
    s.settle()
    while (s.model.current - target) % 64 < 8:
        s.step(hits=[(links[0], s.word(s.crossing_of(target), 1))] if s.model.edge % 2 else [])
    s.drain(0)
    s.model.predict = False
    s.write(0x02, 12)
    s.settle()


def current_hits(s, links, group=3):
    return lambda status: [(k, s.word(s.crossing_of(s.model.current), group)) for k in links]


def test_counter_reset():
    s = Stimulus("counter_reset", 111)
    s.start()
    s.phase("W 8, counter reset at slice 12")
    # Keep the burst of nine closes below the backlog limit
    s.write(0x01, 8)
    s.write(0x05, 15)
    s.settle()
    s.traffic_run(2, spread_counts(s.random, 10, 14), spread=1)
    while not (s.model.current == 12 and s.model.crossing % 4 == 0):
        s.step(hits=current_hits(s, (1, 6, 11)))
    s.step(cfg=(CONFIG_TAG << 8) | 0x20, hits=current_hits(s, (0, 7, 13)))
    s.step(cfg=0x00, hits=current_hits(s, (2, 4, 12, 15)))
    s.step(hits=current_hits(s, (3, 5, 9, 14)))
    s.phase("new slice 0 hits at once")
    s.step(hits=[(k, s.word(s.random.randrange(4), k % 8)) for k in range(LINKS)])
    # The new offset has bit 3 set; region 5 still holds slice 5 of the old run
    assert s.model.crossing == 0 and s.model.current == 0 and s.model.offset == 13
    s.traffic_run(12, spread_counts(s.random, 10, 14), spread=4)

    s.phase("W 4, counter reset at slice 42")
    s.drain(0)
    s.write(0x01, 4)
    s.settle()
    s.idle(BACKLOG_THROTTLE_EDGES)
    s.traffic_run(8, spread_counts(s.random, 10, 14), spread=2)
    while not (s.model.current == 42 and s.model.crossing % 4 == 0):
        s.step(hits=current_hits(s, (2, 8, 10)))
    # A late hit on the boundary edge goes to the first close of the burst
    s.step(hits=lambda status: [(5, s.word(s.crossing_of(s.model.current - 6), 3)),
                                (9, s.word(s.crossing_of(s.model.current), 1))])
    s.step(cfg=(CONFIG_TAG << 8) | 0x20, hits=current_hits(s, (0, 4, 15)))
    s.step(cfg=0x03, hits=current_hits(s, (1, 6, 11)))
    s.step(hits=current_hits(s, (3, 7, 12)))
    s.phase("traffic in the new run")
    s.step(hits=[(k, s.word(3, k % 8)) for k in range(0, LINKS, 2)])
    assert s.model.crossing == 3 and s.model.current == 0
    s.traffic_run(12, spread_counts(s.random, 10, 14))
    s.phase("drain")
    s.drain()
    return s


def test_config():
    s = Stimulus("config", 121)
    s.start()
    s.phase("packets amid other words")
    s.traffic_run(2, spread_counts(s.random, 6, 10), spread=2)
    for word in (0x1234, 0x00C5, 0xC400, 0xFFFF):
        s.step(cfg=word)
    # A data word with the packet tag is still data
    s.write(0x01, 0xC506, gap=1)
    s.write(0x01, 0xFFF3, gap=2)
    s.write(0x7E, 0x0001)
    s.write(0x07, 0x0000)
    s.write(0x30, 0x0001)
    s.settle()
    assert s.model.config["window"] == 3
    s.traffic_run(4, spread_counts(s.random, 6, 10), spread=3)

    s.phase("link enables")
    # Data sampled two edges before a boundary takes effect there
    while s.model.crossing % 4 != 0:
        s.step()
    s.step(cfg=(CONFIG_TAG << 8) | 0x08)
    s.step(cfg=0xFDF7)
    s.step(hits=current_hits(s, (3, 9), 2))
    s.step(hits=current_hits(s, (3, 9), 2))
    assert not s.model.link_enabled(3) and not s.model.link_enabled(9)
    s.traffic_run(6, spread_counts(s.random, 6, 10), spread=3)
    for _ in range(6):
        s.step(hits=current_hits(s, (3, 9), 5))
    # Data sampled one edge before a boundary waits for the next one
    while s.model.crossing % 4 != 1:
        s.step()
    s.step(cfg=(CONFIG_TAG << 8) | 0x08)
    s.step(cfg=0xFFFF)
    s.step(hits=current_hits(s, (3, 9), 6))
    assert not s.model.link_enabled(3)
    s.step()
    s.step()
    s.step()
    s.step(hits=current_hits(s, (3, 9), 6))
    assert s.model.link_enabled(3) and s.model.link_enabled(9)

    s.phase("forced masks")
    s.write(0x12, 0x8001)
    s.write(0x17, 0xC5C5)
    s.settle()
    s.traffic_run(6, spread_counts(s.random, 6, 10), spread=3,
                  groups=lambda p: s.random.choice((0, 7, 2, 0, 7)))
    s.drain(1)
    # A slice whose only hits are masked
    s.until_boundary()
    s.step(hits=[(4, s.word(s.crossing_of(s.model.current + 1), 0)),
                 (5, s.word(s.crossing_of(s.model.current + 1), 7)),
                 (14, s.word(s.crossing_of(s.model.current + 1), 0))])
    s.idle(8)
    s.write(0x12, 0x0000)
    s.write(0x17, 0x0000)
    s.settle()
    s.traffic_run(4, spread_counts(s.random, 6, 10), spread=3)
    s.phase("drain")
    s.drain()
    return s


# Sort writer pairs at the edges of a region, and a low spill limit
def test_slot_pairs():
    s = Stimulus("slot_pairs", 131)
    s.start()
    s.phase("spill limit 1, no spill")
    s.write(0x06, 1)
    s.settle()
    s.traffic_run(6, spread_counts(s.random, 6, 10), spread=3)
    s.drain(0)
    s.write(0x06, DEFAULTS["spill_limit"])
    s.settle()

    s.phase("pair against a different parity")
    # Partition 3: link 14 alone moves the writer's pointer to link 15, then
    # links 15 and 14 meet with equal slot parity in different regions
    while (s.model.current + s.model.offset) % 16 != 4 or s.model.crossing % 4 != 1:
        s.step()
    region_four = s.model.current
    other = (s.model.current - 1) % 64
    s.step(hits=[(15, s.word(s.crossing_of(other), 1))])
    s.step(hits=[(14, s.word(s.crossing_of(region_four), 2))])
    s.step(hits=[(15, s.word(s.crossing_of(other), 3)), (14, s.word(s.crossing_of(region_four), 4))])
    s.drain(0)

    s.phase("W 8, every region to slot 63")
    thresholds_off(s)
    for turn in range(4):
        s.until_boundary()
        target = (s.model.current + 1) % 64

        # Fill each partition's region to 60 in pairs
        for _ in range(15):
            s.step(hits=[(k, s.word(s.crossing_of(target), k % 8)) for k in range(LINKS)])

        # Bring it to 63 with the pointer on the next pick's link
        first = [(turn + p) % 4 for p in range(PARTITIONS)]
        s.step(hits=[(4 * p + (first[p] + 1) % 4, s.word(s.crossing_of(target), 5))
                     for p in range(PARTITIONS)]
                 + [(4 * p + (first[p] + 2) % 4, s.word(s.crossing_of(target), 6))
                    for p in range(PARTITIONS)])
        s.step(hits=[(4 * p + (first[p] + 3) % 4, s.word(s.crossing_of(target), 7))
                     for p in range(PARTITIONS)])

        # Slot 63 and its partner: one to the bank, one to spill
        s.step(hits=[(4 * p + first[p], s.word(s.crossing_of(target), 1)) for p in range(PARTITIONS)]
                 + [(4 * p + (first[p] + 1) % 4, s.word(s.crossing_of(target), 2))
                    for p in range(PARTITIONS)])
        s.drain(0)
    s.phase("drain")
    s.drain()
    return s


# Core reset released in each core cycle of a link period
def test_core_release():
    s = Stimulus("core_release", 141)
    s.start()
    s.phase("traffic before the resets")
    s.traffic_run(3, spread_counts(s.random, 6, 10), spread=2)
    for delay in range(3):
        s.phase("release in core cycle %d" % delay)
        s.drain()
        s.core_level = 0
        s.idle(5, fill=False)
        s.core_level = 1
        s.core_delay = delay
        s.step(fill=False)
        while s.model.edge + 1 < s.model.run_start:
            s.step(fill=False)

        # Hits on the first edge of the run and on the last edge of slice 0
        status = s.step(hits=[(k, s.word(s.random.randrange(4), k % 8)) for k in range(LINKS)])
        assert status == "normal" and s.model.crossing == 0
        s.idle(18)
        assert s.model.crossing == 18
        s.step(hits=[(k, s.word(s.crossing_of(0), (k + 3) % 8)) for k in range(LINKS)])
        s.step(hits=[(k, s.word(s.crossing_of(0), 1)) for k in (4, 13)])
        s.traffic_run(2, spread_counts(s.random, 6, 10), spread=2)
    s.phase("drain")
    s.drain()
    return s


# Fill partition 0's region of the next slice at W = 8 and spill past it
# Only the tail links send in the last edges before the close. With
# mark_entry given, the target is the first slice whose close mark takes that
# entry of the mark queue.
def spill_slice(s, tail, tail_links, mark_entry=None):
    s.until_boundary()
    while mark_entry is not None and \
            mark_index(s, (s.model.current + 1) % 64) % MARK_DEPTH != mark_entry:
        s.until_boundary()
    target = (s.model.current + 1) % 64
    offered = 0
    for edge in range(36):
        links = range(4) if edge < 36 - tail else tail_links
        s.step(hits=[(k, s.word(s.crossing_of(target), k)) for k in links])
        offered += len(links)
    assert (s.model.current - target) % 64 == 8 and s.model.crossing % 4 == 3
    return target, offered


# Position of a close mark among the closes since the core reset, for an open
# slice or the one that opens at the next boundary
def mark_index(s, slice_number):
    model = s.model
    oldest = (model.current - model.age) % 64
    if (slice_number - oldest) % 64 > model.age + 1:
        raise GeneratorError("slice %d is neither open nor next" % slice_number)
    return len(model.epochs[-1]) + (slice_number - oldest) % 64


# A close mark behind a staging backlog that link 3 keeps longest
def test_stage_marks():
    s = Stimulus("stage_marks", 171)
    s.start()
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)
    for tail in (1, 5, 7):
        s.phase("partition 0 spills, tail of %d" % tail)
        s.model.wild = True

        # All four links fill the region and spill past it, then link 3 alone
        # sends the last hits, so that its FIFO still holds hits of the slice
        # when the close mark has passed the other three
        target, offered = spill_slice(s, tail, (3,))
        s.drain(14)
        s.model.wild = False

        # Thresholds off and no region past its pool share: every hit is sent
        set_limits(s, target, min_hits=offered)
    s.phase("drain")
    s.drain()
    return s


# Close marks that FIFO 2 of partition 0 has passed ahead of the others when a
# core reset falls, with a backlog that link 2 keeps longest before and after
def test_mark_reset():
    s = Stimulus("mark_reset", 181)
    s.start()
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)

    # Hold hits of the slice in FIFO 2 after the mark has passed the others
    s.phase("link 2 alone in the tail")
    s.model.wild = True
    target, offered = spill_slice(s, 7, (2,))
    s.drain(14)
    s.model.wild = False
    set_limits(s, target, min_hits=offered)

    # Keep link 2 quiet for the last 3 edges, so the marks pass FIFO 2 first
    # and wait behind the backlog of the other three. The reset falls 7 edges
    # after the close, while two marks have passed FIFO 2 and none the others.
    s.phase("core reset behind the marks")
    s.model.wild = True
    spill_slice(s, 3, (0, 1, 3))
    s.idle(7)
    s.core_level = 0
    s.idle(5, fill=False)
    s.core_level = 1
    s.step(fill=False)
    while s.model.edge + 1 < s.model.run_start:
        s.step(fill=False)
    s.model.wild = False

    # Repeat the first slice in the new run
    s.phase("W 8 after the reset")
    thresholds_off(s)
    s.phase("link 2 alone after the reset")
    s.model.wild = True
    target, offered = spill_slice(s, 7, (2,))
    s.drain(14)
    s.model.wild = False
    set_limits(s, target, min_hits=offered)
    s.phase("drain")
    s.drain()
    return s


# Slice s of the given region spills nothing, so its pool region stays free.
# The uplink is held low from before the empty slices ahead of s close until
# after slice s + 16 of the same region has spilled in one partition. Unless
# the merger built s before the hold took effect, the spill words of s + 16
# find the region free with s still to be built and are refused, and their
# hits are counted as dropped in the next slice built.
def pool_reuse_round(s, region, spill_partition, extra, ready_low, ready_high):
    s.until_boundary()
    while (s.model.current + 1 + s.model.offset) % 16 != region:
        s.until_boundary()
    first = (s.model.current + 1) % 64
    later = (first + 16) % 64
    others = [p for p in range(PARTITIONS) if p != spill_partition]
    spill_links = list(range(4 * spill_partition, 4 * spill_partition + 4))
    wanted = 64 + extra
    offered = 0

    # Slice s: a few hits in the other partitions on its first and last
    # crossing; slice s + 16: every link of the spilling partition
    def hits(status):
        nonlocal offered
        age = (s.model.current - first) % 64
        crossing = s.model.crossing % 4
        if age == 0 and crossing == 0:
            return [(4 * p + j, s.word(s.crossing_of(first), p + j)) for p in others for j in (0, 1)]
        if age == 8 and crossing == 3:
            return [(4 * p + 3, s.word(s.crossing_of(first), 7)) for p in others]
        if age >= 16 and offered < wanted:
            links = spill_links[:min(4, wanted - offered)]
            offered += len(links)
            return [(k, s.word(s.crossing_of(later), (k + offered) % GROUPS)) for k in links]
        return []

    # Step to the close of s + 16, setting ready for each coming edge
    while True:
        crossing = (s.model.crossing + 1) % 4
        age = (s.model.current + (1 if crossing == 0 else 0) - first) % 64
        s.ready = READY_LOW if ready_low <= (age, crossing) < ready_high else READY_HIGH
        s.step(hits=hits)
        if age == 25 and crossing == 0:
            break
    if offered != wanted:
        raise GeneratorError("slice %d offered %d of %d hits" % (later, offered, wanted))
    s.ready = READY_HIGH
    s.drain()


# A slice without spill words, and slice s + 16 of the same pool region that
# spills while s waits for the uplink
def test_pool_reuse():
    s = Stimulus("pool_reuse", 191)
    s.start()
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)
    s.phase("region 6, partition 0 spills 16")
    pool_reuse_round(s, 6, 0, 16, (4, 2), (22, 0))

    # The merger sends about four slices in the time that three close, so
    # the backlog of the first round takes some 45 slices to clear
    s.idle(4 * 48)
    s.phase("region 11, partition 2 spills 9")
    pool_reuse_round(s, 11, 2, 9, (4, 2), (22, 0))
    s.phase("drain")
    s.drain()
    return s


# Power-up with both resets low for eleven link edges and the core reset
# released four link cycles after the link reset, so crossing 0 is edge 16
def start_long_reset(s):
    s.phase("reset and start")
    s.core_level = 0
    s.link_level = 0
    s.idle(11)
    s.link_level = 1
    s.idle(4)
    s.core_level = 1
    s.idle(1)


# Fill the regions of slices s and s + 1 in every partition, then spill
# hits of both slices alternately until s closes
# From the second crossing of s, every link sends a hit of s for 16 edges
# and a hit of s + 1 for the next 16, 64 per partition and region. In the
# last three edges before the close, the links of one parity in each
# partition send s and the others s + 1, swapping at every edge. All 48 of
# these hits spill. A partition's spilled hits change slice at every hit
# except where two edges meet, so four of the five spill words of each slice
# and partition carry a single hit.
def pool_singles_round(s, target_parity):
    model = s.model
    if model.crossing % 4 != 0:
        raise GeneratorError("pool singles round starts off a boundary at edge %d" % model.edge)
    target = model.current
    following = (target + 1) % 64

    def every_link(slice_number):
        return [(k, s.word(s.crossing_of(slice_number), s.random.randrange(GROUPS)))
                for k in range(LINKS)]

    def alternating(edge):
        out = []
        for k in range(LINKS):
            slice_number = target if (k + edge) % 2 == target_parity else following
            out.append((k, s.word(s.crossing_of(slice_number), s.random.randrange(GROUPS))))
        return out

    # Fill both regions
    print("  %s: slice %d from edge %d, slice %d from edge %d, alternating from edge %d"
          % (s.name, target, model.edge + 1, following, model.edge + 17, model.edge + 33))
    for _ in range(16):
        s.step(hits=every_link(target))
    for _ in range(16):
        s.step(hits=every_link(following))

    # Spill both slices alternately
    for edge in range(3):
        s.step(hits=alternating(edge))
    if (model.current - target) % 64 != 8 or model.crossing % 4 != 3:
        raise GeneratorError("slice %d does not close at the next edge %d" % (target, model.edge + 1))

    # Close the target and check both slices
    s.step()
    print("  %s: slice %d closes at edge %d" % (s.name, target, model.edge))
    s.drain()
    while model.accepted or any(words > 1 for _, words in model.sending) \
            or model.backlog != "none":
        s.step()
    for slice_number in (target, following):
        record = [r for r in model.epochs[-1] if r.slice_number == slice_number][-1]
        if not record.exact or len(record.hits) != 4 * 64 + 24:
            raise GeneratorError("slice %d has %d hits, exact %s"
                                 % (slice_number, len(record.hits), record.exact))


# Pool words with a single hit inside a slice's pool part, which must leave
# without an idle cycle on the uplink (ready held at 1)
def test_pool_singles():
    s = Stimulus("pool_singles", 321)
    start_long_reset(s)
    s.phase("W 8")
    s.uplink_busy = True
    s.write(0x01, 8)
    s.settle()
    while s.model.edge < 28:
        s.step()
    if s.model.crossing != 12:
        raise GeneratorError("crossing %d at edge 28" % s.model.crossing)
    s.phase("links 0 and 2 spill first")
    pool_singles_round(s, 0)

    # Let the two large slices leave, then repeat on a later slice pair
    s.until_boundary()
    s.step()
    s.phase("links 1 and 3 spill first")
    pool_singles_round(s, 1)
    s.phase("drain")
    s.drain()
    return s


# Alternate the spilled hits of a target slice with those of a partner slice
# in each partition, so every spill word carries a single hit
# Offsets gives each partition's partner as target + offset, or None for a
# partition that the round leaves idle. A partition fills both regions at four
# hits per edge, the older slice first. Its spill window is the four edges
# before the earlier of the two closes, in which links 0 and 2 send the target
# and links 1 and 3 the partner, up to window_hits hits in all. With W = 8 a
# slice is open for 36 edges and a partition needs 32 of them to fill two
# regions, so one partition gives a slice eight single-hit words at most and a
# slice's pool part holds 32 at most. Offsets -3, -2, -1 and +1 put the four
# windows one after the other. Extra adds hits of the target on link 0, whose
# partition must be idle, from the target's first crossing.
def singles_window_round(s, offsets, window_hits=None, extra=0):
    model = s.model
    if model.crossing % 4 != 3:
        raise GeneratorError("singles round starts off a boundary at edge %d" % model.edge)
    lead = max(-min(offset for offset in offsets if offset is not None), 0)
    target = (model.current + 1 + lead) % 64
    start = model.edge + 1

    # Hits of each partition per edge, counted from the target's first crossing
    plans = []
    for offset in offsets:
        if offset is None:
            plans.append(None)
            continue
        partner = (target + offset) % 64
        older = min(offset, 0)
        first, second = (partner, target) if offset < 0 else (target, partner)
        plans.append((4 * older, first, second, partner))

    window = window_hits or [16] * PARTITIONS
    if extra and plans[0] is not None:
        raise GeneratorError("extra target hits on a busy partition 0")

    def hits(relative):
        out = []
        for partition, plan in enumerate(plans):
            if plan is None:
                continue
            begin, first, second, partner = plan
            links = range(4 * partition, 4 * partition + 4)
            if begin <= relative < begin + 16:
                chosen = [first] * 4
            elif begin + 16 <= relative < begin + 32:
                chosen = [second] * 4
            elif begin + 32 <= relative < begin + 36:
                used = 4 * (relative - begin - 32)
                count = min(max(window[partition] - used, 0), 4)
                chosen = [target, partner, target, partner][:count]
            else:
                continue
            out += [(link, s.word(s.crossing_of(slice_number), s.random.randrange(GROUPS)))
                    for link, slice_number in zip(links, chosen)]
        if 0 <= relative < extra:
            out.append((0, s.word(s.crossing_of(target), s.random.randrange(GROUPS))))
        return out

    windows = ["p%d %d-%d" % (p, plan[0] + 32, plan[0] + 35)
               for p, plan in enumerate(plans) if plan is not None]
    print("  %s: target slice %d, edge %d is its first crossing, spill windows %s"
          % (s.name, target, start + 4 * lead, ", ".join(windows)))

    # Run until the target closes
    relative = -4 * lead
    while relative < 36:
        s.step(hits=hits(relative))
        relative += 1
        if relative < 36 and (model.current - target) % 64 == 9:
            raise GeneratorError("slice %d closed early at edge %d" % (target, model.edge))
    s.step()
    if (model.current - target) % 64 != 9 or model.crossing % 4 != 0:
        raise GeneratorError("slice %d does not close at edge %d" % (target, model.edge))
    print("  %s: slice %d closes at edge %d" % (s.name, target, model.edge))

    # Let every slice of the round leave
    s.drain()
    while model.accepted or any(words > 1 for _, words in model.sending) \
            or model.backlog != "none":
        s.step()
    counts = {target: 0}
    for partition, plan in enumerate(plans):
        if plan is not None:
            counts[target] += 64 + (window[partition] + 1) // 2
            counts[plan[3]] = counts.get(plan[3], 0) + 64 + window[partition] // 2
    counts[target] += extra
    for slice_number, count in counts.items():
        record = [r for r in model.epochs[-1] if r.slice_number == slice_number][-1]
        if not record.exact or len(record.hits) != count:
            raise GeneratorError("slice %d has %d hits, exact %s, not %d"
                                 % (slice_number, len(record.hits), record.exact, count))
    return target


# Long runs of single-hit pool words, which the merger must take two at a
# time (uplink ready held at 1)
def test_pool_singles_long():
    s = Stimulus("pool_singles_long", 337)
    start_long_reset(s)
    # Raise both limits, so that no partition is throttled
    # A spill window fills a spill FIFO past SPILL_LIMIT, and the round's
    # large slices hold the uplink for many slice times, which the backlog
    # count follows.
    s.phase("W 8, spill and backlog limits 15")
    s.uplink_busy = True
    s.write(0x01, 8)
    s.write(0x06, 15)
    s.write(0x05, 15)
    s.settle()
    s.until_boundary()

    # Give the target 28 single-hit words from four partners in turn
    # With 16 hits in every window, the arbiter falls behind near the target's
    # close and the spill FIFOs of partitions 0 and 2 drop hits. These counts
    # keep every spill FIFO at 7 entries or fewer.
    s.phase("four partitions in turn")
    singles_window_round(s, [-1, -2, +1, -3], window_hits=[14, 14, 12, 16])

    # Fill two slices in one partition, 64 partition hits and 8 single words each
    s.until_boundary()
    s.phase("partition 1 alone")
    singles_window_round(s, [None, +1, None, None])

    # Repeat in partition 3 with one more target hit in partition 0
    s.until_boundary()
    s.phase("partition 3 and one hit")
    singles_window_round(s, [None, None, None, +1], extra=1)
    s.phase("drain")
    s.drain()
    return s


# Link edges since the run began, which the crossings of the cases below count
def run_edge(s):
    return s.model.edge - s.model.run_start


# Hits of one slice on every link of a partition, four per link edge
# A job is [partition, slice, first run edge, hits left], with the slice
# counted from the run's start. Each link takes the next column group at every
# edge, so a group gets one hit in eight edges and is idle when it gets the
# next, and the busy-group throttle never drops it.
def job_hits(s, jobs):
    edge = run_edge(s)
    out = []
    for job in jobs:
        partition, slice_index, first, left = job
        if edge < first or left == 0:
            continue
        used = set(link for link, _ in out)
        links = [k for k in range(4 * partition, 4 * partition + 4) if k not in used][:left]
        for link in links:
            group = (s.model.edge + link) % GROUPS
            out.append((link, s.word(s.crossing_of(slice_index % 64), group)))
        job[3] -= len(links)
    return out


# Step the jobs up to a run edge with the uplink held, announcing each start
def held_jobs(s, jobs, until, phases):
    s.ready = READY_LOW
    s.model.backlog_held = True
    while run_edge(s) + 1 < until:
        name = phases.get(run_edge(s) + 1)
        if name:
            s.phase(name)
        s.step(hits=lambda status: job_hits(s, jobs))
    for partition, slice_index, first, left in jobs:
        if left:
            raise GeneratorError("slice %d kept %d hits of partition %d"
                                 % (slice_index % 64, left, partition))
    s.model.backlog_held = False


# Open the uplink and bound the time in which the closed slices must leave
def open_uplink(s, name):
    s.phase(name)
    s.ready = READY_HIGH
    s.step()
    s.send_deadline()


def expect_hits(s, counts):
    for slice_number, count in counts.items():
        records = [r for e in s.model.epochs for r in e if r.slice_number == slice_number]
        if not records or not records[-1].exact or len(records[-1].hits) != count:
            raise GeneratorError("slice %d does not close exactly with %d hits"
                                 % (slice_number, count))
        records[-1].report = True


# Slices that would spill behind unbuilt slices of their pool regions
# Partition 1 leaves slice 9 in pool region 9 before the backlog passes
# BACKLOG_LIMIT. By the time partition 0 offers slices 24 and 25 and
# partition 2 slice 40, the backlog condition masks every group of every
# partition, so each of them arrives empty with all of its hits counted as
# throttled. The uplink is held from the reset to crossing 180.
def test_pool_overtake():
    s = Stimulus("pool_overtake", 201)
    s.ready = READY_LOW
    s.start()
    s.phase("W 8, uplink held")
    s.write(0x01, 8)
    jobs = [[1, 9, 36, 80], [0, 24, 96, 64], [0, 25, 112, 66], [0, 24, 129, 2], [2, 40, 160, 66]]
    held_jobs(s, jobs, 180, {
        36: "partition 1 spills slice 9",
        96: "partition 0 fills slice 24",
        112: "slice 25 waits for region 9",
        160: "slice 40 takes pool region 8"})
    open_uplink(s, "uplink open at crossing 180")
    s.phase("drain")
    s.drain()
    expect_hits(s, {9: 80, 24: 0, 25: 0, 40: 0})
    return s


# Close marks of a held uplink, one round
# Partition 1 leaves slice s in its pool region, and the other partition's
# hits of slice s + 16 meet the backlog condition and are counted as
# throttled. The uplink opens 50 crossings after s + 16 began. The first round
# begins at the reset with slice 4 and partition 3, the second 119 slices
# later with slice 59 (pool region 11) and partition 0. The second hold starts
# 58 crossings before slice 59, so that slice is throttled whole as well.
def mark_order_round(s, base, waiting, expected):
    first = 4 * base
    jobs = [[1, base, first, 80], [waiting, base + 16, first + 64, 66]]
    held_jobs(s, jobs, first + 114, {
        first: "partition 1 spills slice %d" % (base % 64),
        first + 64: "partition %d waits, slice %d" % (waiting, (base + 16) % 64)})
    open_uplink(s, "uplink open at crossing %d" % ((first + 114) % 256))
    expect_hits(s, expected)


def test_mark_order():
    s = Stimulus("mark_order", 211)
    s.ready = READY_LOW
    s.start()
    s.phase("W 8, uplink held")
    s.write(0x01, 8)
    mark_order_round(s, 4, 3, {4: 80, 20: 0})

    # The backlog of some 24 slices clears in about 72 slice times
    s.idle(4 * 80)
    mark_order_round(s, 123, 0, {59: 0, 11: 0})
    s.phase("drain")
    s.drain()
    return s


# Closes of one slice number in close order
def records_of(s, slice_number):
    return [r for e in s.model.epochs for r in e if r.slice_number == slice_number]


def hold_record(record, hits, throttled=0, dropped=0, exact=True):
    if record.exact != exact or len(record.hits) != hits or record.throttled != throttled \
            or record.dropped != dropped:
        raise GeneratorError("slice %d (close %d) has %d hits, %d throttled, %d dropped"
                             % (record.slice_number, record.sequence, len(record.hits),
                                record.throttled, record.dropped))
    record.report = True


# Every link of a partition sends a hit of one slice at every edge it is open
# Each link takes the next column group at every edge, so no group is busy.
def partition_hits(s, partition, slice_number):
    def hits(status):
        if not s.model.window_open(slice_number):
            return []
        return [(k, s.word(s.crossing_of(slice_number), (s.model.edge + k) % GROUPS))
                for k in range(4 * partition, 4 * partition + 4)]
    return hits


# Step until the uplink's backlog has drained after a hold
def wait_settled(s):
    while s.model.settling(s.model.edge + 1):
        s.step()


# Counter reset whose new run starts with slice s in the region of the old
# slice s, sixteen closes later. Partition 0 fills the old slice and spills 16
# hits, and partition 1 then sends the new slice at every edge. The uplink is
# held for the given number of edges, from the given number of edges before
# the old slice closes.
def run_alias_round(s, old, hold_before_close, hold):
    opening = s.model.edge + (4 * old - s.model.crossing) % 256
    hold_start = opening + 4 * (s.model.config["window"] + 1) - hold_before_close

    # Set ready for the coming edge
    def step(hits=None, cfg=None):
        s.ready = READY_LOW if hold_start <= s.model.edge + 1 < hold_start + hold else READY_HIGH
        s.step(hits=hits, cfg=cfg)

    while not (s.model.current == (old + 15) % 64 and s.model.crossing % 4 == 0):
        step(hits=partition_hits(s, 0, old))
    step(cfg=(CONFIG_TAG << 8) | 0x20)
    step(cfg=old << 2)
    step()
    step(hits=partition_hits(s, 1, old))
    if s.model.current != old or s.model.crossing != old << 2:
        raise GeneratorError("counter reset missed slice %d" % old)
    old_record = records_of(s, old)[-1]
    if (old + s.model.offset) % 16 != old_record.sequence % 16:
        raise GeneratorError("new slice %d is not in the old slice's region" % old)
    while s.model.window_open(old) or s.ready == READY_LOW:
        step(hits=partition_hits(s, 1, old))
    s.ready = READY_HIGH
    return old_record, records_of(s, old)[-1]


# The old slice of a run alias holds its own 80 hits and may carry refusals
def old_slice_held(record):
    hold_record(record, 80, exact=False)
    if record.min_hits != 80 or record.max_hits != 80 or not record.allowance:
        raise GeneratorError("old slice %d is not held to 80 hits" % record.slice_number)


# Slices with one number and region in two runs, read while the uplink lags
# First, the held uplink of 300 core cycles starts before slice 6 opens. The
# old slice keeps partition 0's 80 hits. The backlog passes BACKLOG_LIMIT only
# late in the new slice 6, so partition 1's hits are sent or throttled, at
# most 64 of them sent, since those past the bank region find the pool region
# held by the unread old slice and are refused. Then the hold starts one edge
# before the old slice closes, the burst credit keeps the backlog at the
# limit, and the new slice takes 64 hits in its bank region and refuses 16.
def test_run_alias():
    s = Stimulus("run_alias", 221)
    s.start()
    s.phase("thresholds off but the backlog")
    s.write(0x02, 0)
    s.write(0x04, 255)
    s.write(0x05, 15)
    s.settle()
    s.phase("hold before slice 6 opens")
    if s.model.crossing >= 19:
        raise GeneratorError("setup passed crossing 19")
    old, new = run_alias_round(s, 6, 4 * 5 + 3, 100)
    old_slice_held(old)
    if new.exact or new.max_hits > REGION_HITS:
        raise GeneratorError("new slice 6 may hold %d hits" % new.max_hits)
    new.report = True

    s.phase("drain after the first hold")
    s.drain(0)
    wait_settled(s)
    s.phase("hold before the old slice closes")
    s.until_boundary()
    old, new = run_alias_round(s, (s.model.current + 2) % 64, 1, 75)
    old_slice_held(old)
    hold_record(new, 64)
    s.phase("drain")
    s.drain()
    return s


# A hit of slice s and one of s + 64, and late counts of s + 65, all taken
# while the uplink is held from before s closes until s + 65 has closed. The
# merger then lags 66 closes, and the backlog condition masks every hit of
# s + 64. Partition 2's late hits, 12 to 41 slices old, are judged after
# s + 64 closes and so are counted in s + 65, none in s + 1.
def test_slice_alias():
    s = Stimulus("slice_alias", 231)
    s.start()
    s.phase("light traffic")
    s.traffic_run(4, spread_counts(s.random, 6, 10), spread=2)
    s.drain(0)
    s.phase("hit of slice s, uplink held")
    s.until_boundary()
    first = (s.model.current + 1) % 64
    s.step(hits=lambda status: [(0, s.word(s.crossing_of(first), 2))])
    window = s.model.config["window"]
    while not (s.model.current == (first + window) % 64 and s.model.crossing % 4 == 2):
        s.step()
    s.ready = READY_LOW
    s.step()
    s.step()
    base = records_of(s, first)[-1].sequence
    s.phase("hit of s + 64, late hits")
    while s.model.current != first:
        s.step()
    s.step(hits=lambda status: [(4, s.word(s.crossing_of(first), 5))])

    # Late hits on the three edges after s + 64 closes
    while s.model.sequence < base + 65:
        s.step()
    late = 0
    for _ in range(3):
        ages = [s.random.randint(12, 41) for _ in range(4)]
        s.step(hits=lambda status: [(8 + j, s.word(s.crossing_of(s.model.current - ages[j]), j))
                                    for j in range(4)])
        late += 4
    s.phase("uplink open after s + 65")
    while s.model.sequence < base + 66:
        s.step()
    open_uplink(s, "uplink open")
    s.drain()
    records = records_of(s, first)
    hold_record(records[-2], 1)
    hold_record(records[-1], 0, throttled=1)
    records = records_of(s, (first + 1) % 64)
    hold_record(records[-2], 0)
    hold_record(records[-1], 0, dropped=late)
    return s


# FORCED_MASK written with its data word on crossing phase k of edge m, and
# hits of link 2i and its neighbour at every edge from b - 3 to b + 4, where
# b is the first slice boundary at m + 2 or later
def forced_round(s, register, value, phase):
    link = 2 * (register - 0x10)
    while (s.model.crossing + 2) % 4 != phase:
        s.step()
    data_edge = s.model.edge + 2
    boundary = data_edge + 2 + (4 - (phase + 2) % 4) % 4
    first = min(data_edge - 1, boundary - 3)
    for edge in range(first, boundary + 5):
        cfg = None
        if edge == data_edge - 1:
            cfg = (CONFIG_TAG << 8) | register
        elif edge == data_edge:
            cfg = value
        hits = []
        if boundary - 3 <= edge:
            hits = lambda status: [(k, s.word(s.model.crossing, (s.model.edge + k) % GROUPS))
                                   for k in (link, link + 1)]
        s.step(hits=hits, cfg=cfg)
    if s.model.forced[register - 0x10] != value:
        raise GeneratorError("FORCED_MASK_%d not applied" % (register - 0x10))
    s.idle(4)


def test_forced_edge():
    s = Stimulus("forced_edge", 241)
    s.start()
    s.traffic_run(2, spread_counts(s.random, 4, 8), spread=2)
    s.drain(0)
    for register, phase in ((0x11, 2), (0x16, 3), (0x13, 0)):
        s.phase("FORCED_MASK_%d set, data on %d" % (register - 0x10, phase))
        forced_round(s, register, 0x00FF, phase)
        s.phase("FORCED_MASK_%d clear, data on %d" % (register - 0x10, phase))
        forced_round(s, register, 0x0000, phase)
    s.phase("drain")
    s.drain()
    return s


# W 8 and every link at every edge, 20 edges per slice for ten slices
# Link k's column group at the n-th edge is (n + k) mod 8, so no group is
# busy when it is hit again. The slices spill and the merger falls behind, and
# whatever the block cannot send must be counted as throttled or dropped.
def test_group_rounds():
    s = Stimulus("group_rounds", 251)
    s.start()
    s.phase("W 8")
    s.write(0x01, 8)
    s.settle()
    s.until_boundary()
    s.model.wild = True
    s.model.balance = False
    count = 0
    for index in range(10):
        s.phase("round %d" % index)
        target = []

        # The slice current at the round's first edge
        def hits(status):
            if not target:
                target.append(s.model.current)
            return [(k, s.word(s.crossing_of(target[0]), (count + k) % GROUPS))
                    for k in range(LINKS)]

        for _ in range(20):
            s.step(hits=hits)
            count += 1
    s.phase("drain")
    s.drain()
    s.model.wild = False
    for record in s.model.epochs[-1]:
        if not record.exact:
            record.max_hits = min(record.max_hits, record.ontime)
    return s


# Default registers, 1.5 hits per core cycle of the current slice, and a
# COUNTER_RESET every 300 link edges. The burst of five closes that each one
# issues must not throttle any hit.
def test_reset_load():
    s = Stimulus("reset_load", 261)
    s.start()
    s.traffic = True

    def load(status):
        return [(k, s.word(s.model.crossing, s.random.randrange(GROUPS)))
                for k in range(LINKS) if s.random.random() < 4.5 / 16]

    s.phase("1.5 hits per core cycle")
    s.idle(4)
    for index in range(4):
        for _ in range(298):
            s.step(hits=load)
        s.phase("counter reset %d" % index)
        s.step(hits=load, cfg=(CONFIG_TAG << 8) | 0x20)
        s.step(hits=load, cfg=s.random.randrange(256))
    for _ in range(40):
        s.step(hits=load)
    s.traffic = False
    s.phase("drain")
    s.drain()
    for record in s.model.epochs[-1]:
        if not record.exact or record.throttled:
            raise GeneratorError("slice %d is not exact and unthrottled" % record.slice_number)
    return s


# W lowered under load, from 4 to 0, from 8 to 4 and from 8 to 0. Every link
# sends a hit of the current slice in a random column group with probability
# rate / 16 at every edge. W is lowered 200 edges into the traffic, which
# then goes on for 400 edges, and the uplink drains before the next round.
# The burst of closes that each lowering issues must not throttle any hit.
# Last, the uplink is held for 80 edges with no hits.
def lowered_window_rounds(s, rate):
    def load(status):
        return [(k, s.word(s.crossing_of(s.model.current), s.random.randrange(GROUPS)))
                for k in range(LINKS) if s.random.random() < rate / LINKS]

    s.idle(4)
    for high, low in ((4, 0), (8, 4), (8, 0)):
        s.phase("W %d lowered to %d" % (high, low))
        if s.model.config["window"] != high:
            s.write(0x01, high)
            s.settle()
        s.traffic = True
        for _ in range(200):
            s.step(hits=load)
        s.step(hits=load, cfg=(CONFIG_TAG << 8) | 0x01)
        s.step(hits=load, cfg=low)
        written = s.model.edge
        for _ in range(400):
            s.step(hits=load)
        s.traffic = False

        # Check that the lowering closed its slices at one boundary
        closes = {}
        for record in s.model.epochs[-1]:
            if record.close_edge > written:
                closes[record.close_edge] = closes.get(record.close_edge, 0) + 1
        if max(closes.values()) != 1 + high - low:
            raise GeneratorError("W %d to %d closed %d slices at one edge"
                                 % (high, low, max(closes.values())))

        # Send no hits until every slice that holds one has left. Empty
        # slices close at every boundary, so the queue is never empty.
        while s.model.accepted or any(words > 1 for _, words in s.model.sending):
            s.step()

    # Hold the uplink with no hits. The ordinary closes of the hold must
    # pass BACKLOG_LIMIT and throttle every partition, so the credit must
    # have fallen with the count once the bursts' slices have gone.
    s.phase("uplink held, no hits")
    start = s.model.edge + 1
    s.ready = READY_LOW
    s.idle(80)
    s.ready = READY_HIGH
    throttled = [mask for mask in s.model.mask_by_edge[start:] if mask == (1 << (8 * LINKS)) - 1]
    if len(throttled) < 20:
        raise GeneratorError("the hold throttles every group at only %d edges" % len(throttled))
    s.phase("drain")
    s.drain()

    # Require every hit sent in an exact slice
    records = [record for epoch in s.model.epochs for record in epoch]
    for record in records:
        if not record.exact or record.throttled or record.dropped:
            raise GeneratorError("slice %d is not exact and unthrottled" % record.slice_number)
    sent = sum(len(record.hits) for record in records)
    if sent != s.offered_total:
        raise GeneratorError("%d hits offered, %d sent" % (s.offered_total, sent))


# The lowerings at 1.5 hits per core cycle
def test_window_load():
    s = Stimulus("window_load", 301)
    s.start()
    lowered_window_rounds(s, 4.5)
    return s


# The lowerings at 1.8 hits per core cycle, the throughput budget
def test_window_budget():
    s = Stimulus("window_budget", 311)
    s.start()
    lowered_window_rounds(s, 5.4)
    return s


# A region opened only by masked hits frees in the cycle of another slice's
# last read. FORCED_MASK_0 masks group 0 of link 0, so a hit there opens its
# slice's region in partition 0 and is counted as throttled, and the region
# answers 0 hits. In each round links 1 to 3 give slice A 1 to 40 hits and
# link 0 gives the next slice B one masked hit, so that some round frees B's
# region while A's last word is read. The second stretch does the same for
# the last two slices of a counter reset's burst of closes. In the last
# stretch slice A of each round is 16 slices after the previous round's B,
# with one hit in each slice between them, so every region in turn is taken
# again with no other such free in between.
def free_pair_round(s, count, reset=None):
    s.until_boundary()
    start = s.model.edge
    first = (s.model.current + 1) % 64
    second = (first + 1) % 64
    left = count
    edge = 0
    while left > 0 or edge < 5 or (reset is not None and edge < 7):
        hits = []
        for link in (1, 2, 3)[:left]:
            hits.append((link, s.word(s.crossing_of(first), s.random.randrange(GROUPS))))
        left -= len(hits)
        if edge == 4:
            hits.append((0, s.word(s.crossing_of(second), 0)))
        cfg = None
        if reset is not None and edge == 5:
            cfg = (CONFIG_TAG << 8) | 0x20
        elif reset is not None and edge == 6:
            cfg = reset
        s.step(hits=hits, cfg=cfg)
        edge += 1
    return start, first, second


def test_free_pairs():
    s = Stimulus("free_pairs", 271)
    s.start()
    s.phase("link 0 group 0 masked")
    s.write(0x10, 0x0001)
    s.settle()
    pairs = []
    s.phase("A with 1 to 40 hits, B masked")
    for count in range(1, 41):
        pairs.append(free_pair_round(s, count) + (count,))
    s.drain(0)
    s.phase("the same at a counter reset")
    for count in range(1, 9):
        pairs.append(free_pair_round(s, count, reset=s.random.randrange(256)) + (count,))
        s.idle(40)
    s.phase("each region taken again")
    for index in range(REGIONS + 1):
        pairs.append(free_pair_round(s, 2) + (2,))
        for _ in range(15 if index < REGIONS else 0):
            s.until_boundary()
            s.step(hits=lambda status: [(1, s.word(s.crossing_of(s.model.current),
                                                   s.random.randrange(GROUPS)))])
    s.phase("drain")
    s.drain()

    # The first close of each number after its round began
    for start, first, second, count in pairs:
        closes = [r for r in s.model.epochs[-1] if r.close_edge > start]
        hold_record(next(r for r in closes if r.slice_number == first), count)
        hold_record(next(r for r in closes if r.slice_number == second), 0, throttled=1)
    return s


# A region's prediction one above its threshold, reached with one recent hit
# With W 8 and the default threshold of 84, a partition's four links fill one
# slice with 4, then 2, then 1 hit per edge, so that no prediction passes 84
# until the fill is 83 and the one hit of that edge adds 2. That edge must
# throttle the partition, and the fill keeps it throttled until its slice
# closes. Each partition takes one round. In a second round the next slice
# holds 62 hits when the throttling slice closes, and one more hit of that
# edge keeps its prediction at 65, so the partition is released one edge
# later, when the prediction falls to 63.
THRESHOLD_STEPS = [4] * 19 + [2, 2, 1, 1, 1]


# Hits of one slice on the first links of a partition, one column group
# further at every edge
def rotating_hits(s, partition, slice_number, count):
    links = range(4 * partition, 4 * partition + count)
    return [(k, s.word(s.crossing_of(slice_number), (s.model.edge + 1 + k) % GROUPS))
            for k in links]


def release_round(s, partition):
    s.model.predict = True
    s.until_boundary()
    start = s.model.edge
    first = (s.model.current + 1) % 64
    second = (first + 1) % 64
    window = s.model.config["window"]

    # Edges before the first slice closes: 0 at its close edge
    def left():
        return 4 * ((first + window + 1 - s.model.current) % 64) - 1 - s.model.crossing % 4

    for _ in range(19):
        s.step(hits=rotating_hits(s, partition, first, 4))
    for _ in range(15):
        s.step(hits=rotating_hits(s, partition, second, 4))
    while left() > 3:
        s.step()
    s.step(hits=rotating_hits(s, partition, first, 4))
    s.step(hits=rotating_hits(s, partition, second, 2))
    if not s.model.throttled_state[partition]:
        raise GeneratorError("partition %d not throttled over the threshold" % partition)
    s.step(hits=rotating_hits(s, partition, second, 1))
    if s.model.window_open(first) or not s.model.throttled_state[partition]:
        raise GeneratorError("partition %d released before the prediction of 65" % partition)
    s.step()
    if s.model.throttled_state[partition]:
        raise GeneratorError("partition %d not released at 63" % partition)
    s.drain()
    s.model.predict = False
    closes = [r for r in s.model.epochs[-1] if r.close_edge > start]
    hold_record(next(r for r in closes if r.slice_number == first), 80)
    hold_record(next(r for r in closes if r.slice_number == second), 63)


def test_throttle_edge():
    s = Stimulus("throttle_edge", 281)
    s.start()
    s.phase("W 8, backlog limit 15")
    s.write(0x01, 8)
    s.write(0x05, 15)
    s.settle()
    for partition in range(PARTITIONS):
        s.phase("partition %d to 83 hits" % partition)
        s.model.predict = True
        s.until_boundary()
        start = s.model.edge
        target = (s.model.current + 1) % 64
        for count in THRESHOLD_STEPS:
            s.step(hits=rotating_hits(s, partition, target, count))
        if not s.model.throttled_state[partition]:
            raise GeneratorError("partition %d not throttled at 83 hits" % partition)
        s.drain()
        s.model.predict = False
        closes = [r for r in s.model.epochs[-1] if r.close_edge > start]
        hold_record(next(r for r in closes if r.slice_number == target), sum(THRESHOLD_STEPS))
    for partition in range(PARTITIONS):
        s.phase("partition %d released at 63" % partition)
        release_round(s, partition)
    s.phase("drain")
    s.drain()
    return s


# A pool region left free by an unbuilt slice, and a spill word of the slice
# sixteen closes later
# Under a held uplink two bursts of closes (W 8 to 0 and back) make slice s of
# pool region 7 the 19th close of the hold, so the merger cannot have built
# it, and their burst credit keeps the backlog under BACKLOG_LIMIT. Slice s
# spills nothing, so region 7 stays free. A third burst at the first crossing
# of s + 16 leaves it open for 36 edges with no close, and partition 0 sends
# it 72 hits from that crossing on. Every spill word of s + 16 must be
# refused, so it arrives with its 64 bank hits.
def window_burst(s, hits=None):
    for window in (0, 8):
        s.step(hits=hits, cfg=(CONFIG_TAG << 8) | 0x01)
        s.step(hits=hits, cfg=window)
        while s.model.pending:
            s.step(hits=hits)


def test_pool_claim():
    s = Stimulus("pool_claim", 261)
    s.start()
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)
    s.phase("uplink held, two bursts")
    s.ready = READY_LOW
    s.model.backlog_held = True
    hold = s.model.edge + 1
    s.until_boundary()
    window_burst(s)
    while s.model.age < 8:
        s.step()
    window_burst(s)
    held = [r for r in s.model.epochs[-1] if r.close_edge >= hold]
    if len(held) != 19 or held[18].sequence % 16 != 7 or not held[18].burst:
        raise GeneratorError("close 19 of the hold is not a burst close of region 7")
    target = (held[18].slice_number + 16) % 64

    # Lower W once more at the boundary where s + 16 becomes current
    s.phase("burst at the start of s + 16")
    while not (s.model.current == (target - 1) % 64 and s.model.crossing % 4 == 0):
        s.step()
    window_burst(s)
    s.phase("slice %d spills into region 7" % target)
    left = 72
    while left:
        hits = []
        if s.model.window_open(target):
            hits = [(k, s.word(s.crossing_of(target), (s.model.edge + k) % GROUPS))
                    for k in range(4)]
            left -= 4
        s.step(hits=hits)
    while s.model.window_open(target):
        s.step()
    s.model.backlog_held = False
    open_uplink(s, "uplink open")
    s.phase("drain")
    s.drain()
    hold_record(records_of(s, target)[-1], 64)
    return s


# Four late hits of a partition at every edge but a burst crossing
def late_hits(s, partition):
    def hits(status):
        if s.model.edge <= s.model.no_late_until:
            return []
        old = (s.model.current - 24) % 64
        return [(k, s.word(s.crossing_of(old), (s.model.edge + k) % GROUPS))
                for k in range(4 * partition, 4 * partition + 4)]
    return hits


# A late count carried past a full late-count store into a slice that also
# has spill-full drops
# Under a held uplink two bursts of closes (W 8 to 0 and back) take the hold
# to its 19th close, and from then on partition 0 sends four late hits at
# every edge outside a burst crossing. Closes 20 to 27 of the hold store its
# late counts, and the merger cannot have requested them, so the store of
# LATE_DEPTH is full and the count carries on. Two more bursts bring it to
# 272, which the partition's late counter holds at 255. A fifth burst at the
# first crossing of slice s leaves s open for 36 edges with no close, and the
# uplink opens as W returns to 8, so the stored slices are answered and the
# close of s finds room. The burst credit keeps the backlog under
# BACKLOG_LIMIT. Partition 0 then sends s 128 hits while partitions 1 to 3
# fill and spill s + 1, so the arbiter takes every fourth word of partition
# 0, its spill FIFO overflows, and s also carries spill-full drops. Its
# dropped count must read exactly 255.
def test_late_carry():
    s = Stimulus("late_carry", 291)
    s.start()
    s.phase("W 8, throttle thresholds off")
    thresholds_off(s)
    s.phase("uplink held, two bursts")
    s.ready = READY_LOW
    s.model.backlog_held = True
    hold = s.model.edge + 1
    s.until_boundary()
    window_burst(s)
    while s.model.age < 8:
        s.step()
    window_burst(s)

    # Fill partition 0's late-count store with closes that are not answered
    s.phase("late counts stored")
    late = late_hits(s, 0)

    def held():
        return [r for r in s.model.epochs[-1] if r.close_edge >= hold]

    while len(held()) < ANSWER_AHEAD + 7:
        s.step(hits=late)
    stored = held()[ANSWER_AHEAD - 1:]
    if any(r.dropped for r in held()[:ANSWER_AHEAD - 1]) or not all(r.dropped for r in stored):
        raise GeneratorError("late counts not stored by closes %d to %d of the hold"
                             % (ANSWER_AHEAD, ANSWER_AHEAD + 7))
    s.model.late_held.add(0)

    s.phase("late count carried")
    window_burst(s, late)
    while s.model.age < 8:
        s.step(hits=late)
    window_burst(s, late)
    while s.model.age < 8:
        s.step(hits=late)

    # Lower W at the boundary where s becomes current, then raise it again
    s.phase("burst at the start of s")
    s.step(hits=late, cfg=(CONFIG_TAG << 8) | 0x01)
    s.step(hits=late, cfg=0)
    while s.model.pending:
        s.step(hits=late)
    target = s.model.current
    s.step(cfg=(CONFIG_TAG << 8) | 0x01)
    s.step(cfg=8)
    s.step()

    # Open the uplink so that the stored slices are answered before s closes
    s.model.backlog_held = False
    s.model.late_held.discard(0)
    s.phase("uplink open, slice %d spills" % target)
    s.ready = READY_HIGH

    def spill(status):
        out = []
        if s.model.window_open(target):
            out += [(k, s.word(s.crossing_of(target), (s.model.edge + k) % GROUPS))
                    for k in range(4)]
        if s.model.window_open((target + 1) % 64):
            out += [(k, s.word(s.crossing_of(target + 1), (s.model.edge + k) % GROUPS))
                    for k in range(4, LINKS)]
        return out

    s.step(hits=spill)
    s.send_deadline()
    while s.model.window_open((target + 1) % 64):
        s.step(hits=spill)
    s.phase("drain")
    s.drain()
    record = records_of(s, target)[-1]
    if record.dropped < COUNT_FULL or len(record.hits) != 128:
        raise GeneratorError("slice %d has %d hits and %d late" % (target, len(record.hits),
                                                                    record.dropped))
    record.report = True
    return s

TESTS = {
    "workload": test_workload,
    "core_reset": test_core_reset,
    "link_reset": test_link_reset,
    "ready_random": test_ready_random,
    "backlog": test_backlog,
    "late_window": test_late_window,
    "close_race": test_close_race,
    "pool": test_pool,
    "largest": test_largest,
    "throttle": test_throttle,
    "counter_reset": test_counter_reset,
    "config": test_config,
    "slot_pairs": test_slot_pairs,
    "core_release": test_core_release,
    "stage_marks": test_stage_marks,
    "mark_reset": test_mark_reset,
    "pool_reuse": test_pool_reuse,
    "pool_overtake": test_pool_overtake,
    "mark_order": test_mark_order,
    "readout_queue": test_readout_queue,
    "readout_stream": test_readout_stream,
    "backlog_drain": test_backlog_drain,
    "run_alias": test_run_alias,
    "slice_alias": test_slice_alias,
    "forced_edge": test_forced_edge,
    "group_rounds": test_group_rounds,
    "reset_load": test_reset_load,
    "free_pairs": test_free_pairs,
    "throttle_edge": test_throttle_edge,
    "pool_claim": test_pool_claim,
    "late_carry": test_late_carry,
    "window_load": test_window_load,
    "window_budget": test_window_budget,
    "pool_singles": test_pool_singles,
    "pool_singles_long": test_pool_singles_long,
}


# Self-tests of the model's rules

def self_check():
    failures = 0

    def expect(name, condition):
        nonlocal failures
        print("  check %-40s %s" % (name, "ok" if condition else "FAILED"))
        if not condition:
            failures += 1

    # Closes in order, one per boundary, empty slices included
    s = Stimulus("check", 1)
    s.start()
    s.idle(4 * 8)
    numbers = [r.slice_number for r in s.model.epochs[-1]]
    expect("empty slices close in order", numbers == list(range(len(numbers))))
    expect("run flag on the first slice only",
           [r.run_flag for r in s.model.epochs[-1]][:2] == [True, False])
    expect("slice 0 closes at crossing 20 with W = 4", len(numbers) == 3)

    # Late counter goes to the next close
    s = Stimulus("check", 2)
    s.start()
    s.idle(4 * 6)
    s.step(hits=[(0, s.word(s.model.crossing - 40, 0))])
    before = len(s.model.epochs[-1])
    s.until_boundary()
    s.step()
    expect("late hit attached to the next close",
           s.model.epochs[-1][before].dropped == 1)

    # Raising W never reopens a closed slice
    s = Stimulus("check", 3)
    s.start()
    s.write(0x01, 2)
    s.settle()
    s.idle(12)
    s.write(0x01, 8)
    s.settle()
    expect("raising W grows the age by one", s.model.age == 3)
    expect("newest closed slice is out of window",
           not s.model.window_open(s.model.current - 4))

    # Counter reset: burst, new offset and run flag
    s = Stimulus("check", 4)
    s.start()
    s.write(0x01, 8)
    s.settle()
    while s.model.current != 4:
        s.step()
    count = len(s.model.epochs[-1])
    s.write(0x20, 0x00)
    s.step()
    s.step()
    records = s.model.epochs[-1][count:]
    expect("counter reset closes every open slice",
           [r.slice_number for r in records] == [0, 1, 2, 3, 4][:len(records)] and len(records) == 5)
    expect("new offset follows the last region", s.model.offset == 5)

    # Register write timing
    s = Stimulus("check", 5)
    s.start()
    s.step()
    while s.model.crossing % 4 != 0:
        s.step()
    s.write(0x01, 7)
    expect("write at m takes effect at the boundary m + 2",
           s.model.pending and s.model.pending[0][0] == s.model.edge + 2)
    s.settle()
    s.step()
    s.write(0x01, 6)
    expect("write at m misses the boundary m + 1",
           s.model.pending and s.model.pending[0][0] == s.model.edge + 5)
    # A partition with a full late-count store keeps its count for a later close
    s = Stimulus("check", 6)
    s.start()
    s.idle(4 * 6)
    s.model.late_held.add(0)
    s.step(hits=[(1, s.word(s.model.crossing - 40, 0)), (5, s.word(s.model.crossing - 40, 0))])
    before = len(s.model.epochs[-1])
    s.until_boundary()
    s.step()
    s.model.late_held.discard(0)
    s.until_boundary()
    s.step()
    expect("late count carried past a full store",
           [r.dropped for r in s.model.epochs[-1][before:before + 2]] == [1, 1])
    print("model self-check: %d failures" % failures)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Dandelion-TOA reference model")
    parser.add_argument("--check", action="store_true", help="run the model's self-tests")
    parser.add_argument("--write", action="store_true", help="write the test cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()
    if args.check:
        return 0 if self_check() else 1
    if args.write:
        names = args.tests or list(TESTS)
        for name in names:
            print("model: generating %s" % name)
            stim = TESTS[name]()
            write_case(stim, args.out, "python3 model/toa_model.py --write")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
