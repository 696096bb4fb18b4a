import pya

# INPUTS
# Run by klayout -zz -r with -rd boxes=FILE -rd png=OUT -rd width=PIXELS. Each line of the boxes
# file is a kind and an outline in um, as flow/scripts/picture_boxes.tcl writes it.
styles = {
    "die": (0x000000, 0xffffff, 1),
    "cell": (0x909090, 0xa0a0a0, 0),
    "tap": (0xc0c0c0, 0xc0c0c0, 0),
    "macro": (0x203c80, 0x3050a0, 0),
    "blockage": (0xc03030, 0xc03030, 2),
}

picture = pya.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
layers = {}
for number, kind in enumerate(styles, start=1):
    layers[kind] = picture.layer(number, 0)

with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in styles or len(corners) != 4:
            raise SystemExit(f"unreadable outline: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# DRAWING
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind, (outline, fill, dither) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@1"
    props.frame_color = outline
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.max_hier()
pixels = int(width)
box = top.bbox()
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
