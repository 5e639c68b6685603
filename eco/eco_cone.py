#!/usr/bin/env python3
# ============================================================================
# eco_cone.py: fan-in cones of changed registers, as Tcl
# ============================================================================

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfrbp|dllr|dlh|dll|sdf|s?lgcp)|RM_IHPSG13)")
BUFFER = re.compile(r"^sg13g2_buf_")


def tcl_quote(text):
    return "{" + text + "}"


def db_name(cell):
    path = cell["attributes"].get("hdlname")
    if path is None:
        return None
    return "/".join(path.split(" "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("output")
    parser.add_argument("--register", action="append", required=True,
                        help="a changed register, by its RTL path (hierarchy joined by /)")
    parser.add_argument("--new", action="append", default=[],
                        help="a register that the base lacks: every input but the clock is traced")
    parser.add_argument("--scope", required=True,
                        help="instance path of the changed module; logic outside it is reused")
    parser.add_argument("--top", default="bedstraw_pde")
    args = parser.parse_args()

    design = json.load(open(args.netlist_json))
    module = design["modules"][args.top]
    cells = module["cells"]

    # Drivers and names by bit
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    driver[bit] = ("port", port if len(info["bits"]) == 1 else f"{port}[{index}]")
    bit_name = {}
    for name, info in module["netnames"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and (bit not in bit_name or not info["hide_name"]):
                label = name if len(info["bits"]) == 1 else f"{name}[{index}]"
                if bit not in bit_name or bit_name[bit][1]:
                    bit_name[bit] = (label, info["hide_name"])

    by_path = {}
    for name, cell in cells.items():
        path = db_name(cell)
        if path is not None:
            by_path[path] = name

    def in_scope(cell):
        path = db_name(cell) or ""
        return path.startswith(args.scope + "/")

    # Targets, matched by RTL name with or without bit index and cell suffix
    def matches(path, name):
        return path == name or path.startswith(name + "$") or path.startswith(name + "[")

    targets = []
    new_paths = set()
    for name in args.register:
        found = [cell for path, cell in sorted(by_path.items())
                 if matches(path, name) and SEQUENTIAL.match(cells[cell]["type"])]
        if not found:
            sys.exit(f"eco_cone: no register {name} in {args.netlist_json}")
        targets.extend(found)
        if name in args.new:
            new_paths.update(db_name(cells[cell]) for cell in found)
    target_set = set(targets)

    # Backward walk, stopping at registers, macros, ports and constants
    cone = []
    in_cone = set()
    boundary = {}
    pending = []
    for name in targets:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input" or pin in ("CLK", "SCE", "SCD"):
                continue
            # A register that exists already changes only in its data input
            if pin != "D" and db_name(cell) not in new_paths:
                continue
            pending.extend(bits)
    seen = set()
    alias = {}
    while pending:
        bit = pending.pop()
        if not isinstance(bit, int):
            boundary[bit] = ("const", bit)
            continue
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in driver:
            sys.exit(f"eco_cone: bit {bit} ({bit_name.get(bit)}) has no driver")
        source, pin = driver[bit]
        if source == "port":
            boundary[bit] = ("port", pin)
            continue
        cell = cells[source]
        if source in target_set:
            boundary[bit] = ("target", db_name(cell), pin)
            continue
        if SEQUENTIAL.match(cell["type"]):
            boundary[bit] = ("register", db_name(cell), pin)
            continue
        if not in_scope(cell):
            boundary[bit] = ("driver", db_name(cell), pin)
            continue
        if BUFFER.match(cell["type"]):
            alias[bit] = cell["connections"]["A"][0]
            pending.append(alias[bit])
            continue
        if source not in in_cone:
            in_cone.add(source)
            cone.append(source)
            for in_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(in_pin) == "input":
                    pending.extend(bits)

    def resolve(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    def pin_list(cell):
        return " ".join(f"{pin} {resolve(bits[0])}" for pin, bits in sorted(cell["connections"].items()))

    # Tcl description
    with open(args.output, "w") as out:
        out.write(f"# Written by eco_cone.py from {args.netlist_json}\n")
        out.write("set ::eco_targets {\n")
        for name in targets:
            cell = cells[name]
            out.write(f"  {{{tcl_quote(db_name(cell))} {cell['type']} {{{pin_list(cell)}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_cells {\n")
        for name in cone:
            cell = cells[name]
            out.write(f"  {{{tcl_quote(db_name(cell) or name)} {cell['type']} {{{pin_list(cell)}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_boundary {\n")
        for bit, entry in sorted(boundary.items(), key=lambda item: str(item[0])):
            out.write("  " + str(bit) + " {" + " ".join(tcl_quote(str(part)) for part in entry) + "}\n")
        out.write("}\n")
        out.write("set ::eco_bit_names {\n")
        for bit in sorted(seen | {b for c in cone for bits in cells[c]["connections"].values() for b in bits if isinstance(b, int)}):
            if bit in bit_name:
                out.write(f"  {bit} {tcl_quote(bit_name[bit][0])}\n")
        out.write("}\n")

    kinds = {}
    for entry in boundary.values():
        kinds[entry[0]] = kinds.get(entry[0], 0) + 1
    print(f"eco_cone: {len(targets)} registers, {len(cone)} gates in their cones, boundary {kinds}")
    types = {}
    for name in cone:
        types[cells[name]["type"]] = types.get(cells[name]["type"], 0) + 1
    print("eco_cone: " + ", ".join(f"{t} {n}" for t, n in sorted(types.items())))


if __name__ == "__main__":
    main()
