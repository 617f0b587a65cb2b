#!/usr/bin/env python3
"""Draws a placed or routed database as a PNG: die, macros and standard cells
coloured by the first level of hierarchy in their names.

Usage: layout_picture.py DATABASE.odb OUTPUT.png
Run with the Python that has the klayout module ($PYTHON_EXE).
"""
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf"]

DUMP = """read_db {database}
set out [open {table} w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{ [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]] }} {{ continue }}
  set box [$inst getBBox]
  set kind cell
  if {{ [$master isBlock] }} {{ set kind macro }}
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}}
close $out
"""


def group_of(name):
    # first hierarchy level of a flattened name, without escapes and indices
    clean = name.replace("\\", "")
    if clean.startswith(("clkbuf_", "clkload", "delaybuf_", "clock_", "macro_clock", "axi_clk_delay")):
        return "clock tree"
    head = clean.split(".")[0].split("/")[0]
    return head if "." in clean or "/" in clean else "top"


def main():
    database, output = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
    with tempfile.TemporaryDirectory() as folder:
        table = Path(folder) / "boxes.txt"
        script = Path(folder) / "dump.tcl"
        script.write_text(DUMP.format(database=database, table=table))
        subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True,
                       stdout=subprocess.DEVNULL)
        rows = [line.split() for line in table.read_text().splitlines()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    groups = {}
    for row in rows:
        box = db.Box(*(int(value) // 4 for value in row[1:5]))
        if row[0] == "die":
            top.shapes(outline).insert(box)
        elif row[0] == "macro":
            top.shapes(macros).insert(box)
        else:
            group = group_of(row[5])
            if group not in groups:
                groups[group] = layout.layer(10 + len(groups), 0)
            top.shapes(groups[group]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        gds = Path(folder) / "picture.gds"
        layout.write(str(gds))
        view.load_layout(str(gds), False)
    view.clear_layers()
    view.max_hier()

    def add(layer_index, colour, fill):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = fill
        view.insert_layer(view.end_layers(), properties)

    add(outline, "#000000", 1)
    for number, (group, layer_index) in enumerate(sorted(groups.items())):
        add(layer_index, COLOURS[number % len(COLOURS)], 0)
    add(macros, "#404040", 2)
    view.zoom_fit()
    output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(output), 1000, 700)
    print(f"layout_picture: wrote {output} with groups {', '.join(sorted(groups))}")


if __name__ == "__main__":
    main()
