#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# instance name prefixes that the flow gives the cells it adds
CLASSES = [
    ("hold buffers", ("hold",)),
    ("repeaters and repair buffers", ("place", "wire", "rebuffer", "load_slew", "max_cap", "split", "clone", "input", "output")),
    ("clock buffers", ("clkbuf", "htree_", "delaybuf", "hclk_entry", "clock_leaf_delay", "clock_tile_delay")),
    ("tie cells", ("TIE",)),
    ("fill, tap and end cells", ("FILLER", "PHY_EDGE_ROW", "TAP_TAPCELL_ROW", "DECAP")),
]


def classify(name):
    if name.endswith("_reg") or name.startswith(("u_", "g_", "_")) or re.fullmatch(r"\\?\w+_reg\S*", name):
        return "synthesized"
    for label, prefixes in CLASSES:
        if name.startswith(prefixes):
            return label
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the same level")
    args = parser.parse_args()

    instance = re.compile(r"\s*(\w+)\s+(\\?\S+)\s*\(")
    counts = collections.Counter()
    unknown = []
    with open(args.netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            name = match.group(2).lstrip("\\")
            label = classify(name)
            if label is None:
                unknown.append(name)
            counts[label] += 1
    synthesized = 0
    with open(args.synth) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                synthesized += 1
    if unknown:
        print(f"{len(unknown)} instances of no known class, first {unknown[0]}", file=sys.stderr)
        return 1

    print(f"{'class':32} {'cells':>8}")
    print(f"{'synthesized netlist':32} {synthesized:8d}")
    for label in ["synthesized"] + [label for label, _ in CLASSES]:
        print(f"{label:32} {counts[label]:8d}")
    added = sum(counts[label] for label, _ in CLASSES[:3])
    print(f"{'added by the flow, logic':32} {added:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
