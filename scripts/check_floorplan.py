#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]
PLATFORM_SEQ_LIBS = [
    "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

# TARGETS
COORD_SRAM = "fakeram_256x128"
LABEL_SRAM = "fakeram_256x64"
CROSSBAR_UM = (36.0, 40.0)
# A macro is flush with a core edge when no row fits between them (place_macro snaps it to its own grid).
FLUSH_UM = 0.27
KEEP_OUT_UM = 2.0
# West and east, south and north margins between a lane's die and its core.
LANE_MARGINS_UM = (1.08, 2.16)
# A port shape within this distance of a die edge is on that edge.
EDGE_UM = 0.5

LEVELS = {
    "lane": {
        "utilization": (46.0, 0.5),
        "sides": [
            ("west", ["sym_*", "dec_*"]),
            ("east", ["llr*"]),
            ("north", ["tbl_*", "scale*", "err_*", "spare_in*", "rst_n", "clk", "scan_*"]),
        ],
        "chains": 12,
        "chain_flops": (300, 0.2),
        "non_scan": [],
        "signal_layer": "M6",
        "supply_layer": "M6",
    },
    "top": {
        "sides": [
            ("west", ["sym_*", "dec_*", "clk", "rst_n"]),
            ("east", ["llr_*"]),
            ("north", ["h*"]),
            ("south", ["scan_*", "test_mode"]),
        ],
        "chains": 52,
        # ASAP7 has no scan flop with an asynchronous reset, so the reset synchronizer's release flops stay plain.
        "non_scan": ["u_core_reset.release_*"],
        "partition": "sdm_lane",
        "channel_um": 12.0,
        "signal_layer": "M7",
        "supply_layer": "M9",
    },
}


# The compact derivative's lane: 320 rows of core, the lowest that holds the coordinate SRAM and its north halo,
# at 58% utilization.
LEVELS["lane_compact"] = dict(LEVELS["lane"], utilization=(58.0, 0.5), core_rows=320)

# The speed grade's lane keeps the release's outline, so its start is what the grade's netlist gives there, as
# measured at its first floorplan.
LEVELS["lane_fast"] = dict(LEVELS["lane"], utilization=(46.7, 0.5), core_rows=341, die_um=(92.07, 96.39))


class ReadError(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []
        self.sites = {}
        self.storage = {}

    def rank(self, layer):
        if layer not in self.layers:
            raise ReadError(f"{layer} is no routing layer of the technology LEF")
        return self.layers.index(layer)


def lef_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(line.split("#", 1)[0].split())
    return tokens


def after_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def after_end(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_pin(tokens, index, name):
    pin = {"direction": "", "use": "SIGNAL", "rects": []}
    layer = ""
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT":
            values = tokens[index + 1:after_statement(tokens, index) - 1]
            pin["rects"].append((layer, *map(float, values[-4:])))
        if word in ("PORT", "END"):
            index += 1
        else:
            index = after_statement(tokens, index)
    return pin, index + 2


def read_macro(tokens, index, path):
    macro = Macro(tokens[index])
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == macro.name):
        word = tokens[index]
        if word == "CLASS":
            macro.kind = " ".join(tokens[index + 1:after_statement(tokens, index) - 1])
        elif word == "SIZE":
            macro.width, macro.height = float(tokens[index + 1]), float(tokens[index + 3])
        elif word == "PIN":
            name = tokens[index + 1]
            macro.pins[name], index = read_pin(tokens, index + 2, name)
            continue
        elif word == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
            continue
        elif word not in ("PROPERTY", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SOURCE", "EEQ"):
            raise ReadError(f"unread LEF word {word} in macro {macro.name} of {path}")
        index = after_statement(tokens, index)
    return macro, index + 2


def read_lef(path, library):
    tokens = lef_tokens(path) + ["END", "LIBRARY"]
    index = 0
    try:
        while not (tokens[index] == "END" and tokens[index + 1] == "LIBRARY"):
            word = tokens[index]
            if word == "MACRO":
                macro, index = read_macro(tokens, index + 1, path)
                library.macros[macro.name] = macro
            elif word == "LAYER":
                name = tokens[index + 1]
                end = after_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if "TYPE" in body and body[body.index("TYPE") + 1] == "ROUTING" and name not in library.layers:
                    library.layers.append(name)
                index = end
            elif word == "SITE":
                name = tokens[index + 1]
                end = after_end(tokens, index + 2, name)
                body = tokens[index + 2:end]
                if "SIZE" in body:
                    size = body.index("SIZE")
                    library.sites[name] = (float(body[size + 1]), float(body[size + 3]))
                index = end
            elif word in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                index = after_end(tokens, index + 2, tokens[index + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                index = after_end(tokens, index + 1, word)
            else:
                index = after_statement(tokens, index)
    except IndexError:
        raise ReadError(f"{path} ends inside a statement") from None


# LIBERTY
def read_storage_cells(path, library):
    with open(path) as handle:
        text = handle.read()
    count = 0
    for part in re.split(r"\n\s*cell\s*\(\s*\"?", text)[1:]:
        name = re.match(r"[\w.]+", part).group(0)
        if re.search(r"\bclock_gating_integrated_cell\b", part):
            library.storage[name] = "gate"
        elif re.search(r"\bff\s*\(", part):
            library.storage[name] = "flop"
        elif re.search(r"\blatch\s*\(", part):
            library.storage[name] = "latch"
        else:
            continue
        count += 1
    if count == 0:
        raise ReadError(f"no sequential cell read from {path}")


def read_library(extra_lefs):
    library = Library()
    for path in [os.path.join(PLATFORM, lef) for lef in PLATFORM_LEFS] + extra_lefs:
        read_lef(path, library)
    for path in PLATFORM_SEQ_LIBS:
        read_storage_cells(os.path.join(PLATFORM, path), library)
    return library


# DEF
class Design:
    def __init__(self):
        self.units = 0.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.pin_nets = {}
        self.nets = {}
        self.wire_layers = set()
        self.special_layers = set()


def unescape(name):
    return name.replace("\\", "")


def points(words):
    return [(float(words[index + 1]), float(words[index + 2])) for index, word in enumerate(words)
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")" and words[index + 1] != "*"]


def read_def(path, library):
    with open(path) as handle:
        text = handle.read()
    design = Design()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not units or not die:
        raise ReadError(f"{path} has no UNITS or DIEAREA")
    design.units = float(units.group(1))
    corners = points(die.group(1).split())
    xs = [x / design.units for x, _ in corners]
    ys = [y / design.units for _, y in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    # ROWS
    row_lines = re.findall(r"^ROW\s.*?;", text, re.M)
    for line in row_lines:
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)", line)
        if not match or match.group(1) not in library.sites:
            raise ReadError(f"{path}: unread row '{line}'")
        width, height = library.sites[match.group(1)]
        x, y = int(match.group(2)) / design.units, int(match.group(3)) / design.units
        design.rows.append((x, y, x + width * int(match.group(5)), y + height * int(match.group(6))))

    # SECTIONS
    found = set()
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\b[^;]*;(.*?)^END \1\b", text, re.M | re.S):
        section = match.group(1)
        found.add(section)
        for entry in match.group(2).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                raise ReadError(f"{path}: unread {section} entry '{' '.join(words[:6])}'")
            if section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                read_port(design, words)
            else:
                read_net(design, words, design.wire_layers if section == "NETS" else design.special_layers)
    missing = {"COMPONENTS", "PINS", "NETS"} - found
    if missing:
        raise ReadError(f"{path} has no {' or '.join(sorted(missing))} section")
    unknown = sorted({component["master"] for component in design.components.values()} - set(library.macros))
    if unknown:
        raise ReadError(f"no LEF for {', '.join(unknown)}")
    return design


def read_component(design, words):
    component = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["status"] = word
            component["x"] = float(words[index + 2]) / design.units
            component["y"] = float(words[index + 3]) / design.units
            component["orient"] = words[index + 5]
    design.components[unescape(words[1])] = component


def read_port(design, words):
    name = unescape(words[1])
    port = {"net": "", "direction": "", "use": "SIGNAL", "places": []}
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            port["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            port["direction"] = words[index + 1]
        elif word == "USE":
            port["use"] = words[index + 1]
        elif word == "LAYER":
            (x0, y0), (x1, y1) = points(words[index + 2:index + 10])[:2]
            shapes.append((words[index + 1], x0, y0, x1, y1))
            index += 10
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            port["places"].append((shapes, float(words[index + 2]), float(words[index + 3]), words[index + 5]))
            shapes = []
            index += 6
            continue
        index += 1
    design.pins[name] = port
    if port["net"]:
        design.pin_nets[name] = port["net"]


def read_net(design, words, layers):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 3] != ")":
            raise ReadError(f"net {name}: unread connection {' '.join(words[index:index + 4])}")
        if words[index + 1] != "*":
            connections.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    for position, word in enumerate(words[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layers.add(words[position + 1])
    design.nets[name] = connections


# GEOMETRY
def transform(orient, width, height, x, y):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# A lane's core is the die less the floorplan's margins. Beside a macro that fills the core's height no row remains,
# so the rows alone would put the core's edge at the macro's far side.
def core_box(design, margins=None):
    if margins is not None:
        return (design.die[0] + margins[0], design.die[1] + margins[1],
                design.die[2] - margins[0], design.die[3] - margins[1])
    if not design.rows:
        raise ReadError("the DEF has no rows, so its core is unknown")
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))


def macro_pin_side(component, macro):
    xs = []
    ys = []
    for pin in macro.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            x, y = transform(component["orient"], macro.width, macro.height, (x0 + x1) / 2, (y0 + y1) / 2)
            xs.append(x)
            ys.append(y)
    box = placed_box(component, macro)
    if not xs:
        return "none"
    if max(xs) < 1.0:
        return "west"
    if min(xs) > box[2] - box[0] - 1.0:
        return "east"
    if max(ys) < 1.0:
        return "south"
    if min(ys) > box[3] - box[1] - 1.0:
        return "north"
    return "several"


def port_side(design, port):
    boxes = []
    for shapes, x, y, orient in port["places"]:
        for _, x0, y0, x1, y1 in shapes:
            corners = [transform(orient, 0, 0, x0, y0), transform(orient, 0, 0, x1, y1)]
            xs = [(x + corner_x) / design.units for corner_x, _ in corners]
            ys = [(y + corner_y) / design.units for _, corner_y in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    if not boxes:
        return "unplaced"
    distances = {
        "west": min(box[0] for box in boxes) - design.die[0],
        "east": design.die[2] - max(box[2] for box in boxes),
        "south": min(box[1] for box in boxes) - design.die[1],
        "north": design.die[3] - max(box[3] for box in boxes),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_UM else "inside"


# RESULTS
class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
        if not passed:
            self.failed += 1


def sample(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


# UTILIZATION
# The rows of the floorplan are the core less the SRAMs and their keep-outs. Taps and end caps are not counted.
def check_utilization(report, start, library, target):
    cell_area = 0.0
    for component in start.components.values():
        macro = library.macros[component["master"]]
        if macro.kind == "CORE" or macro.kind.startswith("CORE TIE"):
            cell_area += macro.width * macro.height
    free_area = sum(area(row) for row in start.rows)
    utilization = 100 * cell_area / free_area
    goal, tolerance = target
    report.rule("utilization", abs(utilization - goal) <= tolerance,
                f"{utilization:.2f}% ({cell_area:.1f} um2 of cells in {free_area:.1f} um2 of rows), "
                f"target {goal:g} +/- {tolerance:g}%")


# OUTLINE
# The core's height in rows, measured from the row boxes, and the die around it.
ROW_UM = 0.27


def check_outline(report, design, rows, die=None):
    core = core_box(design)
    found = (core[3] - core[1]) / ROW_UM
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    passed = abs(found - rows) < 1e-3
    wanted = f"want {rows}"
    if die:
        passed = passed and abs(die_width - die[0]) < 1e-3 and abs(die_height - die[1]) < 1e-3
        wanted += f" and a die of {die[0]:.3f} x {die[1]:.3f} um"
    report.rule("outline", passed,
                f"core of {found:.2f} rows, die {die_width:.3f} x {die_height:.3f} um, "
                f"{die_width * die_height:.1f} um2 ({wanted})")


# SRAMS
def find_srams(design):
    srams = {}
    for name, component in design.components.items():
        if component["master"] in (COORD_SRAM, LABEL_SRAM):
            srams.setdefault(component["master"], []).append(name)
    return srams


def clearance(rows, box, side):
    gaps = []
    for row in rows:
        if side in ("west", "east"):
            if min(row[3], box[3]) - max(row[1], box[1]) <= 1e-6:
                continue
            gaps.append(box[0] - row[2] if side == "west" else row[0] - box[2])
        else:
            if min(row[2], box[2]) - max(row[0], box[0]) <= 1e-6:
                continue
            gaps.append(box[1] - row[3] if side == "south" else row[1] - box[3])
    ahead = [gap for gap in gaps if gap > -1e-6]
    return min(ahead) if ahead else float("inf")


def check_keep_outs(report, design, library):
    core = core_box(design, LANE_MARGINS_UM)
    names = sorted(name for group in find_srams(design).values() for name in group)
    cells = [placed_box(component, library.macros[component["master"]])
             for component in design.components.values()
             if library.macros[component["master"]].kind.startswith("CORE") and component["status"] != "UNPLACED"]
    misses = []
    gaps = []
    for name in names:
        component = design.components[name]
        box = placed_box(component, library.macros[component["master"]])
        bands = {
            "west": ((box[0] - KEEP_OUT_UM, box[1], box[0], box[3]), box[0] - core[0]),
            "east": ((box[2], box[1], box[2] + KEEP_OUT_UM, box[3]), core[2] - box[2]),
            "south": ((box[0], box[1] - KEEP_OUT_UM, box[2], box[1]), box[1] - core[1]),
            "north": ((box[0], box[3], box[2], box[3] + KEEP_OUT_UM), core[3] - box[3]),
        }
        for side, (band, room) in bands.items():
            if room <= FLUSH_UM:
                continue
            rows = sum(1 for row in design.rows if overlap(row, band) or overlap(row, box))
            inside = sum(1 for cell in cells if overlap(cell, band) or overlap(cell, box))
            if rows or inside:
                misses.append(f"{name} {side}: {rows} rows and {inside} cells within {KEEP_OUT_UM:g} um")
            gaps.append(clearance(design.rows, box, side))
    if not names:
        report.rule("keep-outs", False, "no SRAM found")
    elif misses:
        report.rule("keep-outs", False, "; ".join(misses))
    else:
        report.rule("keep-outs", bool(gaps), f"{len(names)} SRAMs, rows {min(gaps):.2f} um or more from each side "
                    f"that faces the core (at least {KEEP_OUT_UM:g})")


def check_lane_macros(report, design, library):
    core = core_box(design, LANE_MARGINS_UM)
    srams = find_srams(design)
    counts = {master: len(srams.get(master, [])) for master in (COORD_SRAM, LABEL_SRAM)}
    if any(count != 1 for count in counts.values()):
        report.rule("macros", False, f"expected one {COORD_SRAM} and one {LABEL_SRAM}, found {counts}")
        return
    coord = design.components[srams[COORD_SRAM][0]]
    label = design.components[srams[LABEL_SRAM][0]]
    coord_box = placed_box(coord, library.macros[COORD_SRAM])
    label_box = placed_box(label, library.macros[LABEL_SRAM])
    coord_side = macro_pin_side(coord, library.macros[COORD_SRAM])
    label_side = macro_pin_side(label, library.macros[LABEL_SRAM])
    crossbar = label_box[0] - coord_box[2]

    misses = []
    if coord["orient"] != "FN" or coord_side != "east":
        misses.append(f"coordinate SRAM {coord['orient']} with pins {coord_side} (want FN, east)")
    if label["orient"] != "N" or label_side != "west":
        misses.append(f"label SRAM {label['orient']} with pins {label_side} (want N, west)")
    for which, box in (("coordinate", coord_box), ("label", label_box)):
        if not 0 <= box[1] - core[1] <= FLUSH_UM:
            misses.append(f"{which} SRAM {box[1] - core[1]:.3f} um off the south core edge")
    if not 0 <= coord_box[0] - core[0] <= FLUSH_UM:
        misses.append(f"coordinate SRAM {coord_box[0] - core[0]:.3f} um off the west core edge")
    if not CROSSBAR_UM[0] <= crossbar <= CROSSBAR_UM[1]:
        misses.append(f"crossbar {crossbar:.3f} um (want {CROSSBAR_UM[0]:g} to {CROSSBAR_UM[1]:g})")
    report.rule("macros", not misses, "; ".join(misses) if misses else
                f"coordinate SRAM FN with pins east in the south-west corner, label SRAM N with pins west on the "
                f"south edge, crossbar {crossbar:.3f} um")


# PINS
def check_pin_sides(report, design, sides):
    wrong = []
    unknown = []
    checked = 0
    for name, port in design.pins.items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        want = next((side for side, patterns in sides for pattern in patterns
                     if fnmatch.fnmatchcase(name, pattern)), None)
        if want is None:
            unknown.append(name)
            continue
        checked += 1
        side = port_side(design, port)
        if side != want:
            wrong.append(f"{name} {side} (want {want})")
    if unknown:
        report.rule("pin sides", False, f"{len(unknown)} pins have no side target: {sample(unknown)}")
    elif wrong:
        report.rule("pin sides", False, f"{len(wrong)} of {checked} pins off their edge: {sample(wrong)}")
    else:
        report.rule("pin sides", checked > 0, f"{checked} of {checked} signal pins on their edge")


# ROUTING LAYERS
def routing_settings(paths):
    found = []
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_routing_layers":
                continue
            for option, value in zip(words[1:], words[2:]):
                if option in ("-signal", "-clock"):
                    match = re.fullmatch(r"(\w+)-(\w+)", value)
                    if not match:
                        raise ReadError(f"{path}: unread layer range '{value}' of set_routing_layers")
                    found.append((path, option, match.group(2)))
    return found


def check_routing_layers(report, design, library, settings, signal_layer, supply_layer):
    rank = library.rank
    misses = []
    found = routing_settings(settings)
    if not found:
        misses.append("no set_routing_layers in " + " ".join(settings))
    for path, option, top in found:
        if rank(top) > rank(signal_layer):
            misses.append(f"{option} up to {top} in {path}")

    pin_layers = set()
    supply_layers = {layer for layer in design.special_layers if layer in library.layers}
    for port in design.pins.values():
        for shapes, *_ in port["places"]:
            for shape in shapes:
                (supply_layers if port["use"] in ("POWER", "GROUND") else pin_layers).add(shape[0])
    signal_layers = pin_layers | {layer for layer in design.wire_layers if layer in library.layers}
    misses += [f"signal pin or wire on {layer}" for layer in sorted(signal_layers) if rank(layer) > rank(signal_layer)]
    misses += [f"supply on {layer}" for layer in sorted(supply_layers) if rank(layer) > rank(supply_layer)]

    tops = sorted({top for _, _, top in found}, key=rank)
    report.rule("routing layers", not misses, "; ".join(misses) if misses else
                f"settings up to {tops[-1]}, pins on {'/'.join(sorted(pin_layers, key=rank))}, supply up to "
                f"{max(supply_layers, key=rank) if supply_layers else 'none'} "
                f"(limits {signal_layer} for signals, {supply_layer} for supply)")


# SCAN
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise ReadError(f"net {net} names port {pin}, which is not among the pins")
                    group = self.drivers if port["direction"] == "INPUT" else self.loads
                    group.setdefault(net, []).append((inst, pin))
                    continue
                macro = self.master(inst)
                if pin not in macro.pins:
                    raise ReadError(f"net {net} names pin {pin}, which {macro.name} lacks")
                direction = macro.pins[pin]["direction"]
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((inst, pin))
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        component = self.design.components.get(inst)
        if component is None:
            raise ReadError(f"a net names instance {inst}, which is not among the components")
        return self.library.macros[component["master"]]

    def kind(self, inst):
        return self.library.storage.get(self.design.components[inst]["master"], "")

    def is_block(self, inst):
        return self.master(inst).kind.startswith("BLOCK")

    def is_repeater(self, inst):
        macro = self.master(inst)
        return (macro.kind == "CORE" and not self.kind(inst) and len(macro.signal_pins("INPUT")) == 1
                and len(macro.signal_pins("OUTPUT")) == 1)

    def output_net(self, inst):
        return next((self.pin_net[(inst, pin)] for pin in self.master(inst).signal_pins("OUTPUT")
                     if (inst, pin) in self.pin_net), None)

    # Back through repeaters and clock gates to the port that drives a net.
    def source_port(self, net):
        for _ in range(64):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin
            if self.kind(inst) == "gate":
                net = self.pin_net.get((inst, "CLK"))
            elif self.is_repeater(inst):
                net = self.pin_net.get((inst, self.master(inst).signal_pins("INPUT")[0]))
            else:
                return None
        return None

    def domain(self, inst):
        net = self.pin_net.get((inst, "clk" if self.is_block(inst) else "CLK"))
        return (self.source_port(net) if net else None) or "unknown"

    # A gate whose other inputs all come from the scan enable passes the chain on (the top gates its scan outputs).
    def is_scan_gate(self, inst, pin):
        macro = self.master(inst)
        others = [other for other in macro.signal_pins("INPUT") if other != pin]
        if macro.kind != "CORE" or self.kind(inst) or len(macro.signal_pins("OUTPUT")) != 1 or not others:
            return False
        return all(self.source_port(self.pin_net.get((inst, other))) in ("scan_en", "test_mode") for other in others)

    def scan_loads(self, net):
        stops = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin))
                elif pin == "SI" and self.kind(inst) == "flop":
                    stops.append(("flop", inst))
                elif self.is_block(inst) and pin.startswith("scan_in"):
                    stops.append(("block", (inst, pin)))
                elif self.is_repeater(inst) or self.is_scan_gate(inst, pin):
                    output = self.output_net(inst)
                    if output:
                        queue.append(output)
        return stops


def chain_index(name):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(match.group(1)) if match else None


# The synchronizers name their first register meta (sdm_sync) or *_meta (sdm_reset_sync).
def is_first_sync_stage(name):
    return re.split(r"[$\[]", name.split(".")[-1])[0].endswith("meta")


def trace_chain(netlist, port):
    net = netlist.design.pin_nets.get(port)
    elements = []
    visited = set()
    while net:
        stops = netlist.scan_loads(net)
        if len(stops) != 1:
            return elements, None, f"{len(stops)} scan loads after {elements[-1] if elements else port}"
        kind, stop = stops[0]
        if kind == "port":
            return elements, stop, None
        if stop in visited:
            return elements, None, f"loop at {stop}"
        visited.add(stop)
        if kind == "flop":
            elements.append(stop)
            net = netlist.output_net(stop)
        else:
            inst, pin = stop
            elements.append(f"{inst}/{pin}")
            net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
    return elements, None, f"the chain stops at {elements[-1] if elements else port}"


def check_scan(report, design, library, target):
    netlist = Netlist(design, library)

    # FLOPS
    flops = [name for name, component in design.components.items()
             if library.storage.get(component["master"]) in ("flop", "latch")]
    scan = {name for name in flops if {"SI", "SE"} <= set(netlist.master(name).pins)}
    plain = [name for name in flops if name not in scan]
    excepted = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in target["non_scan"])]
    stray = sorted(set(plain) - set(excepted))
    figure = f"{len(scan)} of {len(flops)} flops are scan flops"
    if excepted:
        figure += f", {len(excepted)} asynchronous reset synchronizer flops excepted"
    if stray:
        figure += f", not {sample(stray)}"
    report.rule("scan flops", bool(flops) and not stray, figure)

    # CHAINS
    scan_in = sorted((name for name in design.pins if name.startswith("scan_in") and chain_index(name) is not None),
                     key=chain_index)
    problems = []
    lengths = []
    through_blocks = 0
    domains = {}
    ends = {}
    stitched = set()
    for port in scan_in:
        elements, end, problem = trace_chain(netlist, port)
        if problem is None and end != f"scan_out[{chain_index(port)}]":
            problem = f"reaches {end}"
        if problem:
            problems.append(f"{port}: {problem}")
            continue
        chain_flops = [element for element in elements if "/" not in element]
        stitched.update(chain_flops)
        lengths.append(len(chain_flops))
        through_blocks += len(chain_flops) < len(elements)
        domains[port] = {netlist.domain(element.split("/")[0]) for element in elements}
        ends[port] = elements[-1] if elements else None
    if len(scan_in) != target["chains"]:
        problems.append(f"{len(scan_in)} scan_in ports (want {target['chains']})")
    if scan - stitched and not problems:
        problems.append(f"{len(scan - stitched)} scan flops on no chain, such as {sample(scan - stitched)}")
    figure = f"{len(lengths)} of {len(scan_in)} chains run from scan_in[j] to scan_out[j]"
    if through_blocks:
        figure += f", {through_blocks} of them through blocks"
    if lengths:
        figure += f", {min(lengths)} to {max(lengths)} flops of this level in a chain"
    if "chain_flops" in target and lengths and not problems:
        goal, share = target["chain_flops"]
        outside = [length for length in lengths if abs(length - goal) > share * goal]
        if outside:
            problems.append(f"{len(outside)} chains outside {goal} +/- {share:.0%} flops")
        figure += f" (target {goal} +/- {share:.0%})"
    report.rule("scan chains", not problems and bool(lengths), "; ".join(problems) if problems else figure)

    if problems:
        report.rule("chain domains", False, "not judged, because the chains could not be traced")
        report.rule("chain ends", False, "not judged, because the chains could not be traced")
        return

    # DOMAINS
    mixed = [f"{port} ({'/'.join(sorted(found))})" for port, found in domains.items()
             if len(found) != 1 or "unknown" in found]
    counts = {}
    for found in domains.values():
        for domain in found:
            counts[domain] = counts.get(domain, 0) + 1
    report.rule("chain domains", bool(domains) and not mixed,
                f"chains with several or unknown clocks: {sample(mixed)}" if mixed else
                ", ".join(f"{count} on {domain}" for domain, count in sorted(counts.items())))

    # ENDS
    bad_ends = [f"{port} ends on {end}" for port, end in ends.items()
                if end and "/" not in end and is_first_sync_stage(end)]
    first_stages = sum(1 for name in scan if is_first_sync_stage(name))
    report.rule("chain ends", bool(ends) and not bad_ends, "; ".join(bad_ends) if bad_ends else
                f"no chain ends on a synchronizer's first stage ({first_stages} of them are scan flops)")


# CHANNELS
def check_channels(report, design, library, partition, limit):
    boxes = sorted((placed_box(component, library.macros[component["master"]]), name)
                   for name, component in design.components.items() if component["master"] == partition)
    if len(boxes) < 2:
        report.rule("channels", False, f"{len(boxes)} instances of {partition}")
        return
    gaps = []
    misses = []
    for (lower, lower_name), (upper, upper_name) in zip(boxes, boxes[1:]):
        gap = upper[1] - lower[3]
        gaps.append(gap)
        if not 0 < gap <= limit or abs(upper[0] - lower[0]) > 1e-6:
            misses.append(f"{lower_name} to {upper_name} {gap:.3f} um")
    report.rule("channels", not misses, "; ".join(misses) if misses else
                f"{len(gaps)} channels between the {partition} instances, {min(gaps):.3f} to {max(gaps):.3f} um "
                f"(at most {limit:g})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and "
                                     "scan targets, with one PASS or FAIL line a rule.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file", metavar="DEF", help="placed DEF")
    parser.add_argument("--start", help="floorplan DEF with the scan netlist, for the starting utilization")
    parser.add_argument("--settings", nargs="+", default=[], help="flow scripts that set the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block, read after the platform's")
    args = parser.parse_args()
    target = LEVELS[args.level]
    report = Report()

    try:
        library = read_library(args.lef)
        design = read_def(args.def_file, library)
        if "utilization" in target:
            if not args.start:
                raise ReadError("the lane needs --start, its floorplan DEF, for the starting utilization")
            check_utilization(report, read_def(args.start, library), library, target["utilization"])
            if "core_rows" in target:
                check_outline(report, design, target["core_rows"], target.get("die_um"))
            check_keep_outs(report, design, library)
            check_lane_macros(report, design, library)
        check_pin_sides(report, design, target["sides"])
        check_scan(report, design, library, target)
        if "partition" in target:
            check_channels(report, design, library, target["partition"], target["channel_um"])
        check_routing_layers(report, design, library, args.settings, target["signal_layer"], target["supply_layer"])
    except (ReadError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL read: {error}")
        sys.exit(2)

    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
