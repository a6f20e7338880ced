#!/usr/bin/env python3
# SRAM clock gate mutants

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WRAPPERS = ["mds_sram_256x128", "mds_sram_256x64", "mds_sram_128x64"]
RUN_SECONDS = 60
BUILD_SECONDS = 900

# Verilator options of the locked testbench's build
VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
    "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "3", "--output-split-cfuncs", "1000",
]

# Full-length bitmap testbench, built with the same options
REACH_TOP = "mds_bitmap_reach_tb"
REACH_FILES = ["model/mds_model.sv", "tb/mds_bitmap_reach_tb.sv"]
REACH_NAME = "bitmap_reach"


def say(message):
    print(f"gate_mutants: {message}", flush=True)


def stop(reason):
    print(f"FAIL gate_mutants {reason}", flush=True)
    sys.exit(1)


def mutant_kind(patch):
    match = re.match(r"gate_mutant_(?:bad_|miss_)?(close|open)_", patch.name)
    if not match:
        stop(f"{patch.name} does not say whether it closes or opens the gate")
    return match.group(1)


def mutant_name(patch):
    return re.sub(r"^gate_mutant_", "", patch.stem)


# Copy rtl/ and apply one patch to the copy
def patched_copy(patch, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    with open(patch) as stream:
        result = subprocess.run(["patch", "-d", str(folder), "-p1", "--forward", "--batch", "--no-backup-if-mismatch"],
                                stdin=stream, capture_output=True, text=True)
    if result.returncode != 0:
        stop(f"{patch.name} does not apply to rtl/: {result.stdout.strip()} {result.stderr.strip()}")
    changed = []
    for path in sorted((folder / "rtl").iterdir()):
        if path.read_bytes() != (ROOT / "rtl" / path.name).read_bytes():
            changed.append(path.name)
    return changed


# Build one testbench on one set of RTL files
def build(folder, rtl_files, threads, top, files, label, model_files=None):
    bench_files = [str(ROOT / name) for name in files]
    if model_files is None:
        model_files = sorted((ROOT / "sim").glob("*.sv"))
    models = [str(path) for path in model_files]
    objects = folder / f"obj_{label}"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator"] + VERILATOR_OPTIONS + [
        "--top-module", top, "--Mdir", str(objects),
        f"-I{ROOT / 'model'}", f"-I{ROOT / 'tb'}", f"-I{ROOT}",
    ] + models + [str(path) for path in rtl_files] + bench_files
    log = folder / f"build_{label}.log"
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        stream.flush()
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
            if result.returncode == 0:
                make = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{threads}",
                        "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
                stream.write(" ".join(make) + "\n")
                stream.flush()
                result = subprocess.run(make, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return None
    if result.returncode != 0 or not (objects / "bench").exists():
        return None
    return objects / "bench"


# Build the locked testbench and the full-length bitmap testbench
def build_both(folder, rtl_files, threads, model_files=None):
    design = json.loads((ROOT / "design.json").read_text())
    binaries = {}
    for label, top, files in [("bench", design["bench"]["top"], design["bench"]["files"]),
                              ("reach", REACH_TOP, REACH_FILES)]:
        started = time.time()
        binary = build(folder, rtl_files, threads, top, files, label, model_files)
        if binary is None:
            return None, folder / f"build_{label}.log"
        say(f"built {top} in {time.time() - started:.0f} s")
        binaries[label] = binary
    return binaries, None


# Run one test and judge it as the bench judges a run
def run_test(binary, plusargs, period, extra, log):
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + extra + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + "\ntime-out\n")
        return False, f"hang, no end within {RUN_SECONDS} s"
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if result.returncode == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts \
            and not errors:
        return True, ""
    reasons = [line for line in lines if ": FAIL " in line] + errors
    if reasons:
        return False, reasons[0].strip()
    return False, f"exit {result.returncode}, no BENCH PASS"


# Run the full-length bitmap testbench, which ends with its own PASS or FAIL line
def run_reach(binary, period, extra, log):
    command = [str(binary), "+verilator+seed+1"] + extra + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        log.write_text(" ".join(command) + "\ntime-out\n")
        return False, f"hang, no end within {RUN_SECONDS} s"
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith(f"PASS {REACH_NAME} ") or line.startswith(f"FAIL {REACH_NAME} ")]
    errors = [line for line in lines if "%Error" in line]
    if result.returncode == 0 and verdicts and verdicts[-1].startswith("PASS ") and not errors:
        return True, ""
    if verdicts and verdicts[-1].startswith("FAIL "):
        return False, verdicts[-1].strip()
    if errors:
        return False, errors[0].strip()
    return False, f"exit {result.returncode}, no PASS {REACH_NAME}"


# Run the locked tests and the bitmap testbench side by side
def run_tests(binaries, tests, period, extra, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        reach = pool.submit(run_reach, binaries["reach"], period, extra, folder / f"run.{REACH_NAME}.log")
        futures = {}
        for plusargs in tests:
            name = plusargs.strip("+").replace(" +", ",")
            futures[name] = pool.submit(run_test, binaries["bench"], plusargs, period, extra,
                                        folder / f"run.{name}.log")
        futures[REACH_NAME] = reach
        return {name: future.result() for name, future in futures.items()}


# Module text of a wrapper under a new name
def renamed_wrapper(text, wrapper, new_name):
    renamed, count = re.subn(rf"^module\s+{wrapper}\b", f"module {new_name}", text, flags=re.M)
    if count != 1:
        stop(f"no module {wrapper} in its patched copy")
    return renamed


# Selector that stands in for a wrapper and takes the read data of one variant
def selector(wrapper, variants):
    depth, width = (int(value) for value in re.search(r"(\d+)x(\d+)", wrapper).groups())
    address_bits = (depth - 1).bit_length()
    lines = [
        f"// Gate mutant selector, {wrapper}",
        "",
        f"module {wrapper} (",
        "    input  logic clk,",
        "    input  logic scan_en,",
        "    input  logic enable,",
        "    input  logic write,",
        f"    input  logic [{address_bits - 1}:0] address,",
        f"    input  logic [{width - 1}:0] write_data,",
        f"    output logic [{width - 1}:0] read_data",
        ");",
        "",
        "    int selected = 0;",
        "",
        "    initial begin",
        "        void'($value$plusargs(\"gate_mutant=%d\", selected));",
        "    end",
        "",
        f"    logic [{width - 1}:0] variant_data [0:{len(variants) - 1}];",
        "",
    ]
    for position, (number, module) in enumerate(variants):
        lines += [
            f"    {module} u_variant{number} (",
            "        .clk       (clk),",
            "        .scan_en   (scan_en),",
            "        .enable    (enable),",
            "        .write     (write),",
            "        .address   (address),",
            "        .write_data(write_data),",
            f"        .read_data (variant_data[{position}])",
            "    );",
            "",
        ]
    lines += ["    always_comb begin", "        read_data = variant_data[0];"]
    for position, (number, module) in enumerate(variants[1:], start=1):
        lines.append(f"        if (selected == {number}) read_data = variant_data[{position}];")
    lines += ["    end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="*", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gate_mutants")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--each", action="store_true", help="build both testbenches once for every mutant")
    options = parser.parse_args()
    started = time.time()

    # Read the tests and the core clock period
    design = json.loads((ROOT / "design.json").read_text())
    tests = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    rtl_order = [Path(name).name for name in design["files"]]
    patches = sorted(path.resolve() for path in options.patches)
    if not patches:
        stop("no patch given")
    for patch in patches:
        if not patch.is_file():
            stop(f"{patch} is missing")
    runs = len(tests) + 1
    say(f"{len(patches)} patches, {len(tests)} tests of the locked testbench and {REACH_NAME}, "
        f"core_clk period {period} ns, {options.threads} threads")
    out = options.out
    out.mkdir(parents=True, exist_ok=True)

    # Apply every patch to its own copy
    mutants = []
    for number, patch in enumerate(patches, start=1):
        folder = out / mutant_name(patch)
        changed = patched_copy(patch, folder)
        mutants.append({"number": number, "patch": patch, "name": mutant_name(patch),
                        "kind": mutant_kind(patch), "folder": folder, "changed": changed})
        say(f"{mutant_name(patch)}: {mutant_kind(patch)}s the gate, changes {', '.join(changed) or 'no file'}")

    # Sort the mutants into the shared build and builds of their own
    shared = []
    alone = []
    for mutant in mutants:
        wrapper_files = [f"{wrapper}.sv" for wrapper in WRAPPERS]
        if not options.each and len(mutant["changed"]) == 1 and mutant["changed"][0] in wrapper_files:
            shared.append(mutant)
        else:
            alone.append(mutant)

    # Build the unpatched testbench, with the shared mutants beside each wrapper
    # Every variant of a wrapper gets the same inputs, and the plusarg
    # gate_mutant picks whose read data reaches the block, so one build
    # serves every mutant that changes one wrapper alone.
    base = out / "unpatched"
    if base.exists():
        shutil.rmtree(base)
    base.mkdir(parents=True)
    rtl_files = [ROOT / "rtl" / name for name in rtl_order]
    if shared:
        for wrapper in WRAPPERS:
            variants = [(0, f"{wrapper}__unpatched")]
            text = (ROOT / "rtl" / f"{wrapper}.sv").read_text()
            (base / f"{wrapper}__unpatched.sv").write_text(renamed_wrapper(text, wrapper, f"{wrapper}__unpatched"))
            for mutant in shared:
                if mutant["changed"][0] == f"{wrapper}.sv":
                    module = f"{wrapper}__mutant{mutant['number']}"
                    text = (mutant["folder"] / "rtl" / f"{wrapper}.sv").read_text()
                    (base / f"{module}.sv").write_text(renamed_wrapper(text, wrapper, module))
                    variants.append((mutant["number"], module))
            (base / f"{wrapper}.sv").write_text(selector(wrapper, variants))
            rtl_files = [base / f"{wrapper}.sv" if path.name == f"{wrapper}.sv" else path for path in rtl_files]
            rtl_files += [base / f"{module}.sv" for _, module in variants]
    say(f"building both testbenches on the unpatched design with {len(shared)} mutants beside the wrappers")
    binaries, failed_log = build_both(base, rtl_files, options.threads)
    if binaries is None:
        stop(f"the unpatched testbench did not build, see {failed_log}")

    # Run the unpatched design first
    results = run_tests(binaries, tests, period, [], base / "runs", options.threads)
    failed = [name for name, (passed, _) in results.items() if not passed]
    if failed:
        name = failed[0]
        stop(f"unpatched design fails {len(failed)} of {runs} runs, first {name}: {results[name][1]}")
    say(f"unpatched: {len(tests)} of {len(tests)} tests and {REACH_NAME} pass")

    # Run every mutant
    for mutant in mutants:
        if mutant in shared:
            mutant_binaries = binaries
            extra = [f"+gate_mutant={mutant['number']}"]
        else:
            say(f"{mutant['name']}: building its own testbenches")
            files = [mutant["folder"] / "rtl" / name for name in rtl_order]
            mutant_binaries, failed_log = build_both(mutant["folder"], files, options.threads)
            if mutant_binaries is None:
                stop(f"{mutant['name']} did not build, see {failed_log}")
            extra = []
        results = run_tests(mutant_binaries, tests, period, extra, mutant["folder"] / "runs", options.threads)
        caught = [(name, reason) for name, (passed, reason) in results.items() if not passed]
        mutant["caught"] = caught
        if caught:
            say(f"{mutant['name']}: caught by {len(caught)} of {runs} runs, first {caught[0][0]}: "
                f"{caught[0][1]}")
        elif mutant["kind"] == "open":
            say(f"{mutant['name']}: survivor, it only opens the gate, so it cannot change function")
        else:
            say(f"{mutant['name']}: MISSED, every run passes although it closes the gate")

    # Write the table of verdicts
    with open(out / "verdicts.txt", "w") as stream:
        for mutant in mutants:
            if mutant["caught"]:
                verdict = "killed" if mutant["kind"] == "close" else "caught"
                first = f"{mutant['caught'][0][0]}: {mutant['caught'][0][1]}"
                tests_caught = " ".join(name for name, _ in mutant["caught"])
            else:
                verdict = "survivor" if mutant["kind"] == "open" else "missed"
                first = ""
                tests_caught = ""
            stream.write(f"{mutant['name']}\t{mutant['kind']}\t{verdict}\t{tests_caught}\t{first}\n")

    # Decide
    missed = [mutant["name"] for mutant in mutants if mutant["kind"] == "close" and not mutant["caught"]]
    killed = sum(1 for mutant in mutants if mutant["kind"] == "close" and mutant["caught"])
    survivors = sum(1 for mutant in mutants if mutant["kind"] == "open" and not mutant["caught"])
    caught_open = sum(1 for mutant in mutants if mutant["kind"] == "open" and mutant["caught"])
    say(f"{time.time() - started:.0f} s")
    if missed:
        stop(f"{len(missed)} closing mutants missed: {', '.join(missed)}")
    summary = f"{killed} closing killed, {survivors} opening survivors"
    if caught_open:
        summary += f", {caught_open} opening caught"
    print(f"PASS gate_mutants {summary}", flush=True)


if __name__ == "__main__":
    main()
