import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_coef_bank", 0x2E86DE),
    ("u_phase_adder", 0xE67E22),
    ("u_slot_map", 0xF1C40F),
    ("u_sample_select", 0x8E44AD),
    ("g_slot", 0x27AE60),
    ("u_band_edge_ted", 0xC0392B),
    ("other", 0xDDDDDD),
]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    for unit, _ in UNITS[:-1]:
        if name.startswith(unit):
            return unit
    return "other"


def main():
    def_path, png_path = sys.argv[1:3]
    sizes = macro_sizes(sys.argv[3:])
    with open(def_path) as handle:
        text = handle.read()
    micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell("tile")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(*die))

    # a box for each placed cell, on its unit's layer
    placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in placed.finditer(components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        box = db.Box(x, y, x + round(width * micron), y + round(height * micron))
        top.shapes(layers[unit_of(name.replace("\\", ""))]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, True)
    colours = {layout.get_info(layers[unit]).layer: colour for unit, colour in UNITS}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        colour = colours.get(properties.source_layer, 0x000000)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if properties.source_layer in colours else 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1200, 1200)


if __name__ == "__main__":
    main()
