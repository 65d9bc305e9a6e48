# Layout picture from a box list, drawn by KLayout in batch mode:
# klayout -zz -r flow/image.py -rd boxes=FILE -rd png=PNG
import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("atc")
styles = {
    "die": (0x000000, 1),
    "cell": (0x40a040, 0),
    "tap": (0x909090, 0),
    "clock": (0xe000e0, 0),
    "hold": (0x00a0e0, 0),
    "macro": (0x505080, 0),
    "M8": (0x3050c0, 5),
    "M9": (0xc08030, 5),
    "pin": (0xd00000, 0),
}
layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(styles)}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if kind == "die":
            canvas.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2, pya.DPoint(box.left, box.top), box.p1], 0.3))
        else:
            canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    colour, dither = styles[picture.get_info(props.layer_index()).name]
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(png, 1600, 1000)
