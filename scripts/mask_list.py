import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROUTING_NAMES = {f"{kind}{level}" for kind in "MV" for level in range(1, 10)}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Masks that a metal-only revision of the block remakes.")
parser.add_argument("base", help="GDS of the release that the revision starts from")
parser.add_argument("revision", help="GDS of the revision")
parser.add_argument("-o", "--output", help="file for the list of layers that differ")
parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                                "KLayout", "asap7.lyp"))
arguments = parser.parse_args()

# An old list must not outlive a failed compare.
if arguments.output and os.path.exists(arguments.output):
    os.remove(arguments.output)

# layer names of the kit
try:
    properties = list(ElementTree.parse(arguments.layer_properties).getroot().iter("properties"))
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer properties {arguments.layer_properties}: {error}")
names = {}
for entry in properties:
    match = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
    if match:
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[int(match.group(1)), int(match.group(2))] = label

# Every datatype of a routing metal or via number belongs to that mask. V0 and the layers of the devices are base.
mask_of = {}
for (number, datatype), label in names.items():
    words = label.split()
    if words and words[0] in ROUTING_NAMES:
        if mask_of.setdefault(number, words[0]) != words[0]:
            fail(f"layer {number} is named both {mask_of[number]} and {words[0]}")
if sorted(mask_of.values()) != sorted(ROUTING_NAMES):
    fail(f"{arguments.layer_properties} names {len(set(mask_of.values()))} of the 18 routing layers, M1 to M9 and V1 to V9")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read(arguments.base)
revision, revision_top = read(arguments.revision)

if base.dbu != revision.dbu:
    fail(f"the database units differ: {base.dbu} and {revision.dbu} um")
if base_top.name != revision_top.name:
    fail(f"the top cells differ: {base_top.name} and {revision_top.name}")
if base_top.bbox() != revision_top.bbox():
    fail(f"the outline of {base_top.name} differs: {base_top.dbbox()} and {revision_top.dbbox()} um")


# layers under each cell, its children included
def cell_layers(layout):
    layers = {}

    def find(cell_index):
        if cell_index not in layers:
            cell = layout.cell(cell_index)
            layers[cell_index] = [(layout.get_info(index).layer, layout.get_info(index).datatype)
                                  for index in layout.layer_indexes() if not cell.bbox(index).empty()]
        return layers[cell_index]

    return find


layouts = {"removed": (base, cell_layers(base)), "added": (revision, cell_layers(revision))}

# Cells are matched by name. A difference in the shapes of a cell counts on its layer, and a placement that only one
# side has counts on every layer under the placed cell. A cell that has no layer at all (an SRAM black box) still
# counts, under the key None, so that a moved macro fails too.
changes = collections.defaultdict(collections.Counter)
current = {}


def shape_handler(side):
    def record(shape, property_id):
        changes[current["layer"]]["shape", side, current["cell"]] += 1
    return record


def placement_handler(side):
    def record(instance, property_id):
        layout, find = layouts[side]
        for key in find(instance.cell_index) or [None]:
            changes[key]["placement", side, layout.cell(instance.cell_index).name] += 1
    return record


def begin_cell(cell_a, cell_b):
    current["cell"] = (cell_a or cell_b).name
    current.pop("layer", None)


def begin_layer(info, index_a, index_b):
    current["layer"] = (info.layer, info.datatype)


diff = db.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
    setattr(diff, f"on_{kind}_in_a_only", shape_handler("removed"))
    setattr(diff, f"on_{kind}_in_b_only", shape_handler("added"))
diff.on_instance_in_a_only = placement_handler("removed")
diff.on_instance_in_b_only = placement_handler("added")

# Boxes and paths are compared as polygons, and texts by string and position only.
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
         | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
         | db.LayoutDiff.DontSummarizeMissingLayers)
try:
    equal = diff.compare(base, revision, flags)
except Exception as error:
    fail(f"cannot compare {arguments.base} and {arguments.revision}: {error}")
if not equal and not changes:
    fail(f"{arguments.base} and {arguments.revision} differ, but on no layer")
if equal and changes:
    fail(f"{arguments.base} and {arguments.revision} compare equal with differences on {len(changes)} layers")

# one line for each layer that differs
all_layers = {(layout.get_info(index).layer, layout.get_info(index).datatype)
              for layout in (base, revision) for index in layout.layer_indexes()}


def layer_name(key):
    if key is None:
        return "black boxes"
    return f"{key[0]}/{key[1]} {names.get(key, '')}".strip()


def phrase(counts, kind, preposition):
    removed = sum(count for (what, side, cell), count in counts.items() if what == kind and side == "removed")
    added = sum(count for (what, side, cell), count in counts.items() if what == kind and side == "added")
    if not removed and not added:
        return None
    cells = sorted({cell for (what, side, cell) in counts if what == kind})
    shown = ", ".join(cells[:3]) + (f" and {len(cells) - 3} more" if len(cells) > 3 else "")
    return f"{removed} {kind}{'' if removed == 1 else 's'} removed and {added} added {preposition} {shown}"


lines = []
base_layers = []
for key in sorted(changes, key=lambda key: (-1, -1) if key is None else key):
    routing = key is not None and key[0] in mask_of
    if not routing:
        base_layers.append(layer_name(key))
    parts = [part for part in (phrase(changes[key], "shape", "in"), phrase(changes[key], "placement", "of")) if part]
    lines.append(f"{layer_name(key)} ({'metal' if routing else 'base'}): {', '.join(parts)}")
for line in lines:
    print(line)

if base_layers:
    fail(f"base layers differ: {', '.join(base_layers)}")

masks = sorted({mask_of[key[0]] for key in changes}, key=lambda name: (int(name[1:]), name[0] == "V"))
if masks:
    summary = f"PASS {len(changes)} of {len(all_layers)} layers differ, masks to remake: {' '.join(masks)}"
else:
    summary = f"PASS none of {len(all_layers)} layers differs, no mask to remake"
print(summary)
if arguments.output:
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines + [summary]) + "\n")
