#!/usr/bin/env python3
"""Layers changed between two routed DEFs"""

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_wiring(path):
    """Return {(section, net): Counter of (layer, shape)} for the NETS and SPECIALNETS sections."""
    wiring = {}
    section = None
    with open(path) as handle:
        statement = []
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    wiring[(section, match.group(1))] = shapes(text)
    return wiring


def shapes(text):
    """Split a net's routing into shapes, each keyed by its layer."""
    found = Counter()
    for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", text)[1:]:
        tokens = segment.replace(";", " ").split()
        if not tokens:
            continue
        if tokens[0] == "RECT" and len(tokens) > 1:
            tokens = tokens[1:]
        layer = tokens[0]
        body = " ".join(token for token in tokens[1:] if not token.startswith("+"))
        points = re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)", body)
        via = [name for name in re.findall(r"\)\s+([A-Za-z]\w*)", body) if name not in ("RECT", "MASK", "VIRTUAL")]
        found[(layer, " ".join(points))] += 1
        for name in via:
            found[(via_layer(name), name + " " + " ".join(points))] += 1
    return found


def via_layer(name):
    match = re.search(r"(V\d|VIA\d)", name.upper())
    return match.group(1).replace("VIA", "V") if match else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"compare_layers: reading {args.before} and {args.after}", flush=True)
    before = read_wiring(args.before)
    after = read_wiring(args.after)
    if not before or not after:
        sys.exit("Error: no routed nets found in one of the DEFs")

    changed_nets = defaultdict(set)
    layer_shapes = Counter()
    for key in sorted(set(before) | set(after)):
        old = before.get(key, Counter())
        new = after.get(key, Counter())
        if old == new:
            continue
        difference = (old - new) + (new - old)
        for (layer, _), count in difference.items():
            changed_nets[layer].add(key)
            layer_shapes[layer] += count
    nets = sorted({key for keys in changed_nets.values() for key in keys})

    with open(args.report, "w") as out:
        out.write(f"nets_with_changed_wiring {len(nets)}\n")
        out.write(f"{'layer':<8} {'nets':>6} {'shapes':>8}\n")
        for layer in sorted(changed_nets):
            out.write(f"{layer:<8} {len(changed_nets[layer]):>6} {layer_shapes[layer]:>8}\n")
        out.write("\nnets\n")
        for section, net in nets:
            out.write(f"{section} {net}\n")
    print(open(args.report).read().split("\nnets\n")[0])
    special = [net for section, net in nets if section == "SPECIALNETS"]
    if special:
        print(f"compare_layers: supply wiring changed on {', '.join(special)}")


if __name__ == "__main__":
    main()
