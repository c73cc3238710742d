"""Bit-exact model of the tracking subsystem (luma, Sobel edge patch, template match, peak)."""

PATCH_SIZE = 64
TEMPLATE_COUNT = 16
ROW_MASK = (1 << PATCH_SIZE) - 1

# BT.709 weights in units of 1/256, canonical signed digit forms
LUMA_RED = 54      # 64 - 8 - 2
LUMA_GREEN = 183   # 256 - 64 - 8 - 1
LUMA_BLUE = 19     # 16 + 4 - 1
LUMA_ROUND = 128

THRESHOLD_MAX = (1 << 11) - 1
FRACTION_BITS = 6


def roi_size(k):
    if not 0 <= k <= 4:
        raise ValueError("ROI k must be 0..4")
    return PATCH_SIZE << k


def luma(r, g, b):
    return (LUMA_RED * r + LUMA_GREEN * g + LUMA_BLUE * b + LUMA_ROUND) >> 8


def luma_plane(frame, k):
    size = roi_size(k)
    if len(frame) != size or any(len(row) != size for row in frame):
        raise ValueError("frame must be %d x %d pixels" % (size, size))
    return [[luma(r, g, b) for (r, g, b) in row] for row in frame]


def sobel_magnitude(plane, y, x):
    top = plane[y - 1]
    mid = plane[y]
    bot = plane[y + 1]
    gx = (top[x + 1] + 2 * mid[x + 1] + bot[x + 1]) - (top[x - 1] + 2 * mid[x - 1] + bot[x - 1])
    gy = (bot[x - 1] + 2 * bot[x] + bot[x + 1]) - (top[x - 1] + 2 * top[x] + top[x + 1])
    return abs(gx) + abs(gy)


def edge_patch(frame, k, threshold):
    if not 0 <= threshold <= THRESHOLD_MAX:
        raise ValueError("threshold is 11 bits")
    plane = luma_plane(frame, k)
    size = roi_size(k)
    patch = [0] * PATCH_SIZE
    for y in range(1, size - 1):
        for x in range(1, size - 1):
            if sobel_magnitude(plane, y, x) > threshold:
                patch[y >> k] |= 1 << (x >> k)
    return patch


def shift_row(row, offset):
    if offset >= 0:
        return (row << offset) & ROW_MASK
    return row >> -offset


def match(patch, templates, offset_range):
    if not 2 <= offset_range <= 6:
        raise ValueError("offset range must be 2..6")
    scores = []
    for template in templates:
        line = []
        for offset in range(-offset_range, offset_range + 1):
            total = 0
            for r in range(PATCH_SIZE):
                total += bin(patch[r] & shift_row(template[r], offset)).count("1")
            line.append(total)
        scores.append(line)
    return scores


def bin_peaks(scores):
    # max over offsets; the first (lowest) offset wins a tie, which leaves the value unchanged
    return [max(line) for line in scores]


def fraction_divide(numerator, divisor):
    """Restoring division giving floor(32 * numerator / divisor) for numerator <= divisor."""
    if divisor == 0:
        return 0
    remainder = numerator
    quotient = 0
    for _ in range(FRACTION_BITS):
        quotient <<= 1
        if remainder >= divisor:
            quotient |= 1
            remainder -= divisor
        remainder <<= 1
    return quotient


def peak(scores, offset_range):
    if len(scores) != TEMPLATE_COUNT or any(len(line) != 2 * offset_range + 1 for line in scores):
        raise ValueError("scores must be 16 x (2R+1)")
    heights = bin_peaks(scores)
    best = 0
    for t in range(1, TEMPLATE_COUNT):
        if heights[t] > heights[best]:
            best = t
    top = heights[best]
    low = heights[best - 1] if best > 0 else 0
    high = heights[best + 1] if best < TEMPLATE_COUNT - 1 else 0
    if low > high:
        quotient = fraction_divide(low - high, top - high)
        if quotient == 0:
            return best << FRACTION_BITS
        return ((best - 1) << FRACTION_BITS) + (64 - quotient)
    quotient = fraction_divide(high - low, top - low)
    return (best << FRACTION_BITS) + quotient


def measure_angle(frame, k, threshold, templates, offset_range):
    patch = edge_patch(frame, k, threshold)
    return peak(match(patch, templates, offset_range), offset_range)


def template_store_words(templates):
    words = []
    for r in range(PATCH_SIZE):
        for g in range(4):
            word = 0
            for j in range(4):
                word |= (templates[4 * g + j][r] & ROW_MASK) << (64 * j)
            words.append(word)
    return words


def roi_beats(frame):
    """Pack a frame into ROI beats: (tdata, tuser, tlast) per beat in stream order."""
    beats = []
    for y, row in enumerate(frame):
        width = len(row)
        for x0 in range(0, width, 4):
            data = 0
            for i in range(4):
                r, g, b = row[x0 + i]
                data |= (r | (g << 8) | (b << 16)) << (24 * i)
            beats.append((data, int(y == 0 and x0 == 0), int(x0 + 4 == width)))
    return beats


def _self_test():
    failures = []
    count = [0]

    def check(name, got, want):
        count[0] += 1
        if got != want:
            failures.append("%s: got %r, want %r" % (name, got, want))

    # luma
    check("luma white", luma(255, 255, 255), 255)
    check("luma black", luma(0, 0, 0), 0)
    check("luma red", luma(255, 0, 0), 54)
    check("luma green", luma(0, 255, 0), 182)
    check("luma blue", luma(0, 0, 255), 19)

    # vertical step at column 32 of a k = 0 frame gives columns 31 and 32 on rows 1..62
    frame = [[(0, 0, 0)] * 32 + [(255, 255, 255)] * 32 for _ in range(64)]
    patch = edge_patch(frame, 0, 100)
    want = [0] + [(1 << 31) | (1 << 32)] * 62 + [0]
    check("step patch", patch, want)
    check("step patch high threshold", edge_patch(frame, 0, 2047), [0] * 64)
    check("step magnitude", sobel_magnitude(luma_plane(frame, 0), 5, 32), 1020)

    # the same step at k = 1 pools columns 63 and 64 into bins 31 and 32
    frame = [[(0, 0, 0)] * 64 + [(255, 255, 255)] * 64 for _ in range(128)]
    want = [(1 << 31) | (1 << 32)] * 64
    check("step patch k1", edge_patch(frame, 1, 100), want)

    # match: a single set bit against shifted templates
    patch = [0] * 64
    patch[10] = 1 << 20
    templates = [[0] * 64 for _ in range(16)]
    templates[3][10] = 1 << 18
    scores = match(patch, templates, 4)
    check("match offset", scores[3], [0, 0, 0, 0, 0, 0, 1, 0, 0])
    check("match others", sum(sum(line) for line in scores), 1)

    def flat(heights):
        return [[h] + [0] * 8 for h in heights]

    # peak cases
    check("peak all zero", peak(flat([0] * 16), 4), 0)
    heights = [0] * 16
    heights[15] = 40
    check("peak bin 15 alone", peak(flat(heights), 4), 15 << 6)
    heights[14] = 20
    check("peak bin 15 low neighbour", peak(flat(heights), 4), (14 << 6) + 48)
    heights = [0] * 16
    heights[0] = 50
    heights[1] = 25
    check("peak bin 0 high neighbour", peak(flat(heights), 4), 16)
    heights = [10] * 16
    check("peak ties", peak(flat(heights), 4), 32)
    heights = [0] * 16
    heights[6] = 30
    heights[7] = 30
    check("peak neighbour tie", peak(flat(heights), 4), (6 << 6) + 32)
    heights = [0] * 16
    heights[8] = 100
    heights[7] = 60
    heights[9] = 40
    check("peak lower lean", peak(flat(heights), 4), (7 << 6) + 54)
    heights[7] = 41
    check("peak lower lean small", peak(flat(heights), 4), 8 << 6)
    scores = flat([0] * 16)
    scores[4] = [3, 9, 9, 1, 0, 0, 0, 0, 0]
    check("peak offset max", peak(scores, 4), (4 << 6))

    words = template_store_words([[(t << 8) | r for r in range(64)] for t in range(16)])
    check("store word 4r+g", (words[4 * 5 + 2] >> 64) & ROW_MASK, (9 << 8) | 5)

    beats = roi_beats([[(1, 2, 3)] * 64 for _ in range(64)])
    check("beat count", len(beats), 1024)
    check("beat flags", (beats[0][1], beats[0][2], beats[15][2], beats[16][1]), (1, 0, 1, 0))
    check("beat data", beats[0][0] & 0xFFFFFF, 0x030201)

    if failures:
        for line in failures:
            print("FAIL " + line)
        raise SystemExit(1)
    print("tracking model self-test: PASS (%d checks)" % count[0])


if __name__ == "__main__":
    _self_test()
