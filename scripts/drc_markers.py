#!/usr/bin/env python3
"""Where the detailed router's violations stand: counts by rule, layer, place and source."""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$")


def fail(message):
    print(f"drc_markers: FAIL, {message}")
    sys.exit(1)


def read_markers(path):
    markers = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1).strip(), "sources": [], "box": None}
                markers.append(current)
                continue

            if current is None:
                fail(f"{path}:{number}: line before the first marker: {line}")

            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue

            match = BOX.match(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                current["box"] = ((x1 + x2) / 2, (y1 + y2) / 2)
                current["layer"] = match.group(5)
                continue

            fail(f"{path}:{number}: unparsed line: {line}")

    for marker in markers:
        if marker["box"] is None:
            fail(f"{path}: a {marker['type']} marker has no box")
    return markers


def parse_region(text):
    name, _, box = text.partition("=")
    values = [float(value) for value in box.split(",")]
    if not name or len(values) != 4:
        raise argparse.ArgumentTypeError(f"region {text} is not NAME=X1,Y1,X2,Y2")
    return name, values


def show(title, counter, total, limit=12):
    print(f"\n{title}")
    for key, count in counter.most_common(limit):
        print(f"  {str(key):40s} {count:8d} {100.0 * count / total:6.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="detailed_route -output_drc report")
    parser.add_argument("--bin", type=float, default=25.0, help="bin size in um")
    parser.add_argument("--region", type=parse_region, action="append", default=[],
                        help="named box NAME=X1,Y1,X2,Y2 in um, first match wins")
    args = parser.parse_args()

    markers = read_markers(args.report)
    total = len(markers)
    print(f"{args.report}: {total} markers")
    if total == 0:
        return

    # Counts by rule, layer and bin
    show("rule", collections.Counter(marker["type"] for marker in markers), total)
    show("layer", collections.Counter(marker["layer"] for marker in markers), total)
    show(f"x bin ({args.bin:g} um)", collections.Counter(
        int(marker["box"][0] // args.bin) * args.bin for marker in markers), total, 40)
    show(f"y bin ({args.bin:g} um)", collections.Counter(
        int(marker["box"][1] // args.bin) * args.bin for marker in markers), total, 20)

    # Named regions
    if args.region:
        regions = collections.Counter()
        for marker in markers:
            x, y = marker["box"]
            name = next((name for name, (x1, y1, x2, y2) in args.region
                         if x1 <= x <= x2 and y1 <= y <= y2), "elsewhere")
            regions[name] += 1
        show("region", regions, total, 40)

    # Source instances and nets
    instances = collections.Counter()
    nets = collections.Counter()
    for marker in markers:
        for source in marker["sources"]:
            kind, _, name = source.partition(":")
            if kind == "inst":
                instances[name.split("/")[0]] += 1
            elif kind == "net":
                nets[name] += 1
    show("instance sources", instances, total)
    show("net sources", nets, total)


if __name__ == "__main__":
    main()
