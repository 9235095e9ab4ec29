#!/usr/bin/env python3
# Saola-OOT testbench cases
#
# Every case is written by this script and the reference model in model/oot_model.py. The links carry no
# hits near any event whose timing a synchronizer or the AXI4-Lite take can move by a crossing: the model
# names the words that such a window could read, and this script empties them and runs the model again.

import argparse
import copy
import itertools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import oot_model as m  # noqa: E402

ORBIT = m.ORBIT
DEFAULT = m.Settings(m.default_settings_values())


class Source:
    def __init__(self, name, lag=1.5, phase_ps=9731, seed=1):
        self.name = name
        self.lag = lag
        self.phase_ps = phase_ps
        self.phase = phase_ps / m.CORE_PERIOD_PS
        self.random = random.Random(seed)
        self.hits = {}
        self.bad = {}
        self.valid_spans = []
        self.markers = {}
        self.link_resets = []
        self.link_stops = []
        self.link_drifts = []
        self.core = []
        self.axi = []
        self.axi_free = 0
        self.end_edge = 0
        self.bc0_edge = 40
        self.settings = DEFAULT
        self.j0 = None

    # Core timing of aligned crossing a (orbits unrolled), counted from the aligning marker

    def edge(self, a, phase=0):
        return self.bc0_edge + 2 + 3 * a + phase

    def link_edge_of(self, a):
        return self.j0 + a

    def physical(self, j):
        stopped = sum(periods for stop, periods in self.link_stops if j > stop)
        return j - self.j0 + stopped

    def link_time(self, j):
        return m.link_edge_time(self.phase, j, self.link_stops, self.link_drifts)

    def set_link_origin(self):
        self.j0 = int(round((self.edge(0) + 3 * self.lag - self.phase) / 3))

    # Resets and markers

    def core_reset(self, edge, level, offset_ps=3000):
        self.core.append((edge, "C %d %d %d" % (edge, level, offset_ps)))

    def bc0(self, edge):
        self.core.append((edge, "B %d" % edge))

    def ctrl_reset(self, edge, level, offset_ps=3000):
        self.axi.append({"kind": "T", "edge": edge, "level": level, "offset": offset_ps})
        if level:
            self.axi_free = max(self.axi_free, edge + edge % 2)

    def link_reset(self, j, level, offset_ps=5000):
        self.link_resets.append((j, level, offset_ps))

    def link_stop(self, j, periods):
        self.link_stops.append((j, periods))

    def link_drift(self, j, drift_ps):
        self.link_drifts.append((j, drift_ps))

    def marker(self, j, stations=range(16)):
        self.markers.setdefault(j, set()).update(stations)

    def orbit_markers(self, first_orbit, last_orbit):
        for orbit in range(first_orbit, last_orbit + 1):
            self.marker(self.link_edge_of(orbit * ORBIT))

    def startup(self, writes=(), lag_markers=True):
        # Release control, configure, release core and links, then align at crossing 0.
        self.ctrl_reset(1, 1, 2000)
        for name, value in writes:
            self.write(name, value)
        if writes:
            self.write("COMMIT", 1)
        self.core_reset(24, 1, 2500)
        self.bc0(self.bc0_edge)
        self.set_link_origin()
        self.link_reset(self.j0 - 4, 1, 4000)
        if lag_markers:
            self.marker(self.j0)

    # AXI4-Lite commands, spaced so that each one is idle when presented

    def slot(self, edge):
        edge = max(edge, self.axi_free)
        edge += edge % 2
        self.axi_free = edge + 20
        return edge

    def write(self, name, value, edge=0, strobe=0xF):
        address = m.ADDRESS[name] if isinstance(name, str) else name
        edge = self.slot(edge)
        self.axi.append({"kind": "W", "edge": edge, "address": address, "data": value, "strobe": strobe})
        return edge

    def write_split(self, name, value, edge=0, strobe=0xF, gap=2):
        address = m.ADDRESS[name] if isinstance(name, str) else name
        edge = self.slot(edge)
        self.axi_free += 2 * gap
        self.axi.append({"kind": "A", "edge": edge, "address": address, "data": value, "strobe": strobe,
                         "gap": gap})
        return edge

    def write_reset(self, name, value, edge=0, strobe=0xF, offset_ps=7000):
        # Assert the control reset offset_ps after axi_bvalid rises, with the response not taken.
        address = m.ADDRESS[name] if isinstance(name, str) else name
        edge = self.slot(edge)
        self.axi.append({"kind": "I", "edge": edge, "address": address, "data": value, "strobe": strobe,
                         "offset": offset_ps})
        return edge

    def read(self, name, edge=0):
        address = m.ADDRESS[name] if isinstance(name, str) else name
        edge = self.slot(edge)
        self.axi.append({"kind": "R", "edge": edge, "address": address})
        return edge

    def write_read(self, name, value, read_name, edge=0, strobe=0xF):
        address = m.ADDRESS[name] if isinstance(name, str) else name
        read_address = m.ADDRESS[read_name] if isinstance(read_name, str) else read_name
        edge = self.slot(edge)
        self.axi_free += 8
        self.axi.append({"kind": "D", "edge": edge, "address": address, "data": value, "strobe": strobe,
                         "read_address": read_address})
        return edge

    def commit(self, values, edge=0):
        for name, value in values:
            edge = self.write(name, value, edge)
        return self.write("COMMIT", 1, edge)

    # Traffic

    def add_hit(self, station, a, strip, fine):
        hits = self.hits.setdefault((station, a), [])
        if len(hits) < 3 and (strip, fine) not in hits:
            hits.append((strip, fine))

    def muon(self, a, partition, strip, tau, delays, bend=0, skip=()):
        for s in range(4):
            if s in skip:
                continue
            tick = tau + delays[s]
            self.add_hit(4 * partition + s, a + tick // 16, (strip + bend * s) % 64, tick % 16)

    def hyp_muon(self, a, partition, strip, tau, hypothesis, settings=None, **options):
        settings = settings or self.settings
        self.muon(a, partition, strip, tau, [settings.delay[hypothesis][s] for s in range(4)], **options)

    def noise(self, a, count):
        for _ in range(count):
            self.add_hit(self.random.randrange(16), a, self.random.randrange(64), self.random.randrange(16))

    def random_traffic(self, first, last, muons_per_crossing=0.3, noise_per_crossing=1.0, settings=None):
        for a in range(first, last):
            while self.random.random() < muons_per_crossing / 2:
                self.random_muon(a, settings)
            if self.random.random() < muons_per_crossing / 2:
                self.random_muon(a, settings)
            count = int(noise_per_crossing) + (self.random.random() < noise_per_crossing % 1)
            self.noise(a, count)

    def random_muon(self, a, settings=None):
        settings = settings or self.settings
        partition = self.random.randrange(4)
        strip = self.random.randrange(64)
        tau = self.random.randrange(16)
        choice = self.random.random()
        if choice < 0.8:
            hypothesis = self.random.randrange(3)
            delays = [settings.delay[hypothesis][s] for s in range(4)]
        else:
            lag = self.random.randrange(0, 14)
            delays = [lag * (s + 1) + self.random.randrange(-1, 2) for s in range(4)]
            delays = [max(0, d) for d in delays]
        skip = (self.random.randrange(4),) if self.random.random() < 0.25 else ()
        self.muon(a, partition, strip, tau, delays, bend=self.random.choice((0, 0, 0, 1)), skip=skip)

    def all_valid(self, first, last):
        self.valid_spans.append((first, last))

    def bad_word(self, station, a):
        self.bad[(station, a)] = 0x40000000 | (5 << 14)

    # Case object for the model

    def case(self):
        case = m.Case()
        case.link_phase_ps = self.phase_ps
        case.end_edge = self.end_edge
        last_j = self.last_link_edge()
        for j in range(last_j + 1):
            a = self.physical(j)
            for station in range(16):
                marker = station in self.markers.get(j, ())
                valid = any(first <= a < last for first, last in self.valid_spans)
                data = 0
                if (station, a) in self.bad:
                    data = self.bad[(station, a)]
                    valid = True
                elif (station, a) in self.hits:
                    data = m.make_word(self.hits[(station, a)])
                    valid = True
                if valid or marker:
                    case.link_words[(j, station)] = (int(valid), int(marker), data)
        case.link_resets = list(self.link_resets)
        case.link_stops = list(self.link_stops)
        case.link_drifts = list(self.link_drifts)
        for edge, line in sorted(self.core):
            fields = line.split()
            if fields[0] == "B":
                case.core_events.append(("B", edge))
            else:
                case.core_events.append(("C", edge, int(fields[2]), int(fields[3])))
        case.axi = copy.deepcopy(sorted(self.axi, key=lambda item: item["edge"]))
        return case

    def last_link_edge(self):
        j = 0
        while self.link_time(j + 1) < self.end_edge:
            j += 1
        return j

    def blank(self, words):
        # Empty the named link words, keeping their markers.
        changed = 0
        for station, j in words:
            a = self.physical(j)
            if (station, a) in self.hits:
                del self.hits[(station, a)]
                changed += 1
        return changed


# Road scenarios
#
# A scenario is one road of one hypothesis, laid out by slot for its processing crossing. Its stations
# are split between the current and the kept words, so that neither neighbouring crossing sees enough
# of it to find the road again. A fault in the slot logic that the scenario exercises then changes a
# frame, instead of leaving the road's copy from the next crossing in its place.

ROADS_WRITES = [("WINDOWS", 0x00023642), ("INV_BETA", 0x003E152B), ("DELAY_0", 0x08080818),
                ("DELAY_1", 0x08141C28), ("DELAY_2", 0x081E142A)]


def slot_range(settings, hypothesis, station, slot):
    fine = settings.delay[hypothesis][station] % 16
    if slot < 3:
        return -fine, 15 - fine
    return max(-31, -fine - 16), -fine - 1


def fit_view(settings, hypothesis, points):
    # What a frame shows of a road: nothing, or its intercept, quality and 1/beta code.
    if len(points) < 3:
        return None
    slope, intercept = m.line_fit(points)
    slope = m.clamp(slope, -128, 127)
    intercept = m.clamp(intercept, -32, 31)
    if abs(slope) > settings.agree_window or not -16 <= intercept <= 15:
        return None
    quality = 4 * (len(points) == 4) + 3 - min(3, abs(slope) // 2)
    code = m.clamp(settings.inv_beta[hypothesis] + slope // 4, 0, 63)
    return intercept, quality, code


class Scenario:
    def __init__(self, settings, hypothesis, strip):
        self.settings = settings
        self.hypothesis = hypothesis
        self.strip = strip
        self.slots = {}
        self.road = {}
        self.changes = []
        self.edits = []

    def put(self, station, slot, strip, time, road=False):
        low, high = slot_range(self.settings, self.hypothesis, station, slot)
        if not low <= time <= high or (station, slot) in self.slots:
            return False
        self.slots[(station, slot)] = (strip, time)
        if road:
            self.road[station] = time
        return True

    def words(self, a, random_source, slots=None):
        # Fill the gaps below each used slot with hits on far strips, then place the words.
        slots = self.slots if slots is None else slots
        words = {}
        for station in range(4):
            delay = self.settings.delay[self.hypothesis][station]
            for kept in (0, 1):
                used = [slot % 3 for (s, slot) in slots if s == station and slot // 3 == kept]
                if not used:
                    continue
                hits = []
                for index in range(max(used) + 1):
                    slot = 3 * kept + index
                    if (station, slot) in slots:
                        strip, time = slots[(station, slot)]
                    else:
                        strip = (self.strip + 20 + 4 * station + 12 * index) % 64
                        low, high = slot_range(self.settings, self.hypothesis, station, slot)
                        time = random_source.randint(low, high)
                        self.slots[(station, slot)] = (strip, time)
                    hits.append((strip, (time + delay) % 16))
                words[(station, a + delay // 16 - kept)] = hits
        return words


def station_views(settings, words, a, hypothesis):
    slots = []
    for station in range(4):
        delay = settings.delay[hypothesis][station]
        current = m.make_word(words.get((station, a + delay // 16), []))
        kept = m.make_word(words.get((station, a + delay // 16 - 1), []))
        slots.append(m.station_slots(current, kept, delay % 16))
    return slots


def first_view(settings, words, a, hypothesis):
    roads = m.road_search(station_views(settings, words, a, hypothesis), settings, 1)
    return (roads[0][0], fit_view(settings, hypothesis, roads[0][1])) if roads else None


def agreeing(settings, slots, hypothesis):
    return [(strip, points) for strip, points in m.road_search(slots, settings, 12)
            if fit_view(settings, hypothesis, points) is not None]


def settle(scenario, a, random_source):
    # The road is the first of its hypothesis and the only agreeing road of its crossing. A road of a
    # neighbouring crossing neither lands in the road's buffer slot nor removes it as a repeat. Every
    # listed fault of one slot shows in the frame.
    settings = scenario.settings
    words = scenario.words(a, random_source)
    view = fit_view(settings, scenario.hypothesis, scenario.road)
    if view is None and len(scenario.road) >= 3:
        return None
    slot = a if view is None or view[0] >= 0 else a - 1
    for crossing in (a - 1, a, a + 1):
        for hypothesis in range(3):
            slots = station_views(settings, words, crossing, hypothesis)
            roads = agreeing(settings, slots, hypothesis)
            if crossing == a and hypothesis == scenario.hypothesis and view is not None:
                first = m.road_search(slots, settings, 1)
                if not first or first[0] != (scenario.strip, scenario.road):
                    return None
                if any(abs(strip - scenario.strip) <= 1 for strip, _ in roads[1:]):
                    return None
                continue
            if crossing == a and roads:
                return None
            for strip, points in roads:
                intercept = fit_view(settings, hypothesis, points)[0]
                if (crossing if intercept >= 0 else crossing - 1) == slot:
                    return None
                if view is not None and crossing == a - 1 and \
                        abs(strip - scenario.strip) <= settings.ghost_strips and \
                        abs(view[0] + 16 - intercept) <= settings.ghost_time:
                    return None
    for change in scenario.changes:
        if fit_view(settings, scenario.hypothesis, change) == view:
            return None
    for station, slot_index, strip, time in scenario.edits:
        edited = dict(scenario.slots)
        edited[(station, slot_index)] = (strip, time)
        if first_view(settings, scenario.words(a, random_source, edited), a, scenario.hypothesis) == \
                (scenario.strip, view):
            return None
    return words


def nearby(time, spread):
    yield time
    for step in range(1, spread + 1):
        yield time + step
        yield time - step


def boundary_first(settings, hypothesis, station, slot):
    low, high = slot_range(settings, hypothesis, station, slot)
    boundary = -(settings.delay[hypothesis][station] % 16)
    return sorted(range(low, high + 1), key=lambda time: (abs(time - boundary), time))


def plain_stations(scenario, stations, seed_time, sides):
    # Place the remaining road stations near the seed time, each on the side asked for.
    for station, kept in zip(stations, sides):
        if not any(scenario.put(station, 3 * kept, scenario.strip, time, road=True)
                   for time in nearby(seed_time, 3)):
            return False
    return True


def outer_scenarios(settings, seed_station, seed_slot, outer, position, decoy, strip):
    # The outer station holds a decoy in slot `position`, then its match one slot later and a second
    # match after that. The match lies after the seed, so its difference is negative, and the second
    # match and the decoy have other times.
    other = 3 - outer
    plain = [2, other] if seed_station == 1 else [other]
    window = settings.time_window
    for hypothesis in range(3):
        for seed_time in boundary_first(settings, hypothesis, seed_station, seed_slot):
            # A far-time decoy can't always lie beside a later match, so it takes an earlier one too.
            if decoy == "time":
                matches = sorted(set(range(seed_time - window, seed_time + window + 1)) - {seed_time},
                                 key=lambda t: (t < seed_time, abs(t - seed_time)))
            else:
                matches = range(seed_time + 1, seed_time + window + 1)
            for match_time in matches:
                for sides in itertools.product((0, 1), repeat=len(plain)):
                    scenario = Scenario(settings, hypothesis, strip)
                    scenario.put(seed_station, seed_slot, strip, seed_time, road=True)
                    if not plain_stations(scenario, plain, seed_time, sides):
                        continue
                    base = dict(scenario.road)
                    match_slot = position + 1
                    if match_slot <= 5:
                        if match_time == 0 or not scenario.put(outer, match_slot, strip, match_time, road=True):
                            continue
                        scenario.changes.append(base | {outer: 0})
                        if match_slot < 5:
                            seconds = sorted((t for t in range(seed_time - window, seed_time + window + 1)
                                              if t != match_time), key=lambda t: -abs(t - match_time))
                            if not any(scenario.put(outer, match_slot + 1, strip, t) for t in seconds):
                                continue
                            scenario.changes.append(base | {outer: scenario.slots[(outer, match_slot + 1)][1]})
                        else:
                            scenario.changes.append(base)
                    elif match_time != (seed_time + 1 if decoy != "time" else matches[0]):
                        # A decoy alone has no match, so one match time is enough.
                        continue
                    if position >= 0:
                        low, high = slot_range(settings, hypothesis, outer, position)
                        if decoy == "strip":
                            times = sorted((t for t in range(seed_time - window, seed_time + window + 1)
                                            if t != match_time), key=lambda t: -abs(t - match_time))
                            decoy_strip = (strip + 9) % 64
                        else:
                            times = sorted((t for t in range(low, high + 1) if abs(t - seed_time) >= 16),
                                           key=lambda t: -abs(t - seed_time))
                            decoy_strip = strip
                        if not any(scenario.put(outer, position, decoy_strip, t) for t in times):
                            continue
                        scenario.changes.append(scenario.road | {outer: scenario.slots[(outer, position)][1]})
                    yield scenario


def middle_scenarios(settings, first, second, far, strip):
    # Seed in slot `first` of station 1 and station 2 in slot `second`: either a three-station road in
    # which station 2 lies up to the time window after the seed, or a road without station 2 that
    # passes a station-2 hit of the seed's strip at least 16 ticks away.
    if far:
        offsets = [-18, 28, -17, 29, -19, 30, -20, 31, -16, 16, -24, 20, 24]
    else:
        offsets = list(range(1, settings.time_window + 1))
    for hypothesis in range(3):
        for seed_time in boundary_first(settings, hypothesis, 1, first):
            for offset in offsets:
                for plain in ([[0, 3]] if far else [[0], [3]]):
                    for sides in itertools.product((0, 1), repeat=len(plain)):
                        scenario = Scenario(settings, hypothesis, strip)
                        scenario.put(1, first, strip, seed_time, road=True)
                        if not plain_stations(scenario, plain, seed_time, sides):
                            continue
                        base = dict(scenario.road)
                        if not scenario.put(2, second, strip, seed_time + offset, road=not far):
                            continue
                        scenario.changes.append(base | {2: seed_time + offset} if far else base)
                        yield scenario


def data_scenarios(settings, station, index, ones, pattern):
    # A four-station road whose hit in `station` is hit `index` of its word, with every fine-time bit
    # at one level; flipping any bit of that hit away from the level shows in the frame.
    slot = 3 + index if ones else index
    offset = -2 if ones else 2
    strip = pattern if station == 1 else pattern - offset
    others = [s for s in range(4) if s != station]
    for hypothesis in range(3):
        fine = settings.delay[hypothesis][station] % 16
        time = -fine - 1 if ones else -fine
        for sides in itertools.product((0, 1), repeat=3):
            if sum(sides) + ones != 2:
                continue
            scenario = Scenario(settings, hypothesis, strip)
            scenario.put(station, slot, pattern, time, road=True)
            if not plain_stations(scenario, others, time, sides):
                continue
            level = 1 if ones else 0
            for bit in range(4):
                scenario.edits.append((station, slot, pattern, time + (-1 if ones else 1) * (1 << bit)))
            for bit in range(6):
                if (pattern >> bit & 1) == level:
                    scenario.edits.append((station, slot, pattern ^ (1 << bit), time))
            yield scenario


def place_scenario(src, a, partition, candidates):
    for scenario in candidates:
        words = settle(scenario, a, src.random)
        if words is None:
            continue
        for (station, word), hits in words.items():
            key = (4 * partition + station, word)
            if key in src.hits:
                raise m.CaseError("scenario words overlap at station %d, crossing %d" % key)
            src.hits[key] = list(hits)
        return scenario
    return None


# Cases

def directed():
    src = Source("directed", seed=11)
    src.startup()
    d = DEFAULT

    # R1 example and the review's second-round cases
    src.hyp_muon(100, 0, 20, 0, 2)
    src.hyp_muon(130, 1, 10, 5, 0)
    src.hyp_muon(130, 1, 40, 3, 2)
    src.hyp_muon(160, 2, 33, 14, 2)

    # Three candidates in one crossing, and three in one partition
    for partition in range(3):
        src.hyp_muon(190, partition, 12 + 9 * partition, 4, 0)
    src.hyp_muon(220, 3, 8, 2, 0)
    src.hyp_muon(220, 3, 30, 2, 1)
    src.hyp_muon(220, 3, 52, 2, 2)

    # Three roads of one hypothesis in one partition: how many are fitted depends on FIT_CANDIDATES
    for strip in (5, 25, 45):
        src.hyp_muon(235, 0, strip, 1, 0)

    # Merge into a full slot
    src.hyp_muon(250, 1, 20, 6, 0)
    src.hyp_muon(250, 2, 20, 6, 0)
    src.hyp_muon(250, 0, 44, 14, 2)

    # Neighbour-partition ghosts, one pair within GHOST_TIME and one just outside
    src.hyp_muon(280, 0, 63, 5, 0)
    src.hyp_muon(280, 1, 0, 6, 0)
    src.hyp_muon(280, 2, 63, 4, 0)
    src.hyp_muon(280, 3, 0, 8, 0)

    # Consecutive-crossing ghosts, one within GHOST_TIME and one just outside
    src.hyp_muon(310, 3, 30, 14, 0)
    src.hyp_muon(311, 3, 31, 0, 0)
    src.hyp_muon(340, 2, 30, 13, 0)
    src.hyp_muon(341, 2, 31, 0, 0)

    # Three distinct delays per station: each hypothesis reads its own whole-crossing lag
    delays = {"DELAY_0": 0x32231002, "DELAY_1": 0x21032814, "DELAY_2": 0x12180525}
    three = m.Settings(dict(d.values, **delays))
    src.commit(sorted(delays.items()), src.edge(380, 1))
    for index, a in enumerate(range(450, 540, 15)):
        src.hyp_muon(a, index % 4, 9 + 7 * index, 3 + index, index % 3, settings=three)
    src.hyp_muon(560, 1, 50, 9, 2, settings=three)
    src.hyp_muon(560, 2, 14, 1, 1, settings=three)

    # Frame latency at its lower bound
    low = dict(three.values, LATENCY=0x0F08)
    src.commit([("LATENCY", 0x0F08)], src.edge(600, 2))
    for index, a in enumerate(range(660, 700, 10)):
        src.hyp_muon(a, index, 40 - index, 7, index % 3, settings=m.Settings(low))

    # Frame latency at its upper bound
    src.commit([("LATENCY", 0xF808)], src.edge(720))
    high = m.Settings(dict(low, LATENCY=0xF808))
    for index, a in enumerate(range(1000, 1040, 10)):
        src.hyp_muon(a, 3 - index, 22 + index, 2, index % 3, settings=high)

    # Drop counters, then their clears
    src.read("DROPPED", src.edge(1300))
    src.read("CORE_ERROR", src.edge(1302))
    src.write("CORE_ERROR", 0x2, src.edge(1304), strobe=0x1)
    src.write("DROPPED", 0x0, src.edge(1306))
    src.read("CORE_ERROR", src.edge(1310))
    src.read("DROPPED", src.edge(1312))

    # Latencies outside their bounds
    a = 1340
    for latency in (0x0E08, 0x1806, 0xFA09):
        src.commit([("LATENCY", latency)], src.edge(a))
        src.read("STATUS", src.edge(a + 60))
        a += 120
    src.hyp_muon(1390, 0, 5, 5, 0, settings=m.Settings(dict(three.values, LATENCY=0x0E08)))

    # The largest whole-crossing lag in each delay position alone, with the ring latency one crossing
    # short of a lag of 15, then every lag at 14
    src.commit([("LATENCY", 0x2012), ("DELAY_0", 0), ("DELAY_1", 0), ("DELAY_2", 0)], src.edge(a))
    a += 40
    for position in range(12):
        hypothesis, station = divmod(position, 4)
        writes = [("DELAY_%d" % hypothesis, 0xF0 << (8 * station))]
        if position and station == 0:
            writes.insert(0, ("DELAY_%d" % (hypothesis - 1), 0))
        src.commit(writes, src.edge(a))
        src.read("STATUS", src.edge(a + 25))
        a += 35
    src.commit([("DELAY_0", 0xE0E0E0E0), ("DELAY_1", 0xE0E0E0E0), ("DELAY_2", 0xE0E0E0E0)], src.edge(a))
    src.read("STATUS", src.edge(a + 50))
    a += 60

    # Back to the defaults
    src.commit(sorted(d.values.items()), src.edge(a + 10))
    src.hyp_muon(a + 100, 2, 17, 3, 1)
    src.read("DROPPED", src.edge(a + 150))
    src.read("CORE_ERROR", src.edge(a + 160))
    src.end_edge = src.edge(a + 200)
    return src


def workload():
    src = Source("workload", seed=23)
    # Align on a phase 2, so that no frame is cut short and every checked frame counts toward the throughput
    src.bc0_edge = 42
    src.startup()
    first, last = 30, 1230
    src.all_valid(0, last + 40)
    src.random_traffic(first, last, muons_per_crossing=0.9, noise_per_crossing=4.0)
    src.read("STATUS", src.edge(last + 30))
    src.read("READY", src.edge(last + 35))
    src.end_edge = src.edge(last + 50)
    return src


def settings_run():
    src = Source("settings", seed=37)
    src.startup()
    src.random_traffic(30, 900, muons_per_crossing=0.4, noise_per_crossing=1.0)

    # Several settings committed together while running
    values = [("LATENCY", 0x1E0A), ("WINDOWS", 0x00031553), ("INV_BETA", 0x000C0502),
              ("DELAY_1", 0x140F0A05), ("DELAY_2", 0x2C21160B)]
    src.commit(values, src.edge(200))
    src.read("STATUS", src.edge(205))
    src.read("LATENCY", src.edge(210))

    # A delay written and committed in phase 1 of a crossing
    src.write("DELAY_2", 0x3024180C, src.edge(521, 1) - 2)
    src.write("COMMIT", 1, src.edge(531, 1) - 2)

    # A commit whose strobe misses bit 0 changes nothing
    src.write("LATENCY", 0x1808, src.edge(700))
    src.write("COMMIT", 1, src.edge(705), strobe=0xE)
    src.read("STATUS", src.edge(720))

    # Both road windows change in one commit. The crossing that the partitions still process with the
    # old set has three roads in every partition, and each finds as many candidates with the whole old
    # set as with the whole new one, but not with a mix of the two. So the drop count shows a crossing
    # that met parts of both sets, while it does not depend on which crossing the load reaches.
    src.commit(sorted(DEFAULT.values.items()), src.edge(1000))
    src.write("DROPPED", 0, src.edge(1080))
    src.write("WINDOWS", WINDOW_SWAP, src.edge(1100))
    load = 1120
    # Present COMMIT 7 to 9 edges before crossing `load`. It is taken at the second clk_ctrl edge and
    # copied at the third, so the core copies load exactly at the start of `load`.
    src.write("COMMIT", 1, src.edge(load) - 9)
    window_roads(src, load - DEFAULT.ring_latency)
    src.read("DROPPED", src.edge(load + 20))
    src.read("CORE_ERROR", src.edge(load + 25))
    src.end_edge = src.edge(load + 50)
    return src


# Old windows: strip 2, time 4. New windows: strip 0, time 2.
WINDOW_SWAP = 0x00021620


def window_roads(src, a):
    # Each road lies across the current and kept words, so only crossing `a` finds it.
    #   strip road, hypothesis 1: strips 19 to 22, found with a strip window of 2
    #   time road, hypothesis 0: a decoy 4 ticks late in station 0 spoils the fit with a time window of 4
    #   plain road, hypothesis 2: found with either set
    roads = [
        (1, [(0, 19, -6), (1, 20, -6), (2, 21, -6), (3, 22, -6)]),
        (0, [(0, 30, 4), (0, 30, 0), (1, 30, 0), (2, 30, -1), (3, 30, -1)]),
        (2, [(0, 44, -9), (1, 44, -9), (2, 44, -9), (3, 44, -9)]),
    ]
    for partition in range(4):
        for hypothesis, hits in roads:
            for station, strip, time in hits:
                tick = time + DEFAULT.delay[hypothesis][station]
                src.add_hit(4 * partition + station, a + tick // 16, strip, tick % 16)
    check_window_roads(src, a)


def check_window_roads(src, a):
    old = DEFAULT
    new = m.Settings(dict(DEFAULT.values, WINDOWS=WINDOW_SWAP))
    strip_new = m.Settings(dict(DEFAULT.values, WINDOWS=(DEFAULT.values["WINDOWS"] & ~0x7) | (WINDOW_SWAP & 0x7)))
    time_new = m.Settings(dict(DEFAULT.values, WINDOWS=(DEFAULT.values["WINDOWS"] & ~0xF0) | (WINDOW_SWAP & 0xF0)))
    words = {(s, c): src.hits[(s, c)] for (s, c) in src.hits if s < 4 and a - 2 <= c <= a + 3}

    mixes = ([old] * 3, [new] * 3, [time_new] * 3, [old, strip_new, strip_new])

    def found(per_hypothesis, crossing, fit_candidates):
        count = 0
        for hypothesis, settings in enumerate(per_hypothesis):
            roads = m.road_search(station_views(settings, words, crossing, hypothesis), settings, fit_candidates)
            count += sum(fit_view(settings, hypothesis, points) is not None for _, points in roads)
        return count

    # Check that the neighbouring crossings find nothing, then count the roads of each set
    for crossing in (a - 1, a + 1):
        if any(found(mix, crossing, 3) for mix in mixes):
            raise m.CaseError("window roads are found again in crossing %d" % crossing)
    for fit_candidates in (1, 2, 3):
        counts = [found(mix, a, fit_candidates) for mix in mixes]
        print("  settings fc%d: window roads per partition %s for old, new, new time, new strip "
              "after hypothesis 0" % (fit_candidates, counts))
        if counts[1] != counts[0] or counts[2] == counts[0] or counts[3] == counts[0]:
            raise m.CaseError("window roads do not tell a mixed set of windows")


def orbits():
    src = Source("orbits", lag=6.5, seed=41)
    # Both resets are released four crossings after a crossing-zero marker, so the link aligns in orbit 0
    # and the core only in orbit 1.
    src.bc0_edge = 60
    src.ctrl_reset(1, 1, 2000)
    # Station 0 of hypothesis 0 lags two crossings, so that group of delays holds the largest lag.
    src.commit([("LATENCY", 0x2814), ("DELAY_0", 0x00000020)], 10)
    src.bc0(src.bc0_edge)
    src.set_link_origin()
    release = src.edge(4)
    src.core_reset(release, 1, 3100)
    j = 0
    while src.link_time(j + 1) < release:
        j += 1
    src.link_reset(j, 1, int((release - src.link_time(j)) * m.CORE_PERIOD_PS) + 2000)
    for orbit in range(1, 4):
        src.bc0(src.edge(orbit * ORBIT) - 2)
    src.orbit_markers(0, 3)
    wide = m.Settings(dict(DEFAULT.values, LATENCY=0x2814, DELAY_0=0x00000020))
    for a in range(ORBIT + 60, 3 * ORBIT + 200, 37):
        src.random_muon(a, wide)

    # Muons around the first enabled crossing after the core aligns. Each lies across the current and
    # kept words, so only its own crossing finds it, and each crossing's candidates have a slot alone.
    for a in range(ORBIT + 3, ORBIT + 6):
        src.hyp_muon(a, 1, 20, -5, 1, settings=wide)
        src.hyp_muon(a, 1, 40, -9, 2, settings=wide)
    for a in range(ORBIT + 5, ORBIT + 8):
        road_hits(src, a, 0, 30, (-1, -1, 1, 1), 0, wide)
    for orbit in range(1, 4):
        src.read("ALIGN_ERROR", src.edge(orbit * ORBIT + 100))
        src.read("CORE_ERROR", src.edge(orbit * ORBIT + 110))
        src.read("STATUS", src.edge(orbit * ORBIT + 120))

    # A shifted marker on station 5, then a late crossing-zero marker
    shift = 3 * ORBIT + 300
    src.marker(src.link_edge_of(shift), [5])
    src.read("ALIGN_ERROR", src.edge(shift + 40))
    src.read("READY", src.edge(shift + 45))
    late = 3 * ORBIT + 420
    # The marker's registered cycle is phase 0 of crossing late + 2, which is cut to that one cycle. Its
    # ready frame, of crossing late + 2 - FRAME_LATENCY, carries a track and must still be sent.
    src.hyp_muon(late + 2 - wide.frame_latency, 2, 33, 5, 0, settings=wide)
    # The last new slot before the cut, of crossing late - 23, is empty, and it still merges with the late
    # candidate that crossing late - 22 gives it after the cut. The merged slot before it holds two
    # candidates, so merging that one instead would drop a candidate.
    edge = late + 2 - wide.ring_latency - 4
    src.hyp_muon(edge - 2, 0, 12, 3, 0, settings=wide)
    src.hyp_muon(edge - 2, 3, 50, 3, 0, settings=wide)
    road_hits(src, edge, 2, 20, (-2, -2, 1, 1), 0, wide)
    src.bc0(src.edge(late) + 5)
    src.read("CORE_ERROR", src.edge(late + 30))
    src.read("STATUS", src.edge(late + 40))
    src.read("DROPPED", src.edge(late + 50))
    src.end_edge = src.edge(late + 100)
    return src


def link_reset_run():
    src = Source("link_reset", seed=53)
    src.startup()
    src.random_traffic(30, 1300, muons_per_crossing=0.4, noise_per_crossing=1.0)

    # Miss one link edge in mid-traffic, which moves the words by one crossing and is no ring fault
    missed = 300
    src.link_stop(src.link_edge_of(missed), 1)
    src.read("RING_ERROR", src.edge(missed + 40))
    src.read("READY", src.edge(missed + 45))

    # Reset the links alone in mid-traffic and release them so that the first word after the reset
    # ends carries the marker; the new count keeps the ring addresses (a multiple of 512 apart).
    start = 700
    j_start = src.link_edge_of(start)
    src.link_reset(j_start, 0, 7000)
    j_marker = src.link_edge_of(1024)
    src.link_reset(j_marker - 3, 1, 9000)
    src.marker(j_marker, range(1, 16))
    src.read("READY", src.edge(800))
    src.read("STATUS", src.edge(810))
    src.read("READY", src.edge(1100))
    src.read("ALIGN_ERROR", src.edge(1110))
    src.read("RING_ERROR", src.edge(1120))

    # Station 0 aligns 512 crossings later, on the same ring addresses. Its partition fits without it
    # for the whole start window that follows.
    late = 1536
    src.marker(src.link_edge_of(late), [0])
    for a in range(late, late + 12):
        src.hyp_muon(a, 0, 24 + 2 * (a % 8), 2 + a % 5, 0)
    src.read("READY", src.edge(late + 40))
    src.end_edge = src.edge(late + 80)
    return src


def core_reset_run():
    src = Source("core_reset", seed=59)
    src.startup()
    src.random_traffic(30, 1300, muons_per_crossing=0.4, noise_per_crossing=1.0)
    # Reset the core alone in mid-traffic; the crossing-zero marker comes in the first cycle after the
    # reset ends, 1024 crossings into the links' orbit.
    src.core_reset(src.edge(700, 1), 0, 2000)
    realign = 1024
    release = src.edge(realign) - 2
    src.core_reset(release - 3, 1, 2500)
    src.bc0(release)
    src.read("STATUS", src.edge(702))
    src.read("CORE_ERROR", src.edge(705))
    src.read("STATUS", src.edge(1100))
    src.read("READY", src.edge(1110))

    # Reset again; a crossing-zero marker one edge after the pin is released is ignored, because the
    # synchronizer still holds the core, and the next one aligns it without an alignment error.
    second = src.edge(1400)
    src.core_reset(second, 0, 2000)
    release = second + 60
    src.core_reset(release, 1, 2500)
    src.bc0(release + 1)
    src.read("STATUS", release + 40)
    src.bc0(release + 150)
    src.read("CORE_ERROR", release + 200)
    src.read("STATUS", release + 210)
    src.end_edge = release + 300
    return src


def ctrl_reset_run():
    src = Source("ctrl_reset", seed=61)
    src.startup([("WINDOWS", 0x00031642), ("INV_BETA", 0x000C0602), ("SCRATCH", 0x12345678)])
    src.random_traffic(30, 700, muons_per_crossing=0.5, noise_per_crossing=1.0)
    # Reset the control domain alone in mid-traffic: the core loads the defaults at a crossing boundary.
    assert_edge = src.edge(300, 1)
    src.ctrl_reset(assert_edge, 0, 1500)
    release = assert_edge + 21 + (assert_edge + 21) % 2
    src.ctrl_reset(release, 1, 1000)
    src.read("SCRATCH", release)
    src.read("INV_BETA")
    src.read("STATUS", src.edge(310))

    # Clear DROPPED and the drop flag with a control reset asserted 1.3 ns before the clk_core edge at
    # which each clear acts. Both writes have raised axi_bvalid, so both clears are complete.
    for a in (400, 460):
        for partition in range(4):
            src.hyp_muon(a, partition, 10 + 12 * partition, 5, partition % 3)
    src.read("DROPPED", src.edge(420))
    src.read("CORE_ERROR")
    for a, name, value, strobe in ((430, "DROPPED", 0, 0xF), (480, "CORE_ERROR", 0xFFFFFFFE, 0x1)):
        edge = src.write_reset(name, value, src.edge(a), strobe)
        release = edge + 30
        src.ctrl_reset(release, 1, 1000)
        src.read(name, release)
        src.read("DROPPED" if name == "CORE_ERROR" else "CORE_ERROR")
    src.end_edge = src.edge(720)
    return src


def link_stop_run():
    src = Source("link_stop", seed=67)
    src.startup()
    src.random_traffic(30, 760, muons_per_crossing=0.5, noise_per_crossing=2.0)

    # Drift the link 3.5 core cycles earlier, so that the silent count finds the stop two crossings before
    # the late word does
    src.link_drift(src.link_edge_of(40), -48)
    src.link_drift(src.link_edge_of(640), 0)

    # Mask all but station 2 of each partition, so that the frames' station fault bit follows its monitor alone
    src.commit([("MASK", 0xBBBB)], src.edge(560))

    # Stop the link clock
    stop = 650
    src.link_stop(src.link_edge_of(stop), 12)
    src.read("RING_ERROR", src.edge(stop + 40))
    src.read("READY", src.edge(stop + 45))
    src.read("STATUS", src.edge(stop + 50))

    src.end_edge = src.edge(stop + 110)
    return src


def link_phase_run():
    src = Source("link_phase", phase_ps=14716, seed=71)
    src.startup()

    # Start the link 6.4 ns after a core edge and drift it later by 40 ps a cycle, 0.74 crossing in all
    src.link_drift(src.link_edge_of(40), 40)
    src.read("READY", src.edge(300))
    src.read("RING_ERROR", src.edge(305))
    src.link_drift(src.link_edge_of(500), 0)
    src.read("RING_ERROR", src.edge(490))
    src.read("READY", src.edge(495))

    # Miss one link edge, which moves the words by more than one crossing in all and is a ring fault
    src.link_stop(src.link_edge_of(510), 1)
    src.read("RING_ERROR", src.edge(530))
    src.read("READY", src.edge(535))
    src.write("RING_ERROR", 0xFFFF, src.edge(575))

    # Start once the links have written every ring slot. Each marker below numbers the link words
    # afresh, so the core then reads slots that only an earlier lap wrote, and these must not hold
    # whatever the memories held at power-up.
    a = 560
    for index in range(8):
        j = src.link_edge_of(a)
        assert_offset = src.random.randrange(200, 24000)
        hold = src.random.randrange(1, 4)
        release_offset = src.random.randrange(200, 24000)
        src.link_reset(j, 0, assert_offset)
        src.link_reset(j + hold, 1, release_offset)
        src.marker(j + hold + 3)
        src.read("RING_ERROR", src.edge(a + 30))
        src.read("READY", src.edge(a + 35))
        a += 45
    src.read("ALIGN_ERROR", src.edge(a))
    src.read("RING_ERROR", src.edge(a + 5))

    # Drift the link 2.5 core cycles earlier and miss two edges. The late words stay within the tolerance,
    # so only the silent count finds this stop.
    src.link_drift(src.link_edge_of(a + 10), -80)
    src.link_drift(src.link_edge_of(a + 270), 0)
    src.link_stop(src.link_edge_of(a + 290), 2)
    src.read("RING_ERROR", src.edge(a + 330))
    src.read("READY", src.edge(a + 335))

    # Lengthen one link cycle to put the link edges a quarter cycle after the core edges
    j = src.link_edge_of(a + 338)
    src.link_drift(j, int(round((0.25 - src.link_time(j) % 1) % 1 * m.CORE_PERIOD_PS)))
    src.link_drift(j + 1, 0)

    # Reset the links, which clears the fault, and see every station ready again
    j = src.link_edge_of(a + 340)
    src.link_reset(j, 0, 6000)
    src.link_reset(j + 2, 1, 9000)
    src.marker(j + 5)
    src.write("RING_ERROR", 0xFFFF, src.edge(a + 360))
    src.read("READY", src.edge(a + 385))
    src.read("RING_ERROR", src.edge(a + 390))

    # Run eight link cycles of 498 ps from a quarter cycle after a core edge. The count moves by eight words between
    # two core edges and the words land 23.5 core cycles early, a move of almost eight crossings, which the
    # position alone would take as 0.5 cycle late. It is a ring fault.
    j = src.link_edge_of(a + 400)
    src.link_drift(j, -24450)
    src.link_drift(j + 8, 0)
    src.read("RING_ERROR", src.edge(a + 420))
    src.read("READY", src.edge(a + 425))
    src.end_edge = src.edge(a + 440)
    return src


def mask_run():
    src = Source("mask", seed=73)
    src.startup()
    src.random_traffic(30, 1500, muons_per_crossing=0.5, noise_per_crossing=1.5)
    src.commit([("MASK", 1 << 6)], src.edge(200))
    src.read("READY", src.edge(260))
    src.read("STATUS", src.edge(265))
    src.commit([("MASK", 0)], src.edge(1200))
    src.read("READY", src.edge(1260))
    src.commit([("MASK", 0xFFFF)], src.edge(1350))
    src.read("READY", src.edge(1400))
    src.read("STATUS", src.edge(1405))
    src.end_edge = src.edge(1550)
    return src


def axi_run():
    src = Source("axi", seed=79)
    src.startup()
    for name in m.ADDRESS:
        if name not in ("STATUS", "READY", "CORE_ERROR", "ALIGN_ERROR", "RING_ERROR", "BAD_WORD", "DROPPED"):
            src.read(name)
    base = src.edge(60)
    src.read("STATUS", base)
    for name in ("CORE_ERROR", "ALIGN_ERROR", "RING_ERROR", "BAD_WORD", "READY", "DROPPED"):
        src.read(name)
    for name in ("SCRATCH", "MASK", "LATENCY", "WINDOWS", "INV_BETA", "DELAY_0", "DELAY_1", "DELAY_2"):
        src.write(name, 0xFFFFFFFF)
        src.read(name)
        src.write(name, 0xA5C3_5A3C, strobe=0x5)
        src.read(name)
        src.write(name, 0x0000_0000, strobe=0x2)
        src.read(name)
    for name, value in m.default_settings_values().items():
        src.write(name, value)
    src.write("SCRATCH", 0)
    src.write("ID", 0x12345678)
    src.read("ID")
    src.write("STATUS", 0xF)
    src.read("COMMIT")
    for address in (0x00C, 0x030, 0x03C, 0x05C, 0x100, 0xFFC, 0x7F0):
        src.write(address, 0xFFFFFFFF)
        src.read(address)
    src.read(0x005)
    src.read(0x017)
    src.write_read("SCRATCH", 0xCAFEF00D, "SCRATCH")
    src.write_read("SCRATCH", 0x01020304, "SCRATCH", strobe=0x9)
    src.write_split("SCRATCH", 0x0BADF00D, gap=3)
    src.read("SCRATCH")

    # Bad words on every station set their flags. A clear with the wrong strobe leaves them set, and so
    # does a clear while the cause persists, since no marker has cleared it.
    a = 150
    for station in range(16):
        src.bad_word(station, a)
    src.read("BAD_WORD", src.edge(a + 20))
    src.write("BAD_WORD", 0xFFFF, src.edge(a + 25), strobe=0xC)
    src.read("BAD_WORD", src.edge(a + 30))
    src.write("BAD_WORD", 0xFFFF, src.edge(a + 35), strobe=0x3)
    src.read("BAD_WORD", src.edge(a + 40))
    src.read("STATUS", src.edge(a + 45))
    src.end_edge = src.axi_free + 60
    return src


def road_hits(src, a, partition, strip, times, hypothesis, settings):
    # Place one road with its own shifted time in each station.
    src.muon(a, partition, strip, 0, [settings.delay[hypothesis][s] + times[s] for s in range(4)])


def road_templates(settings):
    templates = []
    for first in range(6):
        for second in range(6):
            for far in (False, True):
                templates.append(lambda strip, first=first, second=second, far=far:
                                 middle_scenarios(settings, first, second, far, strip))
    for seed_station in (1, 2):
        for seed_slot in range(6):
            for outer in (0, 3):
                for position in range(-1, 6):
                    for decoy in (("strip", "time") if position >= 0 else ("none",)):
                        templates.append(lambda strip, station=seed_station, slot=seed_slot, outer=outer,
                                         position=position, decoy=decoy:
                                         outer_scenarios(settings, station, slot, outer, position, decoy, strip))
    for station in range(4):
        for index in range(3):
            for ones, pattern in ((True, 58), (True, 55), (False, 8), (False, 36)):
                templates.append(lambda strip, station=station, index=index, ones=ones, pattern=pattern:
                                 data_scenarios(settings, station, index, ones, pattern))
    return templates


def roads_run():
    src = Source("roads", seed=83)
    src.startup(ROADS_WRITES)
    roads = m.Settings(dict(DEFAULT.values, **dict(ROADS_WRITES)))
    src.settings = roads

    # Prompt muons across the start window, which the largest lag sets
    for a in range(2, 18):
        src.hyp_muon(a, 0, 10 + 2 * a, 6, 0)
        src.hyp_muon(a, 1 + a % 3, 50 - 2 * a, 4, 0)

    # Every seed and match slot, in both partition pairs
    templates = road_templates(roads)
    a = 40
    missing = 0
    for pair in ((0, 1), (2, 3)):
        for index, template in enumerate(templates):
            strip = 12 + 7 * index % 38
            for partition in pair:
                if place_scenario(src, a, partition, template(strip)) is None:
                    missing += 1
            a += 4
    print("  roads: %d road scenarios, %d without a layout" % (2 * 2 * len(templates), missing))

    # A repeat one tick earlier than the candidate it follows, and repeats on the far side of the window
    for partition, previous in ((0, 7), (1, 7), (2, 7), (3, 7), (1, 4), (2, 3)):
        a += 4
        src.hyp_muon(a - 1, partition, 24, previous, 0)
        src.hyp_muon(a, partition, 26, -10, 2)

    # Repeats for every pair of vote places, one tick earlier or two strips below the candidate of the
    # crossing before. Hypothesis 0 splits its words at a shifted time of 0, hypothesis 1 at -16 and
    # hypothesis 2 near -9, so each road lies across the current and kept words of its own crossing
    # only. The roads that take the first vote places come from other hypotheses, since only one road
    # of each hypothesis is fitted.
    ghosts = m.Settings(dict(roads.values, DELAY_0=0x00000000, DELAY_1=0x3F2F1F0F))
    src.commit([("DELAY_0", 0x00000000), ("DELAY_1", 0x3F2F1F0F)], src.edge(a + 10))
    a += 50
    for partition in range(4):
        for current_place in (0, 1):
            for previous_place in (0, 1):
                for kind in ("time", "strip"):
                    a += 5
                    road_hits(src, a - 1, partition, 30, (-1, -1, 3, 3), 0, ghosts)
                    if previous_place:
                        road_hits(src, a - 1, partition, 38, (-9, -9, -9, -9), 2, ghosts)
                    if kind == "time":
                        road_hits(src, a, partition, 32, (-17, -16, -15, -14), 1, ghosts)
                    else:
                        road_hits(src, a, partition, 28, (-16, -16, -14, -14), 1, ghosts)
                    if current_place:
                        road_hits(src, a, partition, 22, (-1, -1, 1, 1), 0, ghosts)

    src.end_edge = src.edge(a + 40)
    return src


CASES = {
    "directed": directed,
    "workload": workload,
    "settings": settings_run,
    "orbits": orbits,
    "link_reset": link_reset_run,
    "core_reset": core_reset_run,
    "ctrl_reset": ctrl_reset_run,
    "link_stop": link_stop_run,
    "link_phase": link_phase_run,
    "mask": mask_run,
    "axi": axi_run,
    "roads": roads_run,
}


def header(name, kind):
    return "# Saola-OOT case %s, %s, generated by tests/cases/generate_cases.py; do not edit\n" % (name, kind)


def write_link(path, src, case):
    with open(path, "w") as handle:
        handle.write(header(src.name, "link stimulus"))
        handle.write("P %d\n" % case.link_phase_ps)
        events = []
        for (j, station), (valid, marker, data) in case.link_words.items():
            events.append((j, 0, station, "K %d %d %d %d %08x" % (j, station, valid, marker, data)))
        for j, level, offset in case.link_resets:
            events.append((j, 1, level, "X %d %d %d" % (j, level, offset)))
        for j, periods in case.link_stops:
            events.append((j, 2, 0, "H %d %d" % (j, periods)))
        for j, drift_ps in case.link_drifts:
            events.append((j, 3, 0, "D %d %d" % (j, drift_ps)))
        for event in sorted(events):
            handle.write(event[3] + "\n")


def write_core(path, src):
    with open(path, "w") as handle:
        handle.write(header(src.name, "core stimulus"))
        for edge, line in sorted(src.core, key=lambda item: item[0]):
            handle.write(line + "\n")
        handle.write("E %d\n" % src.end_edge)


def build(name, out, verbose=True):
    src = CASES[name]()
    last = max((item["edge"] for item in src.axi), default=0)
    if last + 40 > src.end_edge:
        raise m.CaseError("case %s ends at edge %d, before its AXI command at edge %d" % (name, src.end_edge, last))
    for attempt in range(12):
        results = {}
        try:
            for fc in (1, 2, 3):
                case = src.case()
                records, loose, model = m.run_variants(case, fc)
                results[fc] = (case, model, records, loose)
        except m.QuietViolation as violation:
            blanked = src.blank(violation.words)
            if verbose:
                print("  %s: %s, emptying %d link words" % (name, violation.reason, blanked))
            if not blanked:
                raise
            continue
        break
    else:
        raise m.CaseError("case %s does not settle" % name)
    stem = os.path.join(out, name)
    write_link(stem + ".link", src, results[2][0])
    write_core(stem + ".core", src)
    for fc, (case, model, records, loose) in results.items():
        note = header(name, "expected output for FIT_CANDIDATES %d" % fc)
        m.write_frames("%s.fc%d.frames" % (stem, fc), records, loose, note)
        m.write_axi("%s.fc%d.axi" % (stem, fc), case.axi, note)
        if verbose:
            candidates = sum(1 for _, value, _ in records if value >> 64 == 1 and value >> 4 & (1 << 48) - 1)
            print("  %s fc%d: %d frames, %d with candidates, %d stale reads" %
                  (name, fc, len(records), candidates, model.stale_reads))
    return results


def main():
    parser = argparse.ArgumentParser(description="Write the Saola-OOT testbench cases")
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", default=HERE)
    arguments = parser.parse_args()
    for name in arguments.names:
        print("case %s" % name)
        build(name, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
