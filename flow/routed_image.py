#!/usr/bin/env python3
"""Draw a routed GDS as a small PNG, one colour a routing layer, with the macros outlined."""

import argparse
import importlib.util
import os

import klayout.db as db
import klayout.lay as lay

# GDS layer of each signal metal above the rails in the kit's map, and its colour
LAYERS = [("M3", 30, 0x8fc68a), ("M4", 40, 0xe2a76f), ("M5", 50, 0xc98bc4), ("M6", 60, 0xd9d26a),
          ("M7", 70, 0x6fc1c4)]
OUTLINE = (235, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for the macro outlines")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    # the macros have no layout in the kit, so their outlines come from the DEF and their LEF sizes
    checks = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks", "floorplan_check.py")
    spec = importlib.util.spec_from_file_location("floorplan_check", checks)
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    lef_dir = os.path.join(arguments.flow_home, "platforms", "asap7", "lef")
    masters = floorplan.read_lef([os.path.join(lef_dir, f"{name}.lef") for name in floorplan.MACRO_COUNTS])
    design = floorplan.read_def(arguments.def_file, supply=False)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(arguments.gds, False)
    view.max_hier()
    view.clear_layers()
    for name, number, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    layout = view.cellview(0).layout()
    top = layout.cell(arguments.design)
    if top is None:
        raise SystemExit(f"routed_image.py: no cell {arguments.design} in {arguments.gds}")

    outline = layout.layer(*OUTLINE)
    for component in design["components"]:
        if component["master"] in masters and component["x"] is not None:
            width, height = masters[component["master"]]["size"]
            top.shapes(outline).insert(db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{OUTLINE[0]}/{OUTLINE[1]}@1"
    properties.fill_color = 0x202020
    properties.frame_color = 0x202020
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

    box = top.dbbox()
    view.zoom_box(box)
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.png, arguments.width, height)


if __name__ == "__main__":
    main()
