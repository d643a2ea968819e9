#!/usr/bin/env python3
"""Power by class"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

import checked_cell

HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload)")
HOLD = re.compile(r"^hold\d+$")
TIMING = re.compile(r"^(rebuffer|split|wire)\d+$")
SPARE = re.compile(r"^spare_g\d+_")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_GROUPS = {
    "u_pool": "registers u_pool",
    "u_pred1": "registers u_pred1, u_pred2",
    "u_pred2": "registers u_pred1, u_pred2",
    "u_clus1": "registers u_clus1, u_clus2",
    "u_clus2": "registers u_clus1, u_clus2",
}
ORDER = [
    "clock gates",
    "clock tree buffers",
    "registers u_pool",
    "registers u_pred1, u_pred2",
    "registers u_clus1, u_clus2",
    "registers other units",
    "hold repair buffers",
    "timing repair buffers",
    "predictors' logic",
    "other logic",
    "fill and tap cells",
]


class ReportError(Exception):
    pass


def read_cells(path, top):
    """Return the cell of every instance of a flat netlist, from its instance lines."""
    cells = {}
    modules = 0
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = HEADER.match(line)
            if match and match.group(1) == "module":
                modules += 1
                if match.group(2) != top:
                    raise ReportError(f"{path} holds module {match.group(2)}, not the cell {top}")
            elif match:
                name = match.group(2)
                if name in cells:
                    raise ReportError(f"{path} line {number}: instance {name} appears twice")
                cells[name] = match.group(1)
            elif line.strip() == "endmodule":
                ended = True
    if modules != 1 or not ended:
        state = "found" if ended else "missing"
        raise ReportError(f"{path}: not a complete flat netlist ({modules} modules, endmodule {state})")
    return cells


def read_power(path):
    handle = sys.stdin if path == "-" else open(path)
    path = "standard input" if path == "-" else path
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReportError(f"{path} line 1: columns {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ReportError(f"{path} line {number}: a power figure is not a number ({line.strip()})")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
                raise ReportError(f"{path} line {number}: total {values[3]} is not the sum of its parts")
            rows.append((fields[0], fields[1], values[3]))
    if not rows:
        raise ReportError(f"{path}: no instance rows")
    return rows


def classify(name, master, prefix):
    unit = checked_cell.unit_of(name, prefix)
    if master.startswith("fakeram"):
        return f"SRAM {name} ({master})"
    if master.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if HOLD.match(name):
        return "hold repair buffers"
    if TIMING.match(name):
        return "timing repair buffers"
    if SPARE.match(name):
        return "other logic"
    if REGISTER.match(master):
        return REGISTER_GROUPS.get(unit, "registers other units")
    if unit in ("u_pred1", "u_pred2"):
        return "predictors' logic"
    if PHYSICAL.match(master):
        return "fill and tap cells"
    return "other logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power per instance of the sign-off (tab separated), or - for standard input")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout, for the cell of each instance")
    parser.add_argument("--limits", help="the cell's limits, whose power.macro_mw gives each SRAM's fixed power")
    checked_cell.add_options(parser, "top", "unit_prefix")
    arguments = checked_cell.settle(parser.parse_args())

    try:
        # Read the netlist and the report
        print(f"Power classes: reading {arguments.netlist}", flush=True)
        cells = read_cells(arguments.netlist, arguments.top)
        print(f"Power classes: reading {arguments.instances}", flush=True)
        rows = read_power(arguments.instances)
        print(f"Power classes: {len(rows)} rows, {len(cells)} netlist instances", flush=True)

        # Match every row to its instance
        listed = set()
        for name, master, _ in rows:
            if name not in cells:
                raise ReportError(f"instance {name} of the power report is not in {arguments.netlist}")
            if cells[name] != master:
                raise ReportError(f"instance {name} is a {master} in the power report and a {cells[name]} in the netlist")
            listed.add(name)
        missing = sorted(set(cells) - listed)
        if missing:
            raise ReportError(f"{len(missing)} netlist instances, such as {missing[0]}, are not in the power report")
    except (ReportError, OSError) as error:
        print(f"Error: {error}")
        print("Power classes FAILED: the power report could not be read in full")
        return 1

    # Sum by class
    watts = defaultdict(float)
    counts = defaultdict(int)
    for name, master, total in rows:
        group = classify(name, master, arguments.unit_prefix)
        watts[group] += total
        counts[group] += 1
    srams = sorted(group for group in watts if group.startswith("SRAM "))
    registers = [group for group in ORDER if group.startswith("registers")]
    total = sum(watts.values())

    # Print the table
    print(f"{'class':<48} {'instances':>9} {'mW':>8} {'share':>7}")

    def line(label, count, value):
        print(f"{label:<48} {count:>9} {1e3 * value:>8.3f} {100 * value / total:>6.1f}%")

    for group in srams:
        line(group, counts[group], watts[group])
    line("SRAM macros", sum(counts[group] for group in srams), sum(watts[group] for group in srams))
    for group in ORDER:
        line(group, counts[group], watts[group])
        if group == registers[-1]:
            line("registers", sum(counts[name] for name in registers), sum(watts[name] for name in registers))
    print(f"{'total of the power report':<48} {len(rows):>9} {1e3 * total:>8.3f}")
    # Add each SRAM's fixed power from the limits
    if arguments.limits:
        with open(arguments.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        fixed = 0.0
        for name, master, _ in rows:
            if classify(name, master, arguments.unit_prefix).startswith("SRAM "):
                if master not in macro_mw:
                    print(f"Error: {arguments.limits} gives no power for the SRAM {master}")
                    print("Power classes FAILED: an SRAM has no fixed power")
                    return 1
                fixed += macro_mw[master]
        print(f"{'fixed SRAM power of the specification':<48} {'':>9} {fixed:>8.3f}")
        print(f"{'total with the fixed SRAM power':<48} {'':>9} {1e3 * total + fixed:>8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
