# PASS-THROUGH ECO, ROUTING STAGE 1 OF 3: CUTS AND SCRATCH DESIGN
# Reads release 1.3's database and the connection stage's database. Every pin that left a net has its old wire cut
# back to the last junction that still serves another pin (ECO_CUT_ODB). Then, in memory only, a scratch design is
# made for the router (ECO_SCRATCH_DEF): every net whose wiring stays is special, its shapes special wires, so the
# router cannot move it; a new net is routed whole, and the pins a kept net gained are routed as a branch net
# with one of its kept pins, the anchor, whose old via is left out of the scratch design.
# Run: openroad -python -exit flow/eco_route_prepare.py
import os
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

BRANCH_PREFIX = "eco_branch_"
start = time.time()
base_db = odb.dbDatabase.create()
odb.read_db(base_db, os.environ["ECO_BASE_ODB"])
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_EDIT_ODB"])
base = base_db.getChip().getBlock()
block = db.getChip().getBlock()


def pins_of(net):
    return {eco_wires.pin_name(iterm): iterm for iterm in net.getITerms()}


def fail(message):
    print("ECO_ROUTE FAIL " + message)
    sys.exit(1)


# CHANGED NETS
changes = []
for net in block.getNets():
    if net.isSpecial():
        continue
    old = base.findNet(net.getName())
    now = pins_of(net)
    before = pins_of(old) if old is not None else {}
    if old is not None and len(net.getBTerms()) != len(old.getBTerms()):
        fail("%s changed its ports" % net.getName())
    if set(now) != set(before):
        changes.append((net, sorted(set(now) - set(before)), sorted(set(before) - set(now)),
                        sorted(set(now) & set(before)), old is None))
for old in base.getNets():
    if block.findNet(old.getName()) is None:
        fail("net %s was removed" % old.getName())
if not changes:
    fail("no net changed")

# CUTS
# A leaving pin's shapes are read from the base database, where it still is on the net.
cut_count = 0
for net, added, left, kept, new in changes:
    line = "ECO_ROUTE net %s: %s, added %s, left %s, kept %d" % (
        net.getName(), "new" if new else "kept", " ".join(added) or "-", " ".join(left) or "-", len(kept))
    print(line)
    if not left:
        continue
    pieces = eco_wires.wire_pieces(net)
    base_pins = pins_of(base.findNet(net.getName()))
    leaving = [(name, eco_wires.pin_rects(base_pins[name])) for name in left]
    kept_pins = [(name, eco_wires.pin_rects(base_pins[name])) for name in kept]
    try:
        removed = eco_wires.cut_stubs(pieces, kept_pins, leaving)
    except eco_wires.EcoError as error:
        fail("%s: %s" % (net.getName(), error))
    for index in sorted(removed):
        print("ECO_ROUTE cut %s %s" % (net.getName(), pieces[index].describe()))
    eco_wires.encode_pieces(net, [piece for index, piece in enumerate(pieces) if index not in removed], append=False)
    cut_count += len(removed)
    print("ECO_ROUTE cut %s: %d of %d pieces removed" % (net.getName(), len(removed), len(pieces)))
odb.write_db(db, os.environ["ECO_CUT_ODB"])
print("ECO_ROUTE cuts written, %d pieces removed, %.0f s" % (cut_count, time.time() - start))

# SCRATCH DESIGN
# Branch nets: the added pins and the kept pin nearest their centre.
routed = set()
anchor_skip = {}
for net, added, left, kept, new in changes:
    if not added:
        continue
    if new or not kept:
        routed.add(net.getName())
        continue
    pins = pins_of(net)
    centre_x = sum(pins[name].getBBox().xCenter() for name in added) / len(added)
    centre_y = sum(pins[name].getBBox().yCenter() for name in added) / len(added)
    anchor = min(kept, key=lambda name: (abs(pins[name].getBBox().xCenter() - centre_x) +
                                         abs(pins[name].getBBox().yCenter() - centre_y), name))
    branch = odb.dbNet_create(block, BRANCH_PREFIX + net.getName())
    anchor_skip[net.getName()] = eco_wires.pin_rects(pins[anchor])
    for name in added + [anchor]:
        pins[name].getInst().setDoNotTouch(False)
        pins[name].disconnect()
        pins[name].connect(branch)
    routed.add(branch.getName())
    print("ECO_ROUTE branch %s: %s, anchor %s" % (branch.getName(), " ".join(added), anchor))

held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    pieces = eco_wires.wire_pieces(net)
    skip = anchor_skip.get(net.getName(), [])
    if pieces:
        swire = odb.dbSWire_create(net, "ROUTED")
        for piece in pieces:
            if skip and eco_wires.overlaps(piece.rects, skip):
                print("ECO_ROUTE scratch leaves out %s of %s at its anchor" % (piece.describe(), net.getName()))
                continue
            if piece.kind == "via":
                odb.dbSBox_create(swire, piece.via, piece.x, piece.y, "NONE")
            else:
                odb.dbSBox_create(swire, piece.layer, *piece.box, "NONE")
            shapes += 1
        odb.dbWire_destroy(net.getWire())
    net.setDoNotTouch(False)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
print("ECO_ROUTE scratch: %d nets held with %d special shapes, %d nets to route: %s" % (
    held, shapes, len(routed), " ".join(sorted(routed))))
with open(os.environ["ECO_ROUTED_NETS"], "w") as out:
    out.write("\n".join(sorted(routed)) + "\n")

# Window for the marker check: the routed nets' pins and 5 um round them.
margin = 5 * block.getDbUnitsPerMicron()
boxes = [iterm.getBBox() for name in routed for iterm in block.findNet(name).getITerms()]
window = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
          max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
with open(os.environ["ECO_WINDOW"], "w") as out:
    out.write("%d %d %d %d\n" % window)
print("ECO_ROUTE window %.2f %.2f %.2f %.2f um" % tuple(value / block.getDbUnitsPerMicron() for value in window))
odb.write_def(block, os.environ["ECO_SCRATCH_DEF"])
print("ECO_ROUTE scratch written, %.0f s" % (time.time() - start))
