#!/usr/bin/env python3
"""Judge the report of the antenna check (tests/antenna/run.sh): list every marker with its ratio and fail on any.

A marker's figure is the cumulative ratio of its rule: sum_m1_m2 for Ant.b_Metal2, sum_v1_v2 for Ant.d_Via2 and so
on, as the deck names them; the kit's limit comes with the rule's description. A gate shape (one for each transistor)
flagged at several levels is listed once, at its highest ratio.
"""
import re
import sys

import klayout.rdb as rdb


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: judge.py REPORT.lyrdb")
    report = rdb.ReportDatabase("")
    try:
        report.load(sys.argv[1])
    except Exception as error:  # an unreadable report is a failure, never a pass
        print("ANTENNA FAIL could not read %s: %s" % (sys.argv[1], error))
        return 1
    categories = {c.rdb_id(): c for c in report.each_category()}
    if not any(name.startswith("Ant.") for name in (c.name() for c in categories.values())):
        print("ANTENNA FAIL the report has no antenna rules")
        return 1
    gates = {}
    counts = {}
    for item in report.each_item():
        category = categories[item.category_id()]
        rule = category.name()
        counts[rule] = counts.get(rule, 0) + 1
        shape = None
        values = {}
        for value in item.each_value():
            text = value.to_s()
            if text.startswith("polygon:") or text.startswith("box:"):
                shape = text.split(":", 1)[1].strip()
            elif value.tag_id:
                try:
                    values[report.tag_name(value.tag_id)] = float(text.split(":", 1)[1])
                except (ValueError, IndexError):
                    print("ANTENNA FAIL unparsed value '%s' in %s" % (text, rule))
                    return 1
        if shape is None:
            print("ANTENNA FAIL a marker of %s has no shape" % rule)
            return 1
        # The rule's cumulative figure: the largest sum_* value, else the largest value
        sums = [v for k, v in values.items() if k.startswith("sum_")]
        figure = max(sums or list(values.values()) or [float("nan")])
        limit = re.search(r"= *([0-9]+(?:\.[0-9]+)?)", category.description)
        key = (item.cell_id(), shape)
        if key not in gates or figure > gates[key][1]:
            gates[key] = (rule, figure, limit.group(1) if limit else "?", report.cell_by_id(item.cell_id()).name())
    for rule in sorted(counts):
        print("antenna: %-18s %d markers" % (rule, counts[rule]))
    for (cell_id, shape), (rule, figure, limit, cell) in sorted(gates.items(), key=lambda g: -g[1][1]):
        print("antenna: gate shape %s in %s: %s ratio %.1f (limit %s)" % (shape, cell, rule, figure, limit))
    if gates:
        print("ANTENNA FAIL %d gate shapes over the limit" % len(gates))
        return 1
    print("ANTENNA PASS 0 markers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
