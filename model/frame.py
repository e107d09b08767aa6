import zlib

import numpy as np

from model.lanes import CHROMA, LUMA
from model.mapper import geometry, grid as build_grid
from model.picture import picture_array


def block_row_constants(grid, width, by):
    full = width << 16
    north = np.array(grid[by], dtype=np.int64)
    south = np.array(grid[by + 1], dtype=np.int64)
    cnw, rnw = north[:-1, 0], north[:-1, 1]

    def wrap(value):
        return ((value + full // 2) % full) - full // 2

    return {
        "cnw": cnw, "rnw": rnw,
        "dce": wrap(north[1:, 0] - cnw), "dcs": wrap(south[:-1, 0] - cnw), "dcse": wrap(south[1:, 0] - cnw),
        "dre": north[1:, 1] - rnw, "drs": south[:-1, 1] - rnw, "drse": south[1:, 1] - rnw,
    }


def block_row_weights(plane):
    index = np.arange(1024 if plane == LUMA else 512, dtype=np.int64)
    if plane == LUMA:
        return 2 * (index % 32) + 1, 2 * (index // 32) + 1, np.zeros_like(index)
    return 4 * ((index % 32) // 2) + 1, 4 * (index // 32) + 2, index % 2


def fetch(plane, rows, cols, width, seed):
    height = width // 2 if plane == LUMA else width // 4
    low, high = rows.min(), rows.max()
    if low < -1 or high > height:
        raise ValueError("source row outside the folded range")
    if low < 0 or high >= height:
        outside = (rows < 0) | (rows >= height)
        rows = np.clip(rows, 0, height - 1)
        cols = np.where(outside, (cols + width // 2) % width, cols)
    return picture_array(plane, rows, cols, seed)


def block_row_taps(grid, width, by, plane):
    constants = {k: v[:, None] for k, v in block_row_constants(grid, width, by).items()}
    a, b, component = block_row_weights(plane)

    def blend(east, south, southeast):
        left = b * south
        right = (64 - b) * east + b * southeast
        return (64 - a) * left + a * right

    x = constants["cnw"] + (blend(constants["dce"], constants["dcs"], constants["dcse"]) >> 12)
    y = constants["rnw"] + (blend(constants["dre"], constants["drs"], constants["drse"]) >> 12)

    if plane == LUMA:
        px, py = x - (1 << 15), y - (1 << 15)
    else:
        px, py = (x >> 1) - (1 << 14), (y >> 1) - (1 << 15)
    ix, fx = px >> 16, (px >> 10) & 63
    iy, fy = py >> 16, (py >> 10) & 63

    if plane == LUMA:
        c0 = ix % width
        c1 = (ix + 1) % width
    else:
        pairs = width // 2
        c0 = 2 * (ix % pairs) + component
        c1 = 2 * ((ix + 1) % pairs) + component
    return {"x": x, "y": y, "fx": fx, "fy": fy, "c0": c0, "c1": c1, "r0": iy, "r1": iy + 1}


def render_block_row(grid, width, by, plane, seed):
    taps = block_row_taps(grid, width, by, plane)
    c0, c1, r0, r1 = taps["c0"], taps["c1"], taps["r0"], taps["r1"]
    fx, fy = taps["fx"], taps["fy"]

    p00 = fetch(plane, r0, c0, width, seed)
    p01 = fetch(plane, r0, c1, width, seed)
    p10 = fetch(plane, r1, c0, width, seed)
    p11 = fetch(plane, r1, c1, width, seed)
    h0 = p00 * (64 - fx) + p01 * fx
    h1 = p10 * (64 - fx) + p11 * fx
    out = (h0 * (64 - fy) + h1 * fy + 2048) >> 12

    # reorder block by block results into plane rows
    ncols = len(grid[by]) - 1
    rows_in_block = out.shape[1] // 32
    return out.reshape(ncols, rows_in_block, 32).transpose(1, 0, 2).reshape(rows_in_block, 32 * ncols)


def render(width, matrix, seed, block_rows=None, grid=None):
    ncols, nrows, _ = geometry(width)
    if grid is None:
        grid = build_grid(width, matrix)
    if block_rows is None:
        block_rows = nrows
    luma = np.zeros((32 * block_rows, width), dtype=np.uint16)
    chroma = np.zeros((16 * block_rows, width), dtype=np.uint16)
    for by in range(block_rows):
        luma[32 * by:32 * by + 32] = render_block_row(grid, width, by, LUMA, seed)
        chroma[16 * by:16 * by + 16] = render_block_row(grid, width, by, CHROMA, seed)
    return luma, chroma


def row_crc(samples):
    words = (np.asarray(samples, dtype=np.uint16) << 6).astype("<u2")
    return zlib.crc32(words.tobytes()) & 0xFFFFFFFF


def row_crcs(luma, chroma):
    return [row_crc(row) for row in luma] + [row_crc(row) for row in chroma]
