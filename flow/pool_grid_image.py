import fnmatch
import re
import sys
import tempfile
from pathlib import Path

import pya

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_image import Picture, fail  # noqa: E402

POOL = "u_lid_pool.*"
NETS = ["VDD", "VSS"]
CUTS = ["V4", "V5", "V6", "V7", "V8"]
MARGIN = 3.0  # around the two macros, in microns
GAP = 2.0  # between the panels
JOIN = 0.15  # cuts closer than twice this belong to one stack
MARK = 0.1  # a stack is drawn this much larger than its cuts, to stay in sight
STRAP = 1.0  # narrower M8 shapes are the pads of the stacks


def read_blocks(lefs):
    blocks = {}
    for path in lefs.split():
        with open(path) as lef:
            for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", lef.read(), re.M | re.S):
                size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
                if size and re.search(r"^\s*CLASS BLOCK\b", body, re.M):
                    blocks[name] = (float(size.group(1)), float(size.group(2)))
    return blocks


# The DEFs hold some 600,000 cells and all signal wiring, none of which is drawn. A copy without the
# nets, the pins and every component but the macros reads in about a second instead of fifteen.
def reduce_design(path, blocks, copy_path):
    kept = []
    statement = []
    section = None
    with open(path) as text, open(copy_path, "w") as copy:
        for line in text:
            if section in ("NETS", "PINS"):
                if line.startswith("END " + section):
                    section = None
                continue
            words = line.split()
            if section is None:
                if len(words) == 3 and words[0] in ("NETS", "PINS", "COMPONENTS") and words[2] == ";":
                    section = words[0]
                else:
                    copy.write(line)
                continue
            if words == ["END", "COMPONENTS"]:
                copy.write(f"COMPONENTS {len(kept)} ;\n")
                copy.writelines(kept)
                copy.write(line)
                section = None
                continue
            statement += words
            if not words or words[-1] != ";":
                continue
            if len(statement) > 2 and statement[2] in blocks:
                kept.append("    " + " ".join(statement) + "\n")
            statement = []
    if section is not None:
        fail("pool_grid_image", f"{path}: no END {section}")


def read_design(path, blocks, lefs, folder):
    copy_path = Path(folder) / "design.def"
    reduce_design(path, blocks, copy_path)
    options = pya.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.produce_routing = False
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_blockages = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_net_names = True
    config.net_property_name = "net"
    config.instance_property_name = "instance"
    layout = pya.Layout()
    layout.read(str(copy_path), options)
    copy_path.unlink()
    return layout


def layer_shapes(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return layout.top_cell().shapes(index)
    return pya.Shapes()


# The vias are instances too, so the macros are found from their masters.
def find_macros(layout, blocks, path):
    macros = []
    for master, (size_x, size_y) in blocks.items():
        if not layout.has_cell(master):
            continue
        size = pya.Box(0, 0, int(round(size_x / layout.dbu)), int(round(size_y / layout.dbu)))
        for parent in layout.cell(master).each_parent_inst():
            instance = parent.child_inst()
            name = str(instance.property("instance"))
            if fnmatch.fnmatchcase(name, POOL):
                macros.append((name, instance.trans * size))
    if not macros:
        fail("pool_grid_image", f"{path}: no macro matches {POOL}")
    return sorted(macros)


def read_grid(layout, frame, path):
    # STRAPS
    wires = {}
    for net in NETS:
        for layer in ["M8", "M9"]:
            region = pya.Region()
            for shape in layer_shapes(layout, layer).each_touching(frame):
                if shape.property("net") == net:
                    region.insert(shape.polygon)
            wires[net, layer] = region.merged() & frame
        wires[net, "M8"] = wires[net, "M8"].with_bbox_min(int(round(STRAP / layout.dbu)), None, False)

    # STACKS
    # Cuts that lie together form one stack, and a stack that reaches V4 lands on an M4 pin or an M2 rail.
    # Cuts without V4 are the arrays where M8 and M9 straps cross.
    top = layout.top_cell()
    cuts = {layer: pya.Region() for layer in CUTS}
    for index in layout.layer_indexes():
        layer = layout.get_info(index).name
        if layer in cuts:
            cuts[layer] = pya.Region(top.begin_shapes_rec_touching(index, frame)) & frame
    groups = pya.Region()
    for layer in CUTS:
        groups += cuts[layer]
    join = int(round(JOIN / layout.dbu))
    groups = groups.sized(join).merged()
    stacks = {net: pya.Region() for net in NETS}
    arrays = pya.Region()
    for group in groups.each():
        box = group.bbox().enlarged(-join, -join)
        spot = pya.Region(box)
        owners = [net for net in NETS if not spot.interacting(wires[net, "M9"]).is_empty()]
        if len(owners) != 1:
            fail("pool_grid_image", f"{path}: via group at {box} is under {len(owners)} supply straps on M9")
        if spot.interacting(cuts["V4"]).is_empty():
            arrays.insert(box)
        else:
            stacks[owners[0]].insert(box)
    return dict(wires=wires, stacks=stacks, arrays=arrays)


# INPUTS
# Given with -rd: before and after (the DEFs around a metal-only grid change), lefs (separated by
# spaces), out and width (pixels).
for path in [before, after] + lefs.split():
    if not Path(path).is_file():
        fail("pool_grid_image", f"no file {path}")
blocks = read_blocks(lefs)
designs = [before, after]
with tempfile.TemporaryDirectory() as folder:
    layouts = [read_design(path, blocks, lefs, folder) for path in designs]
macros = find_macros(layouts[0], blocks, before)
if [box for _, box in macros] != [box for _, box in find_macros(layouts[1], blocks, after)]:
    fail("pool_grid_image", f"the macros matching {POOL} differ between {before} and {after}")

# FRAME
# The frame is widened to whole M9 straps, so that none shows as a sliver at its sides.
dbu = layouts[0].dbu
area = pya.Box()
for _, box in macros:
    area += box
die = pya.Region(layer_shapes(layouts[0], "OUTLINE")).bbox()
frame = area.enlarged(int(round(MARGIN / dbu))) & die
edges = pya.Box(frame)
for layout in layouts:
    for shape in layer_shapes(layout, "M9").each_touching(frame):
        if shape.property("net") in NETS:
            edges += pya.Box(shape.bbox().left, frame.bottom, shape.bbox().right, frame.top)
frame = edges & die
grids = [read_grid(layout, frame, path) for layout, path in zip(layouts, designs)]

# PANELS
styles = {
    "panel": dict(frame="#808080", fill="#808080", dither=1, width=1),
    "macro": dict(frame="#8a5a00", fill="#f3e6c4", dither=0, width=2),
    "VDD M8": dict(frame="#d9786c", fill="#f2b0a8", dither=0, width=1),
    "VSS M8": dict(frame="#6f9fd0", fill="#b3cff0", dither=0, width=1),
    "VDD M9": dict(frame="#c0392b", fill="#c0392b", dither=8, width=2),
    "VSS M9": dict(frame="#1f5fa8", fill="#1f5fa8", dither=8, width=2),
    "arrays": dict(frame="#202020", fill="#202020", dither=3, width=1),
    "VDD stacks": dict(frame="#5c0f08", fill="#8e1b10", dither=0, width=1),
    "VSS stacks": dict(frame="#061a36", fill="#0b2d5e", dither=0, width=1),
    "text": dict(frame="#111111", fill="#111111", dither=0, width=0),
}
picture = Picture(dbu, list(styles))
shift = frame.width() + picture.microns(GAP)
mark = picture.microns(MARK)
TITLE_HEIGHT = 0.6
COUNT_HEIGHT = 0.34
LABEL_HEIGHT = 0.6

counts = []
for number, (title, grid) in enumerate(zip(["before", "after"], grids)):
    move = pya.Trans(number * shift, 0)
    panel = move * frame
    macro_region = pya.Region([box for _, box in macros])
    picture.insert("panel", panel)
    picture.insert("macro", macro_region.transformed(move))
    for net in NETS:
        picture.insert(f"{net} M8", grid["wires"][net, "M8"].transformed(move))
        picture.insert(f"{net} M9", grid["wires"][net, "M9"].transformed(move))
        picture.insert(f"{net} stacks", grid["stacks"][net].sized(mark).transformed(move))
    picture.insert("arrays", grid["arrays"].transformed(move))

    # Each name runs along its macro in the widest gap between M9 straps, nearest the middle.
    straps = grid["wires"]["VDD", "M9"] + grid["wires"]["VSS", "M9"]
    for name, box in macros:
        gaps = [piece.bbox() for piece in (pya.Region(box) - straps).merged().each()]
        widest = max(gap.width() for gap in gaps)
        gap = min((gap for gap in gaps if gap.width() > 0.9 * widest),
                  key=lambda gap: abs(gap.center().x - box.center().x))
        block = picture.text_block([name], 1.0).bbox()
        space = picture.microns(0.15)
        height = min(LABEL_HEIGHT, (gap.width() - 2 * space) / block.height(),
                     (gap.height() - 2 * space) / block.width())
        picture.place_text([name], height, move * gap.center(), pya.Trans.R90)

    # Only stacks with their cuts inside a macro land on its pins.
    on_pins = {net: grid["stacks"][net].inside(macro_region).count() for net in NETS}
    straps_over = sum(grid["wires"][net, "M8"].interacting(macro_region).count() for net in NETS)
    counts.append(on_pins)
    heading = panel.top + picture.microns(0.8)
    picture.place_text([title], TITLE_HEIGHT, pya.Point(panel.center().x, heading + picture.microns(1.2)))
    straps_text = f"{straps_over} M8 straps" if straps_over else "no M8 straps"
    line = f"{on_pins['VDD']} VDD and {on_pins['VSS']} VSS stacks on the pins, {straps_text}"
    picture.place_text([line], COUNT_HEIGHT, pya.Point(panel.center().x, heading))

# LEGEND
# VDD in the left column and VSS in the right, one layer to a row.
rows = [
    [("VDD M9", "VDD strap on M9"), ("VSS M9", "VSS strap on M9")],
    [("VDD M8", "VDD strap on M8"), ("VSS M8", "VSS strap on M8")],
    [("VDD stacks", "VDD via stack, V4 to V8"), ("VSS stacks", "VSS via stack, V4 to V8")],
    [("macro", "SRAM macro"), ("arrays", "vias between M8 and M9")],
]
LEGEND_HEIGHT = 0.36
swatch_x = picture.microns(1.4)
swatch_y = picture.microns(0.6)
step = picture.microns(1.0)
y = frame.bottom - picture.microns(1.0)
for row in rows:
    for number, (layer, label) in enumerate(row):
        x = frame.left + number * shift + picture.microns(0.5)
        picture.insert(layer, pya.Box(x, y - swatch_y // 2, x + swatch_x, y + swatch_y // 2))
        text = picture.text_block([label], LEGEND_HEIGHT)
        left = x + swatch_x + picture.microns(0.5)
        picture.insert("text", text.moved(left - text.bbox().left, y - text.bbox().center().y))
    y -= step

# RENDERING
whole = pya.Box(frame.left - picture.microns(0.5), y + step // 2 - picture.microns(0.3),
                frame.right + shift + picture.microns(0.5), frame.top + picture.microns(3.2))
picture.render(out, int(width), whole, styles)
print(f"pool_grid_image: wrote {out}, stacks on the pool macro pins VDD {counts[0]['VDD']} to "
      f"{counts[1]['VDD']}, VSS {counts[0]['VSS']} to {counts[1]['VSS']}")
