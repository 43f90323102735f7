#!/usr/bin/env python3
import argparse
import re
import sys


class TraceError(Exception):
    pass


# LIBERTY
def read_liberty(path):
    """Pin directions and output functions of every cell, and whether it is a flip-flop."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\n", "", text)
    cells = {}
    stack = []
    token = re.compile(r'([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*)\s*;')
    for match in token.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell" and len(stack) == 2:
                cells[stack[-1][1]] = {"pins": {}, "flop": False}
            elif group == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"][stack[-1][1]] = {"direction": None, "function": None}
            elif group == "ff" and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["flop"] = True
        elif attribute:
            if len(stack) == 3 and stack[2][0] == "pin" and attribute in ("direction", "function"):
                cells[stack[1][1]]["pins"][stack[2][1]][attribute] = value.strip().strip('"')
        elif stack:
            stack.pop()
    if stack:
        raise TraceError(f"{path}: unbalanced braces")
    return cells


def classify(cells):
    """Cells that pass one input to one output, with their inversion."""
    passing = {}
    for name, cell in cells.items():
        inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        outputs = [(p, d["function"]) for p, d in cell["pins"].items() if d["direction"] == "output"]
        if cell["flop"] or len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
            continue
        function = outputs[0][1].replace(" ", "").strip("()")
        if function == inputs[0]:
            passing[name] = (inputs[0], 0)
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            passing[name] = (inputs[0], 1)
    return passing


# NETLIST
def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text.replace(" ", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = re.split(r";", text)
    instances = {}
    assigns = {}
    ports = {}
    head = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*$", statement)
            if not match:
                raise TraceError(f"unparsed port declaration: {statement.strip()}")
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = direction
        elif words[0] == "assign":
            match = re.match(r"\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement + " ")
            if not match:
                raise TraceError(f"unparsed assign: {statement.strip()}")
            assigns[net_name(match.group(1))] = net_name(match.group(2))
        elif words[0] in ("module", "endmodule", "wire") or words[0].startswith("endmodule"):
            continue
        else:
            match = head.match(statement)
            if not match:
                raise TraceError(f"unparsed statement: {' '.join(words)[:120]}")
            cell, name, body = match.groups()
            connections = {p: net_name(n) for p, n in pin.findall(body + " ")}
            instances[net_name(name)] = (cell, connections)
    return instances, assigns, ports


# CHAINS
def trace(args):
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    passing = classify(cells)
    instances, assigns, ports = read_netlist(args.netlist)

    drivers = {}
    for name, (cell, connections) in instances.items():
        if cell not in cells:
            if connections:
                raise TraceError(f"{name}: cell {cell} is in no Liberty file")
            continue
        for pin_name, net in connections.items():
            if cells[cell]["pins"].get(pin_name, {}).get("direction") == "output" and net:
                if net in drivers:
                    raise TraceError(f"net {net} has several drivers")
                drivers[net] = (name, pin_name)

    # SPARES
    # A cell named spare_* is unused while every input is on a net that a tie cell alone drives
    # and its outputs drive nothing but unused spares (a group's tie cell drives its own spares).
    # spare_use names the first connection that breaks this, and inputs are read before outputs,
    # so that only a tie cell's loads are looked at.
    ties = {n for n, cell in cells.items()
            if any(p["direction"] == "output" for p in cell["pins"].values())
            and all(p["direction"] == "output" and p["function"] in ("0", "1") for p in cell["pins"].values())}
    loads = {}
    for name, (cell, connections) in instances.items():
        for pin_name, net in connections.items():
            if net and cell in cells and cells[cell]["pins"].get(pin_name, {}).get("direction") == "input":
                loads.setdefault(net, []).append(name)
    read_by_assign = set(assigns.values())

    def spare_use(name):
        cell, connections = instances[name]
        pins = cells[cell]["pins"]
        for pin_name in [p for p, d in pins.items() if d["direction"] == "input"]:
            net = connections.get(pin_name, "")
            if not net:
                return f"{pin_name} is open"
            if net in assigns or net not in drivers or instances[drivers[net][0]][0] not in ties:
                return f"{pin_name} is on {net}"
        for pin_name in [p for p, d in pins.items() if d["direction"] == "output"]:
            net = connections.get(pin_name, "")
            if not net:
                continue
            if ports.get(net) == "output" or net in read_by_assign:
                return f"{pin_name} drives {net}"
            for other in loads.get(net, []):
                if not other.startswith("spare_") or spare_use(other):
                    return f"{pin_name} drives {net}"
        return ""

    flops = [n for n, (c, _) in instances.items() if c in cells and cells[c]["flop"]]
    spare_flops = []
    used_spares = {}
    for name in flops:
        if name.startswith("spare_"):
            use = spare_use(name)
            if use:
                used_spares[name] = use
            else:
                spare_flops.append(name)
    unused = set(spare_flops)
    flops = [n for n in flops if n not in unused]
    scan_flops = [n for n in flops if "SCD" in cells[instances[n][0]]["pins"]]
    plain_flops = [n for n in flops if "SCD" not in cells[instances[n][0]]["pins"]]
    if plain_flops:
        raise TraceError(f"{len(plain_flops)} flip-flops have no scan input, first {plain_flops[0]}")

    def source_of(net, where):
        """Walk back through buffers and inverters to a scan flop's output or a scan input."""
        inverted = 0
        for _ in range(10000):
            if net in assigns:
                net = assigns[net]
                continue
            if ports.get(net) == "input":
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise TraceError(f"{where} comes from input {net}")
                return ("in", int(match.group(1))), inverted
            if net not in drivers:
                raise TraceError(f"{where} is tied or undriven ({net})")
            name, pin_name = drivers[net]
            cell, connections = instances[name]
            if cell in passing:
                input_pin, inverts = passing[cell]
                inverted ^= inverts
                net = connections.get(input_pin, "")
            elif name in flop_set and pin_name in ("Q", "Q_N"):
                return ("flop", name), inverted ^ (pin_name == "Q_N")
            else:
                raise TraceError(f"{where} passes through {name} ({cell}), which is not a buffer or inverter")
        raise TraceError(f"{where} loops through buffers")

    flop_set = set(scan_flops)
    successor = {}
    for flop in scan_flops:
        cell, connections = instances[flop]
        try:
            source, inverted = source_of(connections.get("SCD", ""), f"SCD of {flop}")
        except TraceError as error:
            if flop in used_spares:
                raise TraceError(f"spare {flop} is in use ({used_spares[flop]}) but in no chain: {error}")
            raise
        if source in successor:
            raise TraceError(f"{source[1]} feeds the scan inputs of {successor[source][0]} and {flop}")
        successor[source] = (flop, inverted)

    chains = []
    visited = set()
    for chain in range(args.chains):
        out_net = f"scan_out[{chain}]"
        if ports.get(out_net) != "output":
            raise TraceError(f"the netlist has no output {out_net}")
        last, out_inverted = source_of(out_net, out_net)
        node = ("in", chain)
        length = 0
        inverted = 0
        while node in successor:
            flop, step_inverted = successor[node]
            if flop in visited:
                raise TraceError(f"chain {chain} meets {flop} a second time")
            visited.add(flop)
            inverted ^= step_inverted
            length += 1
            node = ("flop", flop)
        if node != last:
            raise TraceError(f"chain {chain} ends at {node[1]}, but {out_net} comes from {last[1]}")
        if length == 0:
            raise TraceError(f"chain {chain} holds no flip-flop")
        chains.append((length, inverted ^ out_inverted))

    left = flop_set - visited
    used_left = sorted(left & used_spares.keys())
    if used_left:
        raise TraceError(f"spare {used_left[0]} is in use ({used_spares[used_left[0]]}) but in no chain")
    if left:
        raise TraceError(f"{len(left)} scan flops are in no chain, first {sorted(left)[0]}")
    return chains, len(scan_flops), sorted(spare_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        chains, flops, spares = trace(args)
    except TraceError as error:
        print(f"SCAN TRACE FAIL {error}")
        return 1

    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    for chain, (length, inverted) in enumerate(chains):
        print(f"chain {chain:2d} length {length} {'inverting' if inverted else 'non-inverting'}")
    for spare in spares:
        print(f"unused spare {spare} left out")
    print(f"SCAN TRACE PASS {flops} flops in {len(chains)} chains, {len(spares)} unused spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
