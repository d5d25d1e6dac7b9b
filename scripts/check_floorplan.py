#!/usr/bin/env python3
"""Hold a placed DEF of ror_top and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

DOMAIN_CHAINS = {"clk_smp": 4, "clk_core": 4, "clk_cfg": 1}
WEST_PORTS = re.compile(r"^(clk_smp|smp_.*)$")
EAST_PORTS = re.compile(r"^rec_.*$")
ASYNC_PORTS = {"rst_smp_n", "rst_core_n", "rst_cfg_n"}
RING = re.compile(r"^g_chan\\?\[(\d+)\\?\]\..*u_ring\.u_macro$")
HUB_SRAMS = (re.compile(r"^u_model_sram\..*u_macro$"), re.compile(r"^u_recorder\..*u_staging\..*u_macro$"))
UNCOUNTED = re.compile(r"__(tapvpwrvgnd|fill|decap)")
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]


class Failures:
    def __init__(self):
        self.items = []
        self.keys = set()

    def check(self, ok, message, key=None):
        if not ok:
            self.items.append((key, message))
        if key is not None:
            self.keys.add(key)
        return ok


def read_pending(path):
    # rows of the project's own checks: a key without a colon, then the reason
    keys = set()
    if path is None:
        return keys
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_statements(lines, start):
    """Statements of one DEF section, each ending with ';'."""
    statement = []
    for line in lines:
        text = line.strip()
        if text.startswith("END " + start):
            return
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": None, "units": 1000}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "COMPONENTS":
                for statement in def_statements(lines, "COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement)
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                    design["components"][match.group(1)] = {
                        "master": match.group(2),
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else 0,
                        "y": int(place.group(3)) if place else 0,
                        "orient": place.group(4) if place else "N",
                    }
            elif words[0] == "PINS":
                for statement in def_statements(lines, "PINS"):
                    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
                    layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                    special = "+ SPECIAL" in statement
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    design["pins"][match.group(1)] = {
                        "net": match.group(2),
                        "layer": layer.group(1) if layer else None,
                        "x": int(place.group(2)) if place else None,
                        "y": int(place.group(3)) if place else None,
                        "special": special,
                        "direction": direction.group(1) if direction else "",
                    }
            elif words[0] == "NETS":
                for statement in def_statements(lines, "NETS"):
                    match = re.match(r"-\s+(\S+)(.*)", statement)
                    body = match.group(2)
                    head = body.split("+")[0]
                    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    routed = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))
                    design["nets"][match.group(1)] = {"pins": connections, "layers": routed}
    return design


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pin_net = {}
        self.driver = {}
        for net, data in design["nets"].items():
            for inst, pin in data["pins"]:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_net[(inst, pin)] = net
                master = design["components"].get(inst, {}).get("master")
                if self.macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def clock_domain(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return ""
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if re.search(r"__mux2i?_", master):
                follow = "A0"
            elif re.search(r"__s?dlclkp_", master):
                follow = "CLK"
            elif re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)", master):
                follow = "A"
            else:
                return ""
            net = self.pin_net.get((source, follow))
        return ""

    def data_source(self, inst):
        net = self.pin_net.get((inst, "D"))
        for _ in range(16):
            if net is None or net not in self.driver:
                return ("none", None)
            source, pin = self.driver[net]
            if source == "PIN":
                return ("port", pin)
            master = self.master(source)
            if "__conb_" in master:
                return ("tie", None)
            if re.search(r"__s?e?df", master):
                return ("register", source)
            if not re.search(r"__(buf|clkbuf|dlygate)", master):
                return ("logic", None)
            net = self.pin_net.get((source, "A"))
        return ("logic", None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--region-limit", type=float, default=72.0,
                        help="largest placed utilization of a column or of the hub, in percent")
    parser.add_argument("--tolerance", type=float, default=3.0,
                        help="largest difference in points between the core's utilization and the target")
    parser.add_argument("--pending", help="the pending list, whose rows keep a listed miss open")
    args = parser.parse_args()

    for path in [args.def_file, args.settings] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: cannot read {path}")
    settings = read_settings(args.settings)
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    fail = Failures()
    if not design["components"] or design["die"] is None or not design["nets"]:
        sys.exit("check_floorplan: the DEF has no die, components or nets")

    units = design["units"]
    die_lx, die_ly, die_ux, die_uy = (value / units for value in design["die"])
    for key in ("target_utilization", "macro_halo", "min_row_height", "sram_top_grid", "sram_top_offset",
                "signal_layers", "clock_layers", "core_margin"):
        if key not in settings:
            sys.exit(f"check_floorplan: settings lack {key}")
    target = 100.0 * float(settings["target_utilization"])
    halo = float(settings["macro_halo"])
    min_row = float(settings["min_row_height"])

    # routing layers
    fail.check(settings["signal_layers"] == "met1-met4", f"signal layers are {settings['signal_layers']}, not met1-met4")
    clock_low, clock_high = settings["clock_layers"].split("-")
    fail.check(clock_low in SIGNAL_LAYERS and clock_high in SIGNAL_LAYERS,
               f"clock layers {settings['clock_layers']} leave met1-met4")
    for name, pin in design["pins"].items():
        if not pin["special"]:
            fail.check(pin["layer"] in SIGNAL_LAYERS, f"port {name} is on {pin['layer']}")
    for name, net in design["nets"].items():
        stray = net["layers"] - set(SIGNAL_LAYERS) - {"li1"}
        fail.check(not stray, f"net {name} is routed on {sorted(stray)}")

    # cells, SRAMs and the core
    srams = {}
    cell_area = 0.0
    cells = []
    core_x = []
    core_y = []
    for name, comp in design["components"].items():
        lef = macros.get(comp["master"])
        if lef is None:
            sys.exit(f"check_floorplan: no LEF for {comp['master']}")
        width, height = lef["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (comp["x"] / units, comp["y"] / units, comp["x"] / units + width, comp["y"] / units + height)
        if lef["class"].startswith("BLOCK"):
            srams[name.replace("\\", "")] = dict(comp, box=box)
            continue
        fail.check(comp["status"] != "UNPLACED", f"{name} is not placed")
        if lef["class"].startswith("CORE"):
            core_x += [box[0], box[2]]
            core_y += [box[1], box[3]]
            if not UNCOUNTED.search(comp["master"]):
                cell_area += width * height
                cells.append((name, box))
    margin = float(settings["core_margin"])
    core = (die_lx + margin - 0.5, die_ly + margin, die_ux - margin + 0.5, die_uy - margin)
    core = (min(core_x), min(core_y), max(core_x), max(core_y)) if core_x else core
    sram_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (s["box"] for s in srams.values()))
    free = (core[2] - core[0]) * (core[3] - core[1]) - sram_area
    utilization = 100.0 * cell_area / free
    print(f"core utilization {utilization:.1f}% ({cell_area:.0f} of {free:.0f} um2), target {target:.0f}%")
    fail.check(abs(utilization - target) <= args.tolerance,
               f"core utilization {utilization:.1f}% is more than {args.tolerance} points from {target:.0f}%")

    # macros: count, orientation, rows and columns, top-edge grid, rows beside them
    rings = {}
    for name, sram in srams.items():
        match = RING.match(name)
        if match:
            rings[int(match.group(1))] = sram
    hub = [next((s for n, s in srams.items() if pattern.match(n)), None) for pattern in HUB_SRAMS]
    fail.check(len(rings) >= 2 and sorted(rings) == list(range(len(rings))) and all(hub),
               f"found rings {sorted(rings)} and hub SRAMs {hub.count(None)} missing")
    if len(rings) < 2:
        sys.exit("check_floorplan: fewer than two rings")
    columns = (len(rings) + 1) // 2
    pairs = len(rings) - columns
    grid = float(settings["sram_top_grid"])
    offset = float(settings["sram_top_offset"])
    for name, sram in srams.items():
        lx, ly, ux, uy = sram["box"]
        fail.check(sram["status"] in ("FIXED", "FIRM"), f"{name} is {sram['status']}")
        phase = (uy - offset) % grid
        fail.check(min(phase, grid - phase) < 0.01, f"{name} top edge {uy:.2f} is off the {grid} um grid plus {offset}")
        for gap, edge in ((lx - core[0], "west"), (core[2] - ux, "east"), (ly - core[1], "south"), (core[3] - uy, "north")):
            fail.check(gap - halo <= 0.01 or gap - halo >= min_row - 0.01,
                       f"{name} leaves {gap - halo:.2f} um of rows to the {edge} core edge")
    middle = (core[1] + core[3]) / 2
    for channel, ring in sorted(rings.items()):
        lx, ly, ux, uy = ring["box"]
        if channel < columns:
            fail.check(ring["orient"] == "N" and ly > middle, f"ring {channel} is not in the north row facing south")
        else:
            fail.check(ring["orient"] == "FS" and uy < middle, f"ring {channel} is not mirrored in the south row")
            partner = rings.get(channel - columns)
            fail.check(partner is not None and abs(partner["box"][0] - lx) < 1.0,
                       f"ring {channel} is not in the column of ring {channel - columns}")
        if 0 < channel < columns:
            fail.check(rings[channel - 1]["box"][2] < lx, f"ring {channel} is not east of ring {channel - 1}")
    ring_east = max(r["box"][2] for r in rings.values())
    for sram in filter(None, hub):
        fail.check(sram["orient"] == "N" and sram["box"][0] > ring_east, "a hub SRAM is not upright east of the rings")

    # keep-outs
    halos = [(s["box"][0] - halo + 0.01, s["box"][1] - halo + 0.01, s["box"][2] + halo - 0.01, s["box"][3] + halo - 0.01)
             for s in srams.values()]
    inside = 0
    for name, box in cells:
        for lx, ly, ux, uy in halos:
            if box[0] < ux and box[2] > lx and box[1] < uy and box[3] > ly:
                inside += 1
                break
    fail.check(inside == 0, f"{inside} cells lie in the keep-out around an SRAM")

    # utilization by region, each column and the hub, held to an upper bound only; with an odd ring count
    # the last column holds one ring, centred
    centres = [(rings[c]["box"][0] + rings[c]["box"][2]) / 2 for c in range(columns)]
    pitch = (centres[pairs - 1] - centres[0]) / (pairs - 1) if pairs > 1 else 2 * (centres[0] - core[0])
    edges = [centres[0] - pitch / 2 + c * pitch for c in range(pairs + 1)]
    if columns > pairs:
        edges.append(2 * centres[-1] - edges[-1])
    regions = [(f"column{c}", (edges[c], core[1], edges[c + 1], core[3])) for c in range(columns)]
    regions.append(("hub", (edges[-1], core[1], core[2], core[3])))
    for name, (lx, ly, ux, uy) in regions:
        area = (ux - lx) * (uy - ly)
        for sram in srams.values():
            sx0, sy0, sx1, sy1 = sram["box"]
            area -= max(0.0, min(ux, sx1) - max(lx, sx0)) * max(0.0, min(uy, sy1) - max(ly, sy0))
        used = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in cells if lx <= (b[0] + b[2]) / 2 < ux)
        share = 100.0 * used / area if area > 0 else 100.0
        print(f"{name:8s} utilization {share:.1f}%")
        fail.check(share <= args.region_limit, f"{name} utilization {share:.1f}% is above {args.region_limit:.0f}%",
                   key=f"floorplan_{name}_utilization")

    # pin sides
    tolerance = 1.0
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            fail.check(False, f"port {name} is not placed")
            continue
        x = pin["x"] / units
        y = pin["y"] / units
        if x <= die_lx + tolerance:
            side = "west"
        elif x >= die_ux - tolerance:
            side = "east"
        elif y <= die_ly + tolerance:
            side = "south"
        else:
            side = "north"
        if WEST_PORTS.match(name):
            expected = "west"
        elif EAST_PORTS.match(name):
            expected = "east"
        else:
            expected = "south"
        fail.check(side == expected, f"port {name} is on the {side} edge, not {expected}")
        if expected == "south" and side == "south":
            fail.check(x >= edges[-1], f"port {name} at x {x:.1f} is not under the hub")
        if name == "clk_smp":
            fail.check(abs(y - (die_ly + die_uy) / 2) <= 0.05 * (die_uy - die_ly), "clk_smp is not at the middle of the west edge")

    # scan chains
    netlist = Netlist(design, macros)
    sinks = defaultdict(list)
    for (inst, pin), net in netlist.pin_net.items():
        sinks[net].append((inst, pin))

    test_mode_net = design["pins"].get("test_mode", {}).get("net")

    def gated(inst):
        """The AND gate by which test_mode holds a scan_out at 0 in function mode."""
        return "__and2_" in netlist.master(inst) and netlist.pin_net.get((inst, "B")) == test_mode_net

    def held_by_test_mode(net):
        """Whether a port net comes, through buffers, from the test_mode gate."""
        for _ in range(16):
            source, pin = netlist.driver.get(net, ("PIN", None))
            if source == "PIN":
                return False
            if gated(source):
                return True
            if not re.search(r"__(buf|clkbuf)_", netlist.master(source)):
                return False
            net = netlist.pin_net.get((source, "A"))
        return False

    def scan_reach(net):
        """SCD pins and nets reached from a net through buffers alone."""
        found = []
        nets = []
        todo = [net]
        while todo:
            current = todo.pop()
            nets.append(current)
            for inst, pin in sinks.get(current, []):
                master = netlist.master(inst)
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and re.search(r"__(buf|clkbuf)_", master) or pin == "A" and gated(inst):
                    following = netlist.pin_net.get((inst, "X"))
                    if following is not None and following not in nets:
                        todo.append(following)
        return found, nets

    def first_stage(inst):
        """A synchronizer first stage: the wrapper's stage1, or a register that takes an asynchronous
        port or another domain's register and feeds exactly one register."""
        if re.search(r"\.stage1(\$|\\?\[|$)", inst):
            return True
        kind, source = netlist.data_source(inst)
        if kind == "port":
            return source in ASYNC_PORTS
        if kind != "register" or netlist.clock_domain(source) == netlist.clock_domain(inst):
            return False
        q_loads = sinks.get(netlist.pin_net.get((inst, "Q")), [])
        return len(q_loads) == 1 and q_loads[0][1] == "D"

    scan_flops = {n for n, c in design["components"].items() if re.search(r"__se?df", c["master"])}
    seen = set()
    chain_domains = Counter()
    chain = 0
    while f"scan_in[{chain}]" in design["pins"] or f"scan_in\\[{chain}\\]" in design["pins"]:
        name = f"scan_in[{chain}]" if f"scan_in[{chain}]" in design["pins"] else f"scan_in\\[{chain}\\]"
        out_name = name.replace("scan_in", "scan_out")
        net = design["pins"][name]["net"]
        out_net = design["pins"].get(out_name, {}).get("net")
        domains = set()
        length = 0
        last = None
        reached = False
        while net is not None:
            found, nets = scan_reach(net)
            nexts = [inst for inst in found if inst not in seen]
            if out_net in nets:
                reached = True
                fail.check(not nexts, f"chain {chain} goes on past {out_name}")
                break
            if not nexts:
                break
            if not fail.check(len(nexts) == 1, f"chain {chain} forks after {last}"):
                break
            last = nexts[0]
            seen.add(last)
            length += 1
            domains.add(netlist.clock_domain(last))
            net = netlist.pin_net.get((last, "Q"))
        fail.check(length > 0 and reached, f"chain {chain} does not run from {name} to {out_name}")
        fail.check(held_by_test_mode(out_net), f"{out_name} is not gated by test_mode")
        fail.check(len(domains) == 1 and "" not in domains, f"chain {chain} mixes domains {sorted(domains)}")
        if last is not None:
            fail.check(not first_stage(last), f"chain {chain} ends on a synchronizer first stage {last}")
        if len(domains) == 1:
            chain_domains[next(iter(domains))] += 1
        print(f"chain {chain}: {length} flops in {', '.join(sorted(domains))}")
        chain += 1
    fail.check(dict(chain_domains) == DOMAIN_CHAINS, f"chains per domain {dict(chain_domains)}, expected {DOMAIN_CHAINS}")
    fail.check(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")

    # misses listed in the pending list stay open, and a listed row must still miss
    pending = {key for key in read_pending(args.pending) if key.startswith("floorplan_")}
    missed = [(key, message) for key, message in fail.items if key is None or key not in pending]
    for key, message in fail.items:
        if key in pending:
            print(f"OPEN {key}: {message}")
    failed_keys = {key for key, _ in fail.items}
    for key in sorted(pending - failed_keys):
        missed.append((key, f"the pending row {key} matches no miss"))
    if missed:
        for _, message in missed[:50]:
            print(f"FAIL {message}")
        if len(missed) > 50:
            print(f"FAIL and {len(missed) - 50} more")
        sys.exit(1)
    if fail.items:
        print("floorplan and scan targets met, but for the listed misses")
    else:
        print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
