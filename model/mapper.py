from model.cordic import GAIN, HALF_TURN, QUARTER_TURN, TURN, check_range, rot, vec, wrap_angle

MIN_WIDTH = 128
MAX_WIDTH = 7680


def check_width(width):
    if width % 64 or not MIN_WIDTH <= width <= MAX_WIDTH:
        raise ValueError(f"width {width} is not a multiple of 64 in {MIN_WIDTH}..{MAX_WIDTH}")


def geometry(width):
    check_width(width)
    ncols = width // 32
    nrows = width // 64
    step = (1 << 32) // ncols
    return ncols, nrows, step


def longitude(gc, step):
    return wrap_angle(((gc * step) >> 4) - HALF_TURN)


def latitude(gr, nrows, step):
    if gr == 0:
        return QUARTER_TURN
    if gr == nrows:
        return -QUARTER_TURN
    return QUARTER_TURN - ((gr * step) >> 4)


def inner_latitude(gr, nrows, step):
    if gr == 0:
        return QUARTER_TURN - (step >> 10)
    if gr == nrows:
        return -QUARTER_TURN + (step >> 10)
    return latitude(gr, nrows, step)


def direction(lat_cs, lon_cs):
    cos_lat, sin_lat = lat_cs
    cos_lon, sin_lon = lon_cs
    return (cos_lat * cos_lon) >> 30, (cos_lat * sin_lon) >> 30, sin_lat


def rotate(matrix, d):
    e = []
    for row in matrix:
        value = (row[0] * d[0] + row[1] * d[1] + row[2] * d[2]) >> 16
        check_range(value, 34, "rotated direction")
        e.append(value)
    return tuple(e)


def to_source(width, lon_out, lat_out):
    col = (((lon_out + HALF_TURN) % TURN) * width) >> 12
    row = ((QUARTER_TURN - lat_out) * width) >> 12
    return col, row


def grid_point(width, matrix, gc, gr, cache=None):
    ncols, nrows, step = geometry(width)
    if cache is None:
        cache = {}

    def rot_cached(angle):
        if angle not in cache:
            cache[angle] = rot(angle)
        return cache[angle]

    lon = longitude(gc, step)
    lat = latitude(gr, nrows, step)
    lon_cs = rot_cached(lon)
    lat_cs = rot_cached(lat)
    d = direction(lat_cs, lon_cs)
    e = rotate(matrix, d)
    lon_pole, radius = vec(e[0], e[1])
    ez_scaled = (e[2] * GAIN) >> 30
    lat_raw, _ = vec(radius, ez_scaled)
    lat_out = max(-QUARTER_TURN, min(QUARTER_TURN, lat_raw))

    # polar rows take longitude half a sample inside the pole, where it is defined
    lat_in = inner_latitude(gr, nrows, step)
    if lat_in == lat:
        lat_in_cs, d_in, e_in, lon_out = lat_cs, d, e, lon_pole
    else:
        lat_in_cs = rot_cached(lat_in)
        d_in = direction(lat_in_cs, lon_cs)
        e_in = rotate(matrix, d_in)
        lon_out, _ = vec(e_in[0], e_in[1])

    col, row = to_source(width, lon_out, lat_out)
    return {
        "gc": gc, "gr": gr, "lon": lon, "lat": lat,
        "cos_lon": lon_cs[0], "sin_lon": lon_cs[1], "cos_lat": lat_cs[0], "sin_lat": lat_cs[1],
        "d": d, "e": e, "radius": radius, "ez_scaled": ez_scaled, "lat_raw": lat_raw, "lat_out": lat_out,
        "lat_in": lat_in, "cos_lat_in": lat_in_cs[0], "sin_lat_in": lat_in_cs[1],
        "d_in": d_in, "e_in": e_in, "lon_out": lon_out,
        "col": col, "row": row,
    }


def grid(width, matrix):
    ncols, nrows, _ = geometry(width)
    cache = {}
    rows = []
    for gr in range(nrows + 1):
        points = []
        for gc in range(ncols + 1):
            point = grid_point(width, matrix, gc, gr, cache)
            points.append((point["col"], point["row"]))
        rows.append(points)
    return rows


def point_word(col, row):
    return (row & 0xFFFFFFFF) << 32 | (col & 0xFFFFFFFF)


def rcache_location(gc, gr):
    macro = gr % 2
    slot = (gr // 2) % 2
    address = 128 * slot + gc // 2
    offset = 64 * (gc % 2)
    return macro, address, offset
