"""Whole-block model of Cherimoya-TVC at the level of bus transfers, ROI frames and vehicle beats."""

import sys

from model import pixel
from model import registers
from model import tracking
from model import warp

OFFSET_RANGE = 2

STICKY_BITS = {
    "long_frame": registers.STATUS_LONG_FRAME,
    "early_frame_start": registers.STATUS_EARLY_FRAME_START,
    "line_mismatch": registers.STATUS_LINE_MISMATCH,
    "tile_tlast_error": registers.STATUS_TILE_TLAST_ERROR,
    "angle_stale": registers.STATUS_ANGLE_STALE,
    "roi_frame_error": registers.STATUS_ROI_FRAME_ERROR,
}


class Device:
    """State that software and the streams can see, updated in the order the bench makes things happen.

    Events whose order depends on timing (the end of a tracking pass, a reset) are called by the test
    builder at the point where the bench has made the order certain.
    """

    def __init__(self, source=None, offset_range=OFFSET_RANGE):
        self.offset_range = offset_range
        self.source = source
        self.coefs = [[None] * 9 for _ in range(16)]
        self.template_words = [None] * 256
        self.silhouette = [None] * 2048
        self.template_staging = [0] * 8
        self.silhouette_staging = 0
        self.hstatus = 0
        self.flushes = 0
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.ctrl = 0
        self.frame_size = 0
        self.src_size = 0
        self.roi_cfg = 0
        self.sticky = 0
        self.template_staging = [0] * 8
        self.silhouette_staging = 0
        self.angle = 0
        self.angle_valid = 0
        self.pass_since_latch = False
        self.pass_in_latch_cycle = False
        self.angle_measured = 0
        self.angle_used = 0
        self.live_copy = 0
        self.frame_entries = None
        self.frame_open = False
        self.position = 0
        self.synced = False
        self.hstatus |= 1

    def host_reset(self):
        self.hstatus = 0

    # REGISTER ACCESS

    @property
    def comp_enable(self):
        return self.ctrl & 1

    @property
    def track_enable(self):
        return self.ctrl >> 1 & 1

    @property
    def sil_copy(self):
        return self.ctrl >> 4 & 1

    def write(self, address, data):
        """Bus write; returns the response."""
        response = registers.decode_response(address, True)
        if response == registers.ERROR:
            return response
        kind = registers.region(address)
        if address == registers.CTRL:
            was_enabled = self.comp_enable
            self.ctrl = data & registers.WRITE_MASK[registers.CTRL]
            if self.comp_enable and not was_enabled:
                self._start_frame()
            if was_enabled and not self.comp_enable:
                self.flushes += 1
            if not self.comp_enable:
                self.frame_entries = None
                self.frame_open = False
                self.synced = False
                self.position = 0
        elif address == registers.STATUS:
            self.sticky &= ~(data >> registers.STATUS_LONG_FRAME) & 0x3F
        elif address == registers.HSTATUS:
            self.hstatus &= ~(data & 1)
        elif address in registers.WRITE_MASK:
            value = data & registers.WRITE_MASK[address]
            if address == registers.FRAME_SIZE:
                self.frame_size = value
            elif address == registers.SRC_SIZE:
                self.src_size = value
            else:
                self.roi_cfg = value
        elif kind == "coef":
            b, i = registers.coef_location(address)
            self.coefs[b][i] = data
        elif kind == "template":
            slice_index = (address >> 2) & 7
            self.template_staging[slice_index] = data
            if slice_index == 7:
                word = 0
                for j in range(8):
                    word |= self.template_staging[j] << (32 * j)
                self.template_words[(address - registers.TEMPLATE_BASE) >> 5] = word
        elif kind == "silhouette":
            line = (address - registers.SILHOUETTE_BASE) >> 3
            if address & 4 == 0:
                self.silhouette_staging = data
            else:
                if self.comp_enable and line >> 10 == self.live_copy:
                    return registers.ERROR
                self.silhouette[line] = (data & 0x7F) << 32 | self.silhouette_staging
        return registers.OKAY

    def read(self, address):
        """Bus read; returns (response, data)."""
        response = registers.decode_response(address, False)
        if response == registers.ERROR:
            return response, 0
        if address == registers.CTRL:
            return response, self.ctrl
        if address == registers.STATUS:
            return response, registers.pack_status(self.angle_valid, self.live_copy, self.sticky)
        if address == registers.FRAME_SIZE:
            return response, self.frame_size
        if address == registers.SRC_SIZE:
            return response, self.src_size
        if address == registers.ROI_CFG:
            return response, self.roi_cfg
        if address == registers.ANGLE:
            return response, registers.pack_angle(self.angle, self.angle_valid)
        if address == registers.ANGLE_USED:
            return response, self.angle_used
        if address == registers.HSTATUS:
            return response, self.hstatus
        b, i = registers.coef_location(address)
        return response, self.coefs[b][i]

    def event(self, name):
        self.sticky |= 1 << (STICKY_BITS[name] - registers.STATUS_LONG_FRAME)

    # TRACKING

    def roi_angle(self, frame):
        k, threshold = registers.unpack_roi_cfg(self.roi_cfg)
        templates = templates_from_words(self.template_words)
        return tracking.measure_angle(frame, k, threshold, templates, self.offset_range)

    def pass_done(self, angle, in_latch_cycle=False):
        """A tracking pass has written its angle.

        A pass whose pass_done falls in the latch cycle is taken by that latch, which still reports a stale angle,
        and it counts toward the next latch instead.
        """
        self.angle = angle
        self.angle_valid = 1
        if in_latch_cycle:
            self.pass_in_latch_cycle = True
        else:
            self.pass_since_latch = True

    # COMPOSITING

    def geometry(self):
        width, height = registers.unpack_frame_size(self.frame_size)
        tiles_x, tiles_y = registers.unpack_src_size(self.src_size)
        return width, height, tiles_x, tiles_y

    def _start_frame(self):
        """Latch the angle and the silhouette copy and build the entries of the coming frame.

        A latch with no pass finished since the previous one reports a stale angle, the first after reset too.
        A frame latched without a measured angle is passed through. Its entries keep their alpha, so its tile
        requests are those of a composited frame.
        """
        if not self.pass_since_latch:
            self.event("angle_stale")
        self.pass_since_latch = self.pass_in_latch_cycle
        self.pass_in_latch_cycle = False
        self.angle_used = self.angle if self.angle_valid else 0
        self.angle_measured = self.angle_valid
        self.live_copy = self.sil_copy
        coefs = [[value if value is not None else 0 for value in row] for row in self.coefs]
        h = warp.interpolate_matrix(coefs, self.angle_used)
        width, height, tiles_x, tiles_y = self.geometry()
        table = [entry if entry is not None else 0 for entry in self.silhouette]
        self.frame_entries = warp.frame_entries(h, width, height, tiles_x, tiles_y, table, self.live_copy)
        self.position = 0
        self.frame_open = False

    def vehicle_beat(self, data, tlast, tuser):
        """Output beat (data, tlast, tuser) for one admitted vehicle beat."""
        if not self.comp_enable:
            return data, tlast, tuser
        if tuser:
            if self.frame_open:
                self.event("early_frame_start")
                self.flushes += 1
                self._start_frame()
            self.frame_open = True
            self.synced = True
        elif not self.frame_open:
            if self.synced:
                self.event("long_frame")
            return data, tlast, tuser
        entry = self.frame_entries[self.position]
        fields = pixel.unpack_entry(entry)
        if fields["line_end"] != tlast:
            self.event("line_mismatch")
        self.position += 1
        result = pixel.composite_beat(self.source, entry, data) if self.angle_measured else data
        if fields["frame_end"]:
            self.frame_open = False
            self._start_frame()
        return result, tlast, tuser

    def vehicle_frame(self, beats):
        return [self.vehicle_beat(*beat) for beat in beats]

    def frame_tiles(self):
        """Tiles that the entries of the coming frame read, in request order from empty slots."""
        if self.frame_entries is None:
            return []
        tiles_x, tiles_y = self.geometry()[2:]
        return pixel.tiles_needed(self.frame_entries, tiles_x, tiles_y)


def templates_from_words(words):
    """Templates [16][64] from the 256 template store words; unwritten words count as 0."""
    templates = [[0] * 64 for _ in range(16)]
    for address, word in enumerate(words):
        if word is None:
            continue
        row, group = divmod(address, 4)
        for j in range(4):
            templates[4 * group + j][row] = word >> (64 * j) & tracking.ROW_MASK
    return templates


def vehicle_beats(frame):
    """Beats (data, tlast, tuser) of a frame given as rows of 30-bit pixels."""
    beats = []
    for y, row in enumerate(frame):
        for x in range(0, len(row), 2):
            beats.append((pixel.pack_beat(row[x], row[x + 1]), int(x + 2 == len(row)), int(x == 0 and y == 0)))
    return beats


def source_quads(source, tiles_x, tiles_y):
    """Tile stream beats of the whole source image, tile (tx, ty) at index 256 (ty tiles_x + tx)."""
    quads = []
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            quads.extend(pixel.tile_beats(source, tx, ty))
    return quads


# SELF-TEST

def _self_test():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    source = [[pixel.pack_pixel(((3 * x + y) & 1023, (x ^ y) & 1023, (5 * y) & 1023)) for x in range(256)]
              for y in range(16)]
    device = Device(source)
    identity = warp.reference_homography(1, 1, 0, 0, 0, 0)
    for b in range(16):
        for i in range(9):
            check("coef write", device.write(registers.coef_address(b, i), identity[i]), registers.OKAY)
    for line in range(2048):
        device.write(registers.silhouette_address(line, 0), warp.silhouette_entry(0, 0xFFFF, 0) & 0xFFFFFFFF)
        device.write(registers.silhouette_address(line, 1), 0)
    device.write(registers.FRAME_SIZE, registers.pack_frame_size(8, 2))
    device.write(registers.SRC_SIZE, registers.pack_src_size(2, 2))
    device.write(registers.CTRL, registers.pack_ctrl(1, 0, 0))
    check("live copy write", device.write(registers.silhouette_address(3, 1), 0), registers.ERROR)
    check("other copy write", device.write(registers.silhouette_address(1027, 1), 0), registers.OKAY)

    vehicle = [[pixel.pack_pixel((x, y, 7)) for x in range(8)] for y in range(2)]
    output = device.vehicle_frame(vehicle_beats(vehicle))
    check("passed through without an angle", output, vehicle_beats(vehicle))

    # a frame one line long: the extra line passes unchanged and sets long_frame
    long_frame = vehicle_beats(vehicle + [vehicle[0]])
    output = device.vehicle_frame(long_frame)
    check("long frame pass", output[8][0], long_frame[8][0])
    check("long frame status", device.read(registers.STATUS)[1] >> 8 & 1, 1)

    check("angle reset", device.read(registers.ANGLE), (registers.OKAY, 0))
    device.pass_done(5 << 6 | 9)
    check("angle valid", device.read(registers.ANGLE), (registers.OKAY, 1 << 16 | 5 << 6 | 9))
    check("angle used before frame end", device.read(registers.ANGLE_USED)[1], 0)
    device.vehicle_frame(vehicle_beats(vehicle))
    check("angle used after frame end", device.read(registers.ANGLE_USED)[1], 5 << 6 | 9)
    check("stale latches", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 1)
    device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
    output = device.vehicle_frame(vehicle_beats(vehicle))
    check("identity frame", output[1][0], pixel.pack_beat(source[0][2], source[0][3]))
    check("identity flags", [beat[1:] for beat in output[:4]], [(0, 1), (0, 0), (0, 0), (1, 0)])
    check("stale without a pass", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 1)
    device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
    device.pass_done(3 << 6)
    device.vehicle_frame(vehicle_beats(vehicle))
    check("fresh after a pass", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 0)

    # a pass in the latch cycle: its angle is taken, the latch is stale, the next latch is not
    device.core_reset()
    device.write(registers.FRAME_SIZE, registers.pack_frame_size(8, 2))
    device.write(registers.SRC_SIZE, registers.pack_src_size(2, 2))
    device.write(registers.CTRL, registers.pack_ctrl(1, 0, 0))
    device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
    beats = vehicle_beats(vehicle)
    output = device.vehicle_frame(beats[:-1])
    device.pass_done(7 << 6, in_latch_cycle=True)
    output += device.vehicle_frame(beats[-1:])
    check("passed through before the pass", output, beats)
    check("angle taken in the latch cycle", device.read(registers.ANGLE_USED)[1], 7 << 6)
    check("stale in the latch cycle", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 1)
    device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
    output = device.vehicle_frame(beats)
    check("composited after the latch cycle", output[1][0], pixel.pack_beat(source[0][2], source[0][3]))
    check("pass counted at the next latch", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 0)

    templates = [[(t * 977 + r * 131) & tracking.ROW_MASK for r in range(64)] for t in range(16)]
    check("template words", templates_from_words(tracking.template_store_words(templates)), templates)

    if failures:
        for line in failures:
            print("FAIL " + line)
        return 1
    print("PASS model.cherimoya_tvc self-test")
    return 0


if __name__ == "__main__":
    sys.exit(_self_test())
