"""Picture of an ECO: the routed layout with the nets that the ECO routed again and the spare cells that it used.

Run by the layout viewer in batch mode (klayout -b -r scripts/eco_picture.py), with the inputs in the environment:
ECO_PICTURE_DEF (the ECO's routed DEF), ECO_PICTURE_LEFS (the technology, cell and macro LEFs, separated by spaces),
ECO_PICTURE_NETS (one net a line), ECO_PICTURE_SPARES (gate,master,spare,x_um,y_um), ECO_PICTURE_OUT (a PNG)
and ECO_PICTURE_WIDTH (pixels, 1200 if unset).

Cells are drawn as grey outlines, the nets in red, the spare gates in blue and a spare flop in green. The picture
is not written when a listed net has no wire in the layout or a listed spare is not placed in it.
"""

import os
import sys

import pya


def fail(message):
    print(f"FAIL eco_picture: {message}")
    sys.exit(1)


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing input '{path}'")
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def main():
    def_file = environment("ECO_PICTURE_DEF")
    lefs = environment("ECO_PICTURE_LEFS").split()
    nets = set(read_lines(environment("ECO_PICTURE_NETS")))
    rows = read_lines(environment("ECO_PICTURE_SPARES"))
    out = environment("ECO_PICTURE_OUT")
    width = int(os.environ.get("ECO_PICTURE_WIDTH") or 1200)
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            fail(f"missing input '{path}'")
    if not nets:
        fail("no net to draw")
    if len(rows) < 2 or rows[0].split(",")[:3] != ["gate", "master", "spare"]:
        fail("the table of spares has no header or no row")
    spares = {}
    for row in rows[1:]:
        fields = row.split(",")
        if len(fields) != 5:
            fail(f"unparsed row of the spare table: {row}")
        spares[fields[2]] = fields[1]

    # Read the layout with the cells' LEF outlines, the nets' names on their wires and the instances' names
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_net_names = True
    config.net_property_name = 1
    config.produce_inst_names = True
    config.inst_property_name = 1
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    print(f"eco_picture: read {def_file} (top cell {top.name})")

    # Copy the wires of the nets onto a layer of their own
    net_layer = layout.layer(1000, 0)
    drawn = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 0 or info.name[:1] not in ("M", "V"):
            continue
        for shape in top.shapes(index).each():
            name = shape.property(1)
            if name in nets:
                top.shapes(net_layer).insert(shape.bbox())
                drawn.add(name)
    if drawn != nets:
        fail(f"{len(nets - drawn)} nets have no wire in the layout: {' '.join(sorted(nets - drawn)[:5])}")

    # Mark the spares, a little larger than their outlines so that a single cell shows
    gate_layer = layout.layer(1001, 0)
    flop_layer = layout.layer(1002, 0)
    grow = int(round(0.4 / layout.dbu))
    found = set()
    for instance in top.each_inst():
        name = instance.property(1)
        if name in spares:
            layer = flop_layer if spares[name].startswith("SDF") else gate_layer
            top.shapes(layer).insert(instance.bbox().enlarged(grow, grow))
            found.add(name)
    if found != set(spares):
        fail(f"{len(set(spares) - found)} spares are not placed in the layout: {' '.join(sorted(set(spares) - found)[:5])}")

    # Draw the cells' outlines one level down, the nets and the spares on top
    view = pya.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                       ("inst-visible", "false"), ("ghost-cells-visible", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.min_hier_levels = 0
    view.max_hier_levels = 2
    view.clear_layers()
    for layer, fill, frame, dither, line in ((31, 0xf0f0f0, 0xc8c8c8, 1, 1), (1000, 0xd01010, 0xd01010, 0, 2),
                                             (1001, 0x1060e0, 0x0030a0, 0, 2), (1002, 0x10a030, 0x006010, 0, 2)):
        properties = pya.LayerProperties()
        properties.source = f"{layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = top.bbox()
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(out, width, height, 0, 2, 0, pya.DBox(), False)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        fail(f"{out} was not written")
    flops = sum(1 for master in spares.values() if master.startswith("SDF"))
    print(f"eco_picture: {len(drawn)} nets, {len(spares) - flops} spare gates and {flops} spare flops drawn in {out}")


main()
