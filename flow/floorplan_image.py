import re
import sys
from dataclasses import dataclass

import pya

# Macros are told apart by instance name, and every block master must match one of the names below.
UNITS = [
    (r"u_capsule_buf\..*u_macro", ["capsule", "buffer"]),
    (r"u_wr_fifo\..*u_macro", ["work-request", "FIFO"]),
    (r"u_lid_pool\.u_ram_(\w+)\.u_macro", ["free pool", "{0}"]),
    (r"u_qp_state\.u_ram_(\w+)\..*u_macro", ["queue-pair", "state {0}"]),
    (r"u_context\.g_bank\[(\d)\]\.u_ram_(\w+)\..*u_macro", ["context bank {0}", "{1}"]),
    (r"u_entry_fifo\..*u_macro", ["entry", "FIFO"]),
    (r"u_cqe_fifo\..*u_macro", ["completion", "FIFO"]),
]
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")

STYLES = {
    "plate": dict(frame="#ffffff", fill="#ffffff", dither=0, width=0),
    "cells": dict(frame="#c8d3e0", fill="#c8d3e0", dither=0, width=0),
    "core": dict(frame="#6c7a89", fill="#6c7a89", dither=1, width=1, line_style=2),
    "die": dict(frame="#202020", fill="#202020", dither=1, width=2),
    "macro": dict(frame="#8a5a00", fill="#f6d58e", dither=0, width=2),
    "halo": dict(frame="#c0392b", fill="#c0392b", dither=5, width=1),
    "monitor": dict(frame="#c0392b", fill="#f2b8b0", dither=0, width=2),
    "edge": dict(frame="#2c5d8f", fill="#2c5d8f", dither=0, width=0),
    "text": dict(frame="#111111", fill="#111111", dither=0, width=0),
}

# TEXT
CAP_HEIGHT = 0.7  # cap height of the font at unit magnification, in microns
PITCH = 0.6  # advance of one character
LINE_GAP = 0.5  # extra space between lines, in cap heights
LABEL_HEIGHT = 3.2
MARGIN = 1.2
LEGEND_HEIGHT = 3.0


# KLayout ends with status 0 on SystemExit with a message, so a failure exits with an explicit status.
def fail(program, message):
    print(f"{program}: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs.split():
        with open(path) as lef:
            for name, x, y in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.M | re.S):
                sizes[name] = (float(x), float(y))
    return sizes


def block_size(lines, height):
    wide = max(len(line) for line in lines) * PITCH / CAP_HEIGHT * height
    tall = height * (len(lines) + LINE_GAP * (len(lines) - 1))
    return wide, tall


# Text is drawn as polygons in microns, so that it scales with the picture and can be fitted to a macro.
class Picture:
    def __init__(self, dbu, names):
        self.layout = pya.Layout()
        self.layout.dbu = dbu
        self.dbu = dbu
        self.canvas = self.layout.create_cell("floorplan")
        self.layers = {}
        self.font = pya.TextGenerator.default_generator()
        for name in names:
            self.add_layer(name)

    def add_layer(self, name):
        self.layers[name] = self.layout.layer(pya.LayerInfo(len(self.layers) + 1, 0, name))

    def insert(self, name, shapes):
        self.canvas.shapes(self.layers[name]).insert(shapes)

    def microns(self, value):
        return int(round(value / self.dbu))

    def text_block(self, lines, height):
        block = pya.Region()
        spacing = height * (1 + LINE_GAP)
        for number, line in enumerate(lines):
            glyphs = self.font.text(line, self.dbu, height / CAP_HEIGHT)
            shift_x = -glyphs.bbox().width() // 2
            shift_y = self.microns(-number * spacing)
            block += glyphs.moved(shift_x, shift_y)
        return block.moved(-block.bbox().center().x, -block.bbox().center().y)

    def place_text(self, lines, height, center, rotate=pya.Trans.R0, plate=False):
        block = self.text_block(lines, height).transformed(pya.Trans(rotate)).moved(center.x, center.y)
        self.insert("text", block)
        if plate:
            self.insert("plate", block.bbox().enlarged(self.microns(1.0)))

    # A label is set in whichever direction and line break gives the largest text inside its box, up to a
    # common size, so that the narrow free-pool macros still carry readable names.
    def fit_label(self, lines, box):
        best = (0.0, lines, pya.Trans.R0)
        for layout in [lines, [" ".join(lines)]]:
            wide, tall = block_size(layout, 1.0)
            for rotate, along, across in [(pya.Trans.R0, box.width(), box.height()),
                                          (pya.Trans.R90, box.height(), box.width())]:
                height = min(LABEL_HEIGHT, (along * self.dbu - 2 * MARGIN) / wide,
                             (across * self.dbu - 2 * MARGIN) / tall)
                if height > best[0] + 0.05:
                    best = (height, layout, rotate)
        height, layout, rotate = best
        self.place_text(layout, height, box.center(), rotate)

    def arrow(self, y, left, right, east):
        shaft = self.microns(0.5)
        head = self.microns(2.0)
        tip, base = (right, right - 2 * head) if east else (left, left + 2 * head)
        tail = left if east else right
        outline = [(tail, y - shaft), (base, y - shaft), (base, y - head), (tip, y),
                   (base, y + head), (base, y + shaft), (tail, y + shaft)]
        self.insert("edge", pya.Polygon([pya.Point(x, y) for x, y in outline]))

    # Each entry is a swatch on its layer followed by its label.
    def legend(self, entries, x, y, swatch):
        for layer, label in entries:
            self.insert(layer, pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
            x += swatch + self.microns(2.0)
            wide, _ = block_size([label], LEGEND_HEIGHT)
            self.place_text([label], LEGEND_HEIGHT, pya.Point(x + self.microns(wide / 2), y))
            x += self.microns(wide + 8.0)

    def render(self, out, width, frame, styles):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        cell_view = view.show_layout(self.layout, False)
        view.clear_layers()
        for name in self.layers:
            style = styles[name]
            properties = pya.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[name]).layer}/0@{cell_view + 1}"
            properties.frame_color = int(style["frame"][1:], 16)
            properties.fill_color = int(style["fill"][1:], 16)
            properties.dither_pattern = style["dither"]
            properties.width = style["width"]
            if "line_style" in style:
                properties.line_style = style["line_style"]
            view.insert_layer(view.end_layers(), properties)

        view.max_hier()
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(out, width, height, 0, 2, 0, frame.to_dtype(self.dbu), False)


@dataclass
class Floorplan:
    picture: Picture
    die: pya.Box
    halo: pya.Region  # halo and keep-out
    sizes: dict
    macros: int
    cell_area: float
    legend: pya.Point  # first swatch of the legend row
    swatch: int
    step: int  # pitch of the rows below the die
    frame: pya.Box


def draw_floorplan(design, lefs):
    sizes = read_sizes(lefs)

    # The core is the extent of the rows, which the DEF gives ahead of its components.
    rows = []
    with open(design) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups())
                rows.append((x, y, x + max(columns - 1, 0) * step_x, y + max(lines - 1, 0) * step_y))

    # DESIGN
    options = pya.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_net_names = False
    config.produce_blockages = True
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = 1

    source = pya.Layout()
    source.read(design, options)
    dbu = source.dbu
    top = source.top_cell()

    def region_on(name):
        for index in source.layer_indexes():
            if source.get_info(index).name == name:
                return pya.Region(top.shapes(index))
        return pya.Region()

    die = region_on("OUTLINE").bbox()
    halo = region_on("PLACEMENT_BLK")
    monitor = region_on("M1.BLK")
    if die.empty() or halo.is_empty() or monitor.is_empty():
        raise ValueError("the DEF has no die area, placement blockage or M1 blockage")

    core = pya.Box()
    cell_height = max(sizes[name][1] for name in sizes if name.endswith("_ASAP7_75t_R"))
    for x0, y0, x1, y1 in rows:
        core += pya.Box(x0, y0, x1, y1 + int(round(cell_height / dbu)))

    # MACROS AND CELLS
    blocks = {name for name in sizes if name.startswith("fake")}
    macros = []
    cells = pya.Region()
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in sizes:
            continue
        size_x, size_y = sizes[master]
        box = instance.trans * pya.Box(0, 0, int(round(size_x / dbu)), int(round(size_y / dbu)))
        name = str(instance.property(1))
        if master in blocks:
            for pattern, label in UNITS:
                match = re.fullmatch(pattern, name)
                if match:
                    macros.append((box, [line.format(*match.groups()) for line in label]))
                    break
            else:
                raise ValueError(f"no unit for macro {name} ({master})")
        elif not NOT_LOGIC.match(master):
            cells.insert(box)

    if len(macros) != 16:
        raise ValueError(f"found {len(macros)} macros, expected 16")
    cells.merge()

    # DRAWING
    picture = Picture(dbu, ["cells", "core", "die", "halo", "monitor", "macro", "edge", "plate", "text"])
    picture.insert("cells", cells)
    picture.insert("core", core)
    picture.insert("die", die)
    picture.insert("halo", halo - monitor)
    picture.insert("monitor", monitor)

    for box, label in macros:
        picture.insert("macro", box)
        picture.fit_label(label, box)

    # The halo is too thin to hold its label, which sits on a plate below it.
    monitor_box = monitor.bbox()
    halo_box = halo.bbox()
    picture.fit_label(["process and", "voltage monitor", "keep-out"], monitor_box)
    halo_width = (halo_box.width() - monitor_box.width()) * dbu / 2
    halo_label = pya.Point(halo_box.center().x, halo_box.bottom - picture.microns(4.0))
    picture.place_text([f"{halo_width:g} um halo"], 2.6, halo_label, plate=True)

    # EDGES
    # Each edge names its neighbour and what crosses it, facing outwards.
    EDGE_HEIGHT = 4.5
    gap = picture.microns(10.0)
    picture.place_text(["transport (RDMA)", "capsules in, work requests out"], EDGE_HEIGHT,
                       pya.Point(die.left - gap, die.center().y), rotate=pya.Trans.R90)
    picture.place_text(["NVMe queue engine", "entries out, completions in"], EDGE_HEIGHT,
                       pya.Point(die.right + gap, die.center().y), rotate=pya.Trans.R270)
    picture.place_text(["register ring"], EDGE_HEIGHT, pya.Point(die.center().x, die.top + picture.microns(6.0)))

    # Paths under the die, submission eastwards and completion westwards.
    FLOW_HEIGHT = 3.4
    step = picture.microns(9.0)
    left = die.left + picture.microns(6.0)
    right = die.right - picture.microns(6.0)
    flows = [("capsules to submission entries", True), ("completions to RDMA writes and responses", False)]
    for number, (label, east) in enumerate(flows):
        y = die.bottom - (number + 1) * step
        picture.arrow(y, left, right, east)
        picture.place_text([label], FLOW_HEIGHT, pya.Point(die.center().x, y), plate=True)

    # Legend below the paths
    legend = [("cells", "standard cells"), ("macro", "SRAM macro"), ("monitor", "keep-out"),
              ("halo", "placement halo"), ("core", "core"), ("die", "die")]
    swatch = picture.microns(5.0)
    y = die.bottom - 3 * step
    picture.legend(legend, left, y, swatch)

    # The picture takes in the edge labels and the legend.
    frame = pya.Box(die.left - 2 * gap, y - step // 2 - swatch, die.right + 2 * gap, die.top + 2 * gap)
    return Floorplan(picture=picture, die=die, halo=halo, sizes=sizes, macros=len(macros),
                     cell_area=cells.area() * dbu * dbu, legend=pya.Point(left, y), swatch=swatch, step=step,
                     frame=frame)


if __name__ == "__main__":
    # INPUTS
    # Given with -rd: design (the DEF), lefs (separated by spaces), out and width (pixels).
    try:
        plan = draw_floorplan(design, lefs)
    except (OSError, ValueError) as error:
        fail("floorplan_image", error)
    plan.picture.render(out, int(width), plan.frame, STYLES)
    print(f"floorplan_image: wrote {out}, {plan.macros} macros, {plan.cell_area:.0f} um2 of cells")
