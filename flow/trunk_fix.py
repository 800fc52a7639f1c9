import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_wires import fix_wire

build = os.environ["FLOW_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/4_4_trunk_routed.odb")
block = design.getBlock()
names = open(f"{build}/trunk_nets.txt").read().split()

fixed = 0
for name in names:
    net = block.findNet(name)
    if net.getWire() is None:
        sys.exit(f"trunk: {name} has no wiring to fix")
    fix_wire(net)
    fixed += 1
diodes = sum(1 for name in names for iterm in block.findNet(name).getITerms()
             if "diode" in iterm.getInst().getMaster().getName())
with open(f"{build}/trunk_diodes.txt", "w") as channel:
    channel.write(f"{diodes}\n")
print(f"trunk: wiring of {fixed} nets fixed, {diodes} diodes on trunk nets")
design.writeDb(f"{build}/4_4_trunk.odb")
