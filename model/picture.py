def picture(plane, row, col, seed):
    return ((3 * col + 5 * row + 17 * ((col >> 3) ^ (row >> 3)) + 256 * plane + seed) & 1023) << 6


def picture_value(plane, row, col, seed):
    return picture(plane, row, col, seed) >> 6


def picture_array(plane, rows, cols, seed):
    return (3 * cols + 5 * rows + 17 * ((cols >> 3) ^ (rows >> 3)) + 256 * plane + seed) & 1023
