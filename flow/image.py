# Layout picture
import pya

# Variables from klayout -rd: boxes (from image.tcl) and image (PNG)
print(f"image: reading {boxes}")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tailorbird")
styles = {
    "die": (0, "#000000", 1), "core": (1, "#000000", 1), "strap": (2, "#b0b0b0", 1),
    "halo": (3, "#f0c000", 0), "pad": (4, "#40a040", 1), "bond": (5, "#206020", 1),
    "macro": (6, "#2050c0", 1), "cell": (7, "#c03030", 1),
}
layers = {kind: layout.layer(number, 0, kind) for kind, (number, _, _) in styles.items()}
with open(boxes) as file:
    for line in file:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.DBox(*[float(value) for value in corners]))

# Draw each kind in its own colour, from the back to the front
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
drawing = image + ".oas"
layout.write(drawing)
view.load_layout(drawing, False)
view.clear_layers()
for kind, (number, colour, stipple) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = kind
    props.fill_color = props.frame_color = int(colour[1:], 16)
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 750)
print(f"image: wrote {image}")
