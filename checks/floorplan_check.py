#!/usr/bin/env python3
"""Hold a placed design and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from openroad_session import PendingRows, goal_bounds
from openroad_session import Unreadable as SessionUnreadable

# targets
UTILISATION = 0.54
UTILISATION_TOLERANCE = 0.01
ASPECT = 5.0
# core outline frozen at RTL freeze
CORE_WIDTH = 413.100
CORE_HEIGHT = 82.620
ASPECT_TOLERANCE = 0.01
SCAN_CHAINS = 16
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")
EDGE_LAYER = {"north": "M5", "south": "M5", "west": "M4"}
MACRO_ORIENTS = {"N", "FN"}
MACRO_COUNTS = {"fakeregfile_128x64": lambda engines: 8, "fakeregfile_64x64": lambda engines: 2 * engines,
                "fakeram7_64x28": lambda engines: engines}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def setting(settings, name, kind=float):
    if name not in settings:
        raise Unreadable(f"setting {name} is missing")
    values = settings[name]
    try:
        return kind(values[0]) if len(values) == 1 else [kind(value) for value in values]
    except ValueError as error:
        raise Unreadable(f"setting {name}: {error}") from None


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin_x = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "pin_x": []}
                    pin_x = masters[name]["pin_x"]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "RECT" and masters[name]["size"] and masters[name].get("in_pin"):
                    pin_x.append((float(words[1]) + float(words[3])) / 2)
                elif name and words[0] == "PIN":
                    masters[name]["in_pin"] = words[1] not in ("VDD", "VSS")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF has no {section} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path, supply=True):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Unreadable("DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        raise Unreadable("DEF has no rows")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale) for _, x, y, count, _, step, _ in rows]

    design["components"] = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        design["components"].append({
            "name": words[1].replace("\\", ""), "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None})

    design["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        design["pins"].setdefault(name, []).append({
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "use": use.group(1) if use else "SIGNAL"})

    design["blockages"] = []
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for statement in blockages.group(1).split(";"):
            rect = re.search(r"-\s+PLACEMENT.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            if rect:
                design["blockages"].append(tuple(int(value) / scale for value in rect.groups()))

    design["supply_layers"] = {}
    if not supply:
        return design
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise Unreadable("DEF has no SPECIALNETS section")
    for statement in special.group(1).split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s", statement))
            design["supply_layers"][words[1]] = layers
    return design


def unit_index(name):
    numbers = re.findall(r"\d+", name)
    if len(numbers) != 1:
        raise Unreadable(f"cannot tell the unit number of {name}")
    return int(numbers[0])


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def figure(self, name, value, target, passed):
        result, fails = self.pending.judge(name, passed)
        self.failures += 1 if fails else 0
        word, _, remark = result.partition(", ")
        print(f"{word:<4}  {name:<34} {value:<28} {target}" + (f"  ({remark})" if remark else ""))


def check(arguments):
    report = Report(PendingRows(arguments.pending, "floorplan"))
    die_aspect_min, die_aspect_max = goal_bounds(arguments.limits, "die_aspect_ratio")
    settings = read_settings(arguments.config)
    engines = arguments.engines
    platform = os.path.join(arguments.flow_home, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, f"{master}.lef") for master in MACRO_COUNTS]
    if len(lefs) < 4 or not all(os.path.isfile(path) for path in lefs):
        raise Unreadable(f"cell LEFs not found under {platform}")
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)

    # settings
    for name, frozen in (("core_width", CORE_WIDTH), ("core_height", CORE_HEIGHT)):
        report.figure(f"{name} setting", setting(settings, name), frozen, math.isclose(setting(settings, name), frozen))
    report.figure("scan chains setting", setting(settings, "scan_chains", int), SCAN_CHAINS,
                  setting(settings, "scan_chains", int) == SCAN_CHAINS)
    with open(arguments.limits, "rb") as handle:
        routing = tomllib.load(handle).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        raise Unreadable(f"{arguments.limits} has no routing layers")
    signal = setting(settings, "signal_layers", str)
    supply = setting(settings, "supply_layers", str)
    signal_ok = (signal[-1] == SIGNAL_LAYERS[1] == routing["top_layer"]
                 and LAYER_ORDER.index(signal[0]) >= LAYER_ORDER.index(SIGNAL_LAYERS[0]))
    report.figure("signal layers", "-".join(signal), "within M1-M7, top M7", signal_ok)
    report.figure("supply layers", "-".join(supply), "M8-M9", tuple(supply) == SUPPLY_LAYERS and supply[-1] == routing["top_supply_layer"])

    # outline
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx = min(x for x, _, _ in design["rows"])
    core_ly = min(y for _, y, _ in design["rows"])
    core_ux = max(x + width for x, _, width in design["rows"])
    row_height = setting(settings, "row_height")
    core_uy = max(y for _, y, _ in design["rows"]) + row_height
    core_w = core_ux - core_lx
    core_h = core_uy - core_ly
    margin = setting(settings, "core_margin")
    report.figure("core", f"{core_w:.3f} x {core_h:.3f} um", "", True)
    report.figure("die", f"{die_ux - die_lx:.3f} x {die_uy - die_ly:.3f} um", f"core + 2 x {margin}",
                  math.isclose(die_ux - die_lx, core_w + 2 * margin, abs_tol=0.01)
                  and math.isclose(die_uy - die_ly, core_h + 2 * margin, abs_tol=0.01))
    report.figure("core aspect", f"{core_w / core_h:.3f} : 1", f"{ASPECT} : 1 within {ASPECT_TOLERANCE:.0%}",
                  abs(core_w / core_h / ASPECT - 1) <= ASPECT_TOLERANCE)
    die_aspect = (die_ux - die_lx) / (die_uy - die_ly)
    report.figure("die aspect", f"{die_aspect:.3f} : 1", f"{die_aspect_min} to {die_aspect_max} : 1",
                  die_aspect_min <= die_aspect <= die_aspect_max)

    # utilisation
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    flops = {"scan": 0, "plain": 0}
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise Unreadable(f"no LEF size for {component['master']}")
        area = master["size"][0] * master["size"][1]
        if component["master"] in MACRO_COUNTS:
            macro_area += area
            macros.append(component)
        elif not PHYSICAL_CELLS.match(component["master"]):
            cell_area += area
        if component["status"] == "UNPLACED":
            raise Unreadable(f"{component['name']} is not placed")
        if SCAN_FLOP.match(component["master"]):
            flops["scan"] += 1
        elif PLAIN_FLOP.match(component["master"]):
            flops["plain"] += 1
    # The target holds at the floorplan, before placement adds port, repair and tie cells.
    floorplan = read_def(arguments.floorplan_def, supply=False)
    floorplan_area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
                         for component in floorplan["components"]
                         if component["master"] in masters and not PHYSICAL_CELLS.match(component["master"]))
    if len(floorplan["components"]) < len(macros) or any(component["master"] not in masters for component in floorplan["components"]):
        raise Unreadable(f"{arguments.floorplan_def} has cells without a LEF size")
    floorplan_utilisation = floorplan_area / (core_w * core_h)
    utilisation = (cell_area + macro_area) / (core_w * core_h)
    report.figure("standard-cell area, placed", f"{cell_area:.1f} um2", "", True)
    report.figure("macro area", f"{macro_area:.1f} um2", "", True)
    report.figure("utilisation, floorplan", f"{floorplan_utilisation:.2%}",
                  f"{UTILISATION:.0%} within {UTILISATION_TOLERANCE:.1%}", abs(floorplan_utilisation - UTILISATION) <= UTILISATION_TOLERANCE)
    report.figure("utilisation, placed", f"{utilisation:.2%}", "", True)

    # macros
    by_master = {}
    for component in macros:
        by_master.setdefault(component["master"], []).append(component)
    for master, count in MACRO_COUNTS.items():
        found = len(by_master.get(master, []))
        report.figure(f"{master} count", found, count(engines), found == count(engines))
    banks = sorted(by_master.get("fakeregfile_128x64", []), key=lambda component: unit_index(component["name"]))
    if not banks:
        raise Unreadable("no line-buffer banks")
    central_lx = min(bank["x"] for bank in banks)
    central_ux = max(bank["x"] + masters[bank["master"]]["size"][0] for bank in banks)
    slice_w = (core_w - (central_ux - central_lx)) / engines
    west = engines // 2
    slices = [(central_lx - (west - k) * slice_w, central_lx - (west - k - 1) * slice_w) if k < west
              else (central_ux + (k - west) * slice_w, central_ux + (k - west + 1) * slice_w) for k in range(engines)]
    report.figure("central column", f"{central_ux - central_lx:.2f} um", "", True)
    report.figure("slice width", f"{slice_w:.2f} um", "", True)

    halo_x = setting(settings, "row_halo_x")
    halo_y = setting(settings, "row_halo_y")
    pin_halo = setting(settings, "pin_halo")
    row_gap = setting(settings, "row_min_width") + 2 * halo_x
    problems = []
    for component in macros:
        width, height = masters[component["master"]]["size"]
        if component["orient"] not in MACRO_ORIENTS:
            problems.append(f"{component['name']} is {component['orient']}")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{component['name']} is {component['status']}")
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        component["box"] = box
        if box[0] < core_lx - 1e-6 or box[1] < core_ly - 1e-6 or box[2] > core_ux + 1e-6 or box[3] > core_uy + 1e-6:
            problems.append(f"{component['name']} leaves the core")
        for gap in (box[0] - core_lx, core_ux - box[2]):
            if 1e-6 < gap < row_gap - 1e-6:
                problems.append(f"{component['name']} is {gap:.3f} um from a core edge")
        pin_x = masters[component["master"]]["pin_x"]
        if not pin_x:
            raise Unreadable(f"no pins in the LEF of {component['master']}")
        left = sum(pin_x) / len(pin_x) < width / 2
        component["pins"] = "west" if left == (component["orient"] == "N") else "east"
    report.figure("macro orientation and place", f"{len(problems)} problems", "R0 or MY, fixed, in the core", not problems)
    for problem in problems[:10]:
        print(f"      {problem}")

    # data-flow placement
    problems = []
    for index, bank in enumerate(banks):
        expected = "west" if index % 2 == 0 else "east"
        if bank["pins"] != expected or abs(bank["box"][1] - core_ly) > 1e-6:
            problems.append(f"{bank['name']} pins {bank['pins']}, y {bank['box'][1]:.3f}")
        if index % 2 == 1 and abs(bank["box"][0] - banks[index - 1]["box"][2]) > 1e-6:
            problems.append(f"{bank['name']} is not back to back with {banks[index - 1]['name']}")
    fifos = by_master.get("fakeregfile_64x64", [])
    for component in fifos:
        k = unit_index(component["name"])
        edge = "north" if "substream" in component["name"] else "south" if "record" in component["name"] else None
        if edge is None or not 0 <= k < engines:
            problems.append(f"{component['name']} is neither a substream nor a record FIFO")
            continue
        lx, ux = slices[k]
        box = component["box"]
        at_edge = (core_uy - box[3] < row_height) if edge == "north" else abs(box[1] - core_ly) < 1e-6
        facing = "east" if k < west else "west"
        if not (lx <= box[0] and box[2] <= ux and at_edge and component["pins"] == facing):
            problems.append(f"{component['name']} is not at the {edge} edge of slice {k} facing {facing}")
    for component in by_master.get("fakeram7_64x28", []):
        k = unit_index(component["name"])
        box = component["box"]
        centre = (box[0] + box[2]) / 2
        if k in (west - 1, engines - 1):
            inside = central_lx <= box[0] and box[2] <= central_ux
            facing = "west" if k == west - 1 else "east"
        else:
            inside = abs(centre - slices[k][1]) < slice_w / 4
            facing = "west"
        if not inside or component["pins"] != facing:
            problems.append(f"{component['name']} is not between its writer and reader facing {facing}")
    report.figure("macro data-flow places", f"{len(problems)} problems", "banks, FIFOs, snapshots", not problems)
    for problem in problems[:10]:
        print(f"      {problem}")

    # keep-outs
    problems = []
    for component in macros:
        box = component["box"]
        for x, y, width in design["rows"]:
            if x < box[2] + halo_x - 1e-6 and x + width > box[0] - halo_x + 1e-6 and y < box[3] + halo_y - 1e-6 and y + row_height > box[1] - halo_y + 1e-6:
                problems.append(f"a row at ({x:.3f}, {y:.3f}) enters the halo of {component['name']}")
                break
        if component["pins"] == "west":
            keep_out = (max(core_lx, box[0] - pin_halo), box[1], box[0], box[3])
        else:
            keep_out = (box[2], box[1], min(core_ux, box[2] + pin_halo), box[3])
        if keep_out[2] - keep_out[0] > 1e-6 and not any(
                abs(blockage[0] - keep_out[0]) < 1e-3 and abs(blockage[2] - keep_out[2]) < 1e-3
                and abs(blockage[1] - keep_out[1]) < 1e-3 and abs(blockage[3] - keep_out[3]) < 1e-3 for blockage in design["blockages"]):
            problems.append(f"{component['name']} has no {pin_halo} um keep-out on its pin side")
    for first in macros:
        for second in macros:
            a, b = first["box"], second["box"]
            if first is second or b[1] >= a[3] or b[3] <= a[1] or b[0] < a[2]:
                continue
            if 1e-6 < b[0] - a[2] < row_gap - 1e-6:
                problems.append(f"{first['name']} and {second['name']} are {b[0] - a[2]:.3f} um apart")
    report.figure("halos and keep-outs", f"{len(problems)} problems", f"halo {halo_x} x {halo_y}, pin side {pin_halo}", not problems)
    for problem in problems[:10]:
        print(f"      {problem}")

    # pins
    problems = []
    pins = design["pins"]
    signal_pins = {name: shapes for name, shapes in pins.items() if shapes[0]["use"] not in ("POWER", "GROUND")}
    centre_x = (die_lx + die_ux) / 2
    span = setting(settings, "stream_pin_span")
    for name, shapes in signal_pins.items():
        shape = shapes[0]
        if shape["x"] is None:
            problems.append(f"{name} is not placed")
            continue
        if abs(shape["y"] - die_uy) < 0.5:
            edge = "north"
        elif abs(shape["y"] - die_ly) < 0.5:
            edge = "south"
        elif abs(shape["x"] - die_lx) < 0.5:
            edge = "west"
        else:
            edge = "east"
        shape["edge"] = edge
        base = name.split("[")[0]
        bit = int(name.split("[")[1].rstrip("]")) if "[" in name else None
        if name == "clk" or base.startswith("s_axis_"):
            wanted = "north"
            if name == "clk" and abs(shape["x"] - centre_x) > 0.5:
                problems.append(f"clk is {shape['x'] - centre_x:.2f} um from the middle of the north edge")
            if abs(shape["x"] - centre_x) > span / 2 + 1e-6:
                problems.append(f"{name} is outside the {span} um stream span")
        elif base in ("rst_n", "scan_en", "scan_in", "scan_out"):
            wanted = "west"
            band = core_h / SCAN_CHAINS
            if base in ("scan_in", "scan_out") and not core_ly + bit * band <= shape["y"] <= core_ly + (bit + 1) * band:
                problems.append(f"{name} is outside scan band {bit}")
            if base in ("rst_n", "scan_en") and abs(shape["y"] - (core_ly + core_h / 2)) > band / 2:
                problems.append(f"{name} is not between the two middle scan bands")
        elif base in ("rec_data", "rec_last", "rec_valid", "rec_ready", "link_out_state", "link_out_valid",
                      "link_out_ready", "link_in_state", "link_in_valid", "link_in_ready"):
            wanted = "south"
            k = bit // 64 if base == "rec_data" else bit // 48 if base.endswith("_state") else bit
            if not 0 <= k < engines or not slices[k][0] <= shape["x"] <= slices[k][1]:
                problems.append(f"{name} is not below slice {k}")
        else:
            problems.append(f"{name} belongs to no edge")
            continue
        if edge != wanted or shape["layer"] != EDGE_LAYER[wanted]:
            problems.append(f"{name} is on the {edge} edge on {shape['layer']}")
    for base in ("s_axis_tdata", "rec_data", "link_out_state", "link_in_state"):
        bits = sorted((int(name.split("[")[1].rstrip("]")), shapes[0]["x"]) for name, shapes in signal_pins.items()
                      if name.startswith(base + "[") and shapes[0]["x"] is not None)
        if any(later[1] <= earlier[1] for earlier, later in zip(bits, bits[1:])):
            problems.append(f"{base} is not in ascending order from west to east")
    report.figure("pin sides", f"{len(signal_pins)} pins, {len(problems)} problems", "by edge, layer and order", not problems)
    for problem in problems[:10]:
        print(f"      {problem}")

    # scan
    chains = sum(1 for name in signal_pins if name.startswith("scan_in[")), sum(1 for name in signal_pins if name.startswith("scan_out["))
    report.figure("scan chains", f"{chains[0]} in, {chains[1]} out", SCAN_CHAINS, chains == (SCAN_CHAINS, SCAN_CHAINS))
    report.figure("scan flops", f"{flops['scan']} scan, {flops['plain']} plain", "every flop a scan flop",
                  flops["scan"] > 0 and flops["plain"] == 0)
    report.figure("flops a chain", f"{flops['scan'] / SCAN_CHAINS:.0f}", "", True)

    # supply
    problems = []
    for net in ("VDD", "VSS"):
        layers = design["supply_layers"].get(net)
        if not layers:
            problems.append(f"{net} has no special wiring")
            continue
        if not set(SUPPLY_LAYERS) <= layers or any(LAYER_ORDER.index(layer) > LAYER_ORDER.index(SUPPLY_LAYERS[1]) for layer in layers):
            problems.append(f"{net} is on {sorted(layers)}")
        shapes = pins.get(net, [])
        if not shapes or any(shape["layer"] != SUPPLY_LAYERS[1] for shape in shapes):
            problems.append(f"{net} pins are not all on {SUPPLY_LAYERS[1]}")
    report.figure("supply mesh", f"{len(problems)} problems", "M8 and M9 mesh, pins on M9", not problems)
    for problem in problems[:10]:
        print(f"      {problem}")

    report.failures += len(report.pending.unknown())
    for note in report.pending.notes:
        print(note)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--limits", default="signoff/goppingen_msd.limits.toml")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    try:
        report = check(arguments)
    except (Unreadable, SessionUnreadable, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  cannot read a figure: {error}")
        sys.exit(1)
    if report.failures:
        print(f"floorplan check: FAIL ({report.failures} failed)")
    elif report.pending.open:
        print(f"floorplan check: OPEN, every miss is on the pending list ({', '.join(report.pending.open)})")
    else:
        print("floorplan check: pass")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
