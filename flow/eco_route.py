# ==============================================================================
# eco_route.py
# Held route of the counter clear fix's nets
# ==============================================================================

# openroad -python flow/eco_route.py with TGEN_ECO_DEF (DEF of the patched
# database), TGEN_ECO_PATCH (the patched database), TGEN_ECO_NETS,
# TGEN_ECO_OUTPUT (6_1_fill.odb of the fix), TGEN_ECO_REPORT and
# TGEN_ECO_WORK. The incremental router moves neighbouring wires and clock
# trunks whatever their wire type, so the fix is routed in a session read
# from DEF in which every other net is special, and only the new wires are
# copied back into the patched database.

import collections
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
kit = os.path.join(env["FLOW_HOME"], "platforms", "ihp-sg13g2")
work = env["TGEN_ECO_WORK"]
os.makedirs(work, exist_ok=True)


def fail(text):
    print(f"eco_route: {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Scratch session from DEF
# ------------------------------------------------------------------------------

tech = Tech()
for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"):
    tech.readLef(os.path.join(kit, "lef", lef))
design = Design(tech)
design.readDef(env["TGEN_ECO_DEF"])
block = design.getBlock()

with open(env["TGEN_ECO_NETS"]) as handle:
    patch = [line.split()[0] for line in handle if line.strip()]
for name in patch:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in the DEF")
    if net.getWire() is not None:
        fail(f"net {name} still has wires")

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

def routing_statements(path):
    """Routing of every net in a DEF's NETS section, by net name."""
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    statements = {}
    for entry in section.split("\n    - ")[1:]:
        body = entry.split(";")[0]
        if "+ ROUTED" in body:
            statements[entry.split()[0].replace("\\", "")] = body.split("+ ROUTED", 1)[1]
    return statements


def patches(routing):
    """Patch rectangles (RECT) of one net's routing, as layer and box."""
    found = []
    for path in routing.split("NEW"):
        tokens = path.replace("(", " ( ").replace(")", " ) ").split()
        if "RECT" not in tokens:
            continue
        layer = tokens[0]
        x, y = int(tokens[2]), int(tokens[3])
        start = tokens.index("RECT") + 2
        dx1, dy1, dx2, dy2 = [int(value) for value in tokens[start:start + 4]]
        found.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return found


# Each wire segment, via and patch of every other net becomes a special wire
# of the same shape, so the router treats it as fixed metal of that net. The
# path iterator leaves out patch rectangles, so those are read from the DEF.
base_routing = routing_statements(env["TGEN_ECO_DEF"])
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in patch or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            fail(f"net {net.getName()} of the base has no wires")
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                origin = via.getBBox()
                box = shape.getBox()
                odb.dbSBox_create(swire, via, box.xMin() - origin.xMin(), box.yMin() - origin.yMin(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(base_routing.get(net.getName(), "")):
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"eco_route: {held} nets held as special wires ({shapes} shapes)")

# ------------------------------------------------------------------------------
# Keep-out blockage
# ------------------------------------------------------------------------------

# The final DEF is written after the flow deletes routing obstructions, so
# the keep-out square is taken from the patched database.
patched = odb.dbDatabase.create()
odb.read_db(patched, env["TGEN_ECO_PATCH"])
patched_block = patched.getChip().getBlock()
present = {(o.getBBox().getTechLayer().getName(), o.getBBox().xMin(), o.getBBox().yMin(),
            o.getBBox().xMax(), o.getBBox().yMax()) for o in block.getObstructions()}
restored = 0
for obstruction in patched_block.getObstructions():
    box = obstruction.getBBox()
    layer = box.getTechLayer()
    if layer is None:
        continue
    key = (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if key in present:
        continue
    odb.dbObstruction_create(block, tech.getDB().getTech().findLayer(layer.getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    restored += 1
print(f"eco_route: {restored} routing obstructions restored, {len(present)} present in the DEF")
if restored + len(present) == 0:
    fail("no routing obstruction over the keep-out")

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

design.evalTclString("set_routing_layers -signal Metal2-Metal5")
design.evalTclString("set_global_routing_layer_adjustment Metal2 0.65")
design.evalTclString("set_global_routing_layer_adjustment Metal3 0.5")
design.evalTclString("set_global_routing_layer_adjustment Metal4-Metal5 0.15")
design.evalTclString(f"global_route -congestion_report_file {work}/eco_congestion.rpt -verbose")

drc_report = os.path.join(work, "eco_route_drc.rpt")
design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
with open(drc_report) if os.path.exists(drc_report) else open(os.devnull) as handle:
    markers = sum(1 for line in handle if line.startswith("violation type"))
print(f"eco_route: {markers} routing violations after detailed routing")
if markers:
    fail(f"routing violations, see {drc_report}")

antenna_report = os.path.join(work, "eco_antenna.rpt")
design.evalTclString(f"set ::eco_antennas [check_antennas -report_file {antenna_report}]")
antennas = int(design.evalTclString("set ::eco_antennas") or 0)
print(f"eco_route: {antennas} antenna violations")
if antennas:
    fail(f"antenna violations, see {antenna_report}")

for name in patch:
    if block.findNet(name).getWire() is None:
        fail(f"net {name} was not routed")

# ------------------------------------------------------------------------------
# Wires back into the patched database
# ------------------------------------------------------------------------------

# The wires travel as DEF routing statements, which the database's own DEF
# reader turns into wire paths in the same way. The wire decoder cannot hand
# over a patch rectangle in this build.
routed_def = os.path.join(work, "routed.def")
design.evalTclString(f"write_def {routed_def}")
statements = routing_statements(routed_def)
for name in patch:
    if name not in statements:
        fail(f"net {name} has no routing in {routed_def}")

def wire_layers(wire):
    layers = collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                layers["via " + (shape.getTechVia() or shape.getVia()).getName()] += 1
            else:
                layers[shape.getTechLayer().getName()] += shape.getLength()
    return layers


patched_tech = patched.getTech()
lengths = collections.OrderedDict()
for name in patch:
    source = block.findNet(name).getWire()
    target_net = patched_block.findNet(name)
    if target_net.getWire() is not None:
        fail(f"net {name} of the patched database has wires")
    target = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    tokens = statements[name].replace("(", " ( ").replace(")", " ) ").split()
    index = 0
    x = y = None
    vias = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or index == 0:
            layer_name = tokens[index + 1] if token == "NEW" else token
            layer = patched_tech.findLayer(layer_name)
            if layer is None:
                fail(f"net {name}: layer {layer_name} unknown")
            encoder.newPath(layer, "ROUTED")
            index += 2 if token == "NEW" else 1
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            elif len(values) == 2:
                encoder.addPoint(x, y)
            else:
                fail(f"net {name}: point {' '.join(values)} not read")
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            encoder.addRect(*[int(value) for value in tokens[index + 2:close]])
            index = close + 1
        else:
            via = patched_tech.findVia(token)
            if via is not None:
                encoder.addTechVia(via)
            else:
                via = patched_block.findVia(token)
                if via is None:
                    fail(f"net {name}: {token} is neither a via nor a routing keyword")
                encoder.addVia(via)
            vias += 1
            index += 1
    encoder.end()

    layers = wire_layers(target)
    if layers != wire_layers(source):
        fail(f"net {name}: copied wire differs from the routed one")
    lengths[name] = (sum(layers.values()), layers, vias)

odb.write_db(patched, env["TGEN_ECO_OUTPUT"])

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

units = patched_block.getDbUnitsPerMicron()
with open(env["TGEN_ECO_REPORT"], "w") as handle:
    handle.write(f"{'Net':<28} {'Length (um)':>11}  {'Vias':>4}  Layers (um)\n")
    for name, (length, layers, vias) in lengths.items():
        length = sum(amount for layer, amount in layers.items() if not layer.startswith("via "))
        per_layer = ", ".join(f"{layer} {amount / units:.1f}" for layer, amount in sorted(layers.items())
                              if not layer.startswith("via "))
        handle.write(f"{name:<28} {length / units:>11.1f}  {vias:>4}  {per_layer}\n")
    handle.write(f"{len(lengths)} nets routed, {held} nets held\n")
print(open(env["TGEN_ECO_REPORT"]).read(), end="")
print(f"eco_route: wrote {env['TGEN_ECO_OUTPUT']}")
