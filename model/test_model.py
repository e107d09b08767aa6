import math
import sys
import unittest
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.cordic import ATAN_TABLE, GAIN, GAIN_INVERSE, HALF_TURN, QUARTER_TURN, build_tables, rot, vec
from model.frame import render, row_crc
from model.gen_cases import CASES, case_matrix, input_words, settings
from model.lanes import CHROMA, LUMA, block_constants, fold, output_position, sample
from model.mapper import check_width, geometry, grid, grid_point
from model.orient import IDENTITY_MATRIX, Orient
from model.picture import picture_value
from model.tcache import group_windows, tile_lookup

ONE = 1 << 30
CASE = {case["name"]: case for case in CASES}


def wrapped(value, period):
    return (value + period // 2) % period - period // 2


class Tables(unittest.TestCase):
    def test_frozen_tables_match_recomputed(self):
        self.assertEqual(build_tables(), (ATAN_TABLE, GAIN_INVERSE, GAIN))

    def test_atan_table_far_from_rounding_ties(self):
        for i in range(len(ATAN_TABLE)):
            exact = math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 28)
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6, i)


class Cordic(unittest.TestCase):
    # 24 iterations leave at most 5 units of angle, about 130 units of Q1.30
    TOLERANCE = 1 << 7

    def test_rot_zero_and_quarter_turns(self):
        for theta, expected in (
            (0, (ONE, 0)),
            (QUARTER_TURN, (0, ONE)),
            (-QUARTER_TURN, (0, -ONE)),
            (-HALF_TURN, (-ONE, 0)),
            (HALF_TURN - 1, (-ONE, 0)),
        ):
            cos, sin = rot(theta)
            self.assertLessEqual(abs(cos - expected[0]), self.TOLERANCE, theta)
            self.assertLessEqual(abs(sin - expected[1]), self.TOLERANCE, theta)

    def test_rot_eighth_turn(self):
        cos, sin = rot(QUARTER_TURN // 2)
        self.assertLessEqual(abs(cos - round(ONE / math.sqrt(2))), self.TOLERANCE)
        self.assertLessEqual(abs(sin - round(ONE / math.sqrt(2))), self.TOLERANCE)

    def test_vec_axis_vectors(self):
        for x, y, angle in (
            (ONE, 0, 0),
            (0, ONE, QUARTER_TURN),
            (-ONE, 0, -HALF_TURN),
            (0, -ONE, -QUARTER_TURN),
        ):
            result, magnitude = vec(x, y)
            self.assertLessEqual(abs(wrapped(result - angle, 1 << 28)), 8, (x, y))
            self.assertLessEqual(abs(magnitude - GAIN), 16, (x, y))


class Width(unittest.TestCase):
    def test_illegal_widths_rejected(self):
        for width in (64, 0, 96, 1000, 7744):
            with self.assertRaises(ValueError, msg=width):
                check_width(width)
        with self.assertRaises(ValueError):
            grid(64, IDENTITY_MATRIX)

    def test_legal_widths(self):
        for width in (128, 192, 960, 7680):
            check_width(width)
        self.assertEqual(geometry(7680)[:2], (240, 120))


class Mapper(unittest.TestCase):
    def test_polar_row_longitude_identity(self):
        width = 7680
        ncols, nrows, _ = geometry(width)
        full = width << 16
        for gr, row in ((0, 0), (nrows, (width // 2) << 16)):
            for gc in range(ncols + 1):
                point = grid_point(width, IDENTITY_MATRIX, gc, gr)
                expected = (gc * width // ncols) << 16
                self.assertLess(abs(wrapped(point["col"] - expected, full)), 1 << 10, (gc, gr))
                self.assertLess(abs(point["row"] - row), 1 << 6, (gc, gr))

    def test_grid_matches_float_geometry(self):
        for name in ("workload640", "pole128", "roll256"):
            width = CASE[name]["width"]
            matrix = case_matrix(CASE[name])
            ncols, nrows, _ = geometry(width)
            for gr in range(1, nrows):
                for gc in range(ncols + 1):
                    lon = (gc / ncols - 0.5) * 2 * math.pi
                    lat = (0.5 - gr / nrows) * math.pi
                    d = (math.cos(lat) * math.cos(lon), math.cos(lat) * math.sin(lon), math.sin(lat))
                    e = [sum(matrix[r][c] / 65536 * d[c] for c in range(3)) for r in range(3)]
                    if abs(e[2]) > 0.999:
                        continue
                    col = (math.atan2(e[1], e[0]) / (2 * math.pi) + 0.5) * width
                    row = (0.25 - math.asin(e[2]) / (2 * math.pi)) * width
                    point = grid_point(width, matrix, gc, gr)
                    self.assertLess(abs(wrapped(point["col"] / 65536 - col, width)), 0.01, (name, gc, gr))
                    self.assertLess(abs(point["row"] / 65536 - row), 0.01, (name, gc, gr))


class Identity(unittest.TestCase):
    WIDTH = 128
    SEED = 2

    def setUp(self):
        self.points = grid(self.WIDTH, IDENTITY_MATRIX)
        self.luma, self.chroma = render(self.WIDTH, IDENTITY_MATRIX, self.SEED, grid=self.points)

    def test_positions_on_sample_centres(self):
        ncols, nrows, _ = geometry(self.WIDTH)
        full = self.WIDTH << 16
        for by in range(nrows):
            for bx in range(ncols):
                constants = block_constants(self.points, self.WIDTH, bx, by)
                for s in range(1024):
                    d = sample(constants, self.WIDTH, LUMA, s, self.SEED)
                    row, col = output_position(LUMA, bx, by, s)
                    self.assertLessEqual(abs(wrapped(d["px"] - (col << 16), full)), 2, (row, col))
                    self.assertLessEqual(abs(d["py"] - (row << 16)), 2, (row, col))

    def test_picture_reproduced_where_smooth(self):
        height = self.WIDTH // 2
        smooth = 0
        for row in range(height):
            for col in range(self.WIDTH):
                around = [picture_value(LUMA, *fold(LUMA, r, c % self.WIDTH, self.WIDTH), self.SEED)
                          for r in (row - 1, row) for c in (col - 1, col)]
                if max(around) - min(around) < 16:
                    smooth += 1
                    self.assertEqual(self.luma[row, col], picture_value(LUMA, row, col, self.SEED), (row, col))
        self.assertGreater(smooth, height * self.WIDTH * 3 // 4)

    def test_known_sample_across_a_pattern_step(self):
        # the position falls one LSB short of the centre, so fx = fy = 63 and the west and
        # north neighbours get 1/64 each: P(59,63) 486, P(59,64) 744, P(60,63) 491, P(60,64) 749
        self.assertEqual(picture_value(LUMA, 60, 64, self.SEED), 749)
        h0 = 486 * 1 + 744 * 63
        h1 = 491 * 1 + 749 * 63
        self.assertEqual(self.luma[60, 64], (h0 * 1 + h1 * 63 + 2048) >> 12)
        self.assertEqual(self.luma[60, 64], 745)

    def test_chroma_reproduced_where_smooth(self):
        equal = sum(
            int(self.chroma[row, col] == picture_value(CHROMA, row, col, self.SEED))
            for row in range(self.WIDTH // 4) for col in range(self.WIDTH)
        )
        self.assertGreater(equal, self.chroma.size * 3 // 4)


class Seam(unittest.TestCase):
    def check_local(self, width, matrix):
        points = grid(width, matrix)
        ncols, nrows, _ = geometry(width)
        full = width << 16
        straddling = 0
        for by in range(nrows):
            for bx in range(ncols):
                corners = [points[by][bx][0], points[by][bx + 1][0], points[by + 1][bx][0], points[by + 1][bx + 1][0]]
                if max(corners) - min(corners) < full // 2:
                    continue
                straddling += 1
                constants = block_constants(points, width, bx, by)
                spread = max(abs(wrapped(c - corners[0], full)) for c in corners)
                for s in range(1024):
                    x = sample(constants, width, LUMA, s, 0)["x"]
                    self.assertLessEqual(abs(x - corners[0]), spread, (bx, by, s))
        return straddling

    def test_seam_inside_block_interpolates_locally(self):
        case = CASE["seam256"]
        self.assertGreater(self.check_local(case["width"], case_matrix(case)), 0)

    def test_last_block_of_unrotated_row(self):
        self.assertGreater(self.check_local(128, IDENTITY_MATRIX), 0)


class Fold(unittest.TestCase):
    WIDTH = 256

    def test_rows_beyond_poles(self):
        width = self.WIDTH
        for plane, height in ((LUMA, width // 2), (CHROMA, width // 4)):
            for col in (0, 1, 100, width // 2, width - 1):
                self.assertEqual(fold(plane, -1, col, width), (0, (col + width // 2) % width))
                self.assertEqual(fold(plane, height, col, width), (height - 1, (col + width // 2) % width))
                self.assertEqual(fold(plane, 5, col, width), (5, col))
            with self.assertRaises(ValueError):
                fold(plane, -2, 0, width)
            with self.assertRaises(ValueError):
                fold(plane, height + 1, 0, width)

    def test_chroma_fold_keeps_component(self):
        for col in range(self.WIDTH):
            self.assertEqual(fold(CHROMA, -1, col, self.WIDTH)[1] % 2, col % 2)

    def test_folded_tiles_match_lane_fold(self):
        width = self.WIDTH
        for plane, height in ((LUMA, width // 2), (CHROMA, width // 4)):
            for row in range(-1, height + 1):
                for col in range(0, width, 7):
                    self.assertEqual(tile_lookup(plane, row, col, width), fold(plane, row, col, width), (plane, row, col))


class Orientation(unittest.TestCase):
    def test_no_samples_is_identity(self):
        self.assertEqual(Orient().matrix, IDENTITY_MATRIX)
        self.assertEqual(case_matrix(CASE["identity128"]), IDENTITY_MATRIX)

    def test_yaw_gives_inverse_rotation(self):
        case = CASE["seam256"]
        matrix = case_matrix(case)
        angle = sum(rate * dt for _, _, rate, dt in case["gyro"]) * 2.0 ** -34
        expected = ((math.cos(angle), math.sin(angle), 0), (-math.sin(angle), math.cos(angle), 0), (0, 0, 1))
        for r in range(3):
            for c in range(3):
                self.assertLessEqual(abs(matrix[r][c] - expected[r][c] * 65536), 8, (r, c))

    def test_clamp_holds_deviation(self):
        case = CASE["filter128"]
        config = settings(case)

        # a fast turn clamps at once, a slow one drifts up to the limit first
        for samples in (case["gyro"], [(0, 0, 1500, 60000)] * 60):
            orient = Orient()
            clamped = 0
            for s in samples:
                orient.step(s, config["filter_k"], config["clamp_sin"], config["clamp_cos"])
                clamped += orient.trace["clamped"]
                size = math.isqrt(sum(c * c for c in orient.d[1:]))
                self.assertLessEqual(size, config["clamp_sin"] + 64)
            self.assertGreater(clamped, 0)

    def test_unit_norm_kept(self):
        # one correction step a sample leaves about 3/8 of the squared increment, 6e-5 here
        orient = Orient()
        for n in range(200):
            orient.step((32767, -32768, 20000, 65535), 0, ONE, 0)
            length = sum(c * c for c in orient.q)
            self.assertLess(abs(length - (1 << 60)), 1 << 47, n)


class Lanes(unittest.TestCase):
    def test_vectorised_render_matches_scalar_lanes(self):
        for name in ("pole128", "roll256"):
            case = CASE[name]
            width = case["width"]
            points = grid(width, case_matrix(case))
            luma, chroma = render(width, None, case["seed"], grid=points)
            ncols, nrows, _ = geometry(width)
            for by in range(nrows):
                for bx in range(ncols):
                    constants = block_constants(points, width, bx, by)
                    for plane, plane_out in ((LUMA, luma), (CHROMA, chroma)):
                        for s in range(1024 if plane == LUMA else 512):
                            row, col = output_position(plane, bx, by, s)
                            out = sample(constants, width, plane, s, case["seed"])["out"]
                            self.assertEqual(plane_out[row, col], out, (name, plane, bx, by, s))


class Windows(unittest.TestCase):
    STUCK = [(15, 16, 41), (16, 17, 41), (17, 18, 40), (18, 19, 39), (19, 20, 39), (21, 22, 38), (22, 23, 37), (23, 24, 37)]

    def test_one_read_for_a_compact_group(self):
        lanes = [(126 + n, (127 + n) % 128, 10) for n in range(8)]
        self.assertEqual(group_windows(lanes, 128), [(120, 10, list(range(8)))])

    def test_rule_as_written_can_stop(self):
        with self.assertRaises(RuntimeError):
            group_windows(self.STUCK, 128)

    def test_rows_from_fitting_lanes_always_progress(self):
        reads = group_windows(self.STUCK, 128, rows_from_fitting=True)
        served = sorted(n for _, _, lanes in reads for n in lanes)
        self.assertEqual(served, list(range(8)))


class CaseFiles(unittest.TestCase):
    def test_crc_convention(self):
        self.assertEqual(zlib.crc32(b"123456789"), 0xCBF43926)
        self.assertEqual(row_crc([1, 2]), zlib.crc32(bytes([0x40, 0x00, 0x80, 0x00])))

    def test_small_case_files_current(self):
        folder = ROOT / "tests" / "cases"
        for name in ("identity128", "filter128", "pole128", "roll256", "seam256"):
            case = CASE[name]
            matrix = case_matrix(case)
            luma, chroma = render(case["width"], matrix, case["seed"])
            expected = [m & 0xFFFFFFFF for row in matrix for m in row]
            expected += [row_crc(row) for row in luma] + [row_crc(row) for row in chroma]
            written = [int(line, 16) for line in (folder / f"{name}.exp.hex").read_text().split()]
            self.assertEqual(written, expected, name)
            given = [int(line, 16) for line in (folder / f"{name}.in.hex").read_text().split()]
            self.assertEqual(given, [w & 0xFFFFFFFF for w in input_words(case)], name)


if __name__ == "__main__":
    unittest.main()
