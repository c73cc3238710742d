# PASS-THROUGH ECO, ROUTING STAGE 3 OF 3: SPLICE
# Copies the routed wires of the scratch design into the cut database: a new net's wire as it is, a branch net's
# wire after the wire of the net it belongs to, a freed net's wire in place of its old one. Then every net whose pins
# changed, and every freed net, must join all its pins in one piece of metal and touch no pin it left, and every new
# piece must lie on M1 to M5; the stage fails otherwise.
# Run: openroad -python -exit flow/eco_route_splice.py
import os
import sys
import time

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

BRANCH_PREFIX = "eco_branch_"
ECO_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
start = time.time()
base_db = odb.dbDatabase.create()
odb.read_db(base_db, os.environ["ECO_BASE_ODB"])
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ECO_CUT_ODB"])
scratch_db = odb.dbDatabase.create()
odb.read_db(scratch_db, os.environ["ECO_SCRATCH_ODB"])
base = base_db.getChip().getBlock()
block = db.getChip().getBlock()
scratch = scratch_db.getChip().getBlock()
failures = []


def pins_of(net):
    return {eco_wires.pin_name(iterm): iterm for iterm in net.getITerms()}


# SPLICE
with open(os.environ["ECO_ROUTED_NETS"]) as names:
    routed = names.read().split()
dbu = db.getTech().getDbUnitsPerMicron()
with open(os.environ["ECO_WINDOW"]) as text:
    window = tuple(int(value) for value in text.read().split())
for name in routed:
    source = scratch.findNet(name)
    target = block.findNet(name[len(BRANCH_PREFIX):] if name.startswith(BRANCH_PREFIX) else name)
    if source is None or target is None:
        sys.exit("ECO_ROUTE FAIL %s: no such net in the scratch or the cut database" % name)
    pieces = eco_wires.wire_pieces(source)
    if not pieces:
        failures.append("%s has no wire in the scratch design" % name)
        continue
    layers = {layer for piece in pieces for layer, _ in piece.rects}
    outside = [piece.describe() for piece in pieces
               if not all(eco_wires.touch(box, window) for _, box in piece.rects + piece.cuts)]
    if outside:
        failures.append("%s leaves the marker check's window: %s" % (name, " ".join(outside[:3])))
    if layers - ECO_LAYERS:
        failures.append("%s is routed on %s" % (name, " ".join(sorted(layers - ECO_LAYERS))))
    length = {}
    for piece in pieces:
        if piece.kind == "seg":
            x1, y1, x2, y2 = piece.box
            length[piece.layer.getName()] = length.get(piece.layer.getName(), 0) + max(x2 - x1, y2 - y1)
    vias = sum(1 for piece in pieces if piece.kind == "via")
    # A branch's via whose cut overlaps a via of the net it joins (mostly the anchor's via, left out of the scratch
    # design, drawn again at the same place) would make a cut short, a second cut on the first: the old via goes, and
    # the checks below must still find the net joined.
    old_pieces = eco_wires.wire_pieces(target) if name.startswith(BRANCH_PREFIX) else []
    new_vias = [piece for piece in pieces if piece.kind == "via"]
    dropped = [piece for piece in old_pieces if piece.kind == "via" and any(
        eco_wires.overlaps(piece.cuts, via.cuts) for via in new_vias)]
    for piece in dropped:
        print("ECO_ROUTE splice %s: old via %s overlaps a new via's cut and is removed" % (
            target.getName(), piece.describe()))
    if dropped:
        eco_wires.encode_pieces(target, [piece for piece in old_pieces if piece not in dropped] + pieces,
                                append=False)
    else:
        eco_wires.encode_pieces(target, pieces, append=target.getWire() is not None)
    print("ECO_ROUTE splice %s into %s: %d pieces, %d vias, %s" % (
        name, target.getName(), len(pieces), vias,
        " ".join("%s %.2f um" % (layer, value / dbu) for layer, value in sorted(length.items()))))

# CHECKS ON EVERY CHANGED NET AND EVERY FREED NET
# A freed net kept its pins and was routed again whole (eco_route_prepare.py).
freed = {name for name in routed if not name.startswith(BRANCH_PREFIX) and base.findNet(name) is not None
         and set(pins_of(base.findNet(name))) == set(pins_of(block.findNet(name)))}
print("ECO_ROUTE splice: %d freed nets routed again whole" % len(freed))
checked = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    old = base.findNet(net.getName())
    now = pins_of(net)
    before = pins_of(old) if old is not None else {}
    if set(now) == set(before) and net.getName() not in freed:
        continue
    checked += 1
    pieces = eco_wires.wire_pieces(net)
    pins = [(name, eco_wires.pin_rects(iterm)) for name, iterm in sorted(now.items())]
    groups = eco_wires.components(pieces, pins)
    if len(groups) != 1:
        failures.append("open on %s: %s" % (net.getName(), " | ".join(" ".join(group) for group in groups)))
    contacts = eco_wires.pin_contacts(pieces, pins)
    for name, touching in contacts.items():
        if not touching:
            failures.append("open on %s: no wire reaches %s" % (net.getName(), name))
    for name in sorted(set(before) - set(now)):
        if eco_wires.overlaps([rect for piece in pieces for rect in piece.rects], eco_wires.pin_rects(before[name])):
            failures.append("short on %s: its wire still reaches %s" % (net.getName(), name))
    print("ECO_ROUTE check %s: %d pins, %d pieces, %d group(s)" % (net.getName(), len(pins), len(pieces), len(groups)))

# LAYERS CHANGED
# Pieces of the changed and freed nets added and removed against release 1.3, by layer, cut layers included.
added, removed = {}, {}
for net in block.getNets():
    old = base.findNet(net.getName())
    if net.isSpecial() or (old is not None and set(pins_of(net)) == set(pins_of(old)) and net.getName() not in freed):
        continue

    def shapes(pieces):
        return {(layer, box) for piece in pieces for layer, box in piece.rects + piece.cuts}

    now = shapes(eco_wires.wire_pieces(net))
    before = shapes(eco_wires.wire_pieces(old)) if old is not None else set()
    for layer, _ in now - before:
        added[layer] = added.get(layer, 0) + 1
    for layer, _ in before - now:
        removed[layer] = removed.get(layer, 0) + 1
for layer in sorted(set(added) | set(removed), key=lambda name: db.getTech().findLayer(name).getNumber()):
    print("ECO_ROUTE layer %s: %d shapes added, %d removed" % (layer, added.get(layer, 0), removed.get(layer, 0)))

for failure in failures:
    print("ECO_ROUTE FAIL " + failure)
if failures or checked == 0:
    sys.exit(1)
odb.write_db(db, os.environ["ECO_FILL_ODB"])
print("ECO_ROUTE spliced: %d nets routed, %d changed or freed nets joined, %.0f s" % (
    len(routed), checked, time.time() - start))
