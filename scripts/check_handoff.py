#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys
from pathlib import Path

VIEWS = ("cfr.gds", "cfr.lef", "cfr.v", "cfr.sdc", "cfr_ss.lib", "cfr_ff.lib", "cfr_ss.spef", "cfr_ff.spef")


def read_liberty(path):
    """Return the direction of every pin and the smallest clock-to-output delay of each output."""
    text = Path(path).read_text()
    directions = {}
    delays = {}
    for match in re.finditer(r'(?<![\w])pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[match.end():position]
        found = re.search(r"direction\s*:\s*(\w+)", body)
        directions[name] = found.group(1) if found else None
        for arc in re.finditer(r"timing_type\s*:\s*rising_edge;(.*?)(?=timing\(\)|\Z)", body, re.S):
            for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^)]*)\)", arc.group(1)):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", table.group(1))]
                if numbers:
                    delays[name] = min(delays.get(name, numbers[0]), min(numbers))
    return directions, delays


def read_lef_pins(path):
    """Return the signal pins and the supply pins of the abstract."""
    signals = set()
    supplies = set()
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name = words[1]
            signals.add(name)
        elif name and words[:1] == ["USE"] and words[1:2] in (["POWER"], ["GROUND"]):
            signals.discard(name)
            supplies.add(name)
        elif words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return signals, supplies


def read_verilog_ports(path):
    """Return the bit names of the top module's ports, declared ahead of its first wire."""
    ports = set()
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["wire"] or words[:1] == ["endmodule"]:
            break
        if words[:1] not in (["input"], ["output"], ["inout"]):
            continue
        width = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
        for name in words[2:] if width else words[1:]:
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder that make handoff writes")
    parser.add_argument("--min-ratio", type=float, default=1.2,
                        help="smallest ratio of slow to fast clock-to-output delay")
    options = parser.parse_args()
    folder = Path(options.folder)
    errors = []

    # Find every view
    print(f"Checking the hand-off views in {folder}")
    for name in VIEWS:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            errors.append(f"{name} is missing or empty")
    if errors:
        for error in errors:
            print(f"Error: {error}")
        print("Hand-off check FAILED")
        return 1

    # Compare the ports of every view
    slow_directions, slow_delays = read_liberty(folder / "cfr_ss.lib")
    fast_directions, fast_delays = read_liberty(folder / "cfr_ff.lib")
    lef_pins, lef_supplies = read_lef_pins(folder / "cfr.lef")
    verilog_ports = read_verilog_ports(folder / "cfr.v")
    print(f"Ports: {len(slow_directions)} in the slow Liberty, {len(fast_directions)} in the fast, "
          f"{len(lef_pins)} in the LEF, {len(verilog_ports)} in the netlist")
    if lef_supplies != {"VDD", "VSS"}:
        errors.append(f"the LEF supply pins are {sorted(lef_supplies)}, not VDD and VSS")
    reference = set(slow_directions)
    for label, names in (("fast Liberty", set(fast_directions)), ("LEF", lef_pins), ("netlist", verilog_ports)):
        if names != reference:
            missing = sorted(reference - names)[:5]
            extra = sorted(names - reference)[:5]
            errors.append(f"the {label} ports differ from the slow Liberty (missing {missing}, extra {extra})")
    if not reference:
        errors.append("the slow Liberty has no pins")

    # Compare clock-to-output delays between the corners
    # A fast view written with the slow corner loaded repeats the slow delays, which hides hold misses above.
    outputs = sorted(name for name, direction in slow_directions.items() if direction == "output" and name in slow_delays)
    if not outputs:
        errors.append("no output of the slow Liberty has a clock-to-output arc")
    worst = None
    for name in outputs:
        if name not in fast_delays:
            errors.append(f"{name} has no clock-to-output arc in the fast Liberty")
            continue
        ratio = slow_delays[name] / fast_delays[name] if fast_delays[name] > 0 else float("inf")
        if worst is None or ratio < worst[0]:
            worst = (ratio, name)
        if ratio < options.min_ratio:
            errors.append(f"{name}: clock-to-output {slow_delays[name]:.1f} ps slow against {fast_delays[name]:.1f} ps fast, "
                          f"ratio {ratio:.2f} below {options.min_ratio}")
    if worst:
        print(f"Clock-to-output: {len(outputs)} outputs, smallest slow to fast ratio {worst[0]:.2f} on {worst[1]}")

    for error in errors[:20]:
        print(f"Error: {error}")
    if errors:
        print(f"Hand-off check FAILED, {len(errors)} error(s)")
        return 1
    print("Hand-off check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
