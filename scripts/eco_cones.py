#!/usr/bin/env python3
# usage: eco_cones.py OLD.v NEW.v LIBERTY OUT.tcl REPORT.txt
# Finds the registers whose next state differs between two synthesized netlists, by
# simulating both from the same random register states and inputs, and writes the new
# netlist's fan-in cones of those registers as Tcl data for flow/eco_patch.tcl.

import random
import re
import sys

sys.setrecursionlimit(200000)

WORDS = 512


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
        if match:
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
                cell.setdefault("pins", {})[pin] = {}
            elif re.match(r'(ff|latch|clock_gating_integrated_cell)\b', text):
                cell["sequential"] = True
            elif pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', text)
                if match:
                    cell["pins"][pin]["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"\s*;', text)
                if match:
                    cell["pins"][pin]["function"] = match.group(1)
        depth += text.count("{") - text.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    for cell in cells.values():
        for name, pin in cell.get("pins", {}).items():
            if pin.get("direction") == "output":
                cell["outputs"][name] = pin.get("function")
            elif pin.get("direction") == "input":
                cell["inputs"].append(name)
        if any(function in ("IQ", "IQN", None) for function in cell["outputs"].values()):
            cell["sequential"] = True
    return cells


def compile_function(text):
    # liberty to python: ! not, * and, + or, ^ xor
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "FULL", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"FULL"})
    code = compile(expression.strip(), text, "eval")
    return names, code


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"eco_cones: {path} holds assign statements, which this reader does not follow")
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    token = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-F]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[.(){},]")
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        tokens = token.findall(connections)
        index = 0
        while index < len(tokens):
            if tokens[index] != ".":
                raise SystemExit(f"eco_cones: cannot read the connections of {name}")
            pin = tokens[index + 1]
            index += 3
            bits = []
            while tokens[index] != ")":
                if tokens[index] not in ("{", "}", ","):
                    bits.append(tokens[index][1:] if tokens[index].startswith("\\") else tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            if len(bits) == 1 and "{" not in connections.split("." + pin + "(")[1][:3]:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
        cells[name[1:] if name.startswith("\\") else name] = (master, pins)
    return ports, cells


class Netlist:
    def __init__(self, path, library):
        self.ports, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            outputs = library[master]["outputs"] if master in library else {}
            for pin, net in pins.items():
                if pin in outputs or (master not in library and pin.split("[")[0] in MACRO_OUTPUTS.get(master, ())):
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_boundary(self, name):
        master = self.cells[name][0]
        return master not in self.library or self.library[master]["sequential"]

    def value(self, net, inputs):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            result = 0
        elif net in ("1'b1", "1'h1"):
            result = FULL
        elif net in self.ports and self.ports[net] == "input":
            result = inputs(("port", net))
        elif net not in self.driver:
            result = inputs(("undriven", net))
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if self.is_boundary(name):
                result = inputs(("cell", register(name), pin))
            else:
                names, code = FUNCTIONS[(master, pin)]
                scope = {"FULL": FULL}
                for input_name in names:
                    scope[input_name] = self.value(pins[input_name], inputs)
                result = eval(code, {}, scope) & FULL
        self.values[net] = result
        return result

    def sinks(self):
        # every input of a register, latch, clock gate or macro, and every output port
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(name):
                continue
            outputs = self.library[master]["outputs"] if master in self.library else MACRO_OUTPUTS.get(master, ())
            for pin, net in pins.items():
                if pin.split("[")[0] not in outputs:
                    found[("cell", register(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


# Synthesis may pick another flop primitive for an unchanged register, and the suffix of
# the instance name follows the primitive, so registers are matched without it.
def register(name):
    return name.split("$")[0]


MACRO_OUTPUTS = {}
FULL = (1 << WORDS) - 1
FUNCTIONS = {}


def main():
    old_path, new_path, liberty_path, out_path, report_path = sys.argv[1:6]
    library = read_liberty(liberty_path)
    for master, cell in library.items():
        for pin, function in cell["outputs"].items():
            if function and not cell["sequential"]:
                FUNCTIONS[(master, pin)] = compile_function(function)
    for master in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
                   "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"):
        MACRO_OUTPUTS[master] = ("A_DOUT", "B_DOUT")

    old = Netlist(old_path, library)
    new = Netlist(new_path, library)

    generator = random.Random(1)
    drawn = {}

    def inputs(key):
        if key[0] == "undriven":
            raise SystemExit(f"eco_cones: net {key[1]} has no driver")
        if key not in drawn:
            drawn[key] = generator.getrandbits(WORDS)
        return drawn[key]

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    missing = sorted(key for key in old_sinks if key not in new_sinks)
    if missing:
        raise SystemExit(f"eco_cones: {len(missing)} register inputs of the old netlist are gone, "
                         f"first {missing[0]}")

    changed = []
    added = []
    for key, net in sorted(new_sinks.items()):
        if key not in old_sinks:
            added.append(key)
            continue
        if new.value(net, inputs) != old.value(old_sinks[key], inputs):
            changed.append(key)

    old_names = {register(name): name for name in old.cells if old.is_boundary(name)}
    new_names = {register(name): name for name in new.cells if new.is_boundary(name)}
    new_cells = sorted({new_names[key[1]] for key in added if key[0] == "cell" and key[1] not in old_names})
    for name in new_cells:
        master = new.cells[name][0]
        if master not in library or not library[master]["sequential"]:
            raise SystemExit(f"eco_cones: new boundary cell {name} is a {master}")

    # cones
    # Buffers are left out, since the layout buffers its own nets. Every other cell between
    # the sinks and the boundary is copied under a new name.
    copied = {}
    nets = {}
    order = []

    def reference(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            raise SystemExit(f"eco_cones: a cone reads the constant {net}")
        if net in new.ports and new.ports[net] == "input":
            return ["port", net]
        name, pin = new.driver[net]
        master, pins = new.cells[name]
        if new.is_boundary(name):
            return ["cell", old_names.get(register(name), name), pin]
        outputs = library[master]["outputs"]
        if re.match(r"sg13g2_buf_\d+$", master):
            return reference(pins["A"])
        if net not in nets:
            nets[net] = f"eco_net_{len(nets) + 1}"
            copied[name] = f"eco_cell_{len(copied) + 1}"
            connections = []
            for input_name in library[master]["inputs"]:
                connections.append([input_name, reference(pins[input_name])])
            for output, output_net in pins.items():
                if output in outputs:
                    connections.append([output, ["new", nets[output_net]] if output_net == net else ["open"]])
            order.append([copied[name], master, connections])
        return ["new", nets[net]]

    sinks = []
    for key in changed + added:
        net = new_sinks[key]
        if key[0] == "port":
            raise SystemExit(f"eco_cones: output port {key[1]} changed, which needs no register")
        name = old_names.get(key[1], new_names[key[1]])
        if name in new_cells and key[2] in ("CLK", "RESET_B"):
            continue
        sinks.append([name, key[2], reference(net)])

    flops = []
    for name in new_cells:
        master, pins = new.cells[name]
        sibling = None
        for other, (other_master, other_pins) in sorted(old.cells.items()):
            if other_master == master and all(
                    other_pins.get(pin) == pins.get(pin) for pin in ("CLK", "RESET_B")) \
                    and other.split(".")[0] == name.split(".")[0]:
                sibling = other
                if other.split("[")[0] == name.split("[")[0]:
                    break
        if sibling is None:
            raise SystemExit(f"eco_cones: no register shares the clock and reset of {name}")
        flops.append([name, master, sibling])

    # size
    # The frozen nets that the cones read, and the cells of the old netlist that feed only
    # the changed registers, which the ECO removes.
    boundary = set()
    for _, _, connections in order:
        for _, ref in connections:
            if ref[0] in ("cell", "port"):
                boundary.add(tuple(ref))
    loads = {}
    for name, (master, pins) in old.cells.items():
        outputs = library[master]["outputs"] if master in library else ()
        for pin, net in pins.items():
            if pin.split("[")[0] not in outputs:
                loads.setdefault(net, []).append((name, pin))
    for port, direction in old.ports.items():
        if direction == "output":
            loads.setdefault(port, []).append(("port", port))
    dead = set()
    dropped = {(old_names[key[1]], key[2]) for key in changed if key[0] == "cell"}
    pending = [old.cells[name][1][pin] for name, pin in dropped]
    while pending:
        net = pending.pop()
        if net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in dead or old.is_boundary(name):
            continue
        master, pins = old.cells[name]
        outputs = library[master]["outputs"]
        if all(load[0] in dead or load in dropped
               for pin, output_net in pins.items() if pin in outputs
               for load in loads.get(output_net, [])):
            dead.add(name)
            pending.extend(net for pin, net in pins.items() if pin not in outputs)

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + value + "}" if re.search(r"[\[\]$\s]", value) else value

    with open(out_path, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {new_path}, against {old_path}\n")
        out.write("set eco_flops " + tcl(flops) + "\n")
        out.write("set eco_cells " + tcl(order) + "\n")
        out.write("set eco_sinks " + tcl(sinks) + "\n")
    with open(report_path, "w") as report:
        report.write(f"eco_cones: {len(old_sinks)} register inputs compared over {WORDS} random states\n")
        report.write(f"eco_cones: {len(changed)} changed, {len(added)} new, {len(new_cells)} new registers\n")
        for key in changed:
            report.write("eco_cones: changed " + " ".join(key[1:]) + "\n")
        for key in added:
            report.write("eco_cones: new " + " ".join(key[1:]) + "\n")
        masters = {}
        for _, master, _ in order:
            masters[master] = masters.get(master, 0) + 1
        report.write(f"eco_cones: {len(order)} cone cells to copy, {len(nets)} nets: "
                     + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + "\n")
        report.write(f"eco_cones: the cones read {len(boundary)} nets of the frozen layout\n")
        report.write(f"eco_cones: {len(dead)} cells of release 1.0's synthesis feed only the changed registers\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
