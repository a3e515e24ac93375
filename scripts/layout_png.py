"""Draw a level's GDS as a small PNG for runs/ (generator of runs/fvc_*_routed.png).

Usage: $PYTHON_EXE scripts/layout_png.py GDS LYP OUT.png [WIDTH]

Filler and decap cells are left out, so that the logic, the macros and the
wires show. The layer colours are the platform's (asap7.lyp).
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    gds, lyp, out = argv[1:4]
    width = int(argv[4]) if len(argv) > 4 else 900
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"layout_png: {gds} has no single top cell")
    dropped = 0
    for inst in list(top.each_inst()):
        name = layout.cell(inst.cell_index).name
        if name.startswith("FILLER") or name.startswith("DECAP"):
            inst.delete()
            dropped += 1
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.load_layer_props(lyp)
    # Drawn metal M1 to M6 and the outlines only: the bus on M7, the power straps on
    # M8 and M9, the pins, labels and blockages would hide the rest.
    metals = {100: "#000000", 19: "#4f6d8f", 20: "#c0504d", 30: "#4f9f4f", 40: "#8fb8e0",
              50: "#d8a040", 60: "#9060b0"}
    for layer in view.each_layer():
        if layer.source_datatype == 0 and layer.source_layer in metals:
            layer.visible = True
            # Cell outlines (layer 100) as frames, metal filled.
            layer.dither_pattern = 1 if layer.source_layer == 100 else 0
            layer.transparent = layer.source_layer == 100
            layer.fill_color = int(metals[layer.source_layer][1:], 16)
            layer.frame_color = layer.fill_color
        else:
            layer.visible = False
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"layout_png: {out} ({width} x {height}), {dropped} filler and decap cells left out")
    del index


if __name__ == "__main__":
    main(sys.argv)
