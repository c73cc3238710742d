# PASS-THROUGH ECO, WIRE PIECES
# Shared by the routing stage's sessions (eco_route_prepare.py, eco_route_splice.py). A routed net's wire is read as
# elementary pieces (a segment, a via or a patch), each with its rectangles by layer, so that stubs can be cut, held
# wires copied as special wires and new branches copied between databases. The router writes every piece as a path
# of its own, and so do these procedures.
import odb

WOP_PATH, WOP_X, WOP_Y, WOP_RECT, WOP_OPERAND, WOP_COLOR = 0, 4, 5, 14, 11, 16
WOP_MASK = 0x1F

# dbTransform orientations, as (x, y) -> (x', y') before the offset
ORIENT = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


class EcoError(Exception):
    pass


def box_of(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Piece:
    """One segment, via or patch of a net's wire."""

    def __init__(self, kind, layer=None, box=None, via=None, x=0, y=0):
        self.kind = kind        # seg, via or rect
        self.layer = layer      # dbTechLayer of a segment or patch
        self.box = box          # its rectangle
        self.via = via          # dbTechVia or dbVia
        self.x, self.y = x, y   # a via's origin
        self.rects = []         # (layer name, box) on routing layers
        self.cuts = []          # (layer name, box) on cut layers
        if kind == "via":
            for via_box in via.getBoxes():
                layer_box = via_box.getTechLayer()
                shape = (layer_box.getName(), (via_box.xMin() + x, via_box.yMin() + y,
                                               via_box.xMax() + x, via_box.yMax() + y))
                (self.cuts if layer_box.getType() == "CUT" else self.rects).append(shape)
        else:
            self.rects.append((layer.getName(), box))

    def describe(self):
        if self.kind == "via":
            return "%s at (%d %d)" % (self.via.getName(), self.x, self.y)
        return "%s %s (%d %d %d %d)" % (self.kind, self.layer.getName(), *self.box)


def wire_pieces(net):
    """The pieces of a net's routed wire; patches are read from the wire's opcodes."""
    wire = net.getWire()
    if wire is None:
        return []
    tech = net.getBlock().getDb().getTech()
    layers = {layer.getId(): layer for layer in tech.getLayers()}
    pieces = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                if via is None:
                    raise EcoError("%s: a via without a definition" % net.getName())
                pieces.append(Piece("via", via=via, x=shape.point.x(), y=shape.point.y()))
            else:
                pieces.append(Piece("seg", layer=item.getTechLayer(),
                                    box=(item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    # Patches: PATH layer, [COLOR], X, Y, RECT dx1, dy1, dx2, dy2
    length = wire.length()
    layer, x, y = None, None, None
    index = 0
    while index < length:
        opcode = wire.getOpcode(index) & WOP_MASK
        data = wire.getData(index)
        if opcode == WOP_PATH:
            layer, x, y = layers.get(data), None, None
        elif opcode == WOP_X:
            x = data
        elif opcode == WOP_Y:
            y = data
        elif opcode == WOP_RECT:
            if layer is None or x is None or y is None or index + 3 >= length:
                raise EcoError("%s: a patch without a layer and point at opcode %d" % (net.getName(), index))
            if layer.getType() != "ROUTING":
                raise EcoError("%s: a patch on %s at opcode %d" % (net.getName(), layer.getName(), index))
            deltas = [data] + [wire.getData(index + k) for k in (1, 2, 3)]
            if any((wire.getOpcode(index + k) & WOP_MASK) != WOP_OPERAND for k in (1, 2, 3)):
                raise EcoError("%s: a patch of unknown form at opcode %d" % (net.getName(), index))
            pieces.append(Piece("rect", layer=layer,
                                box=box_of(x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3])))
            index += 3
        index += 1
    return pieces


def encode_pieces(net, pieces, append):
    """Writes pieces as paths of the net's wire, after its existing paths if append is set."""
    block = net.getBlock()
    tech = block.getDb().getTech()
    wire = net.getWire()
    encoder = odb.dbWireEncoder()
    if wire is not None and append:
        encoder.append(wire)
    else:
        if wire is not None:
            odb.dbWire_destroy(wire)
        wire = odb.dbWire_create(net)
        encoder.begin(wire)
    for piece in pieces:
        if piece.kind == "via":
            via = tech.findVia(piece.via.getName())
            block_via = None if via is not None else block.findVia(piece.via.getName())
            if via is None and block_via is None:
                raise EcoError("%s: via %s is not defined here" % (net.getName(), piece.via.getName()))
            bottom = (via or block_via).getBottomLayer()
            encoder.newPath(tech.findLayer(bottom.getName()), "ROUTED")
            encoder.addPoint(piece.x, piece.y)
            if via is not None:
                encoder.addTechVia(via)
            else:
                encoder.addVia(block_via)
            continue
        layer = tech.findLayer(piece.layer.getName())
        x1, y1, x2, y2 = piece.box
        width = layer.getWidth()
        half = width // 2
        if piece.kind == "seg" and y2 - y1 == width and x2 - x1 >= width and width % 2 == 0:
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(x1 + half, (y1 + y2) // 2)
            encoder.addPoint(x2 - half, (y1 + y2) // 2)
        elif piece.kind == "seg" and x2 - x1 == width and y2 - y1 > width and width % 2 == 0:
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint((x1 + x2) // 2, y1 + half)
            encoder.addPoint((x1 + x2) // 2, y2 - half)
        else:
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(cx, cy)
            encoder.addRect(x1 - cx, y1 - cy, x2 - cx, y2 - cy)
    encoder.end()


def pin_rects(iterm):
    """An instance pin's shapes, placed, as (layer name, box)."""
    inst = iterm.getInst()
    transform = inst.getTransform()
    offset_x, offset_y = transform.getOffset()[0], transform.getOffset()[1]
    turn = ORIENT[inst.getOrient()]
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            ax, ay = turn(geometry.xMin(), geometry.yMin())
            bx, by = turn(geometry.xMax(), geometry.yMax())
            rects.append((layer.getName(), box_of(ax + offset_x, ay + offset_y, bx + offset_x, by + offset_y)))
    return rects


def pin_name(iterm):
    return "%s/%s" % (iterm.getInst().getName(), iterm.getMTerm().getName())


def overlaps(rects_a, rects_b):
    return any(la == lb and touch(ba, bb) for la, ba in rects_a for lb, bb in rects_b)


def adjacency(pieces):
    """Which conducting pieces touch which, on a routing layer. Patches fix minimum area only, and extraction
    takes no current through them, so they join nothing."""
    neighbours = [set() for _ in pieces]
    by_layer = {}
    for index, piece in enumerate(pieces):
        if piece.kind == "rect":
            continue
        for layer, box in piece.rects:
            by_layer.setdefault(layer, []).append((box, index))
    for items in by_layer.values():
        items.sort()
        for i, (box_i, index_i) in enumerate(items):
            for box_j, index_j in items[i + 1:]:
                if box_j[0] > box_i[2]:
                    break
                if index_i != index_j and touch(box_i, box_j):
                    neighbours[index_i].add(index_j)
                    neighbours[index_j].add(index_i)
    return neighbours


def pin_contacts(pieces, pins):
    """For each pin (name, rects), the conducting pieces that touch it."""
    return {name: {index for index, piece in enumerate(pieces) if piece.kind != "rect" and overlaps(piece.rects, rects)}
            for name, rects in pins}


def patch_hosts(pieces):
    """For each patch, the conducting pieces it lies on."""
    hosts = {}
    for index, piece in enumerate(pieces):
        if piece.kind == "rect":
            hosts[index] = {other for other, host in enumerate(pieces)
                            if host.kind != "rect" and overlaps(piece.rects, host.rects)}
    return hosts


def components(pieces, pins, removed=frozenset()):
    """Groups the pins by the metal that joins them: pieces, and pin shapes that pieces touch."""
    neighbours = adjacency(pieces)
    contacts = pin_contacts(pieces, pins)
    roots = _roots(neighbours, contacts, removed)
    groups = {}
    for name in contacts:
        groups.setdefault(roots[name], []).append(name)
    return list(groups.values())


def _roots(neighbours, contacts, removed):
    """Union-find over the pieces left and the pins; a pin's key is its name, a piece's its index."""
    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(a, b):
        root_a, root_b = find(a), find(b)
        if root_a != root_b:
            parent[root_a] = root_b

    for index, others in enumerate(neighbours):
        if index in removed:
            continue
        find(index)
        for other in others:
            if other not in removed:
                join(index, other)
    for name, touching in contacts.items():
        find(name)
        for index in touching:
            if index not in removed:
                join(name, index)
    return {key: find(key) for key in list(parent)}


def connected(neighbours, contacts, removed):
    """True when all the pins are joined by the pieces left."""
    roots = _roots(neighbours, contacts, removed)
    return len({roots[name] for name in contacts}) <= 1


def cut_stubs(pieces, kept_pins, leaving_pins):
    """Pieces to remove so that no wire reaches a leaving pin, cut back to the last junction that still serves a
    kept pin. Returns the set of removed indices; raises if the kept pins are not joined without the leaving ones or
    a kept piece still touches a leaving pin."""
    neighbours = adjacency(pieces)
    kept = pin_contacts(pieces, kept_pins)
    leaving = pin_contacts(pieces, leaving_pins)
    removed = set()
    if len(kept_pins) > 1 and not connected(neighbours, kept, removed):
        raise EcoError("the kept pins are not joined by wire alone")
    anchors = set().union(*kept.values()) if kept else set()
    queue = sorted(set().union(*leaving.values())) if leaving else []
    while queue:
        index = queue.pop(0)
        if index in removed or index in anchors:
            continue
        removed.add(index)
        if len(kept_pins) > 1 and not connected(neighbours, kept, removed):
            removed.discard(index)
            continue
        queue.extend(sorted(neighbours[index] - removed))
    # Fragments that no longer reach a kept pin go too, and so does a patch with no kept piece under it.
    roots = _roots(neighbours, kept, removed)
    live = {roots[name] for name in kept}
    for index, piece in enumerate(pieces):
        if piece.kind != "rect" and index not in removed and roots.get(index) not in live:
            removed.add(index)
    for index, hosts in patch_hosts(pieces).items():
        if not hosts - removed:
            removed.add(index)
    for name, rects in leaving_pins:
        touching = {index for index, piece in enumerate(pieces)
                    if index not in removed and overlaps(piece.rects, rects)}
        if touching:
            raise EcoError("a kept piece still touches the leaving pin %s: %s" %
                           (name, [pieces[i].describe() for i in sorted(touching)]))
    return removed
