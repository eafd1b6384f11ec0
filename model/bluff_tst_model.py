from dataclasses import dataclass, field, replace

CLUSTER_LIMIT = 128
WIDTH_LIMIT = 15
COUNT_LIMIT = 255
FRAME_BITS = 56

# REGISTER MAP
REG_ID = 0x00
REG_CONTROL = 0x01
REG_LINK_ENABLE = 0x02
REG_LINK_RESET = 0x03
REG_THRESHOLD_X = 0x04
REG_THRESHOLD_Y = 0x05
REG_TIMEOUT = 0x06
REG_REVISION = 0x07
REG_STATUS = 0x08
REG_MBIST_FAIL = 0x09
REG_EVENT_COUNT = 0x0A
REG_DROP_COUNT = 0x0B
REG_ERROR_COUNT = 0x0C
REG_TRIGGER_COUNT = 0x0D
REG_FRAME_LOST_COUNT = 0x0E
REG_GROUP_BASE = 0x20

CONTROL_COMMIT = 0x0001
CONTROL_MBIST_START = 0x0002
ID_VALUE = 0xB75E

# REVISION at release 5.0
BASE_LAYER_REVISION = 5
METAL_REVISION = 0
REVISION_VALUE = (BASE_LAYER_REVISION << 4) | METAL_REVISION

GROUP_X1, GROUP_X2, GROUP_Y1, GROUP_Y2 = range(4)

# ERROR FLAGS
FLAG_OVERFLOW = 0x01
FLAG_LINK_OFF = 0x02
FLAG_DROPPED = 0x04
FLAG_FRAME_LOST = 0x08
FLAG_LINK_ERROR = 0x10


# LINK WORDS

WORD_STRIP, WORD_HEADER, WORD_TRAILER, WORD_RESERVED = range(4)


def link_word(kind, value):
    return 0x8000 | (kind << 13) | value


def strip_word(address):
    assert 0 <= address < 2048
    return link_word(WORD_STRIP, address)


def header_word(tag):
    return link_word(WORD_HEADER, tag & 0xFF)


def trailer_word(tag):
    return link_word(WORD_TRAILER, tag & 0xFF)


def reserved_word(value):
    return link_word(WORD_RESERVED, value & 0x1FFF)


def decode_word(word):
    assert word & 0x8000
    return (word >> 13) & 3, word & 0x1FFF


def link_cycles(word):
    """Hit-clock cycles of one word, two bits per cycle, MSB first."""
    return [(word >> shift) & 3 for shift in range(14, -1, -2)]


# CLUSTERING

def cluster_strips(strips):
    """Return the cluster words (centroid, width) kept for one layer and the overflow flag."""
    spans = []
    for address in strips:
        if spans and address == spans[-1][1] + 1:
            spans[-1][1] = address
        else:
            spans.append([address, address])
    clusters = [(first + last, min(last - first + 1, WIDTH_LIMIT)) for first, last in spans]
    return clusters[:CLUSTER_LIMIT], len(clusters) > CLUSTER_LIMIT


# CONFIGURATION

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


@dataclass(frozen=True)
class GroupConfig:
    r: int = 0x80
    k: int = 0x40
    q: int = 0x00
    win_base: int = 0x08
    win_scale: int = 0x1
    angle_offset: int = 0x10
    angle_shift: int = 0x8
    vertex_offset: int = 0x00
    vertex_shift: int = 0x7
    angle_min: int = 0
    angle_max: int = 31
    vertex_min: int = 0
    vertex_max: int = 31

    def check(self):
        assert 0 <= self.r < 256 and 0 <= self.k < 256 and 0 <= self.q < 256
        assert 0 <= self.win_base < 256 and 0 <= self.win_scale < 16
        assert -128 <= self.angle_offset < 128 and -128 <= self.vertex_offset < 128
        assert 0 <= self.angle_shift < 16 and 0 <= self.vertex_shift < 16
        for limit in (self.angle_min, self.angle_max, self.vertex_min, self.vertex_max):
            assert 0 <= limit < 32

    def registers(self):
        """Register values in address order (index 0 to 10 of a group set)."""
        self.check()
        return [self.r, self.k, self.q, self.win_base, self.win_scale,
                self.angle_offset & 0xFF, self.angle_shift,
                self.vertex_offset & 0xFF, self.vertex_shift,
                (self.angle_max << 8) | self.angle_min,
                (self.vertex_max << 8) | self.vertex_min]

    @classmethod
    def from_registers(cls, values):
        return cls(r=values[0] & 0xFF, k=values[1] & 0xFF, q=values[2] & 0xFF,
                   win_base=values[3] & 0xFF, win_scale=values[4] & 0xF,
                   angle_offset=signed8(values[5]), angle_shift=values[6] & 0xF,
                   vertex_offset=signed8(values[7]), vertex_shift=values[8] & 0xF,
                   angle_min=values[9] & 0x1F, angle_max=(values[9] >> 8) & 0x1F,
                   vertex_min=values[10] & 0x1F, vertex_max=(values[10] >> 8) & 0x1F)


def group_register(group, index):
    return REG_GROUP_BASE + 16 * group + index


@dataclass(frozen=True)
class SeedConfig:
    """The committed set: four group sets and the two thresholds."""
    groups: tuple = (GroupConfig(),) * 4
    threshold_x: int = 8
    threshold_y: int = 8

    def group(self, view, index):
        return self.groups[2 * view + index]

    def threshold(self, view):
        return self.threshold_y if view else self.threshold_x

    def with_group(self, group, config):
        groups = list(self.groups)
        groups[group] = config
        return replace(self, groups=tuple(groups))

    def register_writes(self, base=None):
        """(address, value) pairs that turn the set base into this one."""
        base = base or SeedConfig()
        writes = []
        for group in range(4):
            old = base.groups[group].registers()
            new = self.groups[group].registers()
            for index in range(11):
                if old[index] != new[index]:
                    writes.append((group_register(group, index), new[index]))
        if self.threshold_x != base.threshold_x:
            writes.append((REG_THRESHOLD_X, self.threshold_x))
        if self.threshold_y != base.threshold_y:
            writes.append((REG_THRESHOLD_Y, self.threshold_y))
        return writes


# REGISTER ACCESS

COUNTERS = range(REG_EVENT_COUNT, REG_FRAME_LOST_COUNT + 1)
DIRECT_FIELDS = {REG_LINK_ENABLE: 0x00FF, REG_LINK_RESET: 0x00FF, REG_THRESHOLD_X: 0x00FF,
                 REG_THRESHOLD_Y: 0x00FF, REG_TIMEOUT: 0xFFFF}
GROUP_FIELDS = (0x00FF, 0x00FF, 0x00FF, 0x00FF, 0x000F, 0x00FF, 0x000F, 0x00FF, 0x000F, 0x1F1F, 0x1F1F)


def revision_fields(value):
    """Base-layer and metal revision of a REVISION read."""
    return value >> 4 & 0xF, value & 0xF


def group_index(address):
    """Index within its group set of a group register, or None for any other address."""
    if not REG_GROUP_BASE <= address < REG_GROUP_BASE + 64:
        return None
    index = (address - REG_GROUP_BASE) % 16
    return index if index < len(GROUP_FIELDS) else None


class Registers:
    """What SPI reads return after a series of writes, with the chip idle.

    A COMMIT is taken at once, so CONTROL reads 0 again. MBIST is not modelled, and the
    counters change only by a write or by set_counter, with which a case follows its traffic."""

    def __init__(self):
        self.values = {REG_ID: ID_VALUE, REG_CONTROL: 0, REG_LINK_ENABLE: 0x00FF, REG_LINK_RESET: 0,
                       REG_THRESHOLD_X: 8, REG_THRESHOLD_Y: 8, REG_TIMEOUT: 0x0100,
                       REG_REVISION: REVISION_VALUE, REG_STATUS: 0, REG_MBIST_FAIL: 0}
        for address in COUNTERS:
            self.values[address] = 0
        for group in range(4):
            for index, value in enumerate(GroupConfig().registers()):
                self.values[group_register(group, index)] = value

    def listed(self):
        return sorted(self.values)

    def write(self, address, value):
        assert 0 <= address < 128 and 0 <= value < 1 << 16
        assert not (address == REG_CONTROL and value & CONTROL_MBIST_START), "MBIST is not modelled"
        if address in COUNTERS:
            self.values[address] = 0
        elif address in DIRECT_FIELDS:
            self.values[address] = value & DIRECT_FIELDS[address]
        elif group_index(address) is not None:
            self.values[address] = value & GROUP_FIELDS[group_index(address)]

    def read(self, address):
        return self.values.get(address, 0)

    def set_counter(self, address, value):
        assert address in COUNTERS
        self.values[address] = min(value, 0xFFFF)


# SEEDING

def evaluate(a, b, width_b, c, config):
    """Return the vote cell of the triplet (a, b, c), or None when it is not accepted."""
    d = c - a
    pred = a + ((config.r * d) >> 8)
    window = config.win_base + width_b * config.win_scale
    if abs(pred - b) > window:
        return None
    angle = ((config.k * d) >> config.angle_shift) + config.angle_offset
    t = (config.q * d) >> 8
    vertex = ((b - t) >> config.vertex_shift) + config.vertex_offset
    if not (0 <= angle <= 31 and config.angle_min <= angle <= config.angle_max):
        return None
    if not (0 <= vertex <= 31 and config.vertex_min <= vertex <= config.vertex_max):
        return None
    return angle * 32 + vertex


def group_pairs(group_index, outer, held):
    if group_index == 0:
        return [(a, c) for c in held for a in outer]
    return [(a, c) for a in outer for c in held]


def seed_view(layers, config_g1, config_g2, lanes):
    """Votes of one view in the order they are made, and the seeding cycles they take.

    layers holds the four cluster lists (L0 to L3) of the view. A pair with k accepts
    costs k cycles and a pair without accept one cycle."""
    votes = []
    cycles = 0
    for group_index, config in ((0, config_g1), (1, config_g2)):
        outer_layer = layers[group_index]
        middle_layer = layers[group_index + 1]
        held_layer = layers[group_index + 2]
        if not outer_layer or not middle_layer or not held_layer:
            continue
        outer = [centroid for centroid, _ in outer_layer]
        held = [centroid for centroid, _ in held_layer]
        for start in range(0, len(middle_layer), lanes):
            batch = middle_layer[start:start + lanes]
            for a, c in group_pairs(group_index, outer, held):
                accepted = 0
                for b, width_b in batch:
                    cell = evaluate(a, b, width_b, c, config)
                    if cell is not None:
                        votes.append(cell)
                        accepted += 1
                cycles += max(1, accepted)
    return votes, cycles


def power_virus_cycles(lanes):
    return 512 * -(-16 // lanes)


# VOTE COUNTING

@dataclass(frozen=True)
class ViewResult:
    above: bool
    peak_cell: int
    peak_count: int


def count_votes(cells, threshold, stale_peak=False):
    """Counts with saturation, sticky threshold flag and peak (a tie keeps the earlier cell).

    stale_peak compares each new count with the peak as it was one vote earlier, the
    fault that the peak stage must avoid. It exists only to show that the cases catch it."""
    counts = [0] * 1024
    new_counts = []
    for cell in cells:
        counts[cell] = min(counts[cell] + 1, COUNT_LIMIT)
        new_counts.append(counts[cell])
    return summarize(cells, new_counts, threshold, stale_peak)


def summarize(cells, new_counts, threshold, stale_peak=False):
    peak_cell = 0
    peak_count = 0
    previous_count = 0
    above = False
    for cell, count in zip(cells, new_counts):
        if count >= threshold:
            above = True
        reference = previous_count if stale_peak else peak_count
        previous_count = peak_count
        if count > reference:
            peak_cell, peak_count = cell, count
    return ViewResult(above, peak_cell, peak_count)


def pipelined_counts(cells, events, forward_depth=3, match_event=True, stale_words=()):
    """New count of every vote of a stream through the read-modify-write pipeline.

    A read sees the words written by votes at least four ahead of it in the stream, and
    only those of its own event. forward_depth says how many of the three younger
    pending writes are forwarded (3 is the design), match_event=False forwards across
    an event boundary, and a read of a word in stale_words takes what an earlier event
    left there, as a written-map bit that reads set would. These exist only to show that
    the cases catch these faults."""
    written = []
    new_counts = []
    for index, cell in enumerate(cells):
        word = cell >> 2
        value = None
        for distance in range(1, forward_depth + 1):
            older = index - distance
            if older < 0 or written[older][0] >> 2 != word:
                continue
            if match_event and events[older] != events[index]:
                continue
            value = written[older][1]
            break
        if value is None:
            value = (0, 0, 0, 0)
            for older in range(index - 4, -1, -1):
                if written[older][0] >> 2 == word:
                    if events[older] == events[index] or word in stale_words:
                        value = written[older][1]
                    break
        value = list(value)
        value[cell & 3] = min(value[cell & 3] + 1, COUNT_LIMIT)
        written.append((cell, tuple(value)))
        new_counts.append(value[cell & 3])
    return new_counts


# EVENTS AND FRAMES

@dataclass
class Event:
    """One event as sent: a tag and the ascending strip addresses of each link (x0 to y3)."""
    tag: int
    strips: list = field(default_factory=lambda: [[] for _ in range(8)])

    def words(self, link):
        return ([header_word(self.tag)]
                + [strip_word(address) for address in self.strips[link]]
                + [trailer_word(self.tag)])

    def clusters(self, link):
        return cluster_strips(self.strips[link])


@dataclass(frozen=True)
class EventResult:
    tag: int
    x: ViewResult
    y: ViewResult
    flags: int
    trigger: bool
    seed_cycles: int
    vote_counts: tuple


def run_event(event, config, lanes=16, active_links=0xFF, extra_flags=0):
    """Seeds one started event with the working set config."""
    flags = extra_flags
    if active_links != 0xFF:
        flags |= FLAG_LINK_OFF
    views = []
    cycles = []
    vote_counts = []
    for view in range(2):
        layers = []
        for layer in range(4):
            link = 4 * view + layer
            clusters, overflow = event.clusters(link)
            if not active_links >> link & 1:
                clusters, overflow = [], False
            if overflow:
                flags |= FLAG_OVERFLOW
            layers.append(clusters)
        votes, view_cycles = seed_view(layers, config.group(view, 0), config.group(view, 1), lanes)
        views.append(count_votes(votes, config.threshold(view)))
        cycles.append(view_cycles)
        vote_counts.append(len(votes))
    trigger = views[0].above and views[1].above
    return EventResult(event.tag, views[0], views[1], flags, trigger, max(cycles), tuple(vote_counts))


def frame_word(tag, x, y, flags, sequence):
    return ((0b11 << 54) | ((tag & 0xFF) << 46)
            | (x.peak_cell << 36) | (x.peak_count << 28)
            | (y.peak_cell << 18) | (y.peak_count << 10)
            | ((flags & 0x3F) << 4) | (sequence & 0xF))


def frame_fields(frame):
    return {"tag": frame >> 46 & 0xFF, "x_cell": frame >> 36 & 0x3FF, "x_count": frame >> 28 & 0xFF,
            "y_cell": frame >> 18 & 0x3FF, "y_count": frame >> 10 & 0xFF,
            "flags": frame >> 4 & 0x3F, "sequence": frame & 0xF}


class Coincidence:
    """Turns results, in start order, into frames. Flags of an untriggered event carry
    over to the next frame, and a frame clears them."""

    def __init__(self):
        self.sequence = 0
        self.pending = 0
        self.triggers = 0

    def result(self, result):
        if not result.trigger:
            self.pending |= result.flags & (FLAG_DROPPED | FLAG_LINK_ERROR)
            return None
        flags = result.flags | self.pending
        self.pending = 0
        frame = frame_word(result.tag, result.x, result.y, flags, self.sequence)
        self.sequence += 1
        self.triggers += 1
        return frame


# EVENT BUILDER

@dataclass
class HalfRecord:
    tag: int
    seq: int
    joined: set = field(default_factory=set)
    done: set = field(default_factory=set)
    overflow: bool = False
    started: bool = False
    dropped: bool = False
    after_other: bool = False  # the other half's event comes first


@dataclass
class DropRecord:
    tag: int
    seq: int  # place in claim order
    passed: set = field(default_factory=set)
    ahead: set = field(default_factory=set)  # halves whose event comes after this one


class EventBuilder:
    """Half allocation and drops on an ordered trace of header and trailer reports and
    half frees. Started events are listed with their half and flags."""

    def __init__(self, link_enable=0xFF, link_reset=0x00):
        self._link_enable = link_enable
        self._link_reset = link_reset
        self.halves = [None, None]
        self.records = {}
        self.target = [None] * 8
        self.next_seq = 0
        self.started = []
        self.event_count = 0
        self.drop_count = 0
        self.error_count = 0
        self.sticky = 0

    # A record that every enabled link has passed is cleared as soon as the links change.
    @property
    def link_enable(self):
        return self._link_enable

    @link_enable.setter
    def link_enable(self, mask):
        self._link_enable = mask
        self.clear_drop_records()

    @property
    def link_reset(self):
        return self._link_reset

    @link_reset.setter
    def link_reset(self, mask):
        self._link_reset = mask
        self.clear_drop_records()

    def active(self, link):
        return (self.link_enable >> link & 1) and not (self.link_reset >> link & 1)

    def active_mask(self):
        return sum(1 << link for link in range(8) if self.active(link))

    def claim_seq(self):
        self.next_seq += 1
        return self.next_seq

    def live_records(self):
        return [record for record in self.halves if record is not None and not record.dropped]

    def record_of(self, tag):
        for record in self.live_records():
            if record.tag == tag:
                return record
        return None

    def drop_record(self, tag):
        return self.records.get(tag)

    @property
    def drop_records(self):
        return [self.records[tag] for tag in sorted(self.records)]

    def make_drop_record(self, tag, seq, passed, ahead=()):
        self.records[tag] = DropRecord(tag, seq, set(passed), set(ahead))
        self.clear_drop_records()

    def later_other(self, half):
        """The other half, when it holds a live event that comes after this half's."""
        other = self.halves[1 - half]
        return other if other is not None and not other.dropped and other.after_other else None

    def drop(self, record):
        record.dropped = True
        self.drop_count += 1
        self.sticky |= FLAG_DROPPED

        # the links of a later event in the other half are past this one
        half = self.halves.index(record)
        later = self.later_other(half)
        if later is None:
            self.make_drop_record(record.tag, record.seq, record.joined)
        else:
            self.make_drop_record(record.tag, record.seq, record.joined | later.joined, {1 - half})
        for link in range(8):
            if self.target[link] is record:
                self.target[link] = None
        if not record.started:
            self.halves[self.halves.index(record)] = None

    def header(self, link, tag):
        if not self.active(link):
            return
        drop_record = self.drop_record(tag)
        matches = [record for record in self.live_records()
                   if record.tag == tag and link not in record.joined]

        # join, pass, claim or refuse
        if matches:
            record = min(matches, key=lambda record: record.seq)
            self.pass_by_join(link, self.halves.index(record))
            record.joined.add(link)
            self.target[link] = record
            overtaken = [other for other in self.live_records() if other.seq < record.seq]
        elif drop_record is not None and link not in drop_record.passed:
            drop_record.passed.add(link)
            self.target[link] = None
            overtaken = [other for other in self.live_records() if other.seq < drop_record.seq]
        else:
            overtaken = self.live_records()
            seq = self.claim_seq()
            if None in self.halves:
                half = self.halves.index(None)
                other = self.halves[1 - half]

                # records this link has passed come before the new event
                for drop in self.records.values():
                    drop.ahead.discard(half)
                    if link in drop.passed:
                        drop.ahead.add(half)
                # A record of this tag, which the link has passed, stays: the links that join pass it.

                record = HalfRecord(tag, seq, {link})
                if other is not None:
                    record.after_other = not other.dropped and link in other.joined
                    other.after_other = False
                self.halves[half] = record
                self.target[link] = record
            else:
                self.drop_count += 1
                self.sticky |= FLAG_DROPPED
                self.make_drop_record(tag, seq, {link})
                self.target[link] = None

        # older events this link has left
        for other in overtaken:
            if link not in other.done:
                self.drop(other)
        self.clear_drop_records()
        self.try_start()

    def pass_by_join(self, link, half):
        """A link that joins an event after passing a record, or an event already known to come
        after the record's, is past the record, and so are the links that joined that event or a
        later one in the other half. The records that this header's own drops make come later."""
        record = self.halves[half]
        other = self.halves[1 - half]
        later = self.later_other(half)
        passed = record.joined | {link} | (later.joined if later is not None else set())
        for drop in self.records.values():
            if link in drop.passed or half in drop.ahead:
                drop.passed |= passed
                drop.ahead.add(half)
                if later is not None:
                    drop.ahead.add(1 - half)
        if other is not None and not other.dropped and link in other.joined:
            record.after_other = True

    def clear_drop_records(self):
        active = {link for link in range(8) if self.active(link)}
        self.records = {tag: drop for tag, drop in self.records.items() if not active <= drop.passed}

    def trailer(self, link, tag, overflow=False):
        record = self.target[link]
        if record is None:
            return
        self.target[link] = None
        if record.tag != tag:
            self.error_count += 1
            self.sticky |= FLAG_LINK_ERROR
            self.drop(record)
            return
        record.done.add(link)
        record.overflow |= overflow
        if overflow:
            self.error_count += 1
        self.try_start()

    def link_error(self):
        """A reserved word: counted, and flagged in the next event that starts."""
        self.error_count += 1
        self.sticky |= FLAG_LINK_ERROR

    def timeout(self, half):
        record = self.halves[half]
        if record is not None and not record.started and not record.dropped:
            self.drop(record)

    def complete(self, record):
        active = {link for link in range(8) if self.active(link)}
        return active <= record.done

    def try_start(self):
        while True:
            waiting = [record for record in self.live_records() if not record.started]
            if not waiting:
                return
            oldest = min(waiting, key=lambda record: record.seq)
            if not self.complete(oldest):
                return
            oldest.started = True
            flags = self.sticky
            if oldest.overflow:
                flags |= FLAG_OVERFLOW
            if self.active_mask() != 0xFF:
                flags |= FLAG_LINK_OFF
            self.sticky = 0
            self.event_count += 1
            self.started.append((oldest.tag, self.halves.index(oldest), flags))

    def free(self, half):
        record = self.halves[half]
        assert record is not None and record.started
        self.halves[half] = None
