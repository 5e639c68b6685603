#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: power by group, unit, register and clock level
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "sram"]
REPORT_ROWS = {"Sequential": "sequential", "Combinational": "combinational",
               "Clock": "clock", "Macro": "sram", "Pad": "pad", "Total": "total"}

# Pins that may lack the workload's activity. The kit's SRAM Liberty times
# A_DOUT as a register output, so its 576 outputs and the 576 capture flops'
# D pins (0.5 % of the pins) are left unknown by the timer.
UNANNOTATED_MAX = 0.01


class ReportError(Exception):
    pass


def read_tsv(path, columns):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ReportError(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ReportError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    if not rows:
        raise ReportError(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_groups(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if fields and fields[0] in REPORT_ROWS:
            if len(fields) < 5:
                raise ReportError(f"{path}: short line '{line.strip()}'")
            groups[REPORT_ROWS[fields[0]]] = [number(f, path) for f in fields[1:5]]
    missing = set(REPORT_ROWS.values()) - set(groups)
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(sorted(missing))}")
    return groups


def read_summary(path):
    summary = {"clock": {}}
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "clock":
            summary["clock"][fields[1]] = number(fields[2], path)
        elif len(fields) == 2:
            summary[fields[0]] = fields[1]
        else:
            raise ReportError(f"{path}: unparsed line '{line.strip()}'")
    for key in ("pins", "unannotated", "registers"):
        if key not in summary:
            raise ReportError(f"{path}: no '{key}' line")
    if set(summary["clock"]) != {"clk_core", "clk_fmt"}:
        raise ReportError(f"{path}: clock densities {sorted(summary['clock'])}")
    return summary


def unit_of(name):
    top = name.split("/")[0]
    if top.startswith(("broadcast", "gather", "u_gate_")):
        return "transport"
    if "/" not in name:
        return "top level"
    return top


# A clock cell belongs to the unit that holds every sink below it, else to
# the shared trunk
def clock_units(sinks):
    units = defaultdict(set)
    for row in sinks:
        for cell in row["clock_cells"].split(","):
            if cell:
                units[cell].add(unit_of(row["sink"]))
    return {cell: next(iter(found)) if len(found) == 1 else "clock trunk"
            for cell, found in units.items()}


# Register family: the name without bit index and synthesis suffix, with
# generate indices and pipeline-stage numbers folded
def register_of(name):
    local = name.split("/", 1)[1] if "/" in name else name
    local = re.sub(r"\$_[A-Z0-9_]+_$", "", local)
    local = re.sub(r"\[\d+\]$", "", local)
    local = re.sub(r"\[\d+\]\.", "[*].", local)
    local = re.sub(r"_\d+$", "_*", local)
    return local


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows, align):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    lines.append("  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        cells = []
        for value, width, side in zip(row, widths, align):
            cells.append(str(value).rjust(width) if side == "r" else str(value).ljust(width))
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def pct(share):
    return f"{share * 100:.1f}"


def group_table(groups, instances):
    sums = defaultdict(float)
    for row in instances:
        sums[row["group"]] += row["total_w"]
    total = groups["total"][3]
    rows = []
    for key, label in [("clock", "Clock network and clock gates"), ("sequential", "Registers"),
                       ("combinational", "Combinational logic"), ("sram", "SRAMs")]:
        internal, switching, leakage, power = groups[key]
        rows.append([label, mw(internal), mw(switching), f"{leakage * 1e6:.1f}", mw(power),
                     pct(power / total), mw(sums[key])])
    internal, switching, leakage, power = groups["total"]
    rows.append(["Total", mw(internal), mw(switching), f"{leakage * 1e6:.1f}", mw(power), "100.0",
                 mw(sum(sums.values()))])
    mismatch = abs(sum(sums.values()) - total)
    if mismatch > 1e-3 * total:
        raise ReportError(f"instance sum {mw(sum(sums.values()))} mW against report_power {mw(total)} mW")
    return table(["Group", "Internal mW", "Switching mW", "Leakage uW", "Total mW", "Share %",
                  "Instances mW"], rows, "lrrrrrr")


def unit_table(instances, registers, owners):
    power = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    flops = defaultdict(int)
    for row in instances:
        unit = unit_of(row["instance"])
        if row["group"] == "clock":
            unit = owners.get(row["instance"], "clock trunk")
        power[unit][row["group"]] += row["total_w"]
        if not row["cell"].startswith(("sg13g2_fill_", "sg13g2_decap_")):
            cells[unit] += 1
    for row in registers:
        flops[unit_of(row["instance"])] += 1
    total = sum(sum(groups.values()) for groups in power.values())
    rows = []
    for unit in sorted(power, key=lambda u: -sum(power[u].values())):
        unit_power = sum(power[unit].values())
        rows.append([unit, cells[unit], flops[unit]] + [mw(power[unit][g]) for g in GROUPS]
                    + [mw(unit_power), pct(unit_power / total)])
    rows.append(["Total", sum(cells.values()), sum(flops.values())]
                + [mw(sum(power[u][g] for u in power)) for g in GROUPS] + [mw(total), "100.0"])
    return table(["Unit", "Cells", "Flops", "Clock mW", "Registers mW", "Logic mW", "SRAMs mW",
                  "Total mW", "Share %"], rows, "lrrrrrrrr")


def local_gate(name, unit):
    name = re.sub(r"/u_cell$", "", name)
    if unit != "transport":
        name = name.split("/", 1)[1]
    return re.sub(r"\[\d+\]\.", "[*].", name)


def local_source(name, instance):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    unit = instance.split("/")[0] + "/"
    return name[len(unit):] if name.startswith(unit) else name


# Load share: the gate's pulses where a clock gate stands in front, else the
# share of cycles that the enable found selects new data, else every cycle
# for a flop without enable. A flop whose enable was not found shows only
# its changes, a lower bound.
def register_rows(instances, registers):
    flop_power = {row["instance"]: row["total_w"] for row in instances}
    families = defaultdict(list)
    for row in registers:
        unit = unit_of(row["instance"])
        if unit.startswith("u_slice_"):
            unit = "u_slice_* (9)"
        families[(unit, register_of(row["instance"]))].append(row)

    rows = []
    for (unit, register), bits in sorted(families.items()):
        clocked = [bit["gate_toggles"] / bit["clock_toggles"] for bit in bits]
        changes = [2 * bit["q_toggles"] / bit["clock_toggles"] for bit in bits]
        gated = [bit for bit in bits if bit["gates"] != "-"]
        nearest = sorted({local_gate(bit["gates"].split(",")[0], unit) for bit in gated})
        if not gated:
            gate = "none"
        elif len(nearest) == 1:
            gate = nearest[0]
        else:
            gate = f"{len(nearest)} gates"
        if gated and len(gated) < len(bits):
            gate += f" ({len(gated)} bits)"

        muxed = [bit for bit in bits if bit["enable_mux"] != "-"]
        enables = [bit["enable_duty"] if bit["enable_level"] == "1" else 1 - bit["enable_duty"]
                   for bit in muxed]
        sources = sorted({local_source(bit["enable_source"], bit["instance"]) for bit in muxed})
        suffixes = {re.search(r"\$_([A-Z0-9]+)_", bit["instance"]).group(1)
                    for bit in bits if "$_" in bit["instance"]}
        has_enable = any("E" in suffix for suffix in suffixes)

        if gated and len(gated) == len(bits):
            load, method = sum(clocked) / len(clocked), "gate"
        elif muxed:
            load = sum(enables) / len(enables)
            method = "mux enable" if any(bit["enable_mux"] != "logic" for bit in muxed) else "logic enable"
        elif not has_enable:
            load, method = 1.0, "no enable"
        else:
            load, method = None, "enable not found"
        enable = ", ".join(sources[:2]) + (" ..." if len(sources) > 2 else "") if sources else "-"
        if muxed and len(muxed) < len(bits):
            enable += f" ({len(muxed)} bits)"
        power = sum(flop_power.get(bit["instance"], 0.0) for bit in bits)
        rows.append({"unit": unit, "register": register, "bits": len(bits),
                     "clock": "/".join(sorted({bit["root"].replace("clk_", "") for bit in bits})),
                     "gate": gate, "enable": enable, "method": method, "load": load,
                     "changes": sum(changes) / len(changes), "changes_max": max(changes),
                     "power": power})
    return rows


def register_table(rows):
    lines = []
    for row in rows:
        load = pct(row["load"]) if row["load"] is not None else f">= {pct(row['changes_max'])}"
        lines.append([row["unit"], row["register"], row["bits"], row["clock"], row["gate"], row["enable"],
                      load, row["method"], pct(row["changes"]), pct(row["changes_max"]),
                      f"{row['power'] * 1e3:.3f}"])
    return table(["Unit", "Register", "Bits", "Clock", "Clock gate", "Enable", "Load %", "From",
                  "Changes %", "Max %", "Power mW"], lines, "llrlllrlrrr")


# Flops and their power by unit and how their loads are decided
def register_summary(rows):
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        kind = "gated" if row["gate"] != "none" else row["method"]
        entry = classes[(row["unit"], kind)]
        entry[0] += row["bits"]
        entry[1] += row["power"]
        if row["load"] is not None:
            entry[2] += row["load"] * row["bits"]
    lines = []
    for (unit, kind), (bits, power, loads) in sorted(classes.items()):
        known = kind != "enable not found"
        lines.append([unit, kind, bits, pct(loads / bits) if known else "-", f"{power * 1e3:.2f}"])
    return table(["Unit", "Load decided by", "Flops", "Load % (mean)", "Power mW"], lines, "llrrr")


# ----------------------------------------------------------------------------
# Clock network by level
# ----------------------------------------------------------------------------

CLOCK_PORTS = ("clk_core", "clk_fmt")
TRUNK, TAPS, GATES, TREE, DELAYS, OTHER = ("Trunk and spines", "Taps and splits", "Clock gates",
                                           "Tree builder", "Balance and delay", "Other clock cells")
LEVELS = [TRUNK, TAPS, GATES, TREE, DELAYS, OTHER]

# Names as the flow's clock scripts and the tree builder make them: pattern,
# the structural kind the cell must have, level and row
CLOCK_NAMES = [
    (r"clkbuf_trunk_clk_(core|fmt)_\d+", "buffer", TRUNK, "trunk buffers"),
    (r"clkbuf_spine_clk_(core|fmt)_\d+", "buffer", TRUNK, "spine buffers"),
    (r"clkbuf_pad_clk_(core|fmt)_\d+_\d+", "buffer", TRUNK, "pad buffers"),
    (r"clkbuf_gated_spine_\d+_\d+", "buffer", TRUNK, "gated spine buffers"),
    (r"clkbuf_tap_clk_(core|fmt)_\d+_free", "buffer", TAPS, "free taps"),
    (r"clkbuf_tap_clk_(core|fmt)_\d+_gated", "buffer", TAPS, "gated taps"),
    (r"clkbuf_split_\d+_\d+", "buffer", TAPS, "split buffers"),
    (r"clkbuf_late_change", "buffer", OTHER, "late change leaf"),
    (r"clkport_\d+", "buffer", OTHER, "port register leaves"),
    (r"clkbuf_slew_\d+", "buffer", OTHER, "clock pin slew buffers"),
    (r"(.+/)?clkdly_\d+", "buffer", DELAYS, None),
    (r"clkload\d+", "load", TREE, "dummy loads"),
    (r"clkbuf_(regs_\d+_.*|(leaf_\d+|\d+(_\d+)*(__f)?)_.+)", "buffer", TREE, None),
]
KINDS = [(TRUNK, "trunk buffers"), (TRUNK, "spine buffers"), (TRUNK, "pad buffers"),
         (TRUNK, "gated spine buffers"), (TAPS, "free taps"), (TAPS, "gated taps"),
         (TAPS, "split buffers"), (GATES, "clock gates"), (TREE, "branch buffers"),
         (TREE, "leaf buffers"), (TREE, "dummy loads"), (DELAYS, "tree balance"),
         (DELAYS, "SRAM clock leads"), (DELAYS, "port register delays"),
         (OTHER, "late change leaf"), (OTHER, "port register leaves"),
         (OTHER, "clock pin slew buffers")]

# The cell that a row may hang below, delay buffers skipped
ALLOWED_ABOVE = {
    "trunk buffers": {"port", "trunk buffers"},
    "spine buffers": {"trunk buffers", "spine buffers"},
    "pad buffers": {"trunk buffers", "spine buffers", "pad buffers"},
    "free taps": {"trunk buffers", "spine buffers", "pad buffers"},
    "gated taps": {"trunk buffers", "spine buffers", "pad buffers"},
    "gated spine buffers": {"clock gates", "gated spine buffers"},
    "split buffers": {"gated spine buffers"},
}

HOLD_BUFFER = re.compile(r"(.+/)?hold\d+")


def is_delay(name):
    return re.fullmatch(r"(.+/)?clkdly_\d+", name) is not None


def clock_children(cells):
    children = defaultdict(list)
    for name, cell in cells.items():
        if cell["parent"] not in CLOCK_PORTS:
            if cell["parent"] not in cells:
                raise ReportError(f"clock_cells.tsv: {name} hangs below {cell['parent']}, no clock cell")
            children[cell["parent"]].append(name)
    for name, cell in cells.items():
        if cell["loads"] != len(children[name]):
            raise ReportError(f"clock_cells.tsv: {name} drives {cell['loads']} clock cells, "
                              f"{len(children[name])} hang below it")
        above, steps = cell["parent"], 0
        while above not in CLOCK_PORTS:
            above, steps = cells[above]["parent"], steps + 1
            if steps > len(cells):
                raise ReportError(f"clock_cells.tsv: {name} lies on a loop and reaches no clock port")
    return children


# A chain of delay buffers ends at the pin that it delays: a tap, split or
# gate for the tree balance, an SRAM clock pin or a port register's clock pin
def delay_kind(name, cells, children):
    while is_delay(name) and cells[name]["loads"] == 1 and cells[name]["flops"] + cells[name]["srams"] == 0:
        name = children[name][0]
    cell = cells[name]
    if is_delay(name) and cell["loads"] == 0 and cell["srams"] == 1 and cell["flops"] == 0:
        return "SRAM clock leads"
    if is_delay(name) and cell["loads"] == 0 and cell["srams"] == 0 and cell["flops"] == 1:
        return "port register delays"
    if not is_delay(name) and (cell["kind"] == "gate" or cell["row"] in ("free taps", "gated taps", "split buffers")):
        return "tree balance"
    raise ReportError(f"clock_cells.tsv: delay chain ends at {name}, no tap, split, gate, SRAM or register")


def classify_clock(cells):
    children = clock_children(cells)
    for name, cell in cells.items():
        cell["row"] = None
        if cell["kind"] == "gate":
            cell["level"], cell["row"] = GATES, "clock gates"
            continue
        for pattern, kind, level, row in CLOCK_NAMES:
            if re.fullmatch(pattern, name):
                if cell["kind"] != kind:
                    raise ReportError(f"clock_cells.tsv: {name} ({cell['cell']}) is of kind {cell['kind']}, "
                                      f"its name gives {kind}")
                cell["level"], cell["row"] = level, row
                break
        else:
            raise ReportError(f"clock_cells.tsv: clock cell {name} ({cell['cell']}, {cell['kind']}) "
                              f"fits no level")

    for name, cell in cells.items():
        if cell["level"] == TREE and cell["row"] is None:
            sinks = cell["flops"] + cell["srams"] + sum(cells[child]["kind"] == "gate" for child in children[name])
            cell["row"] = "leaf buffers" if sinks > 0 else "branch buffers"
        elif cell["level"] == DELAYS:
            cell["row"] = delay_kind(name, cells, children)

    for name, cell in cells.items():
        if cell["row"] not in ALLOWED_ABOVE:
            continue
        above = cell["parent"]
        while above in cells and is_delay(above):
            above = cells[above]["parent"]
        above_row = "port" if above in CLOCK_PORTS else cells[above]["row"]
        if above_row not in ALLOWED_ABOVE[cell["row"]]:
            raise ReportError(f"clock_cells.tsv: {cell['row'][:-1]} {name} hangs below {above} ({above_row})")
    return children


def cell_types(names):
    sizes = defaultdict(set)
    for name in names:
        family, _, size = name.replace("sg13g2_", "").rpartition("_")
        sizes[family].add(size)
    return ", ".join(f"{family}_{'/'.join(sorted(found, key=lambda s: (len(s), s)))}"
                     for family, found in sorted(sizes.items()))


def power_sum(rows):
    return [sum(row[key] for row in rows) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]


def hold_buffers(instances):
    found = []
    for row in instances:
        if HOLD_BUFFER.fullmatch(row["instance"]):
            if not re.match(r"sg13g2_(buf|dlygate)", row["cell"]):
                raise ReportError(f"hold buffer {row['instance']} is a {row['cell']}")
            found.append(row)
    return found


def clock_level_tables(instances, cells):
    by_name = {row["instance"]: row for row in instances}
    clocked = {row["instance"] for row in instances if row["group"] == "clock"}
    for name in cells:
        if name not in by_name:
            raise ReportError(f"clock_cells.tsv: {name} has no power in instances.tsv")
    stray = sorted(clocked - set(cells)) + sorted(set(cells) - clocked)
    if stray:
        raise ReportError(f"{len(stray)} cells differ between the clock group and the clock network "
                          f"traced from the ports, such as {', '.join(stray[:3])}")
    total = sum(by_name[name]["total_w"] for name in cells)

    levels = []
    for level in LEVELS:
        rows = [by_name[name] for name, cell in cells.items() if cell["level"] == level]
        internal, switching, leakage, power = power_sum(rows)
        levels.append([level, len(rows), mw(internal), mw(switching), f"{leakage * 1e6:.1f}", mw(power),
                       pct(power / total)])
    internal, switching, leakage, power = power_sum([by_name[name] for name in cells])
    levels.append(["Clock network", len(cells), mw(internal), mw(switching), f"{leakage * 1e6:.1f}",
                   mw(power), "100.0"])
    holds = hold_buffers(instances)
    internal, switching, leakage, power = power_sum(holds)
    levels.append(["Hold buffers (not clock)", len(holds), mw(internal), mw(switching),
                   f"{leakage * 1e6:.1f}", mw(power), "-"])
    level_text = table(["Level", "Cells", "Internal mW", "Switching mW", "Leakage uW", "Total mW",
                        "Share %"], levels, "lrrrrrr")

    kinds = []
    for level, row_name in KINDS:
        names = [name for name, cell in cells.items() if cell["row"] == row_name]
        power = sum(by_name[name]["total_w"] for name in names)
        kinds.append([level, row_name, len(names), cell_types(cells[name]["cell"] for name in names) or "-",
                      mw(power), f"{power * 1e6 / len(names):.1f}" if names else "-", pct(power / total)])
    kind_text = table(["Level", "Kind", "Cells", "Cell types", "Total mW", "Per cell uW", "Share %"],
                      kinds, "llrlrrr")
    return level_text, kind_text


# Each gate's subtree ends at its sinks or at a gate below it
def gate_table(instances, registers, cells, children, clock_toggles):
    power = {row["instance"]: row["total_w"] for row in instances}
    flops_of = defaultdict(list)
    for row in registers:
        if row["gates"] != "-":
            flops_of[row["gates"].split(",")[0]].append(row["instance"])

    rows = []
    totals = [0, 0, 0.0, 0.0, 0.0]
    for gate in sorted(name for name, cell in cells.items() if cell["kind"] == "gate"):
        root = gate
        while root not in CLOCK_PORTS:
            root = cells[root]["parent"]
        below = []
        pending = list(children[gate])
        while pending:
            name = pending.pop()
            if cells[name]["kind"] != "gate":
                below.append(name)
                pending.extend(children[name])
        flops = cells[gate]["flops"] + sum(cells[name]["flops"] for name in below)
        if cells[gate]["srams"] + sum(cells[name]["srams"] for name in below):
            raise ReportError(f"clock gate {gate} drives an SRAM, which its subtree does not count")
        if flops != len(flops_of[gate]):
            raise ReportError(f"clock gate {gate}: {flops} flops below it in clock_cells.tsv, "
                              f"{len(flops_of[gate])} in registers.tsv")
        gate_power = power[gate]
        buffer_power = sum(power[name] for name in below)
        flop_power = sum(power[name] for name in flops_of[gate])
        unit = unit_of(gate)
        name = re.sub(r"/u_cell$", "", gate)
        if "/" in name and unit != "transport":
            name = name.split("/", 1)[1]
        rows.append([unit, name, root.replace("clk_", ""), flops,
                     pct(cells[gate]["output_toggles"] / clock_toggles[root]), len(below),
                     f"{gate_power * 1e3:.3f}", f"{buffer_power * 1e3:.3f}", f"{flop_power * 1e3:.3f}",
                     f"{(gate_power + buffer_power + flop_power) * 1e3:.3f}"])
        for index, value in enumerate([flops, len(below), gate_power, buffer_power, flop_power]):
            totals[index] += value
    if not rows:
        raise ReportError("clock_cells.tsv: no clock gate")
    rows.sort(key=lambda row: (row[0], [int(part) if part.isdigit() else part
                                        for part in re.split(r"(\d+)", row[1])]))
    rows.append(["Total", f"{len(rows)} gate{'s' if len(rows) > 1 else ''}", "", totals[0], "-", totals[1], f"{totals[2] * 1e3:.3f}",
                 f"{totals[3] * 1e3:.3f}", f"{totals[4] * 1e3:.3f}", f"{sum(totals[2:]) * 1e3:.3f}"])
    return table(["Unit", "Gate", "Clock", "Flops", "Load %", "Buffers", "Gate mW", "Buffers mW",
                  "Flops mW", "Subtree mW"], rows, "lllrrrrrrr")


def main():
    parser = argparse.ArgumentParser(description="Power tables by group, unit, register and clock level")
    parser.add_argument("reports", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    try:
        groups = read_groups(args.reports / "groups_clocked.rpt")
        summary = read_summary(args.reports / "summary.txt")
        instances = read_tsv(args.reports / "instances.tsv",
                             ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"])
        for row in instances:
            if row["group"] not in GROUPS:
                raise ReportError(f"instances.tsv: {row['instance']} in unknown group {row['group']}")
            for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
                row[key] = number(row[key], f"instances.tsv {row['instance']}")
        sinks = read_tsv(args.reports / "clock_sinks.tsv", ["sink", "root", "clock_cells"])
        registers = read_tsv(args.reports / "registers.tsv",
                             ["instance", "cell", "root", "gates", "clock_toggles", "gate_toggles",
                              "enable_mux", "enable_level", "enable_source", "enable_duty", "q_toggles",
                              "d_toggles"])
        for row in registers:
            where = f"registers.tsv {row['instance']}"
            for key in ("clock_toggles", "gate_toggles", "q_toggles", "d_toggles"):
                row[key] = number(row[key], where)
            if row["enable_mux"] != "-":
                row["enable_duty"] = number(row["enable_duty"], where)
            if row["clock_toggles"] <= 0:
                raise ReportError(f"{where}: clock {row['root']} never toggles")

        pins = int(number(summary["pins"], "summary.txt"))
        unannotated = int(number(summary["unannotated"], "summary.txt"))
        if unannotated > UNANNOTATED_MAX * pins:
            raise ReportError(f"{unannotated} of {pins} pins have no workload activity "
                              f"(at most {UNANNOTATED_MAX:.0%})")
        srams = sum(row["group"] == "sram" for row in instances)
        if len(registers) + srams != int(number(summary["registers"], "summary.txt")):
            raise ReportError(f"{len(registers)} flops and {srams} SRAMs traced of {summary['registers']} registers")
        cells = {}
        for row in read_tsv(args.reports / "clock_cells.tsv",
                            ["instance", "cell", "kind", "parent", "flops", "srams", "loads", "output_toggles"]):
            where = f"clock_cells.tsv {row['instance']}"
            if row["kind"] not in ("buffer", "inverter", "gate", "load"):
                raise ReportError(f"{where}: unknown kind {row['kind']}")
            for key in ("flops", "srams", "loads"):
                row[key] = int(number(row[key], where))
            if row["kind"] != "load":
                row["output_toggles"] = number(row["output_toggles"], where)
            cells[row["instance"]] = row
        families = register_rows(instances, registers)
        children = classify_clock(cells)
        level_text, kind_text = clock_level_tables(instances, cells)
        text = [f"pins {summary['pins']}, without workload activity {summary['unannotated']}",
                f"registers (all_registers -edge_triggered, SRAMs included) {summary['registers']}",
                f"flops traced {len(registers)}",
                "",
                group_table(groups, instances),
                "",
                unit_table(instances, registers, clock_units(sinks)),
                "",
                register_summary(families),
                "",
                register_table(families),
                "",
                level_text,
                "",
                kind_text,
                "",
                gate_table(instances, registers, cells, children, summary["clock"])]
    except (OSError, ReportError) as error:
        print(f"ERROR power_breakdown: {error}", file=sys.stderr)
        return 1

    args.output.write_text("\n".join(text) + "\n")
    print(f"power_breakdown: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
