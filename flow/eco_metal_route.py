"""Route the nets of a metal-only change with every other wire held, from the patched DEF.

Run in openroad -python. Every routed net that the change did not touch becomes special, its wires
and vias copied as special wires, so that the router takes them as fixed shapes and moves none of
them. The touched nets are then routed on the layers ECO_LAYERS names, and the result is written
as a DEF, whose touched nets flow/eco_metal_splice.py puts back into the patched DEF.
"""

import os
import sys

import odb
from openroad import Design, Tech

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
tech = Tech()
for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef"):
    tech.readLef(os.path.join(lef_dir, name))
design = Design(tech)
design.readDef(os.environ["ECO_PATCHED_DEF"])
block = design.getBlock()
with open(os.environ["ECO_NETS"]) as listing:
    touched = {line.strip() for line in listing if line.strip()}


def hold(net):
    """The net's wires and vias become special wiring; returns the count of shapes."""
    wire = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox.create(swire, via, item.point.getX(), item.point.getY(), "NONE")
            else:
                odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
            count += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    return count


def top_level(net):
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    level = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            layer = shape.getTechVia().getTopLayer() if shape.isVia() and shape.getTechVia() else shape.getTechLayer()
            if layer is not None:
                level = max(level, layer.getRoutingLevel())
    return level


# BRANCHES
# A net that only gained loads keeps its wires. Where they reach above the top layer of the change,
# they are held, and a branch net from the driver to the new loads is routed beside them; the splice
# adds the branch's wires to the net. Otherwise the net is routed again as a whole.
top = block.getDb().getTech().findLayer(os.environ.get("ECO_LAYERS", "M2 M5").split()[1]).getRoutingLevel()
branches = []
with open(os.environ["ECO_BRANCHES"]) as listing:
    for line in listing:
        words = line.split()
        if not words:
            continue
        net = block.findNet(words[0])
        if top_level(net) <= top:
            odb.dbWire.destroy(net.getWire())
            continue
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(driver) != 1:
            sys.exit(f"eco_metal_route: net {words[0]} has {len(driver)} drivers")
        hold(net)
        branch = odb.dbNet.create(block, words[0] + "_eco_branch")
        branch.setSigType("SIGNAL")
        moved = driver + [block.findInst(words[i]).findITerm(words[i + 1]) for i in range(1, len(words), 2)]
        for iterm in moved:
            iterm.disconnect()
            iterm.connect(branch)
        branches.append((words[0], branch.getName()))
with open(os.environ["ECO_BRANCH_OUT"], "w") as out:
    for net, branch in branches:
        out.write(f"{net} {branch}\n")
print(f"ECO ROUTE: {len(branches)} nets keep their upper wires and get a branch: {[net for net, _ in branches]}")

# HELD WIRES
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in touched or net.isSpecial() or net.getWire() is None:
        continue
    shapes += hold(net)
    held += 1
print(f"ECO ROUTE: {held} nets held as special wiring ({shapes} shapes), {len(touched)} nets to route")

# ROUTE
layers = os.environ.get("ECO_LAYERS", "M2 M5").split()
threads = os.environ.get("ECO_THREADS", "8")
for command in (f"set_thread_count {threads}",
                f"set_routing_layers -signal {layers[0]}-{layers[1]}",
                "global_route -verbose",
                "detailed_route -verbose 1"):
    print(f"ECO ROUTE: {command}")
    design.evalTclString(command)
design.evalTclString(f"write_def {os.environ['ECO_ROUTED_DEF']}")
print("ECO ROUTE: done")
