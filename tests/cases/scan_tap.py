#!/usr/bin/env python3
"""Copy of a netlist with a functional load on a chain net that must carry only the chain

A two-input NAND gate is hung on the net that feeds the first flop of the
chain given, where the net comes from the level's scan input port. The scan
shift simulation's trace must refuse the copy.
"""

import argparse
import json
import os
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains traced on the good netlist (JSON)")
    parser.add_argument("output")
    parser.add_argument("chain", nargs="?", type=int, default=3)
    args = parser.parse_args()

    with open(args.chains) as handle:
        flops = json.load(handle)["chains"][args.chain]["flops"]
    if not flops:
        raise SystemExit("scan tap: chain %d has no flop at this level" % args.chain)
    with open(args.netlist) as handle:
        text = handle.read()

    first = re.search(r"\s\\?" + re.escape(flops[0]) + r"\s*\(", text)
    if first is None:
        raise SystemExit("scan tap: instance %s not found" % flops[0])
    end = text.index(";", first.end())
    si = re.compile(r"\.SI\((.*?)\)\s*[,)]", re.S).search(text, first.start(), end + 1)
    if si is None:
        raise SystemExit("scan tap: no SI pin in %s" % flops[0])
    net = si.group(1).strip()

    # The gate goes into the module that holds the flop, before its endmodule
    close = text.index("endmodule", end)
    gate = ("  wire scan_tap_y;\n"
            "  NAND2x1_ASAP7_75t_R scan_tap_load (.A(%s), .B(%s), .Y(scan_tap_y));\n" % (net, net))
    text = text[:close] + gate + text[close:]

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print("scan tap: %s on %s, the SI of %s (chain %d)" % ("scan_tap_load", net, flops[0], args.chain))


if __name__ == "__main__":
    main()
