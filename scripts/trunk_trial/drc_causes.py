import collections
import os
import re
import statistics
import sys

import odb

build = sys.argv[1]
cut = [round(float(v) * 1000) for v in os.environ.get("TRUNK_FREE_MET5", "0 0 0 0").split()]
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(build, "4_4_trunk_routed.odb"))
block = database.getChip().getBlock()
names = open(os.path.join(build, "trunk_nets.txt")).read().split()


def plain(name):
    return name.replace("\\", "")


def near(box, marker, distance):
    return (box[0] < marker[2] + distance and box[2] > marker[0] - distance
            and box[1] < marker[3] + distance and box[3] > marker[1] - distance)


# markers of the detailed router's report
markers = []
for line in open(os.path.join(build, "trunk_drc.rpt")):
    found = re.match(r"\s*violation type: (.*)", line)
    if found:
        markers.append({"type": found.group(1).strip(), "sources": []})
        continue
    found = re.match(r"\s*srcs: (.*)", line)
    if found:
        markers[-1]["sources"] = [plain(s.partition(":")[2]) for s in found.group(1).split()]
        continue
    found = re.match(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
    if found:
        markers[-1]["box"] = [round(float(found.group(i)) * 1000) for i in range(1, 5)]
        markers[-1]["layer"] = found.group(5)

# trunk pins, met5 shapes and the via3 of every stack
shapes = collections.defaultdict(list)
pins = collections.defaultdict(list)
segments = collections.Counter()
stacks = collections.defaultdict(list)
for name in names:
    net = block.findNet(name)
    for iterm in net.getITerms():
        box = iterm.getBBox()
        pins[plain(name)].append((iterm.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    wire = net.getWire()
    if not wire:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() == "met3":
                    stacks[plain(name)].append(((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))
                if via.getBottomLayer().getName() == "met4":
                    shapes[(plain(name), "met5")].append(("via4", box))
                continue
            layer = shape.getTechLayer().getName()
            segments[layer] += 1
            if layer != "met5":
                continue
            across = box[2] - box[0] > box[3] - box[1]
            shapes[(plain(name), layer)].append(("wire" if across else "jog", box))

# power shapes on met5, straps and the met5 pads of the grid's vias
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer and layer.getName() == "met5":
                        shapes[(net.getName(), "met5")].append(("grid via", (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())))
            elif box.getTechLayer().getName() == "met5":
                shapes[(net.getName(), "met5")].append(("strap", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

print("trunk wire segments by layer:", ", ".join(f"{layer} {segments[layer]}" for layer in ("met1", "met2", "met3", "met4", "met5")))

# met5 markers by the shapes they touch
table = collections.Counter()
for marker in markers:
    if marker.get("layer") != "met5":
        continue
    box = marker["box"]
    kinds = {}
    for source in marker["sources"]:
        kinds[source] = set(kind for kind, shape in shapes.get((source, "met5"), []) if near(shape, box, 5))
    power = [s for s in marker["sources"] if s in ("VPWR", "VGND")]
    inside = near(cut, box, 0)
    if power:
        cause = "power strap" if "strap" in kinds[power[0]] else "grid via pad, no strap"
    elif len(marker["sources"]) == 1:
        cause = "one trunk net"
    else:
        touched = set().union(*kinds.values())
        if "jog" in touched:
            cause = "trunk and trunk, vertical met5 jog"
        elif "via4" in touched:
            cause = "trunk and trunk, via4 pad"
        elif min(box[2] - box[0], box[3] - box[1]) == 200:
            cause = "trunk and trunk, wires on adjacent tracks"
        else:
            cause = "trunk and trunk, other"
    table[(marker["type"], cause, "inside the strap cut" if inside else "outside")] += 1
for (kind, cause, where), count in sorted(table.items()):
    print(f"met5 {kind:14s} {count:5d}  {cause}, {where}")


# met4 shorts by the trunk pins next to them
def nearest(net, box):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return min(pins[net], key=lambda pin: max(abs(pin[1] - x), abs(pin[2] - y)), default=None)


def reach(pin, box):
    return max(abs(pin[1] - (box[0] + box[2]) / 2), abs(pin[2] - (box[1] + box[3]) / 2))


table = collections.Counter()
pairs = []
for marker in markers:
    if marker.get("layer") != "met4" or marker["type"] != "Short":
        continue
    box = marker["box"]
    trunk = [s for s in marker["sources"] if s in pins]
    if any(s in ("VPWR", "VGND") for s in marker["sources"]):
        close = trunk and reach(nearest(trunk[0], box), box) < 3000
        table["power strap and a trunk pin within 3 um" if close else "power strap, no trunk pin within 3 um"] += 1
        continue
    if len(trunk) != 2:
        table["other"] += 1
        continue
    first, second = nearest(trunk[0], box), nearest(trunk[1], box)
    close = [pin for pin in (first, second) if reach(pin, box) < 3000]
    if len(close) == 2:
        table["two trunk pins within 3 um"] += 1
        pairs.append((abs(first[1] - second[1]), abs(first[2] - second[2]), first[0], second[0]))
    elif close:
        table["one trunk pin within 3 um"] += 1
    else:
        table["no trunk pin within 3 um"] += 1
for cause, count in table.most_common():
    print(f"met4 Short          {count:5d}  {cause}")
if pairs:
    print("met4 pin pairs at shorts: %d, median dx %.2f um, median dy %.2f um, dx under 1.2 um %d"
          % (len(pairs), statistics.median(p[0] for p in pairs) / 1000,
             statistics.median(p[1] for p in pairs) / 1000, sum(1 for p in pairs if p[0] < 1200)))
    for pair in collections.Counter((p[2].rsplit("/", 1)[-1], p[3].rsplit("/", 1)[-1], p[0], p[1]) for p in pairs).most_common(5):
        print("met4 pin pair", pair)


# Stacks as the router placed them: the met4 footprint of each pin's via3
# (its landing and the wire of the rule) against other nets' stacks within
# three rows and against the met4 straps.
rule = block.findNonDefaultRule("clock_trunk").getLayerRule(database.getTech().findLayer("met4"))
half = rule.getWidth() // 2
spacing = rule.getSpacing()
window = 3 * 2720
straps = []
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "met4":
                    straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
placed = []
for name, points in stacks.items():
    for x, y in points:
        if any(abs(x - pin[1]) < 1500 and abs(y - pin[2]) < 1500 for pin in pins[name]):
            placed.append((name, x, y))
by_row = collections.defaultdict(list)
for stack in placed:
    by_row[stack[2] // window].append(stack)
crowded = 0
on_strap = 0
for name, x, y in placed:
    row = y // window
    others = by_row[row - 1] + by_row[row] + by_row[row + 1]
    if any(other[0] != name and abs(other[2] - y) < window and abs(other[1] - x) < 2 * half + spacing for other in others):
        crowded += 1
    if any(s[1] - window < y < s[3] + window and x + half > s[0] - spacing and x - half < s[2] + spacing for s in straps):
        on_strap += 1
print(f"stacks at trunk pins {len(placed)}: within the rule's spacing of another net's stack {crowded}, of a met4 strap {on_strap}")
