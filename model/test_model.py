import random
import unittest
from dataclasses import replace

import bluff_tst_model as model
import generate_cases
from bluff_tst_model import GroupConfig, SeedConfig


def view_votes(event, config, view, lanes=16):
    layers = [event.clusters(4 * view + layer)[0] for layer in range(4)]
    return model.seed_view(layers, config.group(view, 0), config.group(view, 1), lanes)[0]


class RegisterAccess(unittest.TestCase):
    def test_revision(self):
        registers = model.Registers()
        self.assertEqual(model.REVISION_VALUE, 0x0050)
        self.assertEqual(registers.read(model.REG_REVISION), 0x0050)
        self.assertEqual(model.revision_fields(registers.read(model.REG_REVISION)), (5, 0))

    def test_revision_ignores_writes(self):
        registers = model.Registers()
        registers.write(model.REG_THRESHOLD_X, 0xA5C3)
        registers.write(model.REG_TIMEOUT, 0xC3A5)
        registers.set_counter(model.REG_EVENT_COUNT, 3)
        before = {address: registers.read(address) for address in range(128)}
        for value in (0x0000, 0xFFFF, 0x00CF, 0x0031):
            registers.write(model.REG_REVISION, value)
            self.assertEqual({address: registers.read(address) for address in range(128)}, before)

    def test_fields_and_unlisted(self):
        registers = model.Registers()
        registers.write(model.REG_THRESHOLD_Y, 0x5A3C)
        registers.write(model.REG_LINK_ENABLE, 0xFF5A)
        registers.write(model.group_register(model.GROUP_Y2, 9), 0xFFFF)
        registers.write(model.REG_ID, 0x0000)
        registers.set_counter(model.REG_DROP_COUNT, 2)
        registers.write(model.REG_DROP_COUNT, 0x1234)
        for address in (0x0F, 0x10, 0x1F, 0x2B, 0x4F, 0x5B, 0x60, 0x7F):
            registers.write(address, 0xFFFF)
            self.assertEqual(registers.read(address), 0)
        self.assertEqual(registers.read(model.REG_THRESHOLD_Y), 0x3C)
        self.assertEqual(registers.read(model.REG_LINK_ENABLE), 0x5A)
        self.assertEqual(registers.read(model.group_register(model.GROUP_Y2, 9)), 0x1F1F)
        self.assertEqual(registers.read(model.REG_ID), model.ID_VALUE)
        self.assertEqual(registers.read(model.REG_DROP_COUNT), 0)

    def test_directed_case_writes_revision(self):
        lines = generate_cases.case_directed().lines
        writes = [index for index, line in enumerate(lines)
                  if line >> 56 == generate_cases.OP_SPI_WRITE and line >> 40 & 0x7F == model.REG_REVISION]
        self.assertEqual([lines[index] & 0xFFFF for index in writes], [0x0000, 0x00CF, 0x0051, 0xFFFF])
        for index in writes:
            read = lines[index + 1]
            self.assertEqual(read >> 56, generate_cases.OP_SPI_READ)
            self.assertEqual((read >> 40 & 0x7F, read >> 16 & 0xFFFF, read & 0xFFFF),
                             (model.REG_REVISION, 0xFFFF, 0x0050))
        reads = {line >> 40 & 0x7F for line in lines[writes[-1] + 2:]
                 if line >> 56 == generate_cases.OP_SPI_READ}
        self.assertLessEqual(set(model.Registers().listed()), reads)


class LinkWords(unittest.TestCase):
    def test_encoding(self):
        self.assertEqual(model.header_word(0x5A), 0xA05A)
        self.assertEqual(model.trailer_word(0x5A), 0xC05A)
        self.assertEqual(model.strip_word(0x7FF), 0x87FF)
        self.assertEqual(model.decode_word(0xC05A), (model.WORD_TRAILER, 0x5A))
        self.assertEqual(model.link_cycles(0xA05A), [2, 2, 0, 0, 1, 1, 2, 2])


class Clustering(unittest.TestCase):
    def test_merge_and_restart(self):
        clusters, overflow = model.cluster_strips([10, 11, 12, 14, 14, 15, 13])
        self.assertEqual(clusters, [(22, 3), (28, 1), (29, 2), (26, 1)])
        self.assertFalse(overflow)

    def test_width_saturates(self):
        clusters, _ = model.cluster_strips(list(range(100, 140)))
        self.assertEqual(clusters, [(239, 15)])

    def test_overflow(self):
        clusters, overflow = model.cluster_strips(list(range(0, 258, 2)))
        self.assertEqual(len(clusters), 128)
        self.assertTrue(overflow)
        self.assertEqual(clusters[-1], (508, 1))


class Seeding(unittest.TestCase):
    def test_arithmetic(self):
        config = GroupConfig()
        self.assertEqual(model.evaluate(600, 610, 1, 620, config), 21 * 32 + 4)
        self.assertEqual(model.evaluate(1004, 1002, 1, 1002, config), 15 * 32 + 7)
        self.assertIsNone(model.evaluate(600, 620, 1, 620, config))
        self.assertIsNone(model.evaluate(1000, 966, 1, 932, config))

    def test_vote_order(self):
        config = replace(GroupConfig(), r=0, k=1, angle_shift=4, angle_offset=0, win_base=40,
                         vertex_shift=0, vertex_offset=-100)
        outer = [(100, 1), (110, 1)]
        middle = [(104, 1)]
        held = [(300, 1), (310, 1)]
        first, cycles = model.seed_view([outer, middle, held, []], config, config, 16)
        self.assertEqual([cell >> 5 for cell in first], [12, 11, 13, 12])
        self.assertEqual(cycles, 4)
        second, cycles = model.seed_view([[], outer, middle, held], config, config, 16)
        self.assertEqual([cell >> 5 for cell in second], [12, 13, 11, 12])

    def test_batches(self):
        config = replace(GroupConfig(), r=0, k=0, win_base=200, vertex_shift=1, vertex_offset=-50)
        middle = [(100 + 4 * index, 1) for index in range(10)]
        layers = [[(100, 1), (104, 1)], middle, [(300, 1)], []]
        wide, wide_cycles = model.seed_view(layers, config, config, 16)
        narrow, narrow_cycles = model.seed_view(layers, config, config, 8)
        self.assertEqual(len(wide), 20)
        self.assertEqual(narrow[:8], wide[:8])
        self.assertEqual(narrow[16:18], wide[8:10])
        self.assertEqual((wide_cycles, narrow_cycles), (20, 20))

    def test_power_virus(self):
        for lanes, cycles in ((8, 1024), (12, 1024), (16, 512), (24, 512)):
            event = generate_cases.virus_event(1)
            group = replace(GroupConfig(), r=4, k=1, win_base=31)
            config = SeedConfig(groups=(group,) * 4, threshold_x=1, threshold_y=1)
            result = model.run_event(event, config, lanes)
            self.assertEqual(result.seed_cycles, cycles)
            self.assertEqual(model.power_virus_cycles(lanes), cycles)


class Counting(unittest.TestCase):
    def test_saturation(self):
        result = model.count_votes([7] * 300 + [8] * 3, threshold=255)
        self.assertEqual((result.peak_cell, result.peak_count, result.above), (7, 255, True))

    def test_tie_keeps_earlier(self):
        result = model.count_votes([40, 41, 41, 40, 42], threshold=9)
        self.assertEqual((result.peak_cell, result.peak_count, result.above), (41, 2, False))
        self.assertEqual(model.count_votes([], threshold=1), model.ViewResult(False, 0, 0))

    def test_peak_case_catches_stale_compare(self):
        case = generate_cases.case_review_peak()
        event = case.events[0x41]
        for view in range(2):
            votes = view_votes(event, case.working, view)
            good = model.count_votes(votes, 2)
            stale = model.count_votes(votes, 2, stale_peak=True)
            self.assertNotEqual(good.peak_cell, stale.peak_cell)

    def test_forwarding_case_catches_missing_forwarding(self):
        case = generate_cases.case_review_forwarding()
        for tag in (0x21, 0x22):
            for view in range(2):
                votes = view_votes(case.events[tag], case.working, view)
                events = [0] * len(votes)
                good = model.summarize(votes, model.pipelined_counts(votes, events), 8)
                self.assertEqual(good, model.count_votes(votes, 8))
                for depth in range(3):
                    counts = model.pipelined_counts(votes, events, forward_depth=depth)
                    self.assertNotEqual(model.summarize(votes, counts, 8), good)

    def test_boundary_case_catches_cross_event_forwarding(self):
        case = generate_cases.case_review_boundary()
        for first_tag in (0x31, 0x33):
            stream = []
            events = []
            for tag in (first_tag, first_tag + 1):
                votes = view_votes(case.events[tag], case.working, 0)
                stream += votes
                events += [tag] * len(votes)
            follow = [index for index, tag in enumerate(events) if tag == first_tag + 1]
            for match_event in (True, False):
                counts = model.pipelined_counts(stream, events, match_event=match_event)
                result = model.summarize([stream[i] for i in follow], [counts[i] for i in follow], 2)
                expected = model.count_votes([stream[i] for i in follow], 2)
                self.assertEqual(result == expected, match_event)

    def test_sweep_case_catches_a_set_map_bit(self):
        case = generate_cases.case_sweep()
        tags = sorted(case.events)[:2]
        for view in range(2):
            stream = []
            events = []
            for tag in tags:
                votes = view_votes(case.events[tag], case.working, view)
                stream += votes
                events += [tag] * len(votes)
            second = [index for index, tag in enumerate(events) if tag == tags[1]]
            cells = [stream[index] for index in second]
            counts = model.pipelined_counts(stream, events)
            good = model.summarize(cells, [counts[index] for index in second], 1)
            self.assertEqual(good, model.count_votes(cells, 1))
            self.assertEqual(sorted(cell >> 2 for cell in cells), list(range(256)))
            for word in list(range(0, 256, 15)) + [245]:
                counts = model.pipelined_counts(stream, events, stale_words={word})
                self.assertNotEqual(model.summarize(cells, [counts[index] for index in second], 1), good)


class Frames(unittest.TestCase):
    def test_layout(self):
        x = model.ViewResult(True, 0x3FF, 0xA5)
        y = model.ViewResult(True, 0x155, 0x5A)
        frame = model.frame_word(0xC3, x, y, 0x15, 0x1E)
        self.assertEqual(frame >> 54, 3)
        self.assertEqual(model.frame_fields(frame), {"tag": 0xC3, "x_cell": 0x3FF, "x_count": 0xA5,
                                                     "y_cell": 0x155, "y_count": 0x5A,
                                                     "flags": 0x15, "sequence": 0xE})


class Builder(unittest.TestCase):
    def run_trace(self, trace):
        builder = model.EventBuilder()
        for action, link, tag in trace:
            getattr(builder, action)(link, tag)
        return builder

    def test_mixed_tags_any_order(self):
        rng = random.Random(5)
        for _ in range(200):
            per_link = []
            for link in range(8):
                tag = 0xD7 if link == 5 else 0x57
                per_link.append([("header", link, tag), ("trailer", link, tag), ("header", link, 0x58)])
            trace = []
            while any(len(queue) > 1 for queue in per_link):
                queue = rng.choice([queue for queue in per_link if len(queue) > 1])
                trace.append(queue.pop(0))
            rng.shuffle(per_link)
            trace += [queue[0] for queue in per_link]
            builder = self.run_trace(trace)
            self.assertEqual(builder.drop_count, 2)
            self.assertEqual(builder.started, [])
            self.assertEqual(builder.record_of(0x58).joined, set(range(8)))

    def test_busy_halves_drop_whole_event(self):
        builder = self.run_trace([("header", link, 1) for link in range(8)]
                                 + [("trailer", link, 1) for link in range(8)]
                                 + [("header", link, 2) for link in range(8)]
                                 + [("trailer", link, 2) for link in range(8)]
                                 + [("header", 3, 3)])
        builder.free(0)
        for link in range(8):
            if link != 3:
                builder.header(link, 3)
        self.assertEqual(builder.drop_count, 1)
        self.assertIsNone(builder.record_of(3))
        self.assertEqual(builder.drop_records, [])

    def test_lost_trailer(self):
        trace = [("header", link, 1) for link in range(8)]
        trace += [("trailer", link, 1) for link in range(8) if link != 6]
        trace += [("header", link, 2) for link in range(8)]
        trace += [("trailer", link, 2) for link in range(8)]
        builder = self.run_trace(trace)
        self.assertEqual(builder.drop_count, 1)
        self.assertEqual([tag for tag, _, _ in builder.started], [2])
        self.assertEqual(builder.started[0][2], model.FLAG_DROPPED)

    def test_link_error_flags_the_next_start(self):
        builder = self.run_trace([("header", link, 1) for link in range(8)])
        builder.link_error()
        for link in range(8):
            builder.trailer(link, 1)
        self.assertEqual(builder.started, [(1, 0, model.FLAG_LINK_ERROR)])
        self.assertEqual((builder.error_count, builder.drop_count), (1, 0))

    def send(self, builder, links, tag):
        for action in ("header", "trailer"):
            for link in links:
                getattr(builder, action)(link, tag)
        for half, record in enumerate(builder.halves):
            if record is not None and record.started:
                builder.free(half)

    def test_lost_event_record_is_passed_by_later_headers(self):
        builder = model.EventBuilder()
        self.send(builder, [link for link in range(8) if link != 3], 1)
        for tag in (2, 3, 1):
            self.send(builder, range(8), tag)
        self.assertEqual(builder.drop_count, 1)
        self.assertEqual([tag for tag, _, _ in builder.started], [2, 3, 1])
        self.assertEqual(builder.drop_records, [])

    def test_lost_event_record_is_passed_by_a_lagging_link(self):
        builder = model.EventBuilder()
        others = [link for link in range(8) if link != 7]
        self.send(builder, others, 1)
        self.send(builder, range(8), 2)
        self.assertEqual(builder.drop_records, [])
        self.send(builder, range(8), 3)
        self.send(builder, range(8), 1)
        self.assertEqual([tag for tag, _, _ in builder.started], [2, 3, 1])
        self.assertEqual(builder.drop_count, 1)
        self.assertEqual(builder.drop_records, [])

    def test_leading_link_keeps_its_sent_event_dropped(self):
        for leader_first in (True, False):
            builder = model.EventBuilder()
            for tag in range(1, 7):
                sends = [([0], tag + 1), (range(1, 8), tag)]
                for links, sent in sends if leader_first else reversed(sends):
                    if sent < 7:
                        self.send(builder, links, sent)
            lost = 2 if leader_first else 1
            self.assertEqual(builder.drop_count, lost)
            self.assertEqual([tag for tag, _, _ in builder.started], list(range(lost + 1, 7)))
            for tag in (1, 2):
                self.send(builder, range(8), tag)
            self.assertEqual([tag for tag, _, _ in builder.started[-2:]], [1, 2])
            self.assertEqual(builder.drop_count, lost)

    def test_lead_of_two_or_three_events(self):
        for lead in (2, 3):
            for leader_first in (True, False):
                for leader in range(8):
                    with self.subTest(lead=lead, leader_first=leader_first, leader=leader):
                        self.check_lead(lead, leader_first, leader)

    def check_lead(self, lead, leader_first, leader, last=13):
        builder = NotingBuilder()
        others = [link for link in range(8) if link != leader]
        builder.link_reset = 1 << leader
        for tag in range(1, lead + 1):
            builder.header(leader, tag)
            builder.trailer(leader, tag)
        builder.link_reset = 0

        # leader sends tag + lead while the others send tag
        for tag in range(1, last + 1):
            sends = [([leader], tag + lead), (others, tag)]
            if not leader_first:
                sends.reverse()
            sends = [(links, sent) for links, sent in sends if sent <= last]
            for action in ("header", "trailer"):
                for links, sent in sends:
                    for link in links:
                        getattr(builder, action)(link, sent)
            self.free_started(builder)

        started = [tag for tag, _, _ in builder.started]
        dropped = [tag for tag, _ in builder.drops]
        self.assertEqual(builder.event_count + builder.drop_count, last)
        self.assertEqual(sorted(started + dropped), list(range(1, last + 1)))
        self.assertLessEqual(set(range(1, lead + 1)), set(dropped))
        for tag, refused in builder.drops:
            self.assertTrue(refused or tag <= 2 * lead, f"event {tag} dropped by rule 4")

        # tags used again by all links
        drops = builder.drop_count
        for tag in range(1, last + 1):
            self.send(builder, range(8), tag)
        reused = [tag for tag, _, _ in builder.started[len(started):]]
        self.assertEqual(reused, list(range(1, last + 1)))
        self.assertEqual(builder.drop_count, drops)
        self.assertEqual(builder.drop_records, [])

    def free_started(self, builder):
        for half, record in enumerate(builder.halves):
            if record is not None and record.started:
                builder.free(half)


class DropRecords(unittest.TestCase):
    def free_started(self, builder):
        for half, record in enumerate(builder.halves):
            if record is not None and record.started:
                builder.free(half)

    def send(self, builder, first, second, tags):
        """first's headers are served before second's, then the trailers in the same order."""
        for action in ("header", "trailer"):
            for links, tag in ((first, tags[0]), (second, tags[1])):
                if tag is not None:
                    for link in links:
                        getattr(builder, action)(link, tag)
        self.free_started(builder)

    def run_lead(self, leader, lead, last):
        builder = model.EventBuilder()
        others = [link for link in range(8) if link != leader]
        builder.link_reset = 1 << leader
        for tag in range(1, lead + 1):
            builder.header(leader, tag)
            builder.trailer(leader, tag)
        builder.link_reset = 0
        for tag in range(1, last + 1):
            self.send(builder, [leader], others, (tag + lead if tag + lead <= last else None, tag))
        for half in range(2):
            builder.timeout(half)
        return builder

    def test_lead(self):
        for lead, last in ((24, 60), (40, 92), (23, 58)):
            for leader in range(8):
                with self.subTest(lead=lead, leader=leader):
                    builder = self.run_lead(leader, lead, last)
                    self.assertEqual((builder.event_count, builder.drop_count), (2, last - 2))
                    self.assertEqual([tag for tag, _, _ in builder.started], [2 * lead + 1, 2 * lead + 2])
                    self.assertEqual(builder.drop_records, [])

    def test_lag(self):
        for late in range(8):
            with self.subTest(late=late):
                builder = model.EventBuilder()
                others = [link for link in range(8) if link != late]
                for tag in range(1, 43):
                    self.send(builder, others, [], (tag, None))
                for tag in range(1, 43):
                    self.send(builder, [late], [], (tag, None))
                self.assertEqual((builder.event_count, builder.drop_count), (2, 40))
                self.assertEqual([tag for tag, _, _ in builder.started], [1, 2])
                self.assertEqual(builder.drop_records, [])

    def test_lost_link_served_last_reuses_tag(self):
        for lost in range(8):
            for lost_first in (True, False):
                with self.subTest(lost=lost, lost_first=lost_first):
                    builder = model.EventBuilder()
                    others = [link for link in range(8) if link != lost]
                    builder.link_reset = 1 << lost
                    self.send(builder, [lost], [], (1, None))
                    builder.link_reset = 0
                    self.send(builder, others, [], (1, None))
                    for tag in range(2, 6):
                        self.send(builder, others, [lost], (tag, tag))
                    if lost_first:
                        self.send(builder, [lost], others, (1, 1))
                    else:
                        self.send(builder, others, [lost], (1, 1))
                    self.send(builder, others, [lost], (6, 6))
                    self.assertEqual((builder.event_count, builder.drop_count), (6, 1))
                    self.assertEqual([tag for tag, _, _ in builder.started], [2, 3, 4, 5, 1, 6])
                    self.assertEqual(builder.drop_records, [])


class NotingBuilder(model.EventBuilder):
    """Notes every drop as (tag, refused), refused for a header that found no free half."""

    def __init__(self):
        super().__init__()
        self.drops = []

    def header(self, link, tag):
        count = self.drop_count
        live = self.live_records()
        super().header(link, tag)
        overtaken = [(record.tag, False) for record in live if record.dropped]
        self.drops += overtaken + [(tag, True)] * (self.drop_count - count - len(overtaken))


class CountingBuilder(model.EventBuilder):
    """Counts each tag's starts, drops and refusals."""

    def __init__(self):
        super().__init__()
        self.counts = {}

    def count(self, tag):
        self.counts[tag] = self.counts.get(tag, 0) + 1

    def drop(self, record):
        if not record.started:
            self.count(record.tag)
        super().drop(record)

    def header(self, link, tag):
        drops = self.drop_count
        overtaken = [record for record in self.live_records() if not record.started]
        super().header(link, tag)
        dropped = len([record for record in overtaken if record.dropped])
        if self.drop_count - drops > dropped:
            self.count(tag)

    def try_start(self):
        count = len(self.started)
        super().try_start()
        for tag, _, _ in self.started[count:]:
            self.count(tag)


class RandomService(unittest.TestCase):
    """Every link sends tags 1 to 40 in the same order, up to two links begin some events late,
    and the links are served in a random order at random speeds, with random frees and timeouts.
    Each event is then started or dropped exactly once, and events start in order."""

    def run_seed(self, seed, timeouts, events=40):
        rng = random.Random(seed)
        builder = CountingBuilder()
        first = [1] * 8
        for link in rng.sample(range(8), rng.choice([0, 0, 1, 1, 2])):
            first[link] = rng.randrange(2, 13)
        queues = [[(action, tag) for tag in range(first[link], events + 1) for action in ("header", "trailer")]
                  for link in range(8)]
        speed = [rng.choice([1, 1, 2, 4]) for _ in range(8)]
        while any(queues):
            link = rng.choices(range(8), weights=[speed[l] if queues[l] else 0 for l in range(8)])[0]
            action, tag = queues[link].pop(0)
            getattr(builder, action)(link, tag)
            for half, record in enumerate(builder.halves):
                if record is not None and record.started and rng.random() < 0.7:
                    builder.free(half)
            if timeouts and rng.random() < 0.01:
                builder.timeout(rng.randrange(2))
        for half in range(2):
            if builder.halves[half] is not None and builder.halves[half].started:
                builder.free(half)
            builder.timeout(half)
        return builder

    def test_each_event_once(self):
        for timeouts in (False, True):
            for seed in range(200):
                with self.subTest(seed=seed, timeouts=timeouts):
                    builder = self.run_seed(seed, timeouts)
                    self.assertEqual(builder.counts, {tag: 1 for tag in range(1, 41)})
                    started = [tag for tag, _, _ in builder.started]
                    self.assertEqual(started, sorted(started))


if __name__ == "__main__":
    unittest.main()
