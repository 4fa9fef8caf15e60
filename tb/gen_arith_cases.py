#!/usr/bin/env python3
import dataclasses
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from gen_cases import CaseSet, aim, ray_with_inverse, vector
from rtu_model.fp32 import CANONICAL_NAN, NEG_INF, POS_INF, from_float, to_float
from rtu_model.words import NODE, TRIANGLE, make_ray

NODE_ENTRIES = 256
TRIANGLE_ENTRIES = 128
NODE_REQUESTS = 1200
TRIANGLE_REQUESTS = 600
F32_MAX = 3.4e38

# Binades in which an exponent bit of a compare decides alone: 2^127, 2^126, 2^124, 2^120, 2^112, 2^96, 2^64, 2^0.
EDGE_EXPONENTS = (127, 126, 124, 120, 112, 96, 64, 0)


def random_mantissa(rng):
    # Runs of equal bits give the long carry chains that random bits almost never do.
    if rng.random() < 0.3:
        bits = 0
        length = 0
        while length < 23:
            run = rng.randint(1, 14)
            bits = (bits << run) | (rng.getrandbits(1) * ((1 << run) - 1))
            length += run
        return 1.0 + (bits >> (length - 23)) / 2.0**23
    return 1.0 + rng.getrandbits(23) / 2.0**23


def random_value(rng, low, high):
    return rng.choice((-1.0, 1.0)) * random_mantissa(rng) * 2.0 ** rng.randint(low, high)


def f32_or_none(x):
    if not math.isfinite(x) or abs(x) > F32_MAX:
        return None
    return from_float(x)

# Significand pairs, each with all ones above or below one bit, that between them carry through every prefix node
# of the product adder into the rounding bits.
CARRY_PAIRS = (
    (0x800001, 0xFFFFFF), (0x800FFF, 0xFFF000), (0xFFFFF8, 0xFFFFF8), (0xFFFF00, 0xFFFF00), (0x80001F, 0x9FFFFF),
    (0xFFF800, 0x801FFF), (0x8001FF, 0x83FFFF), (0x87FFFF, 0xFFFFE0), (0xBFFFFF, 0xBFFFFF), (0xFFFF80, 0x80FFFF),
    (0x801FFF, 0x83FFFF), (0xBFFFFF, 0xFFFFFC), (0xFFF800, 0xFFFF00), (0x807FFF, 0xFFC000), (0xFFFF80, 0xFFFF00),
    (0x8000FF, 0x8FFFFF), (0x81FFFF, 0xFE0000), (0x81FFFF, 0xFFFE00), (0x87FFFF, 0xFFFFF8), (0x8003FF, 0x803FFF),
    (0x800FFF, 0x80FFFF), (0xFFC000, 0xFFFFFC), (0xFFFE00, 0xFFFE00), (0xFFFFC0, 0x80FFFF), (0xFFFFE0, 0xFFFFE0),
    (0xFFFFF0, 0x83FFFF), (0xFFFFFF, 0xFFFFFF),
)

# NODES

def box_exponent(rng):
    choice = rng.random()
    if choice < 0.8:
        return rng.choice(EDGE_EXPONENTS) - (choice < 0.1)
    return rng.randint(-60, 127)


def slab_bounds(origin, inverse, near, far):
    # bounds of one axis that give close to the wanted near and far
    o = to_float(origin)
    d = 1.0 / to_float(inverse)
    lo = f32_or_none(o + near * d)
    hi = f32_or_none(o + far * d)
    if lo is None or hi is None:
        return None
    return (lo, hi) if not inverse >> 31 else (hi, lo)


def node_ray_and_boxes(rng):
    # Every child gets its own scale, and the nears of a child start from one binade.
    while True:
        origin = [from_float(random_value(rng, -40, -14)) if rng.random() < 0.8 else 0 for _ in range(3)]
        inverse = [from_float(random_value(rng, 1, 12)) for _ in range(3)]
        boxes = []
        for child in range(4):
            exponent = box_exponent(rng)
            nears = [random_mantissa(rng) * 2.0**exponent for _ in range(3)]
            if rng.random() < 0.7:
                # The later axis of a pair enters last and the earlier one just before it in the same binade,
                # so that the compare of the two decides the distance.
                first, last = rng.choice(((0, 1), (0, 2), (1, 2)))
                nears[first], nears[last] = sorted((nears[first], nears[last]))
                other = 3 - first - last
                nears[other] = nears[other] * 2.0 ** -rng.randint(1, 4) * rng.choice((1.0, 1.0, -1.0))
            box = [0] * 6
            for axis in range(3):
                near = nears[axis]
                if rng.random() < 0.85:
                    far = max(nears) * rng.uniform(2.0, 6.0)
                else:
                    far = near * rng.uniform(0.3, 0.99)
                if rng.random() < 0.1:
                    near = -near
                bounds = slab_bounds(origin[axis], inverse[axis], near, far)
                if bounds is None:
                    break
                box[axis], box[axis + 3] = bounds
            else:
                boxes.append(box)
                continue
            break
        if len(boxes) == 4:
            break

    # Special slabs: a bound on the origin of an axis-parallel ray gives 0 x inf, and NaN or infinite bounds
    for box in boxes:
        for axis in range(3):
            choice = rng.random()
            if choice < 0.06:
                box[axis + rng.choice((0, 3))] = CANONICAL_NAN if rng.random() < 0.5 else 0xFFC00001
            elif choice < 0.1:
                box[axis] = NEG_INF
            elif choice < 0.13:
                box[axis + 3] = POS_INF
    return origin, inverse, [tuple(box) for box in boxes]


def axis_parallel(rng, origin, inverse, boxes):
    # One axis gets an infinite inverse direction, and some children put a bound on the origin there.
    axis = rng.randrange(3)
    inverse = list(inverse)
    inverse[axis] = POS_INF if rng.random() < 0.5 else NEG_INF
    result = []
    for box in boxes:
        box = list(box)
        choice = rng.random()
        if choice < 0.35:
            box[axis] = origin[axis]
            box[axis + 3] = from_float(to_float(origin[axis]) + abs(random_value(rng, -10, 10)))
        elif choice < 0.7:
            box[axis + 3] = origin[axis]
            box[axis] = from_float(to_float(origin[axis]) - abs(random_value(rng, -10, 10)))
        else:
            span = abs(random_value(rng, -10, 10))
            box[axis] = from_float(to_float(origin[axis]) - span)
            box[axis + 3] = from_float(to_float(origin[axis]) + span)
        result.append(tuple(box))
    return inverse, result


def carry_ray_and_boxes(axis, pair):
    # Origin zero, so the near on the axis is the product of the pair, and the other nears are far below it.
    low, inverse_bits = (value / 2.0**23 for value in pair)
    origin = [0, 0, 0]
    inverse = [from_float(1.0)] * 3
    inverse[axis] = from_float(inverse_bits)
    box = [from_float(2.0**-10)] * 3 + [from_float(2.0**10)] * 3
    box[axis] = from_float(low)
    return origin, inverse, [tuple(box)] * 4


def nudge(rng, values, bits):
    nudged = []
    for value in values:
        if value & 0x7F800000 in (0, 0x7F800000):
            nudged.append(value)
        else:
            nudged.append(value ^ rng.getrandbits(bits))
    return nudged


def node_tmax(rng):
    choice = rng.random()
    if choice < 0.7:
        return POS_INF
    if choice < 0.8:
        return CANONICAL_NAN
    return from_float(random_mantissa(rng) * 2.0 ** rng.choice(EDGE_EXPONENTS + (rng.randint(-20, 127),)))

# TRIANGLES

def random_point(rng, center, size):
    return [c + rng.uniform(-size, size) for c in center]


def with_mantissa(rng, x):
    if x == 0.0 or rng.random() < 0.5:
        return x
    exponent = math.frexp(x)[1] - 1
    return math.copysign(random_mantissa(rng) * 2.0**exponent, x)


def triangle_vertices(rng):
    scale = 2.0 ** rng.randint(-30, 60)
    center = [random_value(rng, -2, 2) * scale for _ in range(3)]
    size = scale * rng.uniform(0.05, 2.0)
    return [[with_mantissa(rng, x) for x in random_point(rng, center, size)] for _ in range(3)]


def triangle_request_ray(rng, vertices):
    A, B, C = vertices
    scale = max(abs(x) for v in vertices for x in v) + 1.0
    origin = [with_mantissa(rng, x + random_value(rng, -4, 3) * scale) for x in A]
    a, b = rng.random(), rng.random()
    if a + b > 1.0:
        a, b = 1.0 - a, 1.0 - b
    target = [x + a * (y - x) + b * (z - x) for x, y, z in zip(A, B, C)]
    direction = aim(origin, target)
    if rng.random() < 0.15:
        direction = [d * rng.uniform(0.5, 2.0) for d in direction]
    factor = 2.0 ** rng.randint(-40, 20) / scale
    direction = [d * factor for d in direction]
    choice = rng.random()
    if choice < 0.6:
        tmax = float("inf")
    elif choice < 0.9:
        tmax = rng.uniform(0.5, 2.0) * 2.0 ** rng.randint(-40, 40)
    else:
        tmax = -rng.uniform(0.0, 10.0)
    return make_ray(origin, direction, tmax)

# CASE SET

def arith_set():
    rng = random.Random(90210)
    case = CaseSet("arith")

    # Entries of the carry pairs come first, one for each pair on each axis.
    node_rays = []
    for entry in range(NODE_ENTRIES):
        exact = entry < 3 * len(CARRY_PAIRS)
        if exact:
            origin, inverse, boxes = carry_ray_and_boxes(entry % 3, CARRY_PAIRS[entry // 3])
        else:
            origin, inverse, boxes = node_ray_and_boxes(rng)
            if rng.random() < 0.3:
                inverse, boxes = axis_parallel(rng, origin, inverse, boxes)
                exact = True
        case.node(entry, boxes, [rng.getrandbits(32) for _ in range(4)])
        node_rays.append((origin, inverse, exact))

    triangles = []
    for entry in range(TRIANGLE_ENTRIES):
        vertices = triangle_vertices(rng)
        case.triangle(entry, vector(vertices[0]), vector(vertices[1]), vector(vertices[2]), rng.getrandbits(32))
        triangles.append(vertices)

    # Nodes first, then triangles, so that the testbench can stream each kind alone.
    for index in range(NODE_REQUESTS):
        entry = index % NODE_ENTRIES
        origin, inverse, exact = node_rays[entry]
        # The origin stays exact where a bound was put on it, and a carry pair stays as it is.
        if not exact:
            origin = nudge(rng, origin, 4)
        if entry >= 3 * len(CARRY_PAIRS):
            inverse = nudge(rng, inverse, 6)
        ray = ray_with_inverse(origin, inverse)
        tmax = POS_INF if entry < 3 * len(CARRY_PAIRS) else node_tmax(rng)
        ray = dataclasses.replace(ray, tmax=tmax)
        case.request(ray, NODE, entry)

    for index in range(TRIANGLE_REQUESTS):
        entry = rng.randrange(TRIANGLE_ENTRIES)
        case.request(triangle_request_ray(rng, triangles[entry]), TRIANGLE, entry)
    return case


def main():
    case = arith_set()
    results = case.write()
    hits = sum(1 for word, result in zip(case.requests, results) if not (word >> 422) & 1
               for i in range(4) if (result >> (17 + 65 * i)) & 1)
    triangle_hits = sum(1 for word, result in zip(case.requests, results) if (word >> 422) & 1 and (result >> 17) & 1)
    print(f"arith: {len(case.beats)} fill beats, {len(case.requests)} requests, {hits} child hits of "
          f"{4 * NODE_REQUESTS}, {triangle_hits} triangle hits of {TRIANGLE_REQUESTS}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
