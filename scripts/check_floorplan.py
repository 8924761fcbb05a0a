#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Placed layout against the floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from pin_plan_table import read_plan  # noqa: E402

UTILIZATION_BAND = (45.0, 65.0)
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02
EDGE_TOLERANCE_UM = 1.0
PLAN_TOLERANCE_UM = 0.0005
FLUSH_TOLERANCE_UM = 0.3
CHANNEL_MIN_UM = 10.0
EAST_MARGIN_MAX_UM = 15.0
CLK_SPAN_UM = 15.0
CHAINS_ON_CLK = 8
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = ("M8", "M9")
CROSSING_DEPTH = 4

WEST_PORTS = ("smp_", "coef_", "tdec_")
EAST_PORTS = ("dec_",)

NORTH_ROW = ("bank0_lo", "bank0_hi", "bank1_lo", "bank1_hi", "buf0")
SOUTH_ROW = ("bank2_lo", "bank2_hi", "bank3_lo", "bank3_hi", "buf1")

CELL_LEFS = (
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_256x32.lef",
)


class CheckError(Exception):
    """A file that cannot be read or parsed."""


# -----------------------------------------------------------------------------
# LEF views
# -----------------------------------------------------------------------------

def read_lef(path, masters):
    if not path.is_file():
        raise CheckError(f"missing LEF {path}")
    master = None
    pin = None
    definitions = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("PROPERTYDEFINITIONS", "END") and (definitions or words[0] != "END"):
            definitions = words[0] == "PROPERTYDEFINITIONS"
            continue
        if definitions:
            continue
        if words[0] in ("MACRO", "SITE") and master is None:
            master = {"name": words[1], "kind": words[0], "size": None, "class": None, "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            master["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            master["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] in master["pins"]:
                pin = None
            elif words[1] == master["name"]:
                master = None


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS")
HEADERS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
           "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY")
NEEDED = ("DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "COMPONENTS", "PINS",
          "BLOCKAGES", "SPECIALNETS", "NETS")


def statements(text):
    """Split DEF text into statements at ';', keeping line numbers."""
    current = []
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if not current and words[0] == "END":
            yield number, words
            continue
        if start is None:
            start = number
        current.extend(words)
        if current[-1] == ";":
            yield start, current[:-1]
            current = []
            start = None
    if current:
        raise CheckError(f"line {start}: statement without ';'")


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    if not path.is_file():
        raise CheckError(f"missing DEF {path}")
    design = {"rows": [], "tracks": [], "components": {}, "pins": {}, "blockages": [],
              "nets": {}, "supply_layers": set(), "signal_layers": set(), "seen": set()}
    section = None
    for number, words in statements(path.read_text()):
        keyword = words[0]
        where = f"line {number}"
        if keyword == "END":
            if len(words) != 2 or words[1] not in SECTIONS + ("DESIGN",):
                raise CheckError(f"{where}: unparsed END statement")
            section = None
            continue
        if section is None:
            if keyword in SECTIONS:
                section = keyword
                design["seen"].add(keyword)
                continue
            if keyword not in HEADERS:
                raise CheckError(f"{where}: unparsed statement '{' '.join(words[:4])}'")
            design["seen"].add(keyword)
            parse_header(design, words, where)
            continue
        if keyword != "-":
            raise CheckError(f"{where}: unparsed line in {section}")
        handler = {"COMPONENTS": parse_component, "PINS": parse_pin,
                   "BLOCKAGES": parse_blockage, "NETS": parse_net,
                   "SPECIALNETS": parse_special_net}.get(section)
        if handler is not None:
            handler(design, words, where)
    missing = [name for name in NEEDED if name not in design["seen"]]
    if missing:
        raise CheckError(f"DEF lacks {', '.join(missing)}")
    return design


def numbers_after(words, index, count):
    try:
        return [int(words[index + offset]) for offset in range(count)]
    except (IndexError, ValueError):
        raise CheckError(f"expected {count} numbers after '{words[index - 1]}'")


def parse_header(design, words, where):
    keyword = words[0]
    if keyword == "UNITS":
        design["dbu"] = int(words[3])
    elif keyword == "DIEAREA":
        values = [int(word) for word in words[1:] if word not in "()"]
        design["die"] = (values[0], values[1], values[2], values[3])
    elif keyword == "ROW":
        x, y = int(words[3]), int(words[4])
        count, step = int(words[7]), int(words[11])
        design["rows"].append((x, y, x + count * step, words[2]))
    elif keyword == "TRACKS":
        design["tracks"].append((words[1], int(words[2]), int(words[4]), int(words[6]), words[8]))


def parse_component(design, words, where):
    if len(words) < 3:
        raise CheckError(f"{where}: unparsed component")
    component = {"master": words[2], "status": None, "location": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: unparsed component field '{words[index]}'")
        field = words[index + 1]
        if field in ("PLACED", "FIXED", "COVER"):
            component["status"] = field
            component["location"] = tuple(numbers_after(words, index + 3, 2))
            component["orient"] = words[index + 6]
            index += 7
        elif field == "UNPLACED":
            component["status"] = field
            index += 2
        elif field in ("SOURCE", "WEIGHT", "REGION"):
            index += 3
        elif field == "HALO":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise CheckError(f"{where}: unparsed component field '{field}'")
    design["components"][unescape(words[1])] = component


def parse_pin(design, words, where):
    pin = {"net": None, "use": "SIGNAL", "layers": [], "location": None, "direction": None}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: unparsed pin field '{words[index]}'")
        field = words[index + 1]
        if field in ("NET", "DIRECTION", "USE"):
            pin[field.lower()] = words[index + 2]
            index += 3
        elif field in ("SPECIAL", "PORT"):
            index += 2
        elif field == "LAYER":
            layer = words[index + 2]
            values = [int(word) for word in words[index + 3:index + 11] if word not in "()"]
            pin["layers"].append((layer, tuple(values)))
            index += 11
        elif field in ("PLACED", "FIXED", "COVER"):
            pin["location"] = tuple(numbers_after(words, index + 3, 2))
            index += 7
        else:
            raise CheckError(f"{where}: unparsed pin field '{field}'")
    design["pins"][unescape(words[1])] = pin


def parse_blockage(design, words, where):
    if words[1] != "PLACEMENT":
        if words[1] == "LAYER":
            return
        raise CheckError(f"{where}: unparsed blockage")
    soft = "SOFT" in words
    density = None
    if "PARTIAL" in words:
        density = float(words[words.index("PARTIAL") + 1])
    if "RECT" not in words:
        raise CheckError(f"{where}: blockage without RECT")
    index = words.index("RECT")
    values = [int(word) for word in words[index + 1:index + 9] if word not in "()"]
    design["blockages"].append({"soft": soft, "density": density, "box": tuple(values)})


def parse_net(design, words, where):
    name = unescape(words[1])
    terms = []
    routed = False
    index = 2
    while index < len(words):
        if words[index] == "(" and routed:
            # Points and patches of the wiring, up to their closing bracket
            index = words.index(")", index) + 1
        elif words[index] == "(":
            terms.append((unescape(words[index + 1]), words[index + 2]))
            if words[index + 3] != ")":
                raise CheckError(f"{where}: unparsed net term")
            index += 4
        elif words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            design["signal_layers"].add(words[index + 2])
            routed = True
            index += 3
        elif words[index] == "NEW":
            design["signal_layers"].add(words[index + 1])
            index += 2
        elif words[index] == "+" and words[index + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
            index += 3
        elif words[index] in ("(", ")", "*") or re.fullmatch(r"-?\d+|[A-Za-z0-9_]+", words[index]):
            index += 1
        else:
            raise CheckError(f"{where}: unparsed net field '{words[index]}'")
    design["nets"][name] = terms


def parse_special_net(design, words, where):
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(words):
            design["supply_layers"].add(words[index + 1])


# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

def read_settings(path):
    if not path.is_file():
        raise CheckError(f"missing flow settings {path}")
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and match.group(1) not in settings:
            settings[match.group(1)] = match.group(2)
    for name in ("DIE_AREA", "CORE_AREA", "MACRO_ROWS_HALO_X",
                 "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V"):
        if name not in settings:
            raise CheckError(f"flow settings lack {name}")
    return settings


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        self.die = design["die"]
        for row in design["rows"]:
            if row[3] not in masters or masters[row[3]]["kind"] != "SITE":
                raise CheckError(f"no LEF view of site {row[3]}")
        self.core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
                     max(row[2] for row in design["rows"]),
                     max(row[1] + round(masters[row[3]]["size"][1] * design["dbu"]) for row in design["rows"]))
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"no LEF view of {component['master']} ({name})")

    def um(self, value):
        return value / self.dbu

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        x, y = component["location"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * self.dbu), y + round(height * self.dbu))

    def pin_center(self, name):
        pin = self.design["pins"][name]
        if pin["location"] is None or not pin["layers"]:
            raise CheckError(f"pin {name} is not placed")
        layer, rect = pin["layers"][0]
        return (pin["location"][0] + (rect[0] + rect[2]) / 2, pin["location"][1] + (rect[1] + rect[3]) / 2)


def macro_faces(master, orient):
    """Pin side (east or west) and control side (top or bottom) of a placed macro."""
    width, height = master["size"]
    signal = [rect for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    west = all(rect[2] <= width / 2 for rect in signal)
    control = master["pins"]["clk"]["rects"][0]
    top = (control[1] + control[3]) / 2 > height / 2
    if orient in ("FN", "S"):
        west = not west
    if orient in ("FS", "S"):
        top = not top
    return ("west" if west else "east"), ("top" if top else "bottom")


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def find_macros(layout):
    found = {}
    for name, component in layout.design["components"].items():
        master = layout.masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        bank = re.search(r"(?:^|[./])u_bank(\d)[./]u_(lo|hi)[./]u_mem$", name)
        buffer = re.search(r"(?:^|[./])u_buf(\d)[./]u_mem$", name)
        if bank:
            key = f"bank{bank.group(1)}_{bank.group(2)}"
        elif buffer:
            key = f"buf{buffer.group(1)}"
        else:
            key = name
        if key in found:
            raise CheckError(f"two macros match {key}")
        found[key] = name
    return found


def check_utilization(layout, settings, failures, figures):
    # Fill and decaps of a routed layout take no part in the utilization
    area = 0.0
    for component in layout.design["components"].values():
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        width, height = layout.masters[component["master"]]["size"]
        area += width * height
    core_width = layout.um(layout.core[2] - layout.core[0])
    core_height = layout.um(layout.core[3] - layout.core[1])
    utilization = 100.0 * area / (core_width * core_height)
    aspect = core_width / core_height
    figures["utilization_pct"] = round(utilization, 2)
    figures["core_um"] = f"{core_width:.3f} x {core_height:.3f}"
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        failures.append(("utilization", f"{utilization:.1f}% outside {UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]}%"))
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
        failures.append(("utilization", f"core aspect {aspect:.3f}, not {ASPECT_RATIO} with the long side east-west"))
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
        core = [float(value) for value in settings["CORE_AREA"].split()]
    except ValueError:
        raise CheckError("flow settings DIE_AREA or CORE_AREA are not numbers")
    if len(die) != 4 or len(core) != 4:
        raise CheckError("flow settings DIE_AREA or CORE_AREA do not hold four numbers")
    placed_die = [layout.um(value) for value in layout.die]
    placed_core = [layout.um(value) for value in layout.core]
    if any(abs(a - b) > 0.001 for a, b in zip(placed_die, die)):
        failures.append(("utilization", f"die {placed_die} is not the frozen outline {die}"))
    if any(abs(a - b) > 0.001 for a, b in zip(placed_core, core)):
        failures.append(("utilization", f"core {placed_core} is not the frozen outline {core}"))


def check_macros(layout, settings, failures, figures):
    macros = find_macros(layout)
    expected = set(NORTH_ROW + SOUTH_ROW)
    if set(macros) != expected:
        failures.append(("macros", f"macros found {sorted(macros)}, expected {sorted(expected)}"))
        return macros
    tracks = [track for track in layout.design["tracks"] if track[0] == "Y" and track[4] == "M4"]
    for row, edge in ((NORTH_ROW, "north"), (SOUTH_ROW, "south")):
        boxes = [layout.box(macros[key]) for key in row]
        if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
            failures.append(("macros", f"{edge} row is not in the order {', '.join(row)} from west to east"))
        for key, box in zip(row, boxes):
            name = macros[key]
            component = layout.design["components"][name]
            master = layout.masters[component["master"]]
            if component["orient"] not in ("N", "S", "FN", "FS"):
                failures.append(("macros", f"{key} is turned by 90 degrees ({component['orient']})"))
                continue
            if component["status"] not in ("FIXED", "COVER"):
                failures.append(("macros", f"{key} is not fixed"))
            pin_side, control_side = macro_faces(master, component["orient"])
            wanted_control = "bottom" if edge == "north" else "top"
            if control_side != wanted_control:
                failures.append(("macros", f"{key} has its control pins at the {control_side}, not toward the middle"))
            if key.endswith("_lo") and pin_side != "east":
                failures.append(("macros", f"{key} pins face {pin_side}, not east toward its pair"))
            if key.endswith("_hi") and pin_side != "west":
                failures.append(("macros", f"{key} pins face {pin_side}, not west toward its pair"))
            gap = clearance(layout, boxes, box, pin_side)
            if gap < CHANNEL_MIN_UM:
                failures.append(("macros", f"{key} has {gap:.2f} um in front of its pins, less than {CHANNEL_MIN_UM}"))
            if edge == "north" and layout.um(layout.core[3] - box[3]) > FLUSH_TOLERANCE_UM:
                failures.append(("macros", f"{key} is not flush with the north core edge"))
            if edge == "south" and layout.um(box[1] - layout.core[1]) > FLUSH_TOLERANCE_UM:
                failures.append(("macros", f"{key} is not flush with the south core edge"))
            if tracks:
                clk = master["pins"]["clk"]["rects"][0]
                offset = (clk[1] + clk[3]) / 2 * layout.dbu
                if component["orient"] in ("FS", "S"):
                    offset = master["size"][1] * layout.dbu - offset
                start, step = tracks[0][1], tracks[0][3]
                if round(box[1] + offset - start) % step != 0:
                    failures.append(("macros", f"{key} pins are off the M4 tracks"))
            figures[f"macro_{key}"] = f"{component['orient']} ({layout.um(box[0]):.3f}, {layout.um(box[1]):.3f})"
        margin = layout.um(layout.core[2] - max(box[2] for box in boxes))
        if margin > EAST_MARGIN_MAX_UM:
            failures.append(("macros", f"{edge} row ends {margin:.2f} um short of the east core edge"))
    return macros


def clearance(layout, boxes, box, side):
    if side == "east":
        others = [other[0] for other in boxes if other[0] >= box[2]]
        return layout.um(min(others + [layout.core[2]]) - box[2])
    others = [other[2] for other in boxes if other[2] <= box[0]]
    return layout.um(box[0] - max(others + [layout.core[0]]))


def check_keepouts(layout, settings, macros, failures):
    halo = float(settings["MACRO_ROWS_HALO_X"]) * layout.dbu
    soft = [blockage["box"] for blockage in layout.design["blockages"] if blockage["soft"]]
    macro_boxes = []
    for key, name in macros.items():
        component = layout.design["components"][name]
        if component["orient"] not in ("N", "S", "FN", "FS"):
            continue
        box = layout.box(name)
        macro_boxes.append(box)
        side, _ = macro_faces(layout.masters[component["master"]], component["orient"])
        covered = False
        for strip in soft:
            near = strip[0] - box[2] if side == "east" else box[0] - strip[2]
            if 0 <= near <= halo + layout.dbu // 2 and strip[1] <= box[1] + layout.dbu // 2 \
                    and strip[3] >= box[3] - layout.dbu // 2:
                covered = True
        if not covered:
            failures.append(("keepouts", f"{key} has no keep-out along its pin face"))
    for name, component in layout.design["components"].items():
        master = layout.masters[component["master"]]
        if master["class"] == "BLOCK" or component["location"] is None:
            continue
        cell = layout.box(name)
        for box in macro_boxes:
            if cell[0] < box[2] + halo and cell[2] > box[0] - halo and cell[1] < box[3] and cell[3] > box[1]:
                failures.append(("keepouts", f"cell {name} lies within the macro halo"))
                return


def check_pins(layout, macros, failures):
    south_macros = [layout.box(macros[key]) for key in SOUTH_ROW if key in macros]
    south_end = min(box[0] for box in south_macros) if south_macros else layout.die[2]
    clk_x = None
    for name, pin in layout.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        x, y = layout.pin_center(name)
        base = re.sub(r"\[\d+\]$", "", name)
        if base.startswith(WEST_PORTS):
            if layout.um(x - layout.die[0]) > EDGE_TOLERANCE_UM:
                failures.append(("pins", f"{name} is not on the west edge"))
        elif base.startswith(EAST_PORTS):
            if layout.um(layout.die[2] - x) > EDGE_TOLERANCE_UM:
                failures.append(("pins", f"{name} is not on the east edge"))
        else:
            if layout.um(y - layout.die[1]) > EDGE_TOLERANCE_UM:
                failures.append(("pins", f"{name} is not on the south edge"))
            elif x >= south_end:
                failures.append(("pins", f"{name} is not west of the south macro row"))
            if name == "clk":
                clk_x = x
    if clk_x is None:
        failures.append(("pins", "clk is missing"))
    elif layout.um(south_end - clk_x) > CLK_SPAN_UM:
        failures.append(("pins", f"clk lies {layout.um(south_end - clk_x):.1f} um from the east end of the south span"))


def check_plan(layout, plan, failures):
    pins = {name: pin for name, pin in layout.design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    planned = set()
    for row in plan:
        group = row["group"]
        first = float(row["first"])
        pitch = float(row["pitch"])
        count = int(row["pins"])
        if abs(first + (count - 1) * pitch - float(row["last"])) > PLAN_TOLERANCE_UM:
            failures.append(("plan", f"{group} ends at {row['last']}, not {first + (count - 1) * pitch:.3f}"))
        members = {}
        for name in pins:
            match = re.fullmatch(re.escape(group) + r"(\[(\d+)\])?", name)
            if match:
                members[name] = int(match.group(2)) if match.group(2) else 0
        if len(members) != count:
            failures.append(("plan", f"{group} has {len(members)} pins, not {count}"))
        for name, index in sorted(members.items()):
            planned.add(name)
            x, y = layout.pin_center(name)
            layer = pins[name]["layers"][0][0]
            expected = first + index * pitch
            if row["edge"] == "west":
                along, across = layout.um(y), layout.um(x - layout.die[0])
            elif row["edge"] == "east":
                along, across = layout.um(y), layout.um(layout.die[2] - x)
            elif row["edge"] == "south":
                along, across = layout.um(x), layout.um(y - layout.die[1])
            else:
                failures.append(("plan", f"{group} is planned on an unknown edge '{row['edge']}'"))
                break
            if layer != row["layer"] or across > EDGE_TOLERANCE_UM or abs(along - expected) > PLAN_TOLERANCE_UM:
                failures.append(("plan", f"{name} lies at {along:.3f} um on {layer}, "
                                         f"{across:.3f} um from the {row['edge']} edge, "
                                         f"not at {expected:.3f} um on {row['layer']}"))
    for name in sorted(set(pins) - planned):
        failures.append(("plan", f"{name} belongs to no group of the pin plan"))


def check_layers(layout, settings, failures):
    top = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))
    if top > TOP_SIGNAL_LAYER:
        failures.append(("layers", f"signal routing reaches {settings['MAX_ROUTING_LAYER']}"))
    for setting in ("IO_PLACER_H", "IO_PLACER_V"):
        if int(settings[setting].lstrip("M")) > TOP_SIGNAL_LAYER:
            failures.append(("layers", f"{setting} is {settings[setting]}"))
    for name, pin in layout.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, _ in pin["layers"]:
            if int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
                failures.append(("layers", f"pin {name} is on {layer}"))
    for layer in layout.design["signal_layers"]:
        if layer.startswith("M") and int(layer.lstrip("M")) > TOP_SIGNAL_LAYER:
            failures.append(("layers", f"signal wiring on {layer}"))
    for layer in SUPPLY_LAYERS:
        if layer not in layout.design["supply_layers"]:
            failures.append(("layers", f"no supply straps on {layer}"))


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, terms in layout.design["nets"].items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    direction = layout.design["pins"].get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.layout.masters[self.layout.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        pins = self.master(inst)["pins"]
        if pin not in pins:
            raise CheckError(f"{inst} has no pin {pin}")
        return pins[pin]["direction"]

    def inputs(self, inst):
        return [pin for pin, view in self.master(inst)["pins"].items()
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]

    def output_net(self, inst):
        for pin, view in self.master(inst)["pins"].items():
            if view["direction"] == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def is_repeater(self, inst):
        name = self.master(inst)["name"]
        return re.match(r"(BUF|INV|CKINV|HB)", name) is not None and len(self.inputs(inst)) == 1

    def source(self, net, through_gates):
        """Port or cell that drives a net, through repeaters (and clock gates)."""
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return ("PIN", pin)
            master = self.master(inst)["name"]
            if through_gates and master.startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
            elif self.is_repeater(inst):
                net = self.net_of.get((inst, self.inputs(inst)[0]))
            else:
                return driver
            if net is None:
                return None
        return None

    def endpoints(self, net):
        """Scan inputs and ports that a net reaches through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif self.is_repeater(inst):
                    pending.append(self.output_net(inst))
        return found


def is_spare(layout, netlist, name):
    """A spare of an ECO cluster, named so and clocked from a tie cell. It stays
    off the chains and scan_en until a metal-only change uses it."""
    if not re.match(r"spare_\d+_\w+$", name):
        return False
    driver = netlist.driver.get(netlist.net_of.get((name, "CLK")))
    return driver is not None and driver[0] != "PIN" \
        and layout.design["components"][driver[0]]["master"].startswith("TIE")


def check_chains(layout, failures, figures):
    netlist = Netlist(layout)
    flops = {}
    for name, component in layout.design["components"].items():
        master = component["master"]
        if master.startswith("SDFH") and is_spare(layout, netlist, name):
            continue
        if master.startswith("SDFH"):
            flops[name] = None
        elif re.match(r"(DFF|SDF|DHL|DLL)", master) and not master.startswith("DFFASRHQN"):
            failures.append(("chains", f"flop {name} ({master}) was not swapped to a scan flop"))

    domain = {}
    for name, component in layout.design["components"].items():
        if "CLK" in netlist.master(name)["pins"] and not component["master"].startswith("ICG") \
                and (name, "CLK") in netlist.net_of:
            source = netlist.source(netlist.net_of[(name, "CLK")], True)
            domain[name] = source[1] if source and source[0] == "PIN" else None

    captures = set()
    for flop in flops:
        frontier = [(flop, "D")]
        for _ in range(CROSSING_DEPTH):
            following = []
            for inst, pin in frontier:
                driver = netlist.driver.get(netlist.net_of.get((inst, pin)))
                if driver is None or driver[0] == "PIN":
                    continue
                if driver[0] in domain:
                    if domain[driver[0]] != domain[flop] or \
                            layout.design["components"][driver[0]]["master"].startswith("DFFASRHQN"):
                        captures.add(flop)
                    continue
                following.extend((driver[0], name) for name in netlist.inputs(driver[0]))
            frontier = following

    gates = [name for name, component in layout.design["components"].items()
             if component["master"].startswith("ICG") and not is_spare(layout, netlist, name)]
    for inst in list(flops) + gates:
        net = netlist.net_of.get((inst, "SE"))
        source = netlist.source(net, False) if net else None
        if source != ("PIN", "scan_en"):
            failures.append(("chains", f"SE of {inst} is not driven from scan_en"))
            break

    lengths = []
    for chain in range(CHAINS_ON_CLK + 1):
        port = f"scan_in[{chain}]"
        net = netlist.net_of.get(("PIN", port))
        order = []
        ends = netlist.endpoints(net) if net else []
        while True:
            scan_inputs = [end for end in ends if end[1] == "SI"]
            ports = [end[1] for end in ends if end[0] == "PIN"]
            if f"scan_out[{chain}]" in ports and order:
                break
            if len(scan_inputs) != 1:
                failures.append(("chains", f"chain {chain} breaks after {len(order)} flops"))
                order = None
                break
            flop = scan_inputs[0][0]
            if flop in order or flops.get(flop) is not None:
                failures.append(("chains", f"chain {chain} meets {flop} twice"))
                order = None
                break
            flops[flop] = chain
            order.append(flop)
            ends = netlist.endpoints(netlist.net_of.get((flop, "QN")))
        if not order:
            continue
        lengths.append(len(order))
        clock = "pclk" if chain == CHAINS_ON_CLK else "clk"
        wrong = [flop for flop in order if domain.get(flop) != clock]
        if wrong:
            failures.append(("chains", f"chain {chain} holds {len(wrong)} flops not on {clock}, such as {wrong[0]}"))
        for end in (order[0], order[-1]):
            if end in captures:
                failures.append(("chains", f"chain {chain} ends on the crossing capture {end}"))
        figures[f"chain_{chain}"] = len(order)

    unchained = [flop for flop, chain in flops.items() if chain is None]
    if unchained:
        failures.append(("chains", f"{len(unchained)} scan flops are on no chain, such as {unchained[0]}"))
    clk_lengths = lengths[:CHAINS_ON_CLK]
    if len(clk_lengths) == CHAINS_ON_CLK and max(clk_lengths) - min(clk_lengths) > 1:
        failures.append(("chains", f"clk chains range from {min(clk_lengths)} to {max(clk_lengths)} flops"))
    figures["crossing_captures"] = len(captures)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def run_checks(def_path, config_path, platform_dir, plan_path):
    masters = {}
    for lef in CELL_LEFS:
        read_lef(platform_dir / lef, masters)
    settings = read_settings(config_path)
    layout = Layout(parse_def(def_path), masters)
    failures = []
    figures = {}
    check_utilization(layout, settings, failures, figures)
    macros = check_macros(layout, settings, failures, figures)
    check_keepouts(layout, settings, macros, failures)
    check_pins(layout, macros, failures)
    if plan_path is not None:
        check_plan(layout, read_plan(plan_path), failures)
    check_layers(layout, settings, failures)
    check_chains(layout, failures, figures)
    return failures, figures


def check_one(def_path, config_path, platform_dir, plan_path, quiet=False):
    try:
        failures, figures = run_checks(def_path, config_path, platform_dir, plan_path)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        failures, figures = [("input", str(error))], {}
    if not quiet:
        for name, value in figures.items():
            print(f"{name:24s} {value}")
        for rule, message in failures:
            print(f"FAIL {rule}: {message}")
        print("floorplan check: " + ("FAIL" if failures else "PASS"))
    return failures


def self_test(config_path, platform_dir):
    cases = sorted((ROOT / "tests" / "cases").glob("floorplan_*.def"))
    if not cases:
        print("FAIL self-test: no cases in tests/cases")
        return 1
    passed = 0
    failed = 0
    for case in cases + [ROOT / "tests" / "cases" / "floorplan_missing.def"]:
        expect = "pass"
        if case.is_file():
            first = case.read_text().splitlines()[0]
            match = re.match(r"#\s*expect:\s*(\w+)", first)
            expect = match.group(1) if match else "pass"
        else:
            expect = "input"
        # The small test layouts have pins of their own, off the block's plan.
        failures = check_one(case, ROOT / "tests" / "cases" / "floorplan_settings.mk", platform_dir, None, quiet=True)
        rules = sorted({rule for rule, _ in failures})
        good = (not failures) if expect == "pass" else (expect in rules)
        print(f"{'ok  ' if good else 'BAD '} {case.name:40s} expected {expect:12s} got {', '.join(rules) or 'pass'}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file", nargs="?", type=Path)
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--plan", type=Path, default=ROOT / "flow" / "pin_plan.csv")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL input: FLOW_HOME is not set")
        return 1
    platform_dir = Path(flow_home) / "platforms" / "asap7"
    if arguments.self_test:
        return self_test(arguments.config, platform_dir)
    if arguments.def_file is None:
        parser.error("a DEF file is needed")
    return 1 if check_one(arguments.def_file, arguments.config, platform_dir, arguments.plan) else 0


if __name__ == "__main__":
    sys.exit(main())
