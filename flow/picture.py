import pya

# COLOURS
# Lanes in greens and blues by number, the other units in the colours of the README's legend, and the
# spare sets in black with a wide frame, so that each set shows as a dash. Spares that a metal-only
# change uses, and the SRAM clock gates with their buffers, are orange with a wider frame.
UNIT_COLOURS = {
    "0": 0x2E7D32, "1": 0x43A047, "2": 0x66BB6A, "3": 0x9CCC65,
    "4": 0x1565C0, "5": 0x1E88E5, "6": 0x42A5F5, "7": 0x90CAF9,
    "covariance": 0x00ACC1, "subspace": 0xFDD835, "spectrum": 0xD81B60,
    "stream": 0xE53935, "report": 0x8E24AA, "-": 0xBDBDBD,
}
SPARE_COLOUR = 0x000000
USED_SPARE_COLOUR = 0xFF6D00
SRAM_CLOCK_COLOUR = 0xFF6D00
MACRO_COLOUR = 0x424242
PIN_COLOUR = 0x000000

cells_file = cells  # noqa: F821 (given with -rd)
image_file = image  # noqa: F821

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fpe_top")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


def box(x1, y1, x2, y2):
    return pya.DBox(float(x1), float(y1), float(x2), float(y2))


# SHAPES
sums = {}
with open(cells_file) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            die = box(*words[1:5])
            top.shapes(layer("die")).insert(die)
        elif words[0] == "cell":
            unit = words[1]
            shape = box(*words[2:6])
            top.shapes(layer(unit)).insert(shape)
            if unit.isdigit():
                total = sums.setdefault(unit, [0, 0.0, 0.0])
                total[0] += 1
                total[1] += shape.center().x
                total[2] += shape.center().y
        elif words[0] == "macro":
            shape = box(*words[2:6])
            top.shapes(layer("macro")).insert(shape)
            label = words[1].replace("u_", "").replace("_ram", "").replace("_", " ").upper()
            text = pya.DText(label, shape.center().x, shape.center().y)
            text.halign = pya.HAlign.HAlignCenter
            top.shapes(layer("label")).insert(text)
        elif words[0] == "pin":
            top.shapes(layer("pin")).insert(box(words[2], float(words[3]) - 1.5, words[4], words[5]))

for unit, (count, x, y) in sums.items():
    text = pya.DText("lane " + unit, x / count, y / count)
    text.halign = pya.HAlign.HAlignCenter
    top.shapes(layer("label")).insert(text)
edge = die.bottom - 6
top.shapes(layer("label")).insert(pya.DText("s_axis pins", die.left + die.width() * 0.2, edge))
top.shapes(layer("label")).insert(pya.DText("core_clk, rst_n, scan", die.center().x - 25, edge))
top.shapes(layer("label")).insert(pya.DText("m_axis pins", die.left + die.width() * 0.7, edge))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "5")
view.set_config("text-font", "0")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "fpe_top"
view.add_missing_layers()
names = {layout.get_info(index).layer: name for name, index in layers.items()}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = names.get(properties.source_layer)
    properties.frame_color = 0x000000
    properties.width = 0
    if name == "spare_used":
        properties.fill_color = USED_SPARE_COLOUR
        properties.frame_color = USED_SPARE_COLOUR
        properties.dither_pattern = 0
        properties.width = 7
    elif name == "sram_clock":
        properties.fill_color = SRAM_CLOCK_COLOUR
        properties.frame_color = SRAM_CLOCK_COLOUR
        properties.dither_pattern = 0
        properties.width = 7
    elif name == "spare":
        properties.fill_color = SPARE_COLOUR
        properties.frame_color = SPARE_COLOUR
        properties.dither_pattern = 0
        properties.width = 3
    elif name in UNIT_COLOURS:
        properties.fill_color = UNIT_COLOURS[name]
        properties.frame_color = UNIT_COLOURS[name]
        properties.dither_pattern = 0
    elif name == "macro":
        properties.fill_color = 0xFFFFFF
        properties.frame_color = MACRO_COLOUR
        properties.dither_pattern = 1
        properties.width = 2
    elif name == "pin":
        properties.fill_color = PIN_COLOUR
        properties.frame_color = PIN_COLOUR
        properties.dither_pattern = 0
    elif name == "die":
        properties.fill_color = 0xFFFFFF
        properties.dither_pattern = 1
        properties.width = 2
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_box(pya.DBox(die.left - 4, die.bottom - 12, die.right + 4, die.top + 4))
view.save_image(image_file, 1000, int(1000 * (die.height() + 16) / (die.width() + 8)))
