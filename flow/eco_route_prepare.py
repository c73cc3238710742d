# PASS-THROUGH ECO, ROUTING STAGE 1 OF 3: CUTS AND SCRATCH DESIGN
# Reads release 1.3's database and the connection stage's database. Every pin that left a net has its old wire cut
# back to the last junction that still serves another pin (ECO_CUT_ODB). Then, in memory only, a scratch design is
# made for the router (ECO_SCRATCH_DEF): every net whose wiring stays is special, its shapes special wires, so the
# router cannot move it; a new net is routed whole, and the pins a kept net gained are routed as a branch net
# with one of its kept pins, the anchor, whose old via is left out of the scratch design.
# Held wires at an earlier round's scratch-route marker are freed and routed again whole (FREED NETS below).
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

# FREED NETS
# A held wire at a marker that the scratch route left in an earlier round (ECO_FREE_ZONES: each marker's box and 0.1
# um round it, on the marker's layer) can leave the router no access to a pin it must reach. Such a net is freed:
# its wire is removed and it is routed again whole with the ECO's nets, on M2 to M5 as the flow routes signals, if
# all its wiring lies on M1 to M5 (so M6 and up keep theirs), it has no port, joins only standard cells and is
# neither a clock net nor a don't-touch net. The first round frees nothing: every freed net is one more rerouted
# wire, and each new wire can meet a held special wire at a corner, which the scratch router does not check (see the
# marker rounds).
dbu = block.getDbUnitsPerMicron()
ECO_LAYERS = {"M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"}
ZONE_MARGIN = int(0.1 * dbu)
zones = []
if os.environ.get("ECO_FREE_ZONES") and os.path.exists(os.environ["ECO_FREE_ZONES"]):
    with open(os.environ["ECO_FREE_ZONES"]) as text:
        for line in text:
            if line.strip():
                layer = line.split()[0]
                x1, y1, x2, y2 = (int(value) for value in line.split()[1:5])
                zones.append((layer, (x1 - ZONE_MARGIN, y1 - ZONE_MARGIN, x2 + ZONE_MARGIN, y2 + ZONE_MARGIN)))
print("ECO_ROUTE free zones: %d" % len(zones))


def clock_nets():
    """Nets from a register's or macro's clock pin back through buffers, inverters and clock gates."""
    found, queue = set(), []
    for net in block.getNets():
        if net.getSigType() == "CLOCK" or any(iterm.getMTerm().getName() in ("CLK", "clk")
                                              for iterm in net.getITerms()):
            queue.append(net)
    while queue:
        net = queue.pop()
        if net.getName() in found:
            continue
        found.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isOutputSignal() and master.startswith(("BUF", "INV", "CKINV", "ICG", "HB")):
                for source in iterm.getInst().getITerms():
                    # A buffer's or inverter's input, a clock gate's clock input (not its enables)
                    if source.getMTerm().getName() in ("A", "CLK") and source.getNet() is not None:
                        queue.append(source.getNet())
    return found


changed_names = {net.getName() for net, _, _, _, _ in changes}
clocks = clock_nets()
freed = []
for net in block.getNets() if zones else []:
    name = net.getName()
    if (net.isSpecial() or name in changed_names or name in clocks or net.isDoNotTouch() or net.getWire() is None
            or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getBTerms()
            or any(not str(iterm.getInst().getMaster().getType()).startswith("CORE") for iterm in net.getITerms())):
        continue
    # Only nets with a pin within 20 um of a zone are read (a longer detour stays held).
    pin_boxes = [iterm.getBBox() for iterm in net.getITerms()]
    if not pin_boxes:
        continue
    reach = (min(box.xMin() for box in pin_boxes) - 20 * dbu, min(box.yMin() for box in pin_boxes) - 20 * dbu,
             max(box.xMax() for box in pin_boxes) + 20 * dbu, max(box.yMax() for box in pin_boxes) + 20 * dbu)
    if not any(eco_wires.touch(reach, zone) for _, zone in zones):
        continue
    pieces = eco_wires.wire_pieces(net)
    crossing = [piece for piece in pieces if eco_wires.overlaps(piece.rects, zones)]
    if not crossing:
        continue
    layers = {layer for piece in pieces for layer, _ in piece.rects + piece.cuts}
    if layers - ECO_LAYERS:
        print("ECO_ROUTE keeps %s at a zone: it has wiring on %s" % (name, " ".join(sorted(layers - ECO_LAYERS))))
        continue
    odb.dbWire_destroy(net.getWire())
    freed.append(name)
    print("ECO_ROUTE free %s: %d pins, %d pieces, at a zone with %s" % (
        name, len(net.getITerms()), len(pieces), crossing[0].describe()))
print("ECO_ROUTE freed %d nets (%d clock nets never freed)" % (len(freed), len(clocks)))

# BLOCKAGES
# Each new marker after an earlier splice (ECO_MARKERS, eco_route_markers.py) is blocked for the router on its
# layer. Against a held wire, which the scratch router checks less strictly (corner spacing), every shape of that
# held net on the layer within 0.2 um of the marker is blocked 20 nm wider all round, the corner spacing of M2 and
# M3, so that the next route keeps clear of all its corners there; a marker blocked only 18 nm round itself moved one
# track to the same net's next corner on r21. A held net freed in this round is not blocked. A marker between routed
# nets only is blocked 18 nm round itself.
CORNER = int(0.02 * dbu)
blockages = []
if os.environ.get("ECO_MARKERS") and os.path.exists(os.environ["ECO_MARKERS"]):
    with open(os.environ["ECO_MARKERS"]) as text:
        for line in text:
            if not line.strip():
                continue
            layer, x1, y1, x2, y2, held = line.split()
            x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
            near = (x1 - int(0.2 * dbu), y1 - int(0.2 * dbu), x2 + int(0.2 * dbu), y2 + int(0.2 * dbu))
            names = [name for name in held.split(",") if name != "-"]
            if not names:
                blockages.append((layer, x1 - 18, y1 - 18, x2 + 18, y2 + 18))
            for name in names:
                net = block.findNet(name) or block.findNet(name.replace("\\", ""))
                if net is None:
                    fail("marker net %s is not in the design" % name)
                if name in freed or net.getName() in freed:
                    continue
                for piece in eco_wires.wire_pieces(net):
                    for shape_layer, (a1, b1, a2, b2) in piece.rects:
                        if shape_layer == layer and eco_wires.touch((a1, b1, a2, b2), near):
                            blockages.append((layer, a1 - CORNER, b1 - CORNER, a2 + CORNER, b2 + CORNER))
blockages = sorted(set(blockages))
with open(os.environ["ECO_BLOCKAGES"], "w") as out:
    out.write("".join("%s %d %d %d %d\n" % blockage for blockage in blockages))
print("ECO_ROUTE blockages: %d" % len(blockages))
odb.write_db(db, os.environ["ECO_CUT_ODB"])
print("ECO_ROUTE cuts written, %d pieces removed, %.0f s" % (cut_count, time.time() - start))

# SCRATCH DESIGN
# Branch nets: the added pins and the kept pin nearest their centre.
routed = set(freed)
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
with open(os.environ["ECO_FREED_NETS"], "w") as out:
    out.write("".join(name + "\n" for name in sorted(freed)))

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
