# Floorplan pictures

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Steps of logic cell area over row area between the shades
DENSITY_STEPS = [0.05, 0.30, 0.60]

DEF_ORIENT = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
              "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FN": db.DTrans.M90, "FW": db.DTrans.M135}
PLAN_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270",
               "FS": "MX", "FE": "MYR90", "FN": "MY", "FW": "MXR90"}

# Port groups: pattern, label and colour class, first match wins
PORT_GROUPS = [
    (r"^desc(\d)_", r"desc\1", "data"),
    (r"^pair_", "pairs", "data"),
    (r"^clk_ref$", "clk_ref", "control"),
    (r"^clk_core_out$", "clk_core_out", "control"),
    (r"^(clk_reg|rst_reg_n|reg_)", "register port", "register"),
    (r"^cfg_", "configuration", "register"),
    (r"^stat_", "statistics", "register"),
    (r"^m_axis_", "AXI4-Stream", "stream"),
    (r"^rep_", "report", "stream"),
]

# Words for the remaining ports, which are named by neighbourhood
PORT_WORDS = [
    (r"^clk", "clock"),
    (r"^rst", "reset"),
    (r"^(scan_|test_mode$)", "scan"),
    (r"^win_tick$", "window tick"),
    (r"^pll_bypass$", "PLL bypass"),
]

# Short names of the macro groups that carry a label of their own
MACRO_GROUPS = {"u_queue": "report queue SRAMs"}

# Name of the top's own logic between the west and east blocks
SPINE = "spine"

COLORS = {
    "die": 0xf4f4f4,
    "rows": 0xe3e7ec,
    "density": [0xd3dce6, 0xaebfd1, 0x8399b2],
    "sram": 0xf2a541,
    "sram_frame": 0x8a5000,
    "macro_pins": 0x6b3f00,
    "block": 0xc9a3dc,
    "block_frame": 0x5b2c71,
    "keepout": 0x7d4e94,
    "outline": 0x16325c,
    "pin_edge": 0x00a3a3,
    "data": 0x1f6fd1,
    "control": 0xd62728,
    "register": 0x8c4fc8,
    "stream": 0x23a03a,
    "leader": 0x303030,
    "label": 0xffffff,
    "label_frame": 0x9a9a9a,
}

LEGEND_PORTS = {
    "data": "data inputs",
    "control": "clocks, resets, scan",
    "register": "register access",
    "stream": "report outputs",
}


def parse_lef(paths):
    sizes = {}
    classes = {}
    pins = {}
    for path in paths:
        macro = None
        signal = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    signal = True
                elif macro and words[0] == "USE":
                    signal = words[1] not in ("POWER", "GROUND")
                elif macro and signal and words[0] == "RECT" and classes.get(macro) == "BLOCK":
                    pins.setdefault(macro, []).append(db.DBox(*[float(w) for w in words[1:5]]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes, {macro: pin_span(sizes[macro], rects) for macro, rects in pins.items()}


def pin_span(size, rects):
    outline = db.DBox(0, 0, *size)
    sides = [pin_side(outline, rect.center().x, rect.center().y) for rect in rects]
    side = max(sorted(set(sides)), key=sides.count)
    along = [rect for rect, rect_side in zip(rects, sides) if rect_side == side]
    depth = min(1.5, max(1.0, 0.12 * min(size)))
    span = db.DBox()
    for rect in along:
        span += rect
    if side == "west":
        return db.DBox(0, span.bottom, depth, span.top)
    if side == "east":
        return db.DBox(size[0] - depth, span.bottom, size[0], span.top)
    if side == "south":
        return db.DBox(span.left, 0, span.right, depth)
    return db.DBox(span.left, size[1] - depth, span.right, size[1])


def parse_def(path):
    design = {"components": [], "pins": [], "blockages": [], "die": None, "name": None}
    section = None
    statement = []
    units = 1000.0
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / units for w in words if re.match(r"^-?\d+$", w)]
                    design["die"] = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    section = "skip " + words[0]
                continue
            if words[0] == "END" and len(words) > 1 and section.endswith(words[1]):
                section = None
                continue
            if section.startswith("skip"):
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                design["components"].append(component(statement, units))
            elif section == "PINS":
                pin = place_pin(statement, units)
                if pin:
                    design["pins"].append(pin)
            elif section == "BLOCKAGES":
                design["blockages"].append(blockage(statement, units))
            statement = []
    if design["die"] is None:
        sys.exit(f"picture: no DIEAREA in {path}")
    return design


def component(words, units):
    for key in ("PLACED", "FIXED"):
        if key in words:
            at = words.index(key)
            return (words[1], words[2], float(words[at + 2]) / units,
                    float(words[at + 3]) / units, words[at + 5])
    return (words[1], words[2], None, None, None)


def place_pin(words, units):
    if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
        return None
    for key in ("PLACED", "FIXED"):
        if key in words:
            at = words.index(key)
            return (words[1], float(words[at + 2]) / units, float(words[at + 3]) / units)
    return None


def blockage(words, units):
    numbers = [float(w) / units for w in words if re.match(r"^-?\d+$", w)]
    kind = words[2] if words[1] == "LAYER" else words[1]
    return (words[1], kind, db.DBox(*numbers[:4]))


def placed_trans(orient, size, x, y):
    rotation = DEF_ORIENT[orient]
    box = rotation * db.DBox(0, 0, size[0], size[1])
    return db.DTrans(db.DVector(x - box.left, y - box.bottom)) * rotation


def base_name(path):
    return re.sub(r"\\", "", path)


def macro_label(path):
    parts = base_name(path).split(".")
    first = re.sub(r"^[ug]_", "", re.sub(r"\[\d+\]$", "", parts[0]))
    for part in parts:
        index = re.search(r"\[(\d+)\]$", part)
        if index:
            return f"{first} {index.group(1)}"
    return first


DBU = 0.001

# Advance widths of the view's stroke font (Hershey simplex), in 1/21 of
# the text size
GLYPH_WIDTHS = {**{c: 19 for c in "abdeghnopqu"}, **{c: 20 for c in "0123456789"},
                "c": 18, "f": 12, "i": 8, "j": 10, "k": 17, "l": 8, "m": 30, "r": 13, "s": 17, "t": 12,
                "v": 16, "w": 22, "x": 17, "y": 16, "z": 17, " ": 16, ".": 10, ",": 10, ":": 10, "_": 18,
                "-": 26, "(": 14, ")": 14, "[": 14, "]": 14, "%": 24, "/": 22, "+": 26,
                "A": 18, "B": 21, "C": 21, "D": 21, "E": 19, "F": 18, "G": 21, "H": 22, "I": 8, "J": 16,
                "K": 21, "L": 17, "M": 24, "N": 22, "O": 22, "P": 21, "Q": 22, "R": 21, "S": 20, "T": 16,
                "U": 22, "V": 18, "W": 24, "X": 20, "Y": 18, "Z": 20}


def dbox(box):
    return db.Box(round(box.left / DBU), round(box.bottom / DBU), round(box.right / DBU), round(box.top / DBU))


class Content:
    def __init__(self):
        self.regions = {}
        self.labels = []
        self.free = None

    def add(self, kind, shape):
        self.regions.setdefault(kind, db.Region()).insert(shape)

    def transformed(self, trans):
        moved = Content()
        for kind, region in self.regions.items():
            moved.regions[kind] = region.transformed(trans.to_itype(DBU))
        moved.free = trans * self.free
        return moved

    def merge(self, other):
        for kind, region in other.regions.items():
            self.regions.setdefault(kind, db.Region()).insert(region)


def layout_content(design, sizes, classes, macro_pins, tile, blocks, pin_edge):
    content = Content()
    die = design["die"]
    content.add("die", dbox(die))

    # Sum the row area and the logic cell area of every tile
    columns = int(math.ceil(die.width() / tile))
    rows = int(math.ceil(die.height() / tile))
    logic = [[0.0] * columns for _ in range(rows)]
    row_area = [[0.0] * columns for _ in range(rows)]
    macros = []
    for name, master, x, y, orient in design["components"]:
        if x is None:
            continue
        if master not in sizes:
            sys.exit(f"picture: no LEF size for {master} ({base_name(name)})")
        if classes.get(master) == "BLOCK":
            macros.append((name, master, placed_trans(orient, sizes[master], x, y), orient))
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        physical = bool(PHYSICAL_CELL.match(master))
        row_low = int((y - die.bottom) / tile)
        row_high = min(rows - 1, int((y + height - die.bottom - 1e-6) / tile))
        column_low = int((x - die.left) / tile)
        column_high = min(columns - 1, int((x + width - die.left - 1e-6) / tile))
        for row in range(row_low, row_high + 1):
            bottom = max(y, die.bottom + row * tile)
            top = min(y + height, die.bottom + (row + 1) * tile)
            for column in range(column_low, column_high + 1):
                left = max(x, die.left + column * tile)
                right = min(x + width, die.left + (column + 1) * tile)
                row_area[row][column] += (right - left) * (top - bottom)
                if not physical:
                    logic[row][column] += (right - left) * (top - bottom)

    # Shade each tile by the share of its rows that logic cells take
    for row in range(rows):
        for column in range(columns):
            if row_area[row][column] <= 0.0:
                continue
            box = db.DBox(die.left + column * tile, die.bottom + row * tile,
                          die.left + (column + 1) * tile, die.bottom + (row + 1) * tile) & die
            density = logic[row][column] / row_area[row][column]
            level = sum(1 for step in DENSITY_STEPS if density >= step)
            content.add(f"density{level}", dbox(box))
    for kind in list(content.regions):
        if kind.startswith("density"):
            content.regions[kind].merge()

    # Draw the macros, and the inside of every block given with its own DEF
    for name, master, trans, orient in macros:
        box = trans * db.DBox(0, 0, *sizes[master])
        if master in blocks:
            inside = blocks[master].transformed(trans)
            content.merge(inside)
            content.add("outline", dbox(box))
            content.labels.append(("block", base_name(name), (orient, inside.free), box))
        elif master.startswith("fakeregfile"):
            content.add("sram", dbox(box))
            content.labels.append(("sram", base_name(name), orient, box))
        else:
            content.add("macro", dbox(box))
            content.labels.append(("macro", base_name(name), master, box))
        if master in macro_pins and master not in blocks:
            content.add("macro_pins", dbox(trans * macro_pins[master]))

    # Keep the widest strip beside the macros free for a label
    used = db.DBox()
    for name, master, trans, orient in macros:
        used += trans * db.DBox(0, 0, *sizes[master])
    strips = [db.DBox(die.left, die.bottom, used.left, die.top), db.DBox(used.right, die.bottom, die.right, die.top),
              db.DBox(die.left, die.bottom, die.right, used.bottom), db.DBox(die.left, used.top, die.right, die.top)]
    content.free = max(strips, key=lambda strip: strip.area()) if not used.empty() else die

    # Draw the keep-out rings from the routing blockages on M1
    keepout = db.Region()
    for kind, layer, box in design["blockages"]:
        if kind == "LAYER" and layer == "M1":
            keepout.insert(dbox(box))
    for kind, name, extra, box in content.labels:
        if kind == "macro":
            keepout -= db.Region(dbox(box))
    if not keepout.is_empty():
        content.regions["keepout"] = keepout.merged()

    # Mark the span of each edge that holds pins
    if pin_edge and design["pins"]:
        depth = min(die.width(), die.height()) * 0.025
        sides = {}
        for name, x, y in design["pins"]:
            sides.setdefault(pin_side(die, x, y), []).append((x, y))
        for side, points in sides.items():
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            if side == "east":
                box = db.DBox(die.right - depth, min(ys), die.right, max(ys))
            elif side == "west":
                box = db.DBox(die.left, min(ys), die.left + depth, max(ys))
            elif side == "north":
                box = db.DBox(min(xs), die.top - depth, max(xs), die.top)
            else:
                box = db.DBox(min(xs), die.bottom, max(xs), die.bottom + depth)
            content.add("pin_edge", dbox(box))
    return content


def pin_side(die, x, y):
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    return min(distances, key=distances.get)


def port_groups(die, pins):
    groups = {}
    rest = {}
    for name, x, y in pins:
        bare = re.sub(r"\[\d+\]$", "", base_name(name))
        side = pin_side(die, x, y)
        for pattern, text, kind in PORT_GROUPS:
            match = re.match(pattern, bare)
            if match:
                group = groups.setdefault(match.expand(text), {"color": kind, "side": side, "pins": []})
                group["pins"].append((x, y, bare))
                break
        else:
            rest.setdefault(side, []).append((x, y, bare))

    # Split the remaining ports of each edge where they lie far apart
    for side, items in rest.items():
        along = 0 if side in ("north", "south") else 1
        length = die.width() if along == 0 else die.height()
        items.sort(key=lambda item: item[along])
        clusters = [[items[0]]]
        for item in items[1:]:
            if item[along] - clusters[-1][-1][along] > 0.2 * length:
                clusters.append([item])
            else:
                clusters[-1].append(item)
        for cluster in clusters:
            counts = {}
            for x, y, bare in cluster:
                word = next((word for pattern, word in PORT_WORDS if re.match(pattern, bare)), "other")
                counts.setdefault(word, set()).add(bare)
            words = [word for pattern, word in PORT_WORDS if word in counts] + \
                    (["other"] if "other" in counts else [])
            label = ", ".join(word + ("s" if len(counts[word]) > 1 and word in ("clock", "reset") else "")
                              for word in words)
            groups[label] = {"color": "control", "side": side, "pins": cluster}
    return groups


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.layers = {}
        self.frames = []

    def layer(self, kind, fill, frame=None, pattern=0, width=1):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers[kind] = index
        self.styles.append((index, fill, fill if frame is None else frame, pattern, width))

    def insert(self, kind, shape):
        self.top.shapes(self.layers[kind]).insert(shape)

    def text_width(self, text, size):
        return size * sum(GLYPH_WIDTHS.get(character, 21) for character in text) / 21.0

    def text(self, text, x, y, size, align="center", rotate=False, box=None):
        width = self.text_width(text, size)
        pad = 0.4 * size
        label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.size = size
        label.valign = db.VAlign.VAlignCenter
        label.halign = db.HAlign.HAlignCenter if align == "center" else db.HAlign.HAlignLeft
        self.insert("text", label)
        left = x - width / 2 if align == "center" else x
        frame = db.DBox(left - pad, y - 0.95 * size, left + width + pad, y + 0.8 * size)
        if rotate:
            frame = db.DBox(x - 0.8 * size, y - width / 2 - pad, x + 0.95 * size, y + width / 2 + pad)
        if box:
            self.insert(box, frame)
        self.frames.append(frame)
        return frame

    def leader(self, points, width):
        self.insert("leader", db.DPath([db.DPoint(*p) for p in points], width))

    def extent(self):
        box = self.top.dbbox()
        for frame in self.frames:
            box += frame
        return box

    def save(self, path, extent, width_px, height_px):
        scale = min(width_px / extent.width(), height_px / extent.height())
        width_px = int(round(extent.width() * scale))
        height_px = int(round(extent.height() * scale))
        # Use the view's scalable stroke font (3), the one with lower case
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-visible", "true"), ("text-font", "3"), ("apply-text-trans", "true"),
                           ("text-lazy-rendering", "false"), ("text-color", "#000000")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern, width in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()

        # Draw text strokes 2 px wide without oversampling; the text's own
        # origin dot is drawn in the text layer's white frame colour, so it
        # stays hidden on the white label boxes.
        view.save_image_with_options(path, width_px, height_px, 2, 1, 0, extent, False)
        return width_px, height_px


def draw_ports(picture, die, side, groups, notes, size):
    horizontal = side in ("north", "south")
    outward = {"north": 1, "south": -1, "east": 1, "west": -1}[side]
    edge = {"north": die.top, "south": die.bottom, "east": die.right, "west": die.left}[side]
    mark = size * 0.7

    # Draw each run of neighbouring pins as one mark outside the edge
    items = []
    for label, group in groups:
        positions = sorted(p[0] if horizontal else p[1] for p in group["pins"])
        spans = [[positions[0], positions[0], 1]]
        for position in positions[1:]:
            if position - spans[-1][1] > size * 0.8:
                spans.append([position, position, 1])
            else:
                spans[-1][1] = position
                spans[-1][2] += 1

        # Lead only to the runs of three pins or more, and always to the largest
        largest = max(spans, key=lambda span: span[2])
        starts = []
        for span in spans:
            low, high, count = span
            low -= size * 0.15
            high += size * 0.15
            if horizontal:
                picture.insert(group["color"], db.DBox(low, edge, high, edge + outward * mark))
                start = ((low + high) / 2, edge + outward * mark)
            else:
                picture.insert(group["color"], db.DBox(edge, low, edge + outward * mark, high))
                start = (edge + outward * mark, (low + high) / 2)
            if count >= 3 or span is largest:
                starts.append(start)
        items.append((label, f"label_{group['color']}", starts, False))
    items.extend(notes)

    # Spread the labels along the edge so that none overlap
    def centre(starts):
        return sum(point[0 if horizontal else 1] for point in starts) / len(starts)

    items.sort(key=lambda item: centre(item[2]))
    wanted = [centre(item[2]) for item in items]
    lengths = [picture.text_width(item[0], size) + size * 1.8 if horizontal else size * 2.2 for item in items]
    placed = []
    for position, length in zip(wanted, lengths):
        if placed:
            position = max(position, placed[-1] + (lengths[len(placed) - 1] + length) / 2)
        placed.append(position)
    shift = (sum(wanted) - sum(placed)) / len(placed)
    placed = [position + shift for position in placed]

    # Join each label to its pins with a leader
    distance = size * 4.0
    for (label, style, starts, nearest), position in zip(items, placed):
        if nearest:
            starts = [min(starts, key=lambda point: abs(point[0 if horizontal else 1] - position))]
        if horizontal:
            frame = picture.text(label, position, edge + outward * distance, size, box=style)
            anchor = (position, frame.bottom if side == "north" else frame.top)
            bend = edge + outward * mark * 1.8
            for x, y in starts:
                picture.leader([(x, y), (x, bend), anchor], size * 0.12)
        else:
            x = edge + outward * distance
            frame = picture.text(label, x, position, size, align="left" if side == "east" else "center", box=style)
            anchor = (frame.left if side == "east" else frame.right, position)
            bend = edge + outward * mark * 1.8
            for x, y in starts:
                picture.leader([(x, y), (bend, y), anchor], size * 0.12)


def legend(picture, sections, x, top, size, stacked, scale_bar, draw):
    step = size * 1.75
    column_width = max(size * 2.6 + picture.text_width(text, size) for heading, entries in sections
                       for kind, text in entries + [(None, heading)]) + size * 2.0
    box = db.DBox()
    left, y = x, top
    for heading, entries in sections:
        if draw:
            picture.text(heading, left, y - size * 0.6, size * 1.1, align="left")
        y -= step * 1.3
        for kind, text in entries:
            swatch = db.DBox(left, y - size * 0.55, left + size * 1.8, y + size * 0.55)
            if draw:
                picture.insert(kind, swatch)
                picture.text(text, left + size * 2.6, y, size, align="left")
            box += db.DBox(left, y - size, left + column_width, y + size)
            y -= step
        if stacked:
            y -= step * 0.5
        else:
            left += column_width
            y = top

    # Draw a scale bar below the entries
    y = box.bottom - size * 1.5
    length = 10 ** math.floor(math.log10(scale_bar / 3))
    for factor in (5, 2):
        if length * factor <= scale_bar / 3:
            length *= factor
            break
    if draw:
        picture.insert("leader", db.DBox(x, y - size * 0.25, x + length, y + size * 0.25))
        picture.text(f"{length:g} um", x + length + size, y, size, align="left")
    return box + db.DBox(x, y - size, x + length, y + size)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a layout from its DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="MASTER=DEF of a block drawn inside its instances")
    parser.add_argument("--tile", type=float, default=2.16)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=1100)
    parser.add_argument("--title", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"picture: reading {len(args.lef)} LEF files")
    sizes, classes, macro_pins = parse_lef(args.lef)

    # Draw each block from its own DEF first
    blocks = {}
    for item in args.block:
        master, path = item.split("=", 1)
        print(f"picture: reading {path}")
        block = parse_def(path)
        print(f"picture: {master}: {len(block['components'])} components, {len(block['pins'])} pins")
        blocks[master] = layout_content(block, sizes, classes, macro_pins, args.tile, {}, True)

    print(f"picture: reading {args.def_file}")
    design = parse_def(args.def_file)
    print(f"picture: {design['name']}: {len(design['components'])} components, {len(design['pins'])} pins")
    content = layout_content(design, sizes, classes, macro_pins, args.tile, blocks, False)
    for master in blocks:
        if not any(component[1] == master for component in design["components"]):
            sys.exit(f"picture: no instance of {master} in {args.def_file}")
    die = design["die"]
    size = max(die.width(), die.height()) / 60.0
    picture = Picture()

    # Set the drawing order: later layers cover earlier ones
    picture.layer("die", COLORS["die"], 0x808080)
    picture.layer("density0", COLORS["rows"])
    for level, color in enumerate(COLORS["density"]):
        picture.layer(f"density{level + 1}", color)
    picture.layer("keepout", COLORS["keepout"], COLORS["keepout"], pattern=5)
    picture.layer("macro", COLORS["block"], COLORS["block_frame"])
    picture.layer("sram", COLORS["sram"], COLORS["sram_frame"])
    picture.layer("macro_pins", COLORS["macro_pins"])
    picture.layer("pin_edge", COLORS["pin_edge"])
    picture.layer("outline", COLORS["outline"], COLORS["outline"], pattern=1)
    for kind in LEGEND_PORTS:
        picture.layer(kind, COLORS[kind])
    picture.layer("leader", COLORS["leader"])
    picture.layer("label", COLORS["label"], COLORS["label_frame"])
    for kind in LEGEND_PORTS:
        picture.layer(f"label_{kind}", COLORS["label"], COLORS[kind])
    picture.layer("die_frame", COLORS["die"], 0x404040, pattern=1)
    picture.layer("text", 0xffffff, 0xffffff)

    for kind, region in content.regions.items():
        picture.top.shapes(picture.layers[kind]).insert(region)
    picture.insert("die_frame", die)
    print(f"picture: {sum(region.count() for region in content.regions.values())} shapes")

    # Name the blocks, the PLL and the SRAMs
    groups = {}
    group_boxes = {}
    for kind, name, extra, box in content.labels:
        centre = box.center()
        if kind == "block":
            orient, free = extra
            position = ("S" if centre.y < die.center().y else "N") + ("W" if centre.x < die.center().x else "E")
            name_size = min(size * 1.4, 0.8 * free.width() / picture.text_width(name, 1.0))
            frame = picture.text(name, free.center().x, free.center().y + size * 0.9, name_size, box="label")
            picture.text(f"{position}, {PLAN_ORIENT[orient]}", free.center().x, frame.bottom - size * 0.9, size,
                         box="label")
        elif kind == "macro":
            note = f"{box.width():g} x {box.height():g} um"
            note_size = min(size, 0.9 * box.width() / picture.text_width(note, 1.0))
            frame = picture.text(name, centre.x, centre.y + size * 0.7, size * 1.1)
            picture.text(note, centre.x, frame.bottom - note_size * 0.9, note_size)
        elif base_name(name).split(".")[0] in MACRO_GROUPS:
            group = base_name(name).split(".")[0]
            groups[group] = groups.get(group, db.DBox()) + box
            group_boxes.setdefault(group, []).append(box)
        elif not blocks and box.width() > size * 1.6:
            picture.text(macro_label(name), centre.x, centre.y, size * 0.9, rotate=True)

    # Name the logic between the west and the east blocks
    placed_blocks = [box for kind, name, extra, box in content.labels if kind == "block"]
    west = [box for box in placed_blocks if box.center().x < die.center().x]
    east = [box for box in placed_blocks if box.center().x >= die.center().x]
    if west and east:
        left = max(box.right for box in west)
        right = min(box.left for box in east)
        middle = (min(box.bottom for box in placed_blocks) + max(box.top for box in placed_blocks)) / 2
        if right - left > picture.text_width(SPINE, size * 1.2) + size:
            picture.text(SPINE, (left + right) / 2, middle, size * 1.2, box="label")

    # Give the width of each channel between SRAM columns
    columns = {}
    for kind, name, extra, box in content.labels:
        if kind == "sram" and not blocks:
            columns[round(box.left, 3)] = columns.get(round(box.left, 3), db.DBox()) + box
    stack = [columns[key] for key in sorted(columns)]
    for west, east in zip(stack, stack[1:]):
        if east.left - west.right < size * 2.0:
            continue
        y = min(west.top, east.top) + size * 1.2
        tick = size * 0.5
        picture.leader([(west.right, y), (east.left, y)], size * 0.12)
        picture.leader([(west.right, y - tick), (west.right, y + tick)], size * 0.12)
        picture.leader([(east.left, y - tick), (east.left, y + tick)], size * 0.12)
        picture.text(f"{east.left - west.right:.1f} um", (west.right + east.left) / 2, y + size * 1.2, size * 0.9,
                     box="label")

    # Name the ports along each edge, and the SRAM groups from the margin
    sides = {}
    port_colors = set()
    for label, group in port_groups(die, design["pins"]).items():
        sides.setdefault(group["side"], []).append((label, group))
        port_colors.add(group["color"])
    notes = {}
    for group, box in groups.items():
        side = pin_side(die, box.center().x, box.center().y)
        starts = [(sram.center().x, sram.top if side == "north" else sram.bottom) for sram in group_boxes[group]]
        notes.setdefault(side, []).append((MACRO_GROUPS[group], "label", starts, True))
    for side in sorted(set(sides) | set(notes)):
        draw_ports(picture, die, side, sides.get(side, []), notes.get(side, []), size)

    # Collect the legend
    title = args.title or design["name"]
    macros = [("sram", "SRAM fakeregfile_128x64"), ("macro_pins", "macro pin edge")]
    black_boxes = [(extra, box) for kind, name, extra, box in content.labels if kind == "macro"]
    for master in sorted(set(master for master, box in black_boxes)):
        macros.append(("macro", f"{master}, black box"))
    if "keepout" in content.regions:
        ring = content.regions["keepout"].bbox().to_dtype(DBU)
        for master, box in black_boxes:
            if ring.contains(box.center()):
                halo = max(box.left - ring.left, ring.right - box.right, box.bottom - ring.bottom, ring.top - box.top)
                macros.append(("keepout", f"halo of {master}, {halo:g} um"))
    if blocks:
        macros.append(("outline", "slice outline"))
        macros.append(("pin_edge", "slice pin edge"))
    steps = [f"{round(step * 100)}%" for step in DENSITY_STEPS] + ["100%"]
    cells = [("density0", f"under {steps[0]} (fillers)")]
    for level in range(1, len(DENSITY_STEPS) + 1):
        cells.append((f"density{level}", f"{steps[level - 1]} to {steps[level]}"))
    ports = [(kind, text) for kind, text in LEGEND_PORTS.items() if kind in port_colors]
    sections = [(f"{title}, die {die.width():.1f} x {die.height():.1f} um", []), ("Macros", macros),
                ("Logic cells, share of rows", cells), ("Ports", ports)]

    # Put the legend beside or below the drawing, whichever leaves it larger
    drawn = picture.extent()
    margin = size * 2.0
    text_size = size * 0.85
    beside = legend(picture, sections, drawn.right + margin, die.top, text_size, True, die.width(), False)
    below = legend(picture, sections[1:], drawn.left, drawn.bottom - margin * 2.5, text_size, False,
                   die.width(), False)

    def scale(box):
        box = drawn + box
        return min(args.width / box.width(), args.height / box.height())

    if scale(beside) >= scale(below):
        legend(picture, sections, drawn.right + margin, die.top, text_size, True, die.width(), True)
    else:
        picture.text(sections[0][0], drawn.left, drawn.bottom - margin * 1.2, text_size * 1.1, align="left")
        legend(picture, sections[1:], drawn.left, drawn.bottom - margin * 2.5, text_size, False, die.width(), True)

    # Write the PNG. The committed doc/images/hhd_cluster.png and
    # hhd_slice.png are generated here, by make picture-cluster and make
    # picture-slice, and are not edited by hand.
    extent = picture.extent().enlarged(size, size)
    width_px, height_px = picture.save(args.out, extent, args.width, args.height)
    print(f"picture: wrote {args.out} ({width_px} x {height_px} px)")


if __name__ == "__main__":
    main()
