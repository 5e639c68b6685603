#!/usr/bin/env python3
# ============================================================================
# compare_model.py: timing models against the block's flat timing
# ============================================================================
"""Compare each timing model of one revision with the block's flat timing.

For every corner and mode, one OpenROAD session times the final database
with the corner's parasitics and one times the model in a wrapper, both
with the mode's model SDC, and every port figure must agree within the
tolerance. A missing port, a figure on one side only, an unparsed line or
a failed session fails. With --copy, the models are copied first and the
copy is compared; --shift PORT:ARC:DELTA then moves one arc of the copy.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

DESIGN = "bedstraw_pde"
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
SUPPLIES = ["VDD", "VSS"]

# Tolerances in ns. The model's checks and clock tree paths are scalars
# written to 0.01 ps, so slacks and insertion delays must agree to 0.5 ps.
# Its clock-to-output arcs are tables of the driver's delay along the load
# alone, interpolated at the port's load, and they cannot carry the
# resistance of the route from the driver to the pin. An arrival may
# differ by 0.5 ps or 1 % of its value, whichever is larger, as the
# sign-off's own check of a rebuilt Liberty view allows.
TOLERANCE = 0.0005
ARRIVAL_FRACTION = 0.01

# scan_out[7] is driven from the east end of the block, across about 4 mm
# of route (0.45 pF) to its west-edge pin. The model adds the chip's load at
# the driver and leaves out the route's resistance in front of it, which
# makes its arrival about 25 ps early at a 20 fF load. Allowed 30 ps.
PORT_TOLERANCE = {"scan_out[7]": 0.030}

# The reset bound also ends at pins that no clock checks (an antenna diode
# and a synchronizer's bypass input disabled by test_mode). The model holds
# checks against a clock only, so these ends are listed, not compared.
UNCLOCKED = "unclocked"

TOP_DIFFERENCES = 5
SESSION_TIMEOUT = 900


class CompareError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read(path):
    if not path.is_file():
        raise CompareError("%s not found" % path)
    return path.read_text()


def statements(text):
    """Join write_sdc's continued lines into whole commands."""
    joined = []
    current = ""
    for line in text.splitlines():
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        joined.append(current + line)
        current = ""
    if current:
        joined.append(current)
    return joined


def comparison_sdc(text, top, loads):
    """The mode's model SDC as both sessions read it.

    The model is written without derates, so they are left out on both
    sides. The reference register is not in the wrapper, so port delays
    count from the clock edge at the port on both sides. The model refers a
    reset port's check to its clock pin, with the insertion taken off, so
    the reset bound keeps the clock latency on both sides. A model SDC
    without output loads gets those of the mode's resolved SDC, because the
    model must give the block's delays at the load that the block was
    signed off with.
    """
    lines = []
    commands = statements(text)
    if not any(command.startswith("set_load") for command in commands):
        commands += loads
    for command in commands:
        if command.startswith("set_timing_derate"):
            continue
        command = re.sub(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", command)
        if command.startswith("set_max_delay") and "get_ports" in command.split("-from", 1)[-1]:
            command = command.replace(" -ignore_clock_latency", "")
        if command.startswith("current_design"):
            command = "current_design %s" % top
        for word in ("-reference_pin", "get_pins", "get_cells", "get_nets"):
            if word in command:
                raise CompareError("model SDC refers to an internal object: %s" % command[:120])
        lines.append(command)
    return "\n".join(lines) + "\n"


def model_ports(text):
    """Signal pins of the model cell, bus bits expanded."""
    buses = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        msb = re.search(r"bit_from\s*:\s*(\d+)", body)
        lsb = re.search(r"bit_to\s*:\s*(\d+)", body)
        if msb and lsb:
            buses[match.group(1)] = (int(msb.group(1)), int(lsb.group(1)))
    cell = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % DESIGN, text)
    if not cell:
        raise CompareError("no cell %s in the model" % DESIGN)
    ports = {}
    for match in re.finditer(r'^\s*(pin|bus)\s*\(\s*"([^"]+)"\s*\)\s*\{', text[cell.end():], re.M):
        kind, name = match.groups()
        if kind == "bus":
            body = text[cell.end() + match.end():]
            bus_type = re.match(r"\s*bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
            if not bus_type or bus_type.group(1) not in buses:
                raise CompareError("bus %s of the model has no type" % name)
            ports[name] = ("bus",) + buses[bus_type.group(1)]
        elif "[" not in name:
            direction = re.search(r"direction\s*:\s*(\w+)\s*;", text[cell.end() + match.end():])
            ports[name] = ("pin", direction.group(1))
    return ports


def wrapper_verilog(text, bus_directions):
    ports = model_ports(text)
    declarations = []
    connections = []
    for name in SUPPLIES:
        ports.pop(name, None)
    for name, port in sorted(ports.items()):
        if port[0] == "bus":
            direction = bus_directions[name]
            declarations.append("  %s [%d:%d] %s;" % (direction, port[1], port[2], name))
        else:
            declarations.append("  %s %s;" % (port[1], name))
        connections.append("    .%s(%s)" % (name, name))
    return ("// Wrapper of the %s timing model, written by tools/compare_model.py\n"
            "module %s_top (%s);\n%s\n  %s u_model (\n%s\n  );\nendmodule\n"
            % (DESIGN, DESIGN, ", ".join(sorted(ports)), "\n".join(declarations),
               DESIGN, ",\n".join(connections)))


def bus_directions(text):
    directions = {}
    for match in re.finditer(r'^\s*bus\s*\(\s*"([^"]+)"\s*\)\s*\{(.*?)pin\s*\(', text, re.M | re.S):
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", match.group(2))
        if not direction:
            raise CompareError("bus %s of the model has no direction" % match.group(1))
        directions[match.group(1)] = direction.group(1)
    return directions


def shift_arc(text, port, arc, delta):
    """Move every value of one timing group of a model pin by delta ns."""
    pin = re.search(r'pin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(port), text)
    if not pin:
        raise CompareError("no pin %s in the model" % port)
    group = re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(arc), text[pin.end():])
    if not group:
        raise CompareError("pin %s has no %s arc" % (port, arc))
    start = pin.end() + group.end()
    end = text.index("timing()", start) if "timing()" in text[start:] else len(text)
    end = min(end, text.index("pin(", start))

    def move(match):
        values = [float(value) + delta for value in match.group(1).split(",")]
        return 'values("%s")' % ",".join("%.5f" % value for value in values)

    body, count = re.subn(r'values\("([^"]*)"\)', move, text[start:end])
    if not count:
        raise CompareError("pin %s arc %s has no values" % (port, arc))
    return text[:start] + body + text[end:]


# ============================================================================
# Sessions
# ============================================================================

def run_session(step, corner, mode, work, settings):
    figures = work / ("%s_%s_%s.txt" % (step, mode, corner))
    log = work / ("%s_%s_%s.log" % (step, mode, corner))
    figures.unlink(missing_ok=True)
    environment = dict(os.environ,
                       COMPARE_STEP=step,
                       COMPARE_CORNER=corner,
                       COMPARE_SDC=str(work / ("%s_%s.sdc" % (step, mode))),
                       COMPARE_FIGURES=str(figures),
                       COMPARE_DATABASE=str(settings.database),
                       COMPARE_SPEF=str(settings.views / ("%s_%s.spef" % (DESIGN, corner))),
                       COMPARE_MODEL=str(settings.models / ("%s_%s_%s.lib" % (DESIGN, mode, corner))),
                       COMPARE_WRAPPER=str(work / ("%s_%s_top.v" % (mode, corner))),
                       COMPARE_ABSTRACT=str(settings.views / ("%s.lef" % DESIGN)),
                       COMPARE_SUPPLIES=" ".join(SUPPLIES),
                       PLATFORM_DIR=settings.platform)
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run([settings.openroad, "-exit", "-no_init", "-no_splash",
                                     "-threads", str(settings.threads), settings.script],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CompareError("%s session of %s %s timed out (%s)" % (step, mode, corner, log))
    elapsed = time.time() - start
    if result.returncode != 0:
        raise CompareError("%s session of %s %s failed (%s)" % (step, mode, corner, log))

    # A constraint that matches nothing is only a warning, so any warning fails
    messages = [line for line in log.read_text().splitlines()
                if line.startswith("[ERROR") or line.startswith("[WARNING")]
    if messages:
        raise CompareError("%s session of %s %s: %s" % (step, mode, corner, messages[0]))
    return parse_figures(figures), elapsed


LATENCY_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$")


def parse_latency(lines, figures, path):
    clock = None
    edge = None
    for line in lines:
        text = line.strip()
        if not text or text.startswith("---"):
            continue
        match = re.match(r"^Clock (\S+)$", text)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"^(rise|fall) -> (rise|fall)$", text)
        if match:
            edge = "%s_%s" % match.groups()
            continue
        match = LATENCY_LINE.match(line)
        if match:
            if clock is None or edge is None:
                raise CompareError("%s: latency before its clock" % path)
            figures[("insertion", clock, "min", edge)] = float(match.group(1))
            figures[("insertion", clock, "max", edge)] = float(match.group(2))
            continue
        if re.match(r"^min\s+max$", text):
            continue
        if re.search(r"(source latency|network latency|internal clock latency|skew)", text):
            continue
        raise CompareError("%s: unparsed latency line: %s" % (path, line))


def parse_figures(path):
    text = read(path)
    lines = text.splitlines()
    if not lines or lines[-1] != "end":
        raise CompareError("%s is not complete" % path)
    ports = {}
    supplies = set()
    clocks = set()
    figures = {}
    index = 0
    while index < len(lines) - 1:
        line = lines[index]
        fields = line.split()
        index += 1
        if line.startswith("#"):
            continue
        if not fields:
            raise CompareError("%s: empty line" % path)
        if fields[0] == "clock" and len(fields) == 2:
            clocks.add(fields[1])
        elif fields[0] == "supply" and len(fields) == 2:
            supplies.add(fields[1])
        elif fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "input" and len(fields) == 5 and fields[2] in ("setup", "hold"):
            figures[("slack", fields[1], fields[2], fields[3])] = float(fields[4])
        elif fields[0] == "output" and len(fields) == 5 and fields[2] in ("max", "min"):
            key = ("arrival", fields[1], fields[2], fields[3])
            value = float(fields[4])
            if key in figures:
                value = max(value, figures[key]) if fields[2] == "max" else min(value, figures[key])
            figures[key] = value
        elif line == "latency begin":
            block = []
            while index < len(lines) and lines[index] != "latency end":
                block.append(lines[index])
                index += 1
            if index == len(lines):
                raise CompareError("%s: latency block not closed" % path)
            index += 1
            parse_latency(block, figures, path)
        else:
            raise CompareError("%s: unparsed line: %s" % (path, line))
    for clock in clocks:
        for edge in ("min", "max"):
            if ("insertion", clock, edge, "rise_rise") not in figures:
                raise CompareError("%s: no %s insertion of %s" % (path, edge, clock))
    if not clocks:
        raise CompareError("%s: no clock" % path)
    return {"ports": ports, "supplies": supplies, "clocks": clocks, "figures": figures}


# ============================================================================
# Comparison
# ============================================================================

def tolerance(key, block):
    if key[1] in PORT_TOLERANCE:
        return PORT_TOLERANCE[key[1]]
    if key[0] == "arrival":
        return max(TOLERANCE, ARRIVAL_FRACTION * abs(block))
    return TOLERANCE


def compare(flat, model):
    failures = []
    if flat["clocks"] != model["clocks"]:
        failures.append("clocks %s in the block, %s in the model"
                        % (" ".join(sorted(flat["clocks"])), " ".join(sorted(model["clocks"]))))
    flat_ports = {name: direction for name, direction in flat["ports"].items()}
    model_ports = {name: direction for name, direction in model["ports"].items()
                   if name not in flat["supplies"]}
    for name in sorted(set(flat_ports) | set(model_ports)):
        if name not in model_ports:
            failures.append("port %s missing in the model" % name)
        elif name not in flat_ports:
            failures.append("port %s only in the model" % name)
        elif flat_ports[name] != model_ports[name]:
            failures.append("port %s is %s in the block, %s in the model"
                            % (name, flat_ports[name], model_ports[name]))
    rows = []
    unclocked = []
    for key in sorted(set(flat["figures"]) | set(model["figures"])):
        if key[0] == "slack" and key[3] == UNCLOCKED and key not in model["figures"]:
            unclocked.append(key)
            continue
        if key not in model["figures"]:
            failures.append("%s only in the block" % " ".join(key))
            continue
        if key not in flat["figures"]:
            failures.append("%s only in the model" % " ".join(key))
            continue
        block = flat["figures"][key]
        modelled = model["figures"][key]
        rows.append((key, block, modelled, modelled - block))
        if abs(modelled - block) > tolerance(key, block):
            failures.append("%s: block %.4f, model %.4f ns" % (" ".join(key), block, modelled))
    rows.sort(key=lambda row: -abs(row[3]))
    return rows, failures, unclocked


def describe(key):
    kind, name, which, clock = key
    if kind == "slack":
        return name, "%s slack, %s" % (which, clock)
    if kind == "arrival":
        return name, "%s arrival from %s" % (which, clock)
    return name, "%s insertion, %s" % (which, clock.replace("_", " to "))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views", type=pathlib.Path)
    parser.add_argument("--database", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--models", type=pathlib.Path, help="folder of the models and model SDCs, the views by default")
    parser.add_argument("--copy", type=pathlib.Path)
    parser.add_argument("--shift", help="PORT:ARC:DELTA, one arc of the copy moved by DELTA ns")
    parser.add_argument("--openroad", default=shutil.which("openroad") or "openroad")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    settings = parser.parse_args()
    settings.script = str(pathlib.Path(__file__).resolve().with_name("compare_model.tcl"))
    settings.models = settings.models or settings.views
    work = settings.models / "model_check"
    if settings.shift and not settings.copy:
        parser.error("--shift needs --copy")
    if not settings.platform:
        parser.error("PLATFORM_DIR or --platform is needed")

    try:
        if not settings.database.is_file():
            raise CompareError("%s not found" % settings.database)
        if settings.copy:
            settings.copy.mkdir(parents=True, exist_ok=True)
            for mode in settings.modes:
                shutil.copy(settings.models / ("model_%s.sdc" % mode), settings.copy)
                for corner in settings.corners:
                    shutil.copy(settings.models / ("%s_%s_%s.lib" % (DESIGN, mode, corner)), settings.copy)
            settings.models = settings.copy
            work = settings.copy / "model_check"
            if settings.shift:
                port, arc, delta = settings.shift.split(":")
                for mode in settings.modes:
                    for corner in settings.corners:
                        path = settings.copy / ("%s_%s_%s.lib" % (DESIGN, mode, corner))
                        path.write_text(shift_arc(path.read_text(), port, arc, float(delta)))
        work.mkdir(parents=True, exist_ok=True)

        for mode in settings.modes:
            text = read(settings.models / ("model_%s.sdc" % mode))
            resolved = read(settings.views / ("%s_%s.sdc" % (DESIGN, mode)))
            loads = [command for command in statements(resolved) if command.startswith("set_load")]
            if not loads:
                raise CompareError("%s_%s.sdc sets no output load" % (DESIGN, mode))
            (work / ("flat_%s.sdc" % mode)).write_text(comparison_sdc(text, DESIGN, loads))
            (work / ("model_%s.sdc" % mode)).write_text(comparison_sdc(text, DESIGN + "_top", loads))
            for corner in settings.corners:
                model = read(settings.models / ("%s_%s_%s.lib" % (DESIGN, mode, corner)))
                (work / ("%s_%s_top.v" % (mode, corner))).write_text(
                    wrapper_verilog(model, bus_directions(model)))
            for corner in settings.corners:
                read(settings.views / ("%s_%s.spef" % (DESIGN, corner)))
    except CompareError as error:
        print("compare_model: FAIL: %s" % error)
        return 1

    pairs = [(mode, corner) for mode in settings.modes for corner in settings.corners]
    start = time.time()
    results = {}
    errors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=settings.jobs) as pool:
        sessions = {}
        for mode, corner in pairs:
            for step in ("flat", "model"):
                sessions[pool.submit(run_session, step, corner, mode, work, settings)] = (step, mode, corner)
        for future in concurrent.futures.as_completed(sessions):
            try:
                results[sessions[future]] = future.result()
            except CompareError as error:
                errors.append(str(error))
    wall = time.time() - start

    report = [
        "Timing models against the flat block, %s" % settings.views.name,
        "Database: %s" % settings.database,
        "Models:   %s" % settings.models,
        "Tolerance %.1f ps, on an output arrival %.1f ps or %.0f %%. Wall time %.0f s for %d sessions, %d at a time, %d threads each."
        % (TOLERANCE * 1e3, TOLERANCE * 1e3, ARRIVAL_FRACTION * 100, wall, 2 * len(pairs), settings.jobs, settings.threads),
        "",
    ]
    failed = bool(errors)
    for error in sorted(errors):
        report.append("FAIL %s" % error)
    for mode, corner in pairs:
        if ("flat", mode, corner) not in results or ("model", mode, corner) not in results:
            report.append("%s %s: FAIL, no figures" % (mode, corner))
            failed = True
            continue
        flat, flat_time = results[("flat", mode, corner)]
        model, model_time = results[("model", mode, corner)]
        rows, failures, unclocked = compare(flat, model)
        verdict = "FAIL" if failures else "PASS"
        failed = failed or bool(failures)
        report.append("%s %s: %s, %d figures compared, %d ports, sessions %.0f s (flat) and %.0f s (model)"
                      % (mode, corner, verdict, len(rows), len(flat["ports"]), flat_time, model_time))
        report.append("  %-14s  %-34s  %10s  %10s  %9s" % ("port", "figure", "block ns", "model ns", "diff ps"))
        for key, block, modelled, difference in rows[:TOP_DIFFERENCES]:
            name, figure = describe(key)
            report.append("  %-14s  %-34s  %10.4f  %10.4f  %9.2f" % (name, figure, block, modelled, difference * 1e3))
        for kind in ("slack", "insertion", "arrival"):
            largest = [row for row in rows if row[0][0] == kind][:1]
            for key, block, modelled, difference in largest:
                name, figure = describe(key)
                report.append("  largest %-9s  %-14s  %-34s  %9.2f ps" % (kind, name, figure, difference * 1e3))
        timed = {key[1] for key in flat["figures"]} | {key[1] for key in model["figures"]}
        untimed = sorted(name for name in flat["ports"] if name not in timed)
        if untimed:
            report.append("  ports without a figure on either side: %s" % ", ".join(untimed))
        for key in unclocked:
            report.append("  not compared, no capture clock: %s %s slack %.4f ns"
                          % (key[1], key[2], flat["figures"][key]))
        for failure in failures:
            report.append("  FAIL %s" % failure)
        report.append("")
    report.append("compare_model: %s" % ("FAIL" if failed else "PASS"))
    text = "\n".join(report) + "\n"
    (work / "model_check.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
