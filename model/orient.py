import math

from model.cordic import check_range

ONE = 1 << 30
IDENTITY_QUATERNION = (ONE, 0, 0, 0)
IDENTITY_MATRIX = ((65536, 0, 0), (0, 65536, 0), (0, 0, 65536))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_sample(word):
    rate_x = to_signed(word, 16)
    rate_y = to_signed(word >> 16, 16)
    rate_z = to_signed(word >> 32, 16)
    dt = (word >> 48) & 0xFFFF
    return rate_x, rate_y, rate_z, dt


def pack_sample(rate_x, rate_y, rate_z, dt):
    return (rate_x & 0xFFFF) | (rate_y & 0xFFFF) << 16 | (rate_z & 0xFFFF) << 32 | (dt & 0xFFFF) << 48


def half_angles(rate_x, rate_y, rate_z, dt):
    return (rate_x * dt) >> 5, (rate_y * dt) >> 5, (rate_z * dt) >> 5


def norm(a):
    n = (a[0] * a[0] + a[1] * a[1] + a[2] * a[2] + a[3] * a[3]) >> 30
    s = (3 * ONE - n) >> 1
    return tuple((c * s) >> 30 for c in a)


def hamilton(a, b):
    aw, ax, ay, az = a
    bw, bx, by, bz = b
    return (
        (aw * bw - ax * bx - ay * by - az * bz) >> 30,
        (aw * bx + ax * bw + ay * bz - az * by) >> 30,
        (aw * by - ax * bz + ay * bw + az * bx) >> 30,
        (aw * bz + ax * by - ay * bx + az * bw) >> 30,
    )


def integrate(q, h):
    qw, qx, qy, qz = q
    hx, hy, hz = h
    t = (
        (-qx * hx - qy * hy - qz * hz) >> 30,
        (qw * hx + qy * hz - qz * hy) >> 30,
        (qw * hy - qx * hz + qz * hx) >> 30,
        (qw * hz + qx * hy - qy * hx) >> 30,
    )
    return norm(tuple(qc + tc for qc, tc in zip(q, t)))


def deviation(qt, p):
    qw, qx, qy, qz = qt
    pw, px, py, pz = p
    return (
        (qw * pw + qx * px + qy * py + qz * pz) >> 30,
        (qw * px - qx * pw - qy * pz + qz * py) >> 30,
        (qw * py + qx * pz - qy * pw - qz * px) >> 30,
        (qw * pz - qx * py + qy * px - qz * pw) >> 30,
    )


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def matrix_from(d):
    w, x, y, z = d

    def product(a, b):
        return (a * b) >> 30

    xx, yy, zz = product(x, x), product(y, y), product(z, z)
    xy, xz, yz = product(x, y), product(x, z), product(y, z)
    wx, wy, wz = product(w, x), product(w, y), product(w, z)
    wide = (
        (ONE - 2 * (yy + zz), 2 * (xy - wz), 2 * (xz + wy)),
        (2 * (xy + wz), ONE - 2 * (xx + zz), 2 * (yz - wx)),
        (2 * (xz - wy), 2 * (yz + wx), ONE - 2 * (xx + yy)),
    )
    return tuple(tuple(saturate((m + (1 << 13)) >> 14, 18) for m in row) for row in wide)


class Orient:
    def __init__(self):
        self.reset()

    def reset(self):
        self.q = IDENTITY_QUATERNION
        self.p = IDENTITY_QUATERNION
        self.d = IDENTITY_QUATERNION
        self.matrix = IDENTITY_MATRIX
        self.trace = {}

    def step(self, sample, filter_k, clamp_sin, clamp_cos):
        if isinstance(sample, int):
            sample = unpack_sample(sample)
        h = half_angles(*sample)

        q = integrate(self.q, h)

        dot = sum(pc * qc for pc, qc in zip(self.p, q))
        qt = tuple(-c for c in q) if dot < 0 else q

        p = norm(tuple(pc + (((tc - pc) * filter_k) >> 30) for pc, tc in zip(self.p, qt)))

        d = deviation(qt, p)

        # clamp
        error = (d[1] * d[1] + d[2] * d[2] + d[3] * d[3]) >> 30
        limit = (clamp_sin * clamp_sin) >> 30
        clamped = error > limit
        if clamped:
            root = math.isqrt(error << 30)
            factor = (clamp_sin << 30) // root
            limited = (clamp_cos, (d[1] * factor) >> 30, (d[2] * factor) >> 30, (d[3] * factor) >> 30)
            p = norm(hamilton(qt, limited))
            d = deviation(qt, p)

        for name, value in (("q", q), ("p", p), ("d", d)):
            for c in value:
                check_range(c, 32, name)

        self.q = q
        self.p = p
        self.d = d
        self.matrix = matrix_from(d)
        self.trace = {"h": h, "qt": qt, "error": error, "limit": limit, "clamped": clamped}
        return self.matrix


def matrix_flat(matrix):
    return [m for row in matrix for m in row]
