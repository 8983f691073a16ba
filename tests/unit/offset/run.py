#!/usr/bin/env python3
"""Lints the ingress and offset units and runs their unit benches with Verilator.

Usage: run.py BUILD_DIR [lint] [cordic] [fit] [sequencer] [ingress]
"""

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RTL = os.path.join(HERE, "..", "..", "..", "rtl")
MEMORY = [os.path.join(RTL, "sram_256x128.sv"),
          os.path.join(HERE, "..", "..", "models", "fakeram_256x128.sv")]
OFFSET = ["offset_sequencer.sv", "cordic.sv", "phase_unwrap.sv", "line_fit.sv"]

LINT = {
    "offset_sequencer": OFFSET,
    "estimate_ingress": ["estimate_ingress.sv"],
}

# name: (bench top, RTL files, plusargs taken from counts.txt or naming a vector file)
BENCHES = {
    "cordic": ("tb_cordic", ["cordic.sv"], {"count": "cordic", "vectors": "cordic.hex"}),
    "fit": ("tb_line_fit", ["phase_unwrap.sv", "line_fit.sv"],
            {"count": "fit", "cases": "fit_cases.hex", "phases": "fit_phases.hex",
             "unwrapped": "fit_unwrapped.hex"}),
    "sequencer": ("tb_offset_sequencer", OFFSET,
                  {"count": "sequencer", "cases": "sequencer_cases.hex",
                   "ing": "sequencer_ing.hex", "set": "sequencer_set.hex"}),
    "ingress": ("tb_estimate_ingress", ["estimate_ingress.sv"],
                {"beats": "beats", "events": "events", "snapshots": "snapshots",
                 "beat_file": "ingress_beats.hex", "event_file": "ingress_events.hex",
                 "snapshot_file": "ingress_snapshots.hex"}),
}


def lint(build):
    failed = False
    for top, sources in LINT.items():
        command = ["verilator", "--lint-only", "-Wall", "--top-module", top,
                   "--Mdir", os.path.join(build, "lint")]
        command += [os.path.join(RTL, source) for source in sources]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 0 or "%Warning" in output or "%Error" in output:
            print(output[-3000:])
            print(f"FAIL lint {top}")
            failed = True
        else:
            print(f"PASS lint {top}")
    return not failed


def bench(build, name, vectors, counts):
    top, sources, arguments = BENCHES[name]
    work = os.path.join(build, name)
    files = [os.path.join(RTL, source) for source in sources]
    files += MEMORY + [os.path.join(HERE, top + ".sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--assert",
               "-Wno-fatal", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC",
               "--top-module", top, "--Mdir", work, "-o", top] + files
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        print(f"FAIL {name}: build")
        return False

    plusargs = []
    for key, value in arguments.items():
        value = counts[value] if value in counts else os.path.join(vectors, value)
        plusargs.append(f"+{key}={value}")
    try:
        result = subprocess.run([os.path.join(work, top)] + plusargs,
                                capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: timed out")
        return False
    output = result.stdout + result.stderr
    with open(os.path.join(build, name + ".log"), "w") as handle:
        handle.write(output)
    lines = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL", "CYCLES"))]
    print("\n".join(lines[:20]))
    passed = result.returncode == 0 and any(line.startswith(f"PASS {name}") for line in lines)
    if not passed or any(line.startswith("FAIL") for line in lines):
        print(f"FAIL {name}: exit {result.returncode}, see {name}.log")
        return False
    return True


def main():
    build = os.path.abspath(sys.argv[1])
    names = sys.argv[2:] or ["lint"] + list(BENCHES)
    os.makedirs(build, exist_ok=True)

    vectors = os.path.join(build, "vectors")
    subprocess.run([sys.executable, os.path.join(HERE, "vectors.py"), vectors], check=True)
    counts = {}
    with open(os.path.join(vectors, "counts.txt")) as handle:
        for line in handle:
            name, value = line.split()
            counts[name] = value

    failed = []
    for name in names:
        passed = lint(build) if name == "lint" else bench(build, name, vectors, counts)
        if not passed:
            failed.append(name)
    if failed:
        print("FAILED:", " ".join(failed))
        sys.exit(1)
    print("ALL PASS:", " ".join(names))


if __name__ == "__main__":
    main()
