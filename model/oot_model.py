#!/usr/bin/env python3
# Saola-OOT reference model
#
# The model follows the specification crossing by crossing. It leaves out the following, and runs each
# case in several timing variants instead (run_variants):
# - the one-crossing uncertainty of the synchronizers between the link and core domains (alignment,
#   alignment errors, ring monitor, bad words, and the station mask into the link domain)
# - the cycle at which the AXI4-Lite slave takes a write, so a commit or a control reset may load the core
#   one crossing early or up to two late
# - the cycle-exact frame timing while the core is unaligned
# - the pipeline's results while the ring latency is below its bound (frames are then not ready)
# - the ring monitor's verdict on a link that moved by between four and five core cycles (such a case is
#   refused)
# A frame or register bit that differs between variants is left unchecked. A frame whose candidates
# differ is an error of the case: its link words are emptied by the generator. The model raises
# SpecHazard where a ready frame would show a slot built from ring words that were never written, are
# racing their write, or belong to an earlier lap.

import argparse
import bisect
import copy
import os
import sys
import tempfile

ORBIT = 3564
RING_DEPTH = 512
BUFFER_DEPTH = 256
STALE_CROSSINGS = 480
CORE_PERIOD_PS = 8316

STATION_POSITION = (-3, -1, 1, 3)

# Ring monitor limits in core cycles
MONITOR_TOLERANCE = 4
MONITOR_STOP_GAP = 7.5

REGISTERS = {
    0x000: ("ID", "ro", 0x4F4F5401, 0xFFFFFFFF),
    0x004: ("SCRATCH", "rw", 0x00000000, 0xFFFFFFFF),
    0x008: ("COMMIT", "cmd", 0x00000000, 0x00000001),
    0x010: ("MASK", "rw", 0x00000000, 0x0000FFFF),
    0x014: ("LATENCY", "rw", 0x00001808, 0x0000FFFF),
    0x018: ("WINDOWS", "rw", 0x00021642, 0x000F7FF7),
    0x01C: ("INV_BETA", "rw", 0x000A0400, 0x003F3F3F),
    0x020: ("DELAY_0", "rw", 0x00000000, 0xFFFFFFFF),
    0x024: ("DELAY_1", "rw", 0x100C0804, 0xFFFFFFFF),
    0x028: ("DELAY_2", "rw", 0x281E140A, 0xFFFFFFFF),
    0x040: ("STATUS", "ro", 0x00000000, 0x0000000F),
    0x044: ("CORE_ERROR", "w1c", 0x00000000, 0x00000003),
    0x048: ("ALIGN_ERROR", "w1c", 0x00000000, 0x0000FFFF),
    0x04C: ("RING_ERROR", "w1c", 0x00000000, 0x0000FFFF),
    0x050: ("BAD_WORD", "w1c", 0x00000000, 0x0000FFFF),
    0x054: ("READY", "ro", 0x00000000, 0x0000FFFF),
    0x058: ("DROPPED", "clear", 0x00000000, 0x0000FFFF),
}
ADDRESS = {entry[0]: address for address, entry in REGISTERS.items()}
SETTING_NAMES = ("MASK", "LATENCY", "WINDOWS", "INV_BETA", "DELAY_0", "DELAY_1", "DELAY_2")
OKAY = 0
SLVERR = 2


class CaseError(Exception):
    pass


class SpecHazard(Exception):
    pass


class Ambiguous(Exception):
    pass


class QuietViolation(Exception):
    def __init__(self, words, reason):
        super().__init__(reason)
        self.words = words
        self.reason = reason


# Settings decoded from the register values

class Settings:
    def __init__(self, values):
        self.values = dict(values)
        self.mask = values["MASK"] & 0xFFFF
        latency = values["LATENCY"]
        self.ring_latency = latency & 0xFF
        self.frame_latency = (latency >> 8) & 0xFF
        windows = values["WINDOWS"]
        self.strip_window = windows & 0x7
        self.time_window = (windows >> 4) & 0xF
        self.agree_window = (windows >> 8) & 0xF
        self.ghost_strips = (windows >> 12) & 0x7
        self.ghost_time = (windows >> 16) & 0xF
        inv_beta = values["INV_BETA"]
        self.inv_beta = [(inv_beta >> (8 * h)) & 0x3F for h in range(3)]
        self.delay = [[(values["DELAY_%d" % h] >> (8 * s)) & 0xFF for s in range(4)] for h in range(3)]
        self.max_lag = max(self.delay[h][s] // 16 for h in range(3) for s in range(4))

    def key(self):
        return tuple(self.values[name] for name in SETTING_NAMES)

    def latency_error(self):
        if self.ring_latency < self.max_lag + 4:
            return True
        if self.frame_latency < self.ring_latency + 7:
            return True
        if self.frame_latency > self.ring_latency + 240:
            return True
        return False

    def enable_window(self):
        return self.ring_latency + self.max_lag + 3


def default_settings_values():
    return {name: REGISTERS[ADDRESS[name]][2] for name in SETTING_NAMES}


# Link words

def word_check(word):
    count = (word >> 30) & 3
    for index in range(count, 3):
        if (word >> (10 * index)) & 0x3FF:
            return False
    return True


def word_hits(word):
    count = (word >> 30) & 3
    hits = []
    for index in range(3):
        field = (word >> (10 * index)) & 0x3FF
        hits.append((index < count, field >> 4, field & 0xF))
    return hits


def make_word(hits):
    word = len(hits) << 30
    for index, (strip, fine) in enumerate(hits):
        word |= ((strip & 63) << 4 | (fine & 15)) << (10 * index)
    return word


# Time shift, road search and line fit

def station_slots(current, kept, remainder):
    slots = []
    for valid, strip, fine in word_hits(current):
        slots.append((valid, strip, fine - remainder))
    for valid, strip, fine in word_hits(kept):
        slots.append((valid, strip, fine - remainder - 16))
    return slots


def line_fit(points):
    stations = tuple(sorted(points))
    total = sum(points[s] for s in stations)
    moment = sum(STATION_POSITION[s] * points[s] for s in stations)
    if stations == (0, 1, 2, 3):
        slope = (2 * moment) // 5
        intercept = total // 4
    elif stations == (1, 2, 3):
        slope = moment - total
        intercept = (11 * total - 3 * moment) // 24
    elif stations == (0, 2, 3):
        slope = (3 * moment - total) // 7
        intercept = (19 * total - moment) // 56
    elif stations == (0, 1, 3):
        slope = (3 * moment + total) // 7
        intercept = (19 * total + moment) // 56
    elif stations == (0, 1, 2):
        slope = moment + total
        intercept = (11 * total + 3 * moment) // 24
    else:
        raise ValueError("no fit for stations %s" % (stations,))
    return slope, intercept


def clamp(value, low, high):
    return max(low, min(high, value))


def road_search(slots, settings, fit_candidates):
    roads = []
    for seed_station in (1, 2):
        for seed_slot in range(6):
            valid, strip, time = slots[seed_station][seed_slot]
            if not valid:
                continue
            points = {seed_station: time}
            for other in range(4):
                if other == seed_station:
                    continue
                for other_valid, other_strip, other_time in slots[other]:
                    if not other_valid:
                        continue
                    if abs(other_strip - strip) > settings.strip_window:
                        continue
                    if abs(other_time - time) > settings.time_window:
                        continue
                    points[other] = other_time
                    break
            if len(points) < 3:
                continue
            if seed_station == 2 and 1 in points:
                continue
            roads.append((strip, points))
            if len(roads) == fit_candidates:
                return roads
    return roads


def fit_roads(roads, hypothesis):
    candidates = []
    for place, (strip, points) in enumerate(roads):
        slope, intercept = line_fit(points)
        slope = clamp(slope, -128, 127)
        intercept = clamp(intercept, -32, 31)
        quality = 4 * (len(points) == 4) + 3 - min(3, abs(slope) // 2)
        candidates.append({"strip": strip, "slope": slope, "intercept": intercept, "quality": quality,
                           "hypothesis": hypothesis, "place": place})
    return candidates


# Beta vote, ghost cancellation and buffer order

def beta_vote(candidates, settings):
    agreeing = [c for c in candidates if abs(c["slope"]) <= settings.agree_window]
    agreeing.sort(key=lambda c: c["strip"])
    groups = []
    for candidate in agreeing:
        if groups and candidate["strip"] - groups[-1][-1]["strip"] <= 1:
            groups[-1].append(candidate)
        else:
            groups.append([candidate])
    survivors = []
    for group in groups:
        if group[-1]["strip"] - group[0]["strip"] > 1:
            raise Ambiguous("vote road chains strips %d to %d" % (group[0]["strip"], group[-1]["strip"]))
        survivors.append(min(group, key=lambda c: (abs(c["slope"]), c["hypothesis"], c["place"])))
    survivors.sort(key=lambda c: (-c["quality"], c["strip"], c["hypothesis"], c["place"]))
    return survivors[:2], len(survivors) - min(2, len(survivors))


def fine_time(candidate):
    intercept = candidate["intercept"]
    return intercept if intercept >= 0 else intercept + 16


def buffer_key(candidate, old=False):
    return (-candidate["quality"], candidate["partition"], candidate["strip"], 0 if old else 1,
            candidate["fine"], candidate["hypothesis"])


def ghost_cancel(candidates, previous, settings):
    inside = [c for c in candidates if -16 <= c["intercept"] <= 15]
    for c in inside:
        c["fine"] = fine_time(c)
    removed = set()
    pairs = {}
    for a in inside:
        for b in inside:
            if b["partition"] != a["partition"] + 1:
                continue
            if a["strip"] < 64 - settings.ghost_strips or b["strip"] >= settings.ghost_strips:
                continue
            if abs(a["intercept"] - b["intercept"]) > settings.ghost_time:
                continue
            pairs[id(a)] = pairs.get(id(a), 0) + 1
            pairs[id(b)] = pairs.get(id(b), 0) + 1
            loser = b if buffer_key(a) < buffer_key(b) else a
            removed.add(id(loser))
    if any(count > 1 for count in pairs.values()):
        raise Ambiguous("neighbour ghost chain")
    step2 = [c for c in inside if id(c) not in removed]
    step3 = []
    for c in step2:
        duplicate = False
        for q in previous:
            if q["partition"] != c["partition"]:
                continue
            if abs(q["strip"] - c["strip"]) > settings.ghost_strips:
                continue
            if abs(c["intercept"] + 16 - q["intercept"]) > settings.ghost_time:
                continue
            duplicate = True
        if not duplicate:
            step3.append(c)
    return step3, inside


def encode_candidate(candidate, settings):
    code = clamp(settings.inv_beta[candidate["hypothesis"]] + candidate["slope"] // 4, 0, 63)
    return (1 << 23 | candidate["partition"] << 21 | candidate["strip"] << 15 | code << 9 |
            candidate["fine"] << 5 | candidate["quality"] << 2 | candidate["hypothesis"])


# Link clock

def link_edge_time(phase, j, stops, drifts):
    # Time of link edge j in core cycles: one crossing a word, the stopped periods, and every drift
    # lengthening the link cycles after its own edge until the next drift takes over.
    stopped = sum(periods for stop_edge, periods in stops if j > stop_edge)
    drifted = 0
    ordered = sorted(drifts)
    for index, (drift_edge, drift_ps) in enumerate(ordered):
        until = ordered[index + 1][0] if index + 1 < len(ordered) else j
        cycles = min(j, until) - drift_edge
        if cycles > 0:
            drifted += cycles * drift_ps / CORE_PERIOD_PS
    return phase + 3 * (j + stopped) + drifted


# Case files

class Case:
    def __init__(self):
        self.link_phase_ps = 0
        self.link_words = {}
        self.link_resets = []
        self.link_stops = []
        self.link_drifts = []
        self.core_events = []
        self.axi = []
        self.end_edge = 0

    def read(self, stem, axi_path=None):
        with open(stem + ".link") as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "P":
                    self.link_phase_ps = int(fields[1])
                elif fields[0] == "K":
                    j, station, valid, marker = (int(x) for x in fields[1:5])
                    self.link_words[(j, station)] = (valid, marker, int(fields[5], 16))
                elif fields[0] == "X":
                    self.link_resets.append((int(fields[1]), int(fields[2]), int(fields[3])))
                elif fields[0] == "H":
                    self.link_stops.append((int(fields[1]), int(fields[2])))
                elif fields[0] == "D":
                    self.link_drifts.append((int(fields[1]), int(fields[2])))
        with open(stem + ".core") as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "B":
                    self.core_events.append(("B", int(fields[1])))
                elif fields[0] == "C":
                    self.core_events.append(("C", int(fields[1]), int(fields[2]), int(fields[3])))
                elif fields[0] == "E":
                    self.end_edge = int(fields[1])
        if axi_path:
            with open(axi_path) as handle:
                for line in handle:
                    fields = line.split()
                    if not fields or fields[0].startswith("#"):
                        continue
                    self.axi.append(parse_axi_line(fields))


def parse_axi_line(fields):
    kind = fields[0]
    edge = int(fields[1])
    if kind == "T":
        return {"kind": "T", "edge": edge, "level": int(fields[2]), "offset": int(fields[3])}
    if kind in ("W", "A"):
        item = {"kind": kind, "edge": edge, "address": int(fields[2], 16), "data": int(fields[3], 16),
                "strobe": int(fields[4], 16)}
        if kind == "A":
            item["gap"] = int(fields[6])
        return item
    if kind == "I":
        return {"kind": "I", "edge": edge, "address": int(fields[2], 16), "data": int(fields[3], 16),
                "strobe": int(fields[4], 16), "offset": int(fields[5])}
    if kind == "R":
        return {"kind": "R", "edge": edge, "address": int(fields[2], 16)}
    if kind == "D":
        return {"kind": "D", "edge": edge, "address": int(fields[2], 16), "data": int(fields[3], 16),
                "strobe": int(fields[4], 16), "read_address": int(fields[6], 16)}
    raise CaseError("unknown AXI record %s" % kind)


# The model

class Model:
    # One exact timing of the case. The variants move the settings loads and the synchronizers where the
    # specification leaves them open; run_variants merges them.
    def __init__(self, case, fit_candidates, load_shift=0, sync_shift=0):
        self.case = case
        self.fit_candidates = fit_candidates
        self.load_shift = load_shift
        self.sync_shift = sync_shift
        self.phase = case.link_phase_ps / CORE_PERIOD_PS

    # Control domain: staged and committed registers, in the order the bench issues them

    def run_control(self):
        staged = {address: entry[2] for address, entry in REGISTERS.items() if entry[1] == "rw"}
        committed = default_settings_values()
        self.commits = [(-1.0, dict(committed))]
        self.clears = []
        self.ctrl_resets = []
        ctrl_level = 0
        release_edge = None
        ready_edge = 0
        shift = 3 * self.load_shift
        for item in self.case.axi:
            edge = item["edge"]
            if item["kind"] == "T":
                time = edge + item["offset"] / CORE_PERIOD_PS
                if item["level"] == 0:
                    staged, committed = self.ctrl_reset(time, shift)
                else:
                    release_edge = 2 * (int(time) // 2) + 6
                ctrl_level = item["level"]
                continue
            if ctrl_level == 0:
                raise CaseError("AXI command at edge %d while the control domain is in reset" % edge)
            if edge < ready_edge:
                raise CaseError("AXI command at edge %d overlaps the previous one (free from %d)" % (edge, ready_edge))
            if edge % 2:
                raise CaseError("AXI command at odd core edge %d" % edge)
            take = edge + 2
            if release_edge is not None and take < release_edge:
                take = release_edge
            item["take"] = take
            ready_edge = take + 8 + 2 * item.get("gap", 0)
            if item["kind"] in ("W", "A", "D", "I"):
                response = self.write(item, staged, take)
                if response is not None:
                    committed = response
                    self.commits.append((take + shift, dict(committed)))
                item["bresp"] = OKAY if (item["address"] & 0xFFC) in REGISTERS else SLVERR
            if item["kind"] == "I":
                # The write is done once axi_bvalid rises, four edges after the take, and the reset follows it.
                staged, committed = self.ctrl_reset(take + 4 + item["offset"] / CORE_PERIOD_PS, shift)
                ctrl_level = 0
            if item["kind"] in ("R", "D"):
                address = item["address"] if item["kind"] == "R" else item["read_address"]
                item["read_at"] = take if item["kind"] == "R" else take + 6
                item["rresp"] = OKAY if (address & 0xFFC) in REGISTERS else SLVERR
                item["staged_value"] = self.staged_read(address & 0xFFC, staged)
        self.commits.sort(key=lambda entry: entry[0])
        self.commit_times = [entry[0] for entry in self.commits]

    def ctrl_reset(self, time, shift):
        self.commits.append((time + shift, default_settings_values()))
        self.ctrl_resets.append(time)
        staged = {address: entry[2] for address, entry in REGISTERS.items() if entry[1] == "rw"}
        return staged, default_settings_values()

    def write(self, item, staged, take):
        address = item["address"] & 0xFFC
        if address not in REGISTERS:
            return None
        name, access, reset, mask = REGISTERS[address]
        bytes_mask = 0
        for byte in range(4):
            if item["strobe"] >> byte & 1:
                bytes_mask |= 0xFF << (8 * byte)
        if access == "rw":
            staged[address] = ((staged[address] & ~bytes_mask) | (item["data"] & bytes_mask)) & mask
        elif access == "cmd":
            if item["data"] & bytes_mask & 1:
                return {n: staged[ADDRESS[n]] for n in SETTING_NAMES}
        elif access == "w1c":
            self.clears.append((take, name, item["data"] & bytes_mask & mask))
        elif access == "clear":
            self.clears.append((take, name, 0xFFFF))
        return None

    def staged_read(self, address, staged):
        if address not in REGISTERS:
            return 0
        name, access, reset, mask = REGISTERS[address]
        if access == "rw":
            return staged[address]
        if name == "ID":
            return reset
        if access == "cmd":
            return 0
        return None

    def committed_at(self, edge):
        index = bisect.bisect_right(self.commit_times, edge) - 1
        return self.commits[index][1]

    # Core domain: resets, counters, alignment and settings loads

    def run_core(self):
        events_b = set()
        core_levels = []
        for event in self.case.core_events:
            if event[0] == "B":
                events_b.add(event[1])
            elif event[0] == "C":
                core_levels.append((event[1] + event[3] / CORE_PERIOD_PS, event[2]))
        core_levels.sort()
        self.crossings = []
        self.reset_spans = []
        level = 0
        level_index = 0
        release_edge = None
        counter = None
        aligned = False
        pending_align = set()
        top = Settings(default_settings_values())
        previous_top = top
        reset_start = 0.0
        for edge in range(self.case.end_edge + 1):
            while level_index < len(core_levels) and core_levels[level_index][0] < edge:
                time, new_level = core_levels[level_index]
                level_index += 1
                if new_level == 0 and level == 1:
                    reset_start = time
                    release_edge = None
                    aligned = False
                    pending_align = set()
                    top = Settings(default_settings_values())
                    previous_top = top
                elif new_level == 1 and level == 0:
                    release_edge = int(time) + 2
                    self.reset_spans.append((reset_start, time, release_edge))
                level = new_level
            if level == 0 or release_edge is None or edge < release_edge:
                continue
            event = None
            if edge == release_edge:
                counter = [0, 0]
                event = "release"
            else:
                natural = [counter[0], counter[1] + 1]
                if natural[1] == 3:
                    natural = [(natural[0] + 1) % ORBIT, 0]
                if edge in pending_align:
                    if aligned and natural == [0, 0]:
                        event = "correct"
                    elif aligned:
                        event = "realign"
                    else:
                        event = "first"
                    aligned = True
                    natural = [0, 0]
                counter = natural
            if edge in events_b and edge > release_edge:
                pending_align.add(edge + 2)
            if counter[1] != 0:
                continue
            load = False
            committed = self.committed_at(edge - 2)
            if tuple(committed[name] for name in SETTING_NAMES) != top.key():
                top = Settings(committed)
                load = True
            part = previous_top
            previous_top = top
            self.crossings.append({"start": edge, "count": counter[0], "aligned": aligned, "event": event,
                                   "top": top, "part": part, "load": load, "reset_before": event == "release"})
        self.starts = [c["start"] for c in self.crossings]
        for index, crossing in enumerate(self.crossings):
            following = self.crossings[index + 1]["start"] if index + 1 < len(self.crossings) else None
            crossing["next_start"] = following

    def crossing_at(self, time):
        # First crossing whose boundary is at or after the time.
        return bisect.bisect_left(self.starts, time)

    def crossing_of(self, time):
        # Crossing in progress at the time.
        return bisect.bisect_right(self.starts, time) - 1

    # Link domain: receivers, counts, ring writes and the conditions seen by the core

    def link_time(self, j):
        return link_edge_time(self.phase, j, self.case.link_stops, self.case.link_drifts)

    def mask_link_view(self):
        # The link side sees a mask change one input register and a two-flop synchronizer after the partition.
        changes = [(-1e9, 0)]
        previous = 0
        for crossing in self.crossings:
            mask = crossing["part"].mask
            if mask != previous:
                changes.append((crossing["start"] + 8 + 3 * self.sync_shift, mask))
                previous = mask
        return changes

    def run_link(self):
        end_time = self.case.end_edge
        last_j = 0
        while self.link_time(last_j) <= end_time:
            last_j += 1
        levels = sorted((self.link_time(j) + offset / CORE_PERIOD_PS, level)
                        for j, level, offset in self.case.link_resets)
        self.link_levels = levels
        self.link_reset_asserts = set()
        self.marker_flags = {}
        mask_changes = self.mask_link_view()
        mask_times = [c[0] for c in mask_changes]
        self.ring = [[[] for _ in range(RING_DEPTH)] for _ in range(16)]
        self.ring_times = [[[] for _ in range(RING_DEPTH)] for _ in range(16)]
        self.invalidations = [[0.0] for _ in range(16)]
        self.conditions = [[] for _ in range(16)]
        self.bad_word_spans = [[] for _ in range(16)]
        self.align_error_spans = [[] for _ in range(16)]
        self.ring_fault_spans = [[] for _ in range(16)]
        self.first_hit = [float("inf")] * 16
        count = [None] * 16
        state = {"align_error": [None] * 16, "bad_word": [None] * 16, "unaligned_since": [0.0] * 16,
                 "ring_fault": [None] * 16}
        reference = [None] * 16
        unaligned_written = [False] * 16
        level = 0
        level_index = 0
        release_j = None
        for j in range(last_j + 1):
            time = self.link_time(j)
            while level_index < len(levels) and levels[level_index][0] < time:
                change_time, new_level = levels[level_index]
                level_index += 1
                if new_level == 0 and level == 1:
                    release_j = None
                    self.link_reset_asserts.add(change_time)
                    for station in range(16):
                        self.close_station(station, change_time, count, state)
                        count[station] = None
                        reference[station] = None
                        unaligned_written[station] = False
                elif new_level == 1 and level == 0:
                    release_j = j + 1
                level = new_level
            if level == 0 or release_j is None or j <= release_j:
                continue
            previous_time = self.link_time(j - 1)
            self.judge_link(time, previous_time, time - self.phase - 3 * j, count, reference, state)
            mask = mask_changes[bisect.bisect_right(mask_times, time) - 1][1]
            # Write the word two link edges after it is taken, so the last two before a stop wait for the restart
            written = self.link_time(j + 2)
            for station in range(16):
                valid, marker, data = self.case.link_words.get((j, station), (0, 0, None))
                if marker:
                    self.marker_flags[time] = self.link_time(j + 1)
                    if count[station] is None:
                        count[station] = 0
                        reference[station] = time - self.phase - 3 * j
                        self.conditions[station].append(("unaligned", state["unaligned_since"][station], time))
                    elif count[station] != ORBIT - 1:
                        count[station] = 0
                        if state["align_error"][station] is None:
                            state["align_error"][station] = time
                    else:
                        count[station] = 0
                        self.close_span(station, "align_error", time, state)
                        self.close_span(station, "bad_word", time, state)
                elif count[station] is not None:
                    count[station] = (count[station] + 1) % ORBIT
                stored = 0
                if valid:
                    if data is not None and word_check(data):
                        stored = data
                    elif state["bad_word"][station] is None:
                        state["bad_word"][station] = time
                if mask >> station & 1:
                    continue
                if stored >> 30 and self.first_hit[station] == float("inf"):
                    self.first_hit[station] = time
                if count[station] is None:
                    if not unaligned_written[station]:
                        self.invalidations[station].append(written)
                        unaligned_written[station] = True
                    continue
                address = count[station] % RING_DEPTH
                self.ring[station][address].append((count[station], stored, j))
                self.ring_times[station][address].append(written)
        for station in range(16):
            self.close_station(station, end_time + 1e6, count, state)

    def judge_link(self, time, previous_time, offset, count, reference, state):
        # Ring monitor: a link word may land up to MONITOR_TOLERANCE core cycles early or late against the
        # position of the first word after alignment, which covers a drift of less than one crossing or one
        # missed link edge. A gap of two or more missed edges is a stop, found 10 to 11 core cycles after the
        # last edge, or earlier when the words already run late, since the late word is then missed first.
        # A condition dated two cycles after the last edge disables the same crossings as that fault. A gap
        # that leaves the words five cycles late is found in the same way. A drift moves them gradually, so
        # it passes the open band between four and five cycles first, where the case is refused. A burst of
        # short link cycles moves them five or more cycles early at once, and the monitor sees the new count
        # four cycles after that word, so the fault is dated four cycles ahead of it.
        previous_offset = offset - (time - previous_time - 3)
        for station in range(16):
            if count[station] is None or reference[station] is None or state["ring_fault"][station] is not None:
                continue
            move = offset - reference[station]
            if time - previous_time > MONITOR_STOP_GAP or (time - previous_time > 3.5 and
                                                           move >= MONITOR_TOLERANCE + 1):
                late = previous_offset - reference[station]
                state["ring_fault"][station] = previous_time + 2 - max(0.0, late - 1)
            elif move <= -(MONITOR_TOLERANCE + 1):
                state["ring_fault"][station] = time - 4
            elif abs(move) > MONITOR_TOLERANCE:
                raise CaseError("station %d: link moved by %.2f core cycles at %.1f, where the ring monitor's "
                                "verdict is open" % (station, move, time))

    def close_span(self, station, kind, time, state):
        since = state[kind][station]
        if since is None:
            return
        {"align_error": self.align_error_spans, "bad_word": self.bad_word_spans,
         "ring_fault": self.ring_fault_spans}[kind][station].append((since, time))
        if kind != "bad_word":
            self.conditions[station].append((kind, since, time))
        state[kind][station] = None

    def close_station(self, station, time, count, state):
        if count[station] is None:
            self.conditions[station].append(("unaligned", state["unaligned_since"][station], time))
        for kind in ("align_error", "bad_word", "ring_fault"):
            self.close_span(station, kind, time, state)
        state["unaligned_since"][station] = time

    # Station enable rule

    def run_enable(self):
        count = len(self.crossings)
        base = [False] * count
        aligned = False
        for index, crossing in enumerate(self.crossings):
            if crossing["reset_before"]:
                aligned = False
            if crossing["event"] == "first":
                aligned = True
            base[index] = not aligned or crossing["event"] == "realign"
        self.enabled = []
        delay = 9 + 3 * self.sync_shift
        # The link side's alignment flags change at once in a link reset and one link edge after the pins
        # took a marker, and reach the core through the two-flop status synchronizer. Ring monitor faults
        # keep the nine cycles that their dates assume.
        status_delay = 2 + self.sync_shift

        def seen(time):
            if time in self.link_reset_asserts:
                return time + status_delay
            if time in self.marker_flags:
                return self.marker_flags[time] + status_delay
            return time + delay

        for station in range(16):
            bad = list(base)
            for index, crossing in enumerate(self.crossings):
                if crossing["part"].mask >> station & 1:
                    bad[index] = True
            for kind, begin, end in self.conditions[station]:
                for index in range(self.crossing_at(seen(begin)), min(count, self.crossing_at(seen(end)))):
                    bad[index] = True
            result = []
            last_bad = -10 ** 9
            for index, crossing in enumerate(self.crossings):
                if bad[index]:
                    last_bad = index
                result.append(index - last_bad > crossing["part"].enable_window())
            self.enabled.append(result)

    # Ring reads

    def ring_read(self, station, requested, time):
        # A ring can hold hits only once a word with hits has been written to it.
        if time <= self.first_hit[station]:
            return (0, "ok", None, requested)
        address = requested % RING_DEPTH
        times = self.ring_times[station][address]
        position = bisect.bisect_right(times, time) - 1
        invalid = self.invalidations[station]
        latest_invalid = invalid[bisect.bisect_right(invalid, time) - 1]
        entries = self.ring[station][address]
        racing = None
        if position >= 0 and time - times[position] < 3:
            racing = (position - 1, position)
        elif position + 1 < len(times) and times[position + 1] - time < 3:
            racing = (position, position + 1)
        if racing is not None:
            # A read racing a write is certain only when both words are empty.
            for index in racing:
                if index < 0 or times[index] <= latest_invalid or entries[index][1]:
                    return (0, "race", entries[racing[1]][2], requested)
            return (0, "ok", None, requested)
        if position < 0 or times[position] <= latest_invalid:
            return (0, "unknown", None, requested)
        count, word, j = entries[position]
        return (word, "ok" if time - times[position] < 3 * STALE_CROSSINGS else "stale", j, requested)

    def words_for(self, stations, counts, time):
        # Link words with hits that hold the given crossings, written near the time.
        found = []
        for station in stations:
            for count in counts:
                count %= ORBIT
                address = count % RING_DEPTH
                for entry, written in zip(self.ring[station][address], self.ring_times[station][address]):
                    if entry[0] == count and abs(written - time) < 3 * 600 and entry[1] >> 30:
                        found.append((station, entry[2]))
        return found

    # Processing, vote, ghosts, buffer and frames

    def run_pipeline(self):
        self.buffer = {}
        self.flags = {}
        self.fault_flags = {}
        self.unreliable = {}
        self.drop_events = []
        self.stale_reads = 0
        carry_unreliable = False
        lanes = {}
        previous_survivors = []
        slot_copy = []
        not_ready_until = -1
        for index, crossing in enumerate(self.crossings):
            if crossing["reset_before"]:
                carry_unreliable = False
                lanes = {}
                previous_survivors = []
                slot_copy = []
                self.flags = {}
                self.fault_flags = {}
                not_ready_until = -1
            top = crossing["top"]
            if crossing["event"] in ("first", "realign") or crossing["load"]:
                not_ready_until = max(not_ready_until, index + top.frame_latency + 2)
            part = crossing["part"]
            processed = (crossing["count"] - part.ring_latency) % ORBIT
            slot_new = processed % BUFFER_DEPTH
            slot_old = (processed - 1) % ORBIT % BUFFER_DEPTH
            if part.ring_latency < part.max_lag + 4:
                # A ring latency below its bound reads words that may still be in flight, so the model does
                # not follow such a crossing; its slots and the drop counters are unknown.
                self.drop_events.append((crossing["start"] + 15, 0, True))
                for key in list(lanes):
                    lanes[key] = ((0, "unknown", None, None), (0, "unknown", None, None))
                previous_survivors = []
                slot_copy = []
                self.unreliable[slot_new] = True
                self.unreliable[slot_old] = True
                self.fault_flags[slot_new] = True
                self.fault_flags[slot_old] = True
                carry_unreliable = True
                self.frame(index, crossing, index >= not_ready_until)
                continue
            self.unreliable_now = False
            survivors_all = []
            vote_drops = 0
            for partition in range(4):
                candidates = []
                lane_slots = [[] for _ in range(3)]
                for station_in in range(4):
                    station = 4 * partition + station_in
                    for hypothesis in range(3):
                        lane_slots[hypothesis].append(
                            self.station_read(index, crossing, station, station_in, hypothesis, lanes))
                for hypothesis in range(3):
                    slots = lane_slots[hypothesis]
                    if any(valid for lane in slots for valid, _, _ in lane):
                        candidates.extend(fit_roads(road_search(slots, part, self.fit_candidates), hypothesis))
                try:
                    survivors, dropped = beta_vote(candidates, top)
                except Ambiguous as error:
                    counts = range(processed - 1, processed + part.max_lag + 2)
                    raise QuietViolation(self.words_for(range(4 * partition, 4 * partition + 4), counts,
                                                        crossing["start"]), "ambiguous: %s" % error)
                for candidate in survivors:
                    candidate["partition"] = partition
                survivors_all.extend(survivors)
                vote_drops += dropped
            try:
                step3, inside = ghost_cancel(survivors_all, previous_survivors, top)
            except Ambiguous as error:
                counts = range(processed - 1, processed + part.max_lag + 2)
                raise QuietViolation(self.words_for(range(16), counts, crossing["start"]), "ambiguous: %s" % error)
            previous_survivors = inside
            new = sorted((c for c in step3 if c["intercept"] >= 0), key=buffer_key)
            late = [c for c in step3 if c["intercept"] < 0]
            new_kept = new[:2]
            pool = sorted([(buffer_key(c, old=True), c) for c in slot_copy] + [(buffer_key(c), c) for c in late],
                          key=lambda pair: pair[0])
            merged_kept = [c for _, c in pool[:2]]
            drops = vote_drops + len(new) - len(new_kept) + len(pool) - len(merged_kept)
            self.buffer[slot_new] = [encode_candidate(c, top) for c in new_kept]
            self.flags[slot_new] = vote_drops + len(new) - len(new_kept) > 0
            self.buffer[slot_old] = [encode_candidate(c, top) for c in merged_kept]
            self.flags[slot_old] = self.flags.get(slot_old, False) or len(pool) > len(merged_kept)
            processed_fault = self.processed_fault(index)
            self.fault_flags[slot_old] = self.fault_flags.get(slot_old, True) or processed_fault
            self.fault_flags[slot_new] = processed_fault
            unreliable = self.unreliable_now or carry_unreliable
            if drops or unreliable:
                self.drop_events.append((crossing["start"] + 15, drops, unreliable))
            self.unreliable[slot_new] = unreliable
            self.unreliable[slot_old] = unreliable or self.unreliable.get(slot_old, False)
            carry_unreliable = self.unreliable_now
            slot_copy = new_kept
            self.frame(index, crossing, index >= not_ready_until)

    def station_read(self, index, crossing, station, station_in, hypothesis, lanes):
        part = crossing["part"]
        delay = part.delay[hypothesis][station_in]
        requested = (crossing["count"] - part.ring_latency + delay // 16) % ORBIT
        unknown = (0, "unknown", None, None)
        key = (station, hypothesis)
        if part.mask >> station & 1:
            # A masked lane is clock-gated and holds its words.
            current, previous = lanes.get(key, (unknown, unknown))
        else:
            previous = lanes.get(key, (unknown, unknown))[0]
            current = self.ring_read(station, requested, crossing["start"] + 1 + hypothesis)
            lanes[key] = (current, previous)
        if not self.enabled[station][index]:
            return [(False, 0, 0)] * 6
        if previous[1] == "ok" and previous[3] is not None and previous[3] != (requested - 1) % ORBIT:
            previous = (previous[0], "held", previous[2], previous[3])
        for word, quality, j, _ in (current, previous):
            if quality in ("unknown", "race"):
                # Harmless only if no ready frame shows the result, which the frame read checks.
                self.unreliable_now = True
            if quality in ("stale", "held"):
                self.stale_reads += 1
                if word >> 30:
                    self.unreliable_now = True
        return station_slots(current[0], previous[0], delay % 16)

    def frame(self, index, crossing, settled):
        top = crossing["top"]
        slot_crossing = (crossing["count"] - top.frame_latency) % ORBIT
        ready = crossing["aligned"] and not top.latency_error() and settled
        crossing["ready"] = ready
        crossing["fault"] = False
        status = 8 * top.latency_error()
        candidates = [0, 0]
        if ready:
            slot = slot_crossing % BUFFER_DEPTH
            if slot not in self.buffer:
                raise SpecHazard("frame of crossing %d reads a buffer slot never written" % slot_crossing)
            if self.unreliable.get(slot, False):
                raise SpecHazard("ready frame of crossing %d (core crossing %d) shows a slot built from unknown ring "
                                 "words" % (slot_crossing, crossing["count"]))
            stored = self.buffer[slot]
            candidates = stored + [0] * (2 - len(stored))
            status |= int(self.flags.get(slot, False))
            crossing["fault"] = self.fault_flags.get(slot, True)
            status |= 4 * crossing["fault"]
        else:
            status |= 2
        value = (1 if ready else 2) << 64 | slot_crossing << 52 | candidates[1] << 28 | candidates[0] << 4 | status
        crossing["frame"] = value
        crossing["slot_crossing"] = slot_crossing

    def processed_fault(self, index):
        # A station that the partitions' mask of the crossing leaves unmasked is not enabled.
        mask = self.crossings[index]["part"].mask
        for station in range(16):
            if not mask >> station & 1 and not self.enabled[station][index]:
                return True
        return False

    # Expected frames at the pins

    def frame_records(self):
        records = []
        loose = []
        if not self.reset_spans or self.reset_spans[0][0] > 0:
            raise CaseError("the case must start with the core in reset")
        for span_start, span_release, release_edge in self.reset_spans:
            loose.append([int(span_start), None, "U"])
        for crossing in self.crossings:
            if crossing["event"] == "first":
                for item in loose:
                    if item[1] is None and item[0] < crossing["start"]:
                        item[1] = crossing["start"] - 3
                loose.append([crossing["start"] - 3, crossing["start"] + 2, "J"])
        for item in loose:
            if item[1] is None:
                item[1] = self.case.end_edge + 1
        for index, crossing in enumerate(self.crossings):
            edge = crossing["start"] + 2
            if edge > self.case.end_edge - 3:
                continue
            # A crossing that an alignment cuts short still sends its frame, for one or two cycles.
            aligning = index + 1 < len(self.crossings) and self.crossings[index + 1]["event"] in ("first", "realign")
            if any(begin <= edge < end for begin, end, kind in loose) and not aligning:
                continue
            mask = (1 << 66) - 1
            records.append((edge, crossing["frame"], mask, crossing["slot_crossing"], crossing["start"]))
        return records, loose

    # Status and error registers as the AXI4-Lite port reads them

    def register_value(self, name, edge):
        spread = 3 * 3
        index = self.crossing_of(edge)
        if name == "STATUS":
            return self.status_value(edge, spread)
        if name == "READY":
            if self.core_reset_at(edge) is not None or index < 0:
                return 0, 0 if self.near_core_reset(edge, spread) else 0xFFFF
            value = 0
            mask = 0xFFFF
            for station in range(16):
                if self.enabled[station][index]:
                    value |= 1 << station
                states = {self.enabled[station][other] for other in range(max(0, index - 3),
                                                                           min(len(self.crossings), index + 4))}
                if len(states) > 1:
                    mask &= ~(1 << station)
            return value, mask
        if name == "DROPPED":
            return self.dropped_value(edge, spread)
        return self.sticky_value(name, edge, spread)

    def core_reset_at(self, edge):
        for start, release, release_edge in self.reset_spans:
            if start <= edge <= release_edge + 1:
                return start
        return None

    def near_core_reset(self, edge, spread):
        for start, release, release_edge in self.reset_spans:
            if start - spread <= edge <= release_edge + spread:
                return True
        return False

    def status_of(self, crossing):
        return int(crossing["aligned"]) | int(crossing.get("ready", False)) << 1 | \
            int(crossing["top"].latency_error()) << 2 | int(crossing.get("fault", False)) << 3

    def status_value(self, edge, spread):
        index = self.crossing_of(edge)
        if self.core_reset_at(edge) is not None or index < 0:
            return 0, 0 if self.near_core_reset(edge, spread) else 0xF
        value = self.status_of(self.crossings[index])
        mask = 0xF
        for other in range(max(0, index - 3), min(len(self.crossings), index + 4)):
            mask &= ~(self.status_of(self.crossings[other]) ^ value)
        if self.near_core_reset(edge, spread):
            mask = 0
        return value, mask

    def last_core_reset(self, edge):
        latest = None
        for start, release, release_edge in self.reset_spans:
            if start <= edge:
                latest = release_edge
        return latest

    def sticky_value(self, name, edge, spread):
        if self.core_reset_at(edge) is not None:
            return 0, 0 if self.near_core_reset(edge, spread) else 0xFFFF
        width = 2 if name == "CORE_ERROR" else 16
        value = 0
        mask = (1 << width) - 1
        origin = self.last_core_reset(edge) or 0
        clears = [(time, bits) for time, clear_name, bits in self.clears if clear_name == name]
        for bit in range(width):
            spans = self.cause_spans(name, bit)
            bit_clears = [time for time, bits in clears if bits >> bit & 1 and time > origin]
            last_clear = max([origin] + [t for t in bit_clears if t <= edge])
            if any(begin <= edge and end > last_clear for begin, end, _ in spans):
                value |= 1 << bit
            uncertain = self.near_core_reset(edge, spread)
            for begin, end, unknown in spans:
                if unknown and begin <= edge and end > last_clear:
                    uncertain = True
                for t in (begin, end):
                    if abs(t - edge) <= spread or any(abs(t - c) <= spread for c in bit_clears):
                        uncertain = True
            if any(abs(c - edge) <= spread for c in bit_clears):
                uncertain = True
            if uncertain:
                mask &= ~(1 << bit)
        return value, mask

    def cause_spans(self, name, bit):
        spans = []
        if name == "CORE_ERROR":
            if bit == 0:
                for crossing in self.crossings:
                    if crossing["event"] == "realign":
                        spans.append((crossing["start"] - 2, crossing["start"] + 3, False))
            else:
                for time, drops, unknown in self.drop_events:
                    if drops or unknown:
                        spans.append((time - 6, time + 6, unknown))
            return spans
        source = {"ALIGN_ERROR": self.align_error_spans, "RING_ERROR": self.ring_fault_spans,
                  "BAD_WORD": self.bad_word_spans}[name][bit]
        delay = 9 + 3 * self.sync_shift
        for begin, end in source:
            spans.append((begin + delay, end + delay, False))
        return spans

    def dropped_value(self, edge, spread):
        if self.core_reset_at(edge) is not None:
            return 0, 0 if self.near_core_reset(edge, spread) else 0xFFFF
        origin = self.last_core_reset(edge) or 0
        clears = [time for time, name, bits in self.clears if name == "DROPPED" and time > origin]
        last_clear = max([origin] + [t for t in clears if t <= edge])
        total = sum(d for t, d, u in self.drop_events if last_clear < t <= edge)
        uncertain = any(abs(t - edge) <= spread for t, d, u in self.drop_events if d or u)
        uncertain = uncertain or any(u and last_clear < t <= edge for t, d, u in self.drop_events)
        uncertain = uncertain or any(abs(t - c) <= spread for t, d, u in self.drop_events if d or u for c in clears)
        uncertain = uncertain or any(abs(c - edge) <= spread for c in clears) or self.near_core_reset(edge, spread)
        return min(total, 0xFFFF), 0 if uncertain else 0xFFFF

    def axi_expectations(self):
        results = []
        for item in self.case.axi:
            if item["kind"] not in ("R", "D"):
                continue
            address = (item["address"] if item["kind"] == "R" else item["read_address"]) & 0xFFC
            if item["staged_value"] is not None:
                results.append((item["staged_value"], 0xFFFFFFFF))
            else:
                value, mask = self.register_value(REGISTERS[address][0], item["read_at"])
                results.append((value, mask | (0xFFFFFFFF & ~REGISTERS[address][3])))
        return results

    def run(self):
        self.run_control()
        self.run_core()
        self.run_link()
        self.run_enable()
        self.run_pipeline()
        records, loose = self.frame_records()
        return records, loose, self.axi_expectations()


VARIANTS = [dict(), dict(load_shift=-1), dict(load_shift=1), dict(load_shift=2), dict(sync_shift=-1),
            dict(sync_shift=1)]


def run_variants(case, fit_candidates):
    # Merge the timing variants: a frame or register bit that differs between them is left unchecked, and a
    # frame whose slot differs names the link words to empty.
    base = None
    merged = None
    words = set()
    stale = 0
    for variant in VARIANTS:
        model = Model(case if base is None else copy.deepcopy(case), fit_candidates, **variant)
        records, loose, reads = model.run()
        stale += model.stale_reads
        if base is None:
            base = model
            merged = [[edge, value, mask, slot, start] for edge, value, mask, slot, start in records]
            merged_reads = [list(r) for r in reads]
            merged_loose = loose
            continue
        if [r[0] for r in records] != [r[0] for r in merged]:
            raise CaseError("frame timing differs between variants %s" % variant)
        for entry, (edge, value, mask, slot, start) in zip(merged, records):
            difference = entry[1] ^ value
            if difference & ((1 << 52) - 1) & ~0xE:
                lag = max(base.crossings[base.crossing_of(start)]["part"].max_lag, 3)
                for slot_crossing in {entry[3], slot}:
                    counts = range(slot_crossing - 2, slot_crossing + lag + 3)
                    words.update(base.words_for(range(16), counts, start))
                    words.update(model.words_for(range(16), counts, start))
            entry[2] &= mask & ~difference
        for entry, (value, mask) in zip(merged_reads, reads):
            entry[1] &= mask & ~(entry[0] ^ value)
    if words:
        raise QuietViolation(sorted(words), "slots differ between timing variants")
    for entry, item in zip(merged_reads, [i for i in case.axi if i["kind"] in ("R", "D")]):
        item["rdata"], item["rmask"] = entry
    base.stale_reads = stale
    return [tuple(entry[:3]) for entry in merged], merged_loose, base


# Output files

def write_frames(path, records, loose, header):
    events = []
    for begin, end, kind in loose:
        events.append((begin, 0, "L %d %d %s" % (begin, end, kind)))
    run = None
    lines = []

    def flush():
        if run is None:
            return
        edge, count, crossing, head, status, status_mask = run
        if count == 1:
            value = head << 64 | crossing << 52 | status
            mask = (1 << 66) - 1 & ~(0xF & ~status_mask)
            events.append((edge, 1, "F %d %017x %017x" % (edge, value, mask)))
        else:
            events.append((edge, 1, "Z %d %d %d %d %x %x" % (edge, count, crossing, head, status, status_mask)))

    for edge, value, mask in records:
        head = value >> 64
        crossing = value >> 52 & 0xFFF
        status = value & 0xF
        status_mask = mask & 0xF
        body_empty = (value >> 4) & ((1 << 48) - 1) == 0
        plain_mask = mask | 0xF == (1 << 66) - 1
        if body_empty and plain_mask:
            if run is not None and run[0] + 3 * run[1] == edge and run[3] == head and run[4] == status \
                    and run[5] == status_mask and (run[2] + run[1]) % ORBIT == crossing:
                run[1] += 1
                continue
            flush()
            run = [edge, 1, crossing, head, status, status_mask]
            continue
        flush()
        run = None
        events.append((edge, 1, "F %d %017x %017x" % (edge, value, mask)))
    flush()
    events.sort(key=lambda e: (e[0], e[1]))
    with open(path, "w") as handle:
        handle.write(header)
        for _, _, line in events:
            handle.write(line + "\n")


def write_axi(path, axi, header):
    with open(path, "w") as handle:
        handle.write(header)
        for item in axi:
            kind = item["kind"]
            if kind == "T":
                handle.write("T %d %d %d\n" % (item["edge"], item["level"], item["offset"]))
            elif kind == "W":
                handle.write("W %d %03x %08x %x %d\n" % (item["edge"], item["address"], item["data"], item["strobe"],
                                                         item["bresp"]))
            elif kind == "A":
                handle.write("A %d %03x %08x %x %d %d\n" % (item["edge"], item["address"], item["data"],
                                                            item["strobe"], item["bresp"], item["gap"]))
            elif kind == "I":
                handle.write("I %d %03x %08x %x %d\n" % (item["edge"], item["address"], item["data"], item["strobe"],
                                                         item["offset"]))
            elif kind == "R":
                handle.write("R %d %03x %08x %08x %d\n" % (item["edge"], item["address"], item["rdata"], item["rmask"],
                                                           item["rresp"]))
            elif kind == "D":
                handle.write("D %d %03x %08x %x %d %03x %08x %08x %d\n" % (
                    item["edge"], item["address"], item["data"], item["strobe"], item["bresp"], item["read_address"],
                    item["rdata"], item["rmask"], item["rresp"]))


def main():
    parser = argparse.ArgumentParser(description="Run the Saola-OOT reference model on one case")
    parser.add_argument("stem", help="case path without extension, for example tests/cases/directed")
    parser.add_argument("--fit-candidates", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--check", action="store_true", help="compare with the committed expected files")
    arguments = parser.parse_args()
    stem = arguments.stem
    fc = arguments.fit_candidates
    case = Case()
    case.read(stem, "%s.fc%d.axi" % (stem, fc))
    records, loose, model = run_variants(case, fc)
    frames_path = "%s.fc%d.frames" % (stem, fc)
    axi_path = "%s.fc%d.axi" % (stem, fc)
    header = "# expected output of %s, FIT_CANDIDATES %d, written by model/oot_model.py\n" % (os.path.basename(stem), fc)
    if arguments.check:
        scratch = tempfile.mkdtemp()
        write_frames(os.path.join(scratch, "check.frames"), records, loose, header)
        write_axi(os.path.join(scratch, "check.axi"), case.axi, header)
        same = True
        for mine, committed in (("check.frames", frames_path), ("check.axi", axi_path)):
            with open(os.path.join(scratch, mine)) as a, open(committed) as b:
                left = [l for l in a if not l.startswith("#")]
                right = [l for l in b if not l.startswith("#")]
                if left != right:
                    print("model: %s differs from the model's output" % committed)
                    same = False
        print("model: %s %s" % (stem, "matches" if same else "DIFFERS"))
        return 0 if same else 1
    write_frames(frames_path, records, loose, header)
    write_axi(axi_path, case.axi, header)
    print("model: wrote %s and %s (%d frames)" % (frames_path, axi_path, len(records)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
