#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist and write their lengths for the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 9
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_en"

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
AND2 = re.compile(r"__and2_\d+$")
LOCKUP = re.compile(r"__dlx(tn|bn)_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def parse_expression(tokens, position):
    """A scalar net, a bit-select or a constant; anything wider comes back as None."""
    token = tokens[position]
    if token == "{":
        depth = 0
        while True:
            if tokens[position] == "{":
                depth += 1
            elif tokens[position] == "}":
                depth -= 1
                if depth == 0:
                    return None, position + 1
            position += 1
    if token == ")":
        return None, position
    if "'" in token:
        return "const:" + token.split("'")[1][1:].lower(), position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        select = "".join(tokens[position + 1:end])
        position = end + 1
        if ":" in select:
            return None, position
        name = f"{name}[{select}]"
    return name, position


def read_netlist(path, top):
    text = strip_comments(Path(path).read_text())
    tokens = TOKEN.findall(text)
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    netlist = Netlist()
    found = False
    for start in modules:
        if name_of(tokens[start + 1]) != top:
            continue
        found = True
        end = tokens.index("endmodule", start)
        parse_module(tokens[start + 2:end], netlist)
    if not found:
        raise NetlistError(f"{path}: no module {top}")
    return netlist


def parse_module(tokens, netlist):
    position = tokens.index(";") + 1
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            position = parse_ports(tokens, position, netlist)
        elif token in ("wire", "supply0", "supply1", "tri"):
            position = tokens.index(";", position) + 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"assign to {left} is not a plain net")
            right, position = parse_expression(tokens, position + 1)
            if left is not None and right is not None:
                netlist.join(left, right)
            position = tokens.index(";", position) + 1
        else:
            position = parse_instance(tokens, position, netlist)


def parse_ports(tokens, position, netlist):
    direction = tokens[position]
    position += 1
    width = None
    if tokens[position] == "wire":
        position += 1
    if tokens[position] == "[":
        end = tokens.index("]", position)
        msb, lsb = int(tokens[position + 1]), int(tokens[end - 1])
        width = range(min(msb, lsb), max(msb, lsb) + 1)
        position = end + 1
    while tokens[position] != ";":
        if tokens[position] != ",":
            name = name_of(tokens[position])
            for bit in (width if width is not None else [None]):
                netlist.ports[name if bit is None else f"{name}[{bit}]"] = direction
        position += 1
    return position + 1


def parse_instance(tokens, position, netlist):
    master = name_of(tokens[position])
    position += 1
    if tokens[position] == "#":
        raise NetlistError(f"parameters on an instance of {master}")
    instance = name_of(tokens[position])
    position += 1
    if tokens[position] != "(":
        raise NetlistError(f"unexpected '{tokens[position]}' after {master} {instance}")
    position += 1
    pins = {}
    while tokens[position] != ")":
        if tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            net, position = parse_expression(tokens, position)
            while tokens[position] != ")":
                position += 1
            position += 1
            if net is not None:
                pins[pin] = net
        else:
            position += 1
    netlist.cells[instance] = master
    netlist.pins[instance] = pins
    return tokens.index(";", position) + 1


def trace(netlist):
    loads = defaultdict(list)
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            loads[netlist.find(net)].append((instance, pin))
    ports_on = defaultdict(list)
    for port in netlist.ports:
        ports_on[netlist.find(port)].append(port)

    drivers = defaultdict(list)
    for instance, pins in netlist.pins.items():
        master = netlist.cells[instance]
        for pin in ("X", "Y"):
            if pin in pins and (BUFFER.search(master) or INVERTER.search(master)):
                drivers[netlist.find(pins[pin])].append((instance, pin))

    scan_flops = {instance for instance, pins in netlist.pins.items() if "SCD" in pins}

    def follow(net, inverted, visited):
        """Ends of a net through buffers, inverters and lockup latches."""
        ends = []
        net = netlist.find(net)
        if net in visited:
            raise NetlistError(f"loop through net {net}")
        visited.add(net)
        for port in ports_on[net]:
            if netlist.ports[port] == "output" and port.startswith(SCAN_OUT + "["):
                ends.append(("port", port, inverted))
        for instance, pin in loads[net]:
            master = netlist.cells[instance]
            pins = netlist.pins[instance]
            if pin == "SCD" and instance in scan_flops:
                ends.append(("flop", instance, inverted))
            elif pin == "A" and BUFFER.search(master) and "X" in pins:
                ends += follow(pins["X"], inverted, visited)
            elif pin == "A" and INVERTER.search(master) and "Y" in pins:
                ends += follow(pins["Y"], not inverted, visited)
            elif pin in ("A", "B") and AND2.search(master) and "X" in pins:
                # the test_mode gate in front of a scan output passes the chain in test mode
                other = pins["B" if pin == "A" else "A"]
                if enable_source(other) == ("test_mode", False):
                    ends += follow(pins["X"], inverted, visited)
            elif pin == "D" and LOCKUP.search(master):
                for output, flip in (("Q", False), ("Q_N", True)):
                    if output in pins:
                        ends += follow(pins[output], inverted != flip, visited)
        return ends

    def enable_source(net):
        """Port behind a scan enable pin through buffers, with its polarity."""
        inverted = False
        for _ in range(64):
            net = netlist.find(net)
            for port in ports_on[net]:
                if netlist.ports[port] == "input":
                    return port, inverted
            if len(drivers[net]) != 1:
                return None, inverted
            instance, pin = drivers[net][0]
            master = netlist.cells[instance]
            if BUFFER.search(master) and pin == "X":
                net = netlist.pins[instance]["A"]
            elif INVERTER.search(master) and pin == "Y":
                net = netlist.pins[instance]["A"]
                inverted = not inverted
            else:
                return None, inverted
        return None, inverted

    chains = []
    problems = []
    chained = set()
    for chain in range(CHAINS):
        start = f"{SCAN_IN}[{chain}]"
        end = f"{SCAN_OUT}[{chain}]"
        if start not in netlist.ports or end not in netlist.ports:
            problems.append(f"chain {chain}: no port {start} or {end}")
            chains.append(None)
            continue
        order = []
        inverted = False
        net = start
        visited = set()
        while True:
            ends = follow(net, inverted, visited)
            flops = [item for item in ends if item[0] == "flop"]
            outputs = [item for item in ends if item[0] == "port"]
            if len(flops) + len(outputs) != 1:
                found = ", ".join(item[1] for item in ends) or "nothing"
                after = order[-1] if order else start
                problems.append(f"chain {chain}: after {after} the scan path reaches {found}")
                order = None
                break
            kind, name, inverted = ends[0]
            if kind == "port":
                if name != end:
                    problems.append(f"chain {chain}: ends on {name}")
                    order = None
                break
            if name in chained:
                problems.append(f"chain {chain}: {name} is already on a chain")
                order = None
                break
            chained.add(name)
            order.append(name)
            pins = netlist.pins[name]
            source, enable_inverted = enable_source(pins["SCE"]) if "SCE" in pins else (None, False)
            if source != SCAN_ENABLE or enable_inverted:
                problems.append(f"chain {chain}: SCE of {name} is not driven by {SCAN_ENABLE}")
            outputs = [(pin, pin == "Q_N") for pin in ("Q", "Q_N") if pin in pins]
            if not outputs:
                problems.append(f"chain {chain}: {name} has no output")
                order = None
                break
            # a flop with both outputs connected leads on through whichever one reaches a scan pin
            if len(outputs) == 2:
                reach = [pin for pin, _ in outputs if follow(pins[pin], False, set())]
                outputs = [item for item in outputs if item[0] in reach] or outputs[:1]
            pin, flip = outputs[0]
            net = pins[pin]
            inverted = inverted != flip
            visited = set()
        if order is not None and not order:
            problems.append(f"chain {chain}: {start} reaches {end} through no scan flop")
            order = None
        chains.append(None if order is None else (order, inverted))

    for instance in sorted(scan_flops - chained):
        problems.append(f"scan flop {instance} is on no chain")
    return chains, problems, len(scan_flops)


def read_chain_list(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        chains[int(fields[0])] = (int(fields[2]), fields[3], fields[4])
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ror_top")
    parser.add_argument("--chain-list", help="chain list from the layout flow, compared with the trace")
    parser.add_argument("--plusargs", required=True, help="file of plusargs for the testbench")
    parser.add_argument("--report", help="chain order, one flop a line")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist, arguments.top)
        chains, problems, flop_count = trace(netlist)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    if arguments.chain_list:
        listed = read_chain_list(arguments.chain_list)
        for chain, found in enumerate(chains):
            if chain not in listed:
                problems.append(f"chain {chain}: not in {arguments.chain_list}")
            elif found is not None:
                order = found[0]
                if (len(order), order[0], order[-1]) != listed[chain]:
                    length, first, last = listed[chain]
                    problems.append(f"chain {chain}: traced {len(order)} flops from {order[0]} to {order[-1]}, "
                                    f"listed {length} from {first} to {last}")

    for chain, found in enumerate(chains):
        if found is not None:
            order, inverted = found
            polarity = "inverting" if inverted else "non-inverting"
            print(f"chain {chain}: {len(order)} flops, {polarity}, {order[0]} to {order[-1]}")
    print(f"scan flops: {flop_count}, on chains: {sum(len(found[0]) for found in chains if found)}")
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    if problems:
        return 1

    lines = []
    for chain, (order, inverted) in enumerate(chains):
        lines.append(f"+scan_length_{chain}={len(order)}")
        lines.append(f"+scan_invert_{chain}={int(inverted)}")
    Path(arguments.plusargs).write_text("\n".join(lines) + "\n")
    if arguments.report:
        with open(arguments.report, "w") as report:
            for chain, (order, inverted) in enumerate(chains):
                for position, instance in enumerate(order):
                    report.write(f"{chain} {position} {instance}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
