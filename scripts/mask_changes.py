# ============================================================================
# mask_changes.py : layers that differ between two GDS, and a picture
# ============================================================================
# Run as: klayout -zz -rd before=GDS -rd after=GDS -rd report=TXT
#           -rd image=PNG -rd window="X1 Y1 X2 Y2" -r scripts/mask_changes.py

import pya

# Routing and cut layers of the kit's GDS map, bottom up
LAYERS = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49),
          ("Metal4", 50), ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126),
          ("TopVia2", 133), ("TopMetal2", 134)]

layouts = {}
for name, path in (("before", before), ("after", after)):
    layout = pya.Layout()
    layout.read(path)
    if layout.cell("pbex") is None:
        raise SystemExit(f"mask_changes: no cell pbex in {path}")
    layouts[name] = layout


def region(name, number):
    layout = layouts[name]
    index = layout.find_layer(number, 0)
    if index is None:
        return pya.Region()
    return pya.Region(layout.cell("pbex").begin_shapes_rec(index))


# ============================================================================
# Differences by layer
# ============================================================================

lines = []
changes = {}
for name, number in LAYERS:
    old = region("before", number)
    new = region("after", number)
    added = new - old
    removed = old - new
    changes[name] = (added, removed)
    lines.append(f"{name:<10} {number:>4}/0  added {added.count():>5} shapes {added.area() / 1e6:>10.3f} um2"
                 f"  removed {removed.count():>5} shapes {removed.area() / 1e6:>10.3f} um2")
changed = [name for name, (added, removed) in changes.items() if not added.is_empty() or not removed.is_empty()]
lines.append(f"masks changed: {len(changed)} ({' '.join(changed) if changed else 'none'})")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

# ============================================================================
# Picture of a window
# ============================================================================

# The after layout's lower metals faint, and what was added or removed bold
x1, y1, x2, y2 = (float(value) for value in window.split())
box = pya.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))
picture = pya.Layout()
picture.dbu = layouts["after"].dbu
top = picture.create_cell("pbex_change")
styles = []
for name, number in LAYERS[:5]:
    index = picture.layer(number, 0, name)
    top.shapes(index).insert(region("after", number) & pya.Region(box))
    styles.append((number, 0, name))
added_index = picture.layer(1000, 0, "added")
removed_index = picture.layer(1001, 0, "removed")
for name, (added, removed) in changes.items():
    top.shapes(added_index).insert(added & pya.Region(box))
    top.shapes(removed_index).insert(removed & pya.Region(box))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(picture)
view.cellview(cell_view).cell = view.cellview(cell_view).layout().cell("pbex_change")
colors = {"Metal1": 0x9999ff, "Via1": 0xbbbbbb, "Metal2": 0x99cc99, "Via2": 0xbbbbbb, "Metal3": 0xffcc99}
for number, datatype, name in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@{cell_view + 1}"
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 2
    view.insert_layer(view.end_layers(), properties)
for number, color in ((1000, 0xd00000), (1001, 0x0000d0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{cell_view + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x1, y1, x2, y2))
view.save_image(image, 1200, int(1200 * (y2 - y1) / (x2 - x1)))
print(f"mask_changes: picture of {window} um in {image}")
