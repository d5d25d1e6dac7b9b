#!/usr/bin/env python3
"""Derive the die outline from the standard-cell area of a routed DEF, as the physical plan defines it."""

import argparse
import math
import sys

from check_floorplan import UNCOUNTED, read_def, read_lef, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    utilization = float(settings["target_utilization"])
    aspect = float(settings["aspect_ratio"])
    margin = float(settings["core_margin"])

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    if not design["components"]:
        sys.exit(f"derive_outline: no components in {args.def_file}")

    # scan flops, tree and repair buffers count; taps, fill and decap do not
    cells = 0.0
    sram = 0.0
    counted = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            sys.exit(f"derive_outline: no LEF view of {component['master']} ({name})")
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            sram += width * height
        elif not UNCOUNTED.search(component["master"]):
            cells += width * height
            counted += 1

    # core = SRAM area + cell area / utilization, and (a H - 2 m)(H - 2 m) = core with W = a H
    core = sram + cells / utilization
    height = (2 * margin * (aspect + 1) + math.sqrt((2 * margin * (aspect + 1)) ** 2 - 4 * aspect * (4 * margin ** 2 - core))) / (2 * aspect)
    width = aspect * height
    print(f"standard cells    {counted} cells, {cells:.0f} um2")
    print(f"SRAMs             {sram:.0f} um2")
    print(f"core area         {sram:.0f} + {cells:.0f} / {utilization:.2f} = {core:.0f} um2")
    print(f"die               {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, margin {margin} um")
    print(f"frozen_die        {{{width:.2f} {height:.2f}}}")


if __name__ == "__main__":
    main()
