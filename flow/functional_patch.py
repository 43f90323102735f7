#!/usr/bin/env python3
"""Derive a functional patch that brings a routed layout to a newer synthesized netlist."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 128
PATTERNS = WORDS * 64
# A net is matched by its values only where they are neither almost always 0 nor almost
# always 1, since two different rare functions can agree on every random pattern.
MATCH_MIN = 256
HELD_LOW = ("scan_en", "test_mode")
# Scan outputs are tied low in the RTL and driven by the chains in the layout.
INSERTED_OUTPUTS = "scan_out"


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        widths = {}
        for match in re.finditer(r'\n\s*type\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            width = re.search(r"bit_width\s*:\s*(\d+)", block_at(text, match.end() - 1))
            if width:
                widths[match.group(1)] = int(width.group(1))
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cells[name] = parse_cell(body, widths)
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty block")


def parse_cell(body, widths):
    cell = {"inputs": set(), "outputs": {}, "clocks": set(), "sequential": False}
    if re.search(r"\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(", body):
        cell["sequential"] = True
    for match in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
        kind, name = match.group(1), match.group(2)
        group = block_at(body, match.end() - 1)
        top = re.sub(r"\{[^{}]*\}", "", group)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
        if not direction or direction.group(1) == "internal":
            continue
        names = [name]
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", top)
            width = widths.get(bus_type.group(1), 0) if bus_type else 0
            names = [f"{name}[{bit}]" for bit in range(width)]
        function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', "\n" + top)
        for pin in names:
            if direction.group(1) == "input":
                cell["inputs"].add(pin)
                if re.search(r"clock\s*:\s*\"?true", top):
                    cell["clocks"].add(pin)
            else:
                cell["outputs"][pin] = function.group(1) if function else None
    return cell


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONE", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    # Juxtaposition is an AND in Liberty.
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONE", "ZERO"})
    unknown = [name for name in names if name not in inputs]
    if unknown:
        raise ValueError(f"function {text!r} names {unknown}")
    return compile(expression, text, "eval"), names


# NETLISTS
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.places = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "I":
                    self.masters[fields[1]] = fields[2]
                    self.places[fields[1]] = (int(fields[3]), int(fields[4]))
                elif fields[0] == "C":
                    self.pins[fields[1]][fields[2]] = fields[3]
                else:
                    raise ValueError(f"{path}: unparsed line {line!r}")

    def index(self, cells):
        self.drivers.clear()
        self.loads.clear()
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, pins in self.pins.items():
            cell = cells.get(self.masters[inst])
            if cell is None:
                raise ValueError(f"no Liberty cell {self.masters[inst]} for {inst}")
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def take_spares(netlist, prefix):
    """Unused spare cells, whose inputs all hang on spare tie cells, out of the netlist."""
    ties = {inst for inst, master in netlist.masters.items() if inst.startswith(prefix) and "__conb_" in master}
    tie_nets = {net for inst in ties for net in netlist.pins[inst].values()}
    spares = {}
    for inst in list(netlist.masters):
        if not inst.startswith(prefix) or inst in ties:
            continue
        nets = set(netlist.pins[inst].values())
        if nets and all(net in tie_nets for net in nets):
            spares[inst] = (netlist.masters[inst], netlist.places[inst])
    for inst in spares:
        del netlist.masters[inst], netlist.places[inst], netlist.pins[inst]
    # A tie cell's output is free for a constant once its spares are out.
    free_ties = {inst: netlist.places[inst] for inst in ties}
    return spares, free_ties


def register_name(inst):
    # Synthesis names a register after its RTL signal and the kind of flop it inferred, and the
    # kind can change with the logic around it.
    return re.sub(r"\$_[A-Z0-9_]+_$", "", inst)


def is_sequential(cell):
    return cell["sequential"] or any(function is None for function in cell["outputs"].values())


def simulate(netlist, cells, seed_values):
    """Values of every net, with sequential outputs and inputs from seed_values."""
    values = {}
    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    for port, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = zero if port in HELD_LOW else seed_values(("port", port))
    pending = []
    for inst, pins in netlist.pins.items():
        cell = cells[netlist.masters[inst]]
        if is_sequential(cell):
            state = seed_values(("state", register_name(inst)))
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                if function == "IQ":
                    values[pins[pin]] = state
                elif function == "IQN":
                    values[pins[pin]] = ~state
                else:
                    values[pins[pin]] = seed_values(("pin", register_name(inst), pin))
        elif any(pin in pins for pin in cell["outputs"]):
            pending.append(inst)
    compiled = {}
    waiting = defaultdict(list)
    missing = {}
    ready = []
    for inst in pending:
        cell = cells[netlist.masters[inst]]
        inputs = [netlist.pins[inst][pin] for pin in cell["inputs"] if pin in netlist.pins[inst]]
        count = 0
        for net in set(inputs):
            if net not in values:
                if net not in netlist.drivers:
                    values[net] = zero
                    continue
                waiting[net].append(inst)
                count += 1
        missing[inst] = count
        if count == 0:
            ready.append(inst)
    done = 0
    while ready:
        inst = ready.pop()
        done += 1
        master = netlist.masters[inst]
        cell = cells[master]
        pins = netlist.pins[inst]
        scope = {"ONE": one, "ZERO": zero}
        for pin in cell["inputs"]:
            scope[pin] = values.get(pins.get(pin), zero)
        for pin, function in cell["outputs"].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, cell["inputs"])[0]
            result = eval(compiled[key], {}, scope)
            values[pins[pin]] = np.broadcast_to(np.asarray(result, dtype=np.uint64), (WORDS,)).copy()
            for waiter in waiting.pop(pins[pin], []):
                missing[waiter] -= 1
                if missing[waiter] == 0:
                    ready.append(waiter)
    if done != len(pending):
        raise ValueError(f"{len(pending) - done} cells lie on combinational loops")
    return values


def seeded(seed):
    cache = {}

    def values(key):
        if key not in cache:
            digest = int.from_bytes(hashlib.sha256(repr((seed,) + key).encode()).digest()[:8], "little")
            words = np.random.default_rng(digest).bytes(WORDS * 8)
            cache[key] = np.frombuffer(words, dtype=np.uint64).copy()
        return cache[key]
    return values


def ones(value):
    return int(sum(bin(int(word)).count("1") for word in value))


def informative(value):
    return MATCH_MIN <= ones(value) <= PATTERNS - MATCH_MIN


# PATCH
class Side:
    """One revision's layout, its simulated values and its nets by value."""

    def __init__(self, layout, values, cells):
        self.layout = layout
        self.values = values
        self.cells = cells
        self.by_value = defaultdict(list)
        for net, value in values.items():
            if net in layout.drivers and layout.drivers[net][0] != "port":
                self.by_value[value.tobytes()].append(net)

    def root(self, net):
        """The net behind any buffers and inverter pairs that repair put on this one."""
        while True:
            inst, pin = self.layout.drivers[net]
            if inst == "port":
                return net
            master = self.layout.masters[inst]
            source_pin = buffer_input(self.cells, master)
            if source_pin is None and is_inverter(self.cells, master):
                first = self.layout.pins[inst][inverter_input(self.cells, master)]
                driver = self.layout.drivers.get(first)
                if driver and driver[0] != "port" and is_inverter(self.cells, self.layout.masters[driver[0]]):
                    source = self.layout.pins[driver[0]][inverter_input(self.cells, self.layout.masters[driver[0]])]
                else:
                    return net
            elif source_pin is not None:
                source = self.layout.pins[inst][source_pin]
            else:
                return net
            if source not in self.layout.drivers or self.layout.drivers[source][0] == "port":
                return net
            net = source

    def token(self, net):
        """A name for the net that reads alike on every revision: its driver, or its port."""
        inst, pin = self.layout.drivers[net]
        if inst == "port":
            return ("port", pin)
        master = self.layout.masters[inst]
        if is_buffer(self.cells, master):
            source = self.layout.pins[inst][buffer_input(self.cells, master)]
            if source in self.layout.drivers and self.layout.drivers[source][0] == "port":
                return ("behind", self.layout.drivers[source][1])
        return ("drive", inst, pin)

    def net_of(self, token):
        if token[0] == "drive":
            return self.layout.pins[token[1]][token[2]]
        net = self.layout.ports[token[1]][1]
        if token[0] == "port":
            return net
        buffers = [inst for inst, pin in self.layout.loads[net] if inst != "port"]
        return next(self.layout.pins[inst][pin] for inst in buffers
                    for pin in self.cells[self.layout.masters[inst]]["outputs"] if pin in self.layout.pins[inst])

    def tokens(self, value):
        return {self.token(self.root(net)) for net in self.by_value.get(value.tobytes(), ())}


class Patch:
    def __init__(self, sides, reference, cells, reference_values, prefix):
        self.sides = sides
        self.layout = sides[0].layout
        self.reference = reference
        self.cells = cells
        self.reference_values = reference_values
        self.prefix = prefix
        self.realized = {}
        self.new_cells = {}
        self.new_nets = set()
        self.reconnects = []
        self.matched = 0
        self.inverted = 0
        self.new_registers = []
        self.exact = False
        self.leaves = []
        self.scan_links = []

    def choose(self, value):
        """The layout net with these values, among those that every revision has alike."""
        if self.exact or not informative(value):
            return None
        common = set.intersection(*(side.tokens(value) for side in self.sides))
        if not common:
            return None
        return self.sides[0].net_of(min(common))

    def leaf(self, net):
        """The layout net of a sequential output or input port of the reference."""
        inst, pin = self.reference.drivers[net]
        if inst == "port":
            # An input is taken behind its port buffer, where the layout has one.
            chosen = self.choose(self.reference_values[net])
            return chosen if chosen is not None else self.layout.ports[pin][1]
        if inst not in self.counterpart:
            return self.new_register(inst, net)
        inst = self.counterpart[inst]
        self.leaves.append(inst)
        if pin not in self.layout.pins[inst]:
            raise ValueError(f"reference register {inst} pin {pin} has no layout counterpart")
        return self.layout.pins[inst][pin]

    def new_register(self, inst, net):
        """A register that the layout lacks, under its own name, clocked beside its neighbours."""
        master = self.reference.masters[inst]
        cell = self.cells[master]
        connections = {}
        for pin in cell["outputs"]:
            output_net = self.reference.pins[inst].get(pin)
            if output_net is not None:
                new_net = f"{self.prefix}net_{len(self.new_nets)}"
                self.new_nets.add(new_net)
                self.realized[output_net] = new_net
                connections[pin] = new_net
        self.new_cells[inst] = (master, connections)
        self.new_registers.append(inst)
        reached = len(self.leaves)
        for pin in sorted(cell["inputs"] - cell["clocks"]):
            if pin in self.reference.pins[inst]:
                connections[pin] = self.realize(self.reference.pins[inst][pin])
        # The clock comes from the leaf of a register that feeds the new one in the same unit,
        # so that it joins the tree where its logic lies.
        unit = inst.split(".")[0] + "."
        neighbours = sorted(name for name in self.leaves[reached:] if name.startswith(unit))
        if not neighbours:
            raise ValueError(f"no register of {unit} feeds {inst} to take a clock from")
        for pin in sorted(cell["clocks"]):
            connections[pin] = ("clockof", neighbours[0])
        # Where the layout's registers are scan flops, the new one is the scan twin and joins the
        # neighbour's chain just ahead of it.
        scan_master = master.replace("__df", "__sdf", 1)
        neighbour_pins = self.layout.pins[neighbours[0]]
        if "SCD" in neighbour_pins and "SCE" in neighbour_pins and scan_master in self.cells:
            self.new_cells[inst] = (scan_master, connections)
            for pin in ("SCD", "SCE"):
                connections[pin] = ("pinnet", neighbours[0], pin)
            q_pin = next(pin for pin, function in cell["outputs"].items() if function == "IQ")
            self.scan_links.append((neighbours[0], "SCD", connections[q_pin]))
        return self.realized[net]

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        driver = self.reference.drivers.get(net)
        if driver is None:
            raise ValueError(f"reference net {net} has no driver")
        inst, pin = driver
        if inst == "port" or is_sequential(self.cells[self.reference.masters[inst]]):
            result = self.leaf(net)
        else:
            value = self.reference_values[net]
            chosen = self.choose(value)
            inverse = self.choose(~value) if chosen is None else None
            if chosen is not None:
                result = chosen
                self.matched += 1
            elif inverse is not None:
                result = f"{self.prefix}net_{len(self.new_nets)}"
                self.new_nets.add(result)
                name = f"{self.prefix}inv_{len(self.new_cells)}"
                self.new_cells[name] = ("sky130_fd_sc_hd__inv_1", {"A": inverse, "Y": result})
                self.inverted += 1
            else:
                result = f"{self.prefix}net_{len(self.new_nets)}"
                self.new_nets.add(result)
                self.realized[net] = result
                master = self.reference.masters[inst]
                cell = self.cells[master]
                name = f"{self.prefix}{sanitize(inst)}"
                connections = {}
                for input_pin in sorted(cell["inputs"]):
                    if input_pin in self.reference.pins[inst]:
                        connections[input_pin] = self.realize(self.reference.pins[inst][input_pin])
                # A second output is left open where its net is already realized, so that
                # no net gets two drivers.
                for output_pin in cell["outputs"]:
                    output_net = self.reference.pins[inst].get(output_pin)
                    if output_net == net:
                        connections[output_pin] = result
                    elif output_net is not None and output_net not in self.realized:
                        other = f"{self.prefix}net_{len(self.new_nets)}"
                        self.new_nets.add(other)
                        self.realized[output_net] = other
                        connections[output_pin] = other
                self.new_cells[name] = (master, connections)
        self.realized[net] = result
        return result


def buffer_input(cells, master):
    cell = cells[master]
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values()))
    pin = next(iter(cell["inputs"]))
    return pin if function is not None and bare(function) == pin else None


def is_buffer(cells, master):
    return buffer_input(cells, master) is not None


def inverter_input(cells, master):
    cell = cells[master]
    if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = next(iter(cell["outputs"].values()))
    pin = next(iter(cell["inputs"]))
    return pin if function is not None and bare(function) == "!" + pin else None


def is_inverter(cells, master):
    return inverter_input(cells, master) is not None


def bare(function):
    return re.sub(r"[\s()]", "", function)


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def endpoints(netlist, cells):
    found = []
    for inst, pins in netlist.pins.items():
        cell = cells[netlist.masters[inst]]
        if is_sequential(cell):
            for pin in sorted(cell["inputs"] - cell["clocks"]):
                if pin in pins:
                    found.append((inst, pin))
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not port.startswith(INSERTED_OUTPUTS):
            found.append(("port", port))
    return found


def sweep(layout, cells, reconnects, new_cells):
    """Cells that drive nothing once the endpoints take their new nets."""
    loads = defaultdict(set)
    for net, sinks in layout.loads.items():
        loads[net] = set(sinks)
    for inst, pin, net in reconnects:
        old = layout.pins[inst][pin] if inst != "port" else layout.ports[pin][1]
        loads[old].discard((inst, pin))
    for name, (master, connections) in new_cells.items():
        for pin, net in connections.items():
            if isinstance(net, tuple) and net[0] == "pinnet":
                net = layout.pins[net[1]][net[2]]
            if pin in cells[master]["inputs"]:
                loads[net].add((name, pin))
    removed = set()
    queue = []
    for inst, pin, net in reconnects:
        old = layout.pins[inst][pin]
        if old in layout.drivers and layout.drivers[old][0] != "port":
            queue.append(layout.drivers[old][0])
    while queue:
        inst = queue.pop()
        if inst in removed:
            continue
        cell = cells[layout.masters[inst]]
        outputs = [layout.pins[inst][pin] for pin in cell["outputs"] if pin in layout.pins[inst]]
        if not outputs or is_sequential(cell) or layout.masters[inst].startswith("sky130_fd_sc_hd__conb"):
            continue
        if any(loads[net] for net in outputs):
            continue
        removed.add(inst)
        for pin in cell["inputs"]:
            net = layout.pins[inst].get(pin)
            if net is not None:
                loads[net].discard((inst, pin))
                if not loads[net] and net in layout.drivers and layout.drivers[net][0] != "port":
                    queue.append(layout.drivers[net][0])
    dead_nets = set()
    for inst in removed:
        for pin, net in layout.pins[inst].items():
            if pin in cells[layout.masters[inst]]["outputs"]:
                dead_nets.add(net)
    return removed, dead_nets


def placements(layout, new_cells):
    """Each new cell at the mean place of the cells it connects to."""
    members = defaultdict(list)
    for inst, pins in layout.pins.items():
        for net in pins.values():
            members[net].append(inst)
    places = {}
    for _ in range(6):
        for name, (master, connections) in sorted(new_cells.items()):
            points = []
            for net in connections.values():
                points += [layout.places[inst] for inst in members.get(net, [])]
                points += [places[other] for other, (_, c) in new_cells.items()
                           if other != name and other in places and net in c.values()]
            if points:
                places[name] = (int(sum(p[0] for p in points) / len(points)), int(sum(p[1] for p in points) / len(points)))
    return places


# SPARE MAPPING
def verilog_expression(function, pins, names):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression)
    expression = re.sub(r"\b1\b", "1'b1", expression)
    expression = re.sub(r"\b0\b", "1'b0", expression)
    return re.sub(r"[A-Za-z_]\w*", lambda match: names[pins[match.group(0)]] if match.group(0) in pins else match.group(0), expression)


def cone_module(new_cells, registers, cells, consumed):
    """The patch's gates as a module whose ports are the nets round them."""
    produced = {}
    for name, (master, connections) in new_cells.items():
        if name in registers:
            continue
        for pin in cells[master]["outputs"]:
            if pin in connections:
                produced[connections[pin]] = name
    names = {}
    inputs = []

    def name_of(net):
        if net not in names:
            names[net] = f"n{len(names)}"
            if net not in produced:
                inputs.append(net)
        return names[net]

    body = []
    for name, (master, connections) in sorted(new_cells.items()):
        if name in registers:
            continue
        pins = {pin: net for pin, net in connections.items()}
        for pin in sorted(pins):
            name_of(pins[pin])
        for pin, function in sorted(cells[master]["outputs"].items()):
            if pin in pins:
                body.append(f"  assign {names[pins[pin]]} = {verilog_expression(function, pins, names)};")
    outputs = sorted({net for net in consumed if net in produced}, key=lambda net: names[net])
    ports = [f"input {names[net]}" for net in inputs] + [f"output {names[net]}" for net in outputs]
    text = "module cone(\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"
    return text, names, inputs, outputs


def read_mapped(path):
    """Cells of a mapped Verilog module: {instance: (master, {pin: net})}, and its assigns."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    mapped = {}
    for match in re.finditer(r"\b(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^\s()]+)\s*\)", match.group(3)))
        mapped[match.group(2)] = (match.group(1), pins)
    assigns = dict(re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    return mapped, assigns


def assign_spares(wanted, inventory, sides_places):
    """Each mapped cell to the free spare of its master nearest its place in every revision."""
    taken = {}
    shortages = defaultdict(list)
    order = sorted(wanted, key=lambda name: (wanted[name][0], name))
    for name in order:
        master, targets = wanted[name]
        best = None
        for spare, (spare_master, _) in inventory.items():
            if spare_master != master or spare in taken.values():
                continue
            cost = sum(abs(places[spare][0] - target[0]) + abs(places[spare][1] - target[1])
                       for places, target in zip(sides_places, targets))
            if best is None or cost < best[0]:
                best = (cost, spare)
        if best is None:
            shortages[master].append((name, targets[0]))
        else:
            taken[name] = best[1]
    return taken, shortages


def refine(wanted, taken, inventory, spare_places, fixed, new_nets):
    """Swap cells between spares of their master while the wire that they need gets shorter.

    A cell on a net of the layout joins it at its nearest pin; a net of the patch spans its cells
    and the pins that it will drive."""
    on_net = defaultdict(set)
    for name, (_, connections) in wanted.items():
        for net in connections.values():
            on_net[net].add(name)

    def net_cost(net, places):
        total = 0
        for index, points in enumerate(fixed):
            movable = [places[name][index] for name in on_net[net]]
            anchors = points.get(net, [])
            if net in new_nets or not anchors:
                every = movable + anchors
                if len(every) > 1:
                    total += (max(p[0] for p in every) - min(p[0] for p in every) +
                              max(p[1] for p in every) - min(p[1] for p in every))
            else:
                total += sum(min(abs(p[0] - a[0]) + abs(p[1] - a[1]) for a in anchors) for p in movable)
        return total

    def place_of(spare):
        return [places[spare] for places in spare_places]

    places = {name: place_of(spare) for name, spare in taken.items()}
    holder = {spare: name for name, spare in taken.items()}
    for _ in range(20):
        improved = False
        for name in sorted(wanted):
            master = wanted[name][0]
            nets = set(wanted[name][1].values())
            best = (0, None)
            for spare, (spare_master, _) in sorted(inventory.items()):
                if spare_master != master or spare == taken[name]:
                    continue
                other = holder.get(spare)
                touched = nets | (set(wanted[other][1].values()) if other else set())
                before = sum(net_cost(net, places) for net in touched)
                trial = dict(places)
                trial[name] = place_of(spare)
                if other:
                    trial[other] = place_of(taken[name])
                gain = before - sum(net_cost(net, trial) for net in touched)
                if gain > best[0]:
                    best = (gain, spare)
            if best[1] is not None:
                spare = best[1]
                other = holder.get(spare)
                old = taken[name]
                taken[name], holder[spare] = spare, name
                places[name] = place_of(spare)
                if other:
                    taken[other], holder[old] = old, other
                    places[other] = place_of(old)
                else:
                    del holder[old]
                improved = True
        if not improved:
            break
    return taken


def tcl_name(name):
    return "{" + name + "}"


def map_cone(args, patch, sides, cells, reconnects, masters):
    """Map the patch's gates again by synthesis, timed on every revision.

    Returns the mapped cells, the patch net of each mapped net name, and the patch net that a
    net of the patch stands for once the mapping has passed some outputs on from others."""
    layout = sides[0].layout
    prefix = args.prefix
    registers = set(patch.new_registers)
    consumed = {net for _, _, net in reconnects if not isinstance(net, tuple)}
    for name in registers:
        consumed |= {net for net in patch.new_cells[name][1].values() if not isinstance(net, tuple)}
    text, names, inputs, outputs = cone_module(patch.new_cells, registers, cells, consumed)
    cone_rtl = f"{args.work}/cone.v"
    cone_netlist = f"{args.work}/cone_mapped.v"
    cone_ports = f"{args.work}/cone_ports.tsv"
    cone_sdc = f"{args.work}/cone.sdc"
    with open(cone_rtl, "w") as out:
        out.write(text)

    # CONE TIMING
    # The cone is mapped for the arrival times of the nets that it reads and the required times
    # of the pins that it drives, the latest and earliest of every revision, so that all revisions
    # take the same cells.
    endpoints = defaultdict(list)
    for inst, pin, net in reconnects:
        if not isinstance(net, tuple) and inst in layout.pins:
            endpoints[net].append(f"{inst}/{pin}")
    with open(cone_ports, "w") as out:
        for net in inputs:
            if net in layout.drivers:
                token = sides[0].token(net)
                out.write(f"input\t{names[net]}\t" + "\t".join(side.net_of(token) for side in sides) + "\n")
        for net in outputs:
            if endpoints.get(net):
                out.write(f"output\t{names[net]}\t" + "\t".join(" ".join(endpoints[net]) for _ in sides) + "\n")
    arrivals = defaultdict(list)
    requireds = defaultdict(list)
    periods = set()
    for index, command in enumerate(args.timing_command):
        timing = f"{args.work}/cone_timing_{index}.tsv"
        environment = dict(os.environ, CONE_PORTS=cone_ports, CONE_TIMING=timing, CONE_SIDE=str(index))
        if subprocess.run(command, shell=True, env=environment).returncode != 0 or not os.path.exists(timing):
            sys.exit(f"FAIL cone: timing the cone on revision {index} failed ({command})")
        for line in open(timing):
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "period":
                periods.add(float(fields[0]))
            elif kind == "input":
                arrivals[fields[0]].append(float(fields[1]))
            elif kind == "output":
                requireds[fields[0]].append(float(fields[1]))
            else:
                sys.exit(f"FAIL cone: {timing}: unparsed line {line!r}")
    if len(periods) != 1:
        sys.exit(f"FAIL cone: the revisions' clocks differ: {sorted(periods)}")
    period = periods.pop()
    with open(cone_sdc, "w") as out:
        out.write(f"create_clock -name clk -period {period}\n")
        out.write(f"set_clock_uncertainty {args.cone_margin} [get_clocks clk]\n")
        for port, times in sorted(arrivals.items()):
            out.write(f"set_input_delay {max(times):.3f} -clock clk [get_ports {port}]\n")
        for port, times in sorted(requireds.items()):
            out.write(f"set_output_delay {period - min(times):.3f} -clock clk [get_ports {port}]\n")

    environment = dict(os.environ, CONE_RTL=cone_rtl, CONE_SDC=cone_sdc, CONE_NETLIST=cone_netlist,
                       SPARE_MASTERS=" ".join(masters))
    if subprocess.run(args.map_command, shell=True, env=environment).returncode != 0 or not os.path.exists(cone_netlist):
        sys.exit(f"FAIL cone: mapping the cone onto the spare masters failed ({args.map_command})")
    mapped, assigns = read_mapped(cone_netlist)
    by_name = {name: net for net, name in names.items()}

    # NETS
    # Ports of the mapped module are the patch's own nets; its wires become new ones.
    nets = {}

    def net_for(name):
        if name in by_name:
            return by_name[name]
        if name in assigns:
            return net_for(assigns[name])
        if name not in nets:
            nets[name] = f"{prefix}net_m{len(nets)}"
        return nets[name]

    # An output that the mapped module passes on from another port is that port's net.
    aliases = {}
    for target, source in assigns.items():
        if target in by_name and (source in by_name or source in assigns):
            aliases[by_name[target]] = net_for(source)

    def final(net):
        while net in aliases:
            net = aliases[net]
        return net

    return mapped, net_for, final, registers


def remap(args, patch, sides, cells, reconnects):
    """Put the cone mapped again, for the layout's own arrival and required times, in place of the
    cells copied from synthesis."""
    layout = sides[0].layout
    mapped, net_for, final, registers = map_cone(args, patch, sides, cells, reconnects, [])
    new_cells = {}
    for name in registers:
        master, connections = patch.new_cells[name]
        new_cells[name] = (master, {pin: net if isinstance(net, tuple) else final(net) for pin, net in connections.items()})
    for inst, (master, pins) in sorted(mapped.items()):
        new_cells[f"{args.prefix}cone_{sanitize(inst)}"] = (master, {pin: final(net_for(net)) for pin, net in pins.items()})
    patch.new_cells = new_cells
    patch.new_nets = {net for _, connections in new_cells.values() for net in connections.values()
                      if not isinstance(net, tuple) and net not in layout.drivers}
    patch.scan_links = [(inst, pin, final(net)) for inst, pin, net in patch.scan_links]
    return [(inst, pin, net if isinstance(net, tuple) else final(net)) for inst, pin, net in reconnects]


def spare_patch(args, patch, sides, cells, reconnects, removed, inventories, ties):
    """Write the patch as new wiring of spare cells, or the cells that the spares lack."""
    layout = sides[0].layout
    masters = sorted({master for master, _ in inventories[0].values()} | {"sky130_fd_sc_hd__conb_1"})
    mapped, net_for, final, registers = map_cone(args, patch, sides, cells, reconnects, masters)

    wanted = {}
    constants = {}
    for inst, (master, pins) in sorted(mapped.items()):
        connections = {pin: final(net_for(net)) for pin, net in pins.items()}
        if "__conb_" in master:
            for pin, net in connections.items():
                constants[net] = pin
            continue
        wanted[f"cell:{inst}"] = (master, connections)
    for name in sorted(registers):
        master, connections = patch.new_cells[name]
        family = re.sub(r"_\d+$", "", master)
        spare_master = next((m for m in masters if re.sub(r"_\d+$", "", m) == family), master)
        wanted[f"register:{name}"] = (spare_master, {pin: final(net) if not isinstance(net, tuple) else net
                                                     for pin, net in connections.items()})
    used_nets = {net for _, connections in wanted.values() for net in connections.values() if not isinstance(net, tuple)}
    used_nets |= {final(net) for _, _, net in reconnects if not isinstance(net, tuple)}
    new_nets = {net for net in used_nets if net not in layout.drivers and net not in constants}

    # PLACES
    # Each cell aims at the mean place of the cells on its nets, in every revision.
    def members(side, net):
        if isinstance(net, tuple):
            return [side.layout.places[net[1]]] if net[1] in side.layout.places else []
        if net in new_nets or net in constants:
            return []
        layout_net = side.net_of(sides[0].token(net))
        found = []
        driver = side.layout.drivers.get(layout_net)
        if driver and driver[0] != "port":
            found.append(side.layout.places[driver[0]])
        found += [side.layout.places[inst] for inst, _ in side.layout.loads.get(layout_net, []) if inst != "port"][:16]
        return found

    sinks = defaultdict(list)
    for inst, pin, net in reconnects:
        if not isinstance(net, tuple):
            sinks[final(net)].append(inst)
    targets = {}
    for _ in range(8):
        for name, (master, connections) in sorted(wanted.items()):
            per_side = []
            for index, side in enumerate(sides):
                points = []
                for net in connections.values():
                    points += members(side, net)
                    if not isinstance(net, tuple):
                        points += [side.layout.places[inst] for inst in sinks.get(net, []) if inst in side.layout.places]
                        points += [targets[other][index] for other, (_, c) in wanted.items()
                                   if other != name and other in targets and net in c.values()]
                if not points:
                    points = [(0, 0)]
                per_side.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
            targets[name] = per_side
    request = {name: (master, targets[name]) for name, (master, _) in wanted.items()}
    spare_places = [dict((k, v[1]) for k, v in inv.items()) for inv in inventories]
    taken, shortages = assign_spares(request, inventories[0], spare_places)
    if not shortages:
        fixed = [{net: members(side, net) for _, connections in wanted.values() for net in connections.values()
                  if not isinstance(net, tuple)} for side in sides]
        for index, side in enumerate(sides):
            for net, insts in sinks.items():
                fixed[index][net] = fixed[index].get(net, []) + [side.layout.places[inst] for inst in insts
                                                                  if inst in side.layout.places]
            for name, (_, connections) in wanted.items():
                for net in connections.values():
                    if isinstance(net, tuple):
                        fixed[index][net] = members(side, net)
        taken = refine(wanted, taken, inventories[0], spare_places, fixed, new_nets)

    # SUMMARY
    counts = defaultdict(int)
    for name, (master, _) in wanted.items():
        counts[master] += 1
    with open(args.summary, "w") as out:
        out.write(f"patterns\t{PATTERNS}\n")
        out.write(f"endpoints changed\t{len(reconnects) - len(patch.scan_links)}\n")
        out.write(f"cone cells before mapping\t{len(patch.new_cells) - len(registers)}\n")
        out.write(f"spare cells wanted\t{len(wanted)}\n")
        out.write(f"spare cells taken\t{len(taken)}\n")
        out.write(f"registers added\t{len(registers)}\n")
        out.write(f"constants\t{len(constants)}\n")
        out.write(f"cells left without loads\t{len(removed)}\n")
        for master in sorted(counts):
            free = sum(1 for m, _ in inventories[0].values() if m == master)
            out.write(f"master\t{master}\twanted {counts[master]}\tfree {free}\n")
        for master, missing in sorted(shortages.items()):
            for name, (x, y) in missing:
                out.write(f"short\t{master}\t{name}\t{x / 1000:.1f}\t{y / 1000:.1f}\n")
        for name, spare in sorted(taken.items()):
            target = targets[name][0]
            place = inventories[0][spare][1]
            out.write(f"taken\t{name}\t{spare}\t{(abs(place[0] - target[0]) + abs(place[1] - target[1])) / 1000:.1f}\n")
        for inst in sorted(removed):
            out.write(f"left\t{inst}\t{layout.masters[inst]}\n")
    if shortages:
        sys.exit("FAIL spares: the spares lack " + ", ".join(f"{len(v)} {k}" for k, v in sorted(shortages.items())))

    # CONSTANTS
    # A constant takes the nearest spare tie cell: its low output is the group's tie net, and its
    # high output is free.
    tie_nets = {}
    for net, pin in constants.items():
        users = [targets[name][0] for name, (_, c) in wanted.items() if net in c.values()]
        x = sum(p[0] for p in users) / max(len(users), 1)
        y = sum(p[1] for p in users) / max(len(users), 1)
        tie = min(ties, key=lambda t: abs(ties[t][0] - x) + abs(ties[t][1] - y))
        if pin == "HI":
            tie_nets[net] = ("tie_high", tie)
            new_nets.add(net)
        else:
            tie_nets[net] = ("drive", tie, "LO")

    def reference_to(net):
        if isinstance(net, tuple):
            return "{" + " ".join([net[0], tcl_name(net[1])] + list(net[2:])) + "}"
        if net in tie_nets and tie_nets[net][0] == "drive":
            return f"{{drive {tcl_name(tie_nets[net][1])} LO}}"
        if net in new_nets:
            return f"{{new {tcl_name(net)}}}"
        token = sides[0].token(net)
        if token[0] == "drive":
            return f"{{drive {tcl_name(token[1])} {token[2]}}}"
        return f"{{{token[0]} {tcl_name(token[1])}}}"

    with open(args.patch, "w") as out:
        out.write("# Generated by flow/functional_patch.py.\n")
        for net in sorted(new_nets):
            out.write(f"functional_net {tcl_name(net)}\n")
        for net, entry in sorted(tie_nets.items()):
            if entry[0] == "tie_high":
                out.write(f"functional_connect {tcl_name(entry[1])} HI {reference_to(net)}\n")
        for name, (master, connections) in sorted(wanted.items()):
            spare = taken[name]
            out.write(f"spare_take {tcl_name(spare)} {tcl_name(name.split(':', 1)[1])}\n")
            for pin, net in sorted(connections.items()):
                out.write(f"functional_connect {tcl_name(spare)} {pin} {reference_to(net)}\n")
        for inst, pin, net in reconnects:
            out.write(f"functional_connect {tcl_name(inst)} {pin} {reference_to(final(net) if not isinstance(net, tuple) else net)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--also", nargs="*", default=[], help="the other revisions' layouts, which take the same patch")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--prefix", default="feco_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--spares", help="name prefix of the unused spare cells, which the comparison leaves out; "
                        "with --map-command the patch is mapped onto them")
    parser.add_argument("--map-command", help="maps $CONE_RTL onto $SPARE_MASTERS into $CONE_NETLIST")
    parser.add_argument("--work", help="folder for the cone and its mapped netlist")
    parser.add_argument("--timing-command", nargs="*", default=[],
                        help="for each revision in turn, writes $CONE_TIMING for the ports in $CONE_PORTS")
    parser.add_argument("--cone-margin", type=float, default=0.0, help="ns kept for the wires to and in the cone")
    parser.add_argument("--exact", nargs="*", default=[],
                        help="units whose registers' data inputs all take the new cones, matching no net by value")
    parser.add_argument("--remap", action="store_true", help="put the cone mapped again in place of the copied cells")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    layout = Netlist(args.layout)
    reference = Netlist(args.reference)
    inventories = []
    ties = {}
    if args.spares:
        inventory, ties = take_spares(layout, args.spares)
        inventories.append(inventory)
    layout.index(cells)
    reference.index(cells)

    # SEQUENTIAL CELLS
    reference_state = {register_name(inst): inst for inst in reference.pins if is_sequential(cells[reference.masters[inst]])}
    layout_state = {register_name(inst): inst for inst in layout.pins if is_sequential(cells[layout.masters[inst]])}
    if len(reference_state) != len([i for i in reference.pins if is_sequential(cells[reference.masters[i]])]) or \
            len(layout_state) != len([i for i in layout.pins if is_sequential(cells[layout.masters[i]])]):
        sys.exit("two registers share a name once the flop kind is taken off")
    if set(layout_state) - set(reference_state):
        only_layout = sorted(set(layout_state) - set(reference_state))[:10]
        sys.exit(f"registers of the layout that the reference lacks: {only_layout}")
    if set(reference.ports) != set(layout.ports):
        sys.exit("ports differ")

    values = seeded(args.seed)
    reference_values = simulate(reference, cells, values)
    layout_values = simulate(layout, cells, values)

    # CHANGED ENDPOINTS
    changed = []
    counterpart = {reference_state[key]: layout_state[key] for key in reference_state if key in layout_state}
    for reference_inst, pin in endpoints(reference, cells):
        if reference_inst != "port" and reference_inst not in counterpart:
            continue
        inst = counterpart.get(reference_inst, reference_inst)
        reference_net = reference.ports[pin][1] if inst == "port" else reference.pins[reference_inst][pin]
        if inst == "port":
            layout_net = layout.ports[pin][1]
        elif pin not in layout.pins[inst]:
            sys.exit(f"layout {inst} has no pin {pin}")
        else:
            layout_net = layout.pins[inst][pin]
        forced = inst != "port" and inst.startswith(tuple(args.exact)) and (
            pin == "D" or cells[layout.masters[inst]]["sequential"] is False)
        if forced or not np.array_equal(reference_values[reference_net], layout_values[layout_net]):
            changed.append((inst, pin, reference_net))
    if not changed:
        sys.exit("the layout already matches the reference on every endpoint")

    sides = [Side(layout, layout_values, cells)]
    for path in args.also:
        other = Netlist(path)
        if args.spares:
            other_inventory, _ = take_spares(other, args.spares)
            if {k: v[0] for k, v in other_inventory.items()} != {k: v[0] for k, v in inventories[0].items()}:
                sys.exit(f"{path} has other spares than {args.layout}")
            inventories.append(other_inventory)
        other.index(cells)
        if {register_name(inst) for inst in other.pins if is_sequential(cells[other.masters[inst]])} != set(layout_state):
            sys.exit(f"{path} has other registers than {args.layout}")
        sides.append(Side(other, simulate(other, cells, values), cells))
    patch = Patch(sides, reference, cells, reference_values, args.prefix)
    patch.exact = bool(args.exact)
    patch.counterpart = counterpart
    reconnects = []
    for inst, pin, reference_net in changed:
        if inst == "port":
            sys.exit(f"output port {pin} changed, which the patch does not handle")
        reconnects.append((inst, pin, patch.realize(reference_net)))
    reconnects += patch.scan_links
    if args.remap:
        reconnects = remap(args, patch, sides, cells, reconnects)
    removed, dead_nets = sweep(layout, cells, reconnects, patch.new_cells)

    # An earlier ECO's cells and nets may already carry the prefix.
    layout_nets = {net for pins in layout.pins.values() for net in pins.values()} | set(layout.drivers)
    taken_names = sorted((set(patch.new_cells) & set(layout.masters)) | (patch.new_nets & layout_nets))
    if taken_names:
        sys.exit(f"FAIL patch: {len(taken_names)} new names are already in the layout, first {taken_names[0]}; "
                 f"choose another --prefix than {args.prefix}")
    if args.spares and args.map_command and not args.remap:
        spare_patch(args, patch, sides, cells, reconnects, removed, inventories, ties)
        return
    places = placements(layout, patch.new_cells)

    # PATCH SCRIPT
    # Existing nets are named by their driver, so that the same patch reads alike on both
    # revisions, whose buffers and net names differ.
    def reference_to(net):
        if isinstance(net, tuple):
            return "{" + " ".join([net[0], tcl_name(net[1])] + list(net[2:])) + "}"
        if net in patch.new_nets:
            return f"{{new {tcl_name(net)}}}"
        token = sides[0].token(net)
        if token[0] == "drive":
            return f"{{drive {tcl_name(token[1])} {token[2]}}}"
        return f"{{{token[0]} {tcl_name(token[1])}}}"

    with open(args.patch, "w") as out:
        out.write("# Generated by flow/functional_patch.py.\n")
        for net in sorted(patch.new_nets):
            out.write(f"functional_net {tcl_name(net)}\n")
        for name, (master, connections) in sorted(patch.new_cells.items()):
            out.write(f"functional_add {tcl_name(name)} {master} {{")
            out.write(" ".join(f"{pin} {reference_to(net)}" for pin, net in sorted(connections.items())))
            out.write("}\n")
        for inst, pin, net in reconnects:
            out.write(f"functional_connect {tcl_name(inst)} {pin} {reference_to(net)}\n")
        for inst in sorted(removed):
            out.write(f"functional_remove {tcl_name(inst)}\n")
        for net in sorted(dead_nets):
            out.write(f"functional_drop_net {tcl_name(net)}\n")
        for name in sorted(patch.new_cells):
            x, y = places.get(name, (0, 0))
            out.write(f"functional_place {tcl_name(name)} {x} {y}\n")

    # SUMMARY
    with open(args.summary, "w") as out:
        out.write(f"patterns\t{PATTERNS}\n")
        out.write(f"endpoints changed\t{len(changed)}\n")
        out.write(f"cells added\t{len(patch.new_cells)}\n")
        out.write(f"cells removed\t{len(removed)}\n")
        out.write(f"nets matched\t{patch.matched}\n")
        out.write(f"nets matched inverted\t{patch.inverted}\n")
        out.write(f"registers added\t{len(patch.new_registers)}\n")
        for name in patch.new_registers:
            out.write(f"register\t{name}\t{patch.new_cells[name][0]}\n")
        for inst, pin, reference_net in changed:
            out.write(f"endpoint\t{inst}/{pin}\n")
        for name, (master, connections) in sorted(patch.new_cells.items()):
            out.write(f"added\t{name}\t{master}\t" + " ".join(f"{p}={reference_to(n)}" for p, n in sorted(connections.items())) + "\n")
        for inst in sorted(removed):
            kind = "removed buffer" if is_buffer(cells, layout.masters[inst]) else "removed"
            out.write(f"{kind}\t{inst}\t{layout.masters[inst]}\n")


if __name__ == "__main__":
    main()
