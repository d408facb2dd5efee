"""Exact rational model of the shell culling test."""

from dataclasses import dataclass
from fractions import Fraction

from model import scu_model as bitexact


def exact_value(value, bias_shift):
    if value.kind == "zero":
        return Fraction(0)
    return Fraction(value.signed_mantissa) * Fraction(2) ** (value.exponent - bias_shift)


def fp32_value(bits):
    return exact_value(bitexact.decode_fp32(bits), 150)


def fp16_value(bits):
    return exact_value(bitexact.decode_fp16(bits), 25)


@dataclass
class Geometry:
    vectors: list
    tmin: Fraction
    tmax: Fraction

    @property
    def values(self):
        return [c for v in self.vectors for c in v]


def ray_space(request):
    """A, E1, E2, D0, D1, D2 in ray space, and the t interval (None where open)."""
    kx, ky, kz = request.perm
    sx, sy, sz = (fp32_value(b) for b in request.shear)
    origin = [fp32_value(b) for b in request.origin]
    vertices = [[fp32_value(b) for b in v] for v in request.vertices]
    directions = [[fp16_value(b) for b in d] for d in request.directions]

    def transform(vector):
        x, y, z = vector[kx], vector[ky], vector[kz]
        return (x - sx * z, y - sy * z, sz * z)

    vectors = [
        transform([vertices[0][k] - origin[k] for k in range(3)]),
        transform([vertices[1][k] - vertices[0][k] for k in range(3)]),
        transform([vertices[2][k] - vertices[0][k] for k in range(3)]),
    ] + [transform(d) for d in directions]

    tmin = bitexact.decode_fp32(request.tmin)
    tmax = bitexact.decode_fp32(request.tmax)
    return Geometry(
        vectors,
        None if tmin.kind == "inf" else exact_value(tmin, 150),
        None if tmax.kind == "inf" else exact_value(tmax, 150),
    )


def corner(geometry, a, b, height):
    """Exact prism corner at barycentric (a, b) sixteenths and height code."""
    pa, e1, e2, d0, d1, d2 = geometry.vectors
    h = Fraction(height, 2048)
    point = []
    for axis in range(3):
        position = pa[axis] + Fraction(a, 16) * e1[axis] + Fraction(b, 16) * e2[axis]
        direction = (Fraction(16 - a - b, 16) * d0[axis] + Fraction(a, 16) * d1[axis]
                     + Fraction(b, 16) * d2[axis])
        point.append(position + h * direction)
    return tuple(point)


def strict_rejection(points, tmin, tmax):
    """Rejection conditions of the exact test over a set of points."""
    held = []
    for name, values in (
        ("x", [p[0] for p in points]),
        ("y", [p[1] for p in points]),
        ("xy_sum", [p[0] + p[1] for p in points]),
        ("xy_diff", [p[0] - p[1] for p in points]),
    ):
        if all(v > 0 for v in values):
            held.append(name + "_pos")
        if all(v < 0 for v in values):
            held.append(name + "_neg")
    if tmin is not None and all(p[2] < tmin for p in points):
        held.append("below_t")
    if tmax is not None and all(p[2] > tmax for p in points):
        held.append("above_t")
    return held


def child_rejected(geometry, vertices, hmin, hmax):
    points = [corner(geometry, a, b, h) for a, b in vertices for h in (hmin, hmax)]
    return bool(strict_rejection(points, geometry.tmin, geometry.tmax))


class ScaledGeometry:
    """The same geometry as integers over one power-of-two denominator.

    Every input is dyadic, so a common denominator exists and the test stays
    exact while running on Python integers, which is far faster than Fraction."""

    def __init__(self, geometry):
        self.geometry = geometry
        finite = geometry.values + [t for t in (geometry.tmin, geometry.tmax) if t is not None]
        self.scale = max(v.denominator for v in finite)
        self.numerators = [int(v * self.scale) for v in geometry.values]
        unit = 16 * 2048 * self.scale
        self.tmin = None if geometry.tmin is None else geometry.tmin * unit
        self.tmax = None if geometry.tmax is None else geometry.tmax * unit
        for bound in (self.tmin, self.tmax):
            assert bound is None or bound.denominator == 1

    def corners(self, vertices, hmin, hmax):
        """Corners in units of 1 / (16 * 2048 * scale)."""
        n = self.numerators
        points = []
        for a, b in vertices:
            for h in (hmin, hmax):
                point = []
                for axis in range(3):
                    position = 16 * n[axis] + a * n[3 + axis] + b * n[6 + axis]
                    direction = (16 - a - b) * n[9 + axis] + a * n[12 + axis] + b * n[15 + axis]
                    point.append(2048 * position + h * direction)
                points.append(point)
        return points

    def rejection(self, vertices, hmin, hmax):
        return strict_rejection(self.corners(vertices, hmin, hmax), self.tmin, self.tmax)

    def rejected(self, vertices, hmin, hmax):
        return bool(self.rejection(vertices, hmin, hmax))


def walk(scaled, level, tag, read_word, base):
    """Leaves records of the exact walk, and the number of children tested."""
    records = []
    tested = 0
    stack = [(0, 0)]
    while stack:
        node_level, path = stack.pop()
        heights = bitexact.node_heights(read_word, base, node_level, path)
        parent = bitexact.node_vertices(node_level, path)
        mask = 0
        for child in range(4):
            hmin, hmax = heights[child]
            if not scaled.rejected(bitexact.split(parent, child), hmin, hmax):
                mask |= 1 << child
        tested += 4
        if node_level + 1 == level:
            if mask:
                records.append(bitexact.record(bitexact.KIND_LEAVES, tag, node_level, path, mask))
            continue
        for child in reversed(range(4)):
            if mask >> child & 1:
                stack.append((node_level + 1, bitexact.child_path(node_level, path, child)))
    return records, tested


def code_interval_misses(geometry, context):
    """Stored codes whose exact value lies outside ((q - 1) u, (q + 2) u)."""
    unit = Fraction(2) ** (context.exponent - 22)
    misses = []
    for name, value, code in zip(bitexact.CODE_NAMES, geometry.values, context.codes):
        if not (code - 1) * unit < value < (code + 2) * unit:
            misses.append((name, code, value / unit))
    return misses


def t_interval_misses(geometry, context):
    """t codes that do not bound the exact interval outward."""
    unit = Fraction(2) ** (context.exponent - 22)
    misses = []
    qtmin, qtmax = context.codes[18], context.codes[19]
    if geometry.tmin is None:
        if not context.tmin_open:
            misses.append("tmin infinite but closed")
    elif not context.tmin_open and qtmin * unit > geometry.tmin:
        misses.append("qtmin above tmin")
    if geometry.tmax is None:
        if not context.tmax_open:
            misses.append("tmax infinite but closed")
    elif not context.tmax_open and qtmax * unit < geometry.tmax:
        misses.append("qtmax below tmax")
    return misses


def corner_bound_misses(scaled, context, vertices, hmin, hmax, slack=bitexact.CORNER_SLACK):
    """Prism corners whose exact value is not strictly inside (P, P + slack) sixteenths."""
    unit = Fraction(2) ** (context.exponent - 22)
    factor = 2048 * scaled.scale * unit
    exact = scaled.corners(vertices, hmin, hmax)
    bounds = bitexact.prism_corners(context.codes, vertices, hmin, hmax)
    misses = []
    for point, bound in zip(exact, bounds):
        for axis in range(3):
            if not bound[axis] * factor < point[axis] < (bound[axis] + slack) * factor:
                misses.append((axis, bound[axis], point[axis] / factor))
    return misses
