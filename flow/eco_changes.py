#!/usr/bin/env python3
"""Boxes of what an eco changed, from the DEF before and after it.

A component is changed when it is new or stands elsewhere or in another master, fill aside; a
net is changed when its connections or its wiring differ. Each changed component gives its cell
box and each changed net the box of its wiring, in microns, one "kind name x0 y0 x1 y1" a line.
The counts go to standard output.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def lef_sizes(paths):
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
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
                continue
            elif line.startswith("NETS "):
                section = "nets"
                continue
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                current = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = [stripped]
                elif current is not None:
                    nets[current].append(stripped)
    if units is None or not components or not nets:
        sys.exit(f"eco_changes: {path} has no units, components or nets")
    return units, components, nets


def wiring_box(lines):
    xs = []
    ys = []
    routed = False
    for line in lines:
        if "ROUTED" in line or line.startswith("NEW"):
            routed = True
        if not routed:
            continue
        last_x = last_y = None
        for x, y in POINT.findall(line):
            last_x = int(x) if x != "*" else last_x
            last_y = int(y) if y != "*" else last_y
            if last_x is not None and last_y is not None:
                xs.append(last_x)
                ys.append(last_y)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("output")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the masters' sizes")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    units, before_cells, before_nets = read_def(arguments.before)
    _, after_cells, after_nets = read_def(arguments.after)

    rows = []
    cells = 0
    for name, (master, x, y, orient) in sorted(after_cells.items()):
        if master.startswith("FILLER"):
            continue
        if before_cells.get(name) == (master, x, y, orient):
            continue
        if master not in sizes:
            sys.exit(f"eco_changes: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        rows.append(f"cell {name} {x / units:.3f} {y / units:.3f} {x / units + width:.3f} {y / units + height:.3f}")
        cells += 1
    nets = 0
    for name, lines in sorted(after_nets.items()):
        if before_nets.get(name) == lines:
            continue
        box = wiring_box(lines)
        if box is None:
            continue
        rows.append(f"net {name} " + " ".join(f"{value / units:.3f}" for value in box))
        nets += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"eco_changes: {cells} cells new, moved or resized, {nets} nets with new wiring")
    if cells == 0 and nets == 0:
        sys.exit("eco_changes: the two layouts do not differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
