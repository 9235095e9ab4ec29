#!/usr/bin/env python3
# Saola-OOT reference model tests

import argparse
import filecmp
import os
import random
import sys
import tempfile
from fractions import Fraction
from math import floor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))
import oot_model as m  # noqa: E402
import generate_cases as g  # noqa: E402

failures = []


def check(condition, message):
    print("  %s %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def exact_fit(points):
    # Least squares of time against u, in the units of the specification: S in quarter ticks per station
    # spacing (two units of u), A in ticks at u = 0.
    stations = sorted(points)
    n = len(stations)
    us = [Fraction(m.STATION_POSITION[s]) for s in stations]
    ts = [Fraction(points[s]) for s in stations]
    mean_u = sum(us) / n
    mean_t = sum(ts) / n
    slope = sum((u - mean_u) * (t - mean_t) for u, t in zip(us, ts)) / sum((u - mean_u) ** 2 for u in us)
    intercept = mean_t - slope * mean_u
    return floor(slope * 8), floor(intercept)


def test_fit(samples):
    print("line fit against an exact rational least-squares fit")
    generator = random.Random(5)
    subsets = [(0, 1, 2, 3), (1, 2, 3), (0, 2, 3), (0, 1, 3), (0, 1, 2)]
    for subset in subsets:
        wrong = 0
        corners = [-31, -30, -1, 0, 1, 14, 15]
        trials = [{s: corners[(i >> (3 * k)) % len(corners)] for k, s in enumerate(subset)} for i in range(400)]
        trials += [{s: generator.randint(-31, 15) for s in subset} for _ in range(samples)]
        for points in trials:
            if m.line_fit(points) != exact_fit(points):
                wrong += 1
        check(wrong == 0, "stations %s: %d of %d fits differ" % (subset, wrong, len(trials)))


def test_time_shift():
    print("time shift example of the specification")
    settings = m.Settings(m.default_settings_values())
    delay = settings.delay[2][3]
    check(delay == 40, "d(3,2) is 40 by default")
    check(100 + delay // 16 == 102, "R = 100 reads station 3 at word 102")
    slots = m.station_slots(m.make_word([(20, 8)]), 0, delay % 16)
    check(slots[0] == (True, 20, 0), "fine time 8 becomes 0 relative to crossing 100")
    slots = m.station_slots(0, m.make_word([(20, 8)]), delay % 16)
    check(slots[3] == (True, 20, -16), "the kept word lies one crossing earlier")


def frames_with_candidates(src, fit_candidates=2):
    case = src.case()
    model = m.Model(case, fit_candidates)
    records, loose, reads = model.run()
    return [(edge, value) for edge, value, mask, slot, start in records
            if value >> 64 == 1 and value >> 4 & ((1 << 48) - 1)], model


def decode(value):
    return {"partition": value >> 21 & 3, "strip": value >> 15 & 63, "code": value >> 9 & 63,
            "fine": value >> 5 & 15, "quality": value >> 2 & 7, "hypothesis": value & 3}


def test_r1_example():
    print("R1: a muon of crossing 100 with station 3 at word 102 gives one candidate in slot 100")
    src = g.Source("r1", seed=1)
    src.startup()
    src.hyp_muon(100, 0, 20, 0, 2)
    src.end_edge = src.edge(200)
    check(src.hits.get((3, 102)) == [(20, 8)], "station 3 hit is at word 102 with fine time 8")
    found, model = frames_with_candidates(src)
    check(len(found) == 1, "exactly one frame carries candidates (%d)" % len(found))
    if found:
        edge, value = found[0]
        first = decode(value >> 4 & 0xFFFFFF)
        check(value >> 52 & 0xFFF == 100, "the frame is that of crossing 100")
        check(edge == src.bc0_edge + 4 + 3 * (100 + 24), "the frame starts at edge E + 4 + 3 (X + FRAME_LATENCY)")
        check(first["hypothesis"] == 2 and first["code"] == 10, "hypothesis 2 with 1/beta code INV_BETA(2) = 10")
        check(first["fine"] == 0 and first["quality"] == 7, "fine time 0 and quality 7")
        check(value >> 28 & 0xFFFFFF == 0 and value & 1 == 0, "candidate 1 empty and no overflow")


def test_kept_word():
    print("a muon whose kept-word copy would land in crossing c - 2 is not reported in c - 1")
    src = g.Source("kept", seed=1)
    src.startup()
    src.hyp_muon(160, 2, 33, 14, 2)
    src.end_edge = src.edge(260)
    found, model = frames_with_candidates(src)
    crossings = [value >> 52 & 0xFFF for edge, value in found]
    check(crossings == [160], "only slot 160 carries the muon (%s)" % crossings)


def test_station_fault():
    print("station fault: a ready frame has it when a crossing that processed its slot ran without a station")
    src = g.Source("fault", seed=1)
    src.startup()
    src.end_edge = src.edge(80)
    case = src.case()
    model = m.Model(case, 2)
    records, loose, reads = model.run()
    first = min(i for i in range(len(model.crossings)) if all(model.enabled[s][i] for s in range(16)))
    counts = {model.crossings[i]["count"]: i for i in range(len(model.crossings)) if model.crossings[i]["aligned"]}
    ring = m.Settings(m.default_settings_values()).ring_latency
    ready = [(value >> 52 & 0xFFF, value >> 2 & 1) for edge, value, mask, slot, start in records if value >> 64 == 1]
    check(len(ready) > 0, "ready frames are sent (%d)" % len(ready))
    wrong = [x for x, fault in ready if fault != int(counts[x + ring] < first)]
    check(not wrong, "the bit follows the enables of core crossings X + RING_LATENCY and the next (wrong: %s)" % wrong)
    check(any(fault for x, fault in ready) and not all(fault for x, fault in ready),
          "the first ready frames have it and later ones do not")
    not_ready = [value for edge, value, mask, slot, start in records if value >> 64 == 2]
    check(not any(value >> 2 & 1 for value in not_ready), "frames sent not ready never have it")


def test_cut_frame():
    print("an alignment whose marker acts in a phase 0 still sends the frame in flight, for one cycle")
    src = g.Source("cut", seed=1)
    src.startup()
    src.bc0(src.edge(60) + 5)
    src.end_edge = src.edge(100)
    case = src.case()
    model = m.Model(case, 2)
    records, loose, reads = model.run()
    edges = [edge for edge, value, mask, slot, start in records]
    sampled = src.edge(60) + 5
    check(all(sampled + step in edges for step in (-3, 0, 3, 4)), "frames start at E - 3, E, E + 3 and then E + 4")
    check(sampled + 1 not in edges and sampled + 2 not in edges, "no frame starts at E + 1 or E + 2")


def test_marker_enable():
    print("station enable after a link reset: the marker's flag, two synchronizer flops, then W boundaries")
    for phase_ps in (2000, 10000, 18000):
        src = g.Source("marker_%d" % phase_ps, phase_ps=phase_ps, seed=1)
        src.startup()
        j = src.link_edge_of(100)
        src.link_reset(j, 0, 3000)
        src.link_reset(j + 2, 1, 3000)
        src.marker(j + 5)
        src.end_edge = src.edge(160)
        model = m.Model(src.case(), 2)
        model.run()
        flag = model.link_time(j + 6)
        start = model.crossing_at(flag + 2)
        window = model.crossings[start]["part"].enable_window()
        first = max(i for i in range(len(model.crossings)) if not model.enabled[0][i]) + 1
        check(first == start + window,
              "link phase %d ps: station 0 is enabled from crossing %d, W after the first boundary that sees "
              "the flag (%d)" % (phase_ps, start + window, first))


def test_must_fail():
    print("cases that must fail")
    src = g.Source("late_link", lag=5.5, seed=1)
    src.startup()
    src.random_traffic(30, 120, muons_per_crossing=0.8)
    src.end_edge = src.edge(200)
    try:
        frames_with_candidates(src)
        check(False, "a link lagging beyond the ring latency bound is refused")
    except m.SpecHazard as error:
        check(True, "a link lagging beyond the ring latency bound is refused (%s)" % error)
    src = g.Source("r1_wrong", seed=1)
    src.startup()
    src.hyp_muon(100, 0, 20, 0, 2)
    src.end_edge = src.edge(200)
    found, model = frames_with_candidates(src)
    check(not any(value >> 52 & 0xFFF == 101 for edge, value in found), "no candidate in slot 101 for the R1 muon")
    src = g.Source("short", seed=1)
    src.startup()
    src.read("STATUS", src.edge(100))
    src.end_edge = src.edge(50)
    g.CASES["short"] = lambda: src
    try:
        g.build("short", tempfile.mkdtemp(), verbose=False)
        check(False, "a case that ends before its last AXI command is refused")
    except m.CaseError as error:
        check(True, "a case that ends before its last AXI command is refused (%s)" % error)
    finally:
        del g.CASES["short"]
    roads = m.Settings(dict(m.default_settings_values(), **dict(g.ROADS_WRITES)))
    scenario = g.Scenario(roads, 0, 30)
    for station in range(4):
        scenario.put(station, 0, 30, 0, road=True)
    check(g.settle(scenario, 100, random.Random(1)) is None,
          "a road held in current words alone is refused, since the next crossing finds it again")


def ring_faults(src):
    # Ring monitor faults of every station, as (station, time) pairs, or the case's error.
    model = m.Model(src.case(), 2)
    try:
        model.run_control()
        model.run_core()
        model.run_link()
    except m.CaseError as error:
        return str(error)
    return [(station, begin) for station in range(16) for begin, end in model.ring_fault_spans[station]]


def link_source(name, stop=None, drift=None, stop_at=100):
    src = g.Source(name, seed=1)
    src.startup()
    if drift:
        src.link_drift(src.link_edge_of(50), drift)
        src.link_drift(src.link_edge_of(550), 0)
    if stop:
        src.link_stop(src.link_edge_of(stop_at), stop)
    src.end_edge = src.edge(650)
    return src


def test_ring_monitor():
    print("ring monitor: drift and missed link edges")
    check(ring_faults(link_source("missed", stop=1)) == [], "one missed link edge is no fault")
    stopped = link_source("stopped", stop=2)
    faults = ring_faults(stopped)
    last = stopped.link_time(stopped.link_edge_of(100))
    check(isinstance(faults, list) and len(faults) == 16 and all(abs(t - last - 2) < 1e-6 for _, t in faults),
          "two missed link edges are a stop on every station, dated two cycles after the last edge (%s)" %
          (faults if isinstance(faults, str) else len(faults)))
    check(ring_faults(link_source("slow", drift=40)) == [], "a drift of 2.4 core cycles (0.8 crossing) is no fault")
    check(ring_faults(link_source("slower", drift=60)) == [], "a drift of 3.6 core cycles, within four, is no fault")
    faults = ring_faults(link_source("fast", drift=40, stop=1, stop_at=560))
    check(isinstance(faults, list) and len(faults) == 16,
          "a drift of 2.4 core cycles and a missed edge, 5.4 in all, are a fault on every station")
    check(isinstance(ring_faults(link_source("open", drift=75)), str),
          "a drift that ends between 4 and 5 core cycles is refused, since the monitor's verdict is open")

    # Run eight link cycles of 498 ps, which land the words 23.5 core cycles early
    burst = link_source("burst")
    burst.link_drift(burst.link_edge_of(100), -24450)
    burst.link_drift(burst.link_edge_of(108), 0)
    faults = ring_faults(burst)
    second = burst.link_time(burst.link_edge_of(102))
    check(isinstance(faults, list) and len(faults) == 16 and all(abs(t - second + 4) < 1e-6 for _, t in faults),
          "a burst of eight short link cycles is a fault on every station, dated four cycles before the first "
          "word five cycles early (%s)" % (faults if isinstance(faults, str) else len(faults)))


def test_cases():
    print("committed cases against a fresh run of the generator")
    out = tempfile.mkdtemp()
    for name in sorted(g.CASES):
        g.build(name, out, verbose=False)
        for suffix in [".link", ".core"] + [".fc%d.%s" % (fc, kind) for fc in (1, 2, 3) for kind in ("frames", "axi")]:
            committed = os.path.join(ROOT, "tests", "cases", name + suffix)
            fresh = os.path.join(out, name + suffix)
            check(os.path.exists(committed) and filecmp.cmp(committed, fresh, shallow=False),
                  "%s%s is up to date" % (name, suffix))


def main():
    parser = argparse.ArgumentParser(description="Test the Saola-OOT reference model")
    parser.add_argument("--samples", type=int, default=20000, help="random fits per station set")
    parser.add_argument("--cases", action="store_true", help="also regenerate every case and compare (slow)")
    parser.add_argument("--bad", action="store_true", help="plant a wrong expectation to see the tests fail")
    arguments = parser.parse_args()
    if arguments.bad:
        original = m.line_fit
        m.line_fit = lambda points: (original(points)[0], original(points)[1] + (len(points) == 3))
        m.MONITOR_TOLERANCE = 2
    test_fit(arguments.samples)
    test_time_shift()
    test_r1_example()
    test_kept_word()
    test_station_fault()
    test_cut_frame()
    test_marker_enable()
    test_must_fail()
    test_ring_monitor()
    if arguments.cases:
        test_cases()
    if failures:
        print("model tests: %d FAILED" % len(failures))
        return 1
    print("model tests: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
