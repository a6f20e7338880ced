# Hand-off views check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

DESIGN = "makatite_mds"
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
ALLOWED_METALS = {f"M{n}" for n in range(1, 8)}
REFUSED_LAYERS = {"M8", "M9", "V7", "V8"}

# Tolerance of the model against flat timing
# write_timing_model leaves out the OCV derates, which the top level applies
# to the model's arcs itself, so each figure is compared with flat timing of
# the same paths without derates. What remains is the port wire, which the
# model carries as a lumped load. On the long wires of the AXI ready outputs
# that is up to 5% off the extracted wire (25 ps on s_axi_wready at SS in
# the views of run F7's database), so the tolerance is 3 ps or 5% of the
# figure, whichever is larger.
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.05

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
parser = argparse.ArgumentParser()
parser.add_argument("--views", default=os.path.join(root, "build", "views"))
parser.add_argument("--database", default=os.path.join(root, "build", "pnr", "6_final.odb"))
parser.add_argument("--work", default=os.path.join(root, "build", "checks", "check_views"))
parser.add_argument("--config", default=os.path.join(root, "signoff", "makatite_mds.toml"))
parser.add_argument("--settings", default=os.path.join(root, "flow", "pnr_settings.tcl"))
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
parser.add_argument("--lef")
parser.add_argument("--reuse-flat", action="store_true", help="read the flat figures of an earlier run in --work")
arguments = parser.parse_args()
failures = []


def finish(figure):
    if failures:
        print(f"FAIL views {figure} {len(failures)} problems, first: {failures[0]}")
        sys.exit(1)
    print(f"PASS views {figure}")
    sys.exit(0)


def stop(reason):
    failures.insert(0, reason)
    finish("none")


def fail(reason):
    print(f"views: FAIL {reason}")
    failures.append(reason)


def read(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# Read the pin sides and layers of the flow
settings = read(arguments.settings)
sides_text = re.search(r"set ::pin_sides \{(.*?)\n\}", settings, re.S)
horizontal = re.search(r"set ::pin_layer_horizontal (\S+)", settings)
vertical = re.search(r"set ::pin_layer_vertical (\S+)", settings)
if not sides_text or not horizontal or not vertical:
    stop(f"no pin sides or pin layers in {arguments.settings}")
pin_sides = re.findall(r"(\S+)\s+\{(west|east|south|north)\s+\w+\}", sides_text.group(1))
if not pin_sides:
    stop(f"unparsed ::pin_sides in {arguments.settings}")
side_layer = {"west": horizontal.group(1), "east": horizontal.group(1),
              "south": vertical.group(1), "north": vertical.group(1)}


def expected_side(port):
    for pattern, side in pin_sides:
        if fnmatch.fnmatchcase(port, pattern):
            return side
    return None


# Read the exempt ports of the sign-off configuration
with open(arguments.config, "rb") as handle:
    config = tomllib.load(handle)
constant = set()
for entry in config.get("allow", []):
    if entry.get("what") in ("constant_output", "unread_input"):
        constant.update(entry.get("names", []))
first_stage = re.search(r"set ::synchronizer_first_stage \{?([^}\n]+)\}?", settings)
if not first_stage:
    stop(f"no ::synchronizer_first_stage in {arguments.settings}")
first_stage = first_stage.group(1).strip()


def exempt(port):
    # Constant and unread ports of the sign-off configuration, and scan_en,
    # which case analysis holds in func mode
    return port in constant or port.split("[")[0] in constant or port == "scan_en"

output_load = None
for entry in config.get("timing", {}).get("port", []):
    if entry.get("name") == "*" and "load_ff" in entry:
        output_load = float(entry["load_ff"])
if output_load is None:
    stop(f"no port load in {arguments.config}")
print(f"views: {len(pin_sides)} pin side rules, {len(constant)} constant or unread ports, output load {output_load} fF")


# Parse the abstract
def parse_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": {}, "layers": set()}
    section = []
    pin = None
    layer = None
    statements = 0
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        statements += 1
        key = words[0]
        where = section[-1] if section else ""
        if key == "END":
            if len(words) > 1 and words[1] == "LIBRARY":
                break
            if not section:
                raise ValueError(f"line {number}: END outside any section")
            closed = section.pop()
            if closed == "PIN":
                pin = None
            layer = None
            continue
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "USE", "DIRECTION",
                   "VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "SYMMETRY", "SHAPE",
                   "PROPERTY") or key.startswith("ANTENNA"):
            if key == "USE" and pin is not None:
                pin["use"] = words[1]
            continue
        if key in ("UNITS", "PORT", "OBS"):
            section.append(key)
            continue
        if key == "MACRO":
            section.append("MACRO")
            continue
        if key == "VIA" and len(words) >= 2 and not re.match(r"-?[\d.]+$", words[1]):
            section.append("VIA")
            continue
        if key == "PIN":
            section.append("PIN")
            pin = {"use": "SIGNAL", "shapes": []}
            lef["pins"][words[1]] = pin
            continue
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
            continue
        if key == "LAYERS":
            lef["layers"].update(word for word in words[1:] if word != ";")
            continue
        if key == "LAYER":
            layer = words[1]
            lef["layers"].add(layer)
            continue
        if key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if where == "OBS":
                lef["obstructions"].setdefault(layer, []).append(box)
            elif where == "PORT" and pin is not None:
                pin["shapes"].append((layer, box))
            elif where != "VIA":
                raise ValueError(f"line {number}: RECT outside a port, obstruction or via")
            continue
        if key == "VIA" and where == "PORT":
            continue
        raise ValueError(f"line {number}: unparsed statement '{line.strip()}'")
    if lef["size"] is None:
        raise ValueError("no SIZE statement")
    print(f"views: {path}: {statements} statements, {len(lef['pins'])} pins")
    return lef


def covered(boxes, width, height):
    # Cover test by coordinate compression over the block
    xs = sorted({0.0, width} | {box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({0.0, height} | {box[1] for box in boxes} | {box[3] for box in boxes})
    xs = [x for x in xs if 0.0 <= x <= width]
    ys = [y for y in ys if 0.0 <= y <= height]
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return f"open at ({x:.3f}, {y:.3f})"
    return ""


lef_path = arguments.lef or os.path.join(arguments.views, f"{DESIGN}.lef")
try:
    lef = parse_lef(lef_path)
except (ValueError, IndexError) as error:
    stop(f"{lef_path}: {error}")
width, height = lef["size"]

# Check the layers of the abstract
high = sorted(lef["layers"] & REFUSED_LAYERS)
metals = sorted(name for name in lef["layers"] if re.fullmatch(r"M\d+", name))
if high:
    fail(f"abstract names {', '.join(high)} above M7")
print(f"views: abstract layers {' '.join(metals)}, size {width} x {height} um")

# Check each signal pin against its edge and layer
edge_misses = 0
for name, pin in sorted(lef["pins"].items()):
    if pin["use"] in ("POWER", "GROUND"):
        continue
    side = expected_side(name)
    if side is None:
        fail(f"pin {name} matches no side of ::pin_sides")
        edge_misses += 1
        continue
    layer = side_layer[side]
    on_edge = False
    for shape_layer, (x0, y0, x1, y1) in pin["shapes"]:
        if shape_layer != layer:
            continue
        on_edge = on_edge or {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}[side]
    if not on_edge:
        edge_misses += 1
        fail(f"pin {name} has no {layer} shape on the {side} edge")
signal_pins = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
print(f"views: {len(signal_pins)} signal pins, {edge_misses} off their edge or layer")

# Check that the obstructions cover the block
for layer in sorted(ALLOWED_METALS, key=lambda name: int(name[1:])):
    gap = covered(lef["obstructions"].get(layer, []), width, height) if layer in lef["obstructions"] else "no obstruction"
    if gap:
        fail(f"obstruction on {layer} does not cover the block, {gap}")
    else:
        print(f"views: obstruction covers the block on {layer}")


# Parse a Liberty file into nested groups
def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
    text = text.replace("\\\n", " ")
    # Close simple attributes that end at the line, as the format allows
    text = re.sub(r"(?m)^(\s*\w+\s*:\s*[^;{}\n]*?)\s*$", r"\1 ;", text)
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]!]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){}:;,]|\S', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def group(kind, args):
        node = {"kind": kind, "args": args, "attributes": {}, "groups": []}
        while True:
            name = take()
            if name == "}":
                return node
            follow = take()
            if follow == ":":
                value = []
                while (word := take()) != ";":
                    value.append(word.strip('"'))
                node["attributes"][name] = " ".join(value)
            elif follow == "(":
                values = []
                while (word := take()) != ")":
                    if word != ",":
                        values.append(word.strip('"'))
                after = take()
                if after == "{":
                    node["groups"].append(group(name, values))
                elif after == ";":
                    node["attributes"].setdefault(name, []).append(values)
                else:
                    raise ValueError(f"unparsed token '{after}' after {name}")
            else:
                raise ValueError(f"unparsed token '{follow}' after {name}")

    if take() != "library" or take() != "(":
        raise ValueError("no library group")
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise ValueError("unparsed library header")
    library = group("library", [name])
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace(",", " ").split()]


def interpolate(indices, values, load):
    if len(values) == 1:
        return values[0]
    for left in range(len(indices) - 1):
        if load <= indices[left + 1] or left == len(indices) - 2:
            x0, x1 = indices[left], indices[left + 1]
            return values[left] + (values[left + 1] - values[left]) * (load - x0) / (x1 - x0)


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for inner in node["groups"]:
                if inner["kind"] == "pin":
                    pins[inner["args"][0]] = inner
    return pins


# Figures of one pin: related clocks, setup, hold, clock-to-output and clock latency
def model_figures(node):
    figures = {"clocks": set(), "clock": node["attributes"].get("clock") == "true"}
    for timing in node["groups"]:
        if timing["kind"] != "timing":
            continue
        kind = timing["attributes"].get("timing_type", "")
        tables = {table["kind"]: table for table in timing["groups"]}
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            figures[kind] = max(numbers(tables[name]["attributes"]["values"][0][0])[0] for name in ("cell_rise", "cell_fall") if name in tables)
            continue
        figures["clocks"].add(timing["attributes"].get("related_pin"))
        if kind in ("setup_rising", "hold_rising"):
            check = "setup" if kind == "setup_rising" else "hold"
            values = [numbers(tables[name]["attributes"]["values"][0][0])[0] for name in ("rise_constraint", "fall_constraint") if name in tables]
            figures[check] = max(values + [figures.get(check, -1e9)])
        elif kind == "rising_edge":
            delays = []
            for name in ("cell_rise", "cell_fall"):
                if name in tables:
                    table = tables[name]["attributes"]
                    delays.append(interpolate(numbers(table["index_1"][0][0]), numbers(table["values"][0][0]), output_load))
            figures["clock_to_output"] = max(delays)
        else:
            raise ValueError(f"timing type {kind} not expected")
    return figures


# Run flat timing on the routed database for one corner
def flat_timing(code):
    os.makedirs(arguments.work, exist_ok=True)
    output = os.path.join(arguments.work, f"flat_{code}.tsv")
    log = os.path.join(arguments.work, f"flat_{code}.log")
    environment = dict(os.environ, DATABASE=arguments.database, VIEW_CORNER=CORNERS[code], OUTPUT=output,
                       SPEF=os.path.join(arguments.views, f"{DESIGN}_{code}.spef"))
    if arguments.reuse_flat:
        print(f"views: {code} flat timing read from {output}")
    else:
        print(f"views: {code} flat timing of {arguments.database}, log {log}")
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(root, "scripts", "check_views.tcl")],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT)
        for line in read(log).splitlines():
            if line.startswith("FAIL") or line.startswith("Error"):
                print(f"views: {line}")
        if result.returncode != 0 or not os.path.isfile(output):
            stop(f"{code} flat timing stopped, see {log}")
    flat = {}
    lines = read(output).splitlines()
    if not lines or not lines[0].startswith("port\t"):
        stop(f"{output} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            stop(f"{output}: unparsed line '{line}'")
        port, _, check, clock, nominal, signoff, sram, endpoint = fields
        entry = flat.setdefault(port, {"clocks": set()})
        entry["clocks"].add(clock)
        entry[check] = float(nominal)
        entry[check + "_signoff"] = float(signoff)
        entry[check + "_sram"] = sram == "1"
        entry["bounded"] = fnmatch.fnmatchcase(endpoint, first_stage + "/D")
    return flat


# Compare each corner's model with flat timing
worst_overall = 0.0
estimates = 0
for code in arguments.corners:
    path = os.path.join(arguments.views, f"{DESIGN}_{code}.lib")
    try:
        library = parse_liberty(path)
        cells = [node for node in library["groups"] if node["kind"] == "cell"]
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells")
        pins = {name: model_figures(node) for name, node in liberty_pins(cells[0]).items()}
    except (ValueError, KeyError, IndexError, TypeError) as error:
        stop(f"{path}: {error}")
    print(f"views: {path}: {len(pins)} pins")
    if set(pins) != signal_pins:
        fail(f"{code} model and abstract differ in ports: {sorted(set(pins) ^ signal_pins)[:4]}")

    flat = flat_timing(code)
    latency = {name: figures.get("max_clock_tree_path") for name, figures in pins.items() if figures["clock"]}
    compared = 0
    worst = (0.0, "")
    derated = (0.0, "")
    bounded = 0
    for port in sorted(pins):
        figures = pins[port]
        if figures["clock"]:
            if latency[port] is None:
                fail(f"{code} clock {port} has no clock tree latency")
            continue
        expected = flat.get(port, {"clocks": set()})
        if not expected["clocks"]:
            if not exempt(port):
                fail(f"{code} {port} has no path in flat timing")
            if figures["clocks"]:
                fail(f"{code} {port} has arcs in the model but no path in flat timing")
            continue
        if figures["clocks"] != expected["clocks"]:
            fail(f"{code} {port} related to {sorted(figures['clocks'])} in the model, {sorted(expected['clocks'])} in flat timing")
            continue
        # Reset pins are bounded by set_max_delay without clock latency, which
        # the model's setup arc, counted from the clock, cannot carry
        if expected.get("bounded"):
            bounded += 1
            continue
        for check in ("setup", "hold", "clock_to_output"):
            if check not in expected:
                continue
            if check not in figures:
                fail(f"{code} {port} has no {check} figure in the model")
                continue
            difference = figures[check] - expected[check]
            tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(expected[check]))
            if abs(figures[check] - expected[check + "_signoff"]) > abs(derated[0]):
                derated = (figures[check] - expected[check + "_signoff"], f"{port} {check}")
            label = " (estimate, SRAM typical view)" if expected.get(check + "_sram") else ""
            estimates += bool(label)
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}")
            if abs(difference) > tolerance:
                fail(f"{code} {port} {check} {figures[check]:.1f} ps in the model, {expected[check]:.1f} ps flat{label}, "
                     f"over {tolerance:.1f} ps")
    print(f"views: {code} {compared} figures compared, largest difference {worst[0]:+.1f} ps ({worst[1]})")
    print(f"views: {code} {bounded} reset pins bounded by set_max_delay, related clock checked only")
    print(f"views: {code} against derated sign-off timing the largest difference is {derated[0]:+.1f} ps ({derated[1]}), "
          f"because the model carries no OCV")
    worst_overall = max(worst_overall, abs(worst[0]))

# Report
if estimates:
    print(f"views: {estimates} figures rest on the SRAMs' typical view and are estimates")
else:
    print("views: no port figure rests on the SRAMs' typical view")
finish(f"{len(arguments.corners)} corners, largest difference {worst_overall:.1f} ps")
