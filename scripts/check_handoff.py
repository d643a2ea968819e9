#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys
from pathlib import Path

import checked_cell

MODES = ("func", "shift")
CORNERS = ("ss", "ff")

# Scan enable and periods of each mode's SDC
SCAN_ENABLE = {"func": "0", "shift": "1"}
PERIODS = {"func": {"dsp_clk": 1017.25, "pclk": 8000.0}, "shift": {"dsp_clk": 10000.0, "pclk": 10000.0}}

# Words of the sign-off command's SDC helper, which a hand-off SDC must not need
HELPER_WORDS = ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_arrival")


def read_liberty(path):
    """Return the library and cell names, the direction of every pin, the pins with timing groups and the smallest
    clock-to-output delay of each output."""
    text = Path(path).read_text()
    library = re.search(r'library\s*\(\s*"?([\w.]+)"?\s*\)', text)
    cell = re.search(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
    names = (library.group(1) if library else None, cell.group(1) if cell else None)
    directions = {}
    timed = set()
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
        if re.search(r"timing\s*\(\s*\)", body):
            timed.add(name)
        for arc in re.finditer(r"timing_type\s*:\s*rising_edge;(.*?)(?=timing\(\)|\Z)", body, re.S):
            for table in re.finditer(r"cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^)]*)\)", arc.group(1)):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", table.group(1))]
                if numbers:
                    delays[name] = min(delays.get(name, numbers[0]), min(numbers))
    return names, directions, timed, delays


def check_sdc(path, mode, periods):
    """Return the faults of one mode's SDC: a helper that it needs, or a clock or scan enable of the wrong mode."""
    faults = []
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split()
        if words[:1] == ["source"]:
            faults.append(f"{path.name} line {number} sources {words[1] if len(words) > 1 else 'a file'}")
        for word in HELPER_WORDS:
            if word in line:
                faults.append(f"{path.name} line {number} names {word}")
    for clock, period in periods[mode].items():
        found = re.search(rf"create_clock -name {clock} -period ([\d.]+)", text)
        if not found or abs(float(found.group(1)) - period) > 0.01:
            faults.append(f"{path.name} does not create {clock} at {period} ps")
    found = re.search(r"set_case_analysis (\d) \[get_ports \{?scan_en\}?\]", text)
    if not found or found.group(1) != SCAN_ENABLE[mode]:
        faults.append(f"{path.name} does not hold scan_en at {SCAN_ENABLE[mode]}")
    return faults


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
    parser.add_argument("--dsp-period", type=float, default=PERIODS["func"]["dsp_clk"],
                        help="functional dsp_clk period of the cell in ps")
    checked_cell.add_options(parser, "top")
    options = checked_cell.settle(parser.parse_args())
    folder = Path(options.folder)
    top = options.top
    errors = []
    periods = {"func": dict(PERIODS["func"], dsp_clk=options.dsp_period), "shift": PERIODS["shift"]}

    # Name the views after the cell
    liberty = tuple(f"{top}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS)
    views = (f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_ss.spef", f"{top}_ff.spef")
    views += tuple(f"{top}_{mode}.sdc" for mode in MODES) + liberty

    # Find every view
    print(f"Checking the hand-off views of {top} in {folder}")
    for name in views:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            errors.append(f"{name} is missing or empty")
    if errors:
        for error in errors:
            print(f"Error: {error}")
        print("Hand-off check FAILED")
        return 1

    # Compare the ports of every view
    models = {name: read_liberty(folder / name) for name in liberty}
    lef_pins, lef_supplies = read_lef_pins(folder / f"{top}.lef")
    verilog_ports = read_verilog_ports(folder / f"{top}.v")
    reference_name = liberty[0]
    reference = set(models[reference_name][1])
    print(f"Ports: {len(reference)} in {reference_name}, {len(lef_pins)} in the LEF, {len(verilog_ports)} in the netlist")
    if not reference:
        errors.append(f"{reference_name} has no pins")
    if lef_supplies != {"VDD", "VSS"}:
        errors.append(f"the LEF supply pins are {sorted(lef_supplies)}, not VDD and VSS")
    others = [(name, set(models[name][1])) for name in liberty[1:]] + [("LEF", lef_pins), ("netlist", verilog_ports)]
    for label, names in others:
        if names != reference:
            missing = sorted(reference - names)[:5]
            extra = sorted(names - reference)[:5]
            errors.append(f"the ports of {label} differ from {reference_name} (missing {missing}, extra {extra})")

    # Check each model's names
    for name, ((library, cell_name), _, _, _) in models.items():
        if library != Path(name).stem or cell_name != top:
            errors.append(f"{name} holds library {library} and cell {cell_name}, not {Path(name).stem} and {top}")

    # Check the scan ports of each mode
    # func cuts the scan ports, so its models hold no arc on them, and shift times every one.
    for mode in MODES:
        for corner in CORNERS:
            name = f"{top}_{mode}_{corner}.lib"
            _, directions, timed, _ = models[name]
            scan = sorted(pin for pin in directions if pin.startswith(("scan_in[", "scan_out[")))
            if not scan:
                errors.append(f"{name} has no scan ports")
            with_arcs = [pin for pin in scan if pin in timed]
            without_arcs = [pin for pin in scan if pin not in timed]
            if mode == "func" and with_arcs:
                errors.append(f"{name}: {len(with_arcs)} scan ports have arcs, such as {with_arcs[0]}")
            if mode == "shift" and without_arcs:
                errors.append(f"{name}: {len(without_arcs)} scan ports have no arc, such as {without_arcs[0]}")
            print(f"Scan ports in {name}: {len(with_arcs)} of {len(scan)} with arcs")

    # Read each mode's SDC as plain values
    for mode in MODES:
        faults = check_sdc(folder / f"{top}_{mode}.sdc", mode, periods)
        errors += faults
        print(f"SDC of {mode}: {'plain, sources nothing' if not faults else f'{len(faults)} fault(s)'}")

    # Compare clock-to-output delays between the corners
    # A fast view written with the slow corner loaded repeats the slow delays, which hides hold misses above.
    for mode in MODES:
        _, slow_directions, _, slow_delays = models[f"{top}_{mode}_ss.lib"]
        _, _, _, fast_delays = models[f"{top}_{mode}_ff.lib"]
        outputs = sorted(name for name, direction in slow_directions.items() if direction == "output" and name in slow_delays)
        if not outputs:
            errors.append(f"no output of {top}_{mode}_ss.lib has a clock-to-output arc")
        worst = None
        for name in outputs:
            if name not in fast_delays:
                errors.append(f"{name} has no clock-to-output arc in {top}_{mode}_ff.lib")
                continue
            ratio = slow_delays[name] / fast_delays[name] if fast_delays[name] > 0 else float("inf")
            if worst is None or ratio < worst[0]:
                worst = (ratio, name)
            if ratio < options.min_ratio:
                errors.append(f"{mode} {name}: clock-to-output {slow_delays[name]:.1f} ps slow against "
                              f"{fast_delays[name]:.1f} ps fast, ratio {ratio:.2f} below {options.min_ratio}")
        if worst:
            print(f"Clock-to-output of {mode}: {len(outputs)} outputs, smallest slow to fast ratio {worst[0]:.2f} on {worst[1]}")

    for error in errors[:20]:
        print(f"Error: {error}")
    if errors:
        print(f"Hand-off check FAILED, {len(errors)} error(s)")
        return 1
    print("Hand-off check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
