import os
import sys

from openroad import Design, Tech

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


# rule
if block.findNonDefaultRule("clock_trunk") is None:
    design.evalTclString(f"source {longlife}/trunk_rule.tcl")
rule = block.findNonDefaultRule("clock_trunk")
met4_rule = rule.getLayerRule(layer("met4"))
met5_rule = rule.getLayerRule(layer("met5"))
for name, layer_rule in (("met4", met4_rule), ("met5", met5_rule)):
    if layer_rule.getWidth() < 2 * layer(name).getWidth() or layer_rule.getSpacing() < 2 * layer(name).getSpacing():
        fail(f"clock_trunk on {name} is narrower than twice the minimum width and spacing")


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


# A diode on a trunk net is no load, so that the list of a rerun on a
# database with the trunk's diodes is the same.
def loads_of(net):
    return [iterm for iterm in net.getITerms()
            if iterm.getIoType() == "INPUT" and "diode" not in iterm.getInst().getMaster().getName()]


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

# The trunk nets keep the double rule and their cells stay locked and kept
# from repair. The trunk route stage wires them alone on met4 and met5, or
# with TRUNK_PREROUTE=0 leaves them to the routers with the other nets.
for name in trunk_names:
    trunk[name].setNonDefaultRule(rule)
    trunk[name].setDoNotTouch(True)

# Clock gates stay open to repair, which buffers their enable nets and
# cannot buffer a net into a dont_touch pin (RSZ-3006).
for inst in trunk_cells.values():
    inst.setPlacementStatus("LOCKED")
    if "sdlclkp" not in inst.getMaster().getName():
        inst.setDoNotTouch(True)
with open(f"{build}/trunk_nets.txt", "w") as channel:
    for name in trunk_names:
        channel.write(name + "\n")
print(f"trunk: {len(trunk_names)} nets and {len(trunk_cells)} cells locked")
design.evalTclString("save_stage 4_3_trunk")
