#!/usr/bin/env python3
# ============================================================================
# run_gappa.py: run every polynomial error proof
# ============================================================================
"""Run the per-segment Gappa scripts of tools/poly/gappa/*.g.

Each file holds one script per segment, separated by "# ---- segment" lines.
The exit status is 0 only when every script of every file is proved. A
missing gappa, an empty file or a script that Gappa rejects counts as failed.
"""

import argparse
import concurrent.futures
import math
import pathlib
import re
import shutil
import subprocess
import sys

GAPPA_DIR = pathlib.Path(__file__).resolve().parent / "gappa"
SEGMENT_MARK = "# ---- segment "
BOUND = re.compile(r"\|y - f\| in \[(?:0|-?\d+b-?\d+ \{[^}]*\}), (\d+)b(-?\d+)")


def split_scripts(text):
    parts = text.split(SEGMENT_MARK)[1:]
    return [(part.splitlines()[0].strip(), SEGMENT_MARK + part) for part in parts]


def prove(script):
    result = subprocess.run(["gappa"], input=script, capture_output=True,
                            text=True, check=False)
    output = result.stdout + result.stderr
    match = BOUND.search(output)
    bound = int(match.group(1)) * 2.0 ** int(match.group(2)) if match else None
    return result.returncode == 0 and bound is not None, bound, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*", type=pathlib.Path,
                        help="Gappa files (default: tools/poly/gappa/*.g)")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if shutil.which("gappa") is None:
        print("FAIL: gappa is not installed")
        return 1
    files = arguments.files or sorted(GAPPA_DIR.glob("*.g"))
    if not files:
        print("FAIL: no Gappa files found")
        return 1

    failed = 0
    for path in files:
        scripts = split_scripts(path.read_text())
        if not scripts:
            print("FAIL %s: no segment scripts" % path.name)
            failed += 1
            continue
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(prove, [text for _, text in scripts]))
        worst = 0.0
        for (name, _), (proved, bound, output) in zip(scripts, results):
            if not proved:
                failed += 1
                print("FAIL %s: segment %s" % (path.name, name))
                print("\n".join("    " + line for line in output.splitlines()[-4:]))
            elif bound > worst:
                worst = bound
        passed = sum(1 for proved, _, _ in results if proved)
        print("%-10s %3d of %3d segments proved, largest bound 2^%.2f"
              % (path.name, passed, len(scripts), math.log2(worst) if worst else float("-inf")))
    print("%s" % ("FAIL: %d proofs failed" % failed if failed else "all proofs passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
