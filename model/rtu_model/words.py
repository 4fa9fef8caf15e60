from dataclasses import dataclass

import numpy as np

from .fp32 import fp_mul, from_float
from .node import node_test
from .triangle import triangle_test

NODE = 0
TRIANGLE = 1
NODE_BEATS = 7
TRIANGLE_BEATS = 3


@dataclass
class Ray:
    origin: tuple
    inverse: tuple
    origin_inverse: tuple
    shear: tuple
    tmax: int
    kx: int
    ky: int
    kz: int

# FIELD PACKING

def pack_fields(fields):
    word = 0
    for value, low, width in fields:
        word |= (int(value) & ((1 << width) - 1)) << low
    return word


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def pack_vector(values):
    return pack_fields((value, 32 * i, 32) for i, value in enumerate(values))


def unpack_vector(word, count):
    return tuple(field(word, 32 * i, 32) for i in range(count))

# RAY SETUP

def make_ray(origin, direction, tmax=float("inf")):
    direction32 = np.array(direction, dtype=np.float32)
    magnitude = np.abs(direction32)
    kz = int(np.argmax(magnitude))
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if direction32[kz] < 0:
        kx, ky = ky, kx

    with np.errstate(divide="ignore", invalid="ignore", over="ignore"):
        inverse = np.float32(1.0) / direction32
        sx = direction32[kx] / direction32[kz]
        sy = direction32[ky] / direction32[kz]
        sz = np.float32(1.0) / direction32[kz]

    origin_bits = tuple(from_float(x) for x in origin)
    inverse_bits = tuple(int(x) for x in inverse.view(np.uint32))
    return Ray(
        origin=origin_bits,
        inverse=inverse_bits,
        origin_inverse=tuple(fp_mul(o, d) for o, d in zip(origin_bits, inverse_bits)),
        shear=(from_float(sx), from_float(sy), from_float(sz)),
        tmax=from_float(tmax),
        kx=kx,
        ky=ky,
        kz=kz,
    )

# REQUEST WORD

def pack_request(ray, kind, index, tag):
    return pack_fields([
        (pack_vector(ray.origin), 0, 96),
        (pack_vector(ray.inverse), 96, 96),
        (pack_vector(ray.origin_inverse), 192, 96),
        (pack_vector(ray.shear), 288, 96),
        (ray.tmax, 384, 32),
        (ray.kx, 416, 2),
        (ray.ky, 418, 2),
        (ray.kz, 420, 2),
        (kind, 422, 1),
        (index, 423, 8),
        (tag, 431, 16),
    ])


def unpack_request(word):
    ray = Ray(
        origin=unpack_vector(field(word, 0, 96), 3),
        inverse=unpack_vector(field(word, 96, 96), 3),
        origin_inverse=unpack_vector(field(word, 192, 96), 3),
        shear=unpack_vector(field(word, 288, 96), 3),
        tmax=field(word, 384, 32),
        kx=field(word, 416, 2),
        ky=field(word, 418, 2),
        kz=field(word, 420, 2),
    )
    return dict(ray=ray, kind=field(word, 422, 1), index=field(word, 423, 8), tag=field(word, 431, 16))

# RESULT WORD

def pack_node_result(tag, children):
    fields = [(tag, 0, 16), (NODE, 16, 1)]
    for i, (hit, distance, link) in enumerate(children):
        slot = pack_fields([(hit, 0, 1), (distance, 1, 32), (link, 33, 32)])
        fields.append((slot, 17 + 65 * i, 65))
    return pack_fields(fields)


def pack_triangle_result(tag, result, triangle_id):
    return pack_fields([
        (tag, 0, 16),
        (TRIANGLE, 16, 1),
        (result["hit"], 17, 1),
        (result["T"], 18, 32),
        (result["det"], 50, 32),
        (result["U"], 82, 32),
        (result["V"], 114, 32),
        (triangle_id, 146, 32),
    ])


def unpack_result(word):
    result = dict(tag=field(word, 0, 16), kind=field(word, 16, 1))
    if result["kind"] == NODE:
        children = []
        for i in range(4):
            slot = field(word, 17 + 65 * i, 65)
            children.append((field(slot, 0, 1), field(slot, 1, 32), field(slot, 33, 32)))
        result["children"] = children
    else:
        result.update(
            hit=field(word, 17, 1),
            T=field(word, 18, 32),
            det=field(word, 50, 32),
            U=field(word, 82, 32),
            V=field(word, 114, 32),
            id=field(word, 146, 32),
        )
    return result

# STORE RECORDS

def node_record(boxes, links):
    box_word = pack_fields((pack_vector(box), 192 * c, 192) for c, box in enumerate(boxes))
    return pack_fields([(box_word, 0, 768), (pack_vector(links), 768, 128)])


def unpack_node_record(record):
    boxes = [unpack_vector(field(record, 192 * c, 192), 6) for c in range(4)]
    links = unpack_vector(field(record, 768, 128), 4)
    return boxes, links


def triangle_record(A, B, C, triangle_id):
    return pack_vector(tuple(A) + tuple(B) + tuple(C) + (triangle_id,))


def unpack_triangle_record(record):
    values = unpack_vector(record, 10)
    return values[0:3], values[3:6], values[6:9], values[9]


def node_macro_words(record):
    boxes = [field(record, 256 * j, 256) for j in range(3)]
    return boxes, field(record, 768, 128)


def triangle_macro_words(record):
    return field(record, 0, 256), field(record, 256, 64)

# FILL BEATS

def fill_address(store, entry, beat):
    return pack_fields([(beat, 0, 3), (entry, 3, 8), (store, 11, 1)])


def fill_beats(store, entry, record, upper=0):
    # Beat 2 of a triangle carries data in fill_data[63:0] only, and upper fills the ignored half.
    beats = []
    if store == NODE:
        for beat in range(NODE_BEATS):
            beats.append((fill_address(store, entry, beat), field(record, 128 * beat, 128)))
    else:
        beats.append((fill_address(store, entry, 0), field(record, 0, 128)))
        beats.append((fill_address(store, entry, 1), field(record, 128, 128)))
        beats.append((fill_address(store, entry, 2), field(record, 256, 64) | (upper & ((1 << 64) - 1)) << 64))
    return beats

# HEX LINES

def fill_line(address, data):
    return f"{address:03x} {data:032x}"


def request_line(word):
    return f"{word:0128x}"


def result_line(word):
    return f"{word:072x}"


def read_fill_file(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                address, data = line.split()
                beats.append((int(address, 16), int(data, 16)))
    return beats


def read_word_file(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]

# STORE CONTENTS

def apply_fill(beats, nodes=None, triangles=None):
    # Beats are held per store by beat number, and the last beat writes the entry it addresses.
    nodes = {} if nodes is None else nodes
    triangles = {} if triangles is None else triangles
    pending = {NODE: {}, TRIANGLE: {}}
    for address, data in beats:
        beat = field(address, 0, 3)
        entry = field(address, 3, 8)
        store = field(address, 11, 1)
        last = NODE_BEATS - 1 if store == NODE else TRIANGLE_BEATS - 1
        if beat > last:
            continue
        pending[store][beat] = data
        if beat < last:
            continue

        parts = pending[store]
        if store == NODE:
            nodes[entry] = pack_fields((parts.get(b, 0), 128 * b, 128) for b in range(NODE_BEATS))
        else:
            triangles[entry] = pack_fields([(parts.get(0, 0), 0, 128), (parts.get(1, 0), 128, 128), (field(parts[2], 0, 64), 256, 64)])
    return nodes, triangles

# EXPECTED RESULT

def respond(word, nodes, triangles):
    request = unpack_request(word)
    ray = request["ray"]
    if request["kind"] == NODE:
        boxes, links = unpack_node_record(nodes[request["index"]])
        return pack_node_result(request["tag"], node_test(ray, boxes, links))
    A, B, C, triangle_id = unpack_triangle_record(triangles[request["index"]])
    result = triangle_test(ray, A, B, C, ray.kx, ray.ky, ray.kz)
    return pack_triangle_result(request["tag"], result, triangle_id)
