#!/usr/bin/env python3
# Saturating drop counters on spare cells

import argparse
import gzip
import glob
import math
import os
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
TOP = 0xFFFFFFFF


def fail(message):
    print(f"FAIL map_spares {message}")
    sys.exit(1)


# Read the cone dump

class Design:
    def __init__(self, path):
        self.cells = {}
        self.fanout = {}
        self.targets = []
        self.spares = []
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "TARGET":
                self.targets.append(fields[1])
            elif fields[0] == "SPARE":
                self.spares.append(fields[1])
            elif fields[0] == "FANOUT":
                self.fanout[fields[1]] = [tuple(item.rsplit(":", 1)) for item in fields[2:]]
            elif fields[0] == "INST":
                pins = {}
                for item in fields[5:]:
                    pin, direction, net = item.split(":", 2)
                    pins[pin] = (direction, net)
                self.cells[fields[1]] = [fields[2], (int(fields[3]), int(fields[4])), pins]
        self.index()

    def index(self):
        self.driver = {}
        for name, (master, location, pins) in self.cells.items():
            for pin, (direction, net) in pins.items():
                if direction == "O":
                    self.driver[net] = (name, pin)

    def sequential(self, name):
        return re.match(r"(SDF|DFF|ICG|DHL|DLL|fakeram)", self.cells[name][0]) is not None

    def pin_net(self, name, pin):
        return self.cells[name][2][pin][1]

    def output_net(self, name):
        for pin, (direction, net) in self.cells[name][2].items():
            if direction == "O":
                return net
        return None

    def location(self, name):
        return self.cells[name][1]

    def fanin(self, nets, stop=()):
        cells, sources, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in stop:
                continue
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                sources.add(net)
                continue
            if driver[0] in cells:
                continue
            cells.add(driver[0])
            stack.extend(n for p, (d, n) in self.cells[driver[0]][2].items() if d == "I")
        return cells, sources


# Read the cell functions from Liberty

def liberty_functions(masters, library_dir):
    functions = {}
    wanted = set(masters)
    for path in sorted(glob.glob(os.path.join(library_dir, "*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            if match.group(1) not in wanted:
                continue
            rest = text[match.end():]
            following = re.search(r"\n\s*cell\s*\(", rest)
            body = rest[:following.start()] if following else rest
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 3000]
                segment = segment.split("pin (")[0]
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", segment)
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                if function and direction and direction.group(1) == "output":
                    expression = function.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    expression = re.sub(r"\b([A-Z]\w*)\b", r"P['\1']", expression).strip()
                    functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, match.group(1), "eval")
    missing = wanted - set(functions) - {m for m in wanted if re.match(r"(SDF|DFF|ICG|TIE|fakeram)", m)}
    if missing:
        fail(f"no Liberty function for {sorted(missing)}")
    return functions


def simulate(design, functions, values, outputs):
    known = dict(values)
    sys.setrecursionlimit(100000)

    def value(net):
        if net in known:
            return known[net]
        driver = design.driver.get(net)
        if driver is None or design.sequential(driver[0]):
            raise KeyError(net)
        master, location, pins = design.cells[driver[0]]
        inputs = {pin: value(n) for pin, (d, n) in pins.items() if d == "I"}
        result = eval(functions[master][driver[1]], {"P": inputs}) & MASK
        known[net] = result
        return result

    for net in outputs:
        value(net)
    return known


class Patterns:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, probability=0.5):
        word = 0
        for position in range(WIDTH):
            if self.random.random() < probability:
                word |= 1 << position
        return word


def word_at(bits, position):
    return sum(((bit >> position) & 1) << index for index, bit in enumerate(bits))


def count(word):
    return bin(word).count("1")


# Collect the new logic

class Patch:
    def __init__(self):
        self.gates = []
        self.rewires = []
        self.nets = []

    def net(self, name):
        self.nets.append(name)
        return name

    def gate(self, counter, function, inputs, output, anchor):
        self.gates.append({"counter": counter, "function": function, "inputs": inputs,
                           "output": self.net(output), "anchor": anchor})
        return output

    def rewire(self, cell, pin, net):
        self.rewires.append((cell, pin, net))


def register_bits(design, base):
    bits = {}
    for name in design.cells:
        match = re.match(r"^(.*)\\\[(\d+)\\\]$", name)
        if match and match.group(1) == base:
            bits[int(match.group(2))] = name
    return [bits[index] for index in sorted(bits)]


def centroid(design, cells):
    points = [design.location(cell) for cell in cells]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def exclusive_cells(design, cells, registers):
    exclusive, targets = set(cells), set(registers)
    changed = True
    while changed:
        changed = False
        for cell in list(exclusive):
            net = design.output_net(cell)
            for sink, pin in design.fanout.get(net, []):
                if sink not in exclusive and not (sink in targets and pin == "D"):
                    exclusive.discard(cell)
                    changed = True
                    break
    return exclusive


def true_output(design, register):
    """the net that carries a register's true value, from an inverter on QN"""
    inverted = design.pin_net(register, "QN")
    for sink, pin in design.fanout.get(inverted, []):
        if sink in design.cells and design.cells[sink][0].startswith("INV"):
            return design.output_net(sink)
    return None


# Detect all ones
# NAND4 gates on the true outputs give a low for each group of four ones,
# and NOR4 gates join up to four groups. An output that has no inverter
# yet gets one from the spares.
def all_ones(design, patch, counter, registers, anchor):
    true_nets = []
    for register in registers:
        net = true_output(design, register)
        if net is None:
            net = patch.gate(counter, "INV", [design.pin_net(register, "QN")],
                             f"eco_{counter}_q_{register_index(register)}", design.location(register))
        true_nets.append(net)
    groups = []
    for start in range(0, len(true_nets), 4):
        group = true_nets[start:start + 4]
        group += [group[-1]] * (4 - len(group))
        groups.append(patch.gate(counter, "NAND4", group, f"eco_{counter}_ones_n{start // 4}",
                                 centroid(design, registers[start:start + 4])))
    highs = []
    for start in range(0, len(groups), 4):
        group = groups[start:start + 4]
        group += [group[-1]] * (4 - len(group))
        highs.append(patch.gate(counter, "NOR4", group, f"eco_{counter}_ones_h{start // 4}", anchor))
    if len(highs) != 2:
        fail(f"{counter}: the detect expects two NOR4 groups, found {len(highs)}")
    not_all = patch.gate(counter, "NAND2", highs, f"eco_{counter}_not_full", anchor)
    return highs, not_all


def register_index(name):
    return int(re.search(r"\[(\d+)\\\]$", name).group(1))


# Gate a count-by-one increment
# The counter's next state is a function of its own bits and of one step
# register, and the step enters the cone only through cells that feed the
# counter alone. Each such entry pin takes the step ANDed with "not full",
# in the polarity that the pin had.
def saturate_step(design, functions, patch, counter, registers, step_register, patterns):
    cells, sources = design.fanin([design.pin_net(r, "D") for r in registers])
    exclusive = exclusive_cells(design, cells, registers)
    step_net = design.pin_net(step_register, "QN")
    if step_net not in sources:
        fail(f"{counter}: {step_register} does not feed the counter")

    # Follow the step through buffers and inverters to its entry pins
    entries, tree = [], [(step_net, 1)]
    stack = [(step_net, 1)]
    while stack:
        net, inverted = stack.pop()
        for sink, pin in design.fanout.get(net, []):
            if sink not in cells:
                continue
            master = design.cells[sink][0]
            if re.match(r"(BUF|INV|HB)", master) and sink not in exclusive:
                polarity = inverted ^ (1 if master.startswith("INV") else 0)
                output = design.output_net(sink)
                tree.append((output, polarity))
                stack.append((output, polarity))
                continue
            if sink not in exclusive:
                fail(f"{counter}: the step enters shared cell {sink}")
            entries.append((sink, pin, net, inverted))
    if not entries:
        fail(f"{counter}: no entry pin of the step")

    # Check the role of the step by simulation
    own = {design.pin_net(r, "QN"): r for r in registers}
    values = {}
    bits = [patterns.bits(0.5) for _ in registers]
    for index, register in enumerate(registers):
        values[design.pin_net(register, "QN")] = ~bits[index] & MASK
    for net in sorted(sources):
        if net not in values:
            values[net] = patterns.bits(0.5)
    step = ~values[step_net] & MASK
    result = simulate(design, functions, values, [design.pin_net(r, "D") for r in registers])
    seen = defaultdict(int)
    for position in range(WIDTH):
        now = word_at(bits, position)
        nxt = word_at([result[design.pin_net(r, "D")] for r in registers], position)
        stepping = (step >> position) & 1
        if nxt == 0 and now != 0:
            seen["reset"] += 1
        elif nxt == now and not stepping:
            seen["hold"] += 1
        elif nxt == (now + 1) & TOP and stepping:
            seen["step"] += 1
        elif nxt == now:
            seen["hold while stepping"] += 1
        else:
            fail(f"{counter}: next state {nxt:#x} from {now:#x} with step {stepping} is no count by one")
    print(f"map_spares: {counter} counts by one on {step_register}: {dict(seen)}")

    anchor = centroid(design, [entry[0] for entry in entries])
    highs, not_all = all_ones(design, patch, counter, registers, centroid(design, registers))

    # The step pins take the gated step
    # Entry nets carry the step (polarity 0) or its inverse (1).
    positive = [e for e in entries if e[3] == 0]
    negative = [e for e in entries if e[3] == 1]
    true_nets = [net for net, inverted in tree if not inverted]
    if true_nets:
        step_true = true_nets[0]
    else:
        step_true = patch.gate(counter, "INV", [entries[0][2]], f"eco_{counter}_step", anchor)
    gated_inverse = patch.gate(counter, "NAND2", [step_true, not_all], f"eco_{counter}_step_gated_n", anchor)
    gated = None
    if positive:
        gated = patch.gate(counter, "INV", [gated_inverse], f"eco_{counter}_step_gated", anchor)
    for cell, pin, net, inverted in entries:
        patch.rewire(cell, pin, gated_inverse if inverted else gated)
    return {"entries": len(entries)}


# Saturate an add
# The carry out of the low byte is found by simulation, and it must cut the
# low byte from the upper bits. The carry into the upper bits is gated by
# "upper bits not full", and on an overflow that would wrap the low byte's
# next state is forced to ones. The force is qualified by the update enable
# and by "not in reset", so that reset still wins.
def saturate_add(design, functions, patch, counter, registers, operand, patterns):
    operands = register_bits(design, operand)
    low_bits = len(operands)
    cells, sources = design.fanin([design.pin_net(r, "D") for r in registers])
    values = {}
    ones_upper = patterns.bits(0.5)
    bits = []
    for index in range(len(registers)):
        bit = patterns.bits(0.5)
        if index >= low_bits:
            bit |= ones_upper
        bits.append(bit)
    operand_bits = [patterns.bits(0.6) for _ in operands]
    for index, register in enumerate(registers):
        values[design.pin_net(register, "QN")] = ~bits[index] & MASK
    for index, register in enumerate(operands):
        values[design.pin_net(register, "QN")] = ~operand_bits[index] & MASK
    for net in sorted(sources):
        if net not in values:
            values[net] = patterns.bits(0.5)
    result = simulate(design, functions, values, [design.pin_net(r, "D") for r in registers])

    # Sort the patterns into update, hold and reset
    carry = update = hold = reset = 0
    for position in range(WIDTH):
        now = word_at(bits, position)
        add = word_at(operand_bits, position)
        nxt = word_at([result[design.pin_net(r, "D")] for r in registers], position)
        if ((now & ((1 << low_bits) - 1)) + add) >> low_bits:
            carry |= 1 << position
        total = (now + add) & TOP
        kinds = [kind for kind, value in (("update", total), ("hold", now), ("reset", 0)) if value == nxt]
        if not kinds:
            fail(f"{counter}: next state {nxt:#x} from {now:#x} + {add:#x} is no add")
        if len(kinds) == 1:
            if kinds[0] == "update":
                update |= 1 << position
            elif kinds[0] == "hold":
                hold |= 1 << position
            else:
                reset |= 1 << position
    print(f"map_spares: {counter} adds {operand}: {count(update)} updates, {count(hold)} holds,"
          f" {count(reset)} resets, {count(carry)} low-byte carries in {WIDTH} patterns")
    if min(count(update), count(hold), count(reset)) < 50:
        fail(f"{counter}: too few patterns of one kind")

    # Find the carry, the enable and the reset
    # A near driver with few sinks keeps the rerouted wire short.
    low_anchor = centroid(design, registers[:low_bits])

    def matches(target, care):
        found = []
        for net, value in result.items():
            if design.driver.get(net) is None or net in values:
                continue
            x, y = design.location(design.driver[net][0])
            score = math.hypot(x - low_anchor[0], y - low_anchor[1]) / 1000.0 + 3 * len(design.fanout.get(net, []))
            for inverted, word in ((0, value), (1, ~value & MASK)):
                if (word ^ target) & care == 0:
                    found.append((score, net, inverted))
        return sorted(found)

    carries = [m for m in matches(carry, MASK) if m[2] == 0]
    enables = [m for m in matches(update, update | hold) if m[2] == 0]
    resets = [m for m in matches(reset, update | hold | reset) if m[2] == 0]
    if not carries or not enables or not resets:
        fail(f"{counter}: carry {len(carries)}, enable {len(enables)}, reset {len(resets)} nets found")
    carry_net, enable_net, reset_net = carries[0][1], enables[0][1], resets[0][1]
    print(f"map_spares: {counter} low-byte carry {carry_net}, update enable {enable_net}, reset {reset_net}")

    # The carry must cut the low byte from the upper bits
    low_sources = {design.pin_net(r, "QN") for r in registers[:low_bits] + operands}
    upper, upper_sources = design.fanin([design.pin_net(r, "D") for r in registers[low_bits:]], stop={carry_net})
    if upper_sources & low_sources:
        fail(f"{counter}: {carry_net} does not cut the low byte from the upper bits")
    low, _ = design.fanin([design.pin_net(r, "D") for r in registers[:low_bits]])
    exclusive = exclusive_cells(design, upper, registers[low_bits:])
    for sink, pin in design.fanout.get(carry_net, []):
        if sink in low or sink not in exclusive:
            fail(f"{counter}: the carry also feeds {sink}, outside the upper bits")

    anchor = centroid(design, registers)
    highs, not_full = all_ones(design, patch, counter, registers[low_bits:], anchor)
    carry_anchor = design.location(design.driver[carry_net][0])
    gated_n = patch.gate(counter, "NAND2", [carry_net, not_full], f"eco_{counter}_carry_gated_n", carry_anchor)
    gated = patch.gate(counter, "INV", [gated_n], f"eco_{counter}_carry_gated", carry_anchor)
    for sink, pin in design.fanout[carry_net]:
        patch.rewire(sink, pin, gated)
    wrap_n = patch.gate(counter, "NAND4", [carry_net, enable_net, highs[0], highs[1]],
                        f"eco_{counter}_wrap_n", centroid(design, registers[:low_bits]))
    force = patch.gate(counter, "NOR2", [wrap_n, reset_net], f"eco_{counter}_force",
                       centroid(design, registers[:low_bits]))
    for register in registers[:low_bits]:
        forced = patch.gate(counter, "OR2", [design.pin_net(register, "D"), force],
                            f"eco_{counter}_d_{register_index(register)}", design.location(register))
        patch.rewire(register, "D", forced)
    return {"carry": carry_net, "enable": enable_net, "reset": reset_net}


# Place the logic on spares
# Each gate takes the nearest free spare that can serve its function, a
# cell of its own kind first. A wider gate serves by repeating inputs, and
# a NOR4 by leaving spare inputs on the tie net.
FORMS = {
    "NAND4": [("NAND4xp25", "ABCD", 0)],
    "NOR4": [("NOR4xp25", "ABCD", 0)],
    "NAND2": [("NAND2x1", "AB", 0), ("NAND4xp25", "ABBB", 6), ("OAI22xp5", "AABB", 8)],
    "NOR2": [("NOR2x1", "AB", 0), ("NOR4xp25", "AB--", 6), ("AOI22xp5", "AABB", 8)],
    "INV": [("INVx1", "A", 0), ("NAND2x1", "AA", 4), ("NOR2x1", "AA", 4), ("NAND4xp25", "AAAA", 8),
            ("NOR4xp25", "A---", 8), ("OAI22xp5", "AAAA", 10), ("AOI22xp5", "AAAA", 10)],
    "OR2": [("AO22x1", "AABB", 0)],
}
PINS = {
    "NAND4xp25": ["A", "B", "C", "D"], "NOR4xp25": ["A", "B", "C", "D"], "NAND2x1": ["A", "B"],
    "NOR2x1": ["A", "B"], "INVx1": ["A"], "AO22x1": ["A1", "A2", "B1", "B2"],
    "AOI22xp5": ["A1", "A2", "B1", "B2"], "OAI22xp5": ["A1", "A2", "B1", "B2"],
}


def kind(master):
    return master.split("_ASAP7")[0]


def place(design, patch, max_distance):
    free = {name: design.cells[name] for name in design.spares if not name.endswith("_tie")}
    used = {}

    def nearest(function, anchor):
        best = None
        for form, order, penalty in FORMS[function]:
            for name, (master, location, pins) in free.items():
                if kind(master) != form or name in used:
                    continue
                distance = math.hypot(location[0] - anchor[0], location[1] - anchor[1]) / 1000.0
                score = distance + penalty
                if best is None or score < best[0]:
                    best = (score, distance, name, form, order)
        return best

    # Split an OR2 that finds no AO22 close by into NOR2 and INV
    order = sorted(patch.gates, key=lambda g: ["NAND4", "NOR4", "OR2", "NAND2", "NOR2", "INV"].index(g["function"]))
    placed = []
    queue = list(order)
    while queue:
        gate = queue.pop(0)
        choice = nearest(gate["function"], gate["anchor"])
        if gate["function"] == "OR2" and (choice is None or choice[1] > max_distance / 2):
            inverse = gate["output"] + "_n"
            patch.nets.append(inverse)
            queue.insert(0, dict(gate, function="INV", inputs=[inverse]))
            queue.insert(0, dict(gate, function="NOR2", output=inverse))
            continue
        if choice is None:
            fail(f"no spare left for {gate['function']} {gate['output']}")
        if choice[1] > max_distance:
            fail(f"the nearest spare for {gate['function']} {gate['output']} is {choice[1]:.1f} um away")
        score, distance, name, form, pin_order = choice
        used[name] = gate
        placed.append((gate, name, form, pin_order, distance))
    return placed


# Simulate the patched cone against the new behaviour
# The base cone gives the wrapping next state, and a second run from a
# count of one tells a reset from a wrap.
def check_patch(design, functions, patch, placed, counters, patterns):
    cells = {name: [m, l, dict(p)] for name, (m, l, p) in design.cells.items()}
    patched = Design.__new__(Design)
    patched.cells = cells
    patched.fanout = design.fanout
    for cell, pin, net in patch.rewires:
        cells[cell][2][pin] = (cells[cell][2][pin][0], net)
    for gate, name, form, pin_order, distance in placed:
        master, location, pins = cells[name]
        new_pins = {}
        for pin, letter in zip(PINS[form], pin_order):
            new_pins[pin] = ("I", pins[pin][1] if letter == "-" else gate["inputs"]["ABCD".index(letter)])
        new_pins["Y"] = ("O", gate["output"])
        cells[name] = [master, location, new_pins]
    patched.index()
    functions = dict(functions)
    masters = {c[0] for c in cells.values()}
    functions.update(liberty_functions(masters - set(functions), LIBRARY_DIR))
    ties = {net: 0 for net, (cell, pin) in patched.driver.items() if cells[cell][0].startswith("TIELO")}
    for counter, step, operand in counters:
        registers = register_bits(design, counter)
        old_d = [design.pin_net(r, "D") for r in registers]
        new_d = [patched.pin_net(r, "D") for r in registers]
        _, sources = patched.fanin(new_d)
        values = dict(ties)
        near_top = patterns.bits(0.5)
        bits = [patterns.bits(0.5) | (near_top if index >= 3 else 0) for index in range(32)]
        for net in sorted(sources):
            if net not in values:
                values[net] = patterns.bits(0.5)
        for index, register in enumerate(registers):
            values[design.pin_net(register, "QN")] = ~bits[index] & MASK
        operand_bits = []
        if operand:
            operand_bits = [~values[design.pin_net(r, "QN")] & MASK for r in register_bits(design, operand)]
        before = simulate(design, functions, values, old_d)
        after = simulate(patched, functions, values, new_d)
        from_one = dict(values)
        for index, register in enumerate(registers):
            from_one[design.pin_net(register, "QN")] = MASK if index else 0
        resets = simulate(design, functions, from_one, old_d)
        tops = 0
        for position in range(WIDTH):
            now = word_at(bits, position)
            old = word_at([before[n] for n in old_d], position)
            new = word_at([after[n] for n in new_d], position)
            step_size = word_at(operand_bits, position) if operand else 1
            if word_at([resets[n] for n in old_d], position) == 0:
                expected = 0
            elif old == (now + step_size) & TOP and step_size:
                expected = min(now + step_size, TOP)
            elif old == now:
                expected = now
            else:
                fail(f"{counter}: base next state {old:#x} from {now:#x} is neither hold nor step")
            if new != expected:
                fail(f"{counter}: patched next state {new:#x} from {now:#x}, expected {expected:#x}")
            if new == TOP and old != TOP:
                tops += 1
        print(f"map_spares: {counter} patched cone saturates in {WIDTH} patterns"
              f" ({tops} stop at the top where the base wrapped or landed)")


LIBRARY_DIR = ""


def main():
    global LIBRARY_DIR
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--counters", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-distance", type=float, default=40.0)
    args = parser.parse_args()
    LIBRARY_DIR = args.library

    # The counters must be exactly the registers that the patch changes
    changed = defaultdict(set)
    for name in open(args.changed).read().split():
        changed[re.sub(r"\[\d+\]$", "", name)].add(name)
    listed = [line.split()[0] for line in open(args.counters) if line.split() and not line.startswith("#")]
    print("map_spares: the patch changes " + ", ".join(f"{base} ({len(bits)} bits)" for base, bits in sorted(changed.items())))
    if sorted(changed) != sorted(listed):
        fail(f"the patch changes {sorted(changed)}, the counter list names {sorted(listed)}")

    design = Design(args.cones)
    functions = liberty_functions({c[0] for c in design.cells.values()}, args.library)
    patterns = Patterns(1)
    patch = Patch()
    counters = []
    for line in open(args.counters):
        line = line.split("#")[0].split()
        if not line:
            continue
        counter, rule, other = line
        registers = register_bits(design, counter)
        if len(registers) != 32 or any(r not in design.targets for r in registers):
            fail(f"{counter}: expected 32 changed registers")
        if rule == "step":
            step_register = other.replace("[", "\\[").replace("]", "\\]")
            saturate_step(design, functions, patch, counter, registers, step_register, patterns)
            counters.append((counter, step_register, None))
        elif rule == "add":
            saturate_add(design, functions, patch, counter, registers, other, patterns)
            counters.append((counter, None, other))
        else:
            fail(f"unknown rule {rule}")
    placed = place(design, patch, args.max_distance)
    check_patch(design, functions, patch, placed, counters, Patterns(2))
    write_edits(design, patch, placed, args.edits)
    write_report(design, patch, placed, args.report)
    print(f"PASS map_spares {len(placed)} spare gates, {len(patch.rewires)} pins moved")


def write_edits(design, patch, placed, path):
    lines = ["# Generated by eco/map_spares.py from the cones of the base database. Do not edit.", ""]
    for net in sorted(set(patch.nets)):
        lines.append(f"eco_net {{{net}}}")
    for gate, name, form, pin_order, distance in placed:
        pins = []
        for pin, letter in zip(PINS[form], pin_order):
            if letter != "-":
                pins.append(f"{pin} {{{gate['inputs']['ABCD'.index(letter)]}}}")
        lines.append(f"eco_spare {{{name}}} {{{' '.join(pins)} Y {{{gate['output']}}}}}")
    for cell, pin, net in patch.rewires:
        lines.append(f"eco_move {{{cell}}} {pin} {{{net}}}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_report(design, patch, placed, path):
    clusters = defaultdict(lambda: defaultdict(int))
    for gate, name, form, pin_order, distance in placed:
        cluster = name.rsplit("_", 2)[0]
        clusters[gate["counter"]][cluster] += 1
    with open(path, "w") as out:
        out.write("counter,function,spare,master,distance_um,output\n")
        for gate, name, form, pin_order, distance in placed:
            out.write(f"{gate['counter']},{gate['function']},{name},{form},{distance:.1f},{gate['output']}\n")
    for counter, used in clusters.items():
        total = sum(used.values())
        print(f"map_spares: {counter} uses {total} gates: " +
              ", ".join(f"{cluster} {n}" for cluster, n in sorted(used.items())))


if __name__ == "__main__":
    main()
