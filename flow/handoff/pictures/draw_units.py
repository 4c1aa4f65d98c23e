# Layout picture coloured by unit

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units in the order of the data flow: label, instances for the legend, colour, name patterns
UNITS = {
    "mud_top": [
        ("dispatch", "u_dispatch", 0x4E79A7, [r"u_dispatch\."]),
        ("window relays", "g_lane[0..3].u_window_relay", 0x499894, [r"g_lane\[\d+\]\.u_window_relay\."]),
        ("report relays", "g_lane[0..3].u_report_relay", 0xF28E2B, [r"g_lane\[\d+\]\.u_report_relay\."]),
        ("matcher", "u_matcher", 0xE15759, [r"u_matcher\."]),
        ("tracker and user-state SRAMs", "u_tracker, u_tracker.u_loop_memory, u_tracker.u_count_memory",
         0x59A14F, [r"u_tracker\."]),
        ("answer relays", "g_lane[0..3].u_answer_relay", 0xF1CE63, [r"g_lane\[\d+\]\.u_answer_relay\."]),
        ("result FIFO and its SRAM", "u_result_fifo, u_result_fifo.u_memory", 0xB07AA1, [r"u_result_fifo\."]),
        ("status relays", "g_lane[0..3].u_status_relay", 0x9D7660, [r"g_lane\[\d+\]\.u_status_relay\."]),
        ("register port and registers", "u_reg_port, u_regs, u_clk_reset_sync, u_reg_reset_sync", 0xD37295,
         [r"u_reg_port\.", r"u_regs\.", r"u_clk_reset_sync\.", r"u_reg_reset_sync\."]),
    ],
    "mud_lane": [
        ("port registers", "beat_*, answer_*, report_ready, threshold, users, u_reset_sync", 0x9D7660,
         [r"(beat|answer|report)_\w+[\[$]", r"(threshold|users)[\[$]", r"u_reset_sync\."]),
        ("intake", "u_intake", 0x499894, [r"u_intake\."]),
        ("window SRAM", "u_window_memory, window_* input registers", 0x4E79A7,
         [r"u_window_memory\.", r"window_(en|write|addr|wdata)[\[$]"]),
        ("dechirp", "u_dechirp", 0xF1CE63, [r"u_dechirp\."]),
        ("spectrum SRAM A", "u_spectrum_a, a_* input registers", 0xB07AA1,
         [r"u_spectrum_a\.", r"a_(en|write|addr|wdata)[\[$]"]),
        ("FFT", "u_fft", 0xE15759, [r"u_fft\."]),
        ("spectrum SRAM B", "u_spectrum_b, b_* input registers", 0xA0CBE8,
         [r"u_spectrum_b\.", r"b_(en|write|addr|wdata)[\[$]"]),
        ("search", "u_search", 0xF28E2B, [r"u_search\."]),
        ("cancellation", "u_cancel", 0x59A14F, [r"u_cancel\."]),
        ("control", "u_ctrl", 0xD37295, [r"u_ctrl\."]),
    ],
}
CLOCK_TREE = ("clock tree", "clkbuf_*, SRAM clock buffers", 0x505050,
              [r"clkbuf_", r"\w*sram_clock_(buffer|root)$"])
BUFFERS = ("repair, hold and scan buffers", "rebuffer*, fanout*, load_slew*, hold*, max_cap*, wire*, *_buffer",
           0xB4B4B4, [r"(rebuffer|fanout|load_slew|hold|max_cap|wire)\d+$", r".*_(hop|scan|pin)_buffer$"])
NO_UNIT = ("no unit reached", "no attributed cell on any of its nets", 0xFF00FF, [])

# Pin groups for the labels outside the outline
PIN_GROUPS = {
    "mud_top": [
        ("window input, clk, rst_n", r"(win_|clk$|rst_n$)"),
        ("results, register port, scan", r"(res_|reg_|scan_|test_mode)"),
    ],
    "mud_lane": [
        ("win_", r"win_"), ("cfg_", r"cfg_"), ("clk, rst_n, scan", r"(clk|rst_n|scan_|test_mode)"),
        ("rpt_", r"rpt_"), ("ans_", r"ans_"), ("sts_", r"sts_"),
    ],
}

INK = 0x202020
LANE_FILL = 0xE6E8F0
NOTCH_COLOUR = 0xC8C8C8
HERSHEY_SANS = 2


def read_table(path):
    table = {"cells": {}, "nets": [], "pins": [], "source": ""}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                table["units"] = int(fields[1])
            elif kind in ("design", "source"):
                table[kind] = fields[1]
            elif kind == "outline":
                table["outline"] = [int(value) for value in fields[1].split()]
            elif kind == "pin":
                table["pins"].append((fields[1].replace("\\", ""), [int(value) for value in fields[2].split()]))
            elif kind == "cell":
                table["cells"][fields[1].replace("\\", "")] = {
                    "master": fields[2], "type": fields[3], "orient": fields[4],
                    "box": [int(value) for value in fields[5].split()]}
            elif kind == "net":
                table["nets"].append([name.replace("\\", "") for name in fields[2:]])
            else:
                sys.exit(f"pictures: cannot read this line of {path}: {line.strip()}")
    for key in ("units", "design", "outline"):
        if key not in table:
            sys.exit(f"pictures: {path} has no {key}")
    if not table["cells"] or not table["nets"]:
        sys.exit(f"pictures: {path} has no cells or no nets")
    return table


def matches(name, patterns):
    return any(re.match(pattern, name) for pattern in patterns)


def attribute(table, units):
    unit_of = {}
    drawn_as = {}
    for name, cell in table["cells"].items():
        if cell["type"] == "BLOCK" and not cell["master"].startswith("RM_"):
            drawn_as[name] = "block"
            continue
        if matches(name, CLOCK_TREE[3]):
            drawn_as[name] = CLOCK_TREE[0]
            continue
        if matches(name, BUFFERS[3]):
            drawn_as[name] = BUFFERS[0]
        for label, _, _, patterns in units:
            if matches(name, patterns):
                unit_of[name] = label
                break
        else:
            if "$_" in name or cell["type"] == "BLOCK":
                sys.exit(f"pictures: register or macro {name} belongs to no unit")
    named = len(unit_of)

    # Collect the neighbours of each cell over the signal nets
    skipped = {name for name, kind in drawn_as.items() if kind in ("block", CLOCK_TREE[0])}
    neighbours = collections.defaultdict(list)
    for net in table["nets"]:
        members = [name for name in net if name in table["cells"] and name not in skipped]
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

    # Spread outward from the named cells, each cell taking the majority unit of its attributed neighbours
    order = {label: index for index, (label, _, _, _) in enumerate(units)}
    open_cells = [name for name in table["cells"] if name not in unit_of and name not in skipped]
    passes = 0
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                found[name] = min(votes, key=lambda label: (-votes[label], order[label]))
        if not found:
            break
        passes += 1
        unit_of.update(found)
        open_cells = [name for name in open_cells if name not in found]
        print(f"pictures: pass {passes} attributed {len(found)} cells, {len(open_cells)} left")
    return unit_of, drawn_as, named, passes, open_cells


class Canvas:
    def __init__(self, design, pixels_per_micron, dbu):
        self.view = lay.LayoutView()
        self.index = self.view.create_layout(False)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell(design)
        self.scale = pixels_per_micron
        self.layers = 0

    def microns(self, pixels):
        return pixels / self.scale

    def layer(self, fill, frame=None, dither=0):
        self.layers += 1
        properties = lay.LayerPropertiesNode()
        properties.source = f"{self.layers}/0@1"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = dither
        self.view.insert_layer(self.view.end_layers(), properties)
        return self.layout.layer(self.layers, 0)

    def shape(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def text(self, layer, string, x, y, pixels, align="left", valign="bottom"):
        text = db.DText(string, db.DTrans(db.DVector(x, y)), self.microns(pixels), HERSHEY_SANS)
        text.halign = {"left": db.DText.HAlignLeft, "center": db.DText.HAlignCenter, "right": db.DText.HAlignRight}[align]
        text.valign = {"bottom": db.DText.VAlignBottom, "center": db.DText.VAlignCenter, "top": db.DText.VAlignTop}[valign]
        self.top.shapes(layer).insert(text)

    def save(self, path, view_box, width, height):
        self.view.select_cell(self.top.cell_index(), self.index)
        self.view.max_hier()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("grid-show-ruler", "false"), ("text-visible", "true"),
                           ("apply-text-trans", "true"), ("text-color", "#202020")):
            self.view.set_config(key, value)
        # Half-size pixels double the width of strokes and of the smallest cells, which keeps both legible
        self.view.save_image_with_options(path, width, height, 0, 1, 0.5, view_box, False)


def text_width(string, pixels):
    return 0.86 * pixels * len(string)


def blend(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    mixed = [int(channel * share + 255 * (1 - share)) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def block_pins(path):
    table = read_table(path)
    points = table["outline"]
    scale = 1.0 / table["units"]
    width = max(points[0::2]) * scale
    height = max(points[1::2]) * scale
    pins = [(name, [value * scale for value in box]) for name, box in table["pins"] if name not in ("VDD", "VSS")]
    return width, height, pins


def place_pin(box, orient, origin, width, height):
    left, bottom, right, top = box
    x = (left + right) / 2
    y = (bottom + top) / 2
    if orient in ("MX", "R180"):
        y = height - y
    if orient in ("MY", "R180"):
        x = width - x
    return origin[0] + x, origin[1] + y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("picture")
    parser.add_argument("--block-table", help="table of the hardened block, whose pins are drawn on its instances")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    table = read_table(arguments.table)
    design = table["design"]
    if design not in UNITS:
        sys.exit(f"pictures: no units are defined for {design}")
    units = UNITS[design]
    unit_of, drawn_as, named, passes, left = attribute(table, units)
    grey = sum(1 for name in left if name in drawn_as)
    print(f"pictures: {named} cells attributed by name, {len(unit_of) - named} by their nets "
          f"in {passes} passes, {len(left)} reached by none ({grey} of them buffers)")

    categories = [unit[:3] for unit in units] + [CLOCK_TREE[:3], BUFFERS[:3], NO_UNIT[:3]]
    category_of = {name: drawn_as.get(name) or unit_of.get(name) or NO_UNIT[0] for name in table["cells"]}
    counts = collections.Counter(category_of.values())

    # Geometry in microns
    dbu = 1.0 / table["units"]
    points = [value * dbu for value in table["outline"]]
    outline = db.DPolygon([db.DPoint(points[index], points[index + 1]) for index in range(0, len(points), 2)])
    die = outline.bbox()
    notch = (db.Region(db.Box(die.to_itype(dbu))) - db.Region(outline.to_itype(dbu)))
    margin = 30
    label_band = 60
    if not notch.is_empty():
        scale = (arguments.width - 2 * margin) / die.width()
        view_box = db.DBox(die.left - margin / scale, die.bottom - (margin + label_band) / scale,
                           die.right + margin / scale, die.top + margin / scale)
        notch_box = notch.bbox().to_dtype(dbu)
        panel = db.DBox(notch_box.left + 20 / scale, notch_box.bottom + 60 / scale,
                        notch_box.right - 20 / scale, notch_box.top - 20 / scale)
    else:
        panel_pixels = 620
        scale = (arguments.width - panel_pixels - 3 * margin) / die.width()
        view_box = db.DBox(die.left - margin / scale, die.bottom - (margin + label_band) / scale,
                           die.right + (2 * margin + panel_pixels) / scale, die.top + margin / scale)
        panel = db.DBox(die.right + 2 * margin / scale, die.bottom, die.right + (2 * margin + panel_pixels) / scale, die.top)
    height = int(round(view_box.height() * scale))
    canvas = Canvas(design, scale, dbu)

    # Layers, each drawn over the ones before it
    notch_layer = canvas.layer(NOTCH_COLOUR, NOTCH_COLOUR, dither=5)
    panel_layer = canvas.layer(0xFFFFFF, 0x909090)
    lane_layer = canvas.layer(LANE_FILL, 0x6A6A7A)
    macro_layers = {}
    cell_layers = {}
    for label, _, colour in categories:
        cell_layers[label] = canvas.layer(colour)
    for label, _, colour in categories:
        macro_layers[label] = canvas.layer(blend(colour, 0.4), colour)
    outline_layer = canvas.layer(0xFFFFFF, INK, dither=1)
    pin_layer = canvas.layer(0x000000)
    # Text takes the view's text colour, and the white frame hides the mark at each text's origin
    ink = canvas.layer(INK, 0xFFFFFF)

    canvas.shape(outline_layer, outline)
    if not notch.is_empty():
        for polygon in notch.each():
            canvas.shape(notch_layer, polygon.to_dtype(dbu))
        canvas.text(ink, "notch: channelizer and window stager", notch_box.right - canvas.microns(12),
                    notch_box.bottom + canvas.microns(10), 15, align="right")
    canvas.shape(panel_layer, panel)

    # Cells, SRAMs and lanes
    pins_of_block = block_pins(arguments.block_table) if arguments.block_table else None
    for name, cell in table["cells"].items():
        box = db.DBox(*[value * dbu for value in cell["box"]])
        category = category_of[name]
        if category == "block":
            canvas.shape(lane_layer, box)
            number = re.search(r"\[(\d+)\]", name)
            canvas.text(ink, f"lane {number.group(1)}" if number else name, box.center().x,
                        box.center().y + canvas.microns(10), 34, align="center")
            canvas.text(ink, f"{name} ({cell['master']}, {cell['orient']})", box.center().x,
                        box.center().y - canvas.microns(14), 14, align="center", valign="top")
            if pins_of_block:
                width, height_block, pins = pins_of_block
                for _, pin_box in pins:
                    x, y = place_pin(pin_box, cell["orient"], (box.left, box.bottom), width, height_block)
                    canvas.shape(pin_layer, db.DBox(x, y, x, y).enlarged(canvas.microns(1.5), canvas.microns(2.5)))
        elif cell["type"] == "BLOCK":
            canvas.shape(macro_layers[category], box)
            text = f"{name.removesuffix('.u_macro')} ({cell['master'].split('_')[3]})"
            pixels = min(14, 0.5 * box.height() * scale, 0.9 * box.width() * scale / (0.86 * len(text)))
            canvas.text(ink, text, box.center().x, box.center().y, pixels, align="center", valign="center")
        else:
            canvas.shape(cell_layers[category], box)

    # Pins, enlarged so that they show, and a label for each group
    groups = collections.defaultdict(list)
    for name, values in table["pins"]:
        if name in ("VDD", "VSS"):
            continue
        box = db.DBox(*[value * dbu for value in values])
        canvas.shape(pin_layer, box.enlarged(canvas.microns(1.5), canvas.microns(1.5)))
        for label, pattern in PIN_GROUPS[design]:
            if re.match(pattern, name):
                groups[label].append(box)
                break
    placed = collections.Counter()
    for label, pattern in PIN_GROUPS[design]:
        if not groups[label]:
            continue
        span = db.DBox()
        for box in groups[label]:
            span += box
        outward = outward_direction(outline, span, canvas.microns(4))
        row = placed[outward]
        placed[outward] += 1
        distance = canvas.microns(8 + 20 * (row % 2))
        half = canvas.microns(text_width(label, 13) / 2 + 4)
        x = min(max(span.center().x + outward[0] * distance, view_box.left + half), view_box.right - half)
        y = span.center().y + outward[1] * distance
        canvas.text(ink, label, x, y, 13, align="center", valign="top" if outward[1] < 0 else "bottom")

    # Legend
    x = panel.left + canvas.microns(16)
    y = panel.top - canvas.microns(16)
    canvas.text(ink, f"{design}, cells by unit ({table['source']})", x, y, 19, valign="top")
    y -= canvas.microns(36)
    right = panel.right - canvas.microns(16)
    rows = [category for category in categories if counts[category[0]] or category[0] != NO_UNIT[0]]
    if not notch.is_empty():
        rows.append(("lane", "mud_lane, outline and pins", LANE_FILL))
    for label, instances, colour in rows:
        swatch = db.DBox(x, y - canvas.microns(15), x + canvas.microns(15), y)
        canvas.shape(lane_layer if label == "lane" else cell_layers[label], swatch)
        canvas.text(ink, label, x + canvas.microns(26), y, 12, valign="top")
        if label in counts:
            canvas.text(ink, f"{counts[label]:,}", right, y, 12, align="right", valign="top")
        canvas.text(ink, instances, x + canvas.microns(26), y - canvas.microns(20), 9, valign="top")
        y -= canvas.microns(38)

    # Note on attribution
    y -= canvas.microns(6)
    note = [
        "Registers, clock gates and SRAMs are coloured by their instance names.",
        "Every other cell takes the unit of most of the coloured cells on its nets,",
        f"in {passes} passes outward from the registers. Clock nets have no vote.",
        "Buffers pass their unit on but are drawn grey. Figures are cell counts,",
        "black marks are pins, and fill, tap and diode cells are left out.",
    ]
    for line in note:
        canvas.text(ink, line, x, y, 10, valign="top")
        y -= canvas.microns(17)

    # Scale bar
    y -= canvas.microns(16)
    length = next(value for value in (1000, 500, 200, 100, 50, 20) if value <= die.width() / 5)
    canvas.shape(pin_layer, db.DBox(x, y - canvas.microns(6), x + length, y))
    canvas.text(ink, f"{length} um", x + length + canvas.microns(10), y - canvas.microns(3), 13, valign="center")

    canvas.save(arguments.picture, view_box, arguments.width, height)
    for label, _, _ in categories:
        print(f"pictures: {counts[label]:7,d}  {label}")
    print(f"pictures: wrote {arguments.picture} ({arguments.width} x {height})")


def outward_direction(outline, span, step):
    centre = span.center()
    for direction in ((0, -1), (0, 1), (-1, 0), (1, 0)):
        point = db.DPoint(centre.x + direction[0] * step, centre.y + direction[1] * step)
        if not outline.inside(point):
            return direction
    return (0, -1)


if __name__ == "__main__":
    main()
