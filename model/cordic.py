import math

ITERATIONS = 24
TURN = 1 << 28
HALF_TURN = 1 << 27
QUARTER_TURN = 1 << 26
ONE = 1 << 30

# frozen from build_tables() so that no float rounding can differ between machines
ATAN_TABLE = (
    33554432, 19808338, 10466182, 5312797, 2666708, 1334654, 667490, 333765,
    166885, 83443, 41722, 20861, 10430, 5215, 2608, 1304,
    652, 326, 163, 81, 41, 20, 10, 5,
)
GAIN_INVERSE = 652032874
GAIN = 1768195363


def build_tables():
    table = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * TURN) for i in range(ITERATIONS))
    product = 1.0
    for i in range(ITERATIONS):
        product *= math.sqrt(1 + 2.0 ** (-2 * i))
    return table, round(ONE / product), round(ONE * product)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap_angle(value):
    return wrap(value, 28)


def check_range(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} exceeds {bits} bits signed")


def rot(theta):
    theta = wrap_angle(theta)
    bit27 = (theta >> 27) & 1
    bit26 = (theta >> 26) & 1
    if bit27 != bit26:
        z = wrap_angle(theta + HALF_TURN)
        negate = True
    else:
        z = theta
        negate = False

    x = GAIN_INVERSE
    y = 0
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        check_range(x, 34, "rot x")
        check_range(y, 34, "rot y")

    if negate:
        return -x, -y
    return x, y


def vec(x, y):
    if x < 0:
        x, y = -x, -y
        z = HALF_TURN
    else:
        z = 0

    for i in range(ITERATIONS):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        check_range(x, 36, "vec x")
        check_range(y, 36, "vec y")

    return wrap_angle(z), x
