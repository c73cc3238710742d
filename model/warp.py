"""Bit-exact model of the coordinate path (matrix, exact points, linear steps, alpha, FIFO entries)."""

import random
import sys
from fractions import Fraction

COEF_FRACTION = (24, 24, 16, 24, 24, 16, 36, 36, 24)
SEED_BITS = 7
RECIPROCAL_BITS = 24
SEGMENT = 16
DENOMINATOR_MIN = 1 << 23
NUMERATOR_MAX = (1 << 24) - 1
NUMERATOR_MIN = 1 - (1 << 24)
QUOTIENT_SHIFT = 27
ALPHA_SLOPE_SHIFT = 12


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def round_half_up_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# MATRIX INTERPOLATION

def interpolate_matrix(coefs, angle):
    """coefs[b][i]: 32-bit register values, angle: Q4.6. Returns 9 signed ints."""
    angle_bin = (angle >> 6) & 15
    fraction = angle & 63
    if angle_bin == 15:
        fraction = 0
    upper_bin = min(angle_bin + 1, 15)
    result = []
    for i in range(9):
        low = signed32(coefs[angle_bin][i])
        high = signed32(coefs[upper_bin][i])
        result.append(low + round_half_up_shift((high - low) * fraction, 6))
    return result


def encode_coefficients(matrix):
    """Register values for a matrix of Fractions (or ints), with h22 scaled as given."""
    words = []
    for i in range(9):
        value = Fraction(matrix[i]) * (1 << COEF_FRACTION[i])
        scaled = (value.numerator * 2 + value.denominator) // (2 * value.denominator)
        if not -(1 << 31) <= scaled < (1 << 31):
            raise ValueError("coefficient %d out of range" % i)
        words.append(scaled & 0xFFFFFFFF)
    return words


# RECIPROCAL

def seed_table():
    return [((1 << 18) // (257 + 2 * i) + 1) // 2 for i in range(1 << SEED_BITS)]


SEEDS = seed_table()


def reciprocal(w):
    """w in [2^23, 2^24) as Q0.24; returns about 2^47 / w as a 24-bit Q1.23 value."""
    if not DENOMINATOR_MIN <= w < (1 << 24):
        raise ValueError("reciprocal operand not normalised")
    r = SEEDS[(w >> 16) & 127] << 15
    for _ in range(2):
        error = ((1 << 48) - 1 - w * r) >> 24
        r = min((r * error) >> 23, (1 << RECIPROCAL_BITS) - 1)
    return r


# EXACT POINTS

def saturate_numerator(value):
    return max(NUMERATOR_MIN, min(NUMERATOR_MAX, value))


def exact_point(numerator_u, numerator_v, denominator):
    """Q12.8 (u, v) from the sums in units of 2^-24 and 2^-36, before the clamp."""
    if denominator < DENOMINATOR_MIN:
        return 0, 0
    shift = denominator.bit_length() - 24
    r = reciprocal(denominator >> shift)
    u = round_half_up_shift(saturate_numerator(numerator_u >> shift) * r, QUOTIENT_SHIFT)
    v = round_half_up_shift(saturate_numerator(numerator_v >> shift) * r, QUOTIENT_SHIFT)
    return u, v


def frame_geometry(width, height, tiles_x, tiles_y):
    width = min(max(width & ~1, 2), 4096)
    height = min(max(height, 1), 1024)
    tiles_x = min(max(tiles_x, 1), 32)
    tiles_y = min(max(tiles_y, 1), 512)
    return width, height, tiles_x, tiles_y


def line_points(h, y, width):
    """Exact points of line y at x = 0, 16, ... , 16 * ceil(width / 16)."""
    count = (width + SEGMENT - 1) // SEGMENT + 1
    points = []
    for k in range(count):
        x = SEGMENT * k
        numerator_u = h[0] * x + h[1] * y + (h[2] << 8)
        numerator_v = h[3] * x + h[4] * y + (h[5] << 8)
        denominator = h[6] * x + h[7] * y + (h[8] << 12)
        points.append(exact_point(numerator_u, numerator_v, denominator))
    return points


def frame_coordinates(h, width, height, tiles_x, tiles_y):
    """Per line, the clamped Q12.8 (u, v) of every output pixel."""
    width, height, tiles_x, tiles_y = frame_geometry(width, height, tiles_x, tiles_y)
    u_max = (128 * tiles_x - 1) * 256 - 1
    v_max = (8 * tiles_y - 1) * 256 - 1
    lines = []
    for y in range(height):
        points = line_points(h, y, width)
        line = []
        for x in range(width):
            k, j = divmod(x, SEGMENT)
            (u_left, v_left), (u_right, v_right) = points[k], points[k + 1]
            u = u_left + round_half_up_shift((u_right - u_left) * j, 4)
            v = v_left + round_half_up_shift((v_right - v_left) * j, 4)
            line.append((min(max(u, 0), u_max), min(max(v, 0), v_max)))
        lines.append(line)
    return lines


# SILHOUETTE AND ALPHA

def silhouette_entry(left_q12_4, right_q12_4, feather):
    return (feather & 127) << 32 | (right_q12_4 & 0xFFFF) << 16 | (left_q12_4 & 0xFFFF)


def feather_slope(feather):
    """round_half_up(255 * 2^8 / feather), 16 bits."""
    return (2 * 65280 + feather) // (2 * feather)


def alpha_pixel(entry39, x):
    left = entry39 & 0xFFFF
    right = (entry39 >> 16) & 0xFFFF
    feather = (entry39 >> 32) & 127
    position = 16 * x
    distance = min(position - left, right - position)
    if feather == 0:
        return 255 if distance >= 0 else 0
    distance = min(max(distance, 0), 16 * feather)
    return min(255, round_half_up_shift(distance * feather_slope(feather), ALPHA_SLOPE_SHIFT))


def alpha_line(entry39, width):
    return [alpha_pixel(entry39, x) for x in range(width)]


# COORDINATE FIFO ENTRIES

def pack_entry(u0, v0, u1, v1, alpha0, alpha1, frame_start, line_end, frame_end):
    return (frame_start << 98 | line_end << 97 | frame_end << 96 | alpha1 << 88 | alpha0 << 80
            | v1 << 60 | u1 << 40 | v0 << 20 | u0)


def frame_entries(h, width, height, tiles_x, tiles_y, silhouette, copy):
    """The FIFO entries of one frame; silhouette is the 2048-line table."""
    width, height, tiles_x, tiles_y = frame_geometry(width, height, tiles_x, tiles_y)
    coordinates = frame_coordinates(h, width, height, tiles_x, tiles_y)
    entries = []
    for y in range(height):
        alpha = alpha_line(silhouette[1024 * copy + y], width)
        line = coordinates[y]
        for x in range(0, width, 2):
            line_end = int(x == width - 2)
            entries.append(pack_entry(line[x][0], line[x][1], line[x + 1][0], line[x + 1][1],
                                      alpha[x], alpha[x + 1], int(x == 0 and y == 0), line_end,
                                      int(line_end and y == height - 1)))
    return entries


# SELF-TEST

def reference_homography(scale_u, scale_v, offset_u, offset_v, perspective_x, perspective_y):
    """Register words of a simple projective map with h22 = 1, for tests."""
    matrix = [Fraction(scale_u), Fraction(0), Fraction(offset_u),
              Fraction(0), Fraction(scale_v), Fraction(offset_v),
              Fraction(perspective_x), Fraction(perspective_y), Fraction(1)]
    return encode_coefficients(matrix)


def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: got %r, expected %r" % (name, got, expected))

    # reciprocal within 4 LSB of 2^47 / w, and two fixed values
    generator = random.Random(7)
    for w in [1 << 23, (1 << 24) - 1] + [generator.randrange(1 << 23, 1 << 24) for _ in range(20000)]:
        exact = Fraction(1 << 47, w)
        if abs(reciprocal(w) - exact) > 4:
            failures.append("reciprocal(%d) = %d, exact %s" % (w, reciprocal(w), float(exact)))
            break
    check("reciprocal(2^23)", reciprocal(1 << 23), 16777213)
    check("reciprocal(3*2^22)", reciprocal(3 << 22), 11184809)

    # interpolation halfway between bins, rounding half up, bin 15 fraction ignored
    coefs = [[0] * 9 for _ in range(16)]
    coefs[3] = [100, -100, 0, 7, 0, 0, 0, 0, 1 << 24]
    coefs[4] = [103, -103, 1 << 20, 8, 0, 0, 0, 0, 1 << 24]
    coefs[15] = [5] * 9
    check("interpolate bin 3.5", interpolate_matrix(coefs, 3 << 6 | 32),
          [102, -101, 1 << 19, 8, 0, 0, 0, 0, 1 << 24])
    check("interpolate bin 15", interpolate_matrix(coefs, 15 << 6 | 40), [5] * 9)
    check("interpolate negative wrap", interpolate_matrix([[0x80000000] * 9, [0x7FFFFFFF] * 9] + [[0] * 9] * 14, 63),
          [signed32(0x80000000) + round_half_up_shift(63 * ((1 << 32) - 1), 6)] * 9)

    # identity map gives u = 256 x, v = 256 y, clamped at the source edge
    identity = [signed32(w) for w in reference_homography(1, 1, 0, 0, 0, 0)]
    lines = frame_coordinates(identity, 40, 3, 1, 1)
    check("identity x=37", lines[2][37], (37 * 256, 2 * 256))
    lines = frame_coordinates(identity, 200, 10, 1, 1)
    check("identity clamp", lines[9][199], (127 * 256 - 1, 7 * 256 - 1))

    # a perspective map against exact rational arithmetic at the exact points
    words = reference_homography(Fraction(3, 4), Fraction(5, 4), 100, 37, Fraction(1, 20000), Fraction(-1, 9000))
    h = [signed32(w) for w in words]
    lines = frame_coordinates(h, 1024, 64, 32, 512)
    for y in (0, 17, 63):
        for x in (0, 512, 1008):
            denominator = Fraction(h[6], 1 << 36) * x + Fraction(h[7], 1 << 36) * y + Fraction(h[8], 1 << 24)
            u = (Fraction(h[0], 1 << 24) * x + Fraction(h[1], 1 << 24) * y + Fraction(h[2], 1 << 16)) / denominator
            if abs(lines[y][x][0] - u * 256) > 1:
                failures.append("perspective (%d, %d): u %d against %s" % (x, y, lines[y][x][0], float(u * 256)))
    check("perspective pixel (1, 0)", lines[0][1], (25791, 9472))

    # a non-positive denominator gives 0 before the clamp
    check("negative denominator", exact_point(1 << 30, 1 << 30, -5), (0, 0))

    # alpha ramp: left edge 10.0, right edge 50.0, feather 4
    entry = silhouette_entry(10 * 16, 50 * 16, 4)
    check("alpha ramp", alpha_line(entry, 56)[8:16], [0, 0, 0, 64, 128, 191, 255, 255])
    check("alpha right ramp", alpha_line(entry, 56)[45:52], [255, 255, 191, 128, 64, 0, 0])
    check("alpha hard edge", alpha_line(silhouette_entry(10 * 16 + 8, 12 * 16, 0), 14)[9:14], [0, 0, 255, 255, 0])

    # entry packing and marks
    table = [silhouette_entry(0, 0xFFFF, 0)] * 2048
    entries = frame_entries(identity, 4, 2, 1, 1, table, 1)
    check("entry count", len(entries), 4)
    check("first entry", entries[0], 1 << 98 | 255 << 88 | 255 << 80 | 256 << 40)
    check("last entry marks", entries[3] >> 96, 0b011)

    if failures:
        for line in failures:
            print("FAIL " + line)
        return 1
    print("PASS model.warp self-test")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
