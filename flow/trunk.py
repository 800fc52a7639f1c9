import heapq
import os
import sys
import time
from bisect import bisect_left, bisect_right

import odb
from openroad import Design, Tech

started = time.time()
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString("open_stage 4_2_cts")
block = design.getBlock()
db_tech = block.getDataBase().getTech()
build = os.environ["FLOW_BUILD"]
longlife = os.environ["LONGLIFE_DIR"]
net_limit = int(os.environ.get("TRUNK_NET_LIMIT", "0"))


def fail(message):
    print(f"trunk: error: {message}")
    sys.exit(1)


def layer(name):
    return db_tech.findLayer(name)


def owner_of(net):
    return net.getId() if net is not None else -1


def snap(value, grid=5):
    return int(round(value / grid)) * grid


# rule
if block.findNonDefaultRule("clock_trunk") is None:
    design.evalTclString(f"source {longlife}/trunk_rule.tcl")
rule = block.findNonDefaultRule("clock_trunk")
met4_rule = rule.getLayerRule(layer("met4"))
met5_rule = rule.getLayerRule(layer("met5"))
for name, layer_rule in (("met4", met4_rule), ("met5", met5_rule)):
    if layer_rule.getWidth() < 2 * layer(name).getWidth() or layer_rule.getSpacing() < 2 * layer(name).getSpacing():
        fail(f"clock_trunk on {name} is narrower than twice the minimum width and spacing")
met4_width = met4_rule.getWidth()
met4_space = met4_rule.getSpacing()
met5_width = met5_rule.getWidth()
met5_space = met5_rule.getSpacing()


# clock network from the netlist
def signal_terms(master):
    inputs = []
    outputs = []
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        if term.getIoType() == "INPUT":
            inputs.append(term)
        elif term.getIoType() == "OUTPUT":
            outputs.append(term)
    return inputs, outputs


terms_of = {}


def passes(iterm):
    # a one-input one-output cell or the clock input of a clock gate carries the clock on
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return None
    if master.getName() not in terms_of:
        terms_of[master.getName()] = signal_terms(master)
    inputs, outputs = terms_of[master.getName()]
    if len(inputs) == 1 and len(outputs) == 1:
        return iterm.getInst().findITerm(outputs[0].getName())
    if iterm.getMTerm().getName() == "CLK" and master.findMTerm("GCLK") is not None:
        return iterm.getInst().findITerm("GCLK")
    return None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def downstream(net):
    seen = {}
    queue = [net]
    while queue:
        current = queue.pop()
        if current.getName() in seen:
            continue
        seen[current.getName()] = current
        for iterm in loads_of(current):
            output = passes(iterm)
            if output is not None and output.getNet() is not None:
                queue.append(output.getNet())
    return seen


roots = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if bterm.getIoType() != "INPUT" or net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    reached = downstream(net)
    if any(iterm.getMTerm().getSigType() == "CLOCK" and passes(iterm) is None
           for other in reached.values() for iterm in loads_of(other)):
        roots.append(bterm)
if not roots:
    fail("no input port reaches a clock pin")

trunk = {}
for bterm in roots:
    for name, net in downstream(bterm.getNet()).items():
        loads = loads_of(net)
        if loads and all(passes(iterm) is not None for iterm in loads):
            trunk[name] = net
trunk_names = sorted(trunk)
if net_limit:
    trunk_names = trunk_names[:net_limit]
    trunk = {name: trunk[name] for name in trunk_names}
print(f"trunk: clock ports {' '.join(sorted(b.getName() for b in roots))}, {len(trunk)} trunk nets")

trunk_cells = {}
for net in trunk.values():
    for iterm in net.getITerms():
        trunk_cells[iterm.getInst().getName()] = iterm.getInst()

# without the pre-route the trunk nets keep the double rule and go to the
# routers on met1 to met4, their cells locked and kept from repair
if os.environ.get("TRUNK_PREROUTE", "0") != "1":
    for name in trunk_names:
        trunk[name].setNonDefaultRule(rule)
        trunk[name].setDoNotTouch(True)
    # Clock gates stay open to repair, which buffers their enable nets and
    # cannot buffer a net into a dont_touch pin (RSZ-3006).
    for inst in trunk_cells.values():
        inst.setPlacementStatus("LOCKED")
        if "sdlclkp" not in inst.getMaster().getName():
            inst.setDoNotTouch(True)
    for file_name in ("trunk_nets.txt", "trunk_left.txt"):
        with open(f"{build}/{file_name}", "w") as channel:
            for name in trunk_names:
                channel.write(name + "\n")
    print(f"trunk: pre-route off, {len(trunk_names)} nets and {len(trunk_cells)} cells locked and left to the routers")
    design.evalTclString("save_stage 4_3_trunk")
    sys.exit(0)


# shapes with their owners, binned
class Shapes:
    def __init__(self, size=20000):
        self.size = size
        self.bins = {}

    def keys(self, layer_name, x1, y1, x2, y2):
        size = self.size
        for bx in range(x1 // size, x2 // size + 1):
            for by in range(y1 // size, y2 // size + 1):
                yield (layer_name, bx, by)

    def add(self, layer_name, x1, y1, x2, y2, owner):
        item = (x1, y1, x2, y2, owner)
        for key in self.keys(layer_name, x1, y1, x2, y2):
            self.bins.setdefault(key, []).append(item)
        return (layer_name, item)

    def remove(self, entry):
        layer_name, item = entry
        for key in self.keys(layer_name, *item[:4]):
            self.bins[key].remove(item)

    def clear(self, layer_name, x1, y1, x2, y2, spacing, owner):
        for key in self.keys(layer_name, x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing):
            for a, b, c, d, other in self.bins.get(key, ()):
                if other != owner and a < x2 + spacing and c > x1 - spacing and b < y2 + spacing and d > y1 - spacing:
                    return False
        return True


metals = ("met1", "met2", "met3", "met4", "met5")
fixed_shapes = Shapes()
trunk_shapes = Shapes()
cell_shapes = Shapes(5000)
die = block.getDieArea()

# power grid
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                if box.getTechLayer().getName() in metals:
                    fixed_shapes.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner_of(net))
                continue
            via = box.getBlockVia() if box.getBlockVia() is not None else box.getTechVia()
            bounds = via.getBBox()
            origin_x = (box.xMin() + box.xMax()) // 2 - (bounds.xMin() + bounds.xMax()) // 2
            origin_y = (box.yMin() + box.yMax()) // 2 - (bounds.yMin() + bounds.yMax()) // 2
            for via_box in via.getBoxes():
                name = via_box.getTechLayer().getName()
                if name in metals:
                    fixed_shapes.add(name, origin_x + via_box.xMin(), origin_y + via_box.yMin(),
                                     origin_x + via_box.xMax(), origin_y + via_box.yMax(), owner_of(net))


def placed_box(inst, x1, y1, x2, y2):
    box = inst.getBBox()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return box.xMin() + x1, box.yMin() + y1, box.xMin() + x2, box.yMin() + y2


# macros block met1 to met4 over their whole area, and their own met5 shapes
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    box = inst.getBBox()
    for name in ("met1", "met2", "met3", "met4"):
        fixed_shapes.add(name, box.xMin(), box.yMin(), box.xMax(), box.yMax(), -2)
    master = inst.getMaster()
    geometry = list(master.getObstructions())
    for term in master.getMTerms():
        for pin in term.getMPins():
            geometry.extend(pin.getGeometry())
    for shape in geometry:
        if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "met5":
            fixed_shapes.add("met5", *placed_box(inst, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), -2)

for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() in metals:
        fixed_shapes.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), -3)

# ports outside the trunk
for bterm in block.getBTerms():
    if bterm.getNet() is not None and bterm.getNet().getName() in trunk:
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() is not None and box.getTechLayer().getName() in metals:
                fixed_shapes.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), owner_of(bterm.getNet()))

# met1 of cells other than their rails, which the power grid already holds
cell_met1 = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getName() not in cell_met1:
        shapes = []
        for shape in master.getObstructions():
            if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "met1":
                shapes.append((None, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for term in master.getMTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in term.getMPins():
                for shape in pin.getGeometry():
                    if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "met1":
                        shapes.append((term.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        cell_met1[master.getName()] = shapes
    for term_name, x1, y1, x2, y2 in cell_met1[master.getName()]:
        owner = -4
        if term_name is not None:
            owner = owner_of(inst.findITerm(term_name).getNet())
        cell_shapes.add("met1", *placed_box(inst, x1, y1, x2, y2), owner)
print(f"trunk: obstacles read, {time.time() - started:.0f} s")


# generated vias, with the minimum area on the met3 landing and the trunk width on met4 and met5
def make_via(name, bottom, cut, top, bottom_half, cut_half, top_half):
    via = block.findVia(name)
    if via is not None:
        return via
    via = odb.dbVia_create(block, name)
    bx, by = bottom_half
    tx, ty = top_half
    odb.dbBox_create(via, layer(bottom), -bx, -by, bx, by)
    odb.dbBox_create(via, layer(cut), -cut_half, -cut_half, cut_half, cut_half)
    odb.dbBox_create(via, layer(top), -tx, -ty, tx, ty)
    return via


met3_half = snap((layer("met3").getArea() * 1e6) ** 0.5 / 2 + 5)
stack_halves = {"met1": 160, "met2": 185, "met3": max(250, met3_half), "met4": met4_width // 2}
stack_vias = [
    make_via("trunk_mcon", "li1", "mcon", "met1", (85, 85), 85, (160, 160)),
    make_via("trunk_via1", "met1", "via", "met2", (160, 160), 75, (185, 185)),
    make_via("trunk_via2", "met2", "via2", "met3", (185, 185), 100, (stack_halves["met3"],) * 2),
    make_via("trunk_via3", "met3", "via3", "met4", (stack_halves["met3"],) * 2, 100, (met4_width // 2,) * 2),
]
via4_met4_half = 590
via4 = make_via("trunk_via4", "met4", "via4", "met5", (via4_met4_half, via4_met4_half), 400, (met5_width // 2, met5_width // 2))
for via in stack_vias + [via4]:
    for box in via.getBoxes():
        name = box.getTechLayer().getName()
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / 1e6
        if name in metals and area < layer(name).getArea():
            fail(f"{via.getName()} {name} landing {area:.3f} um2 is under the minimum area")
spacings = {"met1": layer("met1").getSpacing(), "met2": layer("met2").getSpacing(), "met3": layer("met3").getSpacing(), "met4": met4_space}


# met4 columns and met5 tracks
def track_positions(name, vertical):
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() != name:
            continue
        origin, count, step = grid.getGridPatternX(0) if vertical else grid.getGridPatternY(0)
        return [origin + i * step for i in range(count)]
    fail(f"no track grid on {name}")


met4_tracks = track_positions("met4", True)

straps = []
for key, items in fixed_shapes.bins.items():
    if key[0] != "met5":
        continue
    for x1, y1, x2, y2, owner in items:
        if x2 - x1 > (die.xMax() - die.xMin()) // 2:
            straps.append((y1, y2))
straps = sorted(set(straps))
edges = [(die.yMin() - met5_space, die.yMin())] + straps + [(die.yMax(), die.yMax() + met5_space)]
merged = []
for low, high in edges:
    if merged and low <= merged[-1][1]:
        merged[-1] = (merged[-1][0], max(merged[-1][1], high))
    else:
        merged.append((low, high))
met5_tracks = []
pitch = met5_width + met5_space
for (_, low), (high, _) in zip(merged, merged[1:]):
    first = low + met5_space + met5_width // 2
    last = high - met5_space - met5_width // 2
    if first > last:
        continue
    count = (last - first) // pitch + 1
    start = (first + last) // 2 - (count - 1) * pitch // 2
    met5_tracks.extend(snap(start + i * pitch) for i in range(count))
print(f"trunk: {len(straps)} met5 straps, {len(met5_tracks)} met5 trunk tracks, {len(met4_tracks)} met4 tracks")


# via stacks
def met4_box(x, y1, y2):
    half = met4_width // 2
    return (x - half, min(y1, y2) - half, x + half, max(y1, y2) + half)


def stack_boxes(x, y):
    boxes = []
    for name in ("met1", "met2", "met3", "met4"):
        half = stack_halves[name]
        boxes.append((name, x - half, y - half, x + half, y + half))
    return boxes


def stack_clear(x, y, owner):
    for name, x1, y1, x2, y2 in stack_boxes(x, y):
        if not fixed_shapes.clear(name, x1, y1, x2, y2, spacings[name], owner):
            return None
        if not trunk_shapes.clear(name, x1, y1, x2, y2, spacings[name], owner):
            return None
        if name == "met1" and not cell_shapes.clear(name, x1, y1, x2, y2, spacings[name], owner):
            return None
    return escape(x, y, owner)


def escape(x, y, owner):
    # the met4 from the stack to the nearer met5 track that it can reach, held for its net
    index = bisect_left(met5_tracks, y)
    nearby = [met5_tracks[t] for t in (index, index - 1) if 0 <= t < len(met5_tracks)]
    for track in sorted(nearby, key=lambda t: (abs(t - y), t)):
        box = met4_box(x, y, track)
        landing = (x - via4_met4_half, track - via4_met4_half, x + via4_met4_half, track + via4_met4_half)
        if all(shapes.clear("met4", *area, met4_space, owner) for shapes in (fixed_shapes, trunk_shapes) for area in (box, landing)):
            return [box, landing]
    return None


def candidates(iterm):
    found = []
    for shape_layer, rect in iterm.getGeometries():
        if shape_layer.getName() != "li1":
            continue
        if rect.dx() < 170 or rect.dy() < 170:
            continue
        low_x, high_x = rect.xMin() + 85, rect.xMax() - 85
        y = snap((rect.yMin() + rect.yMax()) / 2)
        y = min(max(y, rect.yMin() + 85), rect.yMax() - 85)
        centre = (low_x + high_x) // 2
        xs = [x for x in met4_tracks[bisect_left(met4_tracks, low_x):bisect_right(met4_tracks, high_x)]]
        for x in xs:
            found.append((0, abs(x - centre), y, x))
        for x in sorted({snap(centre), snap(low_x + 2), snap(high_x - 2)}):
            if low_x <= x <= high_x:
                found.append((1, abs(x - centre), y, x))
    found.sort()
    return [(x, y) for _, _, y, x in found]


def add_stack(x, y, owner):
    return [trunk_shapes.add(name, *box, owner) for name, *box in stack_boxes(x, y)]


# clock root at the foot of the trunk channel, above the south corridor
rows_at = {}
for row in block.getRows():
    box = row.getBBox()
    rows_at.setdefault(box.yMin(), []).append(row)
site_width = block.getRows()[0].getSite().getWidth()
trunk_x = odb.dbDoubleProperty.find(block, "trunk_x")
spine_low = odb.dbDoubleProperty.find(block, "spine_low")
if trunk_x is None or spine_low is None:
    fail("the floorplan left no trunk_x or spine_low")
trunk_x = int(round(trunk_x.getValue() * block.getDbUnitsPerMicron()))
spine_low = int(round(spine_low.getValue() * block.getDbUnitsPerMicron()))


def row_holding(x1, x2, y):
    for row in rows_at.get(y, []):
        box = row.getBBox()
        if box.xMin() <= x1 and x2 <= box.xMax():
            return row
    return None


moved = {}
clock_port = block.findBTerm("clk")
root_net = clock_port.getNet() if clock_port is not None else None
if root_net is not None and root_net.getName() in trunk and len(loads_of(root_net)) == 1:
    root = loads_of(root_net)[0].getInst()
    south = [inst.getBBox() for inst in macros if inst.getBBox().yMax() <= spine_low]
    left = [box for box in south if box.xMax() <= trunk_x]
    right = [box for box in south if box.xMin() >= trunk_x]
    foot = block.getCoreArea().yMin()
    if left and right:
        foot = min(max(left, key=lambda box: box.xMax()).yMin(), min(right, key=lambda box: box.xMin()).yMin())
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and box.xMin() <= trunk_x <= box.xMax() and box.yMin() <= foot:
            foot = max(foot, box.yMax())
    width = root.getMaster().getWidth()
    core_x = block.getCoreArea().xMin()
    x = core_x + (trunk_x - width // 2 - core_x) // site_width * site_width
    for y in sorted(rows_at):
        row = row_holding(x, x + width, y) if y >= foot else None
        if row is not None:
            before_x, before_y = root.getLocation()
            root.setOrient(row.getOrient())
            root.setLocation(x, y)
            moved[root.getName()] = abs(x - before_x) + abs(y - before_y)
            print(f"trunk: {root.getName()} at ({x / 1000:.2f}, {y / 1000:.2f}), the foot of the trunk channel")
            break
    else:
        fail("no row at the foot of the trunk channel")

# trunk cells, each moved along its row until every trunk pin has a clear stack
occupied = {}
for inst in block.getInsts():
    if inst.isFixed() and not inst.getMaster().isBlock() and inst.getName() not in trunk_cells:
        box = inst.getBBox()
        occupied.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))

stacks = {}
unplaced = []
offsets = {}
for name in sorted(trunk_cells):
    inst = trunk_cells[name]
    if inst.getPlacementStatus() == "FIRM":
        inst.setPlacementStatus("PLACED")
    origin_x, origin_y = inst.getLocation()
    orient = inst.getOrient()
    pins = [iterm for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getNet().getName() in trunk]
    done = False
    height = inst.getMaster().getHeight()
    width = inst.getMaster().getWidth()
    if height not in offsets:
        offsets[height] = sorted((abs(k) * site_width + abs(rows) * height, abs(rows), rows, k)
                                 for rows in range(-12, 13) for k in range(-200, 201))
    for _, _, rows, step in offsets[height]:
        x = origin_x + step * site_width
        y = origin_y + rows * height
        row = row_holding(x, x + width, y)
        if (step or rows) and row is None:
            continue
        if any(low < x + width and high > x for low, high in occupied.get(y, [])):
            continue
        if rows:
            inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        entries = []
        chosen = {}
        for iterm in pins:
            owner = owner_of(iterm.getNet())
            for cx, cy in candidates(iterm):
                path = stack_clear(cx, cy, owner)
                if path is not None:
                    chosen[iterm.getMTerm().getName()] = (cx, cy)
                    entries.extend(add_stack(cx, cy, owner))
                    entries.extend(trunk_shapes.add("met4", *area, owner) for area in path)
                    break
            else:
                break
        if len(chosen) == len(pins):
            for term_name, point in chosen.items():
                stacks[(name, term_name)] = point
            if step or rows:
                moved[name] = moved.get(name, 0) + abs(step) * site_width + abs(rows) * height
            done = True
            break
        for entry in entries:
            trunk_shapes.remove(entry)
    if not done:
        inst.setOrient(orient)
        inst.setLocation(origin_x, origin_y)
        unplaced.append(name)
    box = inst.getBBox()
    occupied.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    inst.setPlacementStatus("LOCKED")
if unplaced:
    fail(f"no clear via stack for the trunk pins of {len(unplaced)} cells: {' '.join(unplaced[:10])}")
print(f"trunk: {len(stacks)} via stacks on {len(trunk_cells)} cells, {len(moved)} cells moved, {time.time() - started:.0f} s")


# clock ports on met4 at the south edge, straight under the first stack or on the nearest clear track
def port_on_met4(bterm, x):
    net = bterm.getNet()
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    half = met4_width // 2
    odb.dbBox_create(pin, layer("met4"), x - half, die.yMin(), x + half, die.yMin() + 2 * met4_width)
    pin.setPlacementStatus("FIRM")
    trunk_shapes.add("met4", x - half, die.yMin(), x + half, die.yMin() + 2 * met4_width, owner_of(net))
    return (x, die.yMin() + met4_width)


port_points = {}
for bterm in sorted(roots, key=lambda b: b.getName()):
    net = bterm.getNet()
    if net.getName() not in trunk:
        continue
    loads = loads_of(net)
    target = None
    if len(loads) == 1 and (loads[0].getInst().getName(), loads[0].getMTerm().getName()) in stacks:
        target = stacks[(loads[0].getInst().getName(), loads[0].getMTerm().getName())][0]
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    current = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    centre = (current[0].xMin() + current[0].xMax()) // 2 if current else trunk_x
    options = ([target] if target is not None else []) + sorted(met4_tracks, key=lambda t: (abs(t - centre), t))[:200]
    for x in options:
        half = met4_width // 2
        box = (x - half, die.yMin(), x + half, die.yMin() + 2 * met4_width)
        if fixed_shapes.clear("met4", *box, met4_space, owner_of(net)) and trunk_shapes.clear("met4", *box, met4_space, owner_of(net)) \
                and escape(x, die.yMin() + met4_width, owner_of(net)) is not None:
            port_points[bterm.getName()] = port_on_met4(bterm, x)
            for area in escape(x, die.yMin() + met4_width, owner_of(net)):
                trunk_shapes.add("met4", *area, owner_of(net))
            print(f"trunk: port {bterm.getName()} from {'/'.join(sorted(layers))} to met4 at x {x / 1000:.2f}")
            break
    else:
        fail(f"no clear met4 place on the south edge for port {bterm.getName()}")


# maze search on met4 columns and met5 tracks
pins_of = {}
for name in trunk_names:
    net = trunk[name]
    pins = []
    for bterm in net.getBTerms():
        if bterm.getName() not in port_points:
            fail(f"port {bterm.getName()} of trunk net {name} has no met4 pin")
        pins.append((bterm.getName(), port_points[bterm.getName()], "port"))
    for iterm in net.getITerms():
        key = (iterm.getInst().getName(), iterm.getMTerm().getName())
        pins.append((f"{key[0]}/{key[1]}", stacks[key], "driver" if iterm.getIoType() == "OUTPUT" else "load"))
    pins_of[name] = pins

columns = sorted(set(met4_tracks) | {point[0] for pins in pins_of.values() for _, point, _ in pins})
column_index = {x: i for i, x in enumerate(columns)}
column_count = len(columns)
via_cost = 10000
track_cost = 30000
static_cache = {}


def static_clear(kind, key, box, layer_name, spacing):
    result = static_cache.get((kind, key))
    if result is None:
        result = fixed_shapes.clear(layer_name, *box, spacing, None)
        static_cache[(kind, key)] = result
    return result


def met5_box(x1, x2, y):
    half = met5_width // 2
    return (min(x1, x2) - half, y - half, max(x1, x2) + half, y + half)


def met4_clear(column, track_a, track_b, owner):
    x = columns[column]
    box = met4_box(x, met5_tracks[track_a], met5_tracks[track_b])
    return static_clear("m4", (column, min(track_a, track_b)), box, "met4", met4_space) \
        and trunk_shapes.clear("met4", *box, met4_space, owner)


def met5_clear(column_a, column_b, track, owner):
    y = met5_tracks[track]
    box = met5_box(columns[column_a], columns[column_b], y)
    return static_clear("m5", (min(column_a, column_b), track), box, "met5", met5_space) \
        and trunk_shapes.clear("met5", *box, met5_space, owner)


def via4_clear(column, track, owner):
    x, y = columns[column], met5_tracks[track]
    low = (x - via4_met4_half, y - via4_met4_half, x + via4_met4_half, y + via4_met4_half)
    high = met5_box(x, x, y)
    return static_clear("m4v", (column, track), low, "met4", met4_space) \
        and static_clear("m5v", (column, track), high, "met5", met5_space) \
        and trunk_shapes.clear("met4", *low, met4_space, owner) and trunk_shapes.clear("met5", *high, met5_space, owner)


def node(layer_bit, column, track):
    return (track * column_count + column) * 2 + layer_bit


def unpack(code):
    layer_bit = code & 1
    rest = code >> 1
    return layer_bit, rest % column_count, rest // column_count


def point_of(code, pin_points):
    if code < 0:
        return pin_points[-code - 1]
    _, column, track = unpack(code)
    return columns[column], met5_tracks[track]


def pin_tracks(y):
    index = bisect_left(met5_tracks, y)
    return [t for t in (index - 1, index) if 0 <= t < len(met5_tracks)]


def route_net(name, pins):
    owner = owner_of(trunk[name])
    pin_points = [point for _, point, _ in pins]
    order = sorted(range(len(pins)), key=lambda i: (pins[i][2] != "driver", pins[i][2] != "port", 0, pins[i][0]))
    first = order[0]
    fx, fy = pin_points[first]
    order = [first] + sorted(order[1:], key=lambda i: (abs(pin_points[i][0] - fx) + abs(pin_points[i][1] - fy), pins[i][0]))
    tree = {-first - 1}
    tree_box = [fx, fy, fx, fy]
    pin_at = {}
    for i, (x, y) in enumerate(pin_points):
        for track in pin_tracks(y):
            pin_at.setdefault(node(0, column_index[x], track), []).append(i)
    paths = []
    failed = []
    used_tracks = set()
    for source in order[1:]:
        if -source - 1 in tree:
            continue
        path = search(source, tree, tree_box, pin_points, pin_at, owner, used_tracks)
        if path is None:
            failed.append(pins[source][0])
            continue
        paths.append(path)
        for code in path:
            tree.add(code)
            if code >= 0 and unpack(code)[0] == 1:
                used_tracks.add(unpack(code)[2])
            x, y = point_of(code, pin_points)
            tree_box[:] = [min(tree_box[0], x), min(tree_box[1], y), max(tree_box[2], x), max(tree_box[3], y)]
        for shape in path_shapes(path, pin_points):
            trunk_shapes.add(*shape, owner)
    return paths, failed


def search(source, tree, tree_box, pin_points, pin_at, owner, used_tracks):
    def estimate(x, y):
        dx = max(tree_box[0] - x, 0, x - tree_box[2])
        dy = max(tree_box[1] - y, 0, y - tree_box[3])
        return dx + dy

    start = -source - 1
    sx, sy = pin_points[source]
    best = {start: 0}
    parent = {start: None}
    heap = [(estimate(sx, sy), 0, 0, start)]
    counter = 0
    expanded = 0
    while heap and expanded < 50000:
        _, negative_cost, _, code = heapq.heappop(heap)
        cost = -negative_cost
        if cost > best.get(code, 1 << 62):
            continue
        expanded += 1
        if code in tree and code != start:
            path = []
            while code is not None:
                path.append(code)
                code = parent[code]
            return path[::-1]
        moves = []
        if code < 0:
            x, y = pin_points[-code - 1]
            column = column_index[x]
            for track in pin_tracks(y):
                box = met4_box(x, y, met5_tracks[track])
                if fixed_shapes.clear("met4", *box, met4_space, owner) and trunk_shapes.clear("met4", *box, met4_space, owner):
                    moves.append((node(0, column, track), abs(met5_tracks[track] - y)))
        else:
            layer_bit, column, track = unpack(code)
            x, y = columns[column], met5_tracks[track]
            if layer_bit == 0:
                for other in (track - 1, track + 1):
                    if 0 <= other < len(met5_tracks) and met4_clear(column, track, other, owner):
                        moves.append((node(0, column, other), abs(met5_tracks[other] - y)))
                # a met5 track of its own costs each net extra, so that its pins share one run
                if via4_clear(column, track, owner):
                    moves.append((node(1, column, track), via_cost + (0 if track in used_tracks else track_cost)))
                for pin in pin_at.get(code, ()):
                    if -pin - 1 in tree:
                        px, py = pin_points[pin]
                        box = met4_box(px, py, y)
                        if fixed_shapes.clear("met4", *box, met4_space, owner) and trunk_shapes.clear("met4", *box, met4_space, owner):
                            moves.append((-pin - 1, abs(py - y)))
            else:
                for other in (column - 1, column + 1):
                    if 0 <= other < column_count and met5_clear(column, other, track, owner):
                        moves.append((node(1, other, track), abs(columns[other] - x)))
                if via4_clear(column, track, owner):
                    moves.append((node(0, column, track), via_cost))
        for target, step in moves:
            total = cost + step
            if total < best.get(target, 1 << 62):
                best[target] = total
                parent[target] = code
                tx, ty = point_of(target, pin_points)
                counter += 1
                heapq.heappush(heap, (total + estimate(tx, ty), -total, counter, target))
    return None


def path_shapes(path, pin_points):
    shapes = []
    for a, b in zip(path, path[1:]):
        ax, ay = point_of(a, pin_points)
        bx, by = point_of(b, pin_points)
        a_layer = 0 if a < 0 else unpack(a)[0]
        b_layer = 0 if b < 0 else unpack(b)[0]
        if a_layer != b_layer:
            shapes.append(("met4", ax - via4_met4_half, ay - via4_met4_half, ax + via4_met4_half, ay + via4_met4_half))
            shapes.append(("met5",) + met5_box(ax, ax, ay))
        elif a_layer == 0:
            shapes.append(("met4",) + met4_box(ax, ay, by))
        else:
            shapes.append(("met5",) + met5_box(ax, bx, ay))
    return shapes


# short nets first, since a wide net can still take a track further away
def span(name):
    xs = [point[0] for _, point, _ in pins_of[name]]
    ys = [point[1] for _, point, _ in pins_of[name]]
    return max(xs) - min(xs) + max(ys) - min(ys)


routes = {}
unreached = []
for name in sorted(trunk_names, key=lambda n: (span(n), n)):
    net_started = time.time()
    paths, failed = route_net(name, pins_of[name])
    routes[name] = paths
    if os.environ.get("TRUNK_VERBOSE"):
        print(f"trunk: {name} {len(pins_of[name])} pins {span(name) / 1000:.0f} um {time.time() - net_started:.1f} s {len(failed)} unreached", flush=True)
    unreached.extend(f"{name} {pin}" for pin in failed)
print(f"trunk: search done, {time.time() - started:.0f} s")


# ordinary fixed wiring of each net
def merge(path, pin_points):
    pieces = []
    for a, b in zip(path, path[1:]):
        ax, ay = point_of(a, pin_points)
        bx, by = point_of(b, pin_points)
        a_layer = 0 if a < 0 else unpack(a)[0]
        b_layer = 0 if b < 0 else unpack(b)[0]
        if a_layer != b_layer:
            pieces.append(("via", ax, ay))
            continue
        kind = "met4" if a_layer == 0 else "met5"
        if pieces and pieces[-1][0] == kind and pieces[-1][3:5] == (ax, ay):
            pieces[-1] = (kind, pieces[-1][1], pieces[-1][2], bx, by)
        else:
            pieces.append((kind, ax, ay, bx, by))
    return pieces


# A net whose search left a pin unreached keeps no wiring of its own and
# goes to the global and detailed routers on met1 to met4 like a leaf net,
# so that the flow completes. It stays in trunk_nets.txt, and the trunk
# report fails on it.
left = sorted({item.split(" ")[0] for item in unreached})
with open(f"{build}/trunk_left.txt", "w") as channel:
    for name in left:
        channel.write(name + "\n")

length = {"met4": 0, "met5": 0}
via_count = {"stack": 0, "via4": 0}
pin_count = 0
for name in trunk_names:
    net = trunk[name]
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if name in left:
        net.setDoNotTouch(True)
        continue
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    pin_points = [point for _, point, _ in pins_of[name]]
    for pin_name, (x, y), kind in pins_of[name]:
        pin_count += 1
        if kind == "port":
            continue
        encoder.newPath(layer("li1"), "FIXED")
        encoder.addPoint(x, y)
        for via in stack_vias:
            encoder.addVia(via)
        via_count["stack"] += 1
    for path in routes[name]:
        for piece in merge(path, pin_points):
            if piece[0] == "via":
                encoder.newPath(layer("met4"), "FIXED", met4_rule)
                encoder.addPoint(piece[1], piece[2])
                encoder.addVia(via4)
                via_count["via4"] += 1
                continue
            kind, x1, y1, x2, y2 = piece
            if (x1, y1) == (x2, y2):
                continue
            encoder.newPath(layer(kind), "FIXED", met4_rule if kind == "met4" else met5_rule)
            encoder.addPoint(x1, y1)
            encoder.addPoint(x2, y2)
            length[kind] += abs(x2 - x1) + abs(y2 - y1)
    encoder.end()
    net.setNonDefaultRule(rule)
    net.setDoNotTouch(True)
for inst in trunk_cells.values():
    inst.setDoNotTouch(True)

with open(f"{build}/trunk_nets.txt", "w") as channel:
    for name in trunk_names:
        channel.write(name + "\n")

# cells moved for the stacks and the root leave overlaps for the placer to clear
if moved:
    design.evalTclString("set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1")
    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")

distances = sorted(moved.values())
print(f"trunk: nets {len(trunk_names)}, pins {pin_count}, via stacks {via_count['stack']}, via4 {via_count['via4']}")
print(f"trunk: met4 {length['met4'] / 1000:.1f} um, met5 {length['met5'] / 1000:.1f} um")
if distances:
    print(f"trunk: {len(distances)} cells moved, median {distances[len(distances) // 2] / 1000:.2f} um, largest {distances[-1] / 1000:.2f} um")
print(f"trunk: {time.time() - started:.0f} s")
for item in unreached:
    print(f"trunk: unreached pin {item}")
print(f"trunk: {len(unreached)} pins unreached, {len(left)} of {len(trunk_names)} nets left to the routers (trunk_left.txt)")
design.evalTclString("save_stage 4_3_trunk")
