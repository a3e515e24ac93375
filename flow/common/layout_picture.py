import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

# KINDS OF INSTANCE
KINDS = [
    ("macro", ("fakeram", "fakeregfile", "fvc_slice"), 0x4f6d8f),
    ("scan flop", ("SDFH",), 0xd04a3a),
    ("clock gate", ("ICG",), 0xffd000),
    ("buffer", ("BUF", "HB"), 0x2e9e44),
    ("tap", ("TAPCELL",), 0xb0b0b0),
    ("logic", ("",), 0x8fb8e0),
]


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit layout_picture.py DATABASE PNG")
        sys.exit(2)
    database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = database.getChip().getBlock()

    # One layer for each kind of instance, then the die and the signal pins.
    picture = kdb.Layout()
    picture.dbu = 1.0 / block.getDbUnitsPerMicron()
    canvas = picture.create_cell("picture")
    layers = [picture.layer(index + 1, 0) for index in range(len(KINDS))]
    die_layer = picture.layer(20, 0)
    pin_layer = picture.layer(21, 0)
    die = block.getDieArea()
    canvas.shapes(die_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        name = inst.getMaster().getName()
        if name.startswith(("FILLER", "DECAP")):
            continue
        index = next(i for i, (_, prefixes, _) in enumerate(KINDS) if name.startswith(prefixes))
        box = inst.getBBox()
        canvas.shapes(layers[index]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    grow = block.getDbUnitsPerMicron() // 3
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                canvas.shapes(pin_layer).insert(
                    kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()).enlarged(grow, grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    styles = [("%d/0" % (i + 1), colour, 0) for i, (_, _, colour) in enumerate(KINDS)]
    styles += [("20/0", 0x000000, 1), ("21/0", 0x000000, 0)]
    for source, colour, dither in styles:
        properties = lay.LayerProperties()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(sys.argv[2], 700, 640)


main()
