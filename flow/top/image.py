import argparse

import klayout.db as db
import klayout.lay as lay

# cell colours by unit, first match wins; names are the instance names in the DEF
UNITS = [
    ("tiles", None, 0xd8dde6),
    ("output stage", "u_output_stage.", 0xd03030),
    ("input stage", "u_input_stage.", 0x2f9e44),
    ("loop hub", "u_loop_hub.", 0x9c36b5),
    ("spines", "u_spine_", 0xe67700),
    ("register block and slave", ("u_reg_block.", "u_ahb_slave.", "u_reset_sync."), 0x1098ad),
    ("tile clock gates", "g_tile", 0x000000),
    ("other cells", "", 0x364fc7),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--macro", default="tr_tile")
parser.add_argument("--png", required=True)
parser.add_argument("--size", type=int, default=2000)
arguments = parser.parse_args()

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = arguments.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.instance_property_name = "name"
source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# one layer a unit, boxes of the placed instances, taps left out
figure = db.Layout()
figure.dbu = source.dbu
canvas = figure.create_cell("placement")
layers = [figure.layer(index, 0) for index in range(len(UNITS))]
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("VIA", "TAPCELL")):
        continue
    name = dict(source.properties(instance.prop_id)).get("name", "") if instance.prop_id else ""
    box = instance.bbox()
    if master == arguments.macro:
        unit = 0
    else:
        unit = next(index for index, (label, prefix, colour) in enumerate(UNITS)
                    if index > 0 and name.startswith(prefix if isinstance(prefix, tuple) else (prefix,)))
    canvas.shapes(layers[unit]).insert(box)

# die outline and channel blockages
outline = figure.layer(100, 0)
canvas.shapes(outline).insert(db.Box(top.bbox()))
blockage_layer = source.find_layer(db.LayerInfo("PLACEMENT_BLK"))
blockages = figure.layer(101, 0)
if blockage_layer is not None:
    canvas.shapes(blockages).insert(top.shapes(blockage_layer))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(figure, False)
view.clear_layers()
styles = [(layers[index], colour, 0) for index, (label, prefix, colour) in enumerate(UNITS)]
styles += [(blockages, 0xf0c040, 2), (outline, 0x000000, 1)]
for layer, colour, dither in styles:
    properties = lay.LayerProperties()
    properties.source_layer = figure.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = colour
    properties.frame_color = colour if dither == 0 else 0x606060
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.png, arguments.size, arguments.size)
print(f"wrote {arguments.png}")
