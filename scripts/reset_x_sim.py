# Four-state reset simulation of the RTL

import argparse
import glob
import os
import shutil
import subprocess
import sys
import time

PROJECT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
OUTPUTS = ["rec_valid", "rec_last", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
           "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp", "fmt_out_valid", "scan_out"]


def finish(passed, figure, reason=""):
    print(f"{'PASS' if passed else 'FAIL'} reset_x_sim {figure} {reason}".strip())
    sys.exit(0 if passed else 1)


def run(command, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        finish(False, "none", f"{command[0]} ran past {timeout} s, see {log}")
    print(f"reset_x_sim: {command[0]} took {time.time() - start:.0f} s, log {log}")
    return result.returncode


parser = argparse.ArgumentParser()
parser.add_argument("--root", default=PROJECT, help="checkout whose rtl/ and sim/ are simulated")
parser.add_argument("--work", default=os.path.join(PROJECT, "build", "checks", "reset_x_sim"))
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()
testbench = os.path.join(PROJECT, "scripts", "reset_x_sim_tb.sv")

# Check the tools and sources
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        finish(False, "none", f"{tool} is not on the PATH")
sources = sorted(glob.glob(os.path.join(arguments.root, "rtl", "*.sv")))
models = sorted(glob.glob(os.path.join(arguments.root, "sim", "*.sv")))
if not sources or not models or not os.path.isfile(testbench):
    finish(False, "none", f"no RTL in {arguments.root}/rtl, no models in {arguments.root}/sim or no testbench")
os.makedirs(arguments.work, exist_ok=True)
print(f"reset_x_sim: {len(sources)} RTL files and {len(models)} models from {arguments.root}")

# Compile and run
program = os.path.join(arguments.work, "reset_x_sim.vvp")
compile_log = os.path.join(arguments.work, "compile.log")
if run(["iverilog", "-g2012", "-o", program, "-s", "reset_x_tb", testbench] + sources + models,
       compile_log, arguments.timeout) != 0:
    with open(compile_log) as lines:
        errors = [line.strip() for line in lines
                  if "error" in line or ("sorry" in line and "constant selects" not in line)]
    finish(False, "none", f"Icarus Verilog could not compile: {errors[0] if errors else 'see ' + compile_log}")
log = os.path.join(arguments.work, "simulation.log")
run(["vvp", "-n", program], log, arguments.timeout)

# Read the verdict of every output
results = {}
done = False
with open(log) as lines:
    for line in lines:
        fields = line.split()
        if fields[:1] == ["PROGRESS"]:
            print(f"reset_x_sim: {' '.join(fields[1:])}")
        elif fields[:1] == ["UNKNOWN"]:
            print(f"reset_x_sim: {fields[1]} is unknown {' '.join(fields[2:])}")
        elif fields[:1] == ["RESULT"] and len(fields) == 3:
            results[fields[1]] = fields[2]
        elif fields[:1] == ["DONE"]:
            done = True
if not done:
    finish(False, "none", f"the simulation did not finish, see {log}")
missing = [name for name in OUTPUTS if name not in results]
if missing:
    finish(False, "none", f"no result for {', '.join(missing)}")
for name in OUTPUTS:
    print(f"reset_x_sim: {name:14s} {results[name]}")

known = [name for name in OUTPUTS if results[name] == "known"]
figure = f"{len(known)}/{len(OUTPUTS)}"
if len(known) < len(OUTPUTS):
    unknown = [name for name in OUTPUTS if name not in known]
    finish(False, figure, f"unknown after reset: {', '.join(unknown)}")
finish(True, figure)
