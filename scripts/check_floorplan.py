#!/usr/bin/env python3
"""Hold a placed block and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# floorplan and scan targets of the channel partition
TARGET_UTILIZATION = 53.0
MAX_ASPECT = 2.0
MIN_KEEPOUT = 2.0
TOP_LAYER = "M6"
PIN_LAYERS = {"M4", "M5"}
SCAN_CHAINS = 4
SCAN_BALANCE = 0.10
PIN_SIDES = {
    "south": ["smp_*"],
    "north": ["clk_*", "rst_*", "bc_*", "bist_cmd*", "edge_out*", "tie_rec*", "bist_err*", "scan_*", "test_mode"],
    "west": ["ring_in*"],
    "east": ["ring_out*"],
}
EDGE_TOLERANCE = 0.1
FIRST_STAGE = re.compile(r"\.meta(\\?\[\d+\\?\])?_reg$")

FACING = {"R0": "W", "N": "W", "MY": "E", "FN": "E", "MX": "W", "FS": "W", "R180": "E", "S": "E"}
TURNED = {"R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"}


def read_settings(path, design):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^{design}_(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    macros = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "block": False, "pins": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                    macros[name]["pins"].append(pin)
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin and words[0] == "RECT":
                    pin["rects"].append(tuple(float(word) for word in words[1:5]))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(), "route_layers": set()}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", text)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            item = statement.split()
            statement = ""
            if section == "COMPONENTS":
                placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(item))
                design["components"][item[1]] = {
                    "master": item[2],
                    "status": placement.group(1) if placement else "UNPLACED",
                    "x": float(placement.group(2)) if placement else None,
                    "y": float(placement.group(3)) if placement else None,
                    "orient": placement.group(4) if placement else None,
                }
            elif section == "PINS":
                joined = " ".join(item)
                layer = re.search(r"\+ LAYER (\w+)", joined)
                placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
                use = re.search(r"\+ USE (\w+)", joined)
                design["pins"][item[1]] = {
                    "layer": layer.group(1) if layer else None,
                    "x": float(placement.group(2)) if placement else None,
                    "y": float(placement.group(3)) if placement else None,
                    "use": use.group(1) if use else "SIGNAL",
                }
            elif section == "NETS":
                joined = " ".join(item)
                design["nets"][item[1]] = re.findall(r"\( (\S+) (\S+) \)", joined.split(" + ")[0])
                design["route_layers"].update(re.findall(r"(?:\+ (?:ROUTED|FIXED)|NEW) (M\d+)", joined))
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:\+ (?:ROUTED|FIXED|SHIELD)|NEW) (M\d+)", " ".join(item)))
    design["connections"] = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            design["connections"][(instance, pin)] = net
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}")


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else 99


def clock_of(design, drivers, instance):
    """The port that clocks an instance, through the tree's buffers and inverters."""
    net = design["connections"].get((instance, "CLK"))
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        net = design["connections"].get((driver[0], "A"))
    return None


def trace_chains(design):
    """Each chain from its scan_in port: (port, end, flops and latches in order)."""
    connections = design["connections"]
    components = design["components"]

    def next_stage(net):
        # Through buffers and inverters, hold buffers included, to the next SI,
        # lock-up latch or scan_out; functional loads on the way lead nowhere.
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design["nets"].get(net, []):
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    return "end", pin
                if master.startswith("SDF") and pin == "SI":
                    return "flop", instance
                if master.startswith("DLL") and pin == "D":
                    return "latch", instance
            for instance, pin in design["nets"].get(net, []):
                master = components.get(instance, {}).get("master", "")
                if re.match(r"(BUF|INV|HB)", master) and pin == "A" and connections.get((instance, "Y")):
                    queue.append(connections[(instance, "Y")])
        return None, None

    chains = []
    for port in sorted(name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)):
        net = connections.get(("PIN", port))
        elements = []
        end = None
        visited = set()
        while net and net not in visited:
            visited.add(net)
            kind, name = next_stage(net)
            if kind == "end":
                end = name
                break
            if kind == "flop":
                elements.append(name)
                net = connections.get((name, "QN"))
            elif kind == "latch":
                elements.append(("latch", name))
                net = connections.get((name, "Q"))
            else:
                break
        chains.append((port, end, elements))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--design", default="cdr_channel")
    parser.add_argument("--settings", help="the design's flow settings (default flow/DESIGN.mk)")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the platform's cell and SRAM LEFs)")
    parser.add_argument("--tolerance", type=float, default=1.5, help="utilization tolerance in points")
    parser.add_argument("--require-scan", action="store_true", help="fail when no chain is stitched")
    parser.add_argument("--global", dest="unlegalised", action="store_true",
                        help="the cells are globally placed only: hold the rows to the keep-outs, not the cells")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings or f"flow/{arguments.design}.mk", arguments.design)
    needed = ["CORE_UTILIZATION", "MAX_ASPECT", "MACRO_KEEPOUT", "PINS_SOUTH", "PINS_NORTH", "PINS_WEST",
              "PINS_EAST", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL", "MAX_ROUTING_LAYER", "SCAN_CHAINS"]
    missing = [key for key in needed if key not in settings]
    if missing:
        print(f"FAIL settings: {', '.join(missing)} missing from the flow settings")
        return 1

    report = Report()

    # settings against the targets
    report.item("settings, utilization", float(settings["CORE_UTILIZATION"]) == TARGET_UTILIZATION,
                f"CORE_UTILIZATION {settings['CORE_UTILIZATION']}, target {TARGET_UTILIZATION:g}")
    report.item("settings, aspect", float(settings["MAX_ASPECT"]) <= MAX_ASPECT,
                f"MAX_ASPECT {settings['MAX_ASPECT']}, at most {MAX_ASPECT:g}")
    report.item("settings, keep-out", float(settings["MACRO_KEEPOUT"]) >= MIN_KEEPOUT,
                f"MACRO_KEEPOUT {settings['MACRO_KEEPOUT']} um, at least {MIN_KEEPOUT:g}")
    report.item("settings, layers", settings["MAX_ROUTING_LAYER"] == TOP_LAYER
                and {settings["PIN_LAYER_HORIZONTAL"], settings["PIN_LAYER_VERTICAL"]} == PIN_LAYERS,
                f"signals to {settings['MAX_ROUTING_LAYER']}, pins on {settings['PIN_LAYER_HORIZONTAL']} and "
                f"{settings['PIN_LAYER_VERTICAL']}; targets {TOP_LAYER}, {' and '.join(sorted(PIN_LAYERS))}")
    flow_sides = {side: settings[key].split() for key, side in
                  (("PINS_SOUTH", "south"), ("PINS_NORTH", "north"), ("PINS_WEST", "west"), ("PINS_EAST", "east"))}
    differ = [side for side in PIN_SIDES if sorted(flow_sides[side]) != sorted(PIN_SIDES[side])]
    report.item("settings, pin sides", not differ, "as targeted" if not differ else f"{', '.join(differ)} differ")
    report.item("settings, scan chains", int(settings["SCAN_CHAINS"]) == SCAN_CHAINS,
                f"SCAN_CHAINS {settings['SCAN_CHAINS']}, target {SCAN_CHAINS}")

    lef_files = arguments.lef
    if not lef_files:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_files = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lef_files += [os.path.join(platform, f"{name}.lef") for name in
                      ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    for path in lef_files + [arguments.def_file]:
        if not os.path.isfile(path):
            print(f"FAIL input: {path} not found")
            return 1
    lef = read_lef(lef_files)
    design = read_def(arguments.def_file)
    if "die" not in design or not design["rows"] or not design["components"]:
        print("FAIL input: the DEF has no die area, rows or components")
        return 1
    units = design.get("units", 1000.0)

    # outline
    row_x = [float(row[3]) for row in design["rows"]]
    row_y = [float(row[4]) for row in design["rows"]]
    row_right = [float(row[3]) + int(row[7]) * float(row[11]) for row in design["rows"]]
    steps = sorted(set(row_y))
    row_height = min((upper - lower for lower, upper in zip(steps, steps[1:])), default=0.0) / units
    core = (min(row_x) / units, min(row_y) / units, max(row_right) / units, max(row_y) / units + row_height)
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    report.item("aspect", aspect <= MAX_ASPECT,
                f"core {width:.2f} x {height:.2f} um, {aspect:.2f}:1, at most {MAX_ASPECT:g}:1")

    # utilization
    unknown = set()
    area = 0.0
    macros = []
    cells = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master is None or master["size"] is None:
            unknown.add(component["master"])
            continue
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
        if component["status"] == "UNPLACED":
            continue
        box_width, box_height = master["size"]
        if component["orient"] in TURNED:
            box_width, box_height = box_height, box_width
        box = (component["x"] / units, component["y"] / units,
               component["x"] / units + box_width, component["y"] / units + box_height)
        (macros if master["block"] else cells).append((name, component, box))
    if unknown:
        report.item("masters", False, f"no LEF size for {', '.join(sorted(unknown))}")
    utilization = 100.0 * area / (width * height)
    detail = f"{utilization:.1f}% of the core (cells, taps and macros), target {TARGET_UTILIZATION:g} +/- {arguments.tolerance:g}"
    if design["route_layers"]:
        report.item("utilization", abs(utilization - TARGET_UTILIZATION) <= arguments.tolerance, detail)
    else:
        report.skip("utilization", f"{detail}, read once routed")
    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    report.item("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", first {unplaced[0]}" if unplaced else ""))

    # keep-outs
    keepout = float(settings["MACRO_KEEPOUT"])

    def intrudes(box):
        for macro_name, macro, macro_box in macros:
            gap_x = max(macro_box[0] - box[2], box[0] - macro_box[2])
            gap_y = max(macro_box[1] - box[3], box[1] - macro_box[3])
            if gap_x < keepout - 0.001 and gap_y < keepout - 0.001:
                return macro_name
        return None

    rows = []
    for row, left, bottom, right in zip(design["rows"], row_x, row_y, row_right):
        macro_name = intrudes((left / units, bottom / units, right / units, bottom / units + row_height))
        if macro_name:
            rows.append(f"{row[1]} at {macro_name}")
    report.item("keep-outs, rows", not rows,
                f"{len(rows)} rows within {keepout:g} um of a macro" + (f", first {rows[0]}" if rows else ""))
    if arguments.unlegalised:
        report.skip("keep-outs, cells", "globally placed cells are held by the rows")
    else:
        intruders = []
        for name, component, box in cells:
            macro_name = intrudes(box)
            if macro_name:
                intruders.append(f"{name} at {macro_name}")
        report.item("keep-outs, cells", not intruders,
                    f"{len(intruders)} cells within {keepout:g} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # macros: on the west and east edges, pins facing the logic
    if not macros:
        report.item("macros", False, "no macro in the DEF")
    inside = [name for name, component, box in macros
              if box[0] - core[0] > EDGE_TOLERANCE and core[2] - box[2] > EDGE_TOLERANCE]
    report.item("macros on the edges", bool(macros) and not inside,
                f"{len(macros) - len(inside)} of {len(macros)} against the west or east edge"
                + (f", inside: {', '.join(inside)}" if inside else ""))
    for name, component, box in macros:
        master = lef[component["master"]]
        edges = set()
        for pin in master["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for left, bottom, right, top in pin["rects"]:
                if left <= 0.001:
                    edges.add("W")
                elif right >= master["size"][0] - 0.001:
                    edges.add("E")
                else:
                    edges.add("?")
        orient = component["orient"]
        if edges != {"W"} or orient not in FACING:
            report.item(f"macro {name}", False, f"orientation {orient} with signal pins on {sorted(edges)} of the master")
            continue
        facing = FACING[orient]
        front = (box[2], box[2] + 10.0) if facing == "E" else (box[0] - 10.0, box[0])
        blocked = front[0] < core[0] - 0.001 or front[1] > core[2] + 0.001
        for other_name, other, other_box in macros:
            if other_name != name and other_box[0] < front[1] and front[0] < other_box[2] \
                    and other_box[1] < box[3] and box[1] < other_box[3]:
                blocked = True
        logic = sum(1 for cell_name, cell, cell_box in cells if cell_box[0] < front[1] and front[0] < cell_box[2]
                    and cell_box[1] < box[3] and box[1] < cell_box[3])
        report.item(f"macro {name}", not blocked and logic > 0,
                    f"{orient}, pins face {'east' if facing == 'E' else 'west'} onto {logic} cells"
                    + (", into a wall or a macro" if blocked else ""))

    # pin sides and layers
    die = tuple(value / units for value in design["die"])
    wrong = []
    layers = set()
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        wanted = [side for side, patterns in PIN_SIDES.items()
                  if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)]
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        found = {"south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0,
                 "west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0}
        if len(wanted) != 1 or not found[wanted[0]]:
            wrong.append(f"{name} ({', '.join(side for side, here in found.items() if here) or 'inside'})")
        layers.add(pin["layer"])
    report.item("pin sides", not wrong and bool(signal_pins),
                f"{len(signal_pins)} signal pins, {len(wrong)} off their side" + (f", first {wrong[0]}" if wrong else ""))
    report.item("pin layers", layers <= PIN_LAYERS,
                f"{', '.join(sorted(str(layer) for layer in layers))}, allowed {', '.join(sorted(PIN_LAYERS))}")

    # routing layers
    top = layer_number(TOP_LAYER)
    high = sorted(layer for layer in design["special_layers"] | design["route_layers"] if layer_number(layer) > top)
    report.item("routing layers", not high,
                f"grid on {', '.join(sorted(design['special_layers'])) or 'nothing'}, signal wires on "
                f"{', '.join(sorted(design['route_layers'])) or 'nothing yet'}, up to {TOP_LAYER}"
                + (f"; above it: {', '.join(high)}" if high else ""))
    if not design["special_layers"]:
        report.item("power grid", False, "no supply wiring in the DEF")

    # scan chains
    # Every scan flop on one of the chains, the chains within 10% of each other,
    # a lock-up latch wherever a chain changes clock, and no chain ending on a
    # synchronizer's first stage.
    scan_flops = sum(1 for component in design["components"].values() if component["master"].startswith("SDF"))
    if scan_flops == 0 and not arguments.require_scan:
        report.skip("scan chains", "no scan flip-flop yet")
    else:
        drivers = {}
        for (instance, pin), net in design["connections"].items():
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("use") != "POWER" and pin.startswith("clk"):
                    drivers[net] = ("PIN", pin)
            elif pin == "Y" and re.match(r"(BUF|INV|CKINV)", design["components"].get(instance, {}).get("master", "")):
                drivers[net] = (instance, pin)
        chains = trace_chains(design)
        complete = [chain for chain in chains if chain[1] and chain[2]]
        lengths = [sum(1 for element in chain[2] if isinstance(element, str)) for chain in complete]
        balanced = bool(lengths) and max(lengths) <= (1 + SCAN_BALANCE) * min(lengths)
        report.item("scan chains", len(complete) == SCAN_CHAINS and balanced and sum(lengths) == scan_flops,
                    f"{len(complete)} of {SCAN_CHAINS} stitched, lengths {lengths}, {sum(lengths)} of {scan_flops} scan flops")
        unlatched = []
        ends = []
        for port, end, elements in complete:
            previous = None
            latched = False
            for element in elements:
                if not isinstance(element, str):
                    latched = True
                    continue
                clock = clock_of(design, drivers, element)
                if clock is None:
                    unlatched.append(f"{element} has no clock port")
                elif previous and clock != previous and not latched:
                    unlatched.append(f"{port} at {element}")
                previous = clock
                latched = False
            last = [element for element in elements if isinstance(element, str)][-1]
            if FIRST_STAGE.search(last):
                ends.append(f"{port} on {last}")
        report.item("scan clocks", bool(complete) and not unlatched,
                    "a lock-up latch at each change of clock" if not unlatched
                    else f"{len(unlatched)} changes without a latch, first {unlatched[0]}")
        report.item("scan ends", bool(complete) and not ends,
                    "no chain ends on a synchronizer's first stage" if not ends else ", ".join(ends))

    print(f"{'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
