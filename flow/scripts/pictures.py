# ============================================================================
# pictures.py  Unit, route, clock and path pictures of the top
# ============================================================================

# Path file: one path a line, slack in ps and then pins in path order, "#" for comments.

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Sizes and colours
# ----------------------------------------------------------------------------
TITLE_HEIGHT  = 6.0
TEXT_HEIGHT   = 4.0
LABEL_HEIGHT  = 3.6
MARGIN        = 4.0
SWATCH        = 3.6
TEXT_WIDTH    = 0.85

UNITS = [
    ("u_adapt",      "adaptation core",         0x4e79a7),
    ("u_distribute", "sample distribution",     0xf28e2b),
    ("u_collect",    "symbol collection",       0x59a14f),
    ("u_snapshot",   "snapshot engine",         0xe15759),
    ("u_regfile",    "register file",           0xb07aa1),
    ("u_cfg_port",   "register port (clk_cfg)", 0x9c755f),
    ("u_reset",      "reset synchronizers",     0xd4a017),
]
OTHERS_COLOUR = 0x8c8c8c

ROUTING_LAYERS = [
    ("M2", 0x9fd89f),
    ("M3", 0x8fb0e8),
    ("M4", 0xe89090),
    ("M5", 0xe8c070),
    ("M6", 0xb080d0),
    ("M7", 0x40a0a0),
]

# Tree and leaf colour of each clock
CLOCK_COLOURS = {
    "clk_core": (0xb00000, 0xf2a5a5),
    "clk_cfg":  (0x0b4f8a, 0x9cc4e8),
    "other":    (0x404040, 0xb0b0b0),
}

PATH_COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0x9467bd, 0xff7f0e,
                0x17becf, 0x8c564b, 0xe377c2, 0xbcbd22, 0x333333]

FAINT_CELL    = 0xd8d8d8
MACRO_FRAME   = 0x303030


# ----------------------------------------------------------------------------
# Design data
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.die = None
        self.insts = []
        self.pins = {}
        self.ports = {}
        self.wires = []
        self.marks = []
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if fields:
                    try:
                        self.record(fields)
                    except (ValueError, TypeError, IndexError):
                        sys.exit(f"pictures.py: {path}:{number}: cannot read '{line.strip()}'")
        if self.die is None or not self.insts:
            sys.exit(f"pictures.py: {path} holds no die or no instances")
        self.centres = {name: box.center() for name, _, _, box in self.insts}

    def record(self, fields):
        kind = fields[0]
        if kind == "die" and len(fields) == 5:
            self.die = db.DBox(*map(float, fields[1:5]))
        elif kind == "inst" and len(fields) == 8:
            box = db.DBox(*map(float, fields[4:8]))
            self.insts.append((plain(fields[1]), fields[2], fields[3], box))
        elif kind == "pin" and len(fields) == 5:
            self.pins[plain(fields[1]) + "/" + fields[2]] = db.DPoint(*map(float, fields[3:5]))
        elif kind == "port" and len(fields) == 4:
            self.ports[plain(fields[1])] = db.DPoint(*map(float, fields[2:4]))
        elif kind == "wire" and len(fields) == 7:
            self.wires.append((fields[1], fields[2], db.DPoint(*map(float, fields[3:5])),
                               db.DPoint(*map(float, fields[5:7]))))
        elif kind == "mark" and len(fields) == 4:
            self.marks.append((fields[1], db.DPoint(*map(float, fields[2:4]))))
        else:
            raise ValueError(kind)

    def macros(self):
        return [(name, master, box) for name, master, kind, box in self.insts if kind == "macro"]

    def cells(self):
        return [(name, box) for name, _, kind, box in self.insts if kind == "cell"]

    def locate(self, pin):
        # A port has no slash, and a cell pin sits at its cell's centre,
        # which is exact enough at one pixel a quarter micron.
        name = plain(pin)
        if name in self.ports:
            return self.ports[name]
        if name in self.pins:
            return self.pins[name]
        inst = name.rsplit("/", 1)[0]
        if inst in self.centres:
            return self.centres[inst]
        return None


# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, die, width, layout=None, view=None):
        self.die = die
        self.width = width
        self.pixel = (die.width() + 2 * MARGIN) / width
        self.view = view or lay.LayoutView()
        if layout is None:
            layout = db.Layout()
            layout.dbu = 0.001
            layout.create_cell("picture")
            self.view.show_layout(layout, False)
        self.layout = layout
        self.top = layout.top_cell()
        self.nodes = []
        self.next_layer = 1000
        self.legend_entries = []
        self.backdrop = layout.layer(db.LayerInfo(998, 0))
        self.words = layout.layer(db.LayerInfo(999, 0))

    def layer(self, colour):
        info = db.LayerInfo(self.next_layer, 0)
        self.next_layer += 1
        index = self.layout.layer(info)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        self.nodes.append(node)
        return index

    def shapes(self, layer):
        return self.top.shapes(layer)

    def label(self, words, x, y, height, angle=0):
        # The view's vector font draws one-pixel strokes, so each label is
        # drawn four times a pixel apart to make it bold. A white backdrop
        # keeps it readable over wires.
        length = TEXT_WIDTH * height * len(words)
        if angle == 90:
            rotation = db.DTrans.R90
            backdrop = db.DBox(x - height - 0.6, y - 0.6, x + 0.6, y + length + 0.6)
        else:
            rotation = db.DTrans.R0
            backdrop = db.DBox(x - 0.6, y - 0.6, x + length + 0.6, y + height + 0.6)
        self.shapes(self.backdrop).insert(backdrop)
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            place = db.DTrans(rotation, db.DVector(x + dx * self.pixel, y + dy * self.pixel))
            self.shapes(self.words).insert(db.DText(words, place, height, -1))

    def line(self, layer, points, width):
        self.shapes(layer).insert(db.DPath(points, width, width / 2, width / 2, True))

    def outline(self, layer, box, width):
        ring = db.DPath([box.p1, db.DPoint(box.left, box.top), box.p2,
                         db.DPoint(box.right, box.bottom), box.p1], width)
        self.shapes(layer).insert(ring)

    def macros(self, design):
        frame = self.layer(MACRO_FRAME)
        for name, master, box in design.macros():
            self.outline(frame, box, 0.6)
            if master == "meq_tile":
                words = name.replace(".u_tile", "")
                length = TEXT_WIDTH * TEXT_HEIGHT * len(words)
                self.label(words, box.center().x - length / 2, box.center().y - TEXT_HEIGHT / 2,
                           TEXT_HEIGHT)
            else:
                words = name.split("/")[-2]
                length = TEXT_WIDTH * LABEL_HEIGHT * len(words)
                self.label(words, box.center().x + LABEL_HEIGHT / 2, box.center().y - length / 2,
                           LABEL_HEIGHT, 90)

    def faint_cells(self, design):
        layer = self.layer(FAINT_CELL)
        for _, box in design.cells():
            self.shapes(layer).insert(box)

    def legend(self, entries):
        self.legend_entries.extend(entries)

    def swatch(self, layer, shape, x, y, size):
        box = db.DBox(x, y, x + size, y + size)
        if shape == "line":
            self.line(layer, [db.DPoint(x, y + size / 2), db.DPoint(x + size, y + size / 2)], size / 4)
        elif shape == "ring":
            self.outline(layer, box, size / 5)
        else:
            mark(self, layer, shape, box.center(), size)

    def save(self, png, title):
        # Legend entries are (colour, words, shape), set out in columns.
        words = max((len(entry[1]) for entry in self.legend_entries), default=1)
        column = SWATCH + 2 + TEXT_WIDTH * TEXT_HEIGHT * words + 6
        columns = max(1, int(self.die.width() // column))
        rows = -(-len(self.legend_entries) // columns)
        row_height = TEXT_HEIGHT + 2.5
        bottom = self.die.bottom - MARGIN - row_height * rows
        top = self.die.top + MARGIN + TITLE_HEIGHT + 2
        canvas = db.DBox(self.die.left - MARGIN, bottom - MARGIN, self.die.right + MARGIN, top)

        ink = self.layer(0x000000)
        self.label(title, self.die.left, self.die.top + MARGIN, TITLE_HEIGHT)
        self.outline(ink, self.die, 0.3)

        scale = 100.0
        x = self.die.right - scale
        y = self.die.top + MARGIN + 1
        self.line(ink, [db.DPoint(x, y), db.DPoint(x + scale, y)], 0.8)
        self.label("100 um", x + scale / 2 - 8, y + 1.5, TEXT_HEIGHT)

        for index, (colour, words, shape) in enumerate(self.legend_entries):
            x = self.die.left + column * (index % columns)
            y = self.die.bottom - MARGIN - row_height * (index // columns + 1) + 2
            self.swatch(self.layer(colour), shape, x, y, SWATCH)
            self.label(words, x + SWATCH + 2, y, TEXT_HEIGHT)

        view = self.view
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "3")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")

        # Texts take the text colour, while the view marks each text's
        # origin with a dot of its layer's colour, here the background's.
        backdrop = lay.LayerPropertiesNode()
        backdrop.source = "998/0"
        backdrop.fill_color = 0xffffff
        backdrop.frame_color = 0xffffff
        backdrop.dither_pattern = 0
        words = lay.LayerPropertiesNode()
        words.source = "999/0"
        words.fill_color = 0xffffff
        words.frame_color = 0xffffff
        words.dither_pattern = 1
        for node in self.nodes + [backdrop, words]:
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(self.width * canvas.height() / canvas.width())
        view.save_image_with_options(png, self.width, height, 0, 1, 0, canvas, False)


def mark(picture, layer, shape, centre, size):
    half = size / 2
    if shape == "square":
        picture.shapes(layer).insert(db.DBox(centre.x - half, centre.y - half,
                                             centre.x + half, centre.y + half))
    elif shape == "diamond":
        points = [db.DPoint(centre.x - half, centre.y), db.DPoint(centre.x, centre.y + half),
                  db.DPoint(centre.x + half, centre.y), db.DPoint(centre.x, centre.y - half)]
        picture.shapes(layer).insert(db.DPolygon(points))
    elif shape == "circle":
        box = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        picture.shapes(layer).insert(db.DPolygon.ellipse(box, 24))


def title(options, subject):
    return f"cooper_meq  run {options.run}  {subject}  ({options.stage})"


# ----------------------------------------------------------------------------
# Placement by unit
# ----------------------------------------------------------------------------
def units(options):
    design = Design(options.data)
    picture = Picture(design.die, options.width)

    groups = {name: [] for name, _, _ in UNITS}
    others = []
    for name, box in design.cells():
        unit = name.split("/", 1)[0]
        groups.get(unit, others).append(box)

    # Small units are drawn last, so that the adaptation core cannot hide them.
    layer = picture.layer(OTHERS_COLOUR)
    for box in others:
        picture.shapes(layer).insert(box)
    for name, _, colour in sorted(UNITS, key=lambda unit: -len(groups[unit[0]])):
        layer = picture.layer(colour)
        for box in groups[name]:
            picture.shapes(layer).insert(box)

    entries = []
    for name, words, colour in UNITS:
        entries.append((colour, f"{name} {words} ({len(groups[name])})", "square"))
    entries.append((OTHERS_COLOUR, f"others ({len(others)}) from clock tree and repair", "square"))
    entries.append((MACRO_FRAME, "tile and SRAM outlines", "ring"))

    picture.macros(design)
    picture.legend(entries)
    picture.save(options.png, title(options, "placement by unit"))


# ----------------------------------------------------------------------------
# Signal routing
# ----------------------------------------------------------------------------
def routes(options):
    design = Design(options.data)

    # Special nets and macro views are not read, so the supply grid and the
    # tiles' own pins and obstructions stay out of the picture. Vias are left
    # out too, because the supply's via arrays come with them, and a signal
    # via is smaller than a pixel.
    load = db.LoadLayoutOptions()
    load.warn_level = 0
    config = load.lefdef_config
    config.lef_files = options.lefs.split(",")
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_special_routing = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_lef_pins = False
    config.produce_cell_outlines = False
    config.produce_pins = False
    config.produce_labels = False
    config.produce_fills = False
    config.produce_via_geometry = False
    view = lay.LayoutView()
    view.load_layout(options.def_file, load, False)
    layout = view.cellview(0).layout()
    view.clear_layers()

    picture = Picture(design.die, options.width, layout, view)
    entries = []
    found = {layout.get_info(index).name: index for index in layout.layer_indexes()
             if layout.get_info(index).datatype == 0}
    for name, colour in ROUTING_LAYERS:
        if name not in found:
            sys.exit(f"pictures.py: no {name} wires in {options.def_file}")
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(found[name]).layer}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        picture.nodes.append(node)
        entries.append((colour, name, "square"))
    entries.append((MACRO_FRAME, "tile and SRAM outlines", "ring"))

    picture.macros(design)
    picture.legend(entries)
    picture.save(options.png, title(options, "signal routing, supply grid hidden"))


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
def clock(options):
    design = Design(options.data)
    if not design.wires:
        sys.exit(f"pictures.py: {options.data} holds no clock nets")
    picture = Picture(design.die, options.width)
    picture.faint_cells(design)
    picture.macros(design)

    entries = []
    order = list(CLOCK_COLOURS)
    clocks = sorted({name for name, _, _, _ in design.wires},
                    key=lambda name: order.index(name if name in order else "other"))
    for level, width, words in (("leaf", 0.2, "to registers"), ("tree", 0.6, "tree")):
        for name in clocks:
            colour = CLOCK_COLOURS.get(name, CLOCK_COLOURS["other"])[level == "leaf"]
            layer = picture.layer(colour)
            count = 0
            for wire_clock, wire_level, source, sink in design.wires:
                if wire_clock == name and wire_level == level:
                    picture.line(layer, [source, sink], width)
                    count += 1
            entries.append((colour, f"{name} {words} ({count})", "line"))

    shown = [
        ("buffer", "clock buffers",    0x000000, "square", 1.2),
        ("gate",   "clock gates ICG",  0xff8c00, "diamond", 3.0),
        ("sram",   "SRAM clock pins",  0x2ca02c, "circle", 4.0),
        ("tile",   "tile clock pins",  0x9400d3, "circle", 4.0),
    ]
    for kind, words, colour, shape, size in shown:
        layer = picture.layer(colour)
        places = [place for mark_kind, place in design.marks if mark_kind == kind]
        for place in places:
            mark(picture, layer, shape, place, size)
        entries.append((colour, f"{words} ({len(places)})", shape))
    entries.append((MACRO_FRAME, "tile and SRAM outlines", "ring"))

    picture.legend(entries)
    picture.save(options.png, title(options, "clock trees"))


# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
def read_paths(path, design):
    # A comment on the first line says where the paths come from.
    paths = []
    origin = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if number == 1 and line.startswith("#"):
                origin = line[1:].strip()
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"pictures.py: {path}:{number}: slack expected, found '{fields[0]}'")
            if len(fields) < 3:
                sys.exit(f"pictures.py: {path}:{number}: a path needs two pins at least")
            points = []
            for pin in fields[1:]:
                place = design.locate(pin)
                if place is None:
                    sys.exit(f"pictures.py: {path}:{number}: pin {pin} is not in the design")
                if not points or place != points[-1]:
                    points.append(place)
            paths.append((slack, fields[1], fields[-1], points))
    if not paths:
        sys.exit(f"pictures.py: {path} lists no paths")
    return paths, origin


def shorten(name, length=29):
    # The unit and the register or cell name are kept, the hierarchy between
    # them dropped.
    name = plain(name)
    if len(name) <= length:
        return name
    parts = name.split("/")
    if len(parts) > 3:
        name = parts[0] + "/.../" + "/".join(parts[-2:])
    if len(name) > length:
        name = parts[0] + "/..." + name[-(length - len(parts[0]) - 4):]
    return name


def paths(options):
    design = Design(options.data)
    listed, origin = read_paths(options.paths, design)
    if origin:
        options.stage = origin
    picture = Picture(design.die, options.width)
    picture.faint_cells(design)
    picture.macros(design)

    # The worst path gets the last layer, so that it is drawn on top, and
    # paths that start close together share one label.
    layers = {index: picture.layer(PATH_COLOURS[index % len(PATH_COLOURS)])
              for index in reversed(range(len(listed)))}
    starts = {}
    entries = []
    for index, (slack, start, end, points) in enumerate(listed):
        layer = layers[index]
        if len(points) > 1:
            picture.line(layer, points, 0.8)
        mark(picture, layer, "square", points[0], 3.0)
        mark(picture, layer, "circle", points[-1], 3.0)
        near = [place for place in starts
                if abs(place.x - points[0].x) < 16 and abs(place.y - points[0].y) < 6]
        starts.setdefault(near[0] if near else points[0], []).append(str(index + 1))
        entries.append((PATH_COLOURS[index % len(PATH_COLOURS)],
                        f"{index + 1} {slack:.1f} ps {shorten(start)} to {shorten(end)}", "square"))
    for place, numbers in starts.items():
        picture.label(" ".join(numbers), place.x + 2, place.y + 1.5, TEXT_HEIGHT)
    entries.append((0x000000, "startpoint", "square"))
    entries.append((0x000000, "endpoint", "circle"))

    picture.legend(entries)
    picture.save(options.png, title(options, f"{len(listed)} worst setup paths"))


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Pictures of the top from picture_data.tcl records")
parser.add_argument("kind", choices=["units", "routes", "clock", "paths"])
parser.add_argument("--data", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--width", type=int, default=2000)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lefs")
parser.add_argument("--paths")
options = parser.parse_args()
if options.kind == "routes" and not (options.def_file and options.lefs):
    parser.error("routes needs --def and --lefs")
if options.kind == "paths" and not options.paths:
    parser.error("paths needs --paths")
{"units": units, "routes": routes, "clock": clock, "paths": paths}[options.kind](options)
