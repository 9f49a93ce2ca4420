"""Picture of a metal-only ECO layout with the used spare cells and their wires marked.

Usage: eco2_picture.py LAYOUT.def PATCH.tsv PICTURE.png TOP
"""

import os
import re
import struct
import sys
import zlib

import klayout
import klayout.db as db
import klayout.lay as lay

layout_def, patch_file, picture, top_name = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def fail(message):
    sys.exit(f"eco2_picture: {message}")


def plain(name):
    return name.replace("\\", "")


# PATCH
# A used spare is a spare cell whose pin the patch rewires or connects. Every net that the patch names is drawn: the
# new nets, the nets that lose a pin and the existing nets that are tapped.
if not os.path.isfile(patch_file):
    fail(f"no patch file {patch_file}")
field_counts = {"net": 2, "rewire": 5, "connect": 4, "disconnect": 4}
patch_nets = set()
patch_cells = set()
used_spares = set()
with open(patch_file) as file:
    for number, line in enumerate(file, 1):
        fields = line.rstrip("\n").split("\t")
        if fields == [""]:
            continue
        if field_counts.get(fields[0]) != len(fields):
            fail(f"cannot read line {number} of {patch_file}: {line.strip()}")
        if fields[0] == "net":
            patch_nets.add(fields[1])
            continue
        patch_cells.add(plain(fields[1]))
        patch_nets.update(fields[3:])
        if fields[0] in ("rewire", "connect") and fields[1].startswith("spare_"):
            used_spares.add(fields[1])
if not used_spares:
    fail(f"{patch_file} uses no spare cell")
patch_nets = {plain(name) for name in patch_nets}

# READ
# The kit's LEF names a GDS cell for every macro, and KLayout would leave such cells empty, so the LEF outlines are
# taken instead. Wires are read with their net names, and vias are left out.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
)
lefdef.macro_resolution_mode = 1
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_placement_blockages = False
lefdef.instance_property_name = "name"
lefdef.net_property_name = "net"
layout = db.Layout()
layout.read(layout_def, options)
if not layout.has_cell(top_name):
    fail(f"{layout_def} has no cell {top_name}")
top = layout.cell(top_name)
dbu = layout.dbu

# PICTURE LAYERS
picture_layout = db.Layout()
picture_layout.dbu = dbu
picture_top = picture_layout.create_cell(top_name)
layer_colours = []


def picture_layer(fill, frame=None):
    layer_colours.append((fill, frame or fill))
    return picture_layout.layer(len(layer_colours) - 1, 0)


# Later layers are drawn on top.
cell_layer = picture_layer("#34373c")
sram_layer = picture_layer("#7a8796")
spare_layer = picture_layer("#2fb8e8")
wire_layer = picture_layer("#ff4d4d")
used_layer = picture_layer("#ff1a1a", "#ffffff")
die_layer = picture_layer("#9098a0")
text_layer = picture_layer("#ffffff")

# CELLS
# Spare cells are drawn as squares centred on the cell, because a single cell is only a few pixels wide at this scale.
used_marker = 3.0                   # um square
spare_marker = 1.4                  # um square
physical_cell = re.compile(r"(TAPCELL|FILLER|DECAP)")


def marker(box, size):
    half = round(size / 2 / dbu)
    centre = box.center()
    return db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)


def cluster(name):
    parts = name.split("_")
    return parts[2] if parts[1] == "tie" else parts[1]


other_cells = db.Region()
used_markers = db.Region()
spare_markers = db.Region()
placed_cells = set()
placed_spares = set()
unused_count = 0
unused_ties = 0
sram_count = 0
for instance in top.each_inst():
    master = instance.cell.name
    name = instance.property("name")
    if name is None or master.startswith("VIA") or physical_cell.match(master):
        continue
    if instance.cell.is_empty():
        fail(f"{master} has no outline")
    placed_cells.add(plain(name))
    box = instance.bbox()
    if master.startswith("fake"):
        picture_top.shapes(sram_layer).insert(box)
        sram_count += 1
    elif name in used_spares:
        used_markers.insert(marker(box, used_marker))
        placed_spares.add(name)
    elif name.startswith("spare_"):
        spare_markers.insert(marker(box, spare_marker))
        unused_count += 1
        unused_ties += name.startswith("spare_tie_")
    else:
        other_cells.insert(box)

missing = sorted(used_spares - placed_spares)
if missing:
    fail(f"{len(missing)} spare cells of the patch are not in {layout_def}, first {missing[0]}")
missing = sorted(patch_cells - placed_cells)
if missing:
    fail(f"{len(missing)} cells of the patch are not in {layout_def}, first {missing[0]}")
sram_expected = 24
if sram_count != sram_expected:
    fail(f"{sram_count} SRAMs, {sram_expected} expected")

picture_top.shapes(cell_layer).insert(other_cells.merged())
picture_top.shapes(spare_layer).insert(spare_markers)
picture_top.shapes(used_layer).insert(used_markers)

# PATCH WIRES
# Wires are widened to about two pixels, since the thinnest is a few hundredths of a micron.
net_names = {}
patch_wires = db.Region()
wired_nets = set()
wire_length = 0
for index in layout.layer_indexes():
    if not re.fullmatch(r"M\d+", layout.get_info(index).name):
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id not in net_names:
            name = shape.property("net")
            net_names[shape.prop_id] = plain(name) if name is not None else None
        name = net_names[shape.prop_id]
        if name not in patch_nets:
            continue
        wired_nets.add(name)
        patch_wires.insert(shape.polygon)
        if shape.is_path():
            points = list(shape.path.each_point())
            wire_length += sum(start.distance(end) for start, end in zip(points, points[1:])) * dbu
picture_top.shapes(wire_layer).insert(patch_wires.merged().sized(round(0.2 / dbu)))


# NETS WITHOUT WIRES
# A net that the patch leaves with a single pin, such as a tie net whose last load moved, has nothing to route. Its
# pins are counted in the DEF text, which KLayout does not keep.
def pin_counts(names):
    counts = {}
    with open(layout_def) as file:
        for line in file:
            if line.startswith("NETS "):
                break
        statement = None
        for line in file:
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if line.startswith("    - "):
                name = plain(tokens[1])
                statement = name if name in names else None
                tokens = tokens[2:]
                if statement:
                    counts[statement] = 0
            if not statement:
                continue

            # Pins come first and end at the first option or at the semicolon.
            ends = [index for index, token in enumerate(tokens) if token in ("+", ";")]
            counts[statement] += tokens[:ends[0] if ends else len(tokens)].count("(")
            if ends:
                statement = None
    return counts


unwired = sorted(patch_nets - wired_nets)
single_pin_nets = []
if unwired:
    counts = pin_counts(set(unwired))
    single_pin_nets = [name for name in unwired if counts.get(name, 2) < 2]
    routed_missing = [name for name in unwired if name not in single_pin_nets]
    if routed_missing:
        absent = [name for name in routed_missing if name not in counts]
        fail(f"{len(routed_missing)} nets of the patch have no wire in {layout_def} ({len(absent)} of them are not "
             f"in its NETS), first {routed_missing[0]}")

# DIE
outline = [index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE"]
if not outline or top.shapes(outline[0]).is_empty():
    fail(f"{layout_def} has no die area")
die = top.bbox_per_layer(outline[0])
picture_top.shapes(die_layer).insert(db.Region(die) - db.Region(die.enlarged(-round(0.6 / dbu))))

# LEGEND
text_generator = db.TextGenerator.default_generator()
cap_height = text_generator.text("H", dbu).bbox().height() * dbu


def text(string, height, x, y):
    shapes = text_generator.text(string, dbu, height / cap_height)
    box = shapes.bbox()
    place = db.Trans(round(x / dbu), round(y / dbu)) * db.Trans(-box.left, -box.center().y)
    picture_top.shapes(text_layer).insert(shapes.transformed(place))
    return x + box.width() * dbu


clusters = {}
for name in sorted(used_spares, key=lambda name: [int(part) if part.isdigit() else part for part in name.split("_")]):
    clusters[cluster(name)] = clusters.get(cluster(name), 0) + 1
cluster_list = ", ".join(f"{name} {count}" for name, count in clusters.items())
legend = [
    [
        (f"used spares: {len(used_spares)} ({cluster_list})", used_layer),
        (f"patch wires: {len(wired_nets)} nets, {wire_length:.0f} um", wire_layer),
    ],
    [
        (f"unused spares: {unused_count} ({unused_ties} tie cells)", spare_layer),
        ("SRAM", sram_layer),
        ("other cells", cell_layer),
    ],
]
legend_text = 3.5
for row, entries in enumerate(legend):
    left = 0.0
    middle = -7.0 - row * (legend_text + 3.5)
    for name, layer in entries:
        picture_top.shapes(layer).insert(db.DBox(left, middle - 1.8, left + 4.5, middle + 1.8).to_itype(dbu))
        left = text(name, legend_text, left + 6.5, middle) + 10.0

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(picture_layout, False)
view.max_hier()
view.clear_layers()
for index, (fill, frame) in enumerate(layer_colours):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

picture_width = 1200                # pixels
frame = picture_top.dbbox().enlarged(3.0, 3.0)
picture_height = round(picture_width * frame.height() / frame.width())
view.save_image_with_options(picture, picture_width, picture_height, 0, 2, 0, frame, False)


# GENERATOR NOTE
# Text chunks after the PNG header name the script and the layout that made the picture.
def png_text(keyword, value):
    body = keyword.encode() + b"\0" + value.encode()
    return struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))


with open(picture, "rb") as file:
    png = file.read()
header_end = 8 + 25                 # signature, then the IHDR chunk
notes = png_text("Software", f"flow/eco2_picture.py with KLayout {klayout.__version__}")
notes += png_text("Source", f"{os.path.basename(layout_def)} of {top_name}, {os.path.basename(patch_file)}")
with open(picture, "wb") as file:
    file.write(png[:header_end] + notes + png[header_end:])

single_pin_note = f", {len(single_pin_nets)} left with one pin and no wire" if single_pin_nets else ""
print(f"eco2_picture: {picture}, {picture_width} x {picture_height} pixels, {os.path.getsize(picture)} bytes, "
      f"{len(used_spares)} used spares ({cluster_list}), {len(wired_nets)} patch nets{single_pin_note}, "
      f"{wire_length:.0f} um of wire, {unused_count} unused spares of which {unused_ties} tie cells")
