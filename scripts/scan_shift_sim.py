# Scan shift simulation of the stitched netlist

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DOMAINS = {"core_clk": 0, "ctrl_clk": 1, "fmt_clk": 2}

# Walking one, then 0110 repeats, then walking zero, first bit shifted in first
PATTERN = "0000000010000000" + "0110" * 8 + "1111111101111111"

# Cycles shifted past the listed length, so that a longer chain still shows
MARGIN = 16


def finish(passed, figure, reason=""):
    print(f"{'PASS' if passed else 'FAIL'} scan_shift_sim {figure} {reason}".strip())
    sys.exit(0 if passed else 1)


def run(command, log, timeout, environment=None):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
    except subprocess.TimeoutExpired:
        finish(False, "none", f"{os.path.basename(command[0])} ran past {timeout} s, see {log}")
    print(f"scan_shift_sim: {os.path.basename(command[0])} took {time.time() - start:.0f} s, log {log}")
    return result.returncode


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--chains", help="chain list, by default scan_chains.txt beside the database")
parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "scan_shift_sim"))
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()
chain_file = arguments.chains or os.path.join(os.path.dirname(arguments.database), "scan_chains.txt")
kit_models = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
testbench = os.path.join(PROJECT, "scripts", "scan_shift_sim_tb.sv")
macro_models = sorted(glob.glob(os.path.join(PROJECT, "sim", "fakeram*.sv")))

# Check the tools and inputs
for tool in ("openroad", "iverilog", "vvp"):
    if shutil.which(tool) is None:
        finish(False, "none", f"{tool} is not on the PATH")
for path in (arguments.database, chain_file, testbench):
    if not os.path.isfile(path):
        finish(False, "none", f"missing file {path}")
kit_files = sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*_RVT_*.v")))
if len(kit_files) == 0 or len(macro_models) == 0:
    finish(False, "none", f"no cell models in {kit_models} or no macro models in sim/")
os.makedirs(arguments.work, exist_ok=True)

# Read the chain list
chains = []
with open(chain_file) as lines:
    header = lines.readline().split()
    if header != ["chain", "domain", "flops", "scan_in", "first", "last", "scan_out"]:
        finish(False, "none", f"{chain_file} does not start with the chain list header")
    for number, line in enumerate(lines, start=2):
        fields = line.split()
        if not fields:
            continue
        scan_in = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", fields[3]) if len(fields) == 7 else None
        scan_out = re.fullmatch(r"scan_out\\?\[(\d+)\\?\]", fields[6]) if len(fields) == 7 else None
        if not scan_in or not scan_out or fields[1] not in DOMAINS or not fields[2].isdigit():
            finish(False, "none", f"{chain_file} line {number} is not a chain: {line.strip()}")
        chains.append({"domain": fields[1], "flops": int(fields[2]), "scan_in": int(scan_in.group(1)),
                       "scan_out": int(scan_out.group(1))})
print(f"scan_shift_sim: {len(chains)} chains in {chain_file}")

# Write the netlist from the database
netlist = os.path.join(arguments.work, "netlist.v")
print(f"scan_shift_sim: writing the netlist of {arguments.database}")
environment = dict(os.environ, DATABASE=arguments.database, NETLIST=netlist)
status = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
              os.path.join(PROJECT, "scripts", "scan_shift_sim_netlist.tcl")],
             os.path.join(arguments.work, "netlist.log"), 300, environment)
if status != 0 or not os.path.isfile(netlist):
    finish(False, "none", "OpenROAD could not write the netlist")
with open(netlist) as text:
    width = re.search(r"output\s+\[(\d+):0\]\s+scan_out\s*;", text.read())
ports = int(width.group(1)) + 1 if width else 0
listed = sorted(chain["scan_out"] for chain in chains)
if listed != list(range(ports)):
    finish(False, f"0/{ports}", f"the list covers scan_out ports {listed}, the netlist has {ports}")

# Make the cell models of each threshold voltage
# The kit has RVT models only, so the LVT and SLVT ones are renamed copies.
# Every flop and latch output gets 10 ps of delay, because with zero delay a
# flop changes before a flop behind a clock gate or buffer has seen the edge.
models = []
model_dir = os.path.join(arguments.work, "cells")
os.makedirs(model_dir, exist_ok=True)
for kit_file in kit_files:
    group = os.path.basename(kit_file).split("_")[1]
    with open(kit_file) as text:
        source = text.read()
    source, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", source)
    if group == "SEQ" and delayed == 0:
        finish(False, "none", f"no flop output found in {kit_file}")
    for vt in ("R", "L", "SL"):
        copy = re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", source, flags=re.M)
        if vt != "R":
            copy = re.sub(r"^primitive .*?^endprimitive", "", copy, flags=re.M | re.S)
        models.append(os.path.join(model_dir, f"{group}_{vt}.v"))
        with open(models[-1], "w") as output:
            output.write(copy)
print(f"scan_shift_sim: {len(models)} cell model files in {model_dir}")

# Write the plan, one chain a line
plan = os.path.join(arguments.work, "plan.txt")
with open(plan, "w") as output:
    for chain in chains:
        cycles = chain["flops"] + len(PATTERN) + MARGIN
        output.write(f"{chain['scan_in']} {chain['scan_out']} {DOMAINS[chain['domain']]} {cycles}\n")

# Compile and run
program = os.path.join(arguments.work, "scan_shift_sim.vvp")
print("scan_shift_sim: compiling with Icarus Verilog")
status = run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", testbench, netlist] + models + macro_models,
             os.path.join(arguments.work, "compile.log"), arguments.timeout)
if status != 0:
    finish(False, "none", f"Icarus Verilog could not compile, see {arguments.work}/compile.log")
print(f"scan_shift_sim: shifting {len(chains)} chains")
log = os.path.join(arguments.work, "simulation.log")
pattern_argument = PATTERN[::-1].rjust(64, "0")
run(["vvp", "-n", program, f"+plan={plan}", f"+pattern={pattern_argument}", f"+pattern_bits={len(PATTERN)}"],
    log, arguments.timeout)
traces = {}
done = False
with open(log) as lines:
    for line in lines:
        fields = line.split()
        if fields[:1] == ["TRACE"] and len(fields) == 3:
            traces[int(fields[1])] = fields[2]
        elif fields[:1] == ["DONE"]:
            done = True
        elif fields[:1] == ["ERROR"]:
            finish(False, "none", line.strip())
if not done:
    finish(False, "none", f"the simulation did not finish, see {log}")

# Find where the pattern comes out of each chain
# After k edges the last flop holds the bit shifted in at edge k - n + 1,
# inverted once by every flop, so a chain of n flops inverts when n is odd.
complement = PATTERN.translate(str.maketrans("01", "10"))
failures = []
for chain in sorted(chains, key=lambda item: item["scan_out"]):
    trace = traces.get(chain["scan_out"], "")
    flops = chain["flops"]
    expected = "inverted" if flops % 2 else "true"
    matches = []
    for lag in range(len(trace) - len(PATTERN) + 1):
        window = trace[lag:lag + len(PATTERN)]
        if window == PATTERN:
            matches.append((lag + 1, "true"))
        elif window == complement:
            matches.append((lag + 1, "inverted"))
    if len(matches) == 1:
        length, polarity = matches[0]
        result = f"shifts in {length} cycles, {polarity}"
        passed = length == flops and polarity == expected
    else:
        result = "pattern not seen" if not matches else f"pattern seen {len(matches)} times"
        passed = False
    print(f"scan_shift_sim: scan_out[{chain['scan_out']:2d}] {chain['domain']:8s} {flops:4d} flops, {result}, "
          f"{'pass' if passed else 'fail'}")
    if not passed:
        failures.append(f"scan_out[{chain['scan_out']}] {result}, expected {flops} cycles {expected}")

figure = f"{len(chains) - len(failures)}/{len(chains)}"
if failures:
    finish(False, figure, "; ".join(failures))
finish(True, figure)
