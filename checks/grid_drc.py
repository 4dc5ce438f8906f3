#!/usr/bin/env python3
"""Runs the kit's DRC deck on the supply grid above M3 of a streamed pdn stage (flow/gds.py)."""

import argparse
import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# M4 to M9 and V4 to V8, by GDS layer number
GRID_LAYERS = (40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90)

# Sign-off leaves these rules unjudged, since stock blocks break them too (run 16). They are
# counted and printed, but do not fail the grid.
STOCK_RULES = ("V4.M5.AUX.2", "V5.M6.AUX.2", "V7.M8.AUX.2", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--cores", default="0-3", help="CPU list for taskset")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    # The rails, followpin vias and cell layouts below M4 are left out: they are unchanged by the
    # grid's upper layers, and the deck's M1 to V3 rules take most of an hour on them.
    layout = db.Layout()
    layout.read(arguments.gds)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in GRID_LAYERS or info.datatype != 0:
            layout.clear_layer(index)
    # Flattened, as sign-off reads it. In a hierarchical run the via cells are checked against
    # their own pads alone, which gives enclosure markers that the straps around them do not.
    for cell in layout.top_cells():
        cell.flatten(True)
    trimmed = os.path.join(arguments.output, "grid.gds")
    layout.write(trimmed)

    deck = os.path.join(arguments.flow_home, "platforms", "asap7", "drc", "asap7.lydrc")
    report = os.path.join(arguments.output, "grid.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(arguments.output, "drc.log"), "w") as log:
        status = subprocess.run(["taskset", "-c", arguments.cores, "klayout", "-b", "-r", deck,
                                 "-rd", f"in_gds={os.path.abspath(trimmed)}", "-rd", f"report_file={os.path.abspath(report)}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    if status != 0 or not os.path.isfile(report):
        print(f"grid_drc: FAIL, the deck stopped (exit {status}), see {arguments.output}/drc.log")
        return 1

    counts = collections.Counter()
    items = ElementTree.parse(report).getroot().find("items")
    for item in items if items is not None else []:
        counts[item.findtext("category").strip("'")] += 1
    judged = 0
    for rule, count in sorted(counts.items()):
        stock = rule in STOCK_RULES
        judged += 0 if stock else count
        print(f"{rule}\t{count}\t{'not judged' if stock else 'judged'}")
    print(f"grid_drc: {'FAIL' if judged else 'pass'}, {judged} judged markers, {sum(counts.values()) - judged} in stock rules")
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
