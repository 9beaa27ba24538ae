#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import Counter

UNITS = [
    ("Descriptor port", ("u_desc_port",), 0xf28e2b),
    ("Deadline queue", ("u_queue",), 0x9c5fc4),
    ("Scheduler", ("u_scheduler",), 0x2a9d8f),
    ("Fetch unit", ("u_fetch",), 0x2f6fd0),
    ("Compute engine", ("u_engine",), 0x8cc665),
    ("Result stage", ("u_result",), 0xd62728),
    ("Timebase", ("u_timebase",), 0x7f4f24),
    ("Ring node", ("u_ring_node", "u_config"), 0xe377c2),
    ("Wrappers", ("u_reset_sync", "u_ring_reset_sync"), 0x17becf),
]
UNIT_OF_PREFIX = {prefix: index for index, (_, prefixes, _) in enumerate(UNITS) for prefix in prefixes}

PIN_GROUPS = [
    ("Fetch", r"fetch_", 0x2f6fd0),
    ("Descriptor", r"desc_", 0xf28e2b),
    ("Result", r"res_", 0xd62728),
    ("Clocks and resets", r"(clk|ring_clk|rst_n|ring_rst_n)$", 0x000000),
    ("Timebase and ring chain", r"(timebase_in|timebase_out|ring_in_|ring_out_)", 0xe377c2),
    ("Test", r"(scan_|test_mode)", 0x7f7f7f),
]

NO_UNIT_COLOR = 0xd0d0d0
SPARE_COLOR = 0xffd000
REVISION_COLOR = 0x00e0ff
SPARE_NAME = re.compile(r"spare_c(\d+)_")
REVISION_NAME = re.compile(r"u_ring_node\.u_revision\.")
LOGIC_NAME = re.compile(r"(_\d+_|remap\d+|eco\d+_cell_\d+)$")
FLOW_NAME = re.compile(r"(clkbuf_|clkload\d|hold\d|rebuffer\d|split\d|input\d|output\d|load_slew\d|wire\d|max_length\d|"
                       r"scan_enable_buffer_|scan_in_buffer_|scan_out_buffer_|sram_clock_buffer_)")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
ROTATED = {"E", "W", "FE", "FW"}


class Fail(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = None
        self.kind = ""
        self.outputs = set()


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x, self.y, self.orient = x, y, orient
        self.unit = None
        self.role = None

    def box(self):
        width, height = self.master.width, self.master.height
        if self.orient in ROTATED:
            width, height = height, width
        return self.x, self.y, self.x + width, self.y + height


class Design:
    def __init__(self):
        self.name = ""
        self.path = ""
        self.scale = None
        self.die = None
        self.rows = []
        self.components = None
        self.unplaced = []
        self.pins = None
        self.nets = None
        self.regions = []
        self.fences = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "END" and words[1:] == [master.name]:
                    master = None
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and pin and words[1:] == [pin]:
                    pin = None
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        master.outputs.add(pin)
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:3])
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
    return masters


def def_statements(path, sections, skip_routes):
    section = None
    words = []
    routed = False
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                first = stripped.split(None, 1)[0]
                if first in sections:
                    section = first
                    yield section, None
                elif first in ("DESIGN", "UNITS", "DIEAREA", "ROW"):
                    yield first, stripped.replace(";", " ").split()
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                words = []
                routed = False
            elif skip_routes and routed:
                if stripped.endswith(";"):
                    yield section, words
                    words = []
                continue
            for word in stripped.split():
                if skip_routes and word == "+" and section == "NETS":
                    routed = True
                    break
                words.append(word)
            if stripped.endswith(";"):
                yield section, words
                words = []
                routed = False


def read_def(path, masters, with_nets):
    design = Design()
    design.path = path
    sections = {"COMPONENTS", "PINS", "REGIONS"} | ({"NETS"} if with_nets else set())
    missing = set()
    for section, words in def_statements(path, sections, True):
        if words is None:
            if section == "COMPONENTS":
                design.components = []
            elif section == "PINS":
                design.pins = []
            elif section == "NETS":
                design.nets = []
            continue
        if section == "DESIGN":
            design.name = words[1]
        elif section == "UNITS":
            design.scale = float(words[3])
        elif section == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif section == "ROW":
            design.rows.append(words)
        elif section == "COMPONENTS":
            name, master_name = words[1], words[2]
            master = masters.get(master_name)
            if master is None or master.width is None:
                missing.add(master_name)
                continue
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    component = Component(name, master, float(words[at + 2]), float(words[at + 3]), words[at + 5])
                    design.components.append(component)
                    break
            else:
                design.unplaced.append(name)
        elif section == "PINS":
            if "POWER" in words or "GROUND" in words:
                continue
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    design.pins.append((words[1], float(words[at + 2]), float(words[at + 3])))
                    break
            else:
                raise Fail(f"pin {words[1]} is not placed")
        elif section == "REGIONS":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.regions.append((words[1], numbers[:4]))
            if "FENCE" in words:
                design.fences.add(words[1])
        elif section == "NETS":
            connections = []
            for at, word in enumerate(words):
                if word == "(" and words[at + 1] != "PIN":
                    connections.append((words[at + 1], words[at + 2]))
            design.nets.append(connections)

    if missing:
        raise Fail(f"no size in the LEFs for {len(missing)} masters, such as {sorted(missing)[0]}")
    if design.scale is None or design.die is None:
        raise Fail("the DEF has no UNITS or DIEAREA")
    if not design.components:
        raise Fail("the DEF has no components")
    if design.unplaced:
        raise Fail(f"{len(design.unplaced)} components are not placed, such as {design.unplaced[0]}")

    to_microns = 1.0 / design.scale
    design.die = tuple(value * to_microns for value in design.die)
    for component in design.components:
        component.x *= to_microns
        component.y *= to_microns
    design.pins = [(name, x * to_microns, y * to_microns) for name, x, y in design.pins or []]
    design.regions = [(name, [value * to_microns for value in box]) for name, box in design.regions]
    return design


def core_box(design):
    if not design.rows:
        return design.die
    xs, ys = [], set()
    for words in design.rows:
        x, y = float(words[3]) / design.scale, float(words[4]) / design.scale
        xs += [x, x + int(words[7]) * float(words[11]) / design.scale]
        ys.add(y)
    ys = sorted(ys)
    pitch = min((upper - lower for lower, upper in zip(ys, ys[1:])), default=0.0)
    return min(xs), ys[0], max(xs), ys[-1] + pitch


def macro_slot(component):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", component.name)
    if not match:
        return None
    index = int(match.group(1))
    return index // 4, index % 4


def unit_prefix(name):
    plain = name.replace("\\", "")
    for divider in (".", "/"):
        if divider in plain:
            return plain.split(divider, 1)[0]
    return None


def classify(design, max_unknown):
    unknown = Counter()
    for component in design.components:
        kind = component.master.kind
        if kind.startswith("BLOCK"):
            component.role = "macro"
        elif kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP"):
            component.role = "physical"
            continue
        else:
            component.role = "cell"
        if SPARE_NAME.match(component.name):
            component.role = "spare"
            continue
        if REVISION_NAME.match(component.name):
            component.role = "revision"
            continue
        prefix = unit_prefix(component.name)
        if prefix is not None:
            if prefix in UNIT_OF_PREFIX:
                component.unit = UNIT_OF_PREFIX[prefix]
            else:
                unknown[prefix] += 1
        elif LOGIC_NAME.match(component.name):
            component.role = "logic"
        elif FLOW_NAME.match(component.name):
            component.role = "flow"
        else:
            unknown[re.sub(r"\d+", "N", component.name)] += 1

    macros = [component for component in design.components if component.role == "macro"]
    if not macros:
        raise Fail("the DEF has no macros")
    for prefix, count in unknown.most_common():
        if count > max_unknown:
            raise Fail(f"{count} cells have the unknown prefix {prefix}")
        print(f"warning: {count} cells with the unknown prefix {prefix} are drawn without a unit")
    return macros


# Synthesis flattens the design, and only registers, clock gates and macros keep their hierarchical names. Every other
# logic cell takes the unit of the registers it feeds, found over the nets, or failing that of those that feed it.
def infer_units(design):
    if not design.nets:
        raise Fail("the DEF has no nets to give the logic cells a unit")
    index_of = {component.name: at for at, component in enumerate(design.components)}
    count = len(design.components)
    fanout = [[] for _ in range(count)]
    fanin = [[] for _ in range(count)]
    for connections in design.nets:
        drivers, sinks = [], []
        for name, pin in connections:
            at = index_of.get(name)
            if at is None:
                continue
            if pin in design.components[at].master.outputs:
                drivers.append(at)
            else:
                sinks.append(at)
        for driver in drivers:
            fanout[driver].extend(sinks)
            for sink in sinks:
                fanin[sink].append(driver)

    label = [component.unit for component in design.components]
    movable = [component.role in ("logic", "flow") and component.unit is None for component in design.components]

    def spread(towards, votes_from):
        frontier = sorted(at for at in range(count) if label[at] is not None)
        while frontier:
            candidates = sorted({other for at in frontier for other in towards[at]
                                 if movable[other] and label[other] is None})
            chosen = {}
            for at in candidates:
                votes = Counter(label[other] for other in votes_from[at] if label[other] is not None)
                chosen[at] = min(votes, key=lambda unit: (-votes[unit], unit))
            for at, unit in chosen.items():
                label[at] = unit
            frontier = candidates

    spread(fanin, fanout)
    spread(fanout, fanin)

    unassigned = 0
    for at, component in enumerate(design.components):
        if component.role == "logic":
            component.unit = label[at]
            unassigned += label[at] is None
    logic = sum(component.role == "logic" for component in design.components)
    if logic and unassigned > 0.05 * logic:
        raise Fail(f"{unassigned} of {logic} logic cells could not be given a unit over the nets")
    return logic, unassigned


def union_area(boxes):
    if not boxes:
        return 0.0
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return x0, y0, x1, y1


def read_regions(arguments):
    regions = []
    lines = []
    if arguments.regions:
        with open(arguments.regions) as listing:
            lines += [line.split("#")[0].strip() for line in listing]
    lines += arguments.region
    for line in lines:
        if not line:
            continue
        name, _, values = line.partition("=") if "=" in line else ("", "", line)
        numbers = values.replace(",", " ").split()
        if not name:
            name, numbers = numbers[0], numbers[1:]
        if len(numbers) != 4:
            raise Fail(f"region '{line}' does not give x0 y0 x1 y1")
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if x1 <= x0 or y1 <= y0:
            raise Fail(f"region {name} is empty")
        regions.append((name, (x0, y0, x1, y1)))
    if not regions:
        raise Fail("no regions given")
    return regions


def print_density(design, macros, halo, regions):
    core = core_box(design)
    keepouts = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in (m.box() for m in macros)]
    cells = [component.box() for component in design.components if component.role not in ("macro", "physical")]
    print(f"{'region':<16}{'x0':>9}{'y0':>9}{'x1':>9}{'y1':>9}{'free um2':>11}{'cell um2':>11}{'density':>9}")
    for name, box in regions:
        window = clip(box, core)
        if window is None:
            raise Fail(f"region {name} lies outside the core")
        blocked = union_area([part for part in (clip(keepout, window) for keepout in keepouts) if part])
        free = (window[2] - window[0]) * (window[3] - window[1]) - blocked
        used = 0.0
        for cell in cells:
            part = clip(cell, window)
            if part:
                used += (part[2] - part[0]) * (part[3] - part[1])
        density = f"{used / free:9.3f}" if free > 0 else f"{'-':>9}"
        print(f"{name:<16}{box[0]:9.2f}{box[1]:9.2f}{box[2]:9.2f}{box[3]:9.2f}{free:11.1f}{used:11.1f}{density}")


def pin_group(name):
    for index, (_, pattern, _) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    raise Fail(f"pin {name} belongs to no interface group")


def draw(design, macros, halo, logic_counts, path, height_pixels):
    import klayout.db as db
    import klayout.lay as lay

    view = lay.LayoutView()
    layout = view.cellview(view.create_layout(True)).layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    die = design.die
    core = core_box(design)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = 0.05 * die_height
    pixel = (die_height + 3.2 * margin) / height_pixels
    window = db.DBox(die[0] - margin, die[1] - margin, die[2] + 2 * margin + 290 * pixel, die[3] + 2.2 * margin)
    width_pixels = int(round(window.width() / pixel))
    line = 15 * pixel

    def write(shapes, caption, x, y, align=None, rotation=0):
        text = db.DText(caption, db.DTrans(rotation, False, db.DVector(x, y)))
        if rotation:
            # the default font is not rotated, so turned labels take a stroke font
            text.font, text.size = 2, 10 * pixel
        text.halign = align or db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        shapes.insert(text)

    def layer(number, fill, frame, dither=0, width=1, line_style=0):
        index = layout.layer(number, 0)
        styles.append((number, fill, frame, dither, width, line_style))
        return top.shapes(index)

    # cells by unit
    unit_shapes = [layer(10 + index, color, color) for index, (_, _, color) in enumerate(UNITS)]
    no_unit = layer(30, NO_UNIT_COLOR, NO_UNIT_COLOR)
    unit_regions = [db.Region() for _ in UNITS]
    no_unit_region = db.Region()
    for component in design.components:
        if component.role in ("macro", "physical"):
            continue
        box = db.Box(*(int(round(value * 1000)) for value in component.box()))
        if component.unit is None or component.role == "flow":
            no_unit_region.insert(box)
        else:
            unit_regions[component.unit].insert(box)
    for shapes, region in zip(unit_shapes + [no_unit], unit_regions + [no_unit_region]):
        shapes.insert(region.merged())

    # outlines, macros and halos
    outline = layer(1, 0x000000, 0x000000, 1, 2)
    outline.insert(db.DBox(*die))
    core_outline = layer(2, 0x606060, 0x606060, 1, 1, 2)
    core_outline.insert(db.DBox(*core))
    fences = layer(3, 0x606060, 0x606060, 1, 1, 1)
    for _, box in design.regions:
        fences.insert(db.DBox(*box))
    halo_shapes = layer(4, 0x404040, 0x404040, 1, 1, 1)
    macro_shapes = layer(5, 0xe6e6ee, 0x30304a, 0, 1)
    labels = layer(6, 0x20203a, 0x20203a, 1, 0)
    for macro in sorted(macros, key=lambda component: component.name):
        x0, y0, x1, y1 = macro.box()
        macro_shapes.insert(db.DBox(x0, y0, x1, y1))
        halo_shapes.insert(db.DBox(x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        slot = macro_slot(macro)
        caption = f"slot {slot[0]}  bank {slot[1]}" if slot else macro.name.replace("\\", "")
        write(labels, caption, (x0 + x1) / 2, (y0 + y1) / 2, db.HAlign.HAlignCenter, 1)

    # pins
    pin_shapes = [layer(40 + index, color, color) for index, (_, _, color) in enumerate(PIN_GROUPS)]
    mark_length, mark_width = 3 * pixel, 0.8 * pixel
    for name, x, y in sorted(design.pins):
        distances = [x - die[0], die[2] - x, y - die[1], die[3] - y]
        side = distances.index(min(distances))
        if side == 0:
            box = db.DBox(die[0] - mark_length, y - mark_width / 2, die[0] + mark_length / 2, y + mark_width / 2)
        elif side == 1:
            box = db.DBox(die[2] - mark_length / 2, y - mark_width / 2, die[2] + mark_length, y + mark_width / 2)
        elif side == 2:
            box = db.DBox(x - mark_width / 2, die[1] - mark_length, x + mark_width / 2, die[1] + mark_length / 2)
        else:
            box = db.DBox(x - mark_width / 2, die[3] - mark_length / 2, x + mark_width / 2, die[3] + mark_length)
        pin_shapes[pin_group(name)].insert(box)

    # spare clusters and revision ties
    # A cluster is two rows high and the ties are smaller still, so each mark is grown to a few pixels around its cells.
    def mark(boxes):
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        grow_x, grow_y = max(0.0, 5 * pixel - (x1 - x0)) / 2, max(0.0, 5 * pixel - (y1 - y0)) / 2
        return db.DBox(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)

    clusters = {}
    for component in design.components:
        if component.role == "spare":
            clusters.setdefault(SPARE_NAME.match(component.name).group(1), []).append(component.box())
    revision = [component.box() for component in design.components if component.role == "revision"]
    spare_shapes = layer(50, SPARE_COLOR, 0x000000, 0, 1)
    for boxes in clusters.values():
        spare_shapes.insert(mark(boxes))
    revision_shapes = layer(51, REVISION_COLOR, 0x000000, 0, 1)
    if revision:
        revision_shapes.insert(mark(revision))

    # title and legend
    text = layer(7, 0x000000, 0x000000, 1, 0)
    title = f"{design.name} floorplan, {os.path.basename(design.path)}, die {die_width:.2f} x {die_height:.2f} um"
    write(text, title, die[0], die[3] + 1.5 * margin)
    left = die[2] + 2.2 * margin
    y = die[3] - 0.5 * line
    swatch = 0.6 * line

    def entry(shapes, caption, box=None):
        nonlocal y
        if shapes is not None:
            shapes.insert(box or db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
        write(text, caption, left + 1.6 * swatch, y)
        y -= line

    def heading(caption):
        nonlocal y
        y -= 0.4 * line
        write(text, caption, left, y)
        y -= line

    heading("Standard cells by unit")
    for index, (name, _, _) in enumerate(UNITS):
        entry(unit_shapes[index], f"{name} ({logic_counts[index]:,})")
    entry(no_unit, f"No unit ({logic_counts[None]:,})")
    for caption in ("clock tree, repair, port and scan", "buffers. Taps, fill and decap are", "not drawn."):
        entry(None, caption)
    y -= 0.3 * line
    for caption in ("Unnamed logic takes the unit of", "the registers it feeds."):
        entry(None, caption)

    heading("Pins")
    for index, (name, _, _) in enumerate(PIN_GROUPS):
        entry(pin_shapes[index], name)

    heading("Floorplan")
    entry(macro_shapes, f"SRAM {macros[0].master.name}")
    entry(halo_shapes, f"macro halo, {halo:g} um")
    entry(core_outline, "core")
    if design.regions:
        entry(fences, "port register fences")
    if clusters:
        entry(spare_shapes, f"Spare cluster ({len(clusters)})")
    if revision:
        entry(revision_shapes, "Revision ties")

    view.select_cell(top.cell_index(), 0)
    for number, fill, frame, dither, width, line_style in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color, node.frame_color = fill, frame
        node.dither_pattern, node.width, node.line_style = dither, width, line_style
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    view.save_image_with_options(path, width_pixels, height_pixels, 0, 2, 0, window, False)


def halo_setting(arguments):
    if arguments.halo is not None:
        return arguments.halo
    if "MACRO_HALO" in os.environ:
        return float(os.environ["MACRO_HALO"])
    config = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")
    with open(config) as settings:
        for line in settings:
            match = re.match(r"\s*(export\s+)?MACRO_HALO\s*[:?]?=\s*(\S+)", line)
            if match:
                return float(match.group(2))
    raise Fail("no macro halo in --halo, MACRO_HALO or flow/config.mk")


def kit_lefs(lefs):
    if lefs:
        return lefs
    if "FLOW_HOME" not in os.environ:
        raise Fail("FLOW_HOME is not set and no --lef is given")
    return sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture and region densities of a placed or routed DEF")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("-o", "--image", help="PNG to write")
    parser.add_argument("--height", type=int, default=640, help="picture height in pixels")
    parser.add_argument("--lef", action="append", help="LEF file, repeatable (default: every LEF of the kit)")
    parser.add_argument("--halo", type=float, help="macro halo in um (default: MACRO_HALO)")
    parser.add_argument("--region", action="append", default=[], help="NAME=X0,Y0,X1,Y1 in um, repeatable")
    parser.add_argument("--regions", help="file of regions, one 'NAME X0 Y0 X1 Y1' a line")
    parser.add_argument("--max-unknown", type=int, default=50,
                        help="most cells allowed under one unknown unit prefix")
    arguments = parser.parse_args()
    if not arguments.image and not arguments.region and not arguments.regions:
        parser.error("give --image, --region or --regions")

    masters = read_lefs(kit_lefs(arguments.lef))
    halo = halo_setting(arguments)

    design = read_def(arguments.def_path, masters, bool(arguments.image))
    macros = classify(design, arguments.max_unknown)

    if arguments.region or arguments.regions:
        print_density(design, macros, halo, read_regions(arguments))

    if arguments.image:
        if not design.pins:
            raise Fail("the DEF has no pins")
        logic, unassigned = infer_units(design)
        counts = Counter()
        for component in design.components:
            if component.role in ("cell", "logic", "flow"):
                counts[None if component.role == "flow" else component.unit] += 1
        named = sum(component.role == "cell" and component.unit is not None for component in design.components)
        print(f"cells: {named} by name, {logic - unassigned} by their nets, {counts[None]} without a unit "
              f"({unassigned} unassigned logic)")
        for index, (name, _, _) in enumerate(UNITS):
            print(f"  {name:<16}{counts[index]:>7}")
        print(f"macros: {len(macros)}, pins: {len(design.pins)}")
        spares = [component for component in design.components if component.role == "spare"]
        if spares:
            clusters = {SPARE_NAME.match(component.name).group(1) for component in spares}
            print(f"spares: {len(spares)} cells in {len(clusters)} clusters")
        revision = sum(component.role == "revision" for component in design.components)
        if revision:
            print(f"revision ties: {revision}")
        draw(design, macros, halo, counts, arguments.image, arguments.height)
        print(f"wrote {arguments.image}")


def run(entry):
    try:
        entry()
    except (Fail, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    run(main)
