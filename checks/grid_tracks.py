#!/usr/bin/env python3
"""Counts the routing tracks that the supply grid of a streamed pdn stage takes on M2 to M7."""

import argparse
import re
import sys

import klayout.db as db

# GDS layer, preferred direction, minimum width and spacing (technology LEF)
LAYERS = {"M2": (20, "H", 0.018, 0.018), "M3": (30, "V", 0.018, 0.018), "M4": (40, "H", 0.024, 0.024),
          "M5": (50, "V", 0.024, 0.024), "M6": (60, "H", 0.032, 0.032), "M7": (70, "V", 0.032, 0.032)}


def tracks(def_file):
    found = {}
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                found.setdefault(layer, {}).setdefault(axis, []).append((int(start), int(count), int(step)))
            elif line.startswith("COMPONENTS"):
                break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--design", default="goppingen_msd")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.design)
    if top is None:
        sys.exit(f"grid_tracks: no cell {arguments.design}")

    # only the grid's own wires and vias count, not the cells' layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    top.flatten(True)

    def_units = 1000
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                def_units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    scale = layout.dbu * def_units
    grid = tracks(arguments.def_file)

    with open(arguments.def_file) as handle:
        text = handle.read(200000)
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    margin = 2160
    core = db.Box(*(round(value / scale) for value in (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)))

    print("layer\tdirection\ttracks\ttaken\tshare_pct")
    for name, (number, direction, width, spacing) in LAYERS.items():
        index = layout.find_layer(number, 0)
        region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        region.merge()
        reach = round((spacing + width / 2) / layout.dbu) - 1
        axis = "Y" if direction == "H" else "X"
        coordinates = sorted({round((start + position * step) / scale)
                              for start, count, step in grid[name][axis] for position in range(count)})
        lines = db.Edges()
        total = 0
        for coordinate in coordinates:
            if direction == "H" and core.bottom <= coordinate <= core.top:
                lines.insert(db.Edge(core.left, coordinate, core.right, coordinate))
                total += 1
            elif direction == "V" and core.left <= coordinate <= core.right:
                lines.insert(db.Edge(coordinate, core.bottom, coordinate, core.top))
                total += 1
        blocked = region.sized(0, reach) if direction == "H" else region.sized(reach, 0)
        length = core.width() if direction == "H" else core.height()
        taken = lines.inside_part(blocked).length() / length
        print(f"{name}\t{direction}\t{total}\t{taken:.1f}\t{100 * taken / total:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
