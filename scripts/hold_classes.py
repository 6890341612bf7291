#!/usr/bin/env python3
# ==========================================================================
# hold_classes.py  Hold requirement by endpoint class, from path reports
# ==========================================================================

import argparse
import collections
import json
import re
import statistics
import sys


def group_of(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"\$_\w+$", "", name)
    return name


def analyse(check):
    source_clock = check.get("source_clock_path", [])
    data = check["source_path"]
    launch = source_clock[-1]["arrival"] if source_clock else data[0]["arrival"]
    target = check["target_clock_path"]
    capture = target[-1]["arrival"] if target else 0.0
    added = 0.0
    hold_cells = set()
    for before, point in zip(data, data[1:]):
        if point["instance"].startswith("hold"):
            added += point["arrival"] - before["arrival"]
            hold_cells.add(point["instance"])
    arrival = check["data_arrival_time"]
    required = check["required_time"]
    own = arrival - launch - added
    return {
        "slack": check["slack"] * 1e12,
        "need": (required - (arrival - added)) * 1e12,
        "skew": (capture - launch) * 1e12,
        "library": check["margin"] * 1e12,
        "crpr": check["crpr"] * 1e12,
        "own": own * 1e12,
        "added": added * 1e12,
        "cells": len(hold_cells),
        "start": check["startpoint"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()

    class_of = {}
    with open(f"{args.folder}/endpoints.tsv") as handle:
        for line in handle:
            kind, pin = line.rstrip("\n").split("\t")
            class_of[pin.replace("\\", "")] = kind
    with open(f"{args.folder}/paths_ff.json") as handle:
        checks = json.load(handle)["checks"]

    rows = collections.defaultdict(list)
    found = set()
    for check in checks:
        end = check["endpoint"]
        if end not in class_of:
            continue
        found.add(end)
        result = analyse(check)
        kind = class_of[end]
        if kind == "register":
            start = check["startpoint"]
            kind = "register from memory" if "u_macro" in start else "register"
        rows[kind].append((end, result))
    missing = set(p for p, k in class_of.items() if k != "output_port") - found
    if missing:
        print(f"hold_classes: {len(missing)} endpoints have no hold path in the report", file=sys.stderr)
        return 1

    print("Hold requirement at FF by endpoint class, in ps, over the endpoints that")
    print("hold buffers serve. need = required time minus arrival without the hold")
    print("buffers; skew = capture minus launch clock arrival; own = data delay")
    print("without the hold buffers.\n")
    header = f"{'class':<22} {'ends':>5} {'cells':>6} {'need':>6} {'max':>6} {'skew':>6} {'lib':>5} {'crpr':>6} {'own':>6} {'added':>6} {'slack':>6}"
    print(header)
    for kind, items in sorted(rows.items(), key=lambda item: -sum(r["cells"] for _, r in item[1])):
        values = [r for _, r in items]
        def mean(key):
            return statistics.fmean(r[key] for r in values)
        print(f"{kind:<22} {len(values):>5} {sum(r['cells'] for r in values):>6} {mean('need'):>6.1f} "
              f"{max(r['need'] for r in values):>6.1f} {mean('skew'):>6.1f} {mean('library'):>5.1f} "
              f"{mean('crpr'):>6.1f} {mean('own'):>6.1f} {mean('added'):>6.1f} {mean('slack'):>6.1f}")
    print("\nWorst and median endpoint of each class (need, skew, own, start)")
    for kind, items in sorted(rows.items()):
        ordered = sorted(items, key=lambda item: -item[1]["need"])
        for label, (end, r) in (("worst", ordered[0]), ("median", ordered[len(ordered) // 2])):
            print(f"{kind:<22} {label:<6} {r['need']:6.1f} {r['skew']:6.1f} {r['own']:6.1f}  {end}  <- {r['start']}")
    print("\nEndpoint groups by buffers served")
    groups = collections.Counter()
    for kind, items in rows.items():
        for end, r in items:
            groups[(kind, group_of(end))] += r["cells"]
    for (kind, group), count in groups.most_common(25):
        print(f"{count:6d}  {kind:<22} {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
