import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef  # noqa: E402

DESIGN = "sucrose_cxe"
views, result_path = sys.argv[1], sys.argv[2]
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

# LAYER MAP
# The kit's technology file names every GDS layer, with .PIN and .LABEL for pin shapes and text.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    entries = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())
layer_name = {(int(layer), int(datatype)): name for name, layer, datatype in entries}

macro = lef.read_macro(os.path.join(views, f"{DESIGN}.lef"))
layout = db.Layout()
layout.read(os.path.join(views, f"{DESIGN}.gds"))
rows = []


def row(*fields):
    rows.append([str(field) for field in fields])


# TOP CELL AND OUTLINE
tops = [cell.name for cell in layout.top_cells()]
row("top_cell", ",".join(tops), macro["name"], "ok" if tops == [macro["name"]] else "MISMATCH")
top = layout.cell(macro["name"]) if macro["name"] in tops else layout.top_cell()

x0, y0 = macro["origin"]
width, height = macro["size"]
wanted = (x0, y0, x0 + width, y0 + height)
box = top.dbbox()
held = (box.left, box.bottom, box.right, box.top)
close = max(abs(a - b) for a, b in zip(held, wanted)) < layout.dbu
row("bbox_um", " ".join(f"{value:g}" for value in held), " ".join(f"{value:g}" for value in wanted),
    "ok" if close else "MISMATCH")

# LAYERS
# Shapes of the top cell itself by layer name; the cells and vias below it are not counted.
shapes = {}
texts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = layer_name.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
    for shape in top.shapes(index).each():
        if shape.is_text():
            texts.setdefault(shape.text.string, []).append((name, shape.text.x * layout.dbu, shape.text.y * layout.dbu))
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            shapes.setdefault(name, []).append(shape.dbbox())
unknown = sorted(name for name in shapes if "/" in name)
row("layers", " ".join(sorted(shapes)), "", "ok" if not unknown else "UNMAPPED " + " ".join(unknown))

lef_pin_layers = sorted({shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]})
gds_pin_layers = sorted(name[:-4] for name in shapes if name.endswith(".PIN"))
row("pin_layers", " ".join(gds_pin_layers), " ".join(lef_pin_layers),
    "ok" if gds_pin_layers == lef_pin_layers else "MISMATCH")

# PINS
# Every LEF pin shape must stand on the same layer in the GDS, and the pin's label must lie in one
# of its shapes.
pin_boxes = {}
for name, boxes in shapes.items():
    if name.endswith(".PIN"):
        pin_boxes[name[:-4]] = {(round(b.left, 4), round(b.bottom, 4), round(b.right, 4), round(b.top, 4)) for b in boxes}
missing_shapes = []
missing_labels = []
for name, pin in macro["pins"].items():
    for layer, left, bottom, right, upper in pin["shapes"]:
        key = (round(left + x0, 4), round(bottom + y0, 4), round(right + x0, 4), round(upper + y0, 4))
        if key not in pin_boxes.get(layer, set()):
            missing_shapes.append(name)
            break
    inside = False
    for label_layer, x, y in texts.get(name, []):
        for layer, left, bottom, right, upper in pin["shapes"]:
            if label_layer == f"{layer}.LABEL" and left + x0 <= x <= right + x0 and bottom + y0 <= y <= upper + y0:
                inside = True
    if not inside:
        missing_labels.append(name)
row("pin_shapes", f"{len(macro['pins']) - len(missing_shapes)} of {len(macro['pins'])}", " ".join(missing_shapes[:5]),
    "ok" if not missing_shapes else "MISMATCH")
row("pin_labels", f"{len(macro['pins']) - len(missing_labels)} of {len(macro['pins'])}", " ".join(missing_labels[:5]),
    "ok" if not missing_labels else "MISMATCH")

# SAMPLE PINS
for name in ("tx_valid", "tx_data[0]", "dma_rd_data[255]", "ahb_hwdata[31]", "rx_data0[65]", "core_clk", "VDD"):
    if name in macro["pins"]:
        layer, left, bottom, right, upper = macro["pins"][name]["shapes"][0]
        labels = ";".join(f"{label_layer} {x:g} {y:g}" for label_layer, x, y in texts.get(name, []))
        row("pin", name, f"{layer} {left:g} {bottom:g} {right:g} {upper:g}", labels or "no label", "info")

with open(result_path, "w") as result:
    result.write("\n".join("\t".join(fields) for fields in rows) + "\n")
print("\n".join("  ".join(fields) for fields in rows))
sys.exit(1 if any(fields[-1] not in ("ok", "info") for fields in rows) else 0)
