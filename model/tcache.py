from model.lanes import plane_height

TILE = 16
WAYS = 4


def tile_of(row, col):
    return col >> 4, row >> 4


def set_of(tc, tr):
    return (tr & 3) << 2 | (tc & 3)


def slot_of(set_index, way):
    return WAYS * set_index + way


def bank_of(row, col):
    return 2 * (row & 3) + ((col >> 3) & 1)


def bank_address(slot, row):
    return 4 * slot + ((row & 15) >> 2)


def tile_row_source(plane, tc, tr, k, width):
    height = plane_height(plane, width)
    if tr == -1:
        return 15 - k, (TILE * tc + width // 2) % width
    if tr == height // TILE:
        return height - 1 - k, (TILE * tc + width // 2) % width
    if not 0 <= tr < height // TILE:
        raise ValueError(f"tile row {tr} outside -1..{height // TILE}")
    return TILE * tr + k, TILE * tc


def tile_lookup(plane, row, col, width):
    tc, tr = tile_of(row, col)
    source_row, source_col = tile_row_source(plane, tc, tr, row & 15, width)
    return source_row, source_col + (col & 15)


def fill_address(base, stride, row, col):
    return base + row * stride + 2 * col


def relative(col, origin, width):
    return ((col - origin + width // 2) % width) - width // 2


def group_windows(lanes, width, rows_from_fitting=False):
    """lanes: (c0, c1, r0) per lane, r1 = r0 + 1; returns (ws, rs, lane indices) per read"""
    unserved = list(range(len(lanes)))
    reads = []
    while unserved:
        origin = lanes[unserved[0]][0]
        lowest = min(relative(c, origin, width) for n in unserved for c in lanes[n][:2])
        ws = ((origin + lowest) % width) & ~7
        columns_fit = [n for n in unserved if all((c - ws) % width < 16 for c in lanes[n][:2])]
        rs = min(lanes[n][2] for n in (columns_fit if rows_from_fitting else unserved))
        served = [n for n in columns_fit if lanes[n][2] + 1 <= rs + 3]
        if not served:
            raise RuntimeError(f"no lane fits the window at column {ws}, row {rs}")
        reads.append((ws, rs, served))
        unserved = [n for n in unserved if n not in served]
    return reads
