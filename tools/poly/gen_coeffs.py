#!/usr/bin/env python3
# ============================================================================
# gen_coeffs.py: polynomial tables and widths for the deorientation unit
# ============================================================================
"""Choose segments, coefficients and datapath widths with Sollya and Gappa.

The method is that of Michard, Tisserand and Veyrat-Charvillon, "Optimisation
d'operateurs arithmetiques materiels a base d'approximations polynomiales"
(SYMPA 2006), sections 3.1 to 3.3, applied per segment:

1. Segments. The smallest power of two of segments whose degree-2 minimax
   error stays below half the target.
2. Coefficients. All coefficients share one grid 2^-n. For each segment every
   up/down rounding of the minimax coefficients is tried and the best kept.
   n grows from ceil(-log2 target) until every segment is below the target.
3. Datapath. Both Horner steps truncate to a grid 2^-n' (n' >= n). Gappa
   must prove approximation plus rounding below the target for every segment.
   The search takes the smallest n', because it sets the multiplier widths,
   and for it the smallest n that works (the return to step 2 of the method).

Usage: gen_coeffs.py [--check]. With --check nothing is written and the exit
status tells whether the committed files match what would be generated.
"""

import argparse
import concurrent.futures
import math
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
POLY = ROOT / "tools" / "poly"
SOLLYA_LIBRARY = POLY / "segment_fit.sol"
GAPPA_DIR = POLY / "gappa"
PACKAGE_FILE = ROOT / "rtl" / "bpde_coeff_pkg.sv"
MODEL_FILE = ROOT / "model" / "coeffs.py"

# ============================================================================
# Error budget
# ============================================================================
#
# Inputs of a physically consistent window: t11, t22, t33 in [0, 25575],
# |t23_re| <= sqrt(t22 t33), |t12| <= sqrt(t11 t22), |t13| <= sqrt(t11 t33).
# Every output must lie within 1 LSB of the exact rotation. The final
# round-half-up costs 1/2 LSB, and the arithmetic below gets the rest.
#
# Off-diagonal (t12r = c t12 + s t13). The products and their sum are exact,
# so the only error besides the final rounding comes from the vector (c, s):
#     |error| <= K12 (e_psi + sqrt(2) MU_SINCOS),    K12 = sqrt(25575 * 51150)
# because |(t12_*, t13_*)|^2 <= t11 (t22 + t33). e_psi is the error of the
# rotation angle psi = phi / 2 in radians:
#     e_psi = pi MU_ATAN + MU_RECIP + 2^-(Q_FRAC + 1) + 2 pi 2^-G_FRAC
# The reciprocal error moves q = m / M by at most 2 MU_RECIP (m < 2 after
# normalization) and the truncation of q by 2^-Q_FRAC. atan has a slope of at
# most 1, and psi is half of the angle, hence the factor 1/2 on the q terms.
# The arctangent works in turns, so its error counts pi times in radians.
# Truncating the sine/cosine argument g (turns) to G_FRAC bits adds 2 pi 2^-G_FRAC.
#
# Diagonal (t22r = (t22 + t33 + d) / 2, t33r = t22 + t33 - t22r). With
# C = c^2 - s^2, S = 2 c |s| and d = C x + S |y| the exact d is r = |(x, y)|,
# and r <= t22 + t33 <= R_MAX. The angle error enters only as 1 - cos(2 e_psi),
# while the length of (c, s) enters directly:
#     |d - r| <= R_MAX (2 sqrt(2) MU_SINCOS + 2 MU_SINCOS^2 + 2 e_psi^2
#                       + sqrt(2) 2^-CS_FRAC)
# where the last term is the truncation of C and S to CS_FRAC bits. t22r
# carries half of it, and t33r the same amount because the trace is exact.
#
# The targets below leave about 0.2 LSB of margin on every output.

WINDOW_MAX = 25575
K12 = math.sqrt(WINDOW_MAX * 2 * WINDOW_MAX)
R_MAX = 2 * WINDOW_MAX

MU_RECIP = 2.0 ** -19
MU_ATAN = 2.0 ** -21
MU_SINCOS = 2.0 ** -19

Q_FRAC = 20
G_FRAC = 22
CS_FRAC = 20


def predicted_bounds():
    e_psi = (math.pi * MU_ATAN + MU_RECIP + 2.0 ** -(Q_FRAC + 1)
             + 2 * math.pi * 2.0 ** -G_FRAC)
    off_diagonal = 0.5 + K12 * (e_psi + math.sqrt(2) * MU_SINCOS)
    d_error = R_MAX * (2 * math.sqrt(2) * MU_SINCOS + 2 * MU_SINCOS ** 2
                       + 2 * e_psi ** 2 + math.sqrt(2) * 2.0 ** -CS_FRAC)
    diagonal = 0.5 + d_error / 2
    return e_psi, off_diagonal, diagonal


# ============================================================================
# Function groups
# ============================================================================
#
# Functions of one group share segments, grids and one evaluator. The
# argument has arg_frac fraction bits over [lo, hi), and hi - lo is a power of
# two. A group with an end point also covers x = hi with a constant entry.

GROUPS = [
    dict(name="recip", prefix="REC", lo=1, hi=2, arg_frac=16,
         target=MU_RECIP, end_point=False,
         functions=[("recip", "1/_x_", lambda x: 1.0 / x)]),
    dict(name="atan", prefix="ATN", lo=0, hi=1, arg_frac=Q_FRAC,
         target=MU_ATAN, end_point=False,
         functions=[("atan", "atan(_x_)/(2*pi)",
                     lambda x: math.atan(x) / (2 * math.pi))]),
    dict(name="sincos", prefix="SC", lo=0, hi=0.125, arg_frac=G_FRAC,
         target=MU_SINCOS, end_point=True,
         functions=[("sin", "sin(2*pi*_x_)", lambda x: math.sin(2 * math.pi * x)),
                    ("cos", "cos(2*pi*_x_)", lambda x: math.cos(2 * math.pi * x))]),
]

MAX_SEGMENT_BITS = 7
MAX_GUARD_BITS = 6


# ============================================================================
# Tools
# ============================================================================

def run_sollya(body):
    script = 'execute("%s");\n%s\nquit;\n' % (SOLLYA_LIBRARY, body)
    result = subprocess.run(["sollya", "--warnonstderr"], input=script,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit("sollya failed:\n" + result.stdout + result.stderr)
    return result.stdout.splitlines()


def run_gappa_text(text):
    result = subprocess.run(["gappa"], input=text, capture_output=True,
                            text=True, check=False)
    return result.returncode == 0, result.stdout + result.stderr


def width_of(low, high):
    """Two's complement width that holds every integer in [low, high]."""
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high < (1 << (bits - 1))):
        bits += 1
    return bits


def dyadic(value, scale):
    """Gappa literal for value * 2^-scale."""
    return "%db-%d" % (value, scale)


# ============================================================================
# Method steps
# ============================================================================

def sollya_real(value):
    return repr(float(value)) if value != int(value) else str(int(value))


def segment_geometry(group, bits):
    width_log2 = int(round(math.log2(group["hi"] - group["lo"])))
    step = "%s/2^%d" % (sollya_real(group["hi"] - group["lo"]), bits)
    t_bits = group["arg_frac"] + width_log2 - bits
    return step, t_bits


def choose_segments(group):
    """Step 1: smallest segmentation with minimax error below target / 2."""
    for bits in range(1, MAX_SEGMENT_BITS + 1):
        step, _ = segment_geometry(group, bits)
        worst = 0
        for _, expression, _ in group["functions"]:
            lines = run_sollya("f = %s;\nminimax_error(f, %s, %s, %d);"
                               % (expression, sollya_real(group["lo"]), step, bits))
            worst = max(worst, int(lines[-1].split()[2]) / 2.0 ** 64)
        if worst <= group["target"] / 2:
            return bits, worst
    sys.exit("%s: no segmentation up to 2^%d meets the target"
             % (group["name"], MAX_SEGMENT_BITS))


def fit_coefficients(group, bits, grid):
    """Step 2: rounded coefficients on 2^-grid for every segment."""
    step, _ = segment_geometry(group, bits)
    tables = {}
    for name, expression, _ in group["functions"]:
        body = ["f = %s;" % expression]
        for index in range(1 << bits):
            body.append("fit_segment(f, %s + %d*%s, %s, %d);"
                        % (sollya_real(group["lo"]), index, step, step, grid))
        if group["end_point"]:
            body.append("fit_point(f, %s, %d);" % (sollya_real(group["hi"]), grid))
        entries = []
        for line in run_sollya("\n".join(body)):
            fields = line.split()
            if fields and fields[0] == "SEGMENT":
                a0, a1, a2, bound = (int(field) for field in fields[1:])
                entries.append(dict(a0=a0, a1=a1, a2=a2, approx=bound))
        tables[name] = entries
    return tables


SEGMENT_MARK = "# ---- segment "


def gappa_scripts(group, bits, grid, data_grid, tables):
    """Step 3: one Gappa script per segment, in evaluation order."""
    _, t_bits = segment_geometry(group, bits)
    target = dyadic(int(group["target"] * 2 ** 64), 64)
    scripts = []
    for name, _, _ in group["functions"]:
        for index, entry in enumerate(tables[name]):
            lines = [
                SEGMENT_MARK + "%s %d" % (name, index),
                "@trunc = fixed<-%d,dn>;" % data_grid,
                "t = fixed<-%d,dn>(t_in);" % t_bits,
                "a2 = %s;" % dyadic(entry["a2"], grid),
                "a1 = %s;" % dyadic(entry["a1"], grid),
                "a0 = %s;" % dyadic(entry["a0"], grid),
                "y1 = trunc(a2 * t + a1);",
                "y = trunc(y1 * t + a0);",
                "p = (a2 * t + a1) * t + a0;",
                "{ t_in in [0, %s] /\\ |p - f| <= %s"
                % (dyadic((1 << t_bits) - 1, t_bits), dyadic(entry["approx"], 64)),
                "  -> |y - f| <= %s /\\ |y - f| in ? }" % target,
                "",
            ]
            scripts.append("\n".join(lines))
    return scripts


def gappa_file_text(group, grid, data_grid, scripts):
    head = [
        "# Generated by tools/poly/gen_coeffs.py, do not edit.",
        "# %s: Horner evaluation with coefficients on 2^-%d and both steps"
        % (group["name"], grid),
        "# truncated to 2^-%d. Each segment below is a separate Gappa script;"
        % data_grid,
        "# tools/poly/run_gappa.py runs them one by one.",
        "",
    ]
    return "\n".join(head) + "\n".join(scripts)


def prove_all(scripts):
    """True when Gappa proves every script; stops at the first failure."""
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for proved, _ in pool.map(run_gappa_text, scripts):
            if not proved:
                return False
    return True


def horner(entry, t_value, t_bits, grid, data_grid):
    """Integer Horner evaluation exactly as the datapath does it."""
    guard = data_grid - grid
    y1 = ((entry["a2"] * t_value) >> (t_bits - guard)) + (entry["a1"] << guard)
    y = ((y1 * t_value) >> t_bits) + (entry["a0"] << guard)
    return y1, y


def measure(group, bits, grid, data_grid, tables):
    """Exhaustive run of the integer evaluation over every argument."""
    _, t_bits = segment_geometry(group, bits)
    step = (group["hi"] - group["lo"]) / 2 ** bits
    y1_range = [0, 0]
    y_range = [0, 0]
    worst = 0.0
    for name, _, function in group["functions"]:
        for index, entry in enumerate(tables[name]):
            last = 0 if index == 1 << bits else (1 << t_bits) - 1
            for t_value in range(last + 1):
                y1, y = horner(entry, t_value, t_bits, grid, data_grid)
                x = group["lo"] + step * (index + t_value / 2.0 ** t_bits)
                worst = max(worst, abs(y / 2.0 ** data_grid - function(x)))
                y1_range = [min(y1_range[0], y1), max(y1_range[1], y1)]
                y_range = [min(y_range[0], y), max(y_range[1], y)]
    return worst, y1_range, y_range


def design_group(group):
    """Smallest datapath grid n', then smallest coefficient grid n <= n'."""
    bits, minimax = choose_segments(group)
    _, t_bits = segment_geometry(group, bits)
    first_grid = math.ceil(-math.log2(group["target"]))
    fits = {}
    for data_grid in range(first_grid, first_grid + MAX_GUARD_BITS + 1):
        for grid in range(first_grid, data_grid + 1):
            if grid not in fits:
                fits[grid] = fit_coefficients(group, bits, grid)
            tables = fits[grid]
            approx = max(entry["approx"] for entries in tables.values()
                         for entry in entries) / 2.0 ** 64
            if approx >= group["target"]:
                continue
            scripts = gappa_scripts(group, bits, grid, data_grid, tables)
            if not prove_all(scripts):
                continue
            measured, y1_range, y_range = measure(group, bits, grid,
                                                  data_grid, tables)
            return dict(group, bits=bits, t_bits=t_bits, grid=grid,
                        data_grid=data_grid, tables=tables, minimax=minimax,
                        approx=approx, measured=measured, y1_range=y1_range,
                        y_range=y_range,
                        gappa=gappa_file_text(group, grid, data_grid, scripts))
    sys.exit("%s: no coefficient grid and datapath width found" % group["name"])


# ============================================================================
# Output files
# ============================================================================

def coefficient_ranges(design):
    ranges = {}
    for key in ("a2", "a1", "a0"):
        values = [entry[key] for entries in design["tables"].values()
                  for entry in entries]
        ranges[key] = (min(values), max(values))
    return ranges


def group_parameters(design):
    ranges = coefficient_ranges(design)
    entries = len(next(iter(design["tables"].values())))
    index_bits = max(1, (entries - 1).bit_length())
    return [
        ("SEG_BITS", design["bits"], "segment index bits"),
        ("INDEX_BITS", index_bits, "table address bits"),
        ("ENTRIES", entries, "table entries"),
        ("T_BITS", design["t_bits"], "local argument bits"),
        ("COEF_FRAC", design["grid"], "coefficient grid 2^-n"),
        ("DATA_FRAC", design["data_grid"], "datapath grid 2^-n'"),
        ("GUARD", design["data_grid"] - design["grid"], "n' - n"),
        ("A2_WIDTH", width_of(*ranges["a2"]), ""),
        ("A1_WIDTH", width_of(*ranges["a1"]), ""),
        ("A0_WIDTH", width_of(*ranges["a0"]), ""),
        ("Y1_WIDTH", width_of(*design["y1_range"]), "first Horner step"),
        ("Y_WIDTH", width_of(*design["y_range"]), "result"),
    ]


def header_lines(designs, comment):
    e_psi, off_diagonal, diagonal = predicted_bounds()
    lines = [
        "Generated by tools/poly/gen_coeffs.py, do not edit.",
        "",
        "Error target: every output within 1 LSB of the exact rotation of the",
        "same 16-bit inputs over physically consistent windows.",
        "Bound from the budget: t12r %.3f LSB, t22r and t33r %.3f LSB."
        % (off_diagonal, diagonal),
        "",
        "Function  Domain           Target  Segments  n   n'  Proved by Gappa",
    ]
    domains = {"recip": "1/x [1,2)", "atan": "atan [0,1)",
               "sincos": "sin,cos [0,1/8]"}
    for design in designs:
        lines.append("%-9s %-16s 2^%-4d  %-8d  %-2d  %-2d  yes" % (
            design["name"], domains[design["name"]],
            int(round(math.log2(design["target"]))), 1 << design["bits"],
            design["grid"], design["data_grid"]))
    lines += ["",
              "atan and its argument g are in turns. q has %d fraction bits, g %d,"
              % (Q_FRAC, G_FRAC),
              "C and S %d. Half-angle error bound %.2e rad." % (CS_FRAC, e_psi)]
    return [(comment + " " + line).rstrip() for line in lines]


def package_text(designs):
    out = ["// " + "=" * 76,
           "// bpde_coeff_pkg.sv: deorientation polynomial tables and widths",
           "// " + "=" * 76]
    out += header_lines(designs, "//")
    out += ["", "package bpde_coeff_pkg;", "",
            "  // Every width is listed, although the unit reads only some",
            "  /* verilator lint_off UNUSEDPARAM */", ""]
    out += ["  localparam int Q_FRAC  = %d;" % Q_FRAC,
            "  localparam int G_FRAC  = %d;" % G_FRAC,
            "  localparam int CS_FRAC = %d;" % CS_FRAC, ""]
    for design in designs:
        prefix = design["prefix"]
        out.append("  // " + "-" * 72)
        out.append("  // %s" % design["name"])
        out.append("  // " + "-" * 72)
        out.append("")
        for key, value, _ in group_parameters(design):
            out.append("  localparam int %-16s = %d;" % ("%s_%s" % (prefix, key), value))
        out.append("")
        widths = {key.lower()[:2]: value for key, value, _ in group_parameters(design)
                  if key in ("A2_WIDTH", "A1_WIDTH", "A0_WIDTH")}
        for name, entries in design["tables"].items():
            for key in ("a2", "a1", "a0"):
                width = "%s_%s_WIDTH" % (prefix, key.upper())
                out.append("  function automatic logic signed [%s-1:0] %s_%s(input logic [%s_INDEX_BITS-1:0] index);"
                           % (width, name, key, prefix))
                out.append("    case (index)")
                for index, entry in enumerate(entries):
                    value = entry[key]
                    out.append("      %d: %s_%s = %s%d'sd%d;" % (
                        index, name, key, "-" if value < 0 else "", widths[key], abs(value)))
                out.append("      default: %s_%s = '0;" % (name, key))
                out.append("    endcase")
                out.append("  endfunction")
                out.append("")
    out.append("  /* verilator lint_on UNUSEDPARAM */")
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def model_text(designs):
    out = ["# " + "=" * 76,
           "# coeffs.py: deorientation polynomial tables and widths",
           "# " + "=" * 76]
    out += header_lines(designs, "#")
    out += ["", "Q_FRAC = %d" % Q_FRAC, "G_FRAC = %d" % G_FRAC,
            "CS_FRAC = %d" % CS_FRAC, ""]
    for design in designs:
        prefix = design["prefix"]
        out.append("")
        for key, value, _ in group_parameters(design):
            out.append("%s = %d" % ("%s_%s" % (prefix, key), value))
        for name, entries in design["tables"].items():
            out.append("")
            out.append("%s_TABLE = (" % name.upper())
            for entry in entries:
                out.append("    (%d, %d, %d)," % (entry["a2"], entry["a1"], entry["a0"]))
            out.append(")")
        out.append("")
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files, write nothing")
    arguments = parser.parse_args()

    designs = [design_group(group) for group in GROUPS]

    # The datapath has no clamp on the arctangent, so every evaluated value
    # must lie within [0, 1/8 turn]
    for design in designs:
        if design["name"] == "atan":
            low, high = design["y_range"]
            if low < 0 or high > 1 << (design["data_grid"] - 3):
                sys.exit("atan: evaluated range [%d, %d] leaves [0, 1/8 turn]" % (low, high))

    outputs = {PACKAGE_FILE: package_text(designs), MODEL_FILE: model_text(designs)}
    for design in designs:
        outputs[GAPPA_DIR / ("%s.g" % design["name"])] = design["gappa"]

    for design in designs:
        print("%-7s segments %3d  n %2d  n' %2d  minimax 2^%.2f  rounded 2^%.2f  "
              "measured 2^%.2f  target 2^%d" % (
                  design["name"], 1 << design["bits"], design["grid"],
                  design["data_grid"], math.log2(design["minimax"]),
                  math.log2(design["approx"]), math.log2(design["measured"]),
                  int(round(math.log2(design["target"])))))
    e_psi, off_diagonal, diagonal = predicted_bounds()
    print("bound: half angle %.3e rad, t12r %.3f LSB, t22r/t33r %.3f LSB"
          % (e_psi, off_diagonal, diagonal))

    if arguments.check:
        stale = [str(path.relative_to(ROOT)) for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        if stale:
            print("out of date: " + ", ".join(stale))
            return 1
        print("generated files are up to date")
        return 0
    GAPPA_DIR.mkdir(exist_ok=True)
    for path, text in outputs.items():
        path.write_text(text)
        print("wrote " + str(path.relative_to(ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
