#!/usr/bin/env python3
# Registers whose next state a patch changes

import argparse
import itertools
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from map_spares import liberty_functions  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1
REGISTER = re.compile(r"^(DFF|SDF)")


# Read a mapped netlist
# Each cell is one statement, "MASTER NAME ( .PIN(NET), ... );", and an
# assign joins two nets.
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        self.cells = {}
        self.aliases = {}
        self.inputs = set()
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if statement.startswith(("wire ", "output ", "inout ")):
                continue
            if statement.startswith("input "):
                self.inputs.update(self.names(statement.split(" ", 1)[1]))
                continue
            if statement.startswith("assign "):
                left, right = statement[len("assign "):].split(" = ")
                self.aliases[self.net(left)] = self.net(right)
                continue
            match = re.match(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if not match:
                raise ValueError(f"{path}: unread statement {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [self.net(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = self.net(net)
            self.cells[self.net(match.group(2))] = (match.group(1), pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                self.driver.setdefault(net, []).append((name, pin))

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:]
        return text.strip()

    def names(self, declaration):
        match = re.match(r"^\[(\d+):(\d+)\] (.*)$", declaration.strip())
        if not match:
            return [self.net(declaration)]
        high, low, name = int(match.group(1)), int(match.group(2)), self.net(match.group(3))
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def evaluate(netlist, functions, sources):
    values = {"1'b0": 0, "1'h0": 0, "1'b1": MASK, "1'h1": MASK}
    sys.setrecursionlimit(1000000)

    def value(net):
        net = netlist.resolve(net)
        if net in values:
            return values[net]
        if net in sources:
            values[net] = sources[net]
            return values[net]
        for cell, pin in netlist.driver.get(net, []):
            master, pins = netlist.cells[cell]
            if pin not in functions.get(master, {}):
                continue
            if REGISTER.match(master):
                raise KeyError(f"register output {net} without a start value")
            inputs = {p: value(n) for p, n in pins.items() if p != pin}
            values[net] = eval(functions[master][pin], {"P": inputs}) & MASK
            return values[net]
        raise KeyError(f"net {net} has no driver and no start value")

    return value


def next_states_of(netlists, functions, names, rename, generator, probability):
    patched_names = {rename.get(name, name): name for name in netlists[1].cells if REGISTER.match(netlists[1].cells[name][0])}
    drawn = {}

    def draw(name):
        if name not in drawn:
            word = 0
            for position in range(WIDTH):
                if generator.random() < probability:
                    word |= 1 << position
            drawn[name] = word
        return drawn[name]

    next_states = []
    for side, netlist in enumerate(netlists):
        sources = {}
        for name in names:
            master, pins = netlist.cells[patched_names[name] if side else name]
            for pin in ("QN", "Q"):
                if pin in pins:
                    state = draw(name)
                    sources[netlist.resolve(pins[pin])] = ~state & MASK if pin == "QN" else state
        for name in sorted(netlist.inputs):
            sources[name] = draw("port " + name)
        for name, (master, pins) in netlist.cells.items():
            if master.startswith("fakeram"):
                for pin, net in pins.items():
                    if pin.startswith(("rd_out", "rw_out", "out")):
                        sources[netlist.resolve(net)] = draw("macro " + net)
        value = evaluate(netlist, functions, sources)
        next_states.append({name: value(netlist.cells[patched_names[name] if side else name][1]["D"])
                            for name in names})
    return next_states


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--library", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rounds", type=int, default=6)
    args = parser.parse_args()

    netlists = [Netlist(args.released), Netlist(args.patched)]
    masters = set()
    for netlist in netlists:
        masters.update(master for master, pins in netlist.cells.values())
    functions = liberty_functions(masters, args.library)
    functions["ICGx1_ASAP7_75t_R"] = {"GCLK": compile("P['CLK'] & (P['ENA'] | P['SE'])", "ICG", "eval")}
    registers = [sorted(name for name, (m, p) in n.cells.items() if REGISTER.match(m)) for n in netlists]

    # Pair the registers that synthesis left unnamed
    # Such a register is known by its clock, by the named registers and
    # ports that its next state reads, and by the registers that it feeds.
    def support(netlist, name):
        owners = {}
        for cell, (master, pins) in netlist.cells.items():
            if REGISTER.match(master):
                for pin in ("QN", "Q"):
                    if pin in pins:
                        owners[netlist.resolve(pins[pin])] = cell
        found, stack, seen = set(), [netlist.cells[name][1]["D"]], set()
        while stack:
            net = netlist.resolve(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net in owners:
                found.add(owners[net] if not owners[net].startswith("_") else "unnamed")
                continue
            if net in netlist.inputs:
                found.add(net)
                continue
            for cell, pin in netlist.driver.get(net, []):
                master, pins = netlist.cells[cell]
                if pin in functions.get(master, {}) and not REGISTER.match(master):
                    stack.extend(n for p, n in pins.items() if p != pin)
        return (netlist.cells[name][1]["CLK"], tuple(sorted(found)))

    def readers(netlist, name):
        sinks = {}
        for cell, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                sinks.setdefault(netlist.resolve(net), []).append((cell, pin))
        master, pins = netlist.cells[name]
        found, stack, seen = set(), [netlist.resolve(pins.get("QN", pins.get("Q")))], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in sinks.get(net, []):
                cell_master, cell_pins = netlist.cells[cell]
                if REGISTER.match(cell_master) or cell_master.startswith("fakeram"):
                    found.add("unnamed" if cell.startswith("_") else cell)
                elif pin not in functions.get(cell_master, {}):
                    stack.extend(netlist.resolve(n) for p, n in cell_pins.items() if p in functions.get(cell_master, {}))
        return found

    unnamed = [[r for r in regs if r.startswith("_")] for regs in registers]
    rename = {}
    if len(unnamed[0]) != len(unnamed[1]):
        print(f"FAIL changed_registers {len(unnamed[0])} and {len(unnamed[1])} unnamed registers")
        sys.exit(1)
    supports = [{r: (support(n, r), readers(n, r)) for r in u} for n, u in zip(netlists, unnamed)]

    def likeness(first, second):
        (clock, reads), feeds = first
        (other_clock, other_reads), other_feeds = second
        if clock != other_clock:
            return 0.0
        both = len(set(reads) & set(other_reads)) + len(feeds & other_feeds)
        either = len(set(reads) | set(other_reads)) + len(feeds | other_feeds)
        return both / max(1, either)

    # Registers that read and feed the same cells are told apart by their
    # next states, under each pairing in turn.
    candidates = {}
    for name in unnamed[1]:
        scores = sorted((likeness(supports[0][other], supports[1][name]), other) for other in unnamed[0])
        candidates[name] = [other for score, other in scores if score >= 0.9]
        if not candidates[name]:
            print(f"FAIL changed_registers unnamed register {name} reads and feeds like none of the released")
            sys.exit(1)
    pairings = [dict(zip(unnamed[1], order)) for order in itertools.permutations(unnamed[0])
                if all(order[i] in candidates[unnamed[1][i]] for i in range(len(order)))]
    if len(pairings) > 1:
        agreeing = []
        for pairing in pairings:
            states = next_states_of(netlists, functions, registers[0], pairing, random.Random(7), 0.5)
            if all(states[0][other] == states[1][other] for other in pairing.values()):
                agreeing.append(pairing)
        pairings = agreeing
    if len(pairings) != 1:
        print(f"FAIL changed_registers {len(pairings)} pairings of the unnamed registers fit")
        sys.exit(1)
    rename = pairings[0]
    if sorted(rename.values()) != sorted(unnamed[0]):
        print("FAIL changed_registers the unnamed registers do not pair one to one")
        sys.exit(1)
    if rename:
        print(f"changed_registers: {len(rename)} unnamed registers paired by what they read: "
              + ", ".join(f"{rename[name]} with {name}" for name in sorted(rename)))
    patched_names = {rename.get(name, name): name for name in registers[1]}
    if registers[0] != sorted(patched_names):
        print(f"FAIL changed_registers the netlists differ in their registers"
              f" ({len(registers[0])} and {len(registers[1])})")
        sys.exit(1)
    print(f"changed_registers: {len(registers[0])} registers in both netlists, {len(masters)} cell kinds")

    # Start both netlists from the same states and inputs
    # Register states, inputs and macro outputs are drawn by name, with ones
    # likely or unlikely in some rounds, so that wide all-ones and all-zeros
    # states occur.
    changed = set()
    generator = random.Random(1)
    for round_index in range(args.rounds):
        probability = [0.5, 0.97, 0.03, 0.5, 0.9, 0.1][round_index % 6]
        next_states = next_states_of(netlists, functions, registers[0], rename, generator, probability)
        for name in registers[0]:
            if next_states[0][name] != next_states[1][name]:
                changed.add(name)
        print(f"changed_registers: round {round_index + 1}, ones at {probability:.2f}: {len(changed)} registers differ")

    with open(args.output, "w") as out:
        for name in sorted(changed):
            out.write(name + "\n")
    bases = sorted({re.sub(r"\[\d+\]$", "", name) for name in changed})
    print(f"PASS changed_registers {len(changed)} registers in {len(bases)} groups: {' '.join(bases)}")


if __name__ == "__main__":
    main()
