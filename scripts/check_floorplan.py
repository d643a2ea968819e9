#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import math
import re
from pathlib import Path
import sys

import checked_cell


def read_settings(paths, top):
    """Return the settings of the flow's files, leaving out those of another cell."""
    settings = {}
    origins = {}
    own = False
    for path in paths:
        found = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*export\s+(CFR_\w+)\s*=\s*(.*?)\s*$", line)
                if match:
                    found[match.group(1)] = match.group(2)
        if found.get("CFR_TOP", top) != top:
            print(f"Settings of {found['CFR_TOP']} in {path} left out")
            continue
        cell_file = found.get("CFR_TOP") == top
        own = own or cell_file

        # Stop on a setting that two files give differently, since the flow would take only one of them
        # The build includes the cell's settings right after the kit's, so the cell may override a kit setting.
        for name, value in found.items():
            if settings.get(name, value) != value:
                if cell_file and Path(origins[name]).name == "kit.mk":
                    print(f"Settings: {path} overrides {name} of {origins[name]} with {value}")
                else:
                    raise ValueError(f"{path} sets {name} to {value}, while an earlier file sets {settings[name]}")
            settings[name] = value
            origins[name] = path
    if not own:
        raise ValueError(f"no settings file sets CFR_TOP to {top}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "wires": []}
    text = open(path).read()
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    design["name"] = name.group(1) if name else None
    design["dbu"] = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [float(value) / design["dbu"] for value in die.groups()]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    design["rows"] = [[float(value) / design["dbu"] for value in row[:2]] + [int(row[2]), int(row[4]) / design["dbu"]] for row in rows]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, float(x) / design["dbu"], float(y) / design["dbu"], orient, status)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1).replace("\\", "")] = (match.group(2), None, None, None, "UNPLACED")
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, layer, x, y = match.groups()
            design["pins"][name.replace("\\", "")] = (layer, float(x) / design["dbu"], float(y) / design["dbu"])
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                box = [float(value) / design["dbu"] for value in match.groups()[1:]]
                design["blockages"].append(("SOFT" in match.group(1), box))
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        design["wires"] = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1))
    return design


def placed_box(component, sizes):
    master, x, y, orient, status = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synth-area", type=float, help="cell area of the first synthesis in um2")
    checked_cell.add_options(parser, "top", "unit_prefix")
    arguments = checked_cell.settle(parser.parse_args())
    prefix = arguments.unit_prefix

    try:
        settings = read_settings(arguments.settings, arguments.top)
    except ValueError as error:
        print(f"Error: {error}")
        return 1
    sizes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    if design["name"] != arguments.top:
        print(f"Error: {arguments.def_file} holds design {design['name']}, not the cell {arguments.top}")
        return 1
    faults = []

    def check(condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            faults.append(message)

    print(f"Checking {arguments.def_file}")
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    die_width = die_x2 - die_x1
    die_height = die_y2 - die_y1
    margin = float(settings["CFR_CORE_MARGIN"])
    core = [die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    components = design["components"]
    macros = {name: value for name, value in components.items() if value[0].startswith("fakeram")}
    cells = {name: value for name, value in components.items() if not value[0].startswith("fakeram")}

    # Outline
    aspect = float(settings["CFR_ASPECT"])
    check(abs(core_width / core_height - aspect) <= 0.02 * aspect,
          f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.3f} against {aspect}")

    # Utilization
    macro_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in macros.values())
    cell_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in cells.values() if value[0] in sizes)
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["CFR_UTILIZATION"])
    if arguments.synth_area:
        planned = 100 * (arguments.synth_area + macro_area) / (core_width * core_height)
        check(abs(planned - target) <= 2, f"planned utilization {planned:.1f}% against {target}%")
    check(utilization <= target + 16, f"placed utilization {utilization:.1f}%, at most {target + 16:.0f}%")

    # Macros
    expected = {"fakeram7_128x64": 2, "fakeram7_256x32": 2, "fakeram7_64x28": 1}
    for master, count in expected.items():
        found = sorted(name for name, value in macros.items() if value[0] == master)
        check(len(found) == count, f"{count} instances of {master}: {', '.join(found) or 'none'}")
    halo = float(settings["CFR_MACRO_HALO"])
    pin_halo = float(settings["CFR_MACRO_PIN_HALO"])
    boxes = {}
    for name, value in sorted(macros.items()):
        box = placed_box(value, sizes)
        boxes[name] = box
        check(value[3] in ("N", "FN"), f"{name} orientation {value[3]} is R0 (N) or MY (FN)")
        check(value[4] in ("FIXED", "FIRM"), f"{name} is fixed")
        check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
              f"{name} lies inside the core")
        on_grid = abs(round(box[1] / 0.048) * 0.048 - box[1]) < 1e-6 and abs(round(box[0] / 0.054) * 0.054 - box[0]) < 1e-6
        check(on_grid, f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is on the M4 track and site grid")
        pin_side = box[2] if value[3] == "FN" else box[0] - pin_halo
        blocked = any(soft and abs(blockage[0] - pin_side) < 1e-3 and blockage[1] <= box[1] + 1e-3 and blockage[3] >= box[3] - 1e-3
                      for soft, blockage in design["blockages"])
        check(blocked, f"{name} has a soft keep-out of {pin_halo} um on its pin side")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check(not overlaps(boxes[first], boxes[second]), f"{first} and {second} do not overlap")

    def macro_of(unit, master):
        for name, value in macros.items():
            if name.startswith(prefix + unit + ".") and value[0] == master:
                return name
        check(False, f"a {master} in {prefix}{unit}")
        return None

    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    delay_first = macro_of("u_dl1", "fakeram7_128x64")
    delay_second = macro_of("u_dl2", "fakeram7_128x64")
    kernel_first = macro_of("u_krn0", "fakeram7_256x32")
    kernel_second = macro_of("u_krn1", "fakeram7_256x32")
    lag = macro_of("u_lag", "fakeram7_64x28")
    if delay_first:
        box = boxes[delay_first]
        check(box[2] < middle_x and box[3] < middle_y and macros[delay_first][3] == "FN", "u_dl1 sits south-west, facing east")
    if delay_second:
        box = boxes[delay_second]
        check(box[0] > middle_x and box[3] < middle_y and macros[delay_second][3] == "N", "u_dl2 sits south-east, facing west")
    if kernel_first and kernel_second:
        first, second = boxes[kernel_first], boxes[kernel_second]
        check(first[1] - core[1] < 1 and second[1] - core[1] < 1, "kernels sit on the south edge")
        check(first[2] <= middle_x <= second[0], "kernels stand either side of the middle")
        check(second[0] - first[2] >= 20, f"kernels stand {second[0] - first[2]:.1f} um apart, at least 20")
        check(macros[kernel_first][3] == "FN" and macros[kernel_second][3] == "N", "kernels face each other")
    if lag:
        box = boxes[lag]
        centre_x = (box[0] + box[2]) / 2
        check(box[1] >= middle_y and abs(centre_x - middle_x) < 0.1 * core_width, "u_lag sits in the middle of the north half")

    # Keep-outs
    tap_masters = ("TAPCELL", "FILLER", "DECAP")
    intruders = []
    for name, value in cells.items():
        if value[1] is None or value[0] not in sizes or value[0].startswith(tap_masters):
            continue
        box = placed_box(value, sizes)
        for macro, macro_box in boxes.items():
            keep_out = [macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo]
            if overlaps(box, keep_out):
                intruders.append(f"{name} in the halo of {macro}")
    check(not intruders, f"no cell inside a macro halo of {halo} um" + (f" ({intruders[0]} and {len(intruders) - 1} more)" if intruders else ""))

    # Pins
    pins = design["pins"]
    sides = {"west": [], "east": [], "north": [], "south": []}
    for name, (layer, x, y) in pins.items():
        if abs(x - die_x1) < 0.5:
            sides["west"].append(name)
        elif abs(x - die_x2) < 0.5:
            sides["east"].append(name)
        elif abs(y - die_y2) < 0.5:
            sides["north"].append(name)
        elif abs(y - die_y1) < 0.5:
            sides["south"].append(name)
    rules = [("west", r"s_axis_", ("M4", "M6")), ("east", r"m_axis_", ("M4", "M6")),
             ("north", r"apb_|slot_strobe|dsp_clk|pclk|dsp_rst_n|presetn", ("M5", "M7")),
             ("south", r"scan_", ("M5", "M7"))]
    for side, pattern, layers in rules:
        wanted = [name for name in pins if re.match(pattern, name)]
        misplaced = [name for name in wanted if name not in sides[side] or pins[name][0] not in layers]
        check(wanted and not misplaced, f"{len(wanted)} pins {pattern} on the {side} edge on {'/'.join(layers)}"
              + (f" ({', '.join(misplaced[:3])} misplaced)" if misplaced else ""))
    for side, length, along in (("west", die_height, 2), ("east", die_height, 2)):
        spots = [pins[name][along] for name in sides[side]]
        if spots:
            check(min(spots) >= length / 4 and max(spots) <= 3 * length / 4, f"{side} pins lie over the middle half of the edge")
    unplaced = [name for name in pins if not any(name in members for members in sides.values())]
    check(not unplaced, "every pin is on an edge" + (f" ({', '.join(unplaced[:3])} not)" if unplaced else ""))
    if "dsp_clk" in pins:
        check(abs(pins["dsp_clk"][1] - (die_x1 + die_x2) / 2) <= 2 * float(settings["CFR_PIN_PITCH"]), "dsp_clk sits at the middle of the north edge")

    # Scan flops
    plain = [name for name, value in cells.items() if re.match(r"DFF", value[0])]
    scan = [name for name, value in cells.items() if value[0].startswith("SDF")]
    check(scan and not plain, f"{len(scan)} scan flops, {len(plain)} flops without scan" + (f" (such as {plain[0]})" if plain else ""))

    # Routing layers
    def level(layer):
        return int(layer[1:]) if re.match(r"M\d+$", layer) else 0
    lowest, highest = settings["CFR_SIGNAL_LAYERS"].split("-")
    check(level(lowest) >= 1 and level(highest) <= 7, f"signal layers {lowest} to {highest} lie within M1 to M7")
    high_pins = [name for name, value in pins.items() if level(value[0]) > 7]
    check(not high_pins, "no signal pin above M7")
    high_wires = [layer for layer in design["wires"] if level(layer) > 7]
    check(not high_wires, f"no signal wire above M7 ({len(design['wires'])} wire pieces read)")

    # Placement
    unplaced_cells = [name for name, value in cells.items() if value[1] is None]
    check(not unplaced_cells, f"every one of {len(cells)} cells is placed")

    if faults:
        print(f"Floorplan check FAILED: {len(faults)} faults")
        return 1
    print("Floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
