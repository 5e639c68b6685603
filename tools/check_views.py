#!/usr/bin/env python3
# ============================================================================
# check_views.py: ports and layers of the hand-off views
# ============================================================================
"""Check one revision's hand-off views against each other.

Every port of the netlist must appear with the same name and direction in
the LEF abstract, in each corner's Liberty model and in the pin order file.
A missing view, an unreadable line or a port found in one view only fails.
With --copy, the views that the check reads are copied first and the copy
is checked; --rename PORT then renames one port in the copy's LEF.
"""

import argparse
import pathlib
import re
import shutil
import sys

DESIGN = "bedstraw_pde"
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = ["func", "shift"]
CLOCKS = ["clk_core", "clk_fmt"]
SIGNAL_LAYERS = {"Metal3", "Metal5"}
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_EDGES = {"west", "east"}
POSITION_TOLERANCE = 0.005


class ViewError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ViewError("%s not found" % path)
    return path.read_text()


def bits(name, msb, lsb):
    step = 1 if lsb <= msb else -1
    return ["%s[%d]" % (name, bit) for bit in range(lsb, msb + step, step)]


# ============================================================================
# Readers
# ============================================================================

def netlist_ports(path):
    text = read(path)
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % DESIGN, text, re.S)
    if not header:
        raise ViewError("%s: no module %s" % (path.name, DESIGN))
    body = text[header.end():text.index("endmodule", header.end())]
    listed = {name.strip() for name in header.group(1).split(",")}

    ports = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)",
                             " ".join(words))
        if not match:
            raise ViewError("%s: unparsed declaration '%s'" % (path.name, " ".join(words)))
        direction, msb, lsb, name = match.groups()
        if name not in listed:
            raise ViewError("%s: %s is declared but not in the port list" % (path.name, name))
        names = bits(name, int(msb), int(lsb)) if msb is not None else [name]
        for bit in names:
            ports[bit] = direction
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed - declared:
        raise ViewError("%s: no direction for %s" % (path.name, ", ".join(sorted(listed - declared))))
    return ports


def lef_macro(path):
    macro = {"pins": {}, "obstructions": {}, "size": None}
    current = None
    section = None
    layer = None
    found = False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if words[1] != DESIGN:
                raise ViewError("%s:%d: macro %s, expected %s" % (path.name, number, words[1], DESIGN))
            found = True
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = current
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "DIRECTION" and section == "pin":
            current["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            current["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            shape = (layer,) + tuple(float(value) for value in words[1:5])
            if section == "pin":
                current["shapes"].append(shape)
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(shape[1:])
            else:
                raise ViewError("%s:%d: RECT outside a pin or OBS" % (path.name, number))
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "END" and len(words) == 2 and section == "pin" and words[1] in macro["pins"]:
            section = None
    if not found:
        raise ViewError("%s: no MACRO %s" % (path.name, DESIGN))
    return macro


def liberty_cell(path):
    """Pins of the design's cell with bus members, its clock pins, and the library's nominal corner."""
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;\n{}]*?)\s*(?:;|\n)|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    stack = []
    pins = {}
    clocks = set()
    nominal = {}
    cells = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError("%s:%d: unparsed text '%s'" % (path.name, line, text[position:position + 40].strip()))
        position = match.end()
        group, argument, attribute, value, _, _, close = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append([group, name, {}])
            if group == "cell":
                cells.append(name)
        elif attribute:
            if stack:
                stack[-1][2][attribute] = value.strip().strip('"')
            if len(stack) == 1 and attribute in ("nom_voltage", "nom_temperature"):
                nominal[attribute] = float(value)
        elif close:
            if not stack:
                raise ViewError("%s: unbalanced braces" % path.name)
            group, name, attributes = stack.pop()
            inside_cell = [entry[1] for entry in stack if entry[0] == "cell"] == [DESIGN]
            if group == "pin" and inside_cell:
                if attributes.get("clock") == "true":
                    clocks.add(name)
                direction = attributes.get("direction")
                if direction is None and stack[-1][0] == "bus":
                    direction = stack[-1][2].get("direction")
                pins[name] = direction
    if stack:
        raise ViewError("%s: unbalanced braces" % path.name)
    if cells != [DESIGN]:
        raise ViewError("%s: cells %s, expected %s alone" % (path.name, cells, DESIGN))
    return pins, clocks, nominal


def pin_orders(path):
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words == ["edge", "order", "name", "direction", "layer", "position"]:
            continue
        if len(words) != 6:
            raise ViewError("%s:%d: unparsed line '%s'" % (path.name, number, line))
        edge, order, name, direction, layer, position = words
        rows.append({"edge": edge, "order": int(order), "name": name, "direction": direction,
                     "layer": layer, "position": float(position), "line": number})
    return rows


def outside_braces(text):
    """The SDC with every braced word taken out, since Tcl substitutes nothing inside braces."""
    depth = 0
    kept = []
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth = max(depth - 1, 0)
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


# ============================================================================
# Checks
# ============================================================================

def compare(label, reference, found):
    faults = []
    missing = sorted(set(reference) - set(found))
    extra = sorted(set(found) - set(reference))
    if missing:
        faults.append("%s lacks %s" % (label, ", ".join(missing[:4]) + (" and %d more" % (len(missing) - 4) if len(missing) > 4 else "")))
    if extra:
        faults.append("%s has %s, not in the netlist" % (label, ", ".join(extra[:4]) + (" and %d more" % (len(extra) - 4) if len(extra) > 4 else "")))
    for name in sorted(set(reference) & set(found)):
        if found[name] != reference[name]:
            faults.append("%s: %s is %s, the netlist's %s" % (label, name, found[name], reference[name]))
    return faults


def check_lef(macro, ports):
    faults = []
    signals = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in SUPPLIES.values()}
    faults += compare("LEF", ports, signals)
    if macro["size"] is None:
        return faults + ["LEF has no SIZE"]
    width, height = macro["size"]

    for name, pin in sorted(macro["pins"].items()):
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                faults.append("LEF: %s has USE %s" % (name, pin["use"]))
            layers = {shape[0] for shape in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                faults.append("LEF: %s on %s, expected %s only" % (name, ", ".join(sorted(layers)) or "no layer", SUPPLY_LAYER))
            continue
        if pin["use"] in SUPPLIES.values():
            faults.append("LEF: supply pin %s, expected %s" % (name, " and ".join(SUPPLIES)))
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                faults.append("LEF: %s on %s" % (name, layer))
            if not (abs(x0) < POSITION_TOLERANCE or abs(x1 - width) < POSITION_TOLERANCE):
                faults.append("LEF: %s at x %.3f to %.3f, on neither the west nor the east edge" % (name, x0, x1))
        if not pin["shapes"]:
            faults.append("LEF: %s has no shape" % name)
    for name in SUPPLIES:
        if name not in macro["pins"]:
            faults.append("LEF has no supply pin %s" % name)

    for layer in OBSTRUCTION_LAYERS:
        if layer not in macro["obstructions"]:
            faults.append("LEF has no obstruction on %s" % layer)
    if CHIP_LAYER in macro["obstructions"] or any(shape[0] == CHIP_LAYER for pin in macro["pins"].values() for shape in pin["shapes"]):
        faults.append("LEF uses %s, which the chip owns" % CHIP_LAYER)
    straps = [shape[1:] for name in SUPPLIES if name in macro["pins"] for shape in macro["pins"][name]["shapes"]]
    for x0, y0, x1, y1 in macro["obstructions"].get(SUPPLY_LAYER, []):
        for sx0, sy0, sx1, sy1 in straps:
            if min(x1, sx1) - max(x0, sx0) > POSITION_TOLERANCE and min(y1, sy1) - max(y0, sy0) > POSITION_TOLERANCE:
                faults.append("LEF: %s obstruction %.3f %.3f %.3f %.3f covers a supply pin" % (SUPPLY_LAYER, x0, y0, x1, y1))
                break
    return faults


def check_pin_orders(rows, ports, macro):
    faults = []
    found = {}
    for row in rows:
        if row["name"] in found:
            faults.append("pin orders: %s listed twice" % row["name"])
        found[row["name"]] = row["direction"]
    faults += compare("pin orders", ports, found)

    for edge in sorted({row["edge"] for row in rows}):
        if edge not in PIN_EDGES:
            faults.append("pin orders: pins on the %s edge" % edge)
        listed = [row for row in rows if row["edge"] == edge]
        orders = [row["order"] for row in listed]
        if orders != list(range(len(listed))):
            faults.append("pin orders: %s edge numbered %s" % (edge, orders[:6]))
        positions = [row["position"] for row in listed]
        if positions != sorted(positions):
            faults.append("pin orders: %s edge not in order of position" % edge)

    for row in rows:
        pin = macro["pins"].get(row["name"])
        if pin is None or not pin["shapes"]:
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        centre = (y0 + y1) / 2 if row["edge"] in ("west", "east") else (x0 + x1) / 2
        if layer != row["layer"] or abs(centre - row["position"]) > POSITION_TOLERANCE:
            faults.append("pin orders: %s on %s at %.3f, LEF %s at %.3f"
                          % (row["name"], row["layer"], row["position"], layer, centre))
    return faults


def check_sdc(path, model):
    faults = []
    code = "\n".join(line for line in read(path).splitlines() if not line.lstrip().startswith("#"))
    bare = outside_braces(code)
    if "$" in bare:
        faults.append("%s: '$' outside a braced name" % path.name)
    for word in ("source", "proc"):
        if re.search(r"(^|[\s\[;])%s\s" % word, bare, re.M):
            faults.append("%s: contains '%s'" % (path.name, word))
    if re.search(r"^\s*set\s", bare, re.M):
        faults.append("%s: sets a variable" % path.name)
    for clock in CLOCKS:
        if not re.search(r"create_clock\s.*\[get_ports \{%s\}\]" % clock, code):
            faults.append("%s: no clock on %s" % (path.name, clock))
    if model and "set_driving_cell" in code:
        faults.append("%s: contains set_driving_cell" % path.name)
    return faults


# ============================================================================
# Main
# ============================================================================

def view_paths(folder):
    paths = {
        "netlist": folder / (DESIGN + ".v"),
        "lef": folder / (DESIGN + ".lef"),
        "pins": folder / (DESIGN + "_pins.txt"),
        "gds": folder / (DESIGN + ".gds"),
        "model_sdc": folder / "model.sdc",
    }
    for corner in CORNERS:
        paths["lib_" + corner] = folder / ("%s_%s.lib" % (DESIGN, corner))
        paths["spef_" + corner] = folder / ("%s_%s.spef" % (DESIGN, corner))
    for mode in MODES:
        paths["sdc_" + mode] = folder / ("%s_%s.sdc" % (DESIGN, mode))
    return paths


def make_copy(source, target, rename):
    """Copy the text views, which the check reads whole, and link the large ones."""
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for key, path in view_paths(source).items():
        if not path.is_file():
            continue
        copy = target / path.name
        if key.startswith("spef_") or key == "gds":
            copy.symlink_to(path)
        else:
            shutil.copyfile(path, copy)
    if rename:
        lef = target / (DESIGN + ".lef")
        text = read(lef)
        renamed = re.sub(r"^(\s*(?:PIN|END)\s+)%s\s*$" % re.escape(rename),
                         lambda match: match.group(1) + rename + "_renamed", text, flags=re.M)
        if renamed == text:
            raise ViewError("%s: no pin %s to rename" % (lef, rename))
        lef.write_text(renamed)
        print("copy   %s with %s renamed to %s_renamed in its LEF" % (target, rename, rename))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--copy", type=pathlib.Path, help="check a copy of the views in this folder")
    parser.add_argument("--rename", metavar="PORT", help="rename PORT in the copy's LEF")
    arguments = parser.parse_args()
    if arguments.rename and not arguments.copy:
        parser.error("--rename needs --copy")

    results = []

    def run(name, check):
        try:
            faults, detail = check()
        except ViewError as error:
            faults, detail = [str(error)], ""
        except (OSError, ValueError, IndexError) as error:
            faults, detail = ["%s: %s" % (type(error).__name__, error)], ""
        results.append(not faults)
        if faults:
            shown = faults[:6] + (["%d more" % (len(faults) - 6)] if len(faults) > 6 else [])
            print("FAIL  %-14s %s" % (name, "; ".join(shown)))
        else:
            print("PASS  %-14s %s" % (name, detail))

    folder = arguments.views
    try:
        if arguments.copy:
            make_copy(folder, arguments.copy, arguments.rename)
            folder = arguments.copy
    except (ViewError, OSError) as error:
        print("FAIL  %-14s %s" % ("copy", error))
        print("0 passed, 1 failed")
        return 1
    paths = view_paths(folder)

    ports = {}
    macro = {}

    def netlist():
        ports.update(netlist_ports(paths["netlist"]))
        if not ports:
            return ["netlist has no ports"], ""
        inputs = sum(1 for direction in ports.values() if direction == "input")
        return [], "%d ports (%d inputs, %d outputs)" % (len(ports), inputs, len(ports) - inputs)

    def lef():
        if not ports:
            return ["no netlist ports to compare"], ""
        macro.update(lef_macro(paths["lef"]))
        detail = "%d signal pins on %s, supplies on %s, obstructions on %s" % (
            len(macro["pins"]) - len(SUPPLIES), " and ".join(sorted(SIGNAL_LAYERS)), SUPPLY_LAYER,
            ", ".join(sorted(macro["obstructions"], key=lambda layer: (len(layer), layer))))
        return check_lef(macro, ports), detail

    def liberty(corner):
        def check():
            if not ports:
                return ["no netlist ports to compare"], ""
            pins, clocks, nominal = liberty_cell(paths["lib_" + corner])
            signals = {name: direction for name, direction in pins.items() if name not in SUPPLIES}
            faults = compare("Liberty " + corner, ports, signals)
            if clocks != set(CLOCKS):
                faults.append("Liberty %s: clock pins %s, expected %s" % (corner, sorted(clocks), CLOCKS))
            voltage, temperature = CORNERS[corner]
            if nominal.get("nom_voltage") != voltage or nominal.get("nom_temperature") != temperature:
                faults.append("Liberty %s: nominal %s, expected %.2f V and %.0f C" % (corner, nominal, voltage, temperature))
            return faults, "%d pins, %.2f V, %.0f C" % (len(signals), voltage, temperature)
        return check

    def pins():
        if not ports or not macro:
            return ["no netlist ports or LEF pins to compare"], ""
        rows = pin_orders(paths["pins"])
        edges = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in sorted({row["edge"] for row in rows})}
        return check_pin_orders(rows, ports, macro), ", ".join("%s %d" % item for item in edges.items())

    def sdc(key, model):
        def check():
            return check_sdc(paths[key], model), "resolved, no variables, sources or procs"
        return check

    def parasitics(corner):
        def check():
            path = paths["spef_" + corner]
            with open(path, errors="replace") as spef:
                head = spef.read(4096)
            if not re.search(r'^\*DESIGN\s+"%s"' % DESIGN, head, re.M):
                return ["%s: no *DESIGN \"%s\" in its header" % (path.name, DESIGN)], ""
            return [], "%.1f MB" % (path.stat().st_size / 1e6)
        return check

    def layout():
        path = paths["gds"]
        with open(path, "rb") as gds:
            header = gds.read(4)
        if header != b"\x00\x06\x00\x02":
            return ["%s does not begin with a GDSII header record" % path.name], ""
        return [], "%.1f MB" % (path.stat().st_size / 1e6)

    run("netlist", netlist)
    run("lef", lef)
    for corner in CORNERS:
        run("liberty " + corner, liberty(corner))
    run("pin orders", pins)
    for mode in MODES:
        run("sdc " + mode, sdc("sdc_" + mode, False))
    run("sdc model", sdc("model_sdc", True))
    for corner in CORNERS:
        run("spef " + corner, parasitics(corner))
    run("gds", layout)

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
