import argparse
import random
from pathlib import Path

from model.cordic import QUARTER_TURN, HALF_TURN, rot, vec
from model.frame import block_row_taps
from model.gen_cases import CASES, CLAMP_3_SIN, CLAMP_3_COS, case_matrix
from model.lanes import CHROMA, LUMA, block_constants, sample
from model.mapper import geometry, grid, grid_point, point_word, rcache_location
from model.orient import Orient, matrix_flat, pack_sample
from model.tcache import group_windows

ONE = 1 << 30
LANES = 8


def write_records(folder, name, fields, records):
    lines = []
    for record in records:
        if len(record) != len(fields):
            raise ValueError(f"{name}: record of {len(record)} words, {len(fields)} fields")
        lines.extend(f"{value & (2**64 - 1):016x}\n" for value in record)
    (folder / f"{name}.hex").write_text("".join(lines))
    (folder / f"{name}.fields").write_text("".join(f"{field}\n" for field in fields))
    print(f"{name}.hex: {len(records)} records of {len(fields)} words")


ORIENT_FIELDS = (
    ["hx", "hy", "hz"]
    + [f"q{c}" for c in "wxyz"] + [f"qt{c}" for c in "wxyz"]
    + [f"p{c}" for c in "wxyz"] + [f"d{c}" for c in "wxyz"]
    + ["error", "limit", "clamped"]
    + [f"m{r}{c}" for r in range(3) for c in range(3)]
)


def orient_sequences(count, seed):
    rng = random.Random(seed)
    limits = [32767, -32768, 0]
    filtered = []
    for n in range(count):
        if n % 16 == 15:
            rates = [rng.choice(limits) for _ in range(3)]
            dt = rng.choice([65535, 0, 1])
        else:
            rates = [rng.randint(-32768, 32767) for _ in range(3)]
            dt = rng.randint(0, 65535)
        filtered.append((*rates, dt))

    # a steady spin past half a turn with the path filter off, so that q changes sign against p
    free = []
    for n in range(count):
        free.append((rng.randint(-2000, 2000), rng.randint(-2000, 2000), 30000 + rng.randint(-500, 500), 65535))
    return [
        ("orient_filter", ONE // 16, CLAMP_3_SIN, CLAMP_3_COS, filtered),
        ("orient_free", 0, ONE, 0, free),
    ]


def orient_vectors(folder, count, seed):
    for name, filter_k, clamp_sin, clamp_cos, samples in orient_sequences(count, seed):
        words = [filter_k, clamp_sin, clamp_cos, len(samples)] + [pack_sample(*s) for s in samples]
        (folder / f"{name}.in.hex").write_text("".join(f"{w & (2**64 - 1):016x}\n" for w in words))
        orient = Orient()
        records = []
        for s in samples:
            matrix = orient.step(s, filter_k, clamp_sin, clamp_cos)
            trace = orient.trace
            records.append(
                list(trace["h"]) + list(orient.q) + list(trace["qt"]) + list(orient.p) + list(orient.d)
                + [trace["error"], trace["limit"], int(trace["clamped"])] + matrix_flat(matrix)
            )
        write_records(folder, f"{name}.exp", ORIENT_FIELDS, records)
        flips = sum(1 for r in records if r[ORIENT_FIELDS.index("qtw")] != r[ORIENT_FIELDS.index("qw")])
        clamps = sum(r[ORIENT_FIELDS.index("clamped")] for r in records)
        print(f"{name}: {len(samples)} samples, {clamps} clamped, {flips} with qt = -q")


MAPPER_FIELDS = [
    "gc", "gr", "lon", "cos_lon", "sin_lon", "lat", "cos_lat", "sin_lat",
    "dx", "dy", "dz", "ex", "ey", "ez", "radius", "ez_scaled", "lat_raw", "lat_out",
    "lat_in", "cos_lat_in", "sin_lat_in", "dx_in", "dy_in", "dz_in", "ex_in", "ey_in", "ez_in",
    "lon_out", "col", "row", "word", "rc_macro", "rc_address",
]


def mapper_vectors(folder, width, matrix, seed):
    ncols, nrows, _ = geometry(width)
    (folder / "mapper.in.hex").write_text("".join(f"{w & (2**64 - 1):016x}\n" for w in [width] + matrix_flat(matrix)))
    cache = {}
    records = []
    for gr in range(nrows + 1):
        for gc in range(ncols + 1):
            p = grid_point(width, matrix, gc, gr, cache)
            records.append([
                gc, gr, p["lon"], p["cos_lon"], p["sin_lon"], p["lat"], p["cos_lat"], p["sin_lat"],
                *p["d"], *p["e"], p["radius"], p["ez_scaled"], p["lat_raw"], p["lat_out"],
                p["lat_in"], p["cos_lat_in"], p["sin_lat_in"], *p["d_in"], *p["e_in"],
                p["lon_out"], p["col"], p["row"], point_word(p["col"], p["row"]),
                *rcache_location(gc, gr)[:2],
            ])
    write_records(folder, "mapper.exp", MAPPER_FIELDS, records)

    rng = random.Random(seed)
    angles = [0, 1, -1, QUARTER_TURN, -QUARTER_TURN, QUARTER_TURN - 1, -QUARTER_TURN - 1,
              HALF_TURN - 1, -HALF_TURN, QUARTER_TURN // 2, -QUARTER_TURN // 2, 3 * QUARTER_TURN // 2]
    angles += [rng.randint(-HALF_TURN, HALF_TURN - 1) for _ in range(500)]
    write_records(folder, "rot", ["theta", "cos", "sin"], [[a, *rot(a)] for a in angles])

    points = [(ONE, 0), (0, ONE), (-ONE, 0), (0, -ONE), (0, 0), (-ONE, 1), (-ONE, -1), (ONE, ONE), (-ONE, -ONE)]
    points += [(rng.randint(-2**31, 2**31 - 1), rng.randint(-2**31, 2**31 - 1)) for _ in range(500)]
    write_records(folder, "vec", ["x", "y", "angle", "mag"], [[x, y, *vec(x, y)] for x, y in points])


LANE_FIELDS = [
    "plane", "bx", "by", "s", "cnw", "rnw", "dce", "dcs", "dcse", "dre", "drs", "drse",
    "a", "b", "x", "y", "px", "py", "ix", "fx", "iy", "fy", "c0", "c1", "r0", "r1",
    "p00", "p01", "p10", "p11", "out",
]


def chosen_blocks(width):
    ncols, nrows, _ = geometry(width)
    if width <= 256:
        return [(bx, by) for by in range(nrows) for bx in range(ncols)]
    rows = sorted({0, 1, nrows // 2, nrows - 1})
    return [(bx, by) for by in rows for bx in range(ncols)]


def lane_vectors(folder, case):
    width = case["width"]
    points = grid(width, case_matrix(case))
    records = []
    for bx, by in chosen_blocks(width):
        constants = block_constants(points, width, bx, by)
        for plane in (LUMA, CHROMA):
            for s in range(1024 if plane == LUMA else 512):
                d = sample(constants, width, plane, s, case["seed"])
                records.append([
                    plane, bx, by, s, *constants.values(),
                    *(d[k] for k in ("a", "b", "x", "y", "px", "py", "ix", "fx", "iy", "fy",
                                     "c0", "c1", "r0", "r1", "p00", "p01", "p10", "p11", "out")),
                ])
    write_records(folder, f"lanes_{case['name']}", LANE_FIELDS, records)


WINDOW_FIELDS = (
    ["plane", "bx", "by", "s0"]
    + [f"{name}{lane}" for lane in range(LANES) for name in ("c0_", "c1_", "r0_")]
    + ["reads"]
    + [f"{name}{read}" for read in range(LANES) for name in ("ws", "rs", "mask")]
)


def window_vectors(folder, case, as_written):
    width = case["width"]
    ncols, nrows, _ = geometry(width)
    points = grid(width, case_matrix(case))
    records = []
    stuck = 0
    for plane in (LUMA, CHROMA):
        for by in range(nrows):
            taps = block_row_taps(points, width, by, plane)
            c0, c1, r0 = taps["c0"].tolist(), taps["c1"].tolist(), taps["r0"].tolist()
            for bx in range(ncols):
                for s0 in range(0, len(c0[bx]), LANES):
                    lanes = [(c0[bx][s], c1[bx][s], r0[bx][s]) for s in range(s0, s0 + LANES)]
                    try:
                        reads = group_windows(lanes, width, rows_from_fitting=not as_written)
                    except RuntimeError:
                        stuck += 1
                        continue
                    record = [plane, bx, by, s0] + [v for lane in lanes for v in lane] + [len(reads)]
                    for ws, rs, served in reads + [(0, 0, [])] * (LANES - len(reads)):
                        record += [ws, rs, sum(1 << n for n in served)]
                    records.append(record)
    write_records(folder, f"windows_{case['name']}", WINDOW_FIELDS, records)
    if stuck:
        print(f"windows_{case['name']}: {stuck} groups make no progress under the rule as written")


def main():
    parser = argparse.ArgumentParser(description="write unit test vectors")
    parser.add_argument("unit", choices=["orient", "mapper", "lanes", "windows"])
    parser.add_argument("size", help="orient: samples; mapper: width; lanes, windows: case name")
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="mapper: take the matrix of this case (default workload)")
    parser.add_argument("--as-written", action="store_true", help="windows: row start over all unserved lanes")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    cases = {case["name"]: case for case in CASES}
    if args.unit == "orient":
        orient_vectors(args.out, int(args.size), args.seed)
    elif args.unit == "mapper":
        matrix = case_matrix(cases[args.case or "workload"])
        mapper_vectors(args.out, int(args.size), matrix, args.seed)
    elif args.unit == "lanes":
        lane_vectors(args.out, cases[args.size])
    else:
        window_vectors(args.out, cases[args.size], args.as_written)


if __name__ == "__main__":
    main()
