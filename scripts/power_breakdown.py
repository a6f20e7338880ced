#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import gzip
import json
import os
import re
import subprocess
import sys

# Macro power estimates of the specification, added by sign-off as a constant
MACRO_ESTIMATE_MW = {"fakeram_256x128": 6.0, "fakeram_256x64": 4.0, "fakeram7_128x64": 3.0}

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "period_core_clk_ns"]

# A register group loads seldom when its outputs change in fewer cycles than this
SELDOM_SHARE = 0.01


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def mw(watts):
    return watts * 1e3


def uw(watts):
    return watts * 1e6


def read_report(path):
    with open(need_file(path)) as stream:
        try:
            figures = json.load(stream)["figures"]
        except (ValueError, KeyError) as error:
            fail(f"{path}: cannot read figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    return figures


def read_instances(path):
    instances = {}
    with open(need_file(path)) as stream:
        header = stream.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12) + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


# The file ends with the loop that applies the table, which is skipped line by line.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = re.compile(r"^\s*(foreach |set name |if \{\[info exists |\}$)")


def read_activity(path):
    activity = {}
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse {line!r}")
            elif not ACTIVITY_TAIL.match(line):
                fail(f"{path}:{number}: cannot parse {line!r}")
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


def toggle(activity, pin):
    if pin not in activity:
        fail(f"no activity for pin {pin}")
    return activity[pin]


def read_clock_group(path):
    clock = set()
    with open(need_file(path)) as stream:
        for line in stream:
            if line.startswith("GROUP clock "):
                clock.add(line.split(" ", 2)[2].strip())
    if not clock:
        fail(f"{path}: no clock group")
    return clock


def read_macro_liberty(path):
    text = open(need_file(path)).read()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or 'voltage_unit : "1V"' not in text:
        fail(f"{path}: energy unit is not pF times V squared")
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    clk = re.search(r"pin\s*\(\s*clk\s*\)(.*?)\n    \}", text, re.S)
    if not cell or not clk:
        fail(f"{path}: no cell or clk pin")
    energies = []
    for kind in ("rise_power", "fall_power"):
        match = re.search(kind + r'\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]+)"', clk.group(1), re.S)
        if not match:
            fail(f"{path}: clk pin has no {kind}")
        values = [float(value) for value in match.group(1).split(",")]
        energies.append(sum(values) / len(values))
    # Rise and fall energies are in pJ, one of them on each toggle.
    return cell.group(1), sum(energies) / 2 * 1e-12


# The kit gives leakage by input state only, so a cell's figure is the mean over its states.
def read_leakage(paths):
    states = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(need_file(path), "rt") as stream:
            cell = None
            inside = False
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                if re.match(r"\s*leakage_power\s*\(", line):
                    inside = True
                    continue
                match = re.match(r"\s*value\s*:\s*([-0-9.eE+]+)", line)
                if inside and match and cell:
                    states.setdefault(cell, []).append(float(match.group(1)))
                    inside = False
    return {cell: sum(values) / len(values) for cell, values in states.items()}


def read_unit_map(path):
    units = {}
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0] in ("design", "die", "core"):
                continue
            if fields[0] != "instance" or len(fields) != 4:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            units[fields[1]] = (fields[2], fields[3])
    return units


def read_fanout(path):
    fanout = {"root": {}, "gate": {}, "register": {}, "macro": {}, "cell": {}, "chain": {},
              "chain_arrival": {}, "arrival": {}}
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.replace("\\", "").split()
            try:
                kind = fields[0]
                if kind == "root":
                    fanout["root"][fields[1]] = (int(fields[2]), int(fields[3]))
                elif kind == "gate":
                    fanout["gate"][fields[1]] = (fields[2], int(fields[3]), int(fields[4]))
                elif kind in ("register", "cell"):
                    fanout[kind][fields[1]] = (fields[2], fields[3], fields[4])
                elif kind == "macro":
                    fanout["macro"][fields[1]] = (fields[2], fields[3])
                elif kind == "chain":
                    fanout["chain"][fields[1]] = fields[2:]
                elif kind == "chain_arrival":
                    fanout["chain_arrival"][fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "arrival":
                    fanout["arrival"][fields[1]] = float(fields[2])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not fanout["gate"] or not fanout["register"] or "core_clk" not in fanout["root"]:
        fail(f"{path}: no gates, registers or core_clk tree")
    return fanout


def run_fanout(build, first_run, work):
    output = os.path.join(work, "clock_gate_fanout.txt")
    power = os.path.join(build, "signoff", first_run, "power")
    script = open(need_file(os.path.join(power, "power.tcl"))).read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        fail(f"{power}/power.tcl: no liberty list")
    environment = dict(os.environ,
                       DATABASE=need_file(os.path.join(build, "pnr", "6_final.odb")),
                       SPEF=need_file(os.path.join(build, "pnr", "5_3_eco.spef")),
                       SDC=need_file(os.path.join(power, "mode.sdc")),
                       LIBERTY=match.group(1).replace('"', ""),
                       OUTPUT=output)
    fanout_script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_gate_fanout.tcl")
    os.makedirs(work, exist_ok=True)
    progress(f"tracing the clock trees of {environment['DATABASE']} (log {output}.log)")
    with open(output + ".log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", fanout_script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(output):
        fail(f"clock_gate_fanout.tcl failed, see {output}.log")
    return output


def base_name(register):
    return re.sub(r"(\\?\[\d+\\?\])+$", "", register)


def group_of(name, cell, units, fanout, chain):
    if name in chain:
        return "clock: root delay chain"
    if cell.startswith("ICG"):
        return "clock: gates"
    if name.startswith("clkload"):
        return "clock: clkload dummies"
    if name.endswith("_clock_feed") or name.endswith("_clock_buffer"):
        return "clock: SRAM feed buffers"
    if name.startswith("delaybuf_"):
        return "clock: other delay buffers"
    if name in fanout["cell"] or units.get(name, ("", ""))[0] == "clock":
        return "clock: tree buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(wire|load_slew|rebuffer|split)\d+$", name):
        return "repair buffers"
    if name.endswith("_port_buffer") or name.startswith("scan_out_buffer"):
        return "port buffers"
    if name.startswith("bus_repeater_") or re.search(r"__delay_\d+$", name):
        return "bus repeaters and delays"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    if cell in MACRO_ESTIMATE_MW:
        return "SRAM macros"
    match = re.match(r"(u_[a-z]+)\.", name)
    if match:
        return match.group(1)
    kind, unit = units.get(name, ("", ""))
    if kind == "physical":
        return "physical"
    if not unit:
        fail(f"instance {name} has no unit in unit_map.txt")
    return "top" if unit == "other" else unit


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    print("  " + "  ".join(str(header[i]).ljust(widths[i]) if i == 0 else str(header[i]).rjust(widths[i])
                           for i in range(len(header))))
    for row in rows:
        print("  " + "  ".join(str(row[i]).ljust(widths[i]) if i == 0 else str(row[i]).rjust(widths[i])
                               for i in range(len(row))))


def breakdown(build, run, units, fanout, leakage):
    folder = os.path.join(build, "signoff", run)
    figures = read_report(os.path.join(folder, "report.json"))
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    progress(f"{run}: {len(instances)} instances")
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    progress(f"{run}: {len(activity)} pin activities")
    clock_group = read_clock_group(os.path.join(folder, "power", "clocks.log"))
    energy = {}
    for name in sorted(os.listdir(os.path.join(folder, "power"))):
        if re.match(r"macro\d+\.lib$", name):
            cell, joules = read_macro_liberty(os.path.join(folder, "power", name))
            energy[cell] = joules
    if not energy:
        fail(f"{folder}/power: no macro Liberty")

    clock_rate = toggle(activity, "core_clk")[0]
    frequency = 1e3 / figures["period_core_clk_ns"]
    if abs(clock_rate / 2 / 1e6 - frequency) > 0.01 * frequency:
        fail(f"core_clk toggles {clock_rate:.4g}/s, not twice {frequency:.1f} MHz")
    cycles = clock_rate / 2
    print(f"\n== {run}: core_clk {frequency:.1f} MHz, workload at TT")

    # Sign-off groups
    macros = {name: entry for name, entry in instances.items() if entry[0] in MACRO_ESTIMATE_MW}
    constant = sum(MACRO_ESTIMATE_MW[entry[0]] for entry in macros.values())
    macro_liberty = mw(sum(entry[4] for entry in macros.values()))
    total = mw(sum(entry[4] for entry in instances.values()))
    if abs(total + constant - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail(f"instances sum to {total:.2f} mW plus {constant:.1f} mW, sign-off has {figures['power_mw']:.2f} mW")
    if abs(macro_liberty + constant - figures["macro_power_mw"]) > 0.01:
        fail(f"macro power {figures['macro_power_mw']:.3f} mW is not {constant:.1f} mW plus the Liberty's {macro_liberty:.3f} mW")
    clock_sum = mw(sum(instances[name][4] for name in clock_group if name in instances))
    rows = [
        ["power_mw", f"{figures['power_mw']:.2f}", f"{constant:.1f} macro estimates + {figures['power_mw'] - constant:.2f} from cells and macro Liberty"],
        ["clock_power_mw", f"{figures['clock_power_mw']:.2f}", f"{clock_sum:.2f} summed over sign-off's clock group"],
        ["sequential_power_mw", f"{figures['sequential_power_mw']:.2f}", ""],
        ["combinational_power_mw", f"{figures['combinational_power_mw']:.2f}", ""],
        ["macro_power_mw", f"{figures['macro_power_mw']:.2f}", f"{constant:.1f} constant + {macro_liberty:.2f} Liberty"],
        ["internal_power_mw", f"{figures['internal_power_mw']:.2f}", ""],
        ["switching_power_mw", f"{figures['switching_power_mw']:.2f}", ""],
        ["leakage_power_mw", f"{figures['leakage_power_mw']:.3f}", ""],
    ]
    print("Sign-off groups (mW)")
    table(rows, ["figure", "mW", "note"])

    # Power by unit and flow-added group
    chain = set(fanout["chain"].get("core_clk", []))
    groups = {}
    for name, (cell, internal, switching, leak, whole) in instances.items():
        group = group_of(name, cell, units, fanout, chain)
        entry = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        entry[4] += whole
    rows = [[group, count, f"{mw(a):.3f}", f"{mw(b):.3f}", f"{mw(c):.4f}", f"{mw(d):.3f}"]
            for group, (count, a, b, c, d) in sorted(groups.items(), key=lambda item: -item[1][4])]
    print("Power by unit and flow-added group (mW, without the macro estimates)")
    table(rows, ["group", "cells", "internal", "switching", "leakage", "total"])

    # SRAM clock pins
    print("SRAM clock pins")
    rows = []
    sram_clock = 0.0
    sram_saving = 0.0
    core_rate = toggle(activity, "core_clk")[0]
    for name, (cell, internal, switching, leak, whole) in sorted(macros.items()):
        if cell not in energy:
            fail(f"no Liberty clk energy for {cell}")
        clk_rate = toggle(activity, f"{name}.clk")[0]
        enable = toggle(activity, f"{name}.ce_in")[1]
        clock_pin = energy[cell] * clk_rate
        if clock_pin > 1.01 * internal:
            fail(f"{name}: clk pin {uw(clock_pin):.1f} uW is more than its internal {uw(internal):.1f} uW")
        if clk_rate > 0.99 * core_rate and clock_pin < 0.99 * internal:
            fail(f"{name}: free-running clk pin {uw(clock_pin):.1f} uW does not account for its internal "
                 f"{uw(internal):.1f} uW")

        # Edges without an access
        # A free-running clock pin toggles at the core clock's rate, a gated
        # one about as often as ce_in is high.
        saving = energy[cell] * max(0.0, clk_rate - core_rate * enable)
        sram_clock += clock_pin
        sram_saving += saving
        rows.append([name, cell, f"{energy[cell] * 1e12:.3f}", f"{clk_rate:.3g}", f"{mw(clock_pin):.3f}",
                     f"{100 * clock_pin / internal:.2f}", f"{100 * enable:.2f}", f"{mw(saving):.3f}"])
    table(rows, ["instance", "cell", "pJ/edge", "clk/s", "clk mW", "% of internal", "ce_in %", "idle mW"])

    # Clock gates
    print("Clock gates")
    rows = []
    port_rates = {port: toggle(activity, port)[0] for port in fanout["root"]}
    gate_rows = {}
    for gate, (clock, registers, gated_macros) in sorted(fanout["gate"].items()):
        rate = toggle(activity, f"{gate}.GCLK")[0]
        share = rate / port_rates[clock]
        power = instances[gate][4] if gate in instances else fail(f"no power for gate {gate}")
        gate_rows[gate] = (clock, registers, share, power)
        rows.append([gate, clock, registers, gated_macros, f"{100 * share:.2f}", f"{uw(power):.2f}"])
    table(rows, ["gate", "clock", "registers", "macros", "open %", "uW"])
    registers = fanout["register"]
    behind = sum(1 for value in registers.values() if value[1] != "free")
    print(f"Registers behind a clock gate: {behind} of {len(registers)} ({100 * behind / len(registers):.1f}%)")
    for clock in sorted(fanout["root"]):
        mine = [value for value in registers.values() if value[2] == clock]
        gated = sum(1 for value in mine if value[1] != "free")
        print(f"  {clock}: {gated} of {len(mine)} ({100 * gated / max(len(mine), 1):.1f}%)")
    gate_power = sum(entry[3] for entry in gate_rows.values()) / len(gate_rows)

    # Clock tree by kind
    print("Clock tree by kind")
    kinds = {}
    for name, (cell, internal, switching, leak, whole) in instances.items():
        group = group_of(name, cell, units, fanout, chain)
        if group.startswith("clock: ") or name in clock_group:
            kind = group[7:] if group.startswith("clock: ") else f"other cells driving a clock ({group})"
            entry = kinds.setdefault(kind, [0, 0.0])
            entry[0] += 1
            entry[1] += whole
    rows = [[kind, count, f"{mw(power):.3f}"] for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    rows.append(["all", sum(entry[0] for entry in kinds.values()), f"{mw(sum(entry[1] for entry in kinds.values())):.3f}"])
    table(rows, ["kind", "cells", "mW"])

    # Root delay chain
    chain_cells = fanout["chain"].get("core_clk")
    if not chain_cells:
        fail("no core_clk root chain in the fanout file")
    chain_power = sum(instances[name][4] for name in chain_cells)
    masters = sorted({instances[name][0] for name in chain_cells})
    print(f"Root delay chain of the core_clk register tree: {len(chain_cells)} cells ({', '.join(masters)}), {uw(chain_power):.1f} uW")
    print(f"  {' '.join(chain_cells)}")
    arrivals = fanout["arrival"]
    if "core_clk" in fanout["chain_arrival"] and arrivals:
        start, end = fanout["chain_arrival"]["core_clk"]
        free = [arrivals[name] for name, value in registers.items() if value[2] == "core_clk" and value[1] == "free"]
        gated = [arrivals[name] for name, value in registers.items() if value[2] == "core_clk" and value[1] != "free"]
        gate_clk = [arrivals[name] for name, value in fanout["gate"].items() if value[0] == "core_clk" and name in arrivals]
        mean = lambda values: sum(values) / len(values)
        print(f"  chain delay {end - start:.1f} ps at TT ({start:.1f} to {end:.1f} ps)")
        print(f"  free registers {len(free)}, mean clock arrival {mean(free):.1f} ps; gated registers {len(gated)}, mean {mean(gated):.1f} ps")
        print(f"  gate clock pins {len(gate_clk)}, mean arrival {mean(gate_clk):.1f} ps, so a gated branch takes {mean(gated) - mean(gate_clk):.1f} ps from gate to register")
        print(f"  free registers without the chain would arrive at about {mean(free) - (end - start):.1f} ps, {mean(gated) - mean(free) + (end - start):.1f} ps ahead of the gated ones")

    # Registers on the free clock that load seldom
    print(f"Register groups on the free core_clk tree whose outputs change in under {100 * SELDOM_SHARE:.0f}% of cycles")
    seldom = {}
    for name, (cell, branch, clock) in registers.items():
        if clock != "core_clk" or branch != "free":
            continue
        output = "QN" if f"{name}.QN" in activity else "Q"
        rate = toggle(activity, f"{name}.{output}")[0]
        entry = seldom.setdefault(base_name(name), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] = max(entry[1], rate / cycles)
        entry[2] += instances[name][1] if name in instances else fail(f"no power for register {name}")
    free_count = sum(1 for value in registers.values() if value[2] == "core_clk" and value[1] == "free")
    free_tree = sum(instances[name][4] for name, value in fanout["cell"].items()
                    if value[1] == "free" and name.endswith("core_clk_regs"))
    share_tree = free_tree / max(free_count, 1)
    rows = []
    seldom_bits = 0
    seldom_saving = 0.0
    for group, (bits, change, internal) in sorted(seldom.items(), key=lambda item: -item[1][2]):
        if change >= SELDOM_SHARE or bits < 4:
            continue
        saving = (internal + bits * share_tree) * (1 - change) - gate_power
        seldom_bits += bits
        seldom_saving += max(saving, 0.0)
        rows.append([group, bits, f"{100 * change:.3f}", f"{uw(internal):.1f}", f"{uw(saving):.1f}"])
    if rows:
        table(rows[:25], ["register group", "bits", "max change %", "internal uW", "saving uW"])
        if len(rows) > 25:
            print(f"  ... and {len(rows) - 25} more groups")
    print(f"  {len(rows)} groups, {seldom_bits} registers of {free_count} free ones; free tree {uw(share_tree):.2f} uW a register")

    # Equalizer arithmetic outside the read gate
    read_gate = toggle(activity, "rc_read_gate")[1]
    equalizer = [entry for name, entry in instances.items()
                 if group_of(name, entry[0], units, fanout, chain) == "u_equalizer" and name not in registers and not entry[0].startswith("ICG")]
    equalizer_dynamic = sum(entry[1] + entry[2] for entry in equalizer)
    equalizer_saving = equalizer_dynamic * (1 - read_gate)

    # Threshold voltage mix
    print("Threshold voltage mix (standard cells)")
    rows = []
    swap = 0.0
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        chosen = [(name, entry) for name, entry in instances.items()
                  if entry[0].endswith(suffix) and not entry[0].startswith(("FILLER", "TAPCELL", "DECAP"))]
        leak = sum(entry[3] for name, entry in chosen)
        rows.append([label, len(chosen), f"{uw(leak):.1f}"])
        if suffix == "_SL":
            for name, entry in chosen:
                slow = entry[0][:-3] + "_L"
                if entry[0] not in leakage or slow not in leakage:
                    fail(f"no Liberty leakage for {entry[0]} or {slow}")
                swap += entry[3] * (1 - leakage[slow] / leakage[entry[0]])
    table(rows, ["vt", "cells", "leakage uW"])

    # Candidate savings
    print("Expected savings (mW)")
    chain_saving = chain_power
    rows = [
        ["a. clock gate in front of each SRAM clock", f"{mw(sram_saving - len(macros) * gate_power):.3f}",
         f"{mw(sram_clock):.2f} mW of SRAM clock pins, less {len(macros)} gates"],
        ["b. gates for seldom-loading free registers", f"{mw(seldom_saving):.3f}", f"{seldom_bits} registers"],
        ["c. hold equalizer operands outside read gate", f"{mw(equalizer_saving):.3f}",
         f"at most, {mw(equalizer_dynamic):.2f} mW of equalizer logic times {100 * (1 - read_gate):.1f}% of time"],
        ["d. shorter root delay chain", f"{mw(chain_saving):.3f}", f"at most, the {len(chain_cells)} chain cells"],
        ["e. SLVT to LVT swap", f"{mw(swap):.4f}", "leakage at TT"],
    ]
    table(rows, ["change", "mW", "basis"])
    return figures["power_mw"], mw(sram_saving - len(macros) * gate_power)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
    parser.add_argument("build", help="build folder holding signoff/ and pnr/")
    parser.add_argument("runs", nargs="+", help="sign-off run names, e.g. makatite_mds makatite_mds-900")
    parser.add_argument("--fanout", help="clock gate fanout file of an earlier run of clock_gate_fanout.tcl")
    parser.add_argument("--work", default="build/power_breakdown", help="folder for the output of clock_gate_fanout.tcl")
    arguments = parser.parse_args()

    try:
        units = read_unit_map(os.path.join(arguments.build, "pnr", "unit_map.txt"))
        progress(f"{len(units)} instances in unit_map.txt")
        fanout_path = arguments.fanout or run_fanout(arguments.build, arguments.runs[0], arguments.work)
        fanout = read_fanout(fanout_path)
        progress(f"{len(fanout['gate'])} clock gates and {len(fanout['register'])} registers in {fanout_path}")
        script = open(need_file(os.path.join(arguments.build, "signoff", arguments.runs[0], "power", "power.tcl"))).read()
        libraries = re.findall(r'"([^"]*_(?:SLVT|LVT)_TT_[^"]*)"', script)
        if not libraries:
            fail("no TT SLVT or LVT Liberty in power.tcl")
        leakage = read_leakage(libraries)
        progress(f"{len(leakage)} cell leakages from {len(libraries)} Liberty files")
        results = []
        for run in arguments.runs:
            power, saving = breakdown(arguments.build, run, units, fanout, leakage)
            results.append(f"{run} {power:.2f} mW (SRAM gates would save {max(saving, 0.0):.2f})")
    except Failure as failure:
        print(f"FAIL power_breakdown {failure}")
        return 1
    print(f"PASS power_breakdown {', '.join(results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
