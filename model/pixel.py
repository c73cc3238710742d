"""Bit-exact model of the pixel path (tile window, bilinear filter, alpha blend, frame geometry, tile requests)."""

import random

COMPONENT_MASK = 0x3FF
PIXEL_MASK = (1 << 30) - 1
WEIGHT_ONE = 64
ROUND_VERTICAL = 1 << 11
TILE_WIDTH = 128
TILE_HEIGHT = 8
TILE_BEATS = 256

# coordinate entry fields
U0_SHIFT = 0
V0_SHIFT = 20
U1_SHIFT = 40
V1_SHIFT = 60
ALPHA0_SHIFT = 80
ALPHA1_SHIFT = 88
FRAME_END_BIT = 96
LINE_END_BIT = 97
FRAME_START_BIT = 98


# PACKING

def unpack_pixel(pixel):
    return (pixel & COMPONENT_MASK, (pixel >> 10) & COMPONENT_MASK, (pixel >> 20) & COMPONENT_MASK)


def pack_pixel(components):
    luma, blue, red = components
    return (luma & COMPONENT_MASK) | ((blue & COMPONENT_MASK) << 10) | ((red & COMPONENT_MASK) << 20)


def pack_beat(pixel0, pixel1):
    return (pixel0 & PIXEL_MASK) | ((pixel1 & PIXEL_MASK) << 30)


def unpack_beat(data):
    return (data & PIXEL_MASK, (data >> 30) & PIXEL_MASK)


def pack_entry(u0, v0, u1, v1, alpha0, alpha1, frame_start=0, line_end=0, frame_end=0):
    return (u0 << U0_SHIFT) | (v0 << V0_SHIFT) | (u1 << U1_SHIFT) | (v1 << V1_SHIFT) \
        | (alpha0 << ALPHA0_SHIFT) | (alpha1 << ALPHA1_SHIFT) \
        | (frame_end << FRAME_END_BIT) | (line_end << LINE_END_BIT) | (frame_start << FRAME_START_BIT)


def unpack_entry(entry):
    field = lambda shift, width: (entry >> shift) & ((1 << width) - 1)
    return {
        "u0": field(U0_SHIFT, 20), "v0": field(V0_SHIFT, 20),
        "u1": field(U1_SHIFT, 20), "v1": field(V1_SHIFT, 20),
        "alpha0": field(ALPHA0_SHIFT, 8), "alpha1": field(ALPHA1_SHIFT, 8),
        "frame_end": field(FRAME_END_BIT, 1), "line_end": field(LINE_END_BIT, 1),
        "frame_start": field(FRAME_START_BIT, 1),
    }


def pack_quad(lanes):
    word = 0
    for lane, pixel in enumerate(lanes):
        word |= (pixel & 0xFFFFFFFF) << (32 * lane)
    return word


def tile_beats(source, tile_x, tile_y):
    beats = []
    for quad_row in range(4):
        for quad_column in range(64):
            x = TILE_WIDTH * tile_x + 2 * quad_column
            y = TILE_HEIGHT * tile_y + 2 * quad_row
            beats.append(pack_quad([source[y][x], source[y][x + 1], source[y + 1][x], source[y + 1][x + 1]]))
    return beats


# ARITHMETIC

def lerp_horizontal(left, right, weight):
    return left * WEIGHT_ONE + (right - left) * weight


def lerp_vertical(top, bottom, weight):
    return (top * WEIGHT_ONE + (bottom - top) * weight + ROUND_VERTICAL) >> 12


def bilinear(taps, weight_x, weight_y):
    top_left, top_right, bottom_left, bottom_right = [unpack_pixel(tap) for tap in taps]
    result = []
    for c in range(3):
        top = lerp_horizontal(top_left[c], top_right[c], weight_x)
        bottom = lerp_horizontal(bottom_left[c], bottom_right[c], weight_x)
        result.append(lerp_vertical(top, bottom, weight_y))
    return pack_pixel(result)


def _read(source, x, y):
    if callable(source):
        return source(x, y) & PIXEL_MASK
    return source[y][x] & PIXEL_MASK


def sample(source, u, v):
    x = u >> 8
    y = v >> 8
    taps = [_read(source, x, y), _read(source, x + 1, y), _read(source, x, y + 1), _read(source, x + 1, y + 1)]
    return bilinear(taps, (u >> 2) & 63, (v >> 2) & 63)


def blend(trailer, vehicle, alpha):
    scale = alpha + (alpha >> 7)
    result = []
    for t, w in zip(unpack_pixel(trailer), unpack_pixel(vehicle)):
        result.append(w + (((t - w) * scale + 128) >> 8))
    return pack_pixel(result)


# WINDOW

def window_offsets(first, second):
    """Window origin (quad index) and left tap offsets of the two pixels along one axis."""
    origin = min(first, second)
    quad = origin >> 1
    return quad, min(first - 2 * quad, 2), min(second - 2 * quad, 2)


def sample_pair(source, entry):
    """Both trailer pixels of one entry as the hardware reads them from its 4 x 4 window."""
    fields = unpack_entry(entry)
    qx, cx0, cx1 = window_offsets(fields["u0"] >> 8, fields["u1"] >> 8)
    qy, cy0, cy1 = window_offsets(fields["v0"] >> 8, fields["v1"] >> 8)
    pixels = []
    for cx, cy, u, v in ((cx0, cy0, fields["u0"], fields["v0"]), (cx1, cy1, fields["u1"], fields["v1"])):
        x = 2 * qx + cx
        y = 2 * qy + cy
        taps = [_read(source, x, y), _read(source, x + 1, y), _read(source, x, y + 1), _read(source, x + 1, y + 1)]
        pixels.append(bilinear(taps, (u >> 2) & 63, (v >> 2) & 63))
    return pixels


def in_supported_range(entry):
    fields = unpack_entry(entry)
    return abs((fields["u1"] >> 8) - (fields["u0"] >> 8)) <= 1 and abs((fields["v1"] >> 8) - (fields["v0"] >> 8)) <= 1


# TILE REQUESTS

def axis_tiles(first, second, shift, count):
    """Tile indices along one axis that hold the taps of both pixels (right or lower tap included)."""
    origin = min(first, second)
    last = min(max(first, second), 2 * (origin >> 1) + 2) + 1
    low = origin >> shift
    high = last >> shift
    if high == low or high >= count:
        return [low]
    return [low, high]


def entry_tiles(entry, tiles_x, tiles_y):
    """Tiles the entry reads, as (tile column, tile row), in the order the cache requests them."""
    fields = unpack_entry(entry)
    if fields["alpha0"] == 0 and fields["alpha1"] == 0:
        return []
    columns = axis_tiles(fields["u0"] >> 8, fields["u1"] >> 8, 7, tiles_x)
    rows = axis_tiles(fields["v0"] >> 8, fields["v1"] >> 8, 3, tiles_y)
    return [(column, row) for row in rows for column in columns]


def tiles_needed(coords, tiles_x=32, tiles_y=512, slots=None):
    """Ordered tile request list for a sequence of coordinate entries, four slots by tile parity."""
    if slots is None:
        slots = [None] * 4
    requests = []
    for entry in coords:
        for tile in entry_tiles(entry, tiles_x, tiles_y):
            slot = 2 * (tile[1] & 1) + (tile[0] & 1)
            if slots[slot] != tile:
                slots[slot] = tile
                requests.append(tile)
    return requests


# FRAME GEOMETRY

def composite_line(source, entries, vehicle_beats):
    """Composite one line of beats (data words) against its entries, every beat using one entry."""
    output = []
    for entry, data in zip(entries, vehicle_beats):
        output.append(composite_beat(source, entry, data))
    return output


def composite_beat(source, entry, data):
    fields = unpack_entry(entry)
    vehicle = unpack_beat(data)
    if fields["alpha0"] == 0 and fields["alpha1"] == 0:
        return data
    trailer = sample_pair(source, entry)
    return pack_beat(blend(trailer[0], vehicle[0], fields["alpha0"]), blend(trailer[1], vehicle[1], fields["alpha1"]))


class Geometry:
    """Admission rules for vehicle beats against a coordinate generator that repeats one frame of entries."""

    def __init__(self, frame_entries):
        self.frame_entries = frame_entries
        self.position = 0
        self.frame_open = False
        self.synced = False
        self.events = {"long_frame": 0, "early_frame_start": 0, "line_mismatch": 0, "frame_end": 0}

    def admit(self, tlast, tuser, comp_enable=1):
        """Entry used by one vehicle beat, or None when the beat passes unchanged."""
        if not comp_enable:
            self.position = 0
            self.frame_open = False
            self.synced = False
            return None
        if tuser:
            if self.frame_open:
                self.events["early_frame_start"] += 1
                self.position = 0
            self.frame_open = True
            self.synced = True
        elif not self.frame_open:
            if self.synced:
                self.events["long_frame"] += 1
            return None
        entry = self.frame_entries[self.position]
        fields = unpack_entry(entry)
        if fields["line_end"] != tlast:
            self.events["line_mismatch"] += 1
        self.position += 1
        if fields["frame_end"]:
            self.events["frame_end"] += 1
            self.frame_open = False
            self.position = 0
        return entry


def composite_stream(source, frame_entries, beats, comp_enable=1):
    """Output beats (data, tlast, tuser) and event counts for a vehicle stream of (data, tlast, tuser)."""
    geometry = Geometry(frame_entries)
    output = []
    for data, tlast, tuser in beats:
        entry = geometry.admit(tlast, tuser, comp_enable)
        result = data if entry is None else composite_beat(source, entry, data)
        output.append((result, tlast, tuser))
    return output, geometry.events


def walk_entries(width, height, u_start, v_start, u_step, v_step, alpha):
    """Entries of an affine walk: pixel (x, y) reads (u_start + x u_step, v_start + y v_step), Q12.8."""
    entries = []
    for y in range(height):
        for x in range(0, width, 2):
            u0 = u_start + x * u_step
            u1 = u0 + u_step
            v = v_start + y * v_step
            entries.append(pack_entry(u0, v, u1, v, alpha(x, y), alpha(x + 1, y),
                                      frame_start=int(x == 0 and y == 0), line_end=int(x == width - 2),
                                      frame_end=int(x == width - 2 and y == height - 1)))
    return entries


# SELF-TEST

def _self_test():
    failures = []
    count = [0]

    def check(name, got, want):
        count[0] += 1
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    check("lerp ends", (lerp_vertical(lerp_horizontal(100, 300, 0), lerp_horizontal(100, 300, 0), 0)), 100)
    check("lerp half up", bilinear([pack_pixel((1, 0, 0)), pack_pixel((2, 0, 0))] * 2, 32, 0) & 0x3FF, 2)
    check("lerp quarter", bilinear([pack_pixel((0, 0, 0)), pack_pixel((1023, 0, 0))] * 2, 16, 0) & 0x3FF, 256)
    check("lerp corner weights", bilinear([0, 0, 0, pack_pixel((1023, 1023, 1023))], 63, 63),
          pack_pixel((((63 * 63 * 1023) + 2048) >> 12,) * 3))
    check("lerp below half", bilinear([pack_pixel((0, 0, 0)), pack_pixel((3, 0, 0))] * 2, 10, 0) & 0x3FF, 0)

    image = [[pack_pixel(((7 * x + 3 * y) & 1023, (x * y) & 1023, (1023 - x) & 1023)) for x in range(260)]
             for y in range(24)]
    check("sample integer", sample(image, 5 << 8, 3 << 8), image[3][5])
    check("sample fraction", sample(image, (5 << 8) + 128, 3 << 8) & 0x3FF, (7 * 5 + 9 + 7 * 6 + 9 + 1) // 2)

    vehicle = pack_pixel((10, 500, 1023))
    trailer = pack_pixel((1023, 0, 7))
    check("blend alpha 0", blend(trailer, vehicle, 0), vehicle)
    check("blend alpha 255", blend(trailer, vehicle, 255), trailer)
    check("blend alpha 128", blend(trailer, vehicle, 128), pack_pixel((10 + ((1013 * 129 + 128) >> 8),
                                                                          500 + ((-500 * 129 + 128) >> 8),
                                                                          1023 + ((-1016 * 129 + 128) >> 8))))
    check("blend half up", blend(pack_pixel((0, 0, 0)), pack_pixel((2, 0, 0)), 64) & 0x3FF, 2)

    generator = random.Random(7)
    agree = True
    for _ in range(2000):
        u0 = generator.randrange(0, 250 << 8)
        v0 = generator.randrange(0, 22 << 8)
        u1 = u0 + generator.randrange(-255, 256)
        v1 = v0 + generator.randrange(-255, 256)
        u1 = max(0, min(u1, (259 << 8) - 1))
        v1 = max(0, min(v1, (23 << 8) - 1))
        entry = pack_entry(u0, v0, u1, v1, 1, 1)
        if in_supported_range(entry) and sample_pair(image, entry) != [sample(image, u0, v0), sample(image, u1, v1)]:
            agree = False
    check("window equals direct sample", agree, True)
    wide = pack_entry(10 << 8, 0, 14 << 8, 0, 1, 1)
    check("window clamps wide step", sample_pair(image, wide)[1], sample(image, 12 << 8, 0))

    walk = walk_entries(512, 1, 0, 3 << 8, 256, 0, lambda x, y: 200)
    check("walk tiles", tiles_needed(walk, 4, 4), [(0, 0), (1, 0), (2, 0), (3, 0)])
    walk = walk_entries(512, 1, 0, 7 << 8, 256, 0, lambda x, y: 200)
    check("walk two rows", tiles_needed(walk)[:4], [(0, 0), (0, 1), (1, 0), (1, 1)])
    check("tile edge column", entry_tiles(pack_entry(125 << 8, 0, 126 << 8, 0, 9, 9), 2, 4), [(0, 0)])
    check("tile crossing column", entry_tiles(pack_entry(126 << 8, 0, 127 << 8, 0, 9, 9), 2, 4), [(0, 0), (1, 0)])
    check("tile alpha zero", entry_tiles(pack_entry(126 << 8, 0, 127 << 8, 0, 0, 0), 4, 4), [])
    beats = tile_beats(image, 1, 2)
    check("tile beat lanes", (beats[65] >> 96) & PIXEL_MASK, image[16 + 3][128 + 3])

    frame = walk_entries(4, 2, 0, 0, 256, 256, lambda x, y: 255)
    line = [(pack_beat(vehicle, vehicle), 0, 0), (pack_beat(vehicle, vehicle), 1, 0)]
    first = [(line[0][0], 0, 1), line[1]]
    stream = first + line + first + line
    output, events = composite_stream(image, frame, stream)
    check("stream trailer", output[0][0], pack_beat(image[0][0], image[0][1]))
    check("stream events", events, {"long_frame": 0, "early_frame_start": 0, "line_mismatch": 0, "frame_end": 2})
    output, events = composite_stream(image, frame, first + line + line + first + line)
    check("long frame passes", output[4][0], line[0][0])
    check("long frame events", (events["long_frame"], events["frame_end"]), (2, 2))
    output, events = composite_stream(image, frame, first + first + line)
    check("early start restarts", output[2][0], pack_beat(image[0][0], image[0][1]))
    check("early start events", (events["early_frame_start"], events["line_mismatch"]), (1, 0))
    output, events = composite_stream(image, frame, first + line, comp_enable=0)
    check("pass through", [beat[0] for beat in output], [beat[0] for beat in first + line])

    if failures:
        for line in failures:
            print("FAIL " + line)
        raise SystemExit(1)
    print("pixel model self-test: PASS (%d checks)" % count[0])


if __name__ == "__main__":
    _self_test()
