import pya

# arguments from klayout -rd
# gds_file, png_file
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# signal metal and the die outline
# The supply mesh on M8 and M9 would hide everything below it, so it is left out.
colours = {
    "235/0": 0x000000,
    "20/0": 0x4060ff,
    "30/0": 0xe04040,
    "40/0": 0x30a030,
    "50/0": 0xe0a000,
    "60/0": 0x9040c0,
    "70/0": 0x00a0a0,
}
for source, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if source == "235/0" else 5
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 1280, 1040)
print(f"picture: wrote {png_file}")
