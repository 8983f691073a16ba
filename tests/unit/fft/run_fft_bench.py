#!/usr/bin/env python3
"""Builds and runs the fft bench against the reference model."""

import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

BUTTERFLY_SOURCES = [
    HERE / "butterfly_bench.sv",
    ROOT / "rtl" / "butterfly.sv",
    ROOT / "rtl" / "twiddle_table.sv",
]

SOURCES = [
    HERE / "fft_bench.sv",
    ROOT / "rtl" / "fft_sequencer.sv",
    ROOT / "rtl" / "fft_crossbar.sv",
    ROOT / "rtl" / "butterfly.sv",
    ROOT / "rtl" / "twiddle_table.sv",
    ROOT / "rtl" / "sram_256x128.sv",
    ROOT / "tests" / "models" / "fakeram_256x128.sv",
]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "unit_fft")
    parser.add_argument("--butterflies", type=int, nargs="+", default=[2, 1, 4])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    missing = [str(path) for path in SOURCES + BUTTERFLY_SOURCES if not path.exists()]
    if missing:
        print("missing sources: " + ", ".join(missing))
        return 1

    # Twiddle table against its generator
    if subprocess.run([sys.executable, str(HERE / "make_twiddle_table.py"), "--check"]).returncode:
        return 1

    # Vectors
    vectors = build / "vectors.hex"
    result = subprocess.run([sys.executable, str(HERE / "fft_vectors.py"), str(vectors),
                             "--seed", str(args.seed)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode:
        print(result.stderr, end="")
        return 1
    cases = sum(1 for line in result.stdout.splitlines() if "saturated outputs" in line)
    if cases == 0:
        print("no cases generated")
        return 1

    passed = 0
    failed = 0

    # One butterfly and its twiddle table
    vectors_butterfly = build / "butterfly.txt"
    result = subprocess.run([sys.executable, str(HERE / "butterfly_vectors.py"),
                             str(vectors_butterfly), "--seed", str(args.seed)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    work = build / "butterfly"
    work.mkdir(exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs),
        "--top-module", "butterfly_bench", "--Mdir", str(work / "obj"), "-o", "butterfly_bench",
        f'-GVECTORS="{vectors_butterfly}"',
    ] + [str(path) for path in BUTTERFLY_SOURCES]
    if result.returncode or run(command, work / "build.log"):
        print(f"butterfly: vectors or build failed, see {work}")
        failed += 1
    else:
        code = run([str(work / "obj" / "butterfly_bench")], work / "run.log")
        text = (work / "run.log").read_text()
        print(text, end="")
        if code or not re.search(r"^butterfly: \d+ passed, 0 failed$", text, re.MULTILINE):
            print(f"butterfly: run failed with exit code {code}")
            failed += 1
        else:
            passed += 1

    # Whole transforms
    for butterflies in args.butterflies:
        work = build / f"butterflies_{butterflies}"
        work.mkdir(exist_ok=True)
        command = [
            "verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs),
            "--top-module", "fft_bench", "--Mdir", str(work / "obj"), "-o", "fft_bench",
            f"-GBUTTERFLIES={butterflies}", f"-GCASES={cases}", f'-GVECTORS="{vectors}"',
        ] + [str(path) for path in SOURCES]
        if run(command, work / "build.log"):
            print(f"BUTTERFLIES={butterflies}: build failed, see {work / 'build.log'}")
            failed += cases
            continue

        log = work / "run.log"
        code = run([str(work / "obj" / "fft_bench")], log)
        text = log.read_text()
        print(text, end="")
        summary = re.search(rf"^BUTTERFLIES={butterflies}: (\d+) passed, (\d+) failed$",
                            text, re.MULTILINE)
        if code or summary is None or int(summary.group(1)) != cases:
            print(f"BUTTERFLIES={butterflies}: run failed with exit code {code}")
            failed += cases
            continue
        passed += cases

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
