import math

ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
WIDTH = 19


def wrap(value, bits=WIDTH):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def angle_table():
    return tuple(round(65536 * math.atan(2.0 ** -index) / (2 * math.pi)) for index in range(14))


def scale(i, q):
    """Largest shift up to 16 that keeps both parts within 17 signed bits."""
    shift = 16
    while not all(-65536 <= value << shift <= 65535 for value in (i, q)):
        shift -= 1
    return shift


def phase(i, q, angles=ANGLES):
    shift = scale(i, q)
    x = wrap(i << shift)
    y = wrap(q << shift)
    if x < 0:
        x, y, z = wrap(-x), wrap(-y), 32768
    else:
        z = 0
    for index, angle in enumerate(angles):
        if y >= 0:
            x, y, z = wrap(x + (y >> index)), wrap(y - (x >> index)), z + angle
        else:
            x, y, z = wrap(x - (y >> index)), wrap(y + (x >> index)), z - angle
        z &= 0xFFFF
    return z
