#!/usr/bin/env python3
# SRAM read data scramble

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

from gate_mutants import ROOT, build_both, run_tests

PERIODS = [1.25, 1.111]
VARIANTS = {"random": [], "unknown": ["+sram_scramble_unknown"]}


def say(message):
    print(f"sram_scramble: {message}", flush=True)


def stop(reason):
    print(f"FAIL sram_scramble {reason}", flush=True)
    sys.exit(1)


# Copy rtl/ and apply one patch to the copy
def patched_rtl(patch, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    with open(patch) as stream:
        result = subprocess.run(["patch", "-d", str(folder), "-p1", "--forward", "--batch", "--no-backup-if-mismatch"],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"none {patch.name} does not apply to rtl/: {result.stdout.strip()} {result.stderr.strip()}")
    return folder / "rtl"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "sram_scramble")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--patch", type=Path, help="RTL patch to apply to a copy of rtl/")
    parser.add_argument("--kit-models", action="store_true", help="build with the models of sim/ instead")
    options = parser.parse_args()
    started = time.time()
    out = options.out
    out.mkdir(parents=True, exist_ok=True)

    # Pick the RTL
    design = json.loads((ROOT / "design.json").read_text())
    tests = design["bench"]["plusargs"]
    rtl = ROOT / "rtl"
    if options.patch:
        if not options.patch.is_file():
            stop(f"none {options.patch} is missing")
        rtl = patched_rtl(options.patch.resolve(), out / "patched")
        say(f"RTL patched with {options.patch.name}")
    rtl_files = [rtl / Path(name).name for name in design["files"]]

    # Pick the SRAM models
    # Only the kit's clock gate model is kept from sim/ beside the scramble models.
    kit_models = sorted((ROOT / "sim").glob("fakeram*.sv"))
    scramble_models = sorted((ROOT / "tests" / "models").glob("fakeram*_scramble.sv"))
    if len(scramble_models) != len(kit_models):
        stop(f"none {len(scramble_models)} scramble models in tests/models for {len(kit_models)} kit models")
    gate_models = [path for path in sorted((ROOT / "sim").glob("*.sv")) if path not in kit_models]
    if options.kit_models:
        models = kit_models + gate_models
        variants = {"held": []}
    else:
        models = scramble_models + gate_models
        variants = VARIANTS
    say(f"models {', '.join(path.name for path in models)}")

    # Build the testbench and the bitmap testbench once
    say(f"building the testbenches on {rtl.relative_to(ROOT) if rtl.is_relative_to(ROOT) else rtl}")
    binaries, failed_log = build_both(out, rtl_files, options.threads, models)
    if binaries is None:
        stop(f"none the testbench did not build, see {failed_log}")
    say(f"built in {time.time() - started:.0f} s")

    # Run every test at both periods with each variant
    failures = []
    runs = 0
    for variant, extra in variants.items():
        for period in PERIODS:
            results = run_tests(binaries, tests, period, extra, out / f"{variant}-{period}", options.threads)
            runs += len(results)
            failed = [(name, reason) for name, (passed, reason) in results.items() if not passed]
            failures += [(variant, period, name, reason) for name, reason in failed]
            say(f"{variant} words, {period} ns: {len(results) - len(failed)} of {len(results)} tests pass")
            for name, reason in failed:
                say(f"  {name}: {reason}")

    # Decide
    models_text = "kit models" if options.kit_models else "scramble models"
    say(f"{time.time() - started:.0f} s")
    if failures:
        variant, period, name, reason = failures[0]
        stop(f"{runs - len(failures)}/{runs} runs with the {models_text}, first {name} at {period} ns "
             f"with {variant} words: {reason}")
    print(f"PASS sram_scramble {runs}/{runs} runs with the {models_text}, {len(tests)} tests and the bitmap "
          f"testbench at {' and '.join(str(period) for period in PERIODS)} ns", flush=True)


if __name__ == "__main__":
    main()
