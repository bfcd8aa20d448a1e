#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the netlist and block timing
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

DESIGN = "sighet_txs"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]

# A view's port arc may differ from the block's own path by this much (ps).
# The JSON path reports round times over 1 ns to 1 ps, and the model's load
# table leaves out the port net's own capacitance.
TOLERANCE_PS = 2.0


class Checks:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:<26} {text}")
        if not passed:
            self.failures += 1

    def fail(self, name, text):
        self.item(name, False, text)


def listing(names, most=6):
    names = sorted(names)
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


def compare_ports(checks, name, found, ports, what):
    missing = set(ports) - set(found)
    extra = set(found) - set(ports)
    turned = [port for port in set(found) & set(ports) if found[port] != ports[port]]
    checks.item(f"{name}/names", not missing and not extra,
                f"{len(found)} {what} against {len(ports)} netlist ports"
                + (f"; missing {listing(missing)}" if missing else "")
                + (f"; not in the netlist {listing(extra)}" if extra else ""))
    checks.item(f"{name}/directions", not turned,
                f"{len(turned)} of {len(set(found) & set(ports))} differ in direction"
                + (f": {listing(turned)}" if turned else ""))


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def netlist_ports(path):
    text = Path(path).read_text()
    match = re.search(rf"^module {DESIGN}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {DESIGN} in {path}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"no port declarations in module {DESIGN} of {path}")
    return ports


def die_area(path):
    with open(path) as file:
        units = None
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return (x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {path}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_macro(path):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {DESIGN}\s*$(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not match:
        raise ValueError(f"no MACRO {DESIGN} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"no SIZE in MACRO {DESIGN} of {path}")
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "none",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructed = set()
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        obstructed = set(re.findall(r"LAYER (\S+) ;", obs.group(1)))
    return (float(size.group(1)), float(size.group(2))), pins, obstructed


def check_lef(checks, path, ports, die):
    size, pins, obstructed = lef_macro(path)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports(checks, "lef/pins", signals, ports, "signal pins")

    # Supply pins by use, every shape on the supply layer
    described = []
    good = 0
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            described.append(f"{name} missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        described.append(f"{name} USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")
        if pin["use"] == use and pin["shapes"] and layers == [SUPPLY_LAYER]:
            good += 1
    checks.item("lef/supplies", good == len(SUPPLIES), "; ".join(described))

    # Signal pins reach the outline, where the chip routes to them
    width, height = size
    inside = [name for name in signals
              if not any(x0 <= 1e-3 or y0 <= 1e-3 or x1 >= width - 1e-3 or y1 >= height - 1e-3
                         for _, (x0, y0, x1, y1) in pins[name]["shapes"])]
    checks.item("lef/pin_shapes", not inside,
                f"{len(signals) - len(inside)} of {len(signals)} signal pins have a shape on the outline"
                + (f"; not {listing(inside)}" if inside else ""))

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    checks.item("lef/size", abs(width - die_width) < 1e-3 and abs(height - die_height) < 1e-3,
                f"{width} x {height} um, die of the database {die_width:g} x {die_height:g} um")
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructed]
    checks.item("lef/obstructions", not missing,
                f"obstructed layers {', '.join(sorted(obstructed, key=lambda layer: (len(layer), layer)))}"
                + (f"; signal layers not obstructed {', '.join(missing)}" if missing else ""))
    return pins


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def label_layers(lyt):
    text = Path(lyt).read_text()
    found = dict((int(layer), name) for name, layer in re.findall(r"'(M\d)\.LABEL : (\d+)/2'", text))
    if not found:
        raise ValueError(f"no label layers in {lyt}")
    return found


def check_gds(checks, path, lyt, ports, pins, die):
    import klayout.db as db

    layers = label_layers(lyt)
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    checks.item("gds/top_cell", names == [DESIGN], f"top cells {', '.join(names) or 'none'}")
    if names != [DESIGN]:
        return
    top = tops[0]
    box = top.dbbox()
    checks.item("gds/outline", abs(box.width() - (die[2] - die[0])) < 1e-3 and abs(box.height() - (die[3] - die[1])) < 1e-3,
                f"{box.width():g} x {box.height():g} um")

    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 2 or info.layer not in layers:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((layers[info.layer], text.x, text.y))

    expected = dict(ports)
    expected.update({name: "inout" for name in SUPPLIES})
    missing = set(expected) - set(labels)
    extra = set(labels) - set(expected)
    checks.item("gds/labels", not missing and not extra,
                f"{len(labels)} pin labels against {len(ports)} netlist ports and {len(SUPPLIES)} supplies"
                + (f"; missing {listing(missing)}" if missing else "")
                + (f"; not in the netlist {listing(extra)}" if extra else ""))

    # Every label stands on its LEF pin, on the pin's layer
    astray = []
    for name, found in labels.items():
        if name not in pins:
            continue
        for layer, x, y in found:
            if not any(shape_layer == layer and x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3
                       for shape_layer, (x0, y0, x1, y1) in pins[name]["shapes"]):
                astray.append(name)
    checks.item("gds/label_positions", not astray,
                f"{len(labels) - len(set(astray))} of {len(labels)} labels on a LEF shape of their pin"
                + (f"; not {listing(set(astray))}" if astray else ""))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_groups(path):
    """Groups as dictionaries: kind, name, attributes (simple and complex) and groups."""
    text = Path(path).read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"{path}: cannot read at offset {position}")
            break
        position = match.end()
        if match.group(1):
            continue
        tokens.append(match.group(2) or match.group(3) or match.group(4))

    def group(index):
        node = {"attributes": {}, "complex": {}, "groups": []}
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                return node, index + 1
            if index + 1 < len(tokens) and tokens[index + 1] == ":":
                node["attributes"][token] = tokens[index + 2].strip('"')
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1] == "(":
                end = tokens.index(")", index)
                arguments = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    child, index = group(end + 2)
                    child["kind"] = token
                    child["name"] = arguments[0] if arguments else ""
                    node["groups"].append(child)
                else:
                    node["complex"].setdefault(token, []).append(arguments)
                    index = end + 1
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
                continue
            index += 1
        return node, index

    root, _ = group(0)
    return root["groups"]


def liberty_cell(path):
    libraries = liberty_groups(path)
    if len(libraries) != 1 or libraries[0]["kind"] != "library":
        raise ValueError(f"{path} holds no single library")
    library = libraries[0]
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["name"] == DESIGN]
    if len(cells) != 1:
        raise ValueError(f"{path} has no cell {DESIGN}")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["kind"] == "pin" else \
            [child for child in group["groups"] if child["kind"] == "pin"] if group["kind"] == "bus" else []
        for pin in members:
            pins[pin["name"]] = pin
    return library, pins


def table_value(group, load):
    index = [float(value) for value in group["complex"]["index_1"][0][0].split(",")]
    values = [float(value) for value in group["complex"]["values"][0][0].split(",")]
    for position, point in enumerate(index):
        if abs(point - load) < 1e-6:
            return values[position]
    raise ValueError(f"load {load} fF is not on the model's axis {index}")


def model_arc(pin, clock, kind, edge, load):
    timing_types = {"clock_to_output": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}
    for timing in pin["groups"]:
        if timing["kind"] != "timing" or timing["attributes"].get("related_pin") != clock:
            continue
        if timing["attributes"].get("timing_type") != timing_types[kind]:
            continue
        for table in timing["groups"]:
            if kind == "clock_to_output" and table["kind"] == f"cell_{edge}":
                return table_value(table, load)
            if kind != "clock_to_output" and table["kind"] == f"{edge}_constraint":
                return float(table["complex"]["values"][0][0])
    return None


def block_arc(entry):
    """The clock and the block's own figure in ps, as the model defines it, from one JSON path report."""
    checks = entry["report"].get("checks", [])
    if not checks:
        return None, None
    path = checks[0]
    source = path["source_path"]

    # A register launches on the rising edge at time 0, and its arrival
    # includes the clock's latency
    if entry["kind"] == "clock_to_output":
        return path["source_clock"], path["data_arrival_time"] * 1e12
    target = path["target_clock_path"]
    data = path["data_arrival_time"] - source[0]["arrival"]
    latency = target[-1]["arrival"] - target[0]["arrival"]
    if entry["kind"] == "setup":
        return path["target_clock"], (data - latency + path["margin"]) * 1e12
    return path["target_clock"], (latency - data + path["margin"]) * 1e12


def check_liberty(checks, views, check_dir, ports):
    clock_to_output = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        library, pins = liberty_cell(path)
        signals = {name: pin["attributes"].get("direction", "none") for name, pin in pins.items()
                   if name not in SUPPLIES}
        compare_ports(checks, f"lib_{corner}/pins", signals, ports, "pins")

        arcs = json.loads((check_dir / f"arcs_{corner}.json").read_text())
        load = arcs["load_ff"]
        worst = 0.0
        compared = 0
        faults = []
        for entry in arcs["arcs"]:
            label = f"{entry['port']} {entry['kind']} {entry['edge']}"
            clock, block = block_arc(entry)
            model = model_arc(pins[entry["port"]], clock, entry["kind"], entry["edge"], load) \
                if entry["port"] in pins and clock else None
            if block is None or model is None:
                faults.append(f"{label}: {'no block path' if block is None else 'no model arc'}")
                continue
            compared += 1
            difference = model - block
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{label}: model {model:.1f}, block {block:.1f} ps")
            if entry["kind"] == "clock_to_output":
                clock_to_output.setdefault(label, {})[corner] = model
        names = sorted({entry["port"] for entry in arcs["arcs"]})
        checks.item(f"lib_{corner}/port_arcs", not faults and compared > 0,
                    f"{compared} arcs of {', '.join(names)} against the block's own paths, worst "
                    f"difference {worst:.1f} ps (at most {TOLERANCE_PS:g}), outputs at {load:g} fF"
                    + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # Each corner's view has its own delays, the slow ones longest
    unordered = [label for label, values in clock_to_output.items()
                 if len(values) == len(CORNERS) and not values["SS"] > values["TT"] > values["FF"]]
    checks.item("lib/corner_order", not unordered and clock_to_output,
                f"{len(clock_to_output) - len(unordered)} of {len(clock_to_output)} clock-to-output arcs "
                "longest at SS and shortest at FF" + (f"; not {listing(unordered)}" if unordered else ""))


# ----------------------------------------------------------------------------
# SPEF and timing reports
# ----------------------------------------------------------------------------

def check_spef(checks, path, ports):
    directions = {"I": "input", "O": "output", "B": "inout"}
    found = {}
    design = None
    section = False
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            if line.startswith("*PORTS"):
                section = True
                continue
            if section:
                if line.startswith("*D_NET") or not line.strip():
                    break
                name, direction = line.split()[:2]
                found[name] = directions.get(direction, direction)
    checks.item("spef/design", design == DESIGN, f"*DESIGN {design}")
    if not found:
        checks.fail("spef/ports", "no *PORTS section")
        return
    compare_ports(checks, "spef/ports", found, ports, "ports")


def check_timing(checks, views):
    for mode in MODES:
        for corner in CORNERS:
            path = views / "timing" / f"{mode}_{corner}.rpt"
            text = path.read_text()
            setup = re.search(r"^worst setup slack (\S+) ps$", text, re.M)
            hold = re.search(r"^worst hold slack (\S+) ps$", text, re.M)
            undelayed = re.search(r"^ports without a delay: (\d+)$", text, re.M)
            if not (setup and hold and undelayed):
                checks.fail(f"timing/{mode}_{corner}", f"{path} has no slack or port summary")
                continue
            checks.item(f"timing/{mode}_{corner}", int(undelayed.group(1)) == 0,
                        f"read {mode}.sdc without the sign-off installation, "
                        f"{undelayed.group(1)} ports without a delay; setup {setup.group(1)} ps, hold {hold.group(1)} ps")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

NOT_CHECKED = """Not checked here:
- the GDS and LEF geometry beyond the pins, outline and obstructed layers
  (sign-off's drc, lvs and layout checks judge the GDS of the database)
- Liberty arcs of ports other than those named in the port_arcs items,
  the clock tree latencies of the clock pins and the rst_n recovery arc
- Liberty at loads other than the one named, and the model's internal power
  (the view carries none)
- the SPEF's parasitics, beyond its design name and ports
- the timing reports' figures, which are the tool's own output
"""


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the netlist and block timing")
    parser.add_argument("--views", default=f"build/{DESIGN}/views")
    parser.add_argument("--check-dir", default=f"build/{DESIGN}/view_check")
    parser.add_argument("--def", dest="def_file", default=f"build/{DESIGN}/final.def")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the label layers")
    parser.add_argument("--lef", help="a LEF other than the view's")
    parser.add_argument("--gds", help="a GDS other than the view's")
    parser.add_argument("--report", help="default: check.rpt in the views folder")
    args = parser.parse_args()

    views = Path(args.views)
    check_dir = Path(args.check_dir)
    lef = Path(args.lef or views / f"{DESIGN}.lef")
    gds = Path(args.gds or views / f"{DESIGN}.gds")
    report = Path(args.report or views / "check.rpt")
    checks = Checks()

    steps = [
        ("netlist", lambda: netlist_ports(views / f"{DESIGN}.v")),
        ("die", lambda: die_area(args.def_file)),
    ]
    found = {}
    for name, step in steps:
        try:
            found[name] = step()
        except (OSError, ValueError) as error:
            checks.fail(name, str(error))
    ports = found.get("netlist")
    die = found.get("die")

    if ports and die:
        checks.item("netlist/ports", True, f"{len(ports)} port bits in module {DESIGN} of {views / (DESIGN + '.v')}")
        pins = {}
        sections = [
            ("lef", lambda: check_lef(checks, lef, ports, die)),
            ("gds", lambda: check_gds(checks, gds, args.lyt, ports, pins, die)),
            ("lib", lambda: check_liberty(checks, views, check_dir, ports)),
            ("spef", lambda: check_spef(checks, views / f"{DESIGN}.spef", ports)),
            ("timing", lambda: check_timing(checks, views)),
        ]
        for name, section in sections:
            try:
                result = section()
                if name == "lef":
                    pins.update(result)
            except (OSError, ValueError, KeyError, IndexError, ImportError, json.JSONDecodeError) as error:
                checks.fail(name, f"could not be checked: {type(error).__name__}: {error}")

    verdict = "VIEWS PASS" if checks.failures == 0 else f"VIEWS FAIL, {checks.failures} failures"
    text = "\n".join([
        f"{DESIGN} hand-off view check",
        "",
        f"views {views}, LEF {lef}, GDS {gds}",
        f"tolerance of the Liberty port arcs {TOLERANCE_PS:g} ps",
        "",
        *checks.lines,
        "",
        NOT_CHECKED,
        verdict,
        "",
    ])
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print("\n".join(line for line in checks.lines if line.startswith("FAIL")))
    print(f"check_views: {verdict}, report {report}")
    sys.exit(0 if checks.failures == 0 else 1)


if __name__ == "__main__":
    main()
