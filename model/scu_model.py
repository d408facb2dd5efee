"""Bit-exact reference model of Holdenite-SCU."""

import os
import re
import struct
from dataclasses import dataclass, field

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "scu_pkg.sv")


def package_constants(path=PACKAGE):
    """Integer localparams of the package that are plain literals."""
    with open(path) as source:
        text = source.read()
    return {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}


# sizes of the RTL that the vectors are for
SIZES = package_constants()
ROWS = SIZES["ROWS"]
SLOTS = SIZES["SLOTS"]
if ROWS not in (3, 4):
    raise ValueError("ROWS in %s is %d, the model knows 3 and 4" % (PACKAGE, ROWS))
ALL_ROWS = (1 << ROWS) - 1
CONTEXTS = -(-SLOTS // ROWS)

VAL_W = 24
CTX_W = 482
CTX_HALF_W = 241
OP_W = 248
OP_KIND = 1
OP_SLOT = 2
OP_LEVEL = 6
OP_PATH = 8
OP_CHILD = 14
OP_HEIGHTS = 16
OP_HALF = 6
OP_CONTEXT = 7
CORNER_SLACK = 145
TABLE_WORDS = 256

CODE_MIN = -(1 << (VAL_W - 1))
CODE_MAX = (1 << (VAL_W - 1)) - 1

KIND_LEAVES = 1
KIND_END = 2
KIND_REJECTED = 3

CODE_NAMES = (
    "A.x", "A.y", "A.z", "E1.x", "E1.y", "E1.z", "E2.x", "E2.y", "E2.z",
    "D0.x", "D0.y", "D0.z", "D1.x", "D1.y", "D1.z", "D2.x", "D2.y", "D2.z",
    "qtmin", "qtmax",
)

REJECT_TESTS = (
    "x_pos", "x_neg", "y_pos", "y_neg", "xy_sum_pos", "xy_sum_neg",
    "xy_diff_pos", "xy_diff_neg", "below_t", "above_t",
)

TABLE_SIZE = {level: 2 * (4 ** level - 1) // 3 for level in range(1, 5)}


# floating-point inputs

@dataclass(frozen=True)
class Float:
    kind: str
    sign: int
    exponent: int
    mantissa: int

    @property
    def signed_mantissa(self):
        return -self.mantissa if self.sign else self.mantissa

    @property
    def finite(self):
        return self.kind in ("zero", "normal")


def decode_float(bits, exponent_bits, fraction_bits):
    sign = bits >> (exponent_bits + fraction_bits) & 1
    exponent = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    if exponent == 0:
        return Float("zero", sign, 0, 0)
    if exponent == (1 << exponent_bits) - 1:
        return Float("nan" if fraction else "inf", sign, exponent, 0)
    return Float("normal", sign, exponent, (1 << fraction_bits) | fraction)


def decode_fp32(bits):
    return decode_float(bits, 8, 23)


def decode_fp16(bits):
    return decode_float(bits, 5, 10)


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp16_bits(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


FP32_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_NAN = 0x7FC00000
FP16_INF = 0x7C00
FP16_NAN = 0x7E00


# request link

@dataclass
class Request:
    tag: int
    level: int
    row_mask: int
    base: int
    perm: tuple
    origin: tuple
    shear: tuple
    tmin: int
    tmax: int
    vertices: tuple
    directions: tuple


PAYLOAD_FIELDS = (
    ("kind", 0, 2), ("tag", 2, 16), ("level", 18, 3), ("row_mask", 21, 4),
    ("base", 25, 8), ("kx", 33, 2), ("ky", 35, 2), ("kz", 37, 2),
)

BEAT_PAYLOAD_W = 254


def encode_request(request):
    payload = 0
    values = {
        "kind": 0, "tag": request.tag, "level": request.level,
        "row_mask": request.row_mask, "base": request.base,
        "kx": request.perm[0], "ky": request.perm[1], "kz": request.perm[2],
    }
    for name, offset, width in PAYLOAD_FIELDS:
        payload |= (values[name] & ((1 << width) - 1)) << offset
    for axis in range(3):
        payload |= request.origin[axis] << (64 + 32 * axis)
        payload |= request.shear[axis] << (160 + 32 * axis)
    payload |= request.tmin << 256
    payload |= request.tmax << 288
    for vertex in range(3):
        for axis in range(3):
            payload |= request.vertices[vertex][axis] << (320 + 96 * vertex + 32 * axis)
            payload |= request.directions[vertex][axis] << (608 + 48 * vertex + 16 * axis)
    mask = (1 << BEAT_PAYLOAD_W) - 1
    return [((payload >> (BEAT_PAYLOAD_W * k)) & mask) << 2 | k for k in range(3)]


def decode_payload(payload):
    def bits(offset, width):
        return payload >> offset & ((1 << width) - 1)

    values = {name: bits(offset, width) for name, offset, width in PAYLOAD_FIELDS}
    return Request(
        tag=values["tag"],
        level=values["level"],
        row_mask=values["row_mask"],
        base=values["base"],
        perm=(values["kx"], values["ky"], values["kz"]),
        origin=tuple(bits(64 + 32 * axis, 32) for axis in range(3)),
        shear=tuple(bits(160 + 32 * axis, 32) for axis in range(3)),
        tmin=bits(256, 32),
        tmax=bits(288, 32),
        vertices=tuple(tuple(bits(320 + 96 * v + 32 * axis, 32) for axis in range(3)) for v in range(3)),
        directions=tuple(tuple(bits(608 + 48 * v + 16 * axis, 16) for axis in range(3)) for v in range(3)),
    )


def encode_config(row_enable):
    return (row_enable & 0xF) << 4 | 1 << 2


def encode_ignored(kind=2):
    return (kind & 3) << 2


def encode_fill(word, address, row_mask):
    return (row_mask & 0xF) << 72 | (address & 0xFF) << 64 | (word & ((1 << 64) - 1))


def decode_fill(beat):
    return beat & ((1 << 64) - 1), beat >> 64 & 0xFF, beat >> 72 & 0xF


def decode_link(beats):
    """Framing and configuration: returns ("config", row_enable) and
    ("pair", request, row_enable) events in link order."""
    events = []
    expected = 0
    assembling = []
    for beat in beats:
        number = beat & 3
        if number == 0:
            assembling = []
            expected = 0
            kind = beat >> 2 & 3
            if kind == 0:
                assembling = [beat]
                expected = 1
            elif kind == 1:
                events.append(("config", beat >> 4 & 0xF))
            continue
        if number != expected:
            assembling = []
            expected = 0
            continue
        assembling.append(beat)
        expected += 1
        if expected == 3:
            payload = 0
            for k, taken in enumerate(assembling):
                payload |= (taken >> 2) << (BEAT_PAYLOAD_W * k)
            events.append(("pair", decode_payload(payload)))
            assembling = []
            expected = 0
    return events


def invalid_reason(request, row_enable, rows=ROWS):
    positions = list(request.origin) + [c for v in request.vertices for c in v]
    if not all(decode_fp32(bits).finite for bits in positions):
        return "position not finite"
    if not all(decode_fp16(bits).finite for d in request.directions for bits in d):
        return "direction not finite"
    for bits in request.shear[:2]:
        value = decode_fp32(bits)
        if not value.finite:
            return "shear not finite"
        if value.kind == "normal" and (value.exponent > 127 or (value.exponent == 127 and value.mantissa != 1 << 23)):
            return "shear above one"
    if decode_fp32(request.shear[2]).kind != "normal":
        return "Sz not normal"
    tmin = decode_fp32(request.tmin)
    tmax = decode_fp32(request.tmax)
    if tmin.kind == "nan" or (tmin.kind == "inf" and not tmin.sign):
        return "tmin"
    if tmax.kind == "nan" or (tmax.kind == "inf" and tmax.sign):
        return "tmax"
    if request.level < 1 or request.level > 4:
        return "level"
    if sorted(request.perm) != [0, 1, 2]:
        return "permutation"
    if request.base + TABLE_SIZE[request.level] > TABLE_WORDS:
        return "table past end"
    if effective_rows(request, row_enable, rows) == 0:
        return "no row"
    return None


def effective_rows(request, row_enable, rows=ROWS):
    return request.row_mask & row_enable & ((1 << rows) - 1)


# shear into ray space

@dataclass
class Context:
    codes: list
    tmin_open: int
    tmax_open: int
    exponent: int = 0
    values: list = field(default_factory=list)


def quantize(value, shift):
    return value >> shift


def floor_product(scale, value):
    if scale.kind == "zero":
        return 0
    return (scale.signed_mantissa * value) >> (150 - scale.exponent)


def position_grid(value, top):
    if value.kind == "zero":
        return 0
    shift = value.exponent - top + 16
    if shift >= 0:
        return value.signed_mantissa << shift
    return value.signed_mantissa >> -shift


def direction_grid(value, top):
    if value.kind == "zero":
        return 0
    shift = value.exponent - top + 12
    if shift >= 0:
        return value.signed_mantissa << shift
    return value.signed_mantissa >> -shift


def scaled_t(value, exponent, round_up):
    if value.kind == "zero":
        return 0
    shift = value.exponent - 128 - exponent
    mantissa = value.signed_mantissa
    if shift >= 0:
        return mantissa << shift
    if round_up:
        return -((-mantissa) >> -shift)
    return mantissa >> -shift


def shear(request):
    """Context of a valid request, with the exponent and the (N, g) pairs."""
    origin = [decode_fp32(b) for b in request.origin]
    vertices = [[decode_fp32(b) for b in v] for v in request.vertices]
    directions = [[decode_fp16(b) for b in d] for d in request.directions]
    sx, sy, sz = (decode_fp32(b) for b in request.shear)
    kx, ky, kz = request.perm

    # positions
    inputs = origin + [c for v in vertices for c in v]
    top = max((c.exponent for c in inputs if c.kind == "normal"), default=0)
    x_origin = [position_grid(c, top) for c in origin]
    x_vertex = [[position_grid(c, top) for c in v] for v in vertices]
    relative = [
        [x_vertex[0][axis] - x_origin[axis] for axis in range(3)],
        [x_vertex[1][axis] - x_vertex[0][axis] for axis in range(3)],
        [x_vertex[2][axis] - x_vertex[0][axis] for axis in range(3)],
    ]
    position_grid_exp = top - 166
    z_scale_exp = sz.exponent - 150

    values = []
    for vector in relative:
        ax, ay, az = vector[kx], vector[ky], vector[kz]
        values.append((ax - floor_product(sx, az), position_grid_exp, 24))
        values.append((ay - floor_product(sy, az), position_grid_exp, 24))
        values.append((sz.signed_mantissa * az, position_grid_exp + z_scale_exp, 46))

    # directions
    components = [c for d in directions for c in d]
    top_direction = max((c.exponent for c in components if c.kind == "normal"), default=0)
    direction_grid_exp = top_direction - 37
    for d in directions:
        y = [direction_grid(c, top_direction) for c in d]
        dx, dy, dz = y[kx], y[ky], y[kz]
        values.append((dx - floor_product(sx, dz), direction_grid_exp, 24))
        values.append((dy - floor_product(sy, dz), direction_grid_exp, 24))
        values.append((sz.signed_mantissa * dz, direction_grid_exp + z_scale_exp, 46))

    # exponent and codes
    exponent = max(g + max(abs(n).bit_length() + 1, p) for n, g, p in values)
    codes = [quantize(n, exponent - 22 - g) for n, g, _ in values]

    # t interval
    tmin = decode_fp32(request.tmin)
    tmax = decode_fp32(request.tmax)
    tmin_open = 0
    tmax_open = 0
    if tmin.kind == "inf":
        qtmin = CODE_MIN
        tmin_open = 1
    else:
        qtmin = scaled_t(tmin, exponent, False)
        if qtmin < CODE_MIN:
            qtmin = CODE_MIN
            tmin_open = 1
        qtmin = min(qtmin, CODE_MAX)
    if tmax.kind == "inf":
        qtmax = CODE_MAX
        tmax_open = 1
    else:
        qtmax = scaled_t(tmax, exponent, True)
        if qtmax > CODE_MAX:
            qtmax = CODE_MAX
            tmax_open = 1
        qtmax = max(qtmax, CODE_MIN)

    return Context(codes + [qtmin, qtmax], tmin_open, tmax_open, exponent,
                   [(n, g) for n, g, _ in values])


def pack_context(context):
    bits = 0
    for k, code in enumerate(context.codes):
        bits |= (code & ((1 << VAL_W) - 1)) << (VAL_W * k)
    bits |= context.tmin_open << 480
    bits |= context.tmax_open << 481
    return bits


def unpack_context(bits):
    codes = []
    for k in range(20):
        code = bits >> (VAL_W * k) & ((1 << VAL_W) - 1)
        codes.append(code - (1 << VAL_W) if code >> (VAL_W - 1) else code)
    return Context(codes, bits >> 480 & 1, bits >> 481 & 1)


# subdivision

BASE_VERTICES = ((0, 0), (16, 0), (0, 16))


def midpoint(p, q):
    a, b = p[0] + q[0], p[1] + q[1]
    assert a % 2 == 0 and b % 2 == 0
    return (a // 2, b // 2)


def split(vertices, child):
    p0, p1, p2 = vertices
    m01 = midpoint(p0, p1)
    m12 = midpoint(p1, p2)
    m02 = midpoint(p0, p2)
    return ((p0, m01, m02), (m01, p1, m12), (m02, m12, p2), (m12, m02, m01))[child]


def node_vertices(level, path):
    vertices = BASE_VERTICES
    for k in range(level):
        vertices = split(vertices, path >> (2 * k) & 3)
    return vertices


def child_path(level, path, child):
    return path | child << (2 * level)


def table_index(level, path):
    index = 0
    for k in range(level):
        index = index * 4 + (path >> (2 * k) & 3)
    return (4 ** level - 1) // 3 + index


def word_heights(word, child):
    shift = 32 * (child % 2)
    return word >> shift & 0x7FF, word >> (shift + 11) & 0x7FF


def node_heights(read_word, base, level, path):
    address = base + 2 * table_index(level, path)
    words = (read_word(address), read_word(address + 1))
    return [word_heights(words[child // 2], child) for child in range(4)]


def heights_word(pair):
    word = 0
    for child, (hmin, hmax) in enumerate(pair):
        word |= ((hmax & 0x7FF) << 11 | (hmin & 0x7FF)) << (32 * child)
    return word


def table_words(heights):
    """Words of a table from a dict (level, path) -> four (hmin, hmax)."""
    words = {}
    for (level, path), children in heights.items():
        address = 2 * table_index(level, path)
        words[address] = heights_word(children[0:2])
        words[address + 1] = heights_word(children[2:4])
    return words


# culling test

def corner_terms(codes, a, b):
    terms = []
    for axis in range(3):
        qa, qe1, qe2 = codes[axis], codes[3 + axis], codes[6 + axis]
        qd0, qd1, qd2 = codes[9 + axis], codes[12 + axis], codes[15 + axis]
        c = 16 * qa + a * qe1 + b * qe2 - (16 + a + b)
        d = (16 - a - b) * qd0 + a * qd1 + b * qd2 - 16
        terms.append((c, d))
    return terms


def prism_corners(codes, vertices, hmin, hmax):
    corners = []
    for a, b in vertices:
        terms = corner_terms(codes, a, b)
        for h in (hmin, hmax):
            corners.append(tuple(c + ((h * d) >> 11) for c, d in terms))
    return corners


def reject_tests(context, vertices, hmin, hmax, slack=CORNER_SLACK):
    """Names of the rejection conditions that hold for one child."""
    corners = prism_corners(context.codes, vertices, hmin, hmax)
    w = slack
    xs = [p[0] for p in corners]
    ys = [p[1] for p in corners]
    zs = [p[2] for p in corners]
    sums = [p[0] + p[1] for p in corners]
    diffs = [p[0] - p[1] for p in corners]
    held = (
        ("x_pos", min(xs) >= 0),
        ("x_neg", max(xs) + w <= 0),
        ("y_pos", min(ys) >= 0),
        ("y_neg", max(ys) + w <= 0),
        ("xy_sum_pos", min(sums) >= 0),
        ("xy_sum_neg", max(sums) + 2 * w <= 0),
        ("xy_diff_pos", min(diffs) - w >= 0),
        ("xy_diff_neg", max(diffs) + w <= 0),
        ("below_t", not context.tmin_open and max(zs) + w <= 16 * context.codes[18]),
        ("above_t", not context.tmax_open and min(zs) >= 16 * context.codes[19]),
    )
    return [name for name, holds in held if holds]


def child_survives(context, vertices, hmin, hmax, slack=CORNER_SLACK):
    return not reject_tests(context, vertices, hmin, hmax, slack)


def job_verdict(context, level, path, heights, slack=CORNER_SLACK):
    """Survivor mask of the four children of node (level, path)."""
    if isinstance(context, int):
        context = unpack_context(context)
    parent = node_vertices(level, path)
    mask = 0
    for child in range(4):
        hmin, hmax = heights[child]
        if child_survives(context, split(parent, child), hmin, hmax, slack):
            mask |= 1 << child
    return mask


# operand beats

def job_beat(slot, level, path, heights, child=3):
    beat = 1 | slot << OP_SLOT | level << OP_LEVEL | path << OP_PATH | child << OP_CHILD
    for c, (hmin, hmax) in enumerate(heights):
        beat |= (hmin & 0x7FF) << (OP_HEIGHTS + 22 * c)
        beat |= (hmax & 0x7FF) << (OP_HEIGHTS + 22 * c + 11)
    return beat


def context_beats(slot, context_bits):
    half_mask = (1 << CTX_HALF_W) - 1
    return [
        1 | 1 << OP_KIND | slot << OP_SLOT | half << OP_HALF
        | (context_bits >> (CTX_HALF_W * half) & half_mask) << OP_CONTEXT
        for half in range(2)
    ]


# walk

def record(kind, tag, level=0, path=0, mask=0):
    return kind << 30 | (tag & 0xFFFF) << 14 | level << 12 | path << 6 | mask << 2


def decode_record(value):
    return {
        "kind": value >> 30 & 3, "tag": value >> 14 & 0xFFFF, "level": value >> 12 & 3,
        "path": value >> 6 & 0x3F, "mask": value >> 2 & 0xF,
    }


@dataclass
class Counts:
    jobs: int = 0
    leaf_jobs: int = 0
    tested: int = 0
    surviving: int = 0

    def add(self, other):
        self.jobs += other.jobs
        self.leaf_jobs += other.leaf_jobs
        self.tested += other.tested
        self.surviving += other.surviving


def walk(context, level, tag, read_word, base, slack=CORNER_SLACK, observe=None):
    """Records of one valid pair in depth-first order, end record last.
    observe(level, path, child, vertices, hmin, hmax, survived) sees every test."""
    records = []
    counts = Counts()
    stack = [(0, 0)]
    while stack:
        node_level, path = stack.pop()
        heights = node_heights(read_word, base, node_level, path)
        parent = node_vertices(node_level, path)
        mask = 0
        for child in range(4):
            hmin, hmax = heights[child]
            vertices = split(parent, child)
            survived = child_survives(context, vertices, hmin, hmax, slack)
            if survived:
                mask |= 1 << child
            if observe:
                observe(node_level, path, child, vertices, hmin, hmax, survived)
        counts.jobs += 1
        counts.tested += 4
        counts.surviving += bin(mask).count("1")
        if node_level + 1 == level:
            counts.leaf_jobs += 1
            if mask:
                records.append(record(KIND_LEAVES, tag, node_level, path, mask))
            continue
        for child in reversed(range(4)):
            if mask >> child & 1:
                stack.append((node_level + 1, child_path(node_level, path, child)))
    records.append(record(KIND_END, tag))
    return records, counts


# block

@dataclass
class PairResult:
    request: Request
    row_enable: int
    reason: str
    row: int = -1
    rows_agree: bool = True
    context: Context = None
    records: list = field(default_factory=list)
    counts: Counts = field(default_factory=Counts)

    @property
    def valid(self):
        return self.reason is None


class Block:
    """Height-range SRAMs and the configuration register, fed with link beats."""

    def __init__(self, rows=ROWS):
        self.rows = rows
        self.sram = [[0] * TABLE_WORDS for _ in range(rows)]
        self.row_enable = 0xF

    def fill(self, beat):
        word, address, row_mask = decode_fill(beat)
        for row in range(self.rows):
            if row_mask >> row & 1:
                self.sram[row][address] = word

    def pair(self, request, slack=CORNER_SLACK):
        reason = invalid_reason(request, self.row_enable, self.rows)
        result = PairResult(request, self.row_enable, reason)
        if reason is not None:
            result.records = [record(KIND_REJECTED, request.tag)]
            return result
        rows = effective_rows(request, self.row_enable, self.rows)
        result.row = (rows & -rows).bit_length() - 1
        result.rows_agree = self.table_rows_agree(request)
        result.context = shear(request)
        memory = self.sram[result.row]
        result.records, result.counts = walk(
            result.context, request.level, request.tag, memory.__getitem__, request.base, slack)
        return result

    def requests(self, beats, slack=CORNER_SLACK):
        results = []
        for event in decode_link(beats):
            if event[0] == "config":
                self.row_enable = event[1]
            else:
                results.append(self.pair(event[1], slack))
        return results

    def table_rows_agree(self, request):
        # a pair that may run on rows holding different tables has no single outcome
        rows = effective_rows(request, self.row_enable, self.rows)
        span = range(request.base, request.base + TABLE_SIZE[request.level])
        tables = {tuple(self.sram[r][a] for a in span) for r in range(self.rows) if rows >> r & 1}
        return len(tables) <= 1
