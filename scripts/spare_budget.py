#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BINS = [(0, 10), (10, 20), (20, 40), (40, 80), (80, math.inf)]
LONG_NET = 40.0
UTILIZATION_LIMIT = 54.0
NOT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|PINPROPERTIES|BLOCKAGES|SPECIALNETS|NETS|GROUPS|"
                     r"PROPERTYDEFINITIONS|STYLES|FILLS|SCANCHAINS)\b")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


# sites and cells of the LEFs, in um
def read_lefs(paths):
    sites, macros = {}, {}
    site = None
    for path in paths:
        macro = pin = None
        for line in open_text(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "SIZE" and macro is None and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO" and len(words) == 2:
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif words[0] == "RECT" and pin is not None:
                corners = words[3:7] if words[1] == "MASK" else words[1:5]
                macro["pins"][pin].append([float(word) for word in corners])
            elif words[0] == "END" and pin is not None and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in macros:
                macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"LEF macro {name} has no size")
        # a pin stands at the centre of its shapes' bounding box
        for pin, rects in macro["pins"].items():
            if rects:
                macro["pins"][pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                      (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
    return sites, macros


# outline, rows, regions, placed components and the routed length of every net
def read_def(path):
    layout = {"rows": [], "regions": {}, "components": {}, "routes": {}}
    section = None
    ends = set()
    statement = []
    for line in open_text(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if SECTION.match(line):
                section = words[0]
            elif words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [int(word) for word in words[2:4] + words[6:8]]
            elif words[0] == "ROW":
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            continue
        if words[:2] == ["END", section] and not statement:
            ends.add(section)
            section = None
            continue
        if section not in ("REGIONS", "COMPONENTS", "NETS"):
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        words = text.split()
        if words[0] != "-":
            fail(f"unparsed statement in {section} of {path}: {text.strip()[:80]}")
        name = plain(words[1])
        if section == "REGIONS":
            points = [int(value) for pair in POINT.findall(text) for value in pair]
            kind = re.search(r"\+\s*TYPE\s+(\w+)", text)
            layout["regions"][name] = {"box": points[:4], "type": kind.group(1) if kind else None}
        elif section == "COMPONENTS":
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
            if not placed:
                fail(f"component {name} of {path} is not placed")
            layout["components"][name] = (words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4))
        else:
            layout["routes"][name] = route_lengths(text)
    if section:
        fail(f"{path} ends inside {section}")
    missing = {"REGIONS", "COMPONENTS", "NETS"} - ends
    if missing or "die" not in layout or "dbu" not in layout or not layout["rows"]:
        fail(f"{path} lacks {', '.join(sorted(missing)) or 'its outline or rows'}")
    return layout


# routed length of a net on each layer, in DEF units
def route_lengths(statement):
    lengths = {}
    body = statement.split("+ ROUTED", 1)
    if len(body) < 2:
        return lengths
    for segment in re.split(r"\bNEW\b", body[1].split(";")[0]):
        segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        x = y = None
        for px, py in POINT.findall(segment):
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return lengths


# placed location of a cell pin, in DEF units
def pin_location(layout, macros, instance, pin):
    if instance not in layout["components"]:
        fail(f"{instance} is not in the DEF")
    master, x, y, orient = layout["components"][instance]
    width, height = (round(size * layout["dbu"]) for size in macros[master]["size"])
    if pin not in macros[master]["pins"] or not macros[master]["pins"][pin]:
        fail(f"{master} has no shape for pin {pin}")
    px, py = (round(value * layout["dbu"]) for value in macros[master]["pins"][pin])
    transforms = {
        "N": (x + px, y + py),
        "S": (x + width - px, y + height - py),
        "FN": (x + width - px, y + py),
        "FS": (x + px, y + height - py),
    }
    if orient not in transforms:
        fail(f"{instance} has orientation {orient}")
    return transforms[orient]


def box_of(layout, macros, instance):
    master, x, y, orient = layout["components"][instance]
    width, height = (round(size * layout["dbu"]) for size in macros[master]["size"])
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"{instance} has orientation {orient}")
    return (x, y, x + width, y + height)


# total capacitance (fF) and driver-to-load resistance (ohm) of the given nets
def read_spef(path, wanted_nets):
    names, found, units = {}, {}, {}
    net = part = None
    for line in open_text(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("*C_UNIT", "*R_UNIT"):
            units[words[0]] = words[1:3]
        elif words[0] in ("*NAME_MAP", "*PORTS"):
            part = words[0]
        elif part == "*NAME_MAP":
            names[words[0]] = plain(words[1])
        elif words[0] == "*D_NET":
            name = names.get(words[1], plain(words[1]))
            net = {"cap": float(words[2]), "edges": {}, "driver": None, "load": None} if name in wanted_nets else None
            if net is not None:
                found[name] = net
            part = "*D_NET"
        elif net is None:
            continue
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            part = words[0]
        elif words[0] == "*END":
            net = None
        elif part == "*CONN" and words[0] == "*I":
            net["driver" if words[2] == "O" else "load"] = words[1]
        elif part == "*RES":
            a, b, value = words[1], words[2], float(words[3])
            net["edges"].setdefault(a, []).append((b, value))
            net["edges"].setdefault(b, []).append((a, value))
    if units.get("*C_UNIT") != ["1", "PF"] or units.get("*R_UNIT") != ["1", "OHM"]:
        fail(f"{path} is not in pF and ohm: {units}")
    result = {}
    for name, net in found.items():
        resistance = path_resistance(net["edges"], net["driver"], net["load"])
        if resistance is None:
            fail(f"net {name} of {path} has no resistor path from driver to load")
        result[name] = (net["cap"] * 1000.0, resistance)
    return result


def path_resistance(edges, source, target):
    stack = [(source, 0.0)]
    seen = {source}
    while stack:
        node, total = stack.pop()
        if node == target:
            return total
        for other, value in edges.get(node, []):
            if other not in seen:
                seen.add(other)
                stack.append((other, total + value))
    return None


def read_table(path, columns):
    lines = open_text(path).read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        fail(f"{path} has no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path}:{number} has {len(fields)} fields")
        rows.append(dict(zip(columns, fields)))
    return rows


def line_fit(points):
    if len(points) < 3:
        return None
    xs, ys = zip(*points)
    mean_x, mean_y = statistics.fmean(xs), statistics.fmean(ys)
    spread = sum((x - mean_x) ** 2 for x in xs)
    if spread == 0:
        return None
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    intercept = mean_y - slope * mean_x
    total = sum((y - mean_y) ** 2 for y in ys)
    residual = sum((y - intercept - slope * x) ** 2 for x, y in points)
    return slope, intercept, 1.0 - residual / total if total else 1.0


def percentile(values, fraction):
    ordered = sorted(values)
    rank = fraction * (len(ordered) - 1)
    low = math.floor(rank)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (rank - low)


def late_derate(sdc):
    factors = set()
    for line in open_text(sdc):
        match = re.match(r"^\s*set_timing_derate\s+-late\s+(\S+)\s+-(cell|net)_delay\s*$", line)
        if match:
            factors.add(float(match.group(1)))
    if len(factors) != 1:
        fail(f"{sdc} gives no single late derate for cells and nets: {sorted(factors)}")
    return factors.pop()


def flow_setting(name):
    for line in open_text(ROOT / "flow" / "config.mk"):
        match = re.match(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", line)
        if match:
            return float(match.group(1))
    fail(f"flow/config.mk sets no {name}")


def run_timing(design, netlist, spef, sdc, corner, work):
    tables = work / "tables"
    tables.mkdir(parents=True, exist_ok=True)
    for table in tables.glob("*.tsv"):
        table.unlink()
    environment = dict(os.environ, DESIGN_NAME=design, CORNER=corner, NETLIST=str(netlist), SPEF=str(spef),
                       SDC=str(sdc), TABLES=str(tables))
    log = work / "spare_budget_sta.log"
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-threads", "4", "-no_init", "-exit", str(Path(__file__).with_suffix(".tcl"))],
                                env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = log.read_text().splitlines()
    last = lines[-1] if lines else ""
    match = re.match(r"^tables written: (\d+) registers, (\d+) connections, (\d+) without arc delays$", last)
    if status or not match:
        for line in lines[-5:]:
            print(line)
        fail(f"timing stopped early, see {log}")
    registers = read_table(tables / "registers.tsv", ["instance", "cell", "slack_ps", "pin"])
    connections = read_table(tables / "connections.tsv", ["net", "driver", "driver_cell", "driver_pin", "load",
                                                          "load_cell", "load_pin", "cell_rise_ps", "cell_fall_ps",
                                                          "wire_rise_ps", "wire_fall_ps"])
    if len(registers) != int(match.group(1)) or len(connections) != int(match.group(2)):
        fail(f"the tables hold {len(registers)} registers and {len(connections)} connections, timing wrote {last}")
    return registers, connections, int(match.group(3))


def fit_text(points):
    fit = line_fit([(point["distance"], point["delay"]) for point in points])
    return f"{fit[0]:11.3f} {fit[1]:12.1f} {fit[2]:5.2f}" if fit else f"{'-':>11} {'-':>12} {'-':>5}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path, help="build folder of the routed layout, with 6_final.def and handoff/")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "tuloma_fft.func.sdc")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--design", help="top of the layout, by default that of design.json")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    sdc = arguments.sdc.resolve()

    design = arguments.design or json.load(open_text(ROOT / "design.json"))["top"]
    netlist = arguments.layout / "handoff" / f"{design}.v"
    spef = arguments.layout / "handoff" / f"{design}_{arguments.corner}.spef"
    def_path = arguments.layout / "6_final.def"
    for path in (netlist, spef, def_path, sdc):
        if not path.is_file():
            fail(f"{path} does not exist")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    sites, macros = read_lefs([lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] +
                              [lef_dir / "fakeram_256x128.lef"])
    derate = late_derate(sdc)
    halo = flow_setting("MACRO_HALO")
    layout = read_def(def_path)
    dbu = layout["dbu"]
    for name, (master, *_rest) in layout["components"].items():
        if master not in macros:
            fail(f"{name} is a {master}, which no LEF holds")
    arguments.work.mkdir(parents=True, exist_ok=True)
    registers, connections, undelayed = run_timing(design, netlist, spef, sdc, arguments.corner, arguments.work)

    # outline and areas
    rows = layout["rows"]
    site_height = round(sites[rows[0][0]][1] * dbu)
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + site_height)
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    core_area = core_width * core_height
    cell_area = macro_area = 0.0
    cell_count = 0
    blocks = []
    for name, (master, *_rest) in layout["components"].items():
        width, height = macros[master]["size"]
        if macros[master]["class"] == "BLOCK":
            macro_area += width * height
            blocks.append(name)
        elif not NOT_CELLS.match(master):
            cell_area += width * height
            cell_count += 1
    if not blocks:
        fail(f"{def_path} has no macros")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    headroom = UTILIZATION_LIMIT / 100.0 * core_area - cell_area - macro_area

    # hold repair
    hold = {}
    for name, (master, *_rest) in layout["components"].items():
        named = re.match(r"^hold\d+$", name)
        if master.startswith("HB"):
            group = "hold* names, delay cells (HB*)" if named else "other names, delay cells (HB*)"
        elif named:
            group = f"hold* names, {re.sub(r'_ASAP7.*', '', master)}"
        else:
            continue
        count, area = hold.get(group, (0, 0.0))
        width, height = macros[master]["size"]
        hold[group] = (count + 1, area + width * height)

    # region boxes
    boxes = {name: box_of(layout, macros, name) for name in blocks}
    middle = (core[1] + core[3]) / 2
    north = [box for box in boxes.values() if (box[1] + box[3]) / 2 > middle]
    south = [box for box in boxes.values() if (box[1] + box[3]) / 2 <= middle]
    if not north or not south:
        fail("the macros do not form a north and a south tier")
    column_east = min(box[0] for box in boxes.values()) - round(halo * dbu)
    north_low = min(box[1] for box in north)
    south_high = max(box[3] for box in south)
    fences = sorted((region["box"], name) for name, region in layout["regions"].items() if region["type"] == "FENCE")
    west_fence = [box for box, name in fences if box[0] == core[0]]
    if len(west_fence) != 1:
        fail(f"{len(west_fence)} fences stand against the west core edge")
    west_fence = west_fence[0]

    def region_of(x, y):
        for box, name in fences:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return f"{name.replace('_', ' ')} fence"
        if x < column_east:
            if y >= west_fence[3]:
                return "west column north"
            if y < west_fence[1]:
                return "west column south"
            return "west column beside the fence"
        if y >= north_low:
            return "north tier channels"
        if y < south_high:
            return "south tier channels"
        return "engine band"

    # setup slack by region
    by_region = {}
    unconstrained = macro_endpoints = scan_worst = 0
    for row in registers:
        name = plain(row["instance"])
        if name not in layout["components"]:
            fail(f"register {name} is not in the DEF")
        if macros[layout["components"][name][0]]["class"] == "BLOCK":
            macro_endpoints += 1
            continue
        if row["slack_ps"] == "INF":
            unconstrained += 1
            continue
        scan_worst += row["pin"] == "SI"
        box = box_of(layout, macros, name)
        by_region.setdefault(region_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), []).append(float(row["slack_ps"]))

    # connection delay against distance
    points = []
    macro_loads = 0
    for row in connections:
        net, driver, load = plain(row["net"]), plain(row["driver"]), plain(row["load"])
        if net not in layout["routes"]:
            fail(f"net {net} is not in the DEF")
        if load in layout["components"] and macros[layout["components"][load][0]]["class"] == "BLOCK":
            macro_loads += 1
            continue
        driver_x, driver_y = pin_location(layout, macros, driver, row["driver_pin"])
        load_x, load_y = pin_location(layout, macros, load, row["load_pin"])
        rise = float(row["cell_rise_ps"]) + float(row["wire_rise_ps"])
        fall = float(row["cell_fall_ps"]) + float(row["wire_fall_ps"])
        points.append({"net": net, "cell": re.sub(r"_ASAP7.*", "", row["driver_cell"]),
                       "distance": (abs(driver_x - load_x) + abs(driver_y - load_y)) / dbu, "delay": max(rise, fall),
                       "wire": max(float(row["wire_rise_ps"]), float(row["wire_fall_ps"])),
                       "routes": layout["routes"][net]})
    if len(points) < 3:
        fail(f"only {len(points)} connections to fit")
    long_nets = {point["net"] for point in points if point["distance"] >= LONG_NET}
    parasitics = read_spef(spef, long_nets)
    missing = long_nets - parasitics.keys()
    if missing:
        fail(f"{len(missing)} long nets have no parasitics in {spef}, {sorted(missing)[0]} first")
    strengths = {}
    for point in points:
        strengths.setdefault(re.search(r"x\d+$", point["cell"]).group(0), []).append(point)

    report = []

    def write(text=""):
        report.append(text.rstrip())

    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    shown_sdc = sdc.relative_to(ROOT) if sdc.is_relative_to(ROOT) else sdc
    write(f"# generated by scripts/spare_budget.py from the routed layout with final DEF SHA-256 {digest[:16]}...")
    write(f"# with {netlist.name}, {spef.name} and {shown_sdc} at {arguments.corner}")
    write()
    write(f"{'area':34} {'um2':>9}")
    write(f"{f'core {core_width:.2f} x {core_height:.2f} um':34} {core_area:9.1f}")
    write(f"{f'standard cells ({cell_count})':34} {cell_area:9.1f}   taps, fill and decap left out")
    write(f"{f'macros ({len(blocks)})':34} {macro_area:9.1f}")
    write(f"{'utilization':34} {utilization:8.3f}%")
    write(f"{f'left to {UTILIZATION_LIMIT:g}% utilization':34} {headroom:9.1f}")
    write()
    write(f"{'hold repair':34} {'cells':>9} {'um2':>9}")
    for group in sorted(hold):
        count, area = hold[group]
        write(f"{group:34} {count:9d} {area:9.1f}")
    write()

    families = sorted({re.sub(r"x\d+$", "", point["cell"]) for point in points})
    write("connection delay at SS without derate")
    write(f"{len(points)} two-pin nets are driven by small RVT gates ({', '.join(families)}) at x1 to x3.")
    write(f"{macro_loads} nets to macro pins are left out, and {undelayed} nets had no arc delays. The delay is the "
          "driver's worst input arc")
    write("plus the wire to the load, the worse of rise and fall. The distance is Manhattan, from driver pin to load "
          "pin.")
    write()
    write(f"{'fit':12} {'nets':>6} {'slope ps/um':>11} {'intercept ps':>12} {'r2':>5}")
    write(f"{'all drivers':12} {len(points):6d} {fit_text(points)}")
    for strength, inside in sorted(strengths.items()):
        write(f"{strength + ' drivers':12} {len(inside):6d} {fit_text(inside)}")
    everything = line_fit([(point["distance"], point["delay"]) for point in points])
    single = line_fit([(point["distance"], point["delay"]) for point in strengths.get("x1", [])])
    wire = line_fit([(point["distance"], point["wire"]) for point in points])
    text = f"with the late derate of {derate:g}: all drivers {everything[0] * derate:.3f} ps/um and " \
        f"{everything[1] * derate:.1f} ps"
    if single:
        text += f", x1 drivers {single[0] * derate:.3f} ps/um and {single[1] * derate:.1f} ps"
    write(text)
    write(f"wire alone, all drivers: {wire[0]:.3f} ps/um and {wire[1]:.2f} ps")
    write()
    write(f"{'':12} {'all drivers':^36}   {'x1 drivers':^36}")
    columns = f"{'nets':>6} {'mean um':>8} {'mean ps':>8} {'slope ps/um':>11}"
    write(f"{'distance um':12} {columns}   {columns}")
    for low, high in BINS:
        label = f"{low}-{high}" if high != math.inf else f"{low} and up"
        cells = []
        for group in (points, strengths.get("x1", [])):
            inside = [point for point in group if low <= point["distance"] < high]
            if not inside:
                cells.append(f"{0:6d} {'-':>8} {'-':>8} {'-':>11}")
                continue
            fit = line_fit([(point["distance"], point["delay"]) for point in inside])
            cells.append(f"{len(inside):6d} {statistics.fmean(point['distance'] for point in inside):8.1f} "
                         f"{statistics.fmean(point['delay'] for point in inside):8.1f} "
                         + (f"{fit[0]:11.3f}" if fit else f"{'-':>11}"))
        write(f"{label:12} {cells[0]}   {cells[1]}")
    write()
    write(f"{'driver':12} {'nets':>6} {'from 20 um':>10} {'mean um':>8} {'mean ps':>8} {'slope ps/um':>11} "
          f"{'intercept ps':>12} {'r2':>5}")
    by_cell = {}
    for point in points:
        by_cell.setdefault(point["cell"], []).append(point)
    for cell, inside in sorted(by_cell.items(), key=lambda item: (-len(item[1]), item[0])):
        far = sum(point["distance"] >= 20 for point in inside)
        write(f"{cell:12} {len(inside):6d} {far:10d} {statistics.fmean(point['distance'] for point in inside):8.1f} "
              f"{statistics.fmean(point['delay'] for point in inside):8.1f} {fit_text(inside)}")
    write()

    def layer_mix(group):
        layers = {}
        for point in group:
            for layer, length in point["routes"].items():
                layers[layer] = layers.get(layer, 0) + length
        total = sum(layers.values())
        return ", ".join(f"{layer} {100.0 * length / total:.1f}%" for layer, length in sorted(layers.items()))

    write(f"routed length by layer, all these nets: {layer_mix(points)}")
    longs = [point for point in points if point["net"] in long_nets]
    if longs:
        routed = {point["net"]: sum(point["routes"].values()) / dbu for point in longs}
        detour = statistics.median(routed[point["net"]] / point["distance"] for point in longs)
        capacitance = statistics.median(parasitics[net][0] / routed[net] for net in long_nets)
        resistance = statistics.median(parasitics[net][1] / routed[net] for net in long_nets)
        write(f"the {len(longs)} nets from {LONG_NET:g} um: {layer_mix(longs)}")
        write(f"the {len(longs)} nets from {LONG_NET:g} um, medians: routed length {detour:.2f} times the distance, "
              f"{capacitance:.3f} fF and {resistance:.1f} ohm per routed um")
        write("(capacitance: the SPEF total of the net, coupling to ground; resistance: along the driver-to-load path)")
    write()

    write("setup slack of the clk registers (ps), worst constrained data pin of each, region of the cell's centre")
    write(f"{'region':30} {'registers':>9} {'worst':>8} {'10th pct':>9} {'median':>8}")
    order = ["west column north", "west column beside the fence", "west column south"] + \
        [f"{name.replace('_', ' ')} fence" for box, name in fences] + \
        ["engine band", "north tier channels", "south tier channels"]
    for region in order:
        slacks = by_region.get(region, [])
        if slacks:
            write(f"{region:30} {len(slacks):9d} {min(slacks):8.1f} {percentile(slacks, 0.1):9.1f} "
                  f"{statistics.median(slacks):8.1f}")
        else:
            write(f"{region:30} {0:9d}")
    total = sum(len(slacks) for slacks in by_region.values())
    write(f"{total} registers timed ({scan_worst} with the worst slack at SI), {unconstrained} with no constrained "
          f"data pin, {macro_endpoints} macros left out; percentiles interpolate between ranks")

    def um(value):
        return f"{value / dbu:.2f}"

    write("region boxes (um):")
    for box, name in fences:
        write(f"  {name.replace('_', ' ')} fence: the DEF region, x {um(box[0])} to {um(box[2])}, "
              f"y {um(box[1])} to {um(box[3])}")
    write(f"  west column: x below {um(column_east)} (the westmost macro less its {halo:g} um halo) outside the "
          f"fences, north from y {um(west_fence[3])}, south below y {um(west_fence[1])}")
    write(f"  north tier channels: east of the column, y from {um(north_low)} (the lowest north macro)")
    write(f"  south tier channels: east of the column, y below {um(south_high)} (the highest south macro)")
    write("  engine band: east of the column, between the tiers, outside the fences")

    arguments.output.write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
