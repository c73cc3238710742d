"""Register map of the AHB-Lite port: addresses, field packing and the response to each transfer."""

CTRL = 0x0000
STATUS = 0x0004
FRAME_SIZE = 0x0008
SRC_SIZE = 0x000C
ROI_CFG = 0x0010
ANGLE = 0x0014
ANGLE_USED = 0x0018
HSTATUS = 0x001C

COEF_BASE = 0x0100
TEMPLATE_BASE = 0x2000
SILHOUETTE_BASE = 0x8000

BINS = 16
COEFS_PER_BIN = 9
TEMPLATE_WORDS = 256
TEMPLATE_SLICES = 8
SILHOUETTE_LINES = 2048

# CTRL bits
CTRL_COMP_ENABLE = 0
CTRL_TRACK_ENABLE = 1
CTRL_SIL_COPY = 4

# STATUS bits
STATUS_ANGLE_VALID = 0
STATUS_SIL_COPY_LIVE = 1
STATUS_LONG_FRAME = 8
STATUS_EARLY_FRAME_START = 9
STATUS_LINE_MISMATCH = 10
STATUS_TILE_TLAST_ERROR = 11
STATUS_ANGLE_STALE = 12
STATUS_ROI_FRAME_ERROR = 13
STATUS_STICKY_MASK = 0x3F << STATUS_LONG_FRAME

# HSTATUS bits
HSTATUS_CORE_RESET_SEEN = 0

# Bits that hold written values (RW) or clear on a written 1 (W1C)
WRITE_MASK = {
    CTRL: 0x0000_0013,
    FRAME_SIZE: 0x07FF_1FFF,
    SRC_SIZE: 0x03FF_003F,
    ROI_CFG: 0x07FF_0007,
}

RESET_VALUE = {
    CTRL: 0,
    STATUS: 0,
    FRAME_SIZE: 0,
    SRC_SIZE: 0,
    ROI_CFG: 0,
    HSTATUS: 0,
}

OKAY = "OKAY"
ERROR = "ERROR"
WORD_SIZE = 0b010


def coef_address(b, i):
    if not 0 <= b < BINS or not 0 <= i < COEFS_PER_BIN:
        raise ValueError("coefficient bin must be 0..15 and index 0..8")
    return COEF_BASE + 4 * (COEFS_PER_BIN * b + i)


def template_address(w, j):
    if not 0 <= w < TEMPLATE_WORDS or not 0 <= j < TEMPLATE_SLICES:
        raise ValueError("template word must be 0..255 and slice 0..7")
    return TEMPLATE_BASE + 32 * w + 4 * j


def silhouette_address(line, half):
    if not 0 <= line < SILHOUETTE_LINES or half not in (0, 1):
        raise ValueError("silhouette line must be 0..2047 and half 0 or 1")
    return SILHOUETTE_BASE + 8 * line + 4 * half


# FIELD PACKING

def pack_ctrl(comp_enable, track_enable, sil_copy):
    return (int(bool(comp_enable)) << CTRL_COMP_ENABLE
            | int(bool(track_enable)) << CTRL_TRACK_ENABLE
            | int(bool(sil_copy)) << CTRL_SIL_COPY)


def pack_frame_size(width, height):
    if width % 2 or not 2 <= width <= 4096:
        raise ValueError("frame width must be even, 2..4096")
    if not 1 <= height <= 1024:
        raise ValueError("frame height must be 1..1024")
    return width | height << 16


def pack_src_size(tiles_x, tiles_y):
    if not 1 <= tiles_x <= 32 or not 1 <= tiles_y <= 512:
        raise ValueError("source size must be 1..32 tiles wide and 1..512 tiles tall")
    return tiles_x | tiles_y << 16


def pack_roi_cfg(k, threshold):
    if not 0 <= k <= 4 or not 0 <= threshold < 1 << 11:
        raise ValueError("ROI k must be 0..4 and the threshold 0..2047")
    return k | threshold << 16


def unpack_frame_size(value):
    return value & 0x1FFF, value >> 16 & 0x7FF


def unpack_src_size(value):
    return value & 0x3F, value >> 16 & 0x3FF


def unpack_roi_cfg(value):
    return value & 0x7, value >> 16 & 0x7FF


def pack_status(angle_valid, sil_copy_live, sticky):
    return (int(bool(angle_valid)) << STATUS_ANGLE_VALID
            | int(bool(sil_copy_live)) << STATUS_SIL_COPY_LIVE
            | (sticky & 0x3F) << STATUS_LONG_FRAME)


def pack_angle(angle, angle_valid):
    return (angle & 0x3FF) | int(bool(angle_valid)) << 16


def template_slices(word):
    """Split a 256-bit template store word into the eight 32-bit slices written to TEMPLATE j = 0..7."""
    return [word >> (32 * j) & 0xFFFF_FFFF for j in range(TEMPLATE_SLICES)]


def silhouette_halves(entry):
    """Split a 39-bit silhouette entry into the low and high words written to a SILHOUETTE line."""
    return entry & 0xFFFF_FFFF, entry >> 32 & 0x7F


# DECODE

def region(address):
    """Name of the region that holds a word address, or None outside the map."""
    if address & 3:
        return None
    if address <= HSTATUS:
        return "register"
    if COEF_BASE <= address < coef_address(BINS - 1, COEFS_PER_BIN - 1) + 4:
        return "coef"
    if TEMPLATE_BASE <= address < TEMPLATE_BASE + 32 * TEMPLATE_WORDS:
        return "template"
    if SILHOUETTE_BASE <= address < SILHOUETTE_BASE + 8 * SILHOUETTE_LINES:
        return "silhouette"
    return None


def decode_response(address, write, size=WORD_SIZE, core_in_reset=False):
    """Response decided in the address phase: ERROR, or OKAY if the transfer is passed on."""
    if size != WORD_SIZE or address & 3:
        return ERROR
    kind = region(address)
    if kind is None:
        return ERROR
    if not write and kind in ("template", "silhouette"):
        return ERROR
    if core_in_reset and address != HSTATUS:
        return ERROR
    return OKAY


def coef_location(address):
    """Bin and index of a COEF address."""
    offset = (address - COEF_BASE) >> 2
    return divmod(offset, COEFS_PER_BIN)


# SELF-TEST

def _self_test():
    assert coef_address(0, 0) == 0x0100
    assert coef_address(0, 8) == 0x0120
    assert coef_address(1, 0) == 0x0124
    assert coef_address(15, 8) == 0x033C
    assert template_address(0, 0) == 0x2000
    assert template_address(255, 7) == 0x3FFC
    assert silhouette_address(0, 1) == 0x8004
    assert silhouette_address(2047, 1) == 0xBFFC

    addresses = {coef_address(b, i) for b in range(BINS) for i in range(COEFS_PER_BIN)}
    assert len(addresses) == BINS * COEFS_PER_BIN
    for b in range(BINS):
        for i in range(COEFS_PER_BIN):
            assert coef_location(coef_address(b, i)) == (b, i)

    assert pack_ctrl(1, 1, 1) == WRITE_MASK[CTRL]
    assert pack_frame_size(4096, 1024) == 0x0400_1000
    assert unpack_frame_size(pack_frame_size(1920, 1080 - 56)) == (1920, 1024)
    assert pack_src_size(32, 512) == 0x0200_0020
    assert pack_roi_cfg(4, 2047) == 0x07FF_0004
    assert pack_status(1, 1, 0x3F) == 0x3F03
    assert pack_angle(0x3FF, 1) == 0x1_03FF

    for bad in ((2, 0), (4098, 1), (3, 1), (64, 1025)):
        try:
            pack_frame_size(*bad)
        except ValueError:
            continue
        raise AssertionError("frame size %r accepted" % (bad,))

    entry = (0x55 << 32) | 0x1234_5678
    assert silhouette_halves(entry) == (0x1234_5678, 0x55)
    word = sum((j + 1) << (32 * j) for j in range(8))
    assert template_slices(word) == [1, 2, 3, 4, 5, 6, 7, 8]

    assert decode_response(CTRL, False) == OKAY
    assert decode_response(HSTATUS, True, core_in_reset=True) == OKAY
    assert decode_response(CTRL, True, core_in_reset=True) == ERROR
    assert decode_response(0x0020, False) == ERROR
    assert decode_response(0x00FC, True) == ERROR
    assert decode_response(0x0340, True) == ERROR
    assert decode_response(0x033C, True) == OKAY
    assert decode_response(0x0002, True) == ERROR
    assert decode_response(CTRL, True, size=0b001) == ERROR
    assert decode_response(template_address(3, 7), True) == OKAY
    assert decode_response(template_address(3, 7), False) == ERROR
    assert decode_response(silhouette_address(9, 0), False) == ERROR
    assert decode_response(0x4000, True) == ERROR
    assert decode_response(0xC000, True) == ERROR
    print("registers self-test passed")


if __name__ == "__main__":
    _self_test()
