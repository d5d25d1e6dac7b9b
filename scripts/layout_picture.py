#!/usr/bin/env python3
"""Draw a placed DEF of ror_top as a PNG: SRAMs, and cells coloured by the unit they belong to."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# colour of each unit, in drawing order
UNITS = [
    ("other", r".", "#b0b0b0"),
    ("hub", r"^(u_loop_engine|u_model_eval|u_recorder|u_chan_bus|u_axi_regs|u_clkctrl_core|u_rst_c)", "#d08020"),
    ("west", r"^(u_sample_in|u_clkctrl_smp|u_rst_smp)", "#c02020"),
    ("even channels", r"^g_chan\\?\[\d*[02468]\\?\]", "#2060c0"),
    ("odd channels", r"^g_chan\\?\[\d*[13579]\\?\]", "#20a060"),
]
SKIPPED = re.compile(r"__(tapvpwrvgnd|fill|decap)")

# drawn by KLayout; argv holds the box file and the picture
KLAYOUT_SCRIPT = r"""
import json
import pya

data = json.load(open(box_file))
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ror_top")
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
layout = view.active_cellview().layout()
top = layout.top_cell()
view.select_cell(top.cell_index(), 0)

def add_layer(number, colour, fill):
    layer = layout.layer(number, 0)
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = fill
    view.insert_layer(view.end_layers(), props)
    return layer

die = add_layer(1, "#000000", 1)
top.shapes(die).insert(pya.DBox(*data["die"]))
for number, (name, colour, boxes) in enumerate(data["groups"], start=2):
    layer = add_layer(number, colour, 0)
    for box in boxes:
        top.shapes(layer).insert(pya.DBox(*box))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_box(pya.DBox(*data["die"]).enlarged(20, 20))
view.save_image(picture, int(width), int(height))
"""


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd"))
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    sram_dir = f"{args.pdk}/sky130A/libs.ref/sky130_sram_macros/lef"
    lefs = [f"{args.platform}/lef/sky130_fd_sc_hd_merged.lef",
            f"{sram_dir}/sky130_sram_1kbyte_1rw1r_32x256_8.lef", f"{sram_dir}/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
    for path in lefs + [args.def_file]:
        if not Path(path).is_file():
            sys.exit(f"layout_picture: missing {path}")
    sizes = read_lef_sizes(lefs)

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    groups = [[name, colour, []] for name, _, colour in UNITS] + [["SRAM", "#606060", []]]
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    placed = 0
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if SKIPPED.search(master) or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height]
        if master.startswith("sky130_sram_"):
            groups[-1][2].append(box)
        else:
            index = max(i for i, pattern in enumerate(patterns) if pattern.search(name))
            groups[index][2].append(box)
        placed += 1
    if placed == 0:
        sys.exit("layout_picture: no placed components in the DEF")

    out = Path(args.out).resolve()
    out.unlink(missing_ok=True)
    height = int(args.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    with tempfile.TemporaryDirectory() as folder:
        box_file = Path(folder) / "boxes.json"
        box_file.write_text(json.dumps({"die": die, "groups": groups}))
        script = Path(folder) / "draw.py"
        script.write_text(KLAYOUT_SCRIPT)
        command = ["klayout", "-zz", "-r", str(script), "-rd", f"box_file={box_file}", "-rd", f"picture={out}",
                   "-rd", f"width={args.width}", "-rd", f"height={height}"]
        result = subprocess.run(command, env=dict(os.environ, QT_QPA_PLATFORM="offscreen"),
                                capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not out.is_file() or out.stat().st_size == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit("layout_picture: no picture written")
    print(out)


if __name__ == "__main__":
    main()
