#!/usr/bin/env python3
import dataclasses
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

from rtu_model.fp32 import CANONICAL_NAN, NEG_INF, POS_INF, fp_mul, fp_sub, from_float, next_up_ftz, to_float
from rtu_model.words import (
    NODE,
    TRIANGLE,
    apply_fill,
    fill_address,
    fill_beats,
    fill_line,
    make_ray,
    node_record,
    pack_request,
    request_line,
    respond,
    result_line,
    triangle_record,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# CASE SET

class CaseSet:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.requests = []

    def node(self, entry, boxes, links):
        self.beats += fill_beats(NODE, entry, node_record(boxes, links))

    def triangle(self, entry, A, B, C, triangle_id, upper=0):
        self.beats += fill_beats(TRIANGLE, entry, triangle_record(A, B, C, triangle_id), upper)

    def request(self, ray, kind, index):
        self.requests.append(pack_request(ray, kind, index, len(self.requests)))

    def results(self):
        nodes, triangles = apply_fill(self.beats)
        results = []
        for word in self.requests:
            kind = (word >> 422) & 1
            index = (word >> 423) & 0xFF
            if index not in (triangles if kind == TRIANGLE else nodes):
                raise ValueError(f"{self.name}: request reads entry {index} that no fill writes")
            results.append(respond(word, nodes, triangles))
        return results

    def write(self, directory=CASES):
        directory.mkdir(parents=True, exist_ok=True)
        results = self.results()
        (directory / f"{self.name}.fill.hex").write_text("".join(fill_line(a, d) + "\n" for a, d in self.beats))
        (directory / f"{self.name}.req.hex").write_text("".join(request_line(w) + "\n" for w in self.requests))
        (directory / f"{self.name}.res.hex").write_text("".join(result_line(w) + "\n" for w in results))
        return results

# GEOMETRY HELPERS

def f32(x):
    return from_float(float(x))


def exact(bits):
    return Fraction(to_float(bits))


def vector(values):
    return tuple(f32(v) for v in values)


def box_bits(lo, hi):
    return vector(lo) + vector(hi)


def random_box(rng, parent_lo, parent_hi):
    lo = []
    hi = []
    for a, b in zip(parent_lo, parent_hi):
        x, y = sorted((rng.uniform(a, b), rng.uniform(a, b)))
        lo.append(x)
        hi.append(y)
    if rng.random() < 0.15:
        axis = rng.randrange(3)
        hi[axis] = lo[axis]
    return lo, hi


def random_parent(rng):
    center = [rng.uniform(-100.0, 100.0) for _ in range(3)]
    size = [10.0 ** rng.uniform(0.0, 1.7) for _ in range(3)]
    return [c - s / 2 for c, s in zip(center, size)], [c + s / 2 for c, s in zip(center, size)]


def random_direction(rng):
    while True:
        d = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(x * x for x in d))
        if norm > 1e-3:
            return [x / norm for x in d]


def random_origin(rng):
    scale = 150.0 if rng.random() < 0.8 else 2000.0
    return [rng.uniform(-scale, scale) for _ in range(3)]


def aim(origin, target):
    return [t - o for o, t in zip(origin, target)]


def random_tmax(rng, distance):
    choice = rng.random()
    if choice < 0.6:
        return float("inf")
    if choice < 0.9:
        return distance * rng.uniform(0.2, 2.5)
    return rng.uniform(0.0, 50.0)


def random_triangle(rng):
    center = [rng.uniform(-100.0, 100.0) for _ in range(3)]
    size = 10.0 ** rng.uniform(-1.0, 1.3)
    return [[c + rng.uniform(-size, size) for c in center] for _ in range(3)]

# RANDOM SCENE

def random_scene(case, rng):
    boxes = []
    for entry in range(256):
        parent = random_parent(rng)
        children = [random_box(rng, *parent) for _ in range(4)]
        links = [rng.getrandbits(32) for _ in range(4)]
        case.node(entry, [box_bits(lo, hi) for lo, hi in children], links)
        boxes.append([parent] + children)

    triangles = []
    for entry in range(256):
        vertices = random_triangle(rng)
        case.triangle(entry, vector(vertices[0]), vector(vertices[1]), vector(vertices[2]), rng.getrandbits(32))
        triangles.append(vertices)
    return boxes, triangles


def random_node_request(case, rng, boxes):
    entry = rng.randrange(256)
    origin = random_origin(rng)
    if rng.random() < 0.8:
        lo, hi = boxes[entry][rng.randrange(5)]
        target = [rng.uniform(a, b) for a, b in zip(lo, hi)]
        direction = aim(origin, target)
    else:
        direction = random_direction(rng)
        target = [o + 100.0 * d for o, d in zip(origin, direction)]
    distance = math.dist(origin, target) / max(math.sqrt(sum(d * d for d in direction)), 1e-30)
    case.request(make_ray(origin, direction, random_tmax(rng, distance)), NODE, entry)


def random_triangle_request(case, rng, triangles):
    entry = rng.randrange(256)
    origin = random_origin(rng)
    if rng.random() < 0.6:
        a, b = rng.random(), rng.random()
        if a + b > 1.0:
            a, b = 1.0 - a, 1.0 - b
        A, B, C = triangles[entry]
        target = [x + a * (y - x) + b * (z - x) for x, y, z in zip(A, B, C)]
        direction = aim(origin, target)
        distance = 1.0
    else:
        direction = random_direction(rng)
        distance = 200.0
    if rng.random() < 0.3:
        direction = [d * 10.0 ** rng.uniform(-2.0, 2.0) for d in direction]
        distance = None
    tmax = float("inf") if distance is None else random_tmax(rng, distance)
    case.request(make_ray(origin, direction, tmax), TRIANGLE, entry)


def random_set():
    rng = random.Random(20251)
    case = CaseSet("random")
    boxes, triangles = random_scene(case, rng)
    for _ in range(2048):
        if rng.random() < 0.5:
            random_node_request(case, rng, boxes)
        else:
            random_triangle_request(case, rng, triangles)
    return case


def workload_set():
    rng = random.Random(20251)
    case = CaseSet("workload")
    boxes, triangles = random_scene(case, rng)
    stream = random.Random(4096)
    for _ in range(4096):
        random_node_request(case, stream, boxes)
    for _ in range(4096):
        random_triangle_request(case, stream, triangles)
    return case

# GRAZING RAYS

def ulp(bits):
    exponent = (bits >> 23) & 0xFF
    return Fraction(2) ** (exponent - 150)


def grazing_ray(rng):
    scale = 2.0 ** rng.randint(-2, 12)
    origin = [rng.uniform(-1.0, 1.0) * scale for _ in range(3)]
    direction = [rng.choice((-1.0, 1.0)) * rng.uniform(0.05, 1.0) for _ in range(3)]
    return make_ray(origin, direction), scale


def grazing_box(rng, ray, scale):
    # The far bound sits a few ulps past the origin and the near slab starts near that exit, so the exact
    # interval is a few ulps long or empty.
    far_axis, near_axis, free_axis = rng.sample(range(3), 3)
    box = [0] * 6

    origin = ray.origin[far_axis]
    inverse = ray.inverse[far_axis]
    step = rng.randint(1, 16) * ulp(origin)
    wide = f32(scale * rng.uniform(0.1, 1.0))
    if inverse >> 31:
        box[far_axis] = f32(exact(origin) - step)
        box[far_axis + 3] = f32(exact(origin) + exact(wide))
    else:
        box[far_axis] = f32(exact(origin) - exact(wide))
        box[far_axis + 3] = f32(exact(origin) + step)
    bound = box[far_axis + 3] if not inverse >> 31 else box[far_axis]
    far = (exact(bound) - exact(origin)) * exact(inverse)

    origin = ray.origin[near_axis]
    inverse = ray.inverse[near_axis]
    delta = far * Fraction(rng.uniform(0.5, 1.5)) / abs(exact(inverse))
    wide = exact(f32(scale * rng.uniform(0.1, 1.0)))
    if inverse >> 31:
        box[near_axis + 3] = f32(exact(origin) - delta)
        box[near_axis] = f32(exact(box[near_axis + 3]) - wide)
    else:
        box[near_axis] = f32(exact(origin) + delta)
        box[near_axis + 3] = f32(exact(box[near_axis]) + wide)

    origin = exact(ray.origin[free_axis])
    box[free_axis] = f32(origin - exact(f32(scale)))
    box[free_axis + 3] = f32(origin + exact(f32(scale)))
    return tuple(box)


def grazing_pairs(rng, rays, boxes_per_ray):
    pairs = []
    for _ in range(rays):
        ray, scale = grazing_ray(rng)
        pairs.append((ray, [grazing_box(rng, ray, scale) for _ in range(boxes_per_ray)]))
    return pairs


def review_case():
    # Origin 1000.0, far bound two ulps above it, inverse direction 0.7 and entry 7.0e-5 on y.
    ray = make_ray([1000.0, 0.0, 0.0], [1.0 / 0.7, 1.0, 1.0])
    inverse = (f32(0.7), f32(1.0), f32(1.0))
    ray = dataclasses.replace(ray, inverse=inverse, origin_inverse=tuple(fp_mul(o, d) for o, d in zip(ray.origin, inverse)))
    hi_x = f32(1000.0001220703125)
    boxes = [
        (f32(999.0), f32(7.0e-5), f32(-1.0), hi_x, f32(1.0), f32(1.0)),
        (f32(999.0), f32(8.0e-5), f32(-1.0), hi_x, f32(1.0), f32(1.0)),
        (f32(999.0), f32(9.0e-5), f32(-1.0), hi_x, f32(1.0), f32(1.0)),
        (f32(999.0), f32(7.0e-5), f32(-1.0), f32(1000.00006103515625), f32(1.0), f32(1.0)),
    ]
    return ray, boxes


def ray_with_inverse(origin, inverse):
    direction = [1.0 / to_float(i) if i & 0x7FFFFFFF else 1.0 for i in inverse]
    ray = make_ray([to_float(o) for o in origin], direction)
    return dataclasses.replace(ray, origin=tuple(origin), inverse=tuple(inverse),
                               origin_inverse=tuple(fp_mul(o, d) for o, d in zip(origin, inverse)))


def tight_pair(rng):
    # Both subtracts round against the hit by almost half an ulp, so that only the second ulp of the
    # widening keeps an exactly touching ray a hit.
    while True:
        p = rng.randint(-6, 10)
        lo = Fraction(2) ** p * (1 + Fraction(2 * rng.randint(0, 6), 2**23))
        origin_near = -(Fraction(2) ** (p - 24)) * (1 + Fraction(rng.randint(1, 40), 2**23))
        hi = Fraction(2) ** p * (1 + Fraction(2 * rng.randint(0, 6), 2**23))
        origin_far = -(Fraction(2) ** (p - 24)) * (1 - Fraction(rng.randint(1, 40), 2**24))
        inverse_near = f32(rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-3, 3))
        near = (lo - origin_near) * exact(inverse_near)
        inverse_far = (f32(near / (hi - origin_far)) + rng.randint(-1, 2)) & 0xFFFFFFFF
        far = (hi - origin_far) * exact(inverse_far)
        near_bits = fp_mul(fp_sub(f32(lo), f32(origin_near)), inverse_near)
        far_bits = fp_mul(fp_sub(f32(hi), f32(origin_far)), inverse_far)
        if near <= far and exact(near_bits) > exact(next_up_ftz(far_bits)):
            break

    near_axis, far_axis, free_axis = rng.sample(range(3), 3)
    origin = [0, 0, 0]
    inverse = [0, 0, 0]
    box = [0] * 6
    origin[near_axis], inverse[near_axis] = f32(origin_near), inverse_near
    box[near_axis], box[near_axis + 3] = f32(lo), f32(1e6)
    origin[far_axis], inverse[far_axis] = f32(origin_far), inverse_far
    box[far_axis], box[far_axis + 3] = f32(-1e6), f32(hi)
    origin[free_axis], inverse[free_axis] = f32(rng.uniform(-1.0, 1.0)), f32(rng.choice((-1.0, 1.0)) * rng.uniform(0.5, 4.0))
    box[free_axis], box[free_axis + 3] = f32(-1e6), f32(1e6)

    # Mirror axes at random
    for axis in range(3):
        if rng.random() < 0.5:
            origin[axis] ^= 0x80000000
            inverse[axis] ^= 0x80000000
            box[axis], box[axis + 3] = box[axis + 3] ^ 0x80000000, box[axis] ^ 0x80000000
    return ray_with_inverse(origin, inverse), tuple(box)


def grazing_set():
    rng = random.Random(1)
    case = CaseSet("grazing")
    ray, boxes = review_case()
    case.node(0, boxes, [0x1000 + c for c in range(4)])
    case.request(ray, NODE, 0)

    for entry in range(1, 224):
        ray, scale = grazing_ray(rng)
        boxes = [grazing_box(rng, ray, scale) for _ in range(4)]
        case.node(entry, boxes, [(entry << 8) | c for c in range(4)])
        for _ in range(4):
            case.request(ray, NODE, entry)
            ray = nudge_inverse(rng, ray)

    for entry in range(224, 256):
        pairs = [tight_pair(rng) for _ in range(4)]
        case.node(entry, [box for _, box in pairs], [(entry << 8) | c for c in range(4)])
        for ray, _ in pairs:
            case.request(ray, NODE, entry)
    return case


def nudge_inverse(rng, ray):
    inverse = tuple((value + rng.randint(-4, 4)) & 0xFFFFFFFF for value in ray.inverse)
    return dataclasses.replace(ray, inverse=inverse, origin_inverse=tuple(fp_mul(o, d) for o, d in zip(ray.origin, inverse)))

# CORNER CASES

def corner_nodes(case):
    unit = box_bits([0, 0, 0], [1, 1, 1])
    far_unit = box_bits([0, 0, 10], [1, 1, 11])
    behind = box_bits([0, 0, -11], [1, 1, -10])
    entries = {}

    # Axis-parallel rays and bounds on the origin
    entries[0] = [unit, box_bits([0, 0, 2], [1, 1, 3]), box_bits([0, 2, 2], [1, 3, 3]), box_bits([0.5, 0.5, 5], [1, 1, 6])]
    # Equal entry distances
    entries[1] = [far_unit, far_unit, box_bits([-5, -5, 10], [5, 5, 20]), box_bits([0, 0, 4], [1, 1, 5])]
    entries[2] = [unit, unit, unit, unit]
    # Every child missed
    entries[3] = [behind, box_bits([5, 5, 5], [6, 6, 6]), box_bits([-3, 0, 0], [-2, 1, 1]), box_bits([1, 1, 1], [0, 0, 0])]
    # Infinite and huge bounds
    entries[4] = [
        (NEG_INF, NEG_INF, NEG_INF, POS_INF, POS_INF, POS_INF),
        box_bits([-3e38, -3e38, 1e38], [3e38, 3e38, 3e38]),
        box_bits([0, 0, 0], [0, 0, 0]),
        (f32(0.25), f32(0.25), NEG_INF, f32(0.75), f32(0.75), f32(-1.0)),
    ]
    # Subnormal and NaN bounds
    subnormal = 0x00000001
    negative_subnormal = 0x80400000
    entries[5] = [
        (negative_subnormal, negative_subnormal, negative_subnormal, subnormal, subnormal, subnormal),
        (CANONICAL_NAN, f32(0), f32(0), f32(1), f32(1), f32(1)),
        (f32(0), f32(0), 0x7F800001, f32(1), f32(1), 0xFFC00000),
        box_bits([0.25, 0.25, 1e-30], [0.75, 0.75, 1e-29]),
    ]
    # Crossing boxes with distinct and reversed distances
    entries[6] = [box_bits([-1, -1, 30], [1, 1, 31]), box_bits([-1, -1, 20], [1, 1, 21]), box_bits([-1, -1, 10], [1, 1, 11]), box_bits([-1, -1, -1], [1, 1, 1])]

    for entry, boxes in entries.items():
        case.node(entry, boxes, [0xC0DE0000 | (entry << 4) | c for c in range(4)])

    rays = []
    rays.append((make_ray([0.5, 0.5, -5.0], [0.0, 0.0, 1.0]), 0))
    rays.append((make_ray([0.0, 0.0, -5.0], [0.0, 0.0, 1.0]), 0))
    rays.append((make_ray([1.0, 1.0, -5.0], [0.0, 0.0, 1.0]), 0))
    rays.append((make_ray([1.0, 0.5, 5.5], [0.0, 0.0, -1.0]), 0))
    rays.append((make_ray([0.5, 0.5, 0.5], [-0.0, -0.0, 1.0]), 0))
    rays.append((make_ray([0.5, 0.5, 0.5], [-0.0, 0.0, -1.0]), 0))
    rays.append((make_ray([0.5, 2.0, 2.5], [1.0, 0.0, 0.0]), 0))
    rays.append((make_ray([0.5, 0.5, 0.0], [0.0, 0.0, 1.0]), 1))
    rays.append((make_ray([0.5, 0.5, 0.0], [0.0, 0.0, 1.0], 4.0), 1))
    rays.append((make_ray([0.5, 0.5, 0.5], [0.3, -0.4, 0.5]), 2))
    rays.append((make_ray([0.0, 0.0, 0.0], [1.0, 1.0, 1.0]), 2))
    rays.append((make_ray([2.0, 2.0, 2.0], [1.0, 1.0, 1.0]), 2))
    rays.append((make_ray([0.5, 0.5, 0.0], [0.0, 0.0, 1.0]), 3))
    rays.append((make_ray([0.5, 0.5, 0.0], [0.0, 0.0, 1.0]), 4))
    rays.append((make_ray([0.5, 0.5, -1e30], [0.0, 0.0, 1.0]), 4))
    rays.append((make_ray([1e38, -1e38, 0.0], [-1.0, 1.0, 1e-3]), 4))
    rays.append((make_ray([0.0, 0.0, 0.0], [1.0, 1.0, 1.0]), 5))
    rays.append((make_ray([0.5, 0.5, 0.0], [0.0, 0.0, 1.0]), 5))
    rays.append((make_ray([0.5, 0.5, -0.0], [1e-20, 1e-20, 1.0]), 5))

    # Distances along z
    base = make_ray([0.0, 0.0, 0.0], [0.0, 0.0, 1.0])
    for tmax in (float("inf"), 25.0, 20.0, 10.0, 1.0, 0.0, -0.0, -1.0, float("-inf"), 1e-45, float("nan")):
        rays.append((dataclasses.replace(base, tmax=f32(tmax)), 6))
    rays.append((dataclasses.replace(base, tmax=0x7F800001), 6))
    rays.append((dataclasses.replace(base, tmax=0x00400000), 1))
    rays.append((make_ray([0.0, 0.0, 50.0], [0.0, 0.0, 1.0]), 6))
    rays.append((make_ray([0.0, 0.0, 50.0], [0.0, 0.0, -1.0]), 6))
    rays.append((make_ray([0.0, 0.0, 15.0], [0.0, 0.0, -1.0], 10.0), 6))

    # NaN and subnormal ray fields
    ray = make_ray([0.5, 0.5, -5.0], [0.0, 0.0, 1.0])
    rays.append((dataclasses.replace(ray, origin=(CANONICAL_NAN, ray.origin[1], ray.origin[2])), 0))
    rays.append((dataclasses.replace(ray, origin=(0xFFFFFFFF, 0x7F800001, 0x7FC00000)), 3))
    rays.append((dataclasses.replace(ray, inverse=(ray.inverse[0], CANONICAL_NAN, ray.inverse[2])), 3))
    rays.append((dataclasses.replace(ray, inverse=(0x00000010, 0x80000010, ray.inverse[2])), 0))
    rays.append((dataclasses.replace(ray, origin=(0x00000001, 0x80000001, ray.origin[2])), 5))
    rays.append((dataclasses.replace(ray, inverse=(0x00200000, 0x00200000, 0x00200000)), 6))
    rays.append((dataclasses.replace(ray, inverse=(0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF)), 6))

    for ray, entry in rays:
        case.request(ray, NODE, entry)
    for entry in entries:
        case.request(make_ray([0.5, 0.5, -3.0], [0.01, -0.02, 1.0]), NODE, entry)


def corner_triangles(case):
    junk = 0xA5A5A5A5DEADBEEF
    unit = ([0.0, 0.0, 5.0], [1.0, 0.0, 5.0], [0.0, 1.0, 5.0])
    entries = {
        0: unit,
        1: (unit[0], unit[2], unit[1]),
        2: ([1.0, 1.0, 5.0], [1.0, 1.0, 5.0], [1.0, 1.0, 5.0]),
        3: ([0.0, 0.0, 5.0], [1.0, 1.0, 5.0], [2.0, 2.0, 5.0]),
        4: ([0.0, 0.0, 4.0], [0.0, 0.0, 5.0], [0.0, 0.0, 6.0]),
        5: ([0.0, -1.0, 3.0], [0.0, 1.0, 3.0], [0.0, 0.0, 7.0]),
        6: ([-1.0, -1.0, -5.0], [1.0, -1.0, -5.0], [0.0, 1.0, -5.0]),
        7: ([-1e-39, -1e-39, 2.0], [3e-39, -1e-39, 2.0], [0.0, 3e-39, 2.0]),
        8: ([-3e38, -3e38, 5.0], [3e38, -3e38, 5.0], [0.0, 3e38, 5.0]),
        9: ([-1.0, -1.0, 0.0], [1.0, -1.0, 0.0], [0.0, 1.0, 0.0]),
    }
    for entry, (A, B, C) in entries.items():
        case.triangle(entry, vector(A), vector(B), vector(C), 0x7A000000 | entry, junk if entry % 2 else 0)

    # Special bit patterns in vertices
    case.triangle(10, (CANONICAL_NAN, 0, f32(5)), vector([1, 0, 5]), vector([0, 1, 5]), 0x7A00000A)
    case.triangle(11, (NEG_INF, NEG_INF, f32(5)), (POS_INF, NEG_INF, f32(5)), (0, POS_INF, f32(5)), 0x7A00000B)

    # A beat above the last is dropped and leaves the entry as written
    case.beats.append((fill_address(TRIANGLE, 0, 3), junk))
    case.beats.append((fill_address(TRIANGLE, 0, 7), junk << 64 | junk))

    up = [0.0, 0.0, 1.0]
    rays = [
        (make_ray([0.25, 0.25, 0.0], up), 0),
        (make_ray([0.25, 0.25, 0.0], up), 1),
        (make_ray([0.0, 0.0, 0.0], up), 0),
        (make_ray([1.0, 0.0, 0.0], up), 0),
        (make_ray([0.0, 1.0, 0.0], up), 1),
        (make_ray([0.5, 0.0, 0.0], up), 0),
        (make_ray([0.5, 0.5, 0.0], up), 1),
        (make_ray([0.0, 0.5, 0.0], up), 0),
        (make_ray([-0.0, 0.25, 0.0], up), 0),
        (make_ray([1.01, 0.0, 0.0], up), 0),
        (make_ray([0.25, 0.25, 0.0], up, 5.0), 0),
        (make_ray([0.25, 0.25, 0.0], up, 4.999), 0),
        (make_ray([0.25, 0.25, 0.0], up, 0.0), 0),
        (make_ray([0.25, 0.25, 5.0], up, 0.0), 0),
        (make_ray([0.25, 0.25, 6.0], up), 0),
        (make_ray([0.25, 0.25, 6.0], [0.0, 0.0, -1.0]), 0),
        (make_ray([0.25, 0.25, 0.0], up, -1.0), 0),
        (make_ray([0.25, 0.25, 0.0], up, float("nan")), 0),
        (make_ray([0.25, 0.25, 0.0], [0.1, 0.05, 1.0]), 1),
        (make_ray([1.0, 1.0, 0.0], up), 2),
        (make_ray([1.0, 1.0, 0.0], up, 10.0), 2),
        (make_ray([1.0, 1.0, 5.0], up, 0.0), 2),
        (make_ray([0.0, 0.0, 0.0], [0.0, 0.0, 1.0]), 2),
        (make_ray([1.0, 1.0, 0.0], up), 3),
        (make_ray([0.5, 0.0, 0.0], up), 3),
        (make_ray([0.5, 0.5, 0.0], up, 10.0), 3),
        (make_ray([0.0, 0.0, 0.0], up), 4),
        (make_ray([-1.0, 0.0, 5.0], [1.0, 0.0, 0.0]), 4),
        (make_ray([-1.0, 0.0, 5.0], [1.0, 0.0, 0.0], 10.0), 4),
        (make_ray([-2.0, 0.0, 4.0], [1.0, 0.0, 0.0]), 5),
        (make_ray([0.0, 0.0, 0.0], [0.0, 0.0, -1.0]), 6),
        (make_ray([0.0, 0.0, 0.0], up), 6),
        (make_ray([0.0, 0.0, 0.0], up), 7),
        (make_ray([0.0, 0.0, 0.0], up), 8),
        (make_ray([0.0, 0.0, -10.0], [0.0, 0.0, 1e-30]), 0),
        (make_ray([0.0, 0.0, 0.0], up), 9),
        (make_ray([0.0, 0.0, 0.0], [0.0, 0.0, -1.0]), 9),
        (make_ray([0.5, 0.0, 0.0], [0.0, 1.0, 0.0]), 9),
        (make_ray([0.25, 0.25, 0.0], up), 10),
        (make_ray([0.0, 0.0, 0.0], up), 11),
        (make_ray([5.0, 0.25, 0.25], [-1.0, 0.0, 0.0]), 5),
    ]

    # Axis field 3 reads as 2
    ray = make_ray([0.25, 0.25, 0.0], up)
    rays.append((dataclasses.replace(ray, kz=3), 0))
    rays.append((dataclasses.replace(ray, kx=1, ky=0, kz=3), 0))

    # Subnormal and NaN ray fields
    rays.append((dataclasses.replace(ray, origin=(0x00000001, 0x80000001, 0x80000000)), 0))
    rays.append((dataclasses.replace(ray, shear=(0x00000010, 0x80000010, ray.shear[2])), 0))
    rays.append((dataclasses.replace(ray, shear=(CANONICAL_NAN, ray.shear[1], ray.shear[2])), 0))
    rays.append((dataclasses.replace(ray, shear=(ray.shear[0], ray.shear[1], 0x00000001)), 0))
    rays.append((dataclasses.replace(ray, origin=(ray.origin[0], ray.origin[1], CANONICAL_NAN)), 0))
    rays.append((dataclasses.replace(ray, tmax=0x00000001), 0))

    for ray, entry in rays:
        case.request(ray, TRIANGLE, entry)


def corners_set():
    case = CaseSet("corners")
    corner_nodes(case)
    corner_triangles(case)
    return case

# MAIN

def build_sets():
    return [random_set(), grazing_set(), corners_set(), workload_set()]


def main():
    for case in build_sets():
        case.write()
        print(f"{case.name}: {len(case.beats)} fill beats, {len(case.requests)} requests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
