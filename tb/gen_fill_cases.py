#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from gen_cases import aim, box_bits, random_box, random_origin, random_parent, random_triangle, vector
from rtu_model.words import (
    NODE,
    TRIANGLE,
    apply_fill,
    fill_beats,
    fill_line,
    make_ray,
    node_record,
    pack_fields,
    pack_request,
    read_fill_file,
    request_line,
    respond,
    result_line,
    triangle_record,
)

CASES = ROOT / "tests" / "cases"

# Entries rewritten on top of the random set's stores. The testbench relies on this order of the fill lines:
# nodes 17, 18 and 19 (lines 0 to 20), triangle 21 (21 to 23), node 20 (24 to 30), triangle 22 (31 to 33),
# node 23 (34 to 40) and the last beat alone of nodes 24 to 27 (41 to 44).
TRAFFIC_NODES = (17, 18, 19)
RESET_NODE = 20
TRAFFIC_TRIANGLE = 21
PARTIAL_TRIANGLE = 22
LINK_NODE = 23
LINK_ONLY_NODES = (24, 25, 26, 27)

# Requests: 0 to 299 nodes 17 to 19 in turn, 300 to 339 triangle 21, 340 to 379 node 20, 380 to 419 triangle 22,
# 420 to 519 nodes 23 to 27 in turn.
NODE_REQUESTS = 300
OTHER_REQUESTS = 40


def new_node(rng):
    parent = random_parent(rng)
    children = [random_box(rng, *parent) for _ in range(4)]
    links = [rng.getrandbits(32) for _ in range(4)]
    return [box_bits(lo, hi) for lo, hi in children], links, [parent] + children


def node_ray(rng, boxes):
    origin = random_origin(rng)
    lo, hi = boxes[rng.randrange(len(boxes))]
    target = [rng.uniform(a, b) for a, b in zip(lo, hi)]
    tmax = float("inf") if rng.random() < 0.7 else math.dist(origin, target) * rng.uniform(0.5, 1.5)
    return make_ray(origin, aim(origin, target), tmax)


def triangle_ray(rng, vertices):
    origin = random_origin(rng)
    a, b = rng.random(), rng.random()
    if a + b > 1.0:
        a, b = 1.0 - a, 1.0 - b
    A, B, C = vertices
    target = [x + a * (y - x) + b * (z - x) for x, y, z in zip(A, B, C)]
    return make_ray(origin, aim(origin, target), float("inf"))


def main():
    rng = random.Random(4711)
    old_nodes, old_triangles = apply_fill(read_fill_file(CASES / "random.fill.hex"))
    new_nodes = dict(old_nodes)
    new_triangles = dict(old_triangles)
    beats = []
    shapes = {}

    # NEW ENTRIES
    for entry in TRAFFIC_NODES + (RESET_NODE,):
        boxes, links, shape = new_node(rng)
        record = node_record(boxes, links)
        shapes[entry] = shape
        new_nodes[entry] = record

    # Beat 6 alone rewrites the links and keeps the boxes of the held beats 0 to 5.
    boxes, links, shape = new_node(rng)
    new_nodes[LINK_NODE] = node_record(boxes, links)
    shapes[LINK_NODE] = shape
    for entry in LINK_ONLY_NODES:
        new_nodes[entry] = node_record(boxes, [rng.getrandbits(32) for _ in range(4)])
        shapes[entry] = shape

    for entry in (TRAFFIC_TRIANGLE, PARTIAL_TRIANGLE):
        vertices = random_triangle(rng)
        record = triangle_record(*(vector(v) for v in vertices), rng.getrandbits(32))
        shapes[entry] = vertices
        new_triangles[entry] = record

    for entry in TRAFFIC_NODES:
        beats += fill_beats(NODE, entry, new_nodes[entry])
    beats += fill_beats(TRIANGLE, TRAFFIC_TRIANGLE, new_triangles[TRAFFIC_TRIANGLE])
    beats += fill_beats(NODE, RESET_NODE, new_nodes[RESET_NODE])
    beats += fill_beats(TRIANGLE, PARTIAL_TRIANGLE, new_triangles[PARTIAL_TRIANGLE])
    beats += fill_beats(NODE, LINK_NODE, new_nodes[LINK_NODE])
    for entry in LINK_ONLY_NODES:
        beats += fill_beats(NODE, entry, new_nodes[entry])[-1:]

    # A core reset clears the held beats 0 and 1, so only beat 2 of the partial triangle survives.
    new_triangles[PARTIAL_TRIANGLE] = pack_fields([(new_triangles[PARTIAL_TRIANGLE] >> 256, 256, 64)])

    # REQUESTS
    plan = [(NODE, TRAFFIC_NODES[i % 3]) for i in range(NODE_REQUESTS)]
    plan += [(TRIANGLE, TRAFFIC_TRIANGLE)] * OTHER_REQUESTS
    plan += [(NODE, RESET_NODE)] * OTHER_REQUESTS
    plan += [(TRIANGLE, PARTIAL_TRIANGLE)] * OTHER_REQUESTS
    link_group = (LINK_NODE,) + LINK_ONLY_NODES
    plan += [(NODE, link_group[i % 5]) for i in range(100)]

    requests = []
    for tag, (kind, entry) in enumerate(plan):
        if kind == NODE:
            ray = node_ray(rng, shapes[entry][1:])
        else:
            ray = triangle_ray(rng, shapes[entry])
        requests.append(pack_request(ray, kind, entry, tag))

    old = [respond(word, old_nodes, old_triangles) for word in requests]
    new = [respond(word, new_nodes, new_triangles) for word in requests]
    same = sum(o == n for o, n in zip(old, new))
    if same:
        raise SystemExit(f"{same} requests give the same result before and after the fill")

    (CASES / "fill_traffic.fill.hex").write_text("".join(fill_line(a, d) + "\n" for a, d in beats))
    (CASES / "fill_traffic.req.hex").write_text("".join(request_line(w) + "\n" for w in requests))
    (CASES / "fill_traffic.res.hex").write_text("".join(result_line(w) + "\n" for w in new))
    (CASES / "fill_traffic.old.hex").write_text("".join(result_line(w) + "\n" for w in old))
    print(f"fill_traffic: {len(beats)} fill beats, {len(requests)} requests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
