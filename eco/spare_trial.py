"""A metal-only trial: one spare buffer into a control register's D net, fill kept"""

import os
import sys

import odb


def fail(text):
    raise SystemExit("spare_trial: " + text)


def report(text):
    with open(os.environ["FTM_REPORT"], "a") as handle:
        handle.write(text + "\n")
    print("spare_trial: " + text, flush=True)


for name in ("FTM_ODB_IN", "FTM_ODB_OUT", "FTM_REPORT", "FTM_PREFIX"):
    if not os.environ.get(name):
        fail("%s is not set" % name)
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FTM_ODB_IN"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

fill = sum(inst.getMaster().getName().startswith(("FILLER", "DECAP")) for inst in block.getInsts())
if not fill:
    fail("the database holds no fill, so it is not a final database")

# the control register
# The register of the named unit whose D net has one load and a logic driver, nearest a spare
# buffer, takes the buffer in front of its D pin.
buffers = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and "_buf4_" in inst.getName()]
if not buffers:
    fail("no spare buffer in the database")
best = None
for inst in block.getInsts():
    if not inst.getName().startswith(os.environ["FTM_PREFIX"]) or not inst.getMaster().isSequential():
        continue
    pin = inst.findITerm("D")
    net = pin.getNet() if pin is not None else None
    if net is None or len(net.getITerms()) != 2 or net.getBTerms():
        continue
    driver = net.getFirstOutput()
    if driver is None or driver.getInst().getMaster().isSequential():
        continue
    x, y = inst.getLocation()
    for spare in buffers:
        sx, sy = spare.getLocation()
        distance = abs(sx - x) + abs(sy - y)
        if best is None or distance < best[0]:
            best = (distance, inst, spare, net)
if best is None:
    fail("no register of %s with a single-load D net" % os.environ["FTM_PREFIX"])
distance, register, spare, net = best

# the metal change
spare_input = spare.findITerm("A")
tie = spare_input.getNet()
spare_input.disconnect()
spare_input.connect(net)
load = register.findITerm("D")
load.disconnect()
output = odb.dbNet.create(block, "spare_trial_net")
spare.findITerm("Y").connect(output)
load.connect(output)
for changed in (net, tie):
    if changed.getWire() is not None:
        odb.dbWire.destroy(changed.getWire())

report("%s/D now takes %s through %s, %.1f um away; %s and %s lose their wires, %s is new" % (
    register.getName(), net.getName(), spare.getName(), distance / units, net.getName(), tie.getName(), output.getName()))
odb.write_db(db, os.environ["FTM_ODB_OUT"])
