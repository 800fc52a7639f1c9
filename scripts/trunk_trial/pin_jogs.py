import collections
import math
import re
import sys
import time

import odb

started = time.time()
db_file, nets_file, rule_file, table_file = sys.argv[1:5]
window = float(sys.argv[5]) if len(sys.argv) > 5 else 20.0

db = odb.dbDatabase.create()
odb.read_db(db, db_file)
block = db.getChip().getBlock()
tech = db.getTech()
units = tech.getDbUnitsPerMicron()
grid = max(1, tech.getManufacturingGrid())
window = int(window * units)

# rule values as the long-life view wrote them
rule_text = open(rule_file).read()
match = re.search(r"met4 \{width ([0-9.]+) spacing ([0-9.]+)\}", rule_text)
rule_width = round(float(match.group(1)) * units)
rule_spacing = round(float(match.group(2)) * units)
column_reach = rule_width // 2 + rule_spacing
column_pitch = rule_width + rule_spacing

met4 = tech.findLayer("met4")
trunk_level = met4.getRoutingLevel()
lower_layers = {}
for layer in tech.getLayers():
    if layer.getType() == "ROUTING" and layer.getRoutingLevel() < trunk_level:
        lower_layers[layer.getName()] = layer
tracks = block.findTrackGrid(met4)
track_xs = list(tracks.getGridX())

names = [line.strip() for line in open(nets_file) if line.strip()]
router_totals = {"met1": 2705, "met2": 4019, "met3": 6530}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def gap(low, high, value):
    return max(0, low - value, value - high)


def via_boxes(via, x, y):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return boxes


# The path iterator leaves out the router's minimum-area rectangles, so
# they are decoded from the wire, each against the last point before it.
def wire_patches(wire):
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT):
            point = None
        elif code in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.VWIRE):
            point = wire.getCoord(decoder.getJunctionValue())
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif code == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + step) for step in range(4))
            x, y = point
            patches.append((decoder.getLayer().getName(),
                            (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
    return patches


# shapes of a net: segments with centreline length, vias, patches
def net_items(net):
    items = []
    wire = net.getWire()
    if wire is None:
        return items
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        previous = (path.point.getX(), path.point.getY())
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            point = (path_shape.point.getX(), path_shape.point.getY())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                items.append({"kind": "via", "boxes": via_boxes(via, *point), "point": point, "length": 0})
            else:
                layer = shape.getTechLayer().getName()
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                items.append({"kind": "segment", "boxes": [(layer, box)], "layer": layer, "length": length})
            previous = point
    for layer, box in wire_patches(wire):
        items.append({"kind": "patch", "boxes": [(layer, box)], "layer": layer, "length": 0})
    return items


# union and find
parent = {}


def find(key):
    while parent[key] != key:
        parent[key] = parent[parent[key]]
        key = parent[key]
    return key


def join(a, b):
    a, b = find(a), find(b)
    if a != b:
        parent[a] = b


def bins(box, size=5000):
    for x in range(box[0] // size, box[2] // size + 1):
        for y in range(box[1] // size, box[3] // size + 1):
            yield x, y


# The router grows a short landing along the layer's preferred direction for
# the minimum area, so a stack's footprint is stretched that way, as in the
# trunk report.
def footprint(layer_name, boxes):
    layer = tech.findLayer(layer_name)
    area = layer.getArea() * units * units
    xl = min(box[0] for box in boxes)
    yl = min(box[1] for box in boxes)
    xh = max(box[2] for box in boxes)
    yh = max(box[3] for box in boxes)
    across_x = min(box[3] - box[1] for box in boxes)
    across_y = min(box[2] - box[0] for box in boxes)
    reach_x = grid * math.ceil(area / max(1, across_x) / grid)
    reach_y = grid * math.ceil(area / max(1, across_y) / grid)
    along_x = (xl - reach_x, yl, xh + reach_x, yh)
    along_y = (xl, yl - reach_y, xh, yh + reach_y)
    direction = layer.getDirection()
    if direction == "HORIZONTAL":
        return [along_x]
    if direction == "VERTICAL":
        return [along_y]
    return [along_x, along_y]


# macros and regions
macros = []
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
spine_low = max(box[3] for box in macros if box[1] < block.getDieArea().yMax() // 2)
spine_high = min(box[1] for box in macros if box[1] > block.getDieArea().yMax() // 2)

# Repair buffers and a few read flops of the gain table sit far from it, so
# its box is taken over the table's entries (g_rb) alone.
table_boxes = []
entry_boxes = []
for inst in block.getInsts():
    if inst.getName().startswith("u_symbol_path/u_gain_table/"):
        box = inst.getBBox()
        table_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if inst.getName().startswith("u_symbol_path/u_gain_table/g_rb"):
            entry_boxes.append(table_boxes[-1])


def outline(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


table_all = outline(table_boxes)
gain_table = outline(entry_boxes)


def region(net_name, x, y):
    if net_name.startswith("clock_sram_"):
        return "sram feed"
    if inside((x, y, x, y), gain_table):
        return "gain table"
    if spine_low <= y <= spine_high:
        return "spine"
    row = [box for box in macros if (box[3] <= spine_low) == (y < spine_low)]
    west = [box[2] for box in row if box[2] <= x]
    east = [box[0] for box in row if box[0] >= x]
    if east and (west or x < min(box[0] for box in row)):
        return "channel"
    return "other"


# met4 straps
straps = []
for supply in ("VPWR", "VGND"):
    for special in block.findNet(supply).getSWires():
        for box in special.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "met4":
                straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# trunk wiring and pins
pins = []
met4_shapes = collections.defaultdict(list)
lower_totals = collections.Counter()
unattributed = collections.Counter()
loose_pieces = 0
shared_components = 0
nets_below_met4 = 0
for name in names:
    net = block.findNet(name)
    items = net_items(net)
    if not any(layer in ("met4", "met5") for item in items for layer, _ in item["boxes"]):
        nets_below_met4 += 1
    for item in items:
        if item["kind"] == "segment" and item["layer"] in lower_layers:
            lower_totals[item["layer"]] += item["length"]
        for layer, box in item["boxes"]:
            if layer == "met4":
                for key in bins(box):
                    met4_shapes[key].append((name, box))

    terminals = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        role = "driver" if iterm.getIoType() == "OUTPUT" else "load"
        boxes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for layer, rect in iterm.getGeometries() if layer.getType() == "ROUTING"]
        terminals.append({"name": f"{inst.getName()}/{iterm.getMTerm().getName()}", "master": master.getName(),
                          "role": role, "boxes": boxes})
    for bterm in net.getBTerms():
        boxes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for pin in bterm.getBPins() for box in pin.getBoxes()]
        role = "driver" if bterm.getIoType() == "INPUT" else "load"
        terminals.append({"name": bterm.getName(), "master": "port", "role": role, "boxes": boxes})

    # items joined where their boxes below met4 touch, pins included
    nodes = [("item", index) for index in range(len(items))] + [("pin", index) for index in range(len(terminals))]
    grid_cells = collections.defaultdict(list)
    parent.clear()
    for node in nodes:
        parent[node] = node
        owner = items[node[1]] if node[0] == "item" else terminals[node[1]]
        for layer, box in owner["boxes"]:
            if layer not in lower_layers:
                continue
            for key in bins(box):
                for other, other_box in grid_cells[(layer, key)]:
                    if touches(box, other_box):
                        join(node, other)
                grid_cells[(layer, key)].append((node, box))
    components = collections.defaultdict(lambda: {"items": [], "pins": []})
    for node in nodes:
        group = components[find(node)]
        group["items" if node[0] == "item" else "pins"].append(node[1])

    for group in components.values():
        lower = [items[i] for i in group["items"] if any(layer in lower_layers for layer, _ in items[i]["boxes"])]
        lengths = collections.Counter()
        for item in lower:
            if item["kind"] == "segment":
                lengths[item["layer"]] += item["length"]
        if not group["pins"]:
            loose_pieces += bool(lower)
            unattributed.update(lengths)
            continue
        if len(group["pins"]) > 1:
            shared_components += 1
        for index in group["pins"]:
            terminal = terminals[index]
            pin_layer_boxes = [box for layer, box in terminal["boxes"] if layer in lower_layers or layer == "met4"]
            vias = [item for item in lower if item["kind"] == "via"]

            # the stack is the vias that touch the pin and each other
            seeds = [via for via in vias if any(touches(box, pin_box) for layer, box in via["boxes"]
                                                for pin_layer, pin_box in terminal["boxes"] if layer == pin_layer)]
            stack = list(seeds)
            grown = True
            while grown:
                grown = False
                for via in vias:
                    if via in stack:
                        continue
                    if any(layer == other_layer and layer in lower_layers and touches(box, other_box)
                           for member in stack for layer, box in via["boxes"] for other_layer, other_box in member["boxes"]):
                        stack.append(via)
                        grown = True
            landings = collections.defaultdict(list)
            for via in stack:
                for layer, box in via["boxes"]:
                    landings[layer].append(box)
            reaches_met4 = "met4" in landings
            straight = reaches_met4 and len(stack) == len(vias)
            for item in lower:
                if item["kind"] == "via":
                    continue
                layer, box = item["boxes"][0]
                if layer not in landings or not any(inside(box, region_box)
                                                    for region_box in footprint(layer, landings[layer])):
                    straight = False
            if terminal["master"] == "port" and not lower:
                straight = True

            if seeds:
                x, y = seeds[0]["point"]
            else:
                boxes = [box for _, box in terminal["boxes"]]
                x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) // 2
                y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) // 2
            exits = [via["point"][0] for via in vias if any(layer == "met4" for layer, _ in via["boxes"])]
            share = len(group["pins"])
            pins.append({
                "net": name, "pin": terminal["name"], "master": terminal["master"], "role": terminal["role"],
                "instance": terminal["name"].rsplit("/", 1)[0] if terminal["master"] != "port" else "",
                "below_met4": bool(lower) and not exits,
                "x": x, "y": y, "straight": straight, "connected": bool(lower) or terminal["master"] == "port",
                "share": share, "exit_x": exits[0] if exits else None,
                "lengths": {layer: lengths[layer] / share for layer in ("met1", "met2", "met3")},
                "span": (min(b[0] for b in pin_layer_boxes), max(b[2] for b in pin_layer_boxes)),
                "region": region(name, x, y),
            })

# neighbourhood of each pin's column
pin_bins = collections.defaultdict(list)
for pin in pins:
    for key in bins((pin["x"], pin["y"] - window, pin["x"], pin["y"] + window)):
        pin_bins[key].append(pin)


def column_blockers(pin, x):
    low, high = pin["y"] - window, pin["y"] + window
    strap = min((gap(box[0], box[2], x) for box in straps if box[1] <= high and box[3] >= low), default=None)
    crowding_pins = set()
    for key in bins((x - column_pitch, low, x + column_pitch, high)):
        for other in pin_bins[key]:
            if other["net"] != pin["net"] and abs(other["x"] - x) < column_pitch and abs(other["y"] - pin["y"]) <= window:
                crowding_pins.add((other["pin"], other["instance"] == pin["instance"]))
    crowding_wires = set()
    for key in bins((x - column_reach, low, x + column_reach, high)):
        for net_name, box in met4_shapes[key]:
            if net_name != pin["net"] and box[1] <= high and box[3] >= low and gap(box[0], box[2], x) < column_reach:
                crowding_wires.add(net_name)
    return strap, crowding_pins, crowding_wires


# No met4 track lies over a clkbuf_16 input in any legal placement, and a
# stack reaches the nearest track within its own met3 landing, so the
# access area is the pin widened by half the met4 pitch.
half_pitch = tracks.getGridPatternX(0)[2] // 2
for pin in pins:
    strap, crowding_pins, crowding_wires = column_blockers(pin, pin["x"])
    pin["under_strap"] = strap == 0
    pin["near_strap"] = strap is not None and 0 < strap < column_reach
    pin["crowding_pins"] = sorted(name for name, _ in crowding_pins)
    pin["own_cell"] = any(same for _, same in crowding_pins)
    pin["crowding_wires"] = sorted(crowding_wires)
    free = 0
    in_span = [t for t in track_xs if pin["span"][0] - half_pitch <= t <= pin["span"][1] + half_pitch]
    for track in in_span:
        strap, crowding_pins, crowding_wires = column_blockers(pin, track)
        if (strap is None or strap >= column_reach) and not crowding_pins and not crowding_wires:
            free += 1
    pin["tracks"] = len(in_span)
    pin["free_tracks"] = free
    if pin["straight"]:
        pin["cause"] = "-"
    elif pin["below_met4"]:
        pin["cause"] = "below met4"
    elif pin["share"] > 1:
        pin["cause"] = "joined"
    elif pin["under_strap"] or pin["near_strap"]:
        pin["cause"] = "strap"
    elif pin["own_cell"]:
        pin["cause"] = "own cell"
    elif pin["crowding_pins"]:
        pin["cause"] = "trunk pin"
    elif pin["crowding_wires"]:
        pin["cause"] = "trunk wire"
    else:
        pin["cause"] = "none"


# table of pins
def um(value):
    return f"{value / units:.3f}"


with open(table_file, "w") as table:
    table.write("net\tpin\tmaster\trole\tregion\tx\ty\tstack\tmet1\tmet2\tmet3\texit_x\tshared\t"
                "under_strap\tnear_strap\tcrowding_pins\tcrowding_wires\ttracks\tfree_tracks\tcause\n")
    for pin in pins:
        stack = "straight" if pin["straight"] else ("jog" if pin["connected"] else "unconnected")
        table.write("\t".join([
            pin["net"], pin["pin"], pin["master"], pin["role"], pin["region"], um(pin["x"]), um(pin["y"]), stack,
            *(um(pin["lengths"][layer]) for layer in ("met1", "met2", "met3")),
            um(pin["exit_x"]) if pin["exit_x"] is not None else "-", str(pin["share"]),
            str(int(pin["under_strap"])), str(int(pin["near_strap"])),
            ",".join(pin["crowding_pins"]) or "-", ",".join(pin["crowding_wires"]) or "-",
            str(pin["tracks"]), str(pin["free_tracks"]), pin["cause"]]) + "\n")


# summaries
def counts(key):
    rows = collections.defaultdict(lambda: [0, 0])
    for pin in pins:
        rows[key(pin)][0 if pin["straight"] else 1] += 1
    print(f"{'':34} {'straight':>8} {'jog':>6}")
    for name in sorted(rows, key=lambda name: -sum(rows[name])):
        print(f"{name:34} {rows[name][0]:8} {rows[name][1]:6}")
    print()


print(f"database {db_file}")
print(f"met4 rule width {um(rule_width)} spacing {um(rule_spacing)}, column reach {um(column_reach)}, "
      f"pin pitch {um(column_pitch)}, y window {um(window)}")
print(f"gain table box {' '.join(um(v) for v in gain_table)} (all its instances {' '.join(um(v) for v in table_all)}), "
      f"spine y {um(spine_low)} to {um(spine_high)}")
print(f"trunk nets {len(names)}, pins {len(pins)}, straight {sum(p['straight'] for p in pins)}, "
      f"jog {sum(not p['straight'] for p in pins)}, not connected below met4 {sum(not p['connected'] for p in pins)}")
print(f"wiring below met4 shared by several pins: {shared_components} pieces, {sum(p['share'] > 1 for p in pins)} pins; "
      f"pieces with no pin: {loose_pieces}; nets with no met4 or met5 shape: {nets_below_met4}\n")
counts(lambda pin: pin["region"])
counts(lambda pin: f"{pin['master'].replace('sky130_fd_sc_hd__', '')} {pin['role']}")

jogs = [pin for pin in pins if not pin["straight"]]
print("jog cause (first that applies)  pins  met1 um  met2 um  met3 um")
for cause in ("below met4", "joined", "strap", "own cell", "trunk pin", "trunk wire", "none"):
    group = [pin for pin in jogs if pin["cause"] == cause]
    print(f"  {cause:29} {len(group):5}" +
          "".join(f"{sum(pin['lengths'][layer] for pin in group) / units:9.1f}" for layer in ("met1", "met2", "met3")))
regions = sorted(set(pin["region"] for pin in pins), key=lambda name: -sum(p["region"] == name for p in pins))
print(f"{'cause by region':16}" + "".join(f"{name:>12}" for name in regions))
for cause in ("below met4", "joined", "strap", "own cell", "trunk pin", "trunk wire", "none"):
    print(f"  {cause:14}" + "".join(f"{sum(p['cause'] == cause and p['region'] == name for p in jogs):12}" for name in regions))
print()

# exit column of a pin alone in its wiring
print("jogs alone in their wiring    pins  met1 um  met2 um  met3 um")
for label, test in (("exit on the nearest track", lambda distance: distance <= half_pitch),
                    ("exit farther", lambda distance: distance > half_pitch)):
    group = [pin for pin in jogs if pin["share"] == 1 and pin["exit_x"] is not None
             and test(abs(pin["exit_x"] - pin["x"]))]
    print(f"  {label:26} {len(group):5}" +
          "".join(f"{sum(pin['lengths'][layer] for pin in group) / units:9.1f}" for layer in ("met1", "met2", "met3")))
print()

print("conditions, jogs and straight stacks")
conditions = {
    "under strap": lambda pin: pin["under_strap"],
    "near strap": lambda pin: pin["near_strap"],
    "below met4": lambda pin: pin["below_met4"],
    "joined": lambda pin: pin["share"] > 1,
    "own cell": lambda pin: pin["own_cell"],
    "trunk pin": lambda pin: bool(pin["crowding_pins"]),
    "trunk wire": lambda pin: bool(pin["crowding_wires"]),
    "free track": lambda pin: pin["free_tracks"] > 0,
}
for label, test in conditions.items():
    print(f"  {label:18} {sum(test(pin) for pin in jogs):6} {sum(test(pin) for pin in pins if pin['straight']):6}")
print()

print("met1 to met3 wire (um)   pins jog  pins straight  no pin  sum       database  router")
for layer in ("met1", "met2", "met3"):
    on_jogs = sum(pin["lengths"][layer] for pin in jogs)
    on_straight = sum(pin["lengths"][layer] for pin in pins if pin["straight"])
    total = on_jogs + on_straight + unattributed[layer]
    print(f"  {layer}  {on_jogs / units:20.1f} {on_straight / units:14.1f} {unattributed[layer] / units:7.1f} "
          f"{total / units:8.1f} {lower_totals[layer] / units:9.1f} {router_totals[layer]:7}")
print(f"li1 wire {lower_totals['li1'] / units:.1f} um")
print(f"run time {time.time() - started:.0f} s")
