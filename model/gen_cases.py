import argparse
import time
from pathlib import Path

from model.frame import render, row_crcs
from model.orient import Orient, matrix_flat, pack_sample

ONE = 1 << 30

# 1.5 degrees, half of a 3 degree clamp
CLAMP_3_SIN = 28107284
CLAMP_3_COS = 1073373879

# dt of 60000 is 3.58 ms, so 12 samples at these rates build up 20, 10 and 5 degrees
WORKLOAD_GYRO = [(2082, 4165, 8329, 60000)] * 12

FILTER_GYRO = [
    (20000, -15000, 25000, 60000),
    (22000, -12000, 24000, 60000),
    (18000, -9000, 26000, 55000),
    (15000, -6000, 27000, 60000),
    (-5000, 3000, 30000, 65535),
    (-9000, 6000, 28000, 60000),
    (-12000, 9000, 25000, 50000),
    (4000, 12000, 20000, 60000),
    (8000, 15000, 15000, 60000),
    (12000, 18000, 10000, 65000),
]

CASES = [
    {"name": "workload", "width": 960, "seed": 1, "gyro": WORKLOAD_GYRO},
    {"name": "workload640", "width": 640, "seed": 1, "gyro": WORKLOAD_GYRO},
    {"name": "identity128", "width": 128, "seed": 2, "gyro": []},
    {"name": "identity128b", "width": 128, "seed": 3, "gyro": []},
    {"name": "identity1024", "width": 1024, "seed": 10, "gyro": []},
    {"name": "seam256", "width": 256, "seed": 4, "gyro": [(0, 0, 12494, 60000)] * 8},
    # pure yaw frames at W = 256 for the fetch-once check, 33, 47 and 11 degrees
    {"name": "yaw256a", "width": 256, "seed": 11, "gyro": [(0, 0, 20615, 60000)] * 8},
    {"name": "yaw256b", "width": 256, "seed": 12, "gyro": [(0, 0, 29361, 60000)] * 8},
    {"name": "yaw256c", "width": 256, "seed": 13, "gyro": [(0, 0, 6872, 60000)] * 8},
    {"name": "wide7680", "width": 7680, "seed": 5, "gyro": [(0, 0, 14992, 60000)]},
    {
        "name": "filter128", "width": 128, "seed": 6, "gyro": FILTER_GYRO,
        "filter_k": ONE // 16, "clamp_sin": CLAMP_3_SIN, "clamp_cos": CLAMP_3_COS,
    },
    {"name": "pole128", "width": 128, "seed": 7, "gyro": [(0, 29985, 0, 60000)] * 10},
    {
        "name": "roll256", "width": 256, "seed": 8, "gyro": [(28110, 0, 0, 60000)] * 8,
        "src_stride": 2 * 256 + 64, "dst_stride": 2 * 256 + 128,
    },
]


def settings(case):
    width = case["width"]
    return {
        "src_stride": case.get("src_stride", 2 * width),
        "dst_stride": case.get("dst_stride", 2 * width),
        "filter_k": case.get("filter_k", 0),
        "clamp_sin": case.get("clamp_sin", ONE),
        "clamp_cos": case.get("clamp_cos", 0),
    }


def case_matrix(case):
    config = settings(case)
    orient = Orient()
    for sample in case["gyro"]:
        orient.step(sample, config["filter_k"], config["clamp_sin"], config["clamp_cos"])
    return orient.matrix


def input_words(case):
    config = settings(case)
    words = [
        case["width"], config["src_stride"], config["dst_stride"],
        config["filter_k"], config["clamp_sin"], config["clamp_cos"],
        case["seed"], len(case["gyro"]),
    ]
    for sample in case["gyro"]:
        packed = pack_sample(*sample)
        words.append(packed & 0xFFFFFFFF)
        words.append(packed >> 32)
    return words


def write_words(path, words):
    path.write_text("".join(f"{word & 0xFFFFFFFF:08x}\n" for word in words))


def generate(case, folder):
    start = time.perf_counter()
    matrix = case_matrix(case)
    luma, chroma = render(case["width"], matrix, case["seed"])
    crcs = row_crcs(luma, chroma)
    write_words(folder / f"{case['name']}.in.hex", input_words(case))
    write_words(folder / f"{case['name']}.exp.hex", matrix_flat(matrix) + crcs)
    seconds = time.perf_counter() - start
    print(f"{case['name']}: W {case['width']}, matrix {matrix}, "
          f"{len(luma)} luma + {len(chroma)} chroma rows, {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="write the bench case files")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()

    known = {case["name"] for case in CASES}
    unknown = set(args.names) - known
    if unknown:
        parser.error(f"unknown cases {sorted(unknown)}, known {sorted(known)}")

    args.out.mkdir(parents=True, exist_ok=True)
    start = time.perf_counter()
    for case in CASES:
        if not args.names or case["name"] in args.names:
            generate(case, args.out)
    print(f"total {time.perf_counter() - start:.1f} s")


if __name__ == "__main__":
    main()
