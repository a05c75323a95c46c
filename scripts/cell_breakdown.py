#!/usr/bin/env python3
"""Cell counts of a level's synthesized and routed netlists, by unit and by
what the layout added."""

import argparse
import collections
import os
import re
import sys

# units of each level: the first pattern that matches an instance path wins
UNITS = {
    "alf_stripe": [
        ("top-level registers", "alf_stripe", r"[^.]+"),
        ("input skid buffers", "alf_skid_buffer", r"u_(pix|cfg|halo_w|halo_e)_skid\..*"),
        ("configuration decode", "alf_cfg_decode", r"u_cfg_decode\..*"),
        ("line buffer control", "alf_line_buffer", r"u_line_buffer\.[^.]+"),
        ("line buffer write", "alf_lb_write", r"u_line_buffer\.u_write\..*"),
        ("halo write", "alf_lb_halo_write", r"u_line_buffer\.u_halo_write\..*"),
        ("sequencer", "alf_lb_sequencer", r"u_line_buffer\.u_sequencer\..*"),
        ("line buffer fetch", "alf_lb_fetch", r"u_line_buffer\.u_fetch\..*"),
        ("column stream", "alf_lb_column", r"u_line_buffer\.u_column\..*"),
        ("window", "alf_window, alf_clock_gate", r"u_window\.([^.]+|u_gate_\w+\..*)"),
        ("window fetch", "alf_win_fetch", r"u_window\.u_fetch\..*"),
        ("classifier", "alf_classifier", r"u_window\.u_classifier\..*"),
        ("luma filter", "alf_luma_filter, alf_win_luma_select", r"u_window\.g_lane\[\d+\]\..*"),
        ("chroma filter", "alf_chroma_filter, alf_win_chroma_select", r"u_window\.u_(chroma_filter|chroma_select)\..*"),
        ("cross-component filter", "alf_ccalf_filter, alf_win_cc_select", r"u_window\.u_(ccalf_filter|cc_select)\..*"),
        ("memories", "alf_sram_*", r"(u_set_\d+|u_line_buffer\.u_\w+)\.u_ram"),
    ],
    "alf_top": [
        ("stream receive and configuration decode", "alf_stream_rx, alf_spine_slice", r"g_spine\[\d+\]\.u_rx\..*"),
        ("input port slices", "alf_spine_slice", r"g_spine\[\d+\]\.u_sao_port\..*"),
        ("input links", "alf_top_slice_chain", r"g_spine\[\d+\]\.u_sao_link\..*"),
        ("pixel and configuration links", "alf_top_slice_chain", r"g_spine\[\d+\]\.u_(pix|cfg)_link\..*"),
        ("halo links", "alf_top_slice_chain", r"g_spine\[\d+\]\.g_(west|east)_link\..*"),
        ("output links", "alf_top_pipe_chain", r"g_spine\[\d+\]\.u_out_link\..*"),
        ("out_hold links", "alf_top_pipe_chain", r"g_spine\[\d+\]\.u_hold_link\..*"),
        ("merge control and arbiter", "alf_output_merge, alf_rr_arbiter",
         r"u_merge\.([^.]+|g_stripe\[\d+\]\.[^.]+|u_arbiter\..*)"),
        ("sample buffers", "alf_sample_buffer, alf_packer, alf_clock_gate",
         r"u_merge\.g_stripe\[\d+\]\.(u_luma_buffer|u_luma_packer|g_chroma\[\d+\]\.u_(buffer|packer))\..*"),
        ("output FIFO", "alf_async_fifo", r"u_merge\.u_fifo\..*"),
        ("resets", "alf_reset_sync, alf_reset_pipe", r"(u_core_reset_sync|u_fab_reset_sync|u_reset_\w+|g_reset\[\d+\]\.\w+)\..*"),
        ("partitions", "alf_stripe", r"u_stripe_\d+"),
        ("top-level registers", "alf_top", r"[^.]+"),
    ],
}

# cells that the layout adds, by the name the flow gives them; tie cells and
# taps go by their master
ADDED = [
    ("hold", "hold buffers", r"hold\d+"),
    ("clock", "clock tree", r"clkbuf_.*"),
    ("branch", "memory clock branches", r"macro_clock_(feed|end)_\d+"),
    ("timing", "timing repair buffers", r"rebuffer\d+|split\d+|gain\d+"),
    ("slew", "slew, load and wire repair", r"load_slew\d+|max_length\d+|wire\d+|fanout\d+"),
    ("port", "port buffers", r"input\d+|output\d+"),
    ("scan", "scan enable tree and scan out buffers", r"scan_enable_buffer_\d+_\d+|scan_out_buffer_\d+"),
]
REBUILT = r"remap\d+"
SYNTHESIS_NAME = re.compile(r"_\d+_")
SHORT = {"scan inputs (SI)": "SI", "data inputs (D)": "D", "memory inputs": "memory",
         "partition inputs": "partition", "output ports": "port", "clock gate enables": "gate enable",
         "scan enables (SE)": "SE"}

STD_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG)")
REGISTER = re.compile(r"(DFF|SDF)")
STANDARD = re.compile(r".*_ASAP7_75t_[RLS]L?$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.S | re.X)


class ParseError(Exception):
    pass


def tokens(text, path):
    position = 0
    out = []
    append = out.append
    end = len(text)
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            append((kind, match.group()))
        position = match.end()
    return out


class Netlist:
    """One flat module: its ports, and each instance's master and connections
    as (pin, bit net) pairs."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        with open(path, errors="replace") as handle:
            self.parse(tokens(handle.read(), path))

    def fail(self, message):
        raise ParseError(f"{self.path}: {message}")

    def parse(self, toks):
        self.toks = toks
        self.at = 0
        modules = 0
        while self.at < len(toks):
            if self.peek() == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module; a flat netlist is expected")
                self.module()
            else:
                self.fail(f"unexpected {self.peek()!r} outside a module")
        if not modules:
            self.fail("no module")

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.toks[index][1] if index < len(self.toks) else None

    def take(self, expected=None):
        if self.at >= len(self.toks):
            self.fail("ends early")
        kind, value = self.toks[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def name(self):
        kind, value = self.toks[self.at]
        if kind != "name":
            self.fail(f"expected a name, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def module(self):
        self.take("module")
        self.top = self.name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declaration()
            elif word == "assign":
                self.assign()
            elif self.toks[self.at][0] == "name":
                self.instance()
            else:
                self.fail(f"unexpected {word!r} (token {self.at})")
        self.take("endmodule")

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        kind = self.take()
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = self.range() if self.peek() == "[" else None
        while True:
            net = self.name()
            if bits:
                self.ranges[net] = bits
            if kind in ("input", "output", "inout"):
                self.ports[net] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self):
        """bit nets of a connection, most significant first; None for a constant bit"""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.toks[self.at]
        if kind == "constant":
            self.at += 1
            width = value.split("'")[0] if "'" in value else "1"
            return [None] * int(width or 1)
        net = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{net}[{high}]"]
        if net in self.ranges:
            high, low = self.ranges[net]
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        return [net]

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.aliases[target] = source

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on {master} (token {self.at}); a mapped netlist is expected")
        name = self.name()
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                self.fail(f"assign loop at {net}")
        return net


class Graph:
    """Drivers and loads of every bit net."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = collections.defaultdict(list)
        block_pins = collections.defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            for pin, bits in pins:
                for bit in bits:
                    if bit is None:
                        continue
                    net = netlist.resolve(bit)
                    if STANDARD.match(master):
                        if pin in STD_OUTPUTS:
                            self.set_driver(net, (name, pin))
                        else:
                            self.loads[net].append((name, pin))
                    else:
                        block_pins[(master, pin)].append((name, net))
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                net = netlist.resolve(bit)
                if direction == "input":
                    self.set_driver(net, (None, port))
                else:
                    self.loads[net].append((None, port))
        # a macro's pin is an output where nothing else drives its nets
        self.block_outputs = set()
        for (master, pin), uses in block_pins.items():
            if all(net not in self.driver for _, net in uses):
                self.block_outputs.add((master, pin))
        for (master, pin), uses in block_pins.items():
            for name, net in uses:
                if (master, pin) in self.block_outputs:
                    self.set_driver(net, (name, pin))
                else:
                    self.loads[net].append((name, pin))
        self.outputs = collections.defaultdict(list)
        for net, (name, pin) in self.driver.items():
            if name is not None:
                self.outputs[name].append(net)
        self.inputs = collections.defaultdict(list)
        for net, loads in self.loads.items():
            for name, pin in loads:
                if name is not None:
                    self.inputs[name].append((pin, net))

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{index}]" for index in range(high, low + step, step)]
        return [port]

    def set_driver(self, net, pin):
        if net in self.driver and self.driver[net] != pin:
            raise ParseError(f"{self.netlist.path}: net {net} has two drivers, {self.driver[net]} and {pin}")
        self.driver[net] = pin


def classify(netlist, level, final):
    """the unit or layout category of each instance; logic is left to attribute()"""
    units = [(label, re.compile(pattern)) for label, _, pattern in UNITS[level]]
    added = [(key, re.compile(pattern)) for key, _, pattern in ADDED]
    rebuilt = re.compile(REBUILT)
    kind = {}
    unit = {}
    for name, (master, _) in netlist.instances.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind[name] = "physical"
            continue
        if re.match(r"TIE(HI|LO)", master):
            kind[name] = "tie"
            continue
        macro = not STANDARD.match(master)
        if macro or SEQUENTIAL.match(master) or "." in name:
            if macro:
                kind[name] = "macro"
            elif REGISTER.match(master):
                kind[name] = "register"
            elif SEQUENTIAL.match(master):
                kind[name] = "gate"
            else:
                kind[name] = "named"
            unit[name] = next((label for label, pattern in units if pattern.fullmatch(name)), "other")
            continue
        if SYNTHESIS_NAME.fullmatch(name):
            kind[name] = "logic"
            continue
        if final:
            category = next((key for key, pattern in added if pattern.fullmatch(name)), None)
            if category:
                kind[name] = category
                continue
            if rebuilt.fullmatch(name):
                kind[name] = "rebuilt"
                continue
        kind[name] = "other"
    return kind, unit


def attribute(graph, kind, unit, level):
    """logic takes the unit of the nearest registers it feeds, through logic
    and layout buffers; logic that feeds none takes that of the nearest
    registers feeding it"""
    labelled = {name for name, what in kind.items() if what in ("logic", "rebuilt")}
    passable = labelled | {name for name, what in kind.items()
                           if what in ("hold", "timing", "slew", "port", "scan", "tie", "other")}

    def sweep(seeds, step):
        votes = {}
        frontier = seeds
        seen = set()
        while frontier:
            reached = collections.defaultdict(collections.Counter)
            for name, label in frontier:
                for other in step(name):
                    if other in passable and other not in seen:
                        reached[other][label] += 1
            frontier = []
            for other in sorted(reached):
                seen.add(other)
                label = sorted(reached[other].items(), key=lambda item: (-item[1], item[0]))[0][0]
                if other in labelled:
                    votes[other] = label
                frontier.append((other, label))
        return votes

    def backward(name):
        for _, net in graph.inputs.get(name, ()):
            driver = graph.driver.get(net)
            if driver and driver[0] is not None:
                yield driver[0]

    def forward(name):
        for net in graph.outputs.get(name, ()):
            for load, _ in graph.loads.get(net, ()):
                if load is not None:
                    yield load

    # memories and partitions seed neither sweep: the logic at their pins
    # belongs to the registers around them
    seeds = sorted((name, label) for name, label in unit.items() if kind[name] != "macro")
    for name, label in sweep(seeds, backward).items():
        unit[name] = label
    for name, label in sweep(seeds, forward).items():
        unit.setdefault(name, label)

    # logic between the ports alone, such as a tied output, is the level's own
    own = next(label for label, modules, _ in UNITS[level] if modules == level)
    port_cells = set()
    for port, direction in graph.netlist.ports.items():
        for bit in graph.port_bits(port):
            net = graph.netlist.resolve(bit)
            if direction == "input":
                port_cells.update(load for load, _ in graph.loads.get(net, ()) if load is not None)
            elif graph.driver.get(net) and graph.driver[net][0] is not None:
                port_cells.add(graph.driver[net][0])
    seeds = sorted((name, own) for name in port_cells if name in labelled and name not in unit)
    for name, label in seeds:
        unit[name] = label
    for step in (backward, forward):
        for name, label in sweep(seeds, step).items():
            unit.setdefault(name, label)
    for name in labelled:
        unit.setdefault(name, "other")


def hold_endpoints(graph, netlist, kind):
    """each chain of hold buffers, by the pins that it ends on"""
    buffers = {name for name, what in kind.items() if what == "hold"}

    def plain_buffer(name):
        return name in buffers or (kind.get(name) not in ("clock", "branch")
                                   and netlist.instances[name][0].startswith("BUF"))

    def source(name):
        pins = graph.inputs.get(name, ())
        if len(pins) != 1:
            raise ParseError(f"{netlist.path}: buffer {name} has {len(pins)} inputs")
        return graph.driver.get(pins[0][1])

    # a chain starts at the first hold buffer behind any other buffers
    def head(name):
        first = name
        current = name
        while True:
            driver = source(current)
            if not driver or driver[0] is None or not plain_buffer(driver[0]):
                return first, driver
            current = driver[0]
            if current in buffers:
                first = current

    # the pins where a chain's signal ends: through buffers and logic to the
    # registers, clock gates, macros and ports
    def ends(name):
        found = set()
        seen = {name}
        stack = [name]
        while stack:
            for net in graph.outputs.get(stack.pop(), ()):
                for load, pin in graph.loads.get(net, ()):
                    if load is None:
                        found.add(("port", pin))
                    elif kind.get(load) in ("register", "gate", "macro", "clock", "branch"):
                        found.add((load, pin))
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return found

    def endpoint_class(load, pin):
        if load == "port":
            return "output ports"
        master = netlist.instances[load][0]
        if not STANDARD.match(master):
            return "memory inputs" if master.startswith("fakeram") else "partition inputs"
        if REGISTER.match(master):
            return {"SI": "scan inputs (SI)", "D": "data inputs (D)", "SE": "scan enables (SE)"}.get(pin, f"flop {pin}")
        if master.startswith("ICG"):
            return "clock gate enables"
        return "clock tree"

    # whether a chain's first load past buffers is logic
    def on_logic(name):
        stack = [name]
        seen = {name}
        while stack:
            for net in graph.outputs.get(stack.pop(), ()):
                for load, _ in graph.loads.get(net, ()):
                    if load is None or load in seen:
                        continue
                    if plain_buffer(load):
                        seen.add(load)
                        stack.append(load)
                    elif kind.get(load) not in ("register", "gate", "macro", "clock", "branch"):
                        return True
        return False

    heads = collections.defaultdict(list)
    start = {}
    for name in sorted(buffers):
        first, driver = head(name)
        heads[first].append(name)
        start[first] = driver

    counts = collections.defaultdict(collections.Counter)
    for first, chain in heads.items():
        classes = sorted({endpoint_class(*end) for end in ends(first)})
        if len(classes) == 1:
            label = classes[0]
        elif classes:
            label = "mixed: " + ", ".join(SHORT.get(item, item) for item in classes)
        else:
            label = "no load"
        counts[label]["chains"] += 1
        counts[label]["buffers"] += len(chain)
        counts[label]["logic"] += on_logic(first)
        counts[label]["ported"] += bool(start[first]) and start[first][0] is None
    return counts


def held_macro_inputs(graph, netlist, kind):
    """data and control inputs of the macros, and those with a hold buffer
    among the buffers in front of them"""
    counts = collections.defaultdict(collections.Counter)
    for name, (master, pins) in netlist.instances.items():
        if kind.get(name) != "macro":
            continue
        group = "memory inputs" if master.startswith("fakeram") else "partition inputs"
        for pin, bits in pins:
            if (master, pin) in graph.block_outputs:
                continue
            for bit in bits:
                if bit is None:
                    continue
                driver = graph.driver.get(netlist.resolve(bit))
                if driver and kind.get(driver[0]) in ("clock", "branch"):
                    continue
                counts[group]["pins"] += 1
                held = False
                while driver and driver[0] is not None and kind.get(driver[0]) not in ("clock", "branch") \
                        and netlist.instances[driver[0]][0].startswith("BUF"):
                    held = held or kind.get(driver[0]) == "hold"
                    driver = graph.driver.get(graph.inputs[driver[0]][0][1])
                counts[group]["held"] += held
    return counts


def read_def_components(path):
    """physical-only cells of a DEF: taps and end caps, and fill"""
    counts = collections.Counter()
    inside = False
    declared = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if master.startswith("TAPCELL"):
                    counts["taps"] += 1
                elif master.startswith(("FILLER", "DECAP")):
                    counts["fill"] += 1
                counts["all"] += 1
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if counts["all"] != declared:
        raise ParseError(f"{path}: {counts['all']} components read, {declared} declared")
    return counts


def synthesis_checks(path, netlist, kind):
    """the counts that synthesis wrote next to its netlist"""
    folder = os.path.dirname(path)
    cells_report = os.path.join(folder, "cells.rpt")
    registers_file = os.path.join(folder, "registers.tsv")
    read = []
    if os.path.exists(cells_report):
        with open(cells_report) as handle:
            match = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells\s*$", handle.read(), re.M)
        if not match:
            raise ParseError(f"{cells_report}: no line of total cells")
        if int(match.group(1)) != len(netlist.instances):
            raise ParseError(f"{cells_report}: {match.group(1)} cells, the netlist has {len(netlist.instances)}")
        read.append(cells_report)
    if os.path.exists(registers_file):
        kept = set()
        with open(registers_file) as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 3:
                    raise ParseError(f"{registers_file}: cannot read {line.strip()!r}")
                if fields[1] == "kept":
                    kept.add(fields[2])
        registers = {name for name, what in kind.items() if what == "register"}
        if kept != registers:
            raise ParseError(f"{registers_file}: {len(kept)} kept registers, the netlist has {len(registers)}"
                             f" ({len(kept ^ registers)} differ)")
        read.append(registers_file)
    return read


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def study(path, level, final):
    netlist = Netlist(path)
    if netlist.top != level:
        raise ParseError(f"{path}: the module is {netlist.top}, not {level}")
    kind, unit = classify(netlist, level, final)
    graph = Graph(netlist)
    attribute(graph, kind, unit, level)
    return netlist, graph, kind, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="routed netlist")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for taps and fill")
    args = parser.parse_args()

    read = []
    synth, _, synth_kind, synth_unit = study(args.synth, args.level, False)
    read.append(args.synth)
    read += synthesis_checks(args.synth, synth, synth_kind)
    final, final_graph, final_kind, final_unit = study(args.final, args.level, True)
    read.append(args.final)
    physical = read_def_components(args.def_file) if args.def_file else None
    if args.def_file:
        read.append(args.def_file)

    def per_unit(kind, unit):
        cells = collections.Counter()
        registers = collections.Counter()
        macros = collections.Counter()
        for name, what in kind.items():
            if what == "macro":
                macros[unit[name]] += 1
            elif name in unit:
                cells[unit[name]] += 1
                if what == "register":
                    registers[unit[name]] += 1
        return cells, registers, macros

    synth_cells, synth_registers, synth_macros = per_unit(synth_kind, synth_unit)
    final_cells, _, final_macros = per_unit(final_kind, final_unit)
    labels = [(label, modules) for label, modules, _ in UNITS[args.level]] + [("other", "")]
    rows = []
    for label, modules in labels:
        macros = max(synth_macros[label], final_macros[label])
        rows.append([label, modules, number(synth_registers[label]), number(synth_cells[label]),
                     number(final_cells[label]), number(macros) if macros else ""])
    rows.append(["all units", "", number(sum(synth_registers.values())), number(sum(synth_cells.values())),
                 number(sum(final_cells.values())), number(sum(synth_macros.values()))])

    print(f"Cells of {args.level}")
    print()
    print("Read: " + ", ".join(read))
    print()
    print(table(["unit", "modules", "registers", "synthesis", "final", "macros"], rows))
    print()

    def count(kind, what):
        return sum(1 for value in kind.values() if value == what)

    rebuilt = sum(1 for name, what in final_kind.items() if what == "rebuilt")
    std_synth = sum(1 for what in synth_kind.values() if what not in ("macro", "physical"))
    std_final = sum(1 for what in final_kind.values() if what not in ("macro", "physical"))
    layout_rows = [["logic and registers of the units", number(sum(synth_cells.values())),
                    number(sum(final_cells.values()))],
                   ["of which rebuilt by timing repair", "", number(rebuilt)],
                   ["tie cells", number(count(synth_kind, "tie")), number(count(final_kind, "tie"))]]
    for key, label, _ in ADDED:
        layout_rows.append([label, number(count(synth_kind, key)), number(count(final_kind, key))])
    layout_rows.append(["other", number(count(synth_kind, "other")), number(count(final_kind, "other"))])
    layout_rows.append(["standard cells in the netlist", number(std_synth), number(std_final)])
    layout_rows.append(["macros", number(count(synth_kind, "macro")), number(count(final_kind, "macro"))])
    if physical:
        layout_rows.append(["taps and end caps (DEF only)", "", number(physical["taps"])])
    print(table(["cells", "synthesis", "final"], layout_rows))
    print()
    if physical:
        print(f"Fill and decap cells in the DEF, not counted: {number(physical['fill'])}")
        print()

    counts = hold_endpoints(final_graph, final, final_kind)
    order = sorted(counts, key=lambda label: (label.startswith("mixed"), -counts[label]["buffers"], label))
    hold_rows = [[label] + [number(counts[label][key]) for key in ("chains", "buffers", "logic", "ported")]
                 for label in order]
    hold_rows.append(["all"] + [number(sum(item[key] for item in counts.values()))
                                for key in ("chains", "buffers", "logic", "ported")])
    print(table(["hold buffers ending on", "chains", "buffers", "through logic", "from an input port"], hold_rows))
    print()

    held = held_macro_inputs(final_graph, final, final_kind)
    print(table(["macro pins", "inputs", "behind hold buffers"],
                [[group, number(held[group]["pins"]), number(held[group]["held"])] for group in sorted(held)]))
    print()

    unknown = sorted(name for name in final_kind if final_unit.get(name) == "other" or final_kind[name] == "other")
    unknown += sorted(name for name in synth_kind if synth_unit.get(name) == "other" or synth_kind[name] == "other")
    if unknown:
        print(f"Counted as other: {len(unknown)}, such as {', '.join(unknown[:5])}")
        print()


if __name__ == "__main__":
    try:
        main()
    except (ParseError, OSError, ValueError) as error:
        print(f"cell_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
