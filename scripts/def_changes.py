#!/usr/bin/env python3
"""Cells and routed nets that differ between two DEF files of one design."""

import argparse
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    name = None
    text = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            if words[0] == "-":
                name = words[1]
                text = [line.strip()]
            else:
                text.append(line.strip())
            if line.rstrip().endswith(";"):
                entry = " ".join(text)
                if section == "COMPONENTS":
                    components[name] = entry
                else:
                    nets[name] = entry
    if not components or not nets:
        sys.exit(f"def_changes: no COMPONENTS or NETS section in {path}")
    return components, nets


def placement(entry):
    found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    master = entry.split()[2]
    return master, found.groups()[1:] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", type=int, default=20, help="names listed of each kind")
    parser.add_argument("--fill", default="sky130_fd_sc_hd__fill_", help="prefix of filler masters")
    args = parser.parse_args()

    cells_before, nets_before = read_def(args.before)
    cells_after, nets_after = read_def(args.after)

    kinds = {"added": [], "removed": [], "resized": [], "moved": [], "fill added": [], "fill removed": [],
             "fill resized": []}
    for name, entry in cells_after.items():
        master, place = placement(entry)
        if name not in cells_before:
            kinds["fill added" if master.startswith(args.fill) else "added"].append(f"{name} {master}")
            continue
        old_master, old_place = placement(cells_before[name])
        if old_master != master:
            kind = "fill resized" if master.startswith(args.fill) else "resized"
            kinds[kind].append(f"{name} {old_master} -> {master}")
        if old_place != place:
            kinds["moved"].append(name)
    for name, entry in cells_before.items():
        if name not in cells_after:
            master = placement(entry)[0]
            kinds["fill removed" if master.startswith(args.fill) else "removed"].append(f"{name} {master}")

    rerouted = [name for name in nets_after if name in nets_before and nets_after[name] != nets_before[name]]
    new_nets = [name for name in nets_after if name not in nets_before]
    gone_nets = [name for name in nets_before if name not in nets_after]
    clock_nets = [name for name in rerouted if "USE CLOCK" in nets_after[name]]

    for kind, names in kinds.items():
        print(f"cells {kind}: {len(names)}")
        for name in names[: args.list]:
            print(f"  {name}")
    print(f"nets rerouted: {len(rerouted)}, clock nets among them: {len(clock_nets)}")
    for name in rerouted[: args.list]:
        print(f"  {name}{' (clock)' if name in clock_nets else ''}")
    print(f"nets added: {len(new_nets)} {' '.join(new_nets[: args.list])}")
    print(f"nets removed: {len(gone_nets)} {' '.join(gone_nets[: args.list])}")


if __name__ == "__main__":
    main()
