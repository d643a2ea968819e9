#!/usr/bin/env python3
"""Liberty model check"""

import argparse
import math
import re
import sys
from pathlib import Path

# Largest difference allowed between the block and its model, for every port's setup and hold slack
# Greenstone-CFR integration notes, section Checking the models, derives it from the model's simplifications.
TOLERANCE_PS = 8.0

HEADER = ["port", "direction", "setup_ps", "hold_ps", "note"]
NOTES = {"-", "bound", "sram", "bound,sram"}


class FigureError(Exception):
    pass


def read_figures(path):
    """Return {port: (direction, setup, hold, note)} from one session's figure file."""
    if not path.is_file() or path.stat().st_size == 0:
        raise FigureError(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise FigureError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 5 or words[1] not in ("input", "output") or words[4] not in NOTES:
            raise FigureError(f"{path} line {number}: cannot read '{line}'")
        try:
            setup, hold = (math.inf if word == "INF" else float(word) for word in words[2:4])
        except ValueError:
            raise FigureError(f"{path} line {number}: cannot read '{line}'") from None
        if words[0] in figures:
            raise FigureError(f"{path} line {number}: {words[0]} is given twice")
        figures[words[0]] = (words[1], setup, hold, words[4])
    if not figures:
        raise FigureError(f"{path} holds no port")
    return figures


def group_name(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def show(value):
    return "INF" if math.isinf(value) else f"{value:.1f}"


def compare_view(view, block, model, tolerance):
    """Print the view's table and return its errors, rows and largest difference."""
    errors = []
    rows = []
    largest = (0.0, "", "")
    for port in sorted(set(block) - set(model)):
        errors.append(f"{view} {port}: missing from the model's figures")
    for port in sorted(set(model) - set(block)):
        errors.append(f"{view} {port}: in the model but not in the block")

    groups = {}
    for port in sorted(set(block) & set(model)):
        direction, block_setup, block_hold, note = block[port]
        _, model_setup, model_hold, _ = model[port]
        differences = []
        for check, block_value, model_value in (("setup", block_setup, model_setup), ("hold", block_hold, model_hold)):
            if math.isinf(block_value) and math.isinf(model_value):
                differences.append(None)
                continue
            if math.isinf(model_value):
                errors.append(f"{view} {port}: {check} slack {block_value:.1f} ps in the block, but no {check} arc in the model")
                differences.append(None)
                continue
            if math.isinf(block_value):
                errors.append(f"{view} {port}: {check} arc in the model ({model_value:.1f} ps), but no timed path in the block")
                differences.append(None)
                continue
            difference = model_value - block_value
            differences.append(difference)
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, check)
            if abs(difference) > tolerance:
                errors.append(f"{view} {port}: {check} slack {model_value:.1f} ps in the model against {block_value:.1f} ps in "
                              f"the block, {difference:+.1f} ps, beyond {tolerance:.1f} ps")
        rows.append((view, port, direction, block_setup, model_setup, block_hold, model_hold, note))
        groups.setdefault(group_name(port), []).append((block[port], model[port], differences))

    # Print one line per port or bus, with its worst slacks and largest differences
    timed = sum(1 for port in block if not (math.isinf(block[port][1]) and math.isinf(block[port][2])))
    print(f"\n{view}: {len(block)} ports, {timed} timed in the block")
    print(f"  {'ports':<16} {'bits':>4}  {'setup block':>11} {'model':>9} {'diff':>6}  {'hold block':>10} {'model':>9} {'diff':>6}  note")
    for name, members in groups.items():
        cells = []
        for index in (0, 1):
            block_worst = min(member[0][1 + index] for member in members)
            model_worst = min(member[1][1 + index] for member in members)
            found = [member[2][index] for member in members if member[2][index] is not None]
            difference = max(found, key=abs) if found else None
            cells += [show(block_worst), show(model_worst), "-" if difference is None else f"{difference:+.1f}"]
        notes = {member[0][3] for member in members} - {"-"}
        note = ", ".join(sorted("estimate (SRAM)" if "sram" in item else "bound" for item in notes))
        print(f"  {name:<16} {len(members):>4}  {cells[0]:>11} {cells[1]:>9} {cells[2]:>6}  {cells[3]:>10} {cells[4]:>9} {cells[5]:>6}  {note}")
    return errors, rows, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the figure files, VIEW_block.txt and VIEW_model.txt")
    parser.add_argument("--views", nargs="+", required=True, help="views to compare, such as func_ss")
    options = parser.parse_args()
    folder = Path(options.folder)
    print(f"Comparing the models with the block in {folder}, {TOLERANCE_PS:.1f} ps allowed")

    errors = []
    rows = []
    largest = (0.0, "", "", "")
    for view in options.views:
        try:
            block = read_figures(folder / f"{view}_block.txt")
            model = read_figures(folder / f"{view}_model.txt")
        except FigureError as error:
            errors.append(str(error))
            continue
        view_errors, view_rows, (difference, port, check) = compare_view(view, block, model, TOLERANCE_PS)
        errors += view_errors
        rows += view_rows
        if port and abs(difference) >= abs(largest[0]):
            largest = (difference, view, port, check)

    # Keep every port's figures beside the sessions' files
    with open(folder / "ports.txt", "w") as table:
        table.write("view port direction setup_block setup_model hold_block hold_model note\n")
        for row in rows:
            table.write(" ".join(show(item) if isinstance(item, float) else item for item in row) + "\n")

    print()
    estimates = sum(1 for row in rows if "sram" in row[-1])
    if estimates:
        print(f"Note: {estimates} port figures pass through an SRAM, whose Liberty view is typical only, so they are estimates")
    for error in errors[:40]:
        print(f"Error: {error}")
    if len(errors) > 40:
        print(f"Error: {len(errors) - 40} more")
    if errors or not rows:
        print(f"Model check FAILED, {len(errors)} error(s)")
        return 1
    difference, view, port, check = largest
    print(f"Model check PASSED: {len(options.views)} views, {len(rows)} ports, every difference within {TOLERANCE_PS:.1f} ps, "
          f"largest {difference:+.1f} ps ({view} {port} {check})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
