import json
import os
import sys

import odb

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef"]

spec = json.load(open(sys.argv[1]))
database = odb.dbDatabase.create()
for name in LEFS:
    odb.read_lef(database, os.path.join(KIT, name))
tech = database.getTech()
micron = tech.getDbUnitsPerMicron()


def dbu(value):
    return int(round(value * micron))


def master(name):
    found = database.findMaster(name)
    if found is None:
        raise SystemExit("no master %s" % name)
    return found


block = odb.dbBlock.create(odb.dbChip.create(database, tech), "top")
block.setDieArea(odb.Rect(*[dbu(value) for value in spec["die"]]))

# rows over the core
site = master("INVx1_ASAP7_75t_L").getSite()
x0, y0, x1, y1 = [dbu(value) for value in spec["core"]]
for row in range((y1 - y0) // site.getHeight()):
    odb.dbRow.create(block, "row%d" % row, site, x0, y0 + row * site.getHeight(),
                     "R0" if row % 2 == 0 else "MX", "HORIZONTAL", (x1 - x0) // site.getWidth(), site.getWidth())
block.setCoreArea(odb.Rect(x0, y0, x1, y1))

# cells and macros
count = 0
for name, number in spec.get("cells", {}).items():
    for _ in range(number):
        odb.dbInst.create(block, master(name), "cell%d" % count)
        count += 1
target = spec.get("utilization")
if target:
    core = block.getCoreArea()
    used = sum(inst.getMaster().getArea() for inst in block.getInsts()
               if not inst.getMaster().getType().startswith(("CORE_WELLTAP", "CORE_SPACER")))
    filler = master(target["master"])
    for _ in range(round((target["value"] * core.area() - used) / filler.getArea())):
        odb.dbInst.create(block, filler, "cell%d" % count)
        count += 1

# supply straps, VDD and VSS half a pitch apart
nets = {}
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    net = odb.dbNet.create(block, name)
    net.setSpecial()
    net.setSigType(kind)
    nets[name] = odb.dbSWire.create(net, "ROUTED")
core = block.getCoreArea()
for strap in spec.get("straps", []):
    layer = tech.findLayer(strap["layer"])
    horizontal = layer.getDirection() == "HORIZONTAL"
    low, high = (core.yMin(), core.yMax()) if horizontal else (core.xMin(), core.xMax())
    position = low + dbu(strap["offset"])
    index = 0
    while position + dbu(strap["width"]) <= high:
        swire = nets["VDD" if index % 2 == 0 else "VSS"]
        start, end = position, position + dbu(strap["width"])
        if horizontal:
            odb.dbSBox.create(swire, layer, core.xMin(), start, core.xMax(), end, "STRIPE")
        else:
            odb.dbSBox.create(swire, layer, start, core.yMin(), end, core.yMax(), "STRIPE")
        position += dbu(strap["pitch"] / 2)
        index += 1

# signal wires
for number, wire in enumerate(spec.get("wires", [])):
    net = odb.dbNet.create(block, "signal%d" % number)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(tech.findLayer(wire["layer"]), "ROUTED")
    encoder.addPoint(*[dbu(value) for value in wire["from"]])
    encoder.addPoint(*[dbu(value) for value in wire["to"]])
    encoder.end()

odb.write_db(database, spec["out"])
sys.stdout.flush()
os._exit(0)
