#!/usr/bin/env python3
"""Layout picture of a placed level"""

import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (1, "#404040", "#ffffff"),
    "cells": (2, "#3a7bd5", "#8fb5ea"),
    "macros": (3, "#8a4f00", "#f0b060"),
    "blocks": (4, "#2e7d32", "#a5d6a7"),
    "pins": (5, "#c62828", "#c62828"),
}


def main():
    def_file, lef_list, picture = sys.argv[1:4]
    lefs = [line for line in pathlib.Path(lef_list).read_text().split() if line]
    lefs += [str(pathlib.Path(path).resolve()) for path in sys.argv[4:]]

    # Read the DEF over the LEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(def_file, options)
    top = source.top_cell()

    # Redraw instances and pins as plain shapes on a few layers
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(top.name)
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}
    cell.shapes(layers["die"]).insert(top.bbox())
    counts = {"cells": 0, "macros": 0, "blocks": 0}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("fake"):
            kind = "macros"
        elif name.startswith("ecmp_"):
            kind = "blocks"
        elif "_ASAP7_75t_" in name and not name.startswith("TAPCELL"):
            kind = "cells"
        else:
            continue
        cell.shapes(layers[kind]).insert(instance.bbox())
        counts[kind] += 1
    for layer_index in source.layer_indexes():
        if "PIN" in source.get_info(layer_index).name.upper():
            for shape in top.shapes(layer_index).each():
                box = shape.bbox()

                # Signal pins only, the supply straps would cover the picture
                if max(box.width(), box.height()) * source.dbu < 2.0:
                    cell.shapes(layers["pins"]).insert(box.enlarged(300, 300))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    colors = {number: (frame, fill, name) for name, (number, frame, fill) in STYLE.items()}
    layer_iterator = view.begin_layers()
    while not layer_iterator.at_end():
        properties = layer_iterator.current().dup()
        frame, fill, name = colors[properties.source_layer]
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 1 if name == "die" else 0
        view.set_layer_properties(layer_iterator, properties)
        layer_iterator.next()
    view.max_hier()
    view.zoom_fit()
    bbox = top.bbox()
    width = 1200
    height = max(200, int(width * bbox.height() / bbox.width()) + 20)
    view.save_image(picture, width, height)
    print(f"image: wrote {picture}, {counts['cells']} cells, {counts['macros']} macros, {counts['blocks']} blocks")


if __name__ == "__main__":
    main()
