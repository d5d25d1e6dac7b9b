#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys
import tomllib

CLOCK_PORTS = ["clk_smp", "clk_core", "clk_cfg", "scan_clk"]
DOMAIN_NAMES = {"clk_smp": "clk_smp", "clk_core": "clk_core", "clk_cfg": "clk_cfg", "scan_clk": "scan"}
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dl[xr]|dlclkp|sdlclkp)")
PASS_THROUGH = re.compile(r"__(buf|dlygate|dlymetal|clkbuf|clkdlybuf)")
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_")
SRAM = "sky130_sram_"
FLOP_SUFFIX = re.compile(r"\$_([A-Z0-9]+)_[A-Z0-9]*_?$")

# register groups that could share a clock gate, by domain and bank
CANDIDATES = [
    ("clk_core", r"\.u_chan_core\.u_dump\.overruns$", "chan_core_dump overrun counters"),
    ("clk_core", r"\.u_chan_core\.u_dump\.", "chan_core_dump dump registers"),
    ("clk_core", r"\.u_xfer_(dump|write|switch)\.", "xfer_* clk_core ends"),
    ("clk_core", r"\.u_chan_core\.u_regs\.", "chan_core_regs"),
    ("clk_core", r"\.u_chan_core\.u_lock\.u_round_[iq]\.", "chan_core_lock rounding"),
    ("clk_core", r"\.u_chan_core\.u_lock\.(?!u_mult)", "chan_core_lock per-dump state"),
    ("clk_core", r"\.u_chan_core\.u_ring_ctrl\.", "chan_core_ring"),
    ("clk_core", r"^u_loop_engine\.(?!u_multiplier)", "loop_engine"),
    ("clk_core", r"^u_model_eval\.", "model_eval"),
    ("clk_core", r"^u_recorder\.", "recorder"),
    ("clk_cfg", r"^u_axi_regs\.", "axi_regs"),
    ("clk_smp", r"\.u_xfer_dump\.data$", "xfer_dump capture (clk_smp)"),
    ("clk_smp", r"\.u_xfer_(write|switch)\.", "xfer_write, xfer_switch clk_smp ends"),
    ("clk_smp", r"\.u_chan_smp\.u_handover\.", "chan_smp_handover"),
    ("clk_smp", r"\.u_chan_smp\.u_code\.(chip_|g1|g2)", "chan_smp_code chip state"),
    ("clk_smp", r"\.u_chan_smp\.(u_closed|u_open|u_code)\.rate_q$", "chan_smp NCO rates"),
    ("clk_smp", r"\.u_chan_smp\.[a-z_]+$", "chan_smp written registers"),
    ("clk_smp", r"\.u_chan_smp\.u_code\.tap_", "chan_smp written registers"),
]
MIN_FLOPS = 8
MAX_ON = 0.5
GATES_PER = 64


class ParseError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(paths):
    directions = {}
    clocks = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                clocks[cell] = set()
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                continue
            if re.match(r"\s*clock\s*:\s*\"?true", line) and cell and pin:
                clocks[cell].add(pin)
    return directions, clocks


def read_netlist(path):
    text = read_text(path)
    cells = {}
    pins = {}
    ports = {}
    body = re.search(r"^module\s+\w+\s*\((.*?)\);\n(.*)^endmodule\s*$", text, re.S | re.M)
    if not body:
        raise ParseError(f"{path}: no module")
    statement = re.compile(r"\s*(.*?);", re.S)
    position = 0
    content = body.group(2)
    while True:
        found = statement.match(content, position)
        if not found:
            if content[position:].strip():
                raise ParseError(f"{path}: unparsed text {content[position:position + 80]!r}")
            break
        position = found.end()
        item = found.group(1)
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?(\S+)\s*$", item)
        if declaration:
            if declaration.group(1) != "wire":
                ports[unescape(declaration.group(3))] = (declaration.group(1), declaration.group(2))
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", item, re.S)
        if not instance:
            raise ParseError(f"{path}: unparsed statement {item[:80]!r}")
        name = unescape(instance.group(2))
        connections = {}
        for connection in re.split(r",\s*(?=\.)", instance.group(3).strip()):
            pin = re.match(r"\.(\w+)\((.*)\)$", connection.strip(), re.S)
            if not pin:
                raise ParseError(f"{path}: unparsed connection {connection[:80]!r} of {name}")
            net = pin.group(2).strip()
            if net.startswith("{") and net.endswith("}"):
                bits = [unescape(bit) for bit in re.split(r",\s*", net[1:-1].strip())]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = bit
            elif net:
                connections[pin.group(1)] = unescape(net)
        cells[name] = instance.group(1)
        pins[name] = connections
    return cells, pins, ports


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ParseError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ParseError(f"{path}:{number}: {len(fields)} fields")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise ParseError(f"{path}:{number}: not a number")
        power[fields[0]] = (fields[1], *values)
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = pattern.match(line)
        if not found:
            if line.startswith("set ") or not line.strip():
                raise ParseError(f"{path}:{number}: unparsed line")
            continue
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


class Design:
    def __init__(self, args):
        libraries = [args.liberty, *args.macro_liberty]
        self.directions, self.clock_pins = read_liberty(libraries)
        self.cells, self.pins, self.ports = read_netlist(args.netlist)
        self.power = read_power(args.instances)
        self.activity = read_activity(args.activity)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, connections in self.pins.items():
            cell = self.cells[name]
            if cell not in self.directions:
                raise ParseError(f"no liberty cell {cell} for {name}")
            for pin, net in connections.items():
                direction = self.directions[cell].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    raise ParseError(f"no pin {pin} on {cell} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        missing = [name for name in self.cells if name not in self.power and not PHYSICAL.search(self.cells[name])]
        if missing:
            raise ParseError(f"{len(missing)} netlist instances without power, first {missing[0]}")
        extra = [name for name in self.power if name not in self.cells and not PHYSICAL.search(self.power[name][0])]
        if extra:
            raise ParseError(f"{len(extra)} power instances not in the netlist, first {extra[0]}")

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.0))

    def is_flop(self, name):
        cell = self.cells[name]
        return bool(SEQUENTIAL.search(cell)) and "dlclkp" not in cell

    def direction(self, name, pin):
        return self.directions[self.cells[name]][re.sub(r"\[\d+\]$", "", pin)]

    def outputs(self, name):
        return [net for pin, net in self.pins[name].items() if self.direction(name, pin) == "output"]


def trace_clocks(design):
    # clock nets forward from the ports, through every cell that is not a register
    reached = collections.defaultdict(set)
    sinks = {}
    odd = collections.Counter()
    for port in CLOCK_PORTS:
        if port not in design.ports:
            raise ParseError(f"no clock port {port}")
        queue = [port]
        seen = {port}
        while queue:
            net = queue.pop()
            for name, pin in design.loads.get(net, []):
                cell = design.cells[name]
                if cell.startswith(SRAM) or (design.is_flop(name) and pin in design.clock_pins[cell]):
                    sinks.setdefault(name, set()).add(port)
                    continue
                if design.is_flop(name):
                    odd[f"{cell}.{pin}"] += 1
                    continue
                if "dlclkp" in cell and pin != "CLK":
                    continue
                reached[name].add(port)
                for output in design.outputs(name):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    if odd:
        raise ParseError(f"clock net on a register data pin: {dict(odd)}")
    return reached, sinks


def domain_of(ports):
    for port in CLOCK_PORTS:
        if port in ports:
            return DOMAIN_NAMES[port]
    return "none"


def clock_energy(design, flops):
    # internal energy per clock edge of registers whose D, Q and scan input stay still
    samples = collections.defaultdict(list)
    for name in flops:
        clock_rate = design.rate(name, "CLK")[0]
        if any(design.rate(name, pin)[0] > 1e-4 * clock_rate for pin in ("D", "Q", "SCD")):
            continue
        if clock_rate > 0:
            samples[design.cells[name]].append(design.power[name][1] / clock_rate)
    energy = {cell: statistics.median(values) for cell, values in samples.items()}

    # a drive strength with no still register takes the figure of its family's nearest one
    borrowed = {}
    for cell in {design.cells[name] for name in flops} - set(energy):
        family, drive = cell.rsplit("_", 1)
        others = [other for other in energy if other.rsplit("_", 1)[0] == family]
        if others:
            nearest = min(others, key=lambda other: abs(int(other.rsplit("_", 1)[1]) - int(drive)))
            borrowed[cell] = energy[nearest]
    energy.update(borrowed)
    return energy


def through_buffers_back(design, net):
    while net in design.driver:
        name, _ = design.driver[net]
        if not PASS_THROUGH.search(design.cells[name]):
            return name
        net = design.pins[name].get("A")
    return None


def q_nets(design, name):
    # Q and its buffered copies, each with its polarity
    nets = {}
    queue = [(design.pins[name].get("Q"), True)]
    while queue:
        net, true = queue.pop()
        if net is None or net in nets:
            continue
        nets[net] = true
        for load, pin in design.loads.get(net, []):
            cell = design.cells[load]
            if PASS_THROUGH.search(cell):
                queue.append((design.pins[load].get("X"), true))
            elif re.search(r"__(inv|clkinv)_", cell):
                queue.append((design.pins[load].get("Y"), not true))
    return nets


AND_OR = {"a22o": [("A1", "A2"), ("B1", "B2")], "a32o": [("B1", "B2")], "a21o": [("A1", "A2")],
          "a221o": [("A1", "A2"), ("B1", "B2")], "a2bb2o": [("B1", "B2")], "a31o": []}
OR_AND_INVERT = {"o21ai": [("A1", "A2")], "o22ai": [("A1", "A2"), ("B1", "B2")],
                 "o211ai": [("A1", "A2")], "o221ai": [("A1", "A2"), ("B1", "B2")]}


def hold_select(design, flop):
    # the cell that feeds Q back to D, the pin that selects Q, and the level of that pin that loads
    driver = through_buffers_back(design, design.pins[flop].get("D"))
    if driver is None or design.is_flop(driver) or design.cells[driver].startswith(SRAM):
        return None
    connections = design.pins[driver]
    feedback = q_nets(design, flop)
    fed = {pin: feedback[net] for pin, net in connections.items()
           if design.direction(driver, pin) == "input" and net in feedback}
    if not fed:
        return None
    kind = re.sub(r"^sky130_fd_sc_hd__", "", design.cells[driver]).rsplit("_", 1)[0]
    if len(fed) == 1:
        pin, true = next(iter(fed.items()))
        if kind == "mux2" and true and pin in ("A0", "A1"):
            return driver, f"{driver}.S", connections["S"], 1 if pin == "A0" else 0
        for pairs, polarity, load_level in ((AND_OR.get(kind, []), True, 0), (OR_AND_INVERT.get(kind, []), False, 1)):
            for pair in pairs:
                if pin in pair and true == polarity:
                    partner = pair[1 - pair.index(pin)]
                    return driver, f"{driver}.{partner}", connections[partner], load_level
    return driver, None, kind, None


def bank_of(name):
    base = FLOP_SUFFIX.sub("", name)
    base = re.sub(r"\[\d+\]$", "", base)
    base = re.sub(r"\[\d+\]$", "", base)
    return re.sub(r"^g_chan\[\d+\]\.", "g_chan[*].", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--limits", help="sign-off limits whose power.macro_mw is added to each SRAM")
    parser.add_argument("--banks", help="write the register groups by enable to this file")
    parser.add_argument("--expect-mw", type=float)
    args = parser.parse_args()

    design = Design(args)
    reached, sinks = trace_clocks(design)
    flops = [name for name in design.cells if design.is_flop(name)]
    unclocked = [name for name in flops if name not in sinks]
    if unclocked:
        raise ParseError(f"{len(unclocked)} registers on no clock, first {unclocked[0]}")

    # groups
    groups = collections.defaultdict(float)
    counts = collections.Counter()
    detail = collections.defaultdict(float)
    flop_domain = {name: domain_of(sinks[name]) for name in flops}
    energy = clock_energy(design, flops)
    flop_clock_w = {}
    for name in flops:
        cell, internal, switching, leakage, total = design.power[name]
        per_edge = energy.get(cell)
        if per_edge is None:
            raise ParseError(f"no still register of {cell} to measure its clock energy")
        flop_clock_w[name] = min(internal, per_edge * design.rate(name, "CLK")[0])
        domain = flop_domain[name]
        groups[f"registers {domain}"] += total
        counts[f"registers {domain}"] += 1
        detail[f"registers {domain}, clock pin internal"] += flop_clock_w[name]
        detail[f"registers {domain}, data internal"] += internal - flop_clock_w[name]
        detail[f"registers {domain}, output switching"] += switching
        detail[f"registers {domain}, leakage"] += leakage

    holds = {}
    hold_cells = set()
    for name in flops:
        found = hold_select(design, name)
        if found:
            holds[name] = found
            hold_cells.add(found[0])

    assigned = set(flops)
    for name in design.cells:
        if name in assigned or name not in design.power:
            continue
        cell, internal, switching, leakage, total = design.power[name]
        if cell.startswith(SRAM):
            key = f"SRAM {cell.replace(SRAM, '')}"
        elif name in reached:
            key = f"clock tree {domain_of(reached[name])}"
        elif name in hold_cells:
            key = "enable (hold) logic"
        elif PHYSICAL.search(cell):
            key = "fill, tap, antenna"
        else:
            key = "other logic"
        groups[key] += total
        counts[key] += 1

    # everything in the power table, nothing twice
    total_w = sum(values[4] for values in design.power.values())
    grouped_w = sum(groups.values()) + sum(
        values[4] for name, values in design.power.items() if name not in design.cells)
    if abs(grouped_w - total_w) > 1e-9:
        raise ParseError(f"groups add to {grouped_w * 1e3:.4f} mW, the table to {total_w * 1e3:.4f} mW")
    outside = sum(values[4] for name, values in design.power.items() if name not in design.cells)
    if outside:
        groups["fill, tap, antenna"] += outside

    # the sign-off adds a fixed figure to each SRAM, since their Liberty holds only part of it
    if args.limits:
        try:
            with open(args.limits, "rb") as handle:
                macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise ParseError(f"{args.limits}: {error}")
        for master, milliwatts in macro_mw.items():
            copies = sum(1 for cell in design.cells.values() if cell == master)
            if not copies:
                raise ParseError(f"{args.limits}: no {master} in the netlist")
            groups[f"SRAM {master.replace(SRAM, '')}, fixed part"] += copies * milliwatts / 1e3
            total_w += copies * milliwatts / 1e3

    print(f"{'group':44s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
    for key in sorted(groups, key=lambda key: -groups[key]):
        print(f"{key:44s} {counts[key] or '':>7} {groups[key] * 1e3:9.2f} {groups[key] / total_w:7.1%}")
    print(f"{'total':44s} {'':>7s} {total_w * 1e3:9.2f} {1:7.1%}")
    print()
    for key in sorted(detail):
        print(f"{key:44s} {detail[key] * 1e3:9.2f} {detail[key] / total_w:7.1%}")
    print()
    print("clock energy per edge (fJ):", ", ".join(
        f"{cell.replace('sky130_fd_sc_hd__', '')} {value * 1e15:.1f}" for cell, value in sorted(energy.items())))
    if args.banks:
        write_banks(args.banks, design, flops, flop_domain, flop_clock_w, holds)

    if args.expect_mw is not None and abs(total_w * 1e3 - args.expect_mw) > 0.05:
        raise ParseError(f"total {total_w * 1e3:.2f} mW, expected {args.expect_mw} mW")


def candidate_of(domain, bank):
    for candidate_domain, pattern, label in CANDIDATES:
        if candidate_domain == domain and re.search(pattern, bank):
            return label
    return None


def write_banks(path, design, flops, flop_domain, flop_clock_w, holds):
    # registers of each bank, with the select of every hold cell found
    banks = collections.defaultdict(list)
    for name in flops:
        banks[(flop_domain[name], bank_of(name))].append(name)

    rows = {}
    for key, members in banks.items():
        on = {}
        selects = collections.Counter()
        for name in members:
            found = holds.get(name)
            if found and found[1]:
                duty = design.activity.get(found[1])
                if duty is None:
                    raise ParseError(f"no activity on {found[1]}")
                on[name] = duty[1] if found[3] else 1 - duty[1]
                selects[("" if found[3] else "!") + found[2]] += 1
        copies = len({re.match(r"(g_chan\[\d+\])?", name).group(0) for name in members})
        enabled = [name for name in members if name in holds or "E_" in FLOP_SUFFIX.search(name).group(0)]
        mean_on = statistics.mean(on.values()) if on else None
        gated = candidate_of(*key) if mean_on is not None and len(members) >= MIN_FLOPS * copies and mean_on <= MAX_ON else None
        rows[key] = {
            "members": members, "copies": copies, "enabled": len(enabled), "traced": len(on),
            "select": selects.most_common(1)[0][0] if selects else "-", "selects": len(selects),
            "on": mean_on, "gated": gated,
            "clock_w": sum(flop_clock_w[name] for name in members),
            "off_clock_w": sum(flop_clock_w[name] * (1 - on.get(name, mean_on or 0)) for name in members),
            "hold_w": sum(design.power[holds[name][0]][4] for name in members if name in holds),
            "clock_rate": statistics.mean(design.rate(name, "CLK")[0] for name in members),
            "gates": copies * -(-len(members) // (GATES_PER * copies)),
        }

    # leaf clock cells, charged to a bank or a group only where they drive nothing else
    owner = {name: key for key, members in banks.items() for name in members}
    leaf_flops = collections.defaultdict(list)
    for name in flops:
        net = design.pins[name]["CLK"]
        if net in design.driver:
            leaf_flops[design.driver[net][0]].append(name)
    for row in rows.values():
        row["leaf_only_w"] = row["leaf_share_w"] = 0.0
    group_leaf_w = collections.defaultdict(float)
    for leaf, members in leaf_flops.items():
        keys = {owner[name] for name in members}
        power = design.power[leaf][4]
        if len(keys) == 1:
            rows[next(iter(keys))]["leaf_only_w"] += power
        labels = {rows[key]["gated"] for key in keys}
        if len(labels) == 1 and None not in labels:
            group_leaf_w[labels.pop()] += power
        for name in members:
            rows[owner[name]]["leaf_share_w"] += power / len(members)

    # a gate's own power, from the gates of the channels (on) and of the clock controllers (off) at 106 MHz
    for row in rows.values():
        if row["on"] is None:
            row["gate_w"] = 0.0
            continue
        row["gate_w"] = row["gates"] * row["clock_rate"] / 2.12e8 * (row["on"] * 8.2e-6 + (1 - row["on"]) * 2.9e-6)

    columns = ["domain", "bank", "flops", "copies", "enabled", "traced", "selects", "main_select", "on_fraction",
               "group", "clock_pin_mw", "hold_mw", "leaf_only_mw", "leaf_share_mw", "gates", "gate_mw"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for key in sorted(rows):
            row = rows[key]
            values = [*key, len(row["members"]), row["copies"], row["enabled"], row["traced"], row["selects"],
                      row["select"], "" if row["on"] is None else f"{row['on']:.6f}", row["gated"] or "-",
                      f"{row['clock_w'] * 1e3:.3f}", f"{row['hold_w'] * 1e3:.4f}", f"{row['leaf_only_w'] * 1e3:.3f}",
                      f"{row['leaf_share_w'] * 1e3:.3f}", row["gates"], f"{row['gate_w'] * 1e3:.4f}"]
            handle.write("\t".join(str(value) for value in values) + "\n")

    # groups: saving with the leaf cells that drive only the group, and with each register's share of its leaf
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    for key, row in rows.items():
        if not row["gated"]:
            continue
        group = groups[(key[0], row["gated"])]
        flops_in = len(row["members"])
        group["flops"] += flops_in
        group["on_weighted"] += row["on"] * flops_in
        group["clock_w"] += row["clock_w"]
        group["off_clock_w"] += row["off_clock_w"]
        group["hold_w"] += row["hold_w"]
        group["off_share_w"] += row["leaf_share_w"] * (1 - row["on"])
        group["gate_w"] += row["gate_w"]
        group["gates"] += row["gates"]
    print()
    print(f"{'domain':9s}{'group':40s}{'flops':>6s}{'on':>10s}{'clock pin':>10s}{'saving':>8s}{'with leaf':>10s}")
    total = [0.0, 0.0]
    for (domain, label), group in sorted(groups.items()):
        on = group["on_weighted"] / group["flops"]
        base = group["off_clock_w"] + group["hold_w"] - group["gate_w"]
        low = base + group_leaf_w[label] * (1 - on)
        high = base + max(group["off_share_w"], group_leaf_w[label] * (1 - on))
        total[0] += low
        total[1] += high
        print(f"{domain:9s}{label:40s}{int(group['flops']):6d}{on:10.6f}{group['clock_w'] * 1e3:10.2f}"
              f"{low * 1e3:8.2f}{high * 1e3:10.2f}")
    print(f"{'':9s}{'total':40s}{'':6s}{'':10s}{'':10s}{total[0] * 1e3:8.2f}{total[1] * 1e3:10.2f}")


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
