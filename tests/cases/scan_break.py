#!/usr/bin/env python3
"""Copy of a netlist with one scan chain link broken"""

import argparse
import json
import os
import re


def instance_span(text, name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if match is None:
        raise SystemExit("scan break: instance %s not found" % name)
    return match.start(), text.index(";", match.end())


def si_connection(text, span):
    match = re.compile(r"\.SI\((.*?)\)\s*[,)]", re.S).search(text, span[0], span[1] + 1)
    if match is None:
        raise SystemExit("scan break: no SI pin in %s" % text[span[0]:span[0] + 80].strip())
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains traced on the good netlist (JSON)")
    parser.add_argument("output")
    parser.add_argument("chain", nargs="?", type=int, default=3)
    args = parser.parse_args()

    with open(args.chains) as handle:
        flops = json.load(handle)["chains"][args.chain]["flops"]
    if len(flops) < 4:
        raise SystemExit("scan break: chain %d has only %d flops at this level" % (args.chain, len(flops)))

    # The middle flop takes its SI from the net that feeds the flop before it,
    # so that flop drops out and the chain shifts one flop short and with the
    # opposite polarity.
    victim = flops[len(flops) // 2]
    previous = flops[len(flops) // 2 - 1]
    with open(args.netlist) as handle:
        text = handle.read()
    source = si_connection(text, instance_span(text, previous)).group(1)
    target = si_connection(text, instance_span(text, victim))
    text = text[:target.start(1)] + source + text[target.end(1):]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print("scan break: chain %d, %s now shifts from the SI net of %s (%s)" % (
        args.chain, victim, previous, source.strip()))


if __name__ == "__main__":
    main()
