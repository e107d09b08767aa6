from model.picture import picture_value

LUMA = 0
CHROMA = 1


def wrap_difference(value, width):
    full = width << 16
    return ((value + full // 2) % full) - full // 2


def block_constants(grid, width, bx, by):
    cnw, rnw = grid[by][bx]
    cne, rne = grid[by][bx + 1]
    csw, rsw = grid[by + 1][bx]
    cse, rse = grid[by + 1][bx + 1]
    return {
        "cnw": cnw, "rnw": rnw,
        "dce": wrap_difference(cne - cnw, width),
        "dcs": wrap_difference(csw - cnw, width),
        "dcse": wrap_difference(cse - cnw, width),
        "dre": rne - rnw, "drs": rsw - rnw, "drse": rse - rnw,
    }


def weights(plane, index):
    if plane == LUMA:
        i, j = index % 32, index // 32
        return 2 * i + 1, 2 * j + 1, 0
    m = index // 32
    k = (index % 32) // 2
    component = index % 2
    return 4 * k + 1, 4 * m + 2, component


def blend(a, b, east, south, southeast):
    left = b * south
    right = (64 - b) * east + b * southeast
    return (64 - a) * left + a * right


def coordinate(constants, a, b):
    x = constants["cnw"] + (blend(a, b, constants["dce"], constants["dcs"], constants["dcse"]) >> 12)
    y = constants["rnw"] + (blend(a, b, constants["dre"], constants["drs"], constants["drse"]) >> 12)
    return x, y


def position(plane, x, y):
    if plane == LUMA:
        return x - (1 << 15), y - (1 << 15)
    return (x >> 1) - (1 << 14), (y >> 1) - (1 << 15)


def split(value):
    return value >> 16, (value >> 10) & 63


def taps(plane, component, ix, iy, width):
    if plane == LUMA:
        c0 = ix % width
        c1 = (ix + 1) % width
    else:
        pairs = width // 2
        c0 = 2 * (ix % pairs) + component
        c1 = 2 * ((ix + 1) % pairs) + component
    return c0, c1, iy, iy + 1


def plane_height(plane, width):
    return width // 2 if plane == LUMA else width // 4


def fold(plane, row, col, width):
    height = plane_height(plane, width)
    if row == -1:
        return 0, (col + width // 2) % width
    if row == height:
        return height - 1, (col + width // 2) % width
    if not 0 <= row < height:
        raise ValueError(f"source row {row} outside -1..{height}")
    return row, col


def bilinear(p00, p01, p10, p11, fx, fy):
    h0 = p00 * (64 - fx) + p01 * fx
    h1 = p10 * (64 - fx) + p11 * fx
    v = h0 * (64 - fy) + h1 * fy
    return (v + 2048) >> 12


def sample(constants, width, plane, index, seed, fetch=None):
    if fetch is None:
        def fetch(row, col):
            return picture_value(plane, *fold(plane, row, col, width), seed)

    a, b, component = weights(plane, index)
    x, y = coordinate(constants, a, b)
    px, py = position(plane, x, y)
    ix, fx = split(px)
    iy, fy = split(py)
    c0, c1, r0, r1 = taps(plane, component, ix, iy, width)
    p00, p01, p10, p11 = fetch(r0, c0), fetch(r0, c1), fetch(r1, c0), fetch(r1, c1)
    out = bilinear(p00, p01, p10, p11, fx, fy)
    return {
        "a": a, "b": b, "x": x, "y": y, "px": px, "py": py,
        "ix": ix, "fx": fx, "iy": iy, "fy": fy,
        "c0": c0, "c1": c1, "r0": r0, "r1": r1,
        "p00": p00, "p01": p01, "p10": p10, "p11": p11, "out": out,
    }


def output_position(plane, bx, by, index):
    if plane == LUMA:
        return 32 * by + index // 32, 32 * bx + index % 32
    return 16 * by + index // 32, 32 * bx + index % 32
