#!/usr/bin/env python3
"""Gate-level netlists of a metal-only ECO: the logic of the changed points in
the resynthesized netlist, cut where it meets a signal of the released layout,
and the spares that take the cut logic once it is mapped onto their masters.

Usage:
  eco_netlist.py cones --libs LIB.. --new NET.v --layout LAYOUT.v --points POINTS
                       --inventory DIR --out DIR
  eco_netlist.py assign --cones DIR --mapped MAPPED.v --inventory DIR --reach UM --out DIR
"""

import argparse
import collections
import gzip
import hashlib
import itertools
import json
import math
import os
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
# a signal whose patterns hold fewer ones or zeros than this is not taken
# for a released net, since it says too little about the function
LEAST_ENTROPY = 24
HELD = {"scan_en": 0}


def fail(message):
    sys.exit(f"eco: {message}")


# library cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if match and depth == 1:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{", stripped)
                if match and depth == 2:
                    pin = match.group(2)
                    pin_depth = depth + 1
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped) and depth == 2:
                    cell.sequential = True
                elif stripped.startswith("clock_gating_integrated_cell") and depth == 2:
                    cell.clock_gate = True
                elif pin is not None and depth == pin_depth:
                    match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                    if match:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.functions[pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if cell is not None and depth <= 1:
                cell = None
            if pin is not None and depth < pin_depth:
                pin = None
    if not cells:
        fail("no cell in the libraries")
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the pin values."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        return None
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            return None
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", "<function>", "eval")


# netlists

class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.widths = {}
        self.read(path)

    @staticmethod
    def name_of(token):
        token = token.strip()
        if token.startswith("\\"):
            return token[1:].strip()
        return token

    def bits(self, declaration, names):
        declaration = declaration.strip()
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", declaration, re.S)
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            result = []
            for name in re.split(r"\s*,\s*", rest.strip()):
                name = self.name_of(name)
                self.widths[name] = (high, low)
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            return result
        return [self.name_of(name) for name in re.split(r"\s*,\s*", declaration.strip()) if name.strip()]

    def expand(self, value):
        value = value.strip()
        if not value:
            return []
        if value.startswith("{"):
            parts = []
            for part in self.split_top(value[1:-1]):
                parts.extend(self.expand(part))
            return parts
        match = re.match(r"(\d+)'b([01xz]+)$", value)
        if match:
            return [f"1'b{digit}" for digit in match.group(2)]
        name = self.name_of(value)
        if name in self.widths and not re.search(r"\[\d+\]$", name):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_top(text):
        parts, depth, start = [], 0, 0
        for index, char in enumerate(text):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "," and depth == 0:
                parts.append(text[start:index])
                start = index + 1
        parts.append(text[start:])
        return [part for part in parts if part.strip()]

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.top = re.search(r"module\s+(\S+?)\s*\(", text).group(1)
        for statement in self.statements(body):
            keyword = statement.split(None, 1)[0]
            rest = statement[len(keyword):]
            if keyword == "input":
                self.inputs.extend(self.bits(rest, None))
            elif keyword == "output":
                self.outputs.extend(self.bits(rest, None))
            elif keyword in ("wire", "inout", "supply0", "supply1", "tri"):
                self.bits(rest, None)
            elif keyword == "assign":
                left, right = rest.split("=", 1)
                for target, source in zip(self.expand(left), self.expand(right)):
                    self.assigns.append((target, source))
            else:
                match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    fail(f"{path}: unparsed statement: {statement[:120]}")
                instance = Instance(self.name_of(match.group(2)), match.group(1))
                for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                    instance.pins[pin.group(1)] = self.expand(pin.group(2))
                self.instances[instance.name] = instance

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                statement.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
                statement.append(char)
            elif char == ";":
                text = "".join(statement).strip()
                if text:
                    yield text
                statement = []
            else:
                statement.append(char)


def register_key(name):
    """The register that an instance holds, without synthesis's type suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Logic:
    """A netlist evaluated on random patterns: every register output, macro
    output and input port is a free variable named so that both designs
    draw the same patterns for it."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sources = {}
        self.values = {}
        self.compiled = {}
        for port in netlist.inputs:
            self.sources[port] = ("port", port)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                fail(f"{netlist.path}: no library cell {instance.master}")
            for pin, nets in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {instance.master} has no pin {pin}")
                for bit, net in enumerate(reversed(nets)):
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{netlist.path}: net {net} has several drivers")
                        self.driver[net] = (instance, pin)
                        if cell.sequential:
                            self.sources[net] = ("register", register_key(instance.name), pin)
                        elif cell.clock_gate:
                            self.sources[net] = ("gate", instance.name, pin)
                        elif pin not in cell.functions:
                            self.sources[net] = ("macro", instance.name, pin, bit)
                    else:
                        self.loads[net].append((instance, pin))
        for target, source in netlist.assigns:
            self.driver[target] = ("assign", source)

    @staticmethod
    def pattern(key):
        seed = hashlib.sha256(repr(key).encode()).digest()
        value = 0
        while value.bit_length() < WIDTH:
            seed = hashlib.sha256(seed).digest()
            value = (value << 256) | int.from_bytes(seed, "big")
        return value & MASK

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.cells[master]
            inputs = [name for name, direction in cell.directions.items() if direction == "input"]
            code = compile_function(cell.functions[pin], inputs)
            if code is None:
                fail(f"the function of {master}/{pin} can't be read: {cell.functions[pin]}")
            self.compiled[key] = code
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current == "1'b0":
                self.values[current] = 0
                stack.pop()
                continue
            if current == "1'b1":
                self.values[current] = MASK
                stack.pop()
                continue
            source = self.sources.get(current)
            if source is not None:
                if source[0] == "port" and current in HELD:
                    self.values[current] = MASK if HELD[current] else 0
                else:
                    self.values[current] = self.pattern(source)
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "assign":
                needed = [driver[1]]
            else:
                instance, pin = driver
                cell = self.cells[instance.master]
                needed = [instance.pins[name][0] for name, direction in cell.directions.items()
                          if direction == "input" and name in instance.pins and instance.pins[name]]
            missing = [item for item in needed if item not in self.values]
            if missing:
                if current in visiting:
                    fail(f"{self.netlist.path}: a combinational loop through {current}")
                visiting.add(current)
                stack.extend(missing)
                continue
            if driver[0] == "assign":
                self.values[current] = self.values[driver[1]]
            else:
                instance, pin = driver
                cell = self.cells[instance.master]
                scope = {"MASK": MASK}
                for name, direction in cell.directions.items():
                    if direction == "input":
                        nets = instance.pins.get(name) or ["1'b0"]
                        scope[name] = self.values[nets[0]]
                self.values[current] = eval(self.function(instance.master, pin), scope)
            stack.pop()
        return self.values[net]


def entropy(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones)


def verilog_function(text, names):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "1'b1", re.sub(r"\b0\b", "1'b0", expression))
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: names[match.group(1)], expression)


def plain(name):
    """A database name without the escapes before brackets and dots."""
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
            rows.append(dict(zip(columns, fields)))
    return rows


class Inventory:
    """What the released database holds: every instance's place, the ports'
    places, the spares with their state, and the tie nets of each cluster."""

    def __init__(self, folder):
        self.places = {plain(row["name"]): (float(row["x"]), float(row["y"]))
                       for row in read_table(os.path.join(folder, "instances.tsv"), ("name", "master", "x", "y"))}
        self.ports = {row["name"]: (float(row["x"]), float(row["y"]))
                      for row in read_table(os.path.join(folder, "ports.tsv"), ("name", "x", "y"))}
        self.spares = read_table(os.path.join(folder, "spares.tsv"),
                                 ("name", "master", "cluster", "x", "y", "free", "clock", "ties"))
        for spare in self.spares:
            spare["x"] = float(spare["x"])
            spare["y"] = float(spare["y"])
            spare["free"] = spare["free"] == "1"
            spare["ties"] = spare["ties"].split(",") if spare["ties"] != "-" else []
        self.ties = read_table(os.path.join(folder, "ties.tsv"), ("net", "cluster", "x", "y"))
        if not self.spares:
            fail(f"{folder}: the released database holds no spare cell")


def cones(args):
    cells = read_liberty(args.libs)
    new = Logic(Netlist(args.new), cells)
    layout = Logic(Netlist(args.layout), cells)
    inventory = Inventory(args.inventory)

    points = read_table(args.points, ("kind", "name"))
    new_registers = {register_key(point["name"]) for point in points if point["kind"] == "new"}

    # released register outputs and macro pins by name
    released = {}
    for net, source in layout.sources.items():
        released[source] = net
    port_nets = set(layout.netlist.inputs) | set(layout.netlist.outputs)

    # released nets by their patterns, from the nets that the layout's own
    # cells drive; spares, their ties and held nets are left out, and so are
    # output port nets, whose wires the router could not reach the pins with
    # again at the top's crowded port regions
    by_pattern = collections.defaultdict(list)
    for net, driver in layout.driver.items():
        if driver[0] != "assign" and driver[0].name.startswith("spare_"):
            continue
        if net in layout.netlist.outputs:
            continue
        value = layout.value(net)
        if entropy(value) >= LEAST_ENTROPY:
            by_pattern[value].append(net)
    for port in layout.netlist.inputs:
        value = layout.value(port)
        if entropy(value) >= LEAST_ENTROPY:
            by_pattern[value].append(port)

    def place_of_net(net):
        if net in port_nets:
            return inventory.ports.get(net)
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "assign":
            return None
        return inventory.places.get(driver[0].name)

    inputs = {}
    input_names = {}

    def boundary(net, invert, kind, near):
        if (net, kind) not in input_names:
            name = f"in_{len(input_names)}"
            input_names[(net, kind)] = name
            inputs[name] = {"net": net, "kind": kind, "place": place_of_net(net) if kind != "new" else None}
        name = input_names[(net, kind)]
        return f"~{name}" if invert else name

    wires = {}
    assigns = []
    gates = 0

    def nearest(candidates, near):
        if near is None or len(candidates) == 1:
            return sorted(candidates)[0]
        def distance(net):
            place = place_of_net(net)
            if place is None:
                return float("inf")
            return abs(place[0] - near[0]) + abs(place[1] - near[1])
        return min(sorted(candidates), key=distance)

    def cut(net, near, root=False):
        nonlocal gates
        if net == "1'b0" or net == "1'b1":
            return net
        if net in wires:
            return wires[net]
        source = new.sources.get(net)
        if source is not None:
            if source[0] == "port":
                if source[1] in HELD:
                    return "1'b1" if HELD[source[1]] else "1'b0"
                if source[1] not in port_nets:
                    fail(f"the released layout has no port {source[1]}")
                result = boundary(source[1], False, "port", near)
            elif source[0] == "register" and source[1] in new_registers:
                result = boundary(source[1], False, "new", near)
            elif source in released:
                result = boundary(released[source], False, source[0], near)
            else:
                fail(f"{net} comes from {source[0]} {' '.join(map(str, source[1:]))}, which the released layout lacks")
            wires[net] = result
            return result
        value = new.value(net)
        if entropy(value) >= LEAST_ENTROPY:
            if value in by_pattern:
                result = boundary(nearest(by_pattern[value], near), False, "reused", near)
                wires[net] = result
                return result
            if (~value & MASK) in by_pattern:
                result = boundary(nearest(by_pattern[~value & MASK], near), True, "reused", near)
                wires[net] = result
                return result
        elif not root:
            constant = "1'b1" if value == MASK else "1'b0" if value == 0 else None
            if constant is not None and net not in new.driver:
                return constant
        driver = new.driver.get(net)
        if driver is None:
            fail(f"{net} has no driver in {args.new}")
        if driver[0] == "assign":
            result = cut(driver[1], near)
            wires[net] = result
            return result
        instance, pin = driver
        cell = cells[instance.master]
        names = {}
        for name, direction in cell.directions.items():
            if direction == "input":
                nets = instance.pins.get(name) or ["1'b0"]
                names[name] = cut(nets[0], near)
        wire = f"n_{len(wires)}"
        wires[net] = wire
        assigns.append(f"  assign {wire} = {verilog_function(cell.functions[pin], names)};")
        gates += 1
        return wire

    # a point whose new function is its released one and one more released
    # signal through a single gate keeps its released logic in front of that gate
    def rectify(old_net, wanted, near):
        old = layout.value(old_net)
        if entropy(old) < LEAST_ENTROPY:
            return None
        best = None
        for value, nets in by_pattern.items():
            for old_form, old_text in ((old, "{0}"), (~old & MASK, "~{0}")):
                for form, text in (("{a} | {b}", value), ("{a} & {b}", value), ("{a} ^ {b}", value),
                                   ("{a} | ~{b}", ~value & MASK), ("{a} & ~{b}", ~value & MASK)):
                    if "|" in form:
                        result = old_form | text
                    elif "&" in form:
                        result = old_form & text
                    else:
                        result = old_form ^ text
                    if result != wanted:
                        continue
                    net = nearest(nets, near)
                    place = place_of_net(net)
                    distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else float("inf")
                    inverters = (old_text + form).count("~")
                    if best is None or (inverters, distance) < best[:2]:
                        best = (inverters, distance, net, old_text, form)
        if best is None:
            return None
        _, _, net, old_text, form = best
        first = old_text.format(boundary(old_net, False, "released", near))
        second = boundary(net, False, "reused", near)
        return form.format(a=first, b=second)

    outputs = {}
    registers = {}
    for point in points:
        if point["kind"] == "new":
            continue
        name = f"out_{len(outputs)}"
        if point["kind"] == "register":
            instance = new.netlist.instances.get(point["name"])
            if instance is None:
                fail(f"the resynthesized netlist has no register {point['name']}")
            key = register_key(instance.name)
            cell = cells[instance.master]
            data = [pin for pin in ("D",) if pin in instance.pins]
            if not data or not cell.sequential:
                fail(f"{point['name']} is not a flop with a D pin")
            clock_driver = new.driver.get(instance.pins["CLK"][0])
            if key in new_registers:
                near = None
                expression = cut(instance.pins["D"][0], near, root=True)
                target = {"kind": "new", "register": key}
                enable = None
                if clock_driver is not None and clock_driver[0] != "assign" and cells[clock_driver[0].master].clock_gate:
                    gate = clock_driver[0].name
                    layout_gate = layout.netlist.instances.get(gate)
                    if layout_gate is None:
                        fail(f"the released layout has no clock gate {gate}")
                    enable = boundary(layout_gate.pins["ENA"][0], False, "enable", None)
                    own = boundary(key, False, "new", None)
                    expression = f"{enable} ? {expression} : ~{own}"
                clock = trace_clock(new, cells, instance.pins["CLK"][0])
                registers[key] = {"clock": clock, "gate": clock_driver[0].name if enable else None,
                                  "output": name, "instance": instance.name}
            else:
                layout_instance = layout.netlist.instances.get(instance.name)
                if layout_instance is None:
                    matches = [item for item in layout.netlist.instances.values()
                               if register_key(item.name) == key and cells[item.master].sequential]
                    if len(matches) != 1:
                        fail(f"the released layout has no register {key}")
                    layout_instance = matches[0]
                near = inventory.places.get(layout_instance.name)
                expression = rectify(layout_instance.pins["D"][0], new.value(instance.pins["D"][0]), near)
                if expression is None:
                    expression = cut(instance.pins["D"][0], near, root=True)
                target = {"kind": "register", "instance": layout_instance.name, "pin": "D",
                          "net": layout_instance.pins["D"][0], "place": near}
        elif point["kind"] == "output":
            port = point["name"]
            if port not in new.driver:
                fail(f"the resynthesized netlist does not drive {port}")
            near = inventory.ports.get(port)
            expression = cut(port, near, root=True)
            target = {"kind": "port", "port": port, "place": near}
        else:
            fail(f"a changed point of kind {point['kind']} ({point['name']}) can't be mapped")
        outputs[name] = {"point": point["name"], "target": target}
        assigns.append(f"  assign {name} = {expression};")

    # the masters that free spares offer within reach of every changed
    # point, so that a gate mapped for one point finds its master there too
    def masters_near(place):
        return {spare["master"] for spare in inventory.spares if spare["free"] and not spare["master"].startswith("SDFH")
                and abs(spare["x"] - place[0]) <= args.reach and abs(spare["y"] - place[1]) <= args.reach}

    places = [item["target"]["place"] for item in outputs.values() if item["target"].get("place")]
    places += [item["place"] for item in inputs.values() if item.get("place") and item["kind"] == "enable"]
    if not places:
        fail("the change has no pin in the released layout")
    shared = set.intersection(*(masters_near(place) for place in places))
    anywhere = set.union(*(masters_near(place) for place in places))
    masters = sorted(shared if len(shared) >= 3 else anywhere)
    if not masters:
        fail(f"no free spare gate lies within {args.reach:g} um of the change")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "masters.txt"), "w") as handle:
        handle.write("\n".join(masters) + "\n")
    ports = list(inputs) + list(outputs)
    lines = [f"module eco_cone ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    lines += [f"  wire {wire};" for wire in sorted(set(w for w in wires.values() if w.startswith("n_")))]
    lines += assigns
    lines.append("endmodule")
    with open(os.path.join(args.out, "cone.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "cones.json"), "w") as handle:
        json.dump({"inputs": inputs, "outputs": outputs, "registers": registers, "gates": gates}, handle, indent=1)
    kinds = collections.Counter(item["kind"] for item in inputs.values())
    print(f"eco: {len(outputs)} changed points, {len(registers)} new registers, {gates} gates of the resynthesized "
          f"netlist cut at {len(inputs)} signals ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")


def trace_clock(logic, cells, net):
    for _ in range(32):
        source = logic.sources.get(net)
        if source is not None and source[0] == "port":
            return source[1]
        driver = logic.driver.get(net)
        if driver is None:
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance, pin = driver
        cell = cells[instance.master]
        if cell.clock_gate:
            net = instance.pins["CLK"][0]
        elif instance.master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = instance.pins["A"][0]
        else:
            break
    fail(f"the clock of {net} reaches no clock port")



# stand-ins for a mapped gate where no spare of its own master is left: the
# same function on another spare master, each of its inputs on one of the
# gate's nets or left on the cluster's tie net (0), found by trying every
# such assignment; the table of a function has one bit for each pattern
def truth_table(code, pins, values):
    scope = {"MASK": MASK}
    scope.update(zip(pins, values))
    return eval(code, scope)


class StandIns:
    def __init__(self, cells):
        self.cells = cells
        self.cache = {}

    def inputs(self, master):
        cell = self.cells[master]
        return [pin for pin, direction in cell.directions.items() if direction == "input"]

    def table(self, master, output, count):
        patterns = [sum(1 << row for row in range(1 << count) if row >> index & 1) for index in range(count)]
        cell = self.cells[master]
        code = compile_function(cell.functions[output], self.inputs(master))
        return code, patterns

    def find(self, gate_master, spare_master):
        """Ways to build the gate on the spare: (pin map, output pin), where
        the map gives for each gate input the spare pins that take it."""
        key = (gate_master, spare_master)
        if key in self.cache:
            return self.cache[key]
        gate = self.cells[gate_master]
        spare = self.cells[spare_master]
        gate_inputs = self.inputs(gate_master)
        spare_inputs = self.inputs(spare_master)
        gate_outputs = [pin for pin, direction in gate.directions.items() if direction == "output"]
        spare_outputs = [pin for pin, direction in spare.directions.items()
                         if direction == "output" and pin in spare.functions]
        result = None
        count = len(gate_inputs)
        if len(gate_outputs) == 1 and len(spare_inputs) >= count and count <= 4 and len(spare_inputs) <= 8 and (count + 1) ** len(spare_inputs) <= 400000:
            mask = (1 << (1 << count)) - 1
            code, patterns = self.table(gate_master, gate_outputs[0], count)
            wanted = truth_table(code, gate_inputs, patterns) & mask
            choices = [0] + patterns
            for output in spare_outputs:
                spare_code = compile_function(spare.functions[output], spare_inputs)
                for assignment in itertools.product(range(count + 1), repeat=len(spare_inputs)):
                    if set(range(1, count + 1)) - set(assignment):
                        continue
                    values = [choices[index] for index in assignment]
                    if truth_table(spare_code, spare_inputs, values) & mask == wanted:
                        pins = {name: [spare_inputs[position] for position, index in enumerate(assignment) if index == number + 1]
                                for number, name in enumerate(gate_inputs)}
                        result = (pins, output)
                        break
                if result:
                    break
        self.cache[key] = result
        return result


def function_of(master):
    return re.match(r"([A-Z0-9]+?)(x[0-9p]+)?_ASAP7", master).group(1)


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def assign(args):
    cells = read_liberty(args.libs)
    with open(os.path.join(args.cones, "cones.json")) as handle:
        cone = json.load(handle)
    mapped = Netlist(args.mapped)
    inventory = Inventory(args.inventory)
    reach = args.reach

    drivers = {}
    readers = collections.defaultdict(list)
    gates = []
    for instance in mapped.instances.values():
        cell = cells.get(instance.master)
        if cell is None:
            fail(f"{args.mapped}: no library cell {instance.master}")
        gates.append(instance)
        for pin, nets in instance.pins.items():
            for net in nets:
                if cell.directions.get(pin) == "output":
                    drivers[net] = instance
                else:
                    readers[net].append(instance)
    aliases = dict(mapped.assigns)
    for target, source in aliases.items():
        if not target.startswith("out_"):
            fail(f"{args.mapped}: an assign to {target}")

    # the released pins that each gate's logic joins: the places of the
    # signals it reads, back to the cut, and of the points it feeds
    def inputs_behind(net, seen):
        if net in seen:
            return set()
        seen.add(net)
        if net.startswith("in_"):
            return {net}
        instance = drivers.get(net)
        if instance is None:
            return set()
        result = set()
        for pin, nets in instance.pins.items():
            if cells[instance.master].directions.get(pin) == "input":
                for item in nets:
                    result |= inputs_behind(item, seen)
        return result

    def outputs_ahead(instance, seen):
        if instance.name in seen:
            return set()
        seen.add(instance.name)
        result = set()
        for pin, nets in instance.pins.items():
            if cells[instance.master].directions.get(pin) != "output":
                continue
            for net in nets:
                if net.startswith("out_"):
                    result.add(net)
                for reader in readers.get(net, []):
                    result |= outputs_ahead(reader, seen)
        return result

    registers = cone["registers"]
    new_inputs = {name: item["net"] for name, item in cone["inputs"].items() if item["kind"] == "new"}
    out_of_register = {item["output"]: key for key, item in registers.items()}

    free = [spare for spare in inventory.spares if spare["free"]]
    taken = set()
    flops = {}

    def target_place(output):
        target = cone["outputs"][output]["target"]
        if target["kind"] == "new":
            return flops[target["register"]]["place"] if target["register"] in flops else None
        return tuple(target["place"]) if target.get("place") else None

    def input_place(name):
        item = cone["inputs"][name]
        if item["kind"] == "new":
            return flops[item["net"]]["place"] if item["net"] in flops else None
        return tuple(item["place"]) if item.get("place") else None

    def region_of(places, what):
        places = [place for place in places if place is not None]
        if not places:
            fail(f"no released pin gives a place to {what}")
        xs = [place[0] for place in places]
        ys = [place[1] for place in places]
        return (min(xs) - reach, min(ys) - reach, max(xs) + reach, max(ys) + reach)

    def inside(spare, box):
        return box[0] <= spare["x"] <= box[2] and box[1] <= spare["y"] <= box[3]

    # a new register takes a spare flop of its own clock, nearest the pins
    # of the logic in front of it and of the points it feeds
    for key, item in sorted(registers.items()):
        output = item["output"]
        behind = inputs_behind(output if output not in aliases else aliases[output], set())
        places = [input_place(name) for name in behind if cone["inputs"][name]["kind"] != "new"]
        own = [name for name, net in new_inputs.items() if net == key]
        for output_name, entry in cone["outputs"].items():
            source = aliases.get(output_name, output_name)
            if own and entry["target"]["kind"] != "new" and own[0] in inputs_behind(source, set()):
                places.append(target_place(output_name))
        box = region_of(places, f"the new register {key}")
        places = [place for place in places if place is not None]
        centre = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        candidates = [spare for spare in free if spare["master"].startswith("SDFH") and spare["clock"] == item["clock"]
                      and spare["name"] not in taken and inside(spare, box)]
        if not candidates:
            count = sum(1 for spare in free if spare["master"].startswith("SDFH") and spare["clock"] == item["clock"])
            fail(f"the new register {key} needs a free {item['clock']} spare flop within {reach:g} um of its pins "
                 f"({box[0]:.1f} {box[1]:.1f} to {box[2]:.1f} {box[3]:.1f} um), and none is there ({count} elsewhere)")
        spare = min(candidates, key=lambda spare: (manhattan((spare["x"], spare["y"]), centre), spare["name"]))
        taken.add(spare["name"])
        flops[key] = {"spare": spare["name"], "master": spare["master"], "place": (spare["x"], spare["y"]),
                      "cluster": spare["cluster"], "ties": spare["ties"], "anchor": centre}

    # the spares' own nets: the new registers' outputs stay on their chain nets
    with open(os.path.join(args.inventory, "flop_outputs.tsv")) as handle:
        chain = dict(line.rstrip("\n").split("\t") for line in handle if line.strip())
    net_of = {}
    for name, item in cone["inputs"].items():
        if item["kind"] == "new":
            spare = flops[item["net"]]["spare"]
            if spare not in chain:
                fail(f"the spare flop {spare} drives no net")
            net_of[name] = chain[spare]
        else:
            net_of[name] = item["net"]
    counter = 0
    for gate in gates:
        for pin, nets in gate.pins.items():
            for net in nets:
                if net.startswith("1'b"):
                    fail(f"{args.mapped}: {gate.name} has a constant input")
                if net not in net_of and not net.startswith("out_"):
                    net_of[net] = f"eco_{args.name}_{counter}"
                    counter += 1
    for output in cone["outputs"]:
        if output in aliases:
            source = aliases[output]
            if source.startswith("1'b"):
                fail(f"{output} is a constant, which no spare gives")
            net_of[output] = net_of[source]
        elif output in drivers:
            net_of[output] = f"eco_{args.name}_{counter}"
            counter += 1
        else:
            fail(f"nothing drives {output} in {args.mapped}")

    # gates from the points backwards, each on the nearest free spare of its
    # master within reach, else on a stand-in
    order = []
    seen = set()

    def visit(net):
        instance = drivers.get(net)
        if instance is None or instance.name in seen:
            return
        seen.add(instance.name)
        order.append(instance)
        for pin, nets in instance.pins.items():
            if cells[instance.master].directions.get(pin) == "input":
                for item in nets:
                    visit(item)

    for output in cone["outputs"]:
        visit(output)
    for gate in gates:
        if gate.name not in seen:
            fail(f"{gate.name} of {args.mapped} feeds no changed point")

    placed = {}
    choices = []
    stand_ins = StandIns(cells)
    needs = collections.Counter(function_of(gate.master) for gate in gates)
    for gate in order:
        behind = set()
        for pin, nets in gate.pins.items():
            if cells[gate.master].directions.get(pin) == "input":
                for net in nets:
                    behind |= inputs_behind(net, set())
        ahead = outputs_ahead(gate, set())
        places = [input_place(name) for name in behind] + [target_place(name) for name in ahead]
        box = region_of(places, gate.name)
        near = []
        for pin, nets in gate.pins.items():
            for net in nets:
                if net.startswith("in_"):
                    near.append(input_place(net))
                elif net.startswith("out_"):
                    near.append(target_place(net))
                else:
                    other = drivers.get(net)
                    if other is not None and other.name in placed:
                        near.append(placed[other.name]["place"])
                    for reader in readers.get(net, []):
                        if reader.name in placed:
                            near.append(placed[reader.name]["place"])
        near = [place for place in near if place is not None] or [p for p in places if p is not None]
        anchor = (sum(p[0] for p in near) / len(near), sum(p[1] for p in near) / len(near))
        choice = None
        exact = [spare for spare in free if spare["name"] not in taken and inside(spare, box) and spare["master"] == gate.master]
        if exact:
            spare = min(exact, key=lambda spare: (manhattan((spare["x"], spare["y"]), anchor), spare["name"]))
            choice = (spare, None, None)
        else:
            options = []
            for spare in free:
                if spare["name"] in taken or not inside(spare, box) or spare["master"].startswith("SDFH"):
                    continue
                way = stand_ins.find(gate.master, spare["master"])
                if way is not None:
                    options.append((manhattan((spare["x"], spare["y"]), anchor), spare["name"], spare, way))
            if options:
                _, _, spare, way = min(options, key=lambda item: item[:2])
                choice = (spare, way[0], way[1])
        if choice is None:
            nearby = collections.Counter(function_of(spare["master"]) for spare in free
                                         if spare["name"] not in taken and inside(spare, box))
            points = sorted({cone["outputs"][name]["point"] for name in ahead})
            shown = ", ".join(points[:3]) + (f" and {len(points) - 3} more" if len(points) > 3 else "")
            fail(f"the change needs a {gate.master} (gate {gate.name}, for {shown}) within {reach:g} um "
                 f"of its pins ({box[0]:.1f} {box[1]:.1f} to {box[2]:.1f} {box[3]:.1f} um), and the clusters there hold "
                 f"no free spare of it or of a master that can stand in for it; the change maps onto "
                 f"{', '.join(f'{count} {name}' for name, count in sorted(needs.items()))}, and the free spares there are "
                 f"{', '.join(f'{count} {name}' for name, count in sorted(nearby.items())) or 'none'}")
        spare, pins, output_pin = choice
        taken.add(spare["name"])
        connections = []
        for pin, nets in gate.pins.items():
            direction = cells[gate.master].directions.get(pin)
            if direction == "output":
                target_pin = output_pin or pin
                connections.append((target_pin, net_of[nets[0]]))
            else:
                for target_pin in (pins[pin] if pins else [pin]):
                    connections.append((target_pin, net_of[nets[0]]))
        placed[gate.name] = {"spare": spare["name"], "master": spare["master"], "gate": gate.master,
                             "place": (spare["x"], spare["y"]), "cluster": spare["cluster"], "anchor": anchor,
                             "connections": connections, "ties": spare["ties"]}
        choices.append(gate.name)

    write_edits(args, cone, placed, flops, net_of, chain, inventory)


def write_edits(args, cone, placed, flops, net_of, chain, inventory):
    created = set()
    connect = []
    disconnect = []
    ports = []
    touched = set()
    for item in placed.values():
        for pin, net in item["connections"]:
            disconnect.append((item["spare"], pin))
            connect.append((item["spare"], pin, net))
            touched.add(net)
            if net.startswith(f"eco_{args.name}_"):
                created.add(net)
        touched.update(item["ties"])
    for key, item in flops.items():
        output = cone["registers"][key]["output"]
        disconnect.append((item["spare"], "D"))
        connect.append((item["spare"], "D", net_of[output]))
        touched.update(item["ties"])
        touched.add(net_of[output])
        touched.add(chain[item["spare"]])
    for output, entry in cone["outputs"].items():
        target = entry["target"]
        net = net_of[output]
        touched.add(net)
        if target["kind"] == "register":
            disconnect.append((target["instance"], "D"))
            connect.append((target["instance"], "D", net))
            touched.add(target["net"])
        elif target["kind"] == "port":
            ports.append((target["port"], net))
            touched.add(target["port"])
        if net.startswith(f"eco_{args.name}_"):
            created.add(net)

    def quote(text):
        return "{" + text + "}"

    os.makedirs(args.out, exist_ok=True)
    lines = [
        "# edits of the ECO, generated by scripts/eco_netlist.py from the mapped",
        "# logic and the released database; do not edit",
        "set eco_nets {" + " ".join(quote(net) for net in sorted(created)) + "}",
        "set eco_disconnect {",
        *[f"  {{{quote(inst)} {pin}}}" for inst, pin in disconnect],
        "}",
        "set eco_connect {",
        *[f"  {{{quote(inst)} {pin} {quote(net)}}}" for inst, pin, net in connect],
        "}",
        "set eco_ports {",
        *[f"  {{{quote(port)} {quote(net)}}}" for port, net in ports],
        "}",
        "set eco_spares {" + " ".join(quote(item["spare"]) for item in list(flops.values()) + list(placed.values())) + "}",
        "set eco_touched {" + " ".join(quote(net) for net in sorted(touched)) + "}",
    ]
    with open(os.path.join(args.out, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # distances from each spare to the released pins of its own nets
    def pin_places(net):
        result = []
        for name, item in cone["inputs"].items():
            if net_of.get(name) == net and item.get("place"):
                result.append(tuple(item["place"]))
        for output, entry in cone["outputs"].items():
            if net_of.get(output) == net and entry["target"].get("place"):
                result.append(tuple(entry["target"]["place"]))
        return result

    used = []
    for gate, item in sorted(placed.items()):
        nets = [net for _, net in item["connections"]]
        others = [p for net in nets for p in pin_places(net)]
        others += [other["place"] for other in list(placed.values()) + list(flops.values())
                   if other is not item and any(net in [n for _, n in other.get("connections", [])] for net in nets)]
        farthest = max((manhattan(item["place"], place) for place in others), default=0.0)
        used.append({"spare": item["spare"], "master": item["master"], "gate": item["gate"], "cluster": item["cluster"],
                     "x": item["place"][0], "y": item["place"][1], "farthest_pin_um": round(farthest, 2),
                     "from_anchor_um": round(manhattan(item["place"], item["anchor"]), 2)})
    for key, item in sorted(flops.items()):
        used.append({"spare": item["spare"], "master": item["master"], "gate": f"register {key}",
                     "cluster": item["cluster"], "x": item["place"][0], "y": item["place"][1],
                     "from_anchor_um": round(manhattan(item["place"], item["anchor"]), 2)})
    summary = {
        "spares": used,
        "by_master": dict(collections.Counter(item["master"] for item in used)),
        "nets_created": len(created),
        "nets_touched": len(touched),
        "points": {entry["point"]: net_of[output] for output, entry in cone["outputs"].items()},
    }
    with open(os.path.join(args.out, "assign.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    masters = ", ".join(f"{count} {name}" for name, count in sorted(summary["by_master"].items()))
    farthest = max((item.get("farthest_pin_um", 0) for item in used), default=0)
    print(f"eco: {len(used)} spares taken ({masters}), {len(created)} nets created, {len(touched)} nets to route again, "
          f"the farthest pin {farthest:.1f} um from its spare")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cones")
    command.add_argument("--libs", nargs="+", required=True)
    command.add_argument("--new", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--points", required=True)
    command.add_argument("--inventory", required=True)
    command.add_argument("--reach", type=float, required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("assign")
    command.add_argument("--libs", nargs="+", required=True)
    command.add_argument("--cones", required=True)
    command.add_argument("--mapped", required=True)
    command.add_argument("--inventory", required=True)
    command.add_argument("--reach", type=float, required=True)
    command.add_argument("--name", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "cones":
        cones(args)
    else:
        assign(args)


if __name__ == "__main__":
    main()
