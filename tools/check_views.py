#!/usr/bin/env python3
# ============================================================================
# check_views.py: ports and layers of the hand-off views
# ============================================================================
"""Check one revision's hand-off views against each other.

Every port of the netlist must appear with the same name and direction in
the LEF abstract, in each mode's and corner's Liberty model and in the pin
order file. Each model must have VDD and VSS as supply pins of its corner's
voltage map, never as signal pins. Each text view that is committed must
begin with the make views header and hold no absolute path or date. A
missing view, an unreadable line or a port found in one view only fails.
With --copy, the views that the check reads are copied first and the copy
is checked; --rename PORT then renames one port in the copy's LEF,
--signal-supply PIN turns a supply pin of the copy's slow functional model
back into a plain input, and --absolute-header puts an absolute path into
the copy's pin order file.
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
PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
PIN_EDGES = {"west", "east"}
HEADER = re.compile(r"Written by make views \(tools/write_views\.tcl\) from (build/flow/results/\S+/6_final\.odb), (\w+) revision$")
COMMENTS = {".lef": ("# ", ""), ".txt": ("# ", ""), ".sdc": ("# ", ""), ".lib": ("/* ", " */")}
STRAY = re.compile(r"(?<![\w.\]])/(?:work|var|tmp|home|opt|usr|root|mnt)/|\b(?:19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b"
                   r"|\b(?:Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec) +\d{1,2}\b")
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
    """Pins and supply pins of the design's cell, its clock pins, and the library's nominal corner and voltage map."""
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;\n{}]*?)\s*(?:;|\n)|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    stack = []
    pins = {}
    supplies = {}
    voltages = {}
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
        group, argument, attribute, value, complex_name, complex_value, close = match.groups()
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
        elif complex_name == "voltage_map" and len(stack) == 1:
            words = [word.strip().strip('"') for word in complex_value.split(",")]
            if len(words) != 2:
                raise ViewError("%s: unparsed voltage_map (%s)" % (path.name, complex_value))
            if words[0] in voltages:
                raise ViewError("%s: voltage_map of %s given twice" % (path.name, words[0]))
            voltages[words[0]] = float(words[1])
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
            elif group == "pg_pin" and inside_cell:
                supplies[name] = attributes
    if stack:
        raise ViewError("%s: unbalanced braces" % path.name)
    if cells != [DESIGN]:
        raise ViewError("%s: cells %s, expected %s alone" % (path.name, cells, DESIGN))
    return {"pins": pins, "supplies": supplies, "voltages": voltages, "clocks": clocks, "nominal": nominal}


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


def check_liberty(label, cell, ports, corner):
    signals = {name: direction for name, direction in cell["pins"].items() if name not in SUPPLIES}
    faults = compare(label, ports, signals)
    if cell["clocks"] != set(CLOCKS):
        faults.append("%s: clock pins %s, expected %s" % (label, sorted(cell["clocks"]), CLOCKS))
    voltage, temperature = CORNERS[corner]
    nominal = cell["nominal"]
    if nominal.get("nom_voltage") != voltage or nominal.get("nom_temperature") != temperature:
        faults.append("%s: nominal %s, expected %.2f V and %.0f C" % (label, nominal, voltage, temperature))

    # Supply pins and voltage map
    expected = {"VDD": voltage, "VSS": 0.0}
    if cell["voltages"] != expected:
        faults.append("%s: voltage map %s, expected %s" % (label, cell["voltages"], expected))
    for name in SUPPLIES:
        if name in cell["pins"]:
            faults.append("%s: supply %s is a signal pin (%s)" % (label, name, cell["pins"][name]))
        supply = cell["supplies"].get(name)
        if supply is None:
            faults.append("%s has no pg_pin %s" % (label, name))
            continue
        if supply.get("pg_type") != PG_TYPES[name]:
            faults.append("%s: pg_pin %s has pg_type %s, expected %s" % (label, name, supply.get("pg_type"), PG_TYPES[name]))
        if supply.get("voltage_name") != name:
            faults.append("%s: pg_pin %s has voltage_name %s" % (label, name, supply.get("voltage_name")))
    extra = sorted(set(cell["supplies"]) - set(SUPPLIES))
    if extra:
        faults.append("%s: pg_pin %s, expected %s only" % (label, ", ".join(extra), " and ".join(SUPPLIES)))
    return faults


def check_header(path):
    """The source named in the first line, and any absolute path or date in the file."""
    text = read(path)
    first = text.split("\n", 1)[0]
    opening, closing = COMMENTS[path.suffix]
    match = None
    if first.startswith(opening) and first.endswith(closing):
        match = HEADER.match(first[len(opening):len(first) - len(closing)])
    faults = [] if match else ["%s: first line is not the make views header" % path.name]
    for number, line in enumerate(text.splitlines(), 1):
        stray = STRAY.search(line)
        if stray:
            faults.append("%s:%d: '%s'" % (path.name, number, stray.group(0)))
            break
    return faults, match.groups() if match else None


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
    }
    for corner in CORNERS:
        paths["spef_" + corner] = folder / ("%s_%s.spef" % (DESIGN, corner))
    for mode in MODES:
        paths["sdc_" + mode] = folder / ("%s_%s.sdc" % (DESIGN, mode))
        paths["model_sdc_" + mode] = folder / ("model_%s.sdc" % mode)
        for corner in CORNERS:
            paths["lib_%s_%s" % (mode, corner)] = folder / ("%s_%s_%s.lib" % (DESIGN, mode, corner))
    return paths


def make_copy(source, target, rename, signal_supply, absolute_header):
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
    if absolute_header:
        pins = target / (DESIGN + "_pins.txt")
        text = read(pins)
        moved = text.replace(" from build/", " from %s/build/" % pathlib.Path.cwd(), 1)
        if moved == text:
            raise ViewError("%s: no database path in its first line" % pins)
        pins.write_text(moved)
        print("copy   %s with an absolute database path in %s" % (target, pins.name))
    if signal_supply:
        liberty = target / ("%s_%s_%s.lib" % (DESIGN, MODES[0], "slow"))
        text = read(liberty)
        damaged = re.sub(r'^(\s*)pg_pin\("%s"\)\s*\{[^{}]*\}' % re.escape(signal_supply),
                         lambda match: '%spin("%s") {\n%s  direction : input;\n%s  capacitance : 0.0000;\n%s}'
                         % ((match.group(1), signal_supply) + (match.group(1),) * 3),
                         text, flags=re.M)
        if damaged == text:
            raise ViewError("%s: no pg_pin %s to turn into a signal pin" % (liberty, signal_supply))
        liberty.write_text(damaged)
        print("copy   %s with %s a plain input in %s" % (target, signal_supply, liberty.name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--copy", type=pathlib.Path, help="check a copy of the views in this folder")
    parser.add_argument("--rename", metavar="PORT", help="rename PORT in the copy's LEF")
    parser.add_argument("--signal-supply", metavar="PIN", choices=sorted(SUPPLIES),
                        help="turn supply pin PIN of the copy's slow functional model into a plain input")
    parser.add_argument("--absolute-header", action="store_true",
                        help="name the database by its absolute path in the copy's pin order file")
    arguments = parser.parse_args()
    if (arguments.rename or arguments.signal_supply or arguments.absolute_header) and not arguments.copy:
        parser.error("--rename, --signal-supply and --absolute-header need --copy")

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
            print("FAIL  %-18s %s" % (name, "; ".join(shown)))
        else:
            print("PASS  %-18s %s" % (name, detail))

    folder = arguments.views
    try:
        if arguments.copy:
            make_copy(folder, arguments.copy, arguments.rename, arguments.signal_supply, arguments.absolute_header)
            folder = arguments.copy
    except (ViewError, OSError) as error:
        print("FAIL  %-18s %s" % ("copy", error))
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

    def liberty(mode, corner):
        def check():
            if not ports:
                return ["no netlist ports to compare"], ""
            cell = liberty_cell(paths["lib_%s_%s" % (mode, corner)])
            faults = check_liberty("Liberty %s %s" % (mode, corner), cell, ports, corner)
            signals = [name for name in cell["pins"] if name not in SUPPLIES]
            voltage, temperature = CORNERS[corner]
            return faults, "%d pins, %.2f V, %.0f C, pg_pin VDD and VSS" % (len(signals), voltage, temperature)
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

    def headers():
        keys = ["lef", "pins"] + ["sdc_" + mode for mode in MODES] + \
               ["lib_%s_%s" % (mode, corner) for mode in MODES for corner in CORNERS]
        faults = []
        sources = set()
        for key in keys:
            found, source = check_header(paths[key])
            faults += found
            if source:
                sources.add(source)
        if len(sources) > 1:
            faults.append("the views name %d sources: %s" % (len(sources), sorted(sources)))
        if faults or not sources:
            return faults or ["no header read"], ""
        database, revision = sources.pop()
        return [], "%d text views from %s, %s revision, no absolute path or date" % (len(keys), database, revision)

    run("netlist", netlist)
    run("lef", lef)
    for mode in MODES:
        for corner in CORNERS:
            run("liberty %s %s" % (mode, corner), liberty(mode, corner))
    run("pin orders", pins)
    run("headers", headers)
    for mode in MODES:
        run("sdc " + mode, sdc("sdc_" + mode, False))
        run("sdc model " + mode, sdc("model_sdc_" + mode, True))
    for corner in CORNERS:
        run("spef " + corner, parasitics(corner))
    run("gds", layout)

    passed = sum(results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
