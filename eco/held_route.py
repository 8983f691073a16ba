"""Held-wire route of the nets that an ECO left without wires"""

import os
import sys
import time

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_shapes  # noqa: E402

NEEDED = ("FTM_ODB_IN", "FTM_ODB_OUT", "FTM_TECH_LEF", "FTM_LEFS", "FTM_WORK", "FTM_REPORT", "FTM_THREADS")
START = time.time()


def fail(text):
    raise SystemExit("held_route: " + text)


def report(text):
    with open(os.environ["FTM_REPORT"], "a") as handle:
        handle.write(text + "\n")
    print("held_route: " + text, flush=True)


def signal_nets(block):
    for net in block.getNets():
        if net.isSpecial() or str(net.getSigType()) in ("POWER", "GROUND"):
            continue
        yield net


def terminals(net):
    return len(net.getITerms()) + len(net.getBTerms())


for name in NEEDED:
    if not os.environ.get(name):
        fail("%s is not set" % name)
for path in [os.environ["FTM_ODB_IN"], os.environ["FTM_TECH_LEF"]] + os.environ["FTM_LEFS"].split():
    if not os.path.isfile(path):
        fail("%s can't be read" % path)
work = os.environ["FTM_WORK"]
os.makedirs(work, exist_ok=True)
threads = int(os.environ["FTM_THREADS"])

# the patched database
main = odb.dbDatabase.create()
odb.read_db(main, os.environ["FTM_ODB_IN"])
main_block = main.getChip().getBlock()
# A metal-only fix keeps fill, which the scratch session holds with the other cells.
if os.environ.get("FTM_FILL_KEPT") != "1":
    for inst in main_block.getInsts():
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            fail("the database holds fill or decap (%s), which only a metal-only fix keeps" % inst.getName())
top_layer = os.environ.get("FTM_TOP_LAYER", "M7")

routed = sorted(net.getName() for net in signal_nets(main_block)
                if net.getWire() is None and terminals(net) > 1)
if not routed:
    report("no net without wires, so the router did not run")
    odb.write_db(main, os.environ["FTM_ODB_OUT"])
    sys.exit(0)
report("%d nets without wires to route, every other net held" % len(routed))

# scratch session from the DEF
# The held nets become special nets whose shapes are their own wires, so that the router neither
# moves nor reroutes them. Their non-default rules stay on, and the rerouted nets keep theirs.
scratch_def = os.path.join(work, "scratch.def")
odb.write_def(main_block, scratch_def)

tech = openroad.Tech()
tech.readLef(os.environ["FTM_TECH_LEF"])
for lef in os.environ["FTM_LEFS"].split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(scratch_def)
block = design.getBlock()

# legal places, the spares' and the repair's included
design.evalTclString("check_placement -verbose")

held = 0
held_shapes = 0
for net in list(signal_nets(block)):
    wire = net.getWire()
    if net.getName() in routed:
        if wire is not None:
            fail("%s has wires in the DEF but none in the database" % net.getName())
        continue
    if wire is None:
        if terminals(net) > 1:
            fail("%s has %d pins and no wires in the DEF" % (net.getName(), terminals(net)))
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    for shape in wire_shapes.shapes(wire):
        if isinstance(shape[0], str):
            layer = tech.getDB().getTech().findLayer(shape[0])
            odb.dbSBox.create(special, layer, *shape[1:], "NONE")
        else:
            odb.dbSBox.create(special, shape[0], shape[1], shape[2], "NONE")
        held_shapes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
report("%d nets held as special wiring (%d shapes)" % (held, held_shapes))

# route
drc_report = os.path.join(work, "route_drc.rpt")
design.evalTclString("set_thread_count %d" % threads)
design.evalTclString("set_routing_layers -signal M2-%s -clock M4-%s" % (top_layer, top_layer))
design.evalTclString("set_global_routing_layer_adjustment M2-%s 0.25" % top_layer)

design.evalTclString("global_route -verbose")
report("global route done at %.1f min" % ((time.time() - START) / 60))
limit = " -top_routing_layer %s" % top_layer if top_layer != "M7" else ""
# A marker that twenty iterations leave lies against a held wire, and more iterations never
# cleared one in the trials.
design.evalTclString("detailed_route -output_drc %s -or_seed 42 -droute_end_iter 20 -verbose 1%s" % (drc_report, limit))
markers = int(design.evalTclString("drt::detailed_route_num_drvs") or 0)
report("detailed route done at %.1f min, %d DRC markers" % ((time.time() - START) / 60, markers))

unrouted = [name for name in routed if block.findNet(name).getWire() is None]
odb.write_db(design.getDb(), os.path.join(work, "scratch_routed.odb"))
if markers or unrouted:
    fail("the route left %d DRC markers and %d nets without wires (%s)" % (markers, len(unrouted), " ".join(unrouted[:10])))

# splice
# Each routed net's wire is encoded again in the patched database, op by op, with layers, vias
# and pins looked up by name.
D = odb.dbWireDecoder


def block_via(source, target_block):
    """The router's generated vias are made again in the patched database, from their rule."""
    via = target_block.findVia(source.getName())
    if via is not None:
        return via
    if not source.hasParams():
        fail("block via %s has no generate parameters to copy" % source.getName())
    via = odb.dbVia.create(target_block, source.getName())
    rule = source.getViaGenerateRule()
    if rule is not None:
        via.setViaGenerateRule(target_block.getTech().findViaGenerateRule(rule.getName()))
    via.setViaParams(source.getViaParams())
    return via


def copy_wire(source, target_net):
    target_block = target_net.getBlock()
    target_tech = target_block.getTech()
    target = odb.dbWire.create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    decoder = D()
    decoder.begin(source)
    junctions = {}
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = target_tech.findLayer(decoder.getLayer().getName())
            wire_type = decoder.getWireType()
            if decoder.peek() == D.RULE:
                decoder.next()
                source_rule = decoder.getRule()
                rule = target_block.findNonDefaultRule(source_rule.getNonDefaultRule().getName()).getLayerRule(layer)
                if op == D.PATH:
                    encoder.newPath(layer, wire_type, rule)
                elif op == D.JUNCTION:
                    encoder.newPath(junctions[decoder.getJunctionValue()], wire_type, rule)
                else:
                    fail("%s: a short or virtual wire with a rule" % target_net.getName())
            elif op == D.PATH:
                encoder.newPath(layer, wire_type)
            elif op == D.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], wire_type)
            elif op == D.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, wire_type)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, wire_type)
        elif op == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == D.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == D.VIA:
            via = block_via(decoder.getVia(), target_block)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == D.RECT:
            encoder.addRect(*wire_shapes.rectangle(source, decoder))
        elif op == D.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == D.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif op == D.RULE:
            fail("%s: a rule outside the start of a path" % target_net.getName())
        else:
            fail("%s: opcode %d can't be copied" % (target_net.getName(), op))
    encoder.end()
    if wire_shapes.codes(target) != wire_shapes.codes(source):
        fail("%s: the spliced wire differs from the routed one" % target_net.getName())


for name in routed:
    copy_wire(block.findNet(name).getWire(), main_block.findNet(name))
odb.write_db(main, os.environ["FTM_ODB_OUT"])
report("%d routed nets spliced into the patched database at %.1f min" % (len(routed), (time.time() - START) / 60))
