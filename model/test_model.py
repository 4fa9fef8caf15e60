#!/usr/bin/env python3
import dataclasses
import random
import sys
import traceback
from fractions import Fraction

import numpy as np

import gen_cases
from gen_cases import f32, grazing_pairs, review_case
from rtu_model.box import box_test
from rtu_model.fp32 import (
    CANONICAL_NAN,
    MIN_NORMAL,
    NEG_INF,
    NEG_MAX,
    POS_INF,
    POS_MAX,
    fp_add,
    fp_eq,
    fp_le,
    fp_lt,
    fp_mul,
    fp_sub,
    from_float,
    is_nan,
    next_up_ftz,
    to_float,
    widen2,
)
from rtu_model.node import node_test
from rtu_model.triangle import triangle_test
from rtu_model.words import (
    NODE,
    TRIANGLE,
    Ray,
    apply_fill,
    fill_address,
    fill_beats,
    make_ray,
    node_macro_words,
    node_record,
    pack_node_result,
    pack_request,
    pack_triangle_result,
    read_fill_file,
    read_word_file,
    triangle_macro_words,
    triangle_record,
    unpack_request,
    unpack_result,
)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_equal(got, expected, message):
    if got != expected:
        raise AssertionError(f"{message}: got {got!r}, expected {expected!r}")


def exact(bits):
    return Fraction(to_float(bits))


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0

# FP32 AGAINST NUMPY

@test
def fp32_against_numpy():
    rng = np.random.default_rng(11)
    count = 100000
    a = rng.integers(0, 2**32, count, dtype=np.uint64).astype(np.uint32)
    b = rng.integers(0, 2**32, count, dtype=np.uint64).astype(np.uint32)
    # Half the pairs share an exponent so that cancellation is exercised.
    b[::2] = (a[::2] & 0xFF800000) | (b[::2] & 0x807FFFFF)
    with np.errstate(all="ignore"):
        sums = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
        differences = (a.view(np.float32) - b.view(np.float32)).view(np.uint32)
        products = (a.view(np.float32) * b.view(np.float32)).view(np.uint32)

    compared = 0
    for i in range(count):
        x = int(a[i])
        y = int(b[i])
        if is_subnormal(x) or is_subnormal(y):
            continue
        for name, function, reference in (("add", fp_add, sums), ("sub", fp_sub, differences), ("mul", fp_mul, products)):
            expected = int(reference[i])
            if is_subnormal(expected):
                continue
            if is_nan(expected):
                expected = CANONICAL_NAN
            got = function(x, y)
            check(got == expected, f"fp_{name}({x:08x}, {y:08x}) = {got:08x}, numpy {expected:08x}")
            compared += 1
    return f"{compared} operations agree with numpy float32"


@test
def fp32_rules():
    one = f32(1.0)
    tiny = 0x00800000
    check_equal(fp_add(0x80000000, 0x80000000), 0x80000000, "-0 + -0")
    check_equal(fp_add(0x80000000, 0x00000000), 0x00000000, "-0 + +0")
    check_equal(fp_sub(one, one), 0x00000000, "x - x")
    check_equal(fp_sub(0x80000000, 0x00000000), 0x80000000, "-0 - +0")
    check_equal(fp_add(POS_INF, NEG_INF), CANONICAL_NAN, "inf - inf")
    check_equal(fp_sub(POS_INF, POS_INF), CANONICAL_NAN, "inf - inf by subtract")
    check_equal(fp_mul(0x00000000, NEG_INF), CANONICAL_NAN, "0 * inf")
    check_equal(fp_mul(0x00000001, POS_INF), CANONICAL_NAN, "subnormal * inf")
    check_equal(fp_add(0x7F800001, one), CANONICAL_NAN, "signalling NaN input")
    check_equal(fp_sub(one, 0xFFC00000), CANONICAL_NAN, "NaN subtrahend")
    check_equal(fp_mul(0xFFFFFFFF, one), CANONICAL_NAN, "negative NaN input")
    check_equal(fp_add(0x00000001, one), one, "subnormal input is zero")
    check_equal(fp_add(0x80000001, 0x80000000), 0x80000000, "negative subnormal is -0")
    check_equal(fp_add(0x80000001, 0x00000001), 0x00000000, "opposite subnormals")
    check_equal(fp_mul(0x807FFFFF, one), 0x80000000, "subnormal times one")
    check_equal(fp_mul(0x00400000, f32(2.0**100)), 0x00000000, "subnormal factor is zero")
    check_equal(fp_add(0x00400000, f32(-0.0)), 0x00000000, "subnormal addend is zero")
    check_equal(fp_mul(f32(-1e-20), f32(1e-20)), 0x80000000, "underflow keeps the sign")
    check_equal(fp_sub(0x00800001, 0x00800000), 0x00000000, "subnormal difference flushes")
    check_equal(fp_sub(0x80800001, 0x80800000), 0x80000000, "negative subnormal difference flushes")
    check_equal(fp_mul(0x00800001, 0x3F7FFFFE), 0x00800000, "rounds up to the smallest normal")
    check_equal(fp_mul(f32(0.5), 0x00FFFFFF), 0x00000000, "exact result below the smallest normal")
    check_equal(fp_mul(f32(-0.5), 0x00FFFFFF), 0x80000000, "negative result below the smallest normal")
    check_equal(fp_mul(POS_MAX, f32(2.0)), POS_INF, "overflow")
    check_equal(fp_mul(POS_MAX, f32(-1.0000001)), NEG_INF, "negative overflow")
    check_equal(fp_add(POS_MAX, 0x73000000), POS_INF, "overflow at the halfway point")
    check_equal(fp_add(POS_MAX, 0x72FFFFFF), POS_MAX, "just below the overflow point")
    check_equal(fp_add(f32(1.0), 0x33800000), one, "tie to even")
    check_equal(fp_add(0x3F800001, 0x33800000), 0x3F800002, "tie to even upward")
    check(fp_eq(0x80000000, 0x00000000) and fp_le(0x80000000, 0x00000000), "-0 equals +0")
    check(not fp_lt(0x80000000, 0x00000000), "-0 is not below +0")
    check(not fp_le(CANONICAL_NAN, CANONICAL_NAN) and not fp_eq(CANONICAL_NAN, CANONICAL_NAN), "NaN compares false")
    check(fp_lt(NEG_INF, f32(-1e30)) and fp_lt(f32(1e30), POS_INF), "infinities order")
    check_equal(from_float(float("inf")), POS_INF, "from_float")
    check_equal(to_float(f32(0.7)), float(np.float32(0.7)), "to_float")
    return "rounding, zero, NaN, flush and overflow rules hold"

# WIDENING

@test
def widening_steps():
    check_equal(next_up_ftz(0x00000000), MIN_NORMAL, "next up of +0")
    check_equal(next_up_ftz(0x80000000), MIN_NORMAL, "next up of -0")
    check_equal(next_up_ftz(0x80800000), 0x00000000, "next up of the smallest negative normal")
    check_equal(next_up_ftz(POS_MAX), POS_INF, "next up of the largest finite")
    check_equal(next_up_ftz(POS_INF), POS_INF, "next up of +inf")
    check_equal(next_up_ftz(NEG_INF), NEG_MAX, "next up of -inf")
    check(is_nan(next_up_ftz(CANONICAL_NAN)), "next up of NaN")
    check_equal(next_up_ftz(f32(-2.0)), 0xBFFFFFFF, "next up of -2")
    check_equal(next_up_ftz(f32(1.0)), 0x3F800001, "next up of 1")
    check_equal(widen2(0x80800001), 0x00000000, "two steps to zero")
    check_equal(widen2(0x00000000), 0x00800001, "two steps from zero")

    rng = random.Random(5)
    for _ in range(20000):
        x = rng.getrandbits(32)
        if is_nan(x) or is_subnormal(x):
            continue
        widened = widen2(x)
        if x == POS_INF:
            continue
        check(fp_lt(x, widened), f"widen2({x:08x}) = {widened:08x} is not above")

        # Away from the flushed range the two steps are IEEE nextafter steps.
        if (x & 0x7F800000) not in (0, 0x7F800000) and x not in (0x80800000, 0x80800001):
            reference = np.float32(to_float(x))
            for _ in range(2):
                reference = np.nextafter(reference, np.float32(np.inf))
            check_equal(widened, int(reference.view(np.uint32)), f"widen2({x:08x}) against nextafter")
    return "next_up and widen2 hold on fixed and 20000 random values"

# EXACT BOX TEST

def exact_slab(lo, hi, origin, inverse):
    if (inverse & 0x7FFFFFFF) == POS_INF:
        if exact(lo) <= exact(origin) <= exact(hi):
            return None, None
        return "empty", None
    t_lo = (exact(lo) - exact(origin)) * exact(inverse)
    t_hi = (exact(hi) - exact(origin)) * exact(inverse)
    return min(t_lo, t_hi), max(t_lo, t_hi)


def exact_box_hit(ray, box):
    entry = Fraction(0)
    exit_distance = None if ray.tmax == POS_INF else exact(ray.tmax)
    for axis in range(3):
        near, far = exact_slab(box[axis], box[axis + 3], ray.origin[axis], ray.inverse[axis])
        if near == "empty":
            return False
        if near is None:
            continue
        entry = max(entry, near)
        exit_distance = far if exit_distance is None else min(exit_distance, far)
    return exit_distance is None or entry <= exit_distance


def cancelling_slab(lo, hi, origin, inverse):
    scaled_origin = fp_mul(origin, inverse)
    near = fp_sub(fp_mul(lo, inverse), scaled_origin)
    far = fp_sub(fp_mul(hi, inverse), scaled_origin)
    if inverse >> 31:
        near, far = far, near
    return near, widen2(far)

def one_ulp_slab(lo, hi, origin, inverse):
    near = fp_mul(fp_sub(lo, origin), inverse)
    far = fp_mul(fp_sub(hi, origin), inverse)
    if inverse >> 31:
        near, far = far, near
    return near, next_up_ftz(far)

# DR-1 GRAZING RAYS

@test
def review_grazing_case():
    ray, boxes = review_case()
    box = boxes[0]
    check_equal(ray.origin[0], f32(1000.0), "origin x")
    check_equal(box[3], 0x447A0002, "hi x")
    check_equal(ray.inverse[0], f32(0.7), "inverse x")

    cancelled = fp_sub(fp_mul(box[3], ray.inverse[0]), fp_mul(ray.origin[0], ray.inverse[0]))
    computed = fp_mul(fp_sub(box[3], ray.origin[0]), ray.inverse[0])
    exact_far = (exact(box[3]) - exact(ray.origin[0])) * exact(ray.inverse[0])
    hit, entry = box_test(ray, box)
    cancelled_hit, _ = box_test(ray, box, cancelling_slab)

    check(exact_box_hit(ray, box), "the review case intersects")
    check(hit, "the review case must hit")
    check_equal(entry, f32(7.0e-5), "entry distance")
    check(not cancelled_hit, "the cancelling form misses the review case")
    check(exact(computed) <= exact_far <= exact(widen2(computed)), "exact far bound inside the widened result")
    return (f"far exact {float(exact_far):.4e}, (b - o) * invd {to_float(computed):.4e}, "
            f"b * invd - o * invd {to_float(cancelled):.4e}, entry {to_float(entry):.4e}, model hit, cancelling form miss")


@test
def grazing_sweep():
    pairs = grazing_pairs(random.Random(100), 25000, 4)
    total = 0
    true_hits = 0
    model_hits = 0
    wrong_model = 0
    wrong_cancelling = 0
    for ray, boxes in pairs:
        for box in boxes:
            total += 1
            truth = exact_box_hit(ray, box)
            hit, _ = box_test(ray, box)
            cancelled_hit, _ = box_test(ray, box, cancelling_slab)
            model_hits += hit
            if truth:
                true_hits += 1
                wrong_model += not hit
                wrong_cancelling += not cancelled_hit
    check(wrong_model == 0, f"{wrong_model} intersecting rays missed by the model")
    check(wrong_cancelling > 0, "the sweep does not reach the cancelling regime")
    check(0.2 * total < true_hits < 0.8 * total, f"sweep not grazing enough ({true_hits} of {total} intersect)")
    return (f"{total} grazing box tests, {true_hits} intersect exactly, model hits {model_hits} "
            f"({model_hits - true_hits} conservative extra), model wrong misses {wrong_model}, "
            f"cancelling form wrong misses {wrong_cancelling}")


@test
def grazing_cases_against_exact():
    nodes, _ = apply_fill(read_fill_file(gen_cases.CASES / "grazing.fill.hex"))
    requests = read_word_file(gen_cases.CASES / "grazing.req.hex")
    results = read_word_file(gen_cases.CASES / "grazing.res.hex")
    check_equal(len(requests), len(results), "request and result counts")
    tests = 0
    intersecting = 0
    second_ulp = 0
    for word, result_word in zip(requests, results):
        request = unpack_request(word)
        result = unpack_result(result_word)
        record = nodes[request["index"]]
        boxes = [tuple((record >> (192 * c + 32 * i)) & 0xFFFFFFFF for i in range(6)) for c in range(4)]
        links = [(record >> (768 + 32 * c)) & 0xFFFFFFFF for c in range(4)]
        hit_links = {link for hit, _, link in result["children"] if hit}
        for box, link in zip(boxes, links):
            tests += 1
            if exact_box_hit(request["ray"], box):
                intersecting += 1
                check(link in hit_links, f"tag {request['tag']}: intersecting child {link:08x} not a hit")
                second_ulp += not box_test(request["ray"], box, one_ulp_slab)[0]
    check(second_ulp >= 100, f"only {second_ulp} grazing children need the second ulp")
    return (f"{tests} box tests in grazing.res.hex, every one of {intersecting} intersecting children is a hit, "
            f"{second_ulp} of them need the second ulp")

# CONSERVATIVE NEAR TOUCH

@test
def widening_is_conservative():
    # Entry and exit come from different axes and lie within a few ulps. The near subtract rounds up and
    # the far subtract rounds down by almost half an ulp each, which is the worst case for the widening.
    rng = random.Random(7)
    tested = 0
    second_ulp = 0
    big = f32(1e6)
    for _ in range(6000):
        p = rng.randint(-4, 8)
        lo = Fraction(2) ** p * (1 + Fraction(2 * rng.randint(0, 6), 2**23))
        origin_a = -(Fraction(2) ** (p - 24)) * (1 + Fraction(rng.randint(1, 40), 2**23))
        hi = Fraction(2) ** p * (1 + Fraction(2 * rng.randint(0, 6), 2**23))
        origin_b = -(Fraction(2) ** (p - 24)) * (1 - Fraction(rng.randint(1, 40), 2**24))
        inverse_a = f32(rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-3, 3))
        near = (lo - origin_a) * exact(inverse_a)
        for offset in range(-2, 3):
            inverse_b = (f32(near / (hi - origin_b)) + offset) & 0xFFFFFFFF
            far = (hi - origin_b) * exact(inverse_b)
            if near > far:
                continue
            box = (f32(lo), f32(-1e6), f32(-1e6), big, f32(hi), big)
            ray = Ray((f32(origin_a), f32(origin_b), 0), (inverse_a, inverse_b, f32(1.0)), (0, 0, 0), (0, 0, 0), POS_INF, 0, 1, 2)
            check(exact(box[0]) == lo and exact(ray.origin[1]) == origin_b, "operands are not exact")
            hit, _ = box_test(ray, box)
            check(hit, f"touching case {box} {ray} missed")
            tested += 1
            second_ulp += not box_test(ray, box, one_ulp_slab)[0]
    check(second_ulp > 0, "no case needs the second ulp")
    return f"{tested} near-touching intersecting cases hit, {second_ulp} of them need the second ulp"

# BOX TEST

@test
def box_known_values():
    unit = f32(0.0), f32(0.0), f32(0.0), f32(1.0), f32(1.0), f32(1.0)
    ray = make_ray([0.5, 0.5, -2.0], [0.0, 0.0, 1.0])
    check_equal(box_test(ray, unit), (True, f32(2.0)), "axis-parallel ray")

    on_bound = make_ray([0.0, 1.0, -2.0], [0.0, 0.0, 1.0])
    check_equal(box_test(on_bound, unit), (True, f32(2.0)), "bounds on the origin give NaN and do not limit")
    outside = make_ray([1.5, 0.5, -2.0], [0.0, 0.0, 1.0])
    check_equal(box_test(outside, unit)[0], False, "axis-parallel ray beside the box")

    inside = make_ray([0.5, 0.5, 0.5], [0.3, -0.2, 0.1])
    check_equal(box_test(inside, unit), (True, 0), "origin inside gives entry +0")
    behind = make_ray([0.5, 0.5, 3.0], [0.0, 0.0, 1.0])
    check_equal(box_test(behind, unit)[0], False, "box behind the origin")

    check_equal(box_test(dataclasses.replace(ray, tmax=f32(1.5)), unit)[0], False, "t-max before the box")
    check_equal(box_test(dataclasses.replace(ray, tmax=f32(2.0)), unit)[0], True, "t-max on the entry")
    check_equal(box_test(dataclasses.replace(ray, tmax=CANONICAL_NAN), unit)[0], True, "NaN t-max reads as +inf")
    check_equal(box_test(dataclasses.replace(ray, tmax=0x80000000), unit)[0], False, "-0 t-max with entry 2")
    check_equal(box_test(dataclasses.replace(inside, tmax=0x80000000), unit), (True, 0), "-0 t-max with entry +0")

    nan_origin = dataclasses.replace(ray, origin=(CANONICAL_NAN, CANONICAL_NAN, ray.origin[2]))
    check_equal(box_test(nan_origin, unit), (True, f32(2.0)), "NaN slabs do not limit")
    reversed_ray = make_ray([0.5, 0.5, 3.0], [0.0, 0.0, -1.0])
    check_equal(box_test(reversed_ray, unit), (True, f32(2.0)), "negative direction swaps near and far")
    return "hand-computed box results match"

# DR-11 DEGENERATE TRIANGLES

@test
def degenerate_triangles_miss():
    rng = random.Random(11)
    tested = 0
    for _ in range(3000):
        vertex = [rng.uniform(-10.0, 10.0) for _ in range(3)]
        other = [rng.uniform(-10.0, 10.0) for _ in range(3)]
        origin = [rng.uniform(-20.0, 20.0) for _ in range(3)]
        direction = [v - o + rng.uniform(-1e-3, 1e-3) for v, o in zip(vertex, origin)]
        ray = make_ray(origin, direction)
        A = gen_cases.vector(vertex)
        C = gen_cases.vector(other)
        for triangle in ((A, A, A), (A, A, C), (A, C, A), (C, A, A)):
            for tmax in (POS_INF, f32(rng.uniform(0.0, 100.0)), 0):
                ray = dataclasses.replace(ray, tmax=tmax)
                result = triangle_test(ray, *triangle, ray.kx, ray.ky, ray.kz)
                check(result["det"] in (0, 0x80000000), f"det {result['det']:08x} of a triangle with two equal vertices")
                check(not result["hit"], f"degenerate triangle hit {triangle} {ray}")
                tested += 1

    for step in range(1, 50):
        A = gen_cases.vector([0, 0, 5])
        B = gen_cases.vector([step, 2 * step, 5])
        C = gen_cases.vector([3 * step, 6 * step, 5])
        for x in range(-2, 8):
            ray = make_ray([x * step * 0.5, x * step, 0.0], [0.0, 0.0, 1.0], 5.0 if x % 2 else float("inf"))
            result = triangle_test(ray, A, B, C, ray.kx, ray.ky, ray.kz)
            check(result["det"] in (0, 0x80000000) and not result["hit"], f"collinear triangle step {step} x {x}")
            tested += 1
    return f"{tested} degenerate and collinear triangles miss"

# TRIANGLE TEST

@test
def triangle_known_values():
    ray = make_ray([0.25, 0.25, 0.0], [0.0, 0.0, 1.0])
    A, B, C = gen_cases.vector([0, 0, 5]), gen_cases.vector([1, 0, 5]), gen_cases.vector([0, 1, 5])
    result = triangle_test(ray, A, B, C, ray.kx, ray.ky, ray.kz)
    check_equal(result, dict(hit=True, T=f32(-5.0), det=f32(-1.0), U=f32(-0.5), V=f32(-0.25)), "unit triangle")

    result = triangle_test(ray, A, C, B, ray.kx, ray.ky, ray.kz)
    check_equal(result, dict(hit=True, T=f32(5.0), det=f32(1.0), U=f32(0.5), V=f32(0.25)), "reversed winding")

    through_vertex = make_ray([0.0, 0.0, 0.0], [0.0, 0.0, 1.0])
    result = triangle_test(through_vertex, A, B, C, 0, 1, 2)
    check(result["hit"] and result["V"] == 0, "ray through a vertex hits")

    short = dataclasses.replace(ray, tmax=f32(4.5))
    check(not triangle_test(short, A, B, C, 0, 1, 2)["hit"], "t-max before the plane")
    check_equal(triangle_test(ray, A, B, C, 0, 1, 3), triangle_test(ray, A, B, C, 0, 1, 2), "axis field 3 reads as 2")
    return "hand-computed triangle results match"


def float32_triangle(ray, A, B, C):
    def value(bits):
        return np.float32(to_float(bits))

    k = [min(ray.kx, 2), min(ray.ky, 2), min(ray.kz, 2)]
    o = [value(ray.origin[i]) for i in k]
    sx, sy, sz = (value(s) for s in ray.shear)
    points = []
    for vertex in (A, B, C):
        translated = [value(vertex[i]) - o[j] for j, i in enumerate(k)]
        points.append((translated[0] - sx * translated[2], translated[1] - sy * translated[2], sz * translated[2]))
    (ax, ay, az), (bx, by, bz), (cx, cy, cz) = points
    u = cx * by - cy * bx
    v = ax * cy - ay * cx
    w = bx * ay - by * ax
    det = (u + v) + w
    t = (u * az + v * bz) + w * cz
    return [int(np.float32(x).view(np.uint32)) for x in (t, det, u, v)]


@test
def triangle_against_float32():
    rng = random.Random(13)
    compared = 0
    for _ in range(4000):
        vertices = gen_cases.random_triangle(rng)
        origin = gen_cases.random_origin(rng)
        direction = gen_cases.random_direction(rng)
        ray = make_ray(origin, direction)
        A, B, C = (gen_cases.vector(v) for v in vertices)
        with np.errstate(all="ignore"):
            reference = float32_triangle(ray, A, B, C)
        result = triangle_test(ray, A, B, C, ray.kx, ray.ky, ray.kz)
        got = [result["T"], result["det"], result["U"], result["V"]]
        if any(is_subnormal(x) for x in reference):
            continue
        check_equal(got, reference, "triangle values against float32 in the stated order")
        compared += 1
    return f"{compared} random triangles agree with numpy float32 evaluation"

# NODE SORT

@test
def node_sort_order():
    rng = random.Random(17)
    counts = [0] * 5
    for trial in range(3000):
        parent = gen_cases.random_parent(rng)
        boxes = []
        for c in range(4):
            if c > 0 and rng.random() < 0.3:
                boxes.append(boxes[rng.randrange(c)])
            else:
                lo, hi = gen_cases.random_box(rng, *parent)
                boxes.append(gen_cases.box_bits(lo, hi))
        links = [rng.getrandbits(32) for _ in range(4)]
        origin = gen_cases.random_origin(rng)
        target = [rng.uniform(a, b) for a, b in zip(*parent)]
        ray = make_ray(origin, gen_cases.aim(origin, target), rng.choice([float("inf"), rng.uniform(0.3, 1.5)]))

        children = node_test(ray, boxes, links)
        single = [box_test(ray, box) for box in boxes]
        counts[sum(hit for hit, _ in single)] += 1

        # Independent ordering over the unsorted child results
        hits = [c for c in range(4) if single[c][0]]
        misses = [c for c in range(4) if not single[c][0]]
        hits.sort(key=lambda c: (Fraction(to_float(single[c][1])), c))
        expected = [(True, single[c][1], links[c]) for c in hits] + [(False, 0, links[c]) for c in misses]
        check_equal(children, expected, f"sorted children of trial {trial}")

    tie = gen_cases.box_bits([0, 0, 10], [1, 1, 11])
    ray = make_ray([0.5, 0.5, 0.0], [0.0, 0.0, 1.0])
    children = node_test(ray, [gen_cases.box_bits([5, 5, 5], [6, 6, 6]), tie, tie, gen_cases.box_bits([0, 0, 4], [1, 1, 5])], [10, 11, 12, 13])
    check_equal([link for _, _, link in children], [13, 11, 12, 10], "ties by child index, misses last")
    check_equal(children[3], (False, 0, 10), "a miss carries distance zero")
    check(counts[0] and counts[4] and counts[2], f"hit counts not varied {counts}")
    return f"3000 random nodes sorted as specified, hit count histogram {counts}"

# WORDS

@test
def word_layouts():
    rng = random.Random(19)
    for _ in range(200):
        ray = Ray(tuple(rng.getrandbits(32) for _ in range(3)), tuple(rng.getrandbits(32) for _ in range(3)),
                  tuple(rng.getrandbits(32) for _ in range(3)), tuple(rng.getrandbits(32) for _ in range(3)),
                  rng.getrandbits(32), rng.randrange(4), rng.randrange(4), rng.randrange(4))
        kind, index, tag = rng.randrange(2), rng.randrange(256), rng.getrandbits(16)
        word = pack_request(ray, kind, index, tag)
        check_equal(unpack_request(word), dict(ray=ray, kind=kind, index=index, tag=tag), "request round trip")
        check(word >> 447 == 0, "reserved request bits")
        check_equal((word >> 384) & 0xFFFFFFFF, ray.tmax, "t-max field")
        check_equal((word >> 288) & 0xFFFFFFFF, ray.shear[0], "Sx field")
        check_equal((word >> 160) & 0xFFFFFFFF, ray.inverse[2], "inverse z field")
        check_equal((word >> 420) & 3, ray.kz, "kz field")
        check_equal((word >> 423) & 0xFF, index, "index field")
        check_equal((word >> 431) & 0xFFFF, tag, "tag field")

    children = [(1, 0x11111111, 0xA0A0A0A0), (1, 0x22222222, 0xB0B0B0B0), (0, 0, 0xC0C0C0C0), (0, 0, 0xD0D0D0D0)]
    word = pack_node_result(0xBEEF, children)
    check_equal(word & 0xFFFF, 0xBEEF, "result tag")
    check_equal((word >> 16) & 1, 0, "node kind")
    check_equal((word >> 17) & 1, 1, "slot 0 hit")
    check_equal((word >> 18) & 0xFFFFFFFF, 0x11111111, "slot 0 distance")
    check_equal((word >> 50) & 0xFFFFFFFF, 0xA0A0A0A0, "slot 0 link")
    check_equal((word >> (17 + 65 + 33)) & 0xFFFFFFFF, 0xB0B0B0B0, "slot 1 link")
    check_equal((word >> (17 + 195 + 33)) & 0xFFFFFFFF, 0xD0D0D0D0, "slot 3 link")
    check(word >> 277 == 0, "node result upper bits")
    check_equal(unpack_result(word)["children"], children, "node result round trip")

    result = dict(hit=True, T=0x01010101, det=0x02020202, U=0x03030303, V=0x04040404)
    word = pack_triangle_result(0x1234, result, 0x05050505)
    check_equal([(word >> low) & 0xFFFFFFFF for low in (18, 50, 82, 114, 146)], [0x01010101, 0x02020202, 0x03030303, 0x04040404, 0x05050505], "triangle fields")
    check_equal((word >> 16) & 3, 3, "triangle kind and hit")
    check(word >> 178 == 0, "triangle result upper bits")

    boxes = [tuple(rng.getrandbits(32) for _ in range(6)) for _ in range(4)]
    links = [rng.getrandbits(32) for _ in range(4)]
    record = node_record(boxes, links)
    check(record >> 896 == 0, "node record width")
    check_equal((record >> (192 * 2 + 32 * 4)) & 0xFFFFFFFF, boxes[2][4], "box 2 hi y")
    check_equal((record >> (768 + 32 * 3)) & 0xFFFFFFFF, links[3], "link 3")
    macros, link_word = node_macro_words(record)
    check_equal(macros[1] & 0xFFFFFFFF, boxes[1][2], "macro 1 starts at record bit 256, box 1 lo z")
    check_equal(link_word >> 96, links[3], "link macro word")
    beats = fill_beats(NODE, 200, record)
    check_equal([a for a, _ in beats], [(200 << 3) | b for b in range(7)], "node fill addresses")

    A, B, C = ((1, 2, 3), (4, 5, 6), (7, 8, 9))
    record = triangle_record(A, B, C, 0xCAFE)
    wide, narrow = triangle_macro_words(record)
    check_equal(narrow, (0xCAFE << 32) | 9, "triangle 64-bit word is ID and Cz")
    check_equal((wide >> 224) & 0xFFFFFFFF, 8, "Cy at the top of the 256-bit word")
    beats = fill_beats(TRIANGLE, 3, record, 0xFFFFFFFFFFFFFFFF)
    check_equal([a for a, _ in beats], [0x800 | (3 << 3) | b for b in range(3)], "triangle fill addresses")

    extra = [(fill_address(TRIANGLE, 3, 3), 1 << 100), (fill_address(TRIANGLE, 3, 7), 5)]
    _, triangles = apply_fill(beats + extra)
    check_equal(triangles[3], record, "triangle fill ignores the upper half and beats above the last")
    return "request, result, record, macro and fill layouts hold"

# GENERATED FILES

@test
def generated_files_current():
    summary = []
    for case in gen_cases.build_sets():
        fill = read_fill_file(gen_cases.CASES / f"{case.name}.fill.hex")
        requests = read_word_file(gen_cases.CASES / f"{case.name}.req.hex")
        results = read_word_file(gen_cases.CASES / f"{case.name}.res.hex")
        check_equal(fill, case.beats, f"{case.name}.fill.hex is stale")
        check_equal(requests, case.requests, f"{case.name}.req.hex is stale")
        check_equal(results, case.results(), f"{case.name}.res.hex is stale")
        tags = [word & 0xFFFF for word in results]
        check_equal(tags, list(range(len(requests))), f"{case.name} tags")
        kinds = [(word >> 422) & 1 for word in requests]
        summary.append(f"{case.name} {kinds.count(0)} node / {kinds.count(1)} triangle")
    return "files match the generator: " + ", ".join(summary)

# MAIN

def main():
    failed = 0
    for function in TESTS:
        try:
            detail = function()
            print(f"PASS {function.__name__}: {detail}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3, file=sys.stdout)
    print(f"{len(TESTS) - failed} of {len(TESTS)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
