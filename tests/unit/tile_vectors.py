import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtu_model.box import box_test
from rtu_model.fp32 import from_float
from rtu_model.schedule import forbidden
from rtu_model.triangle import triangle_test
from rtu_model.words import Ray

BOX_BEAT = 10
TRIANGLE_BEATS = (28, 29)
SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7FA00001, 0x00000001, 0x80400000,
            0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000]


def random_word(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice(SPECIALS)
    if pick < 0.2:
        return rng.getrandbits(32)
    return from_float(rng.uniform(-8.0, 8.0))


def box_operation(rng):
    origin = [random_word(rng) for _ in range(3)]
    inverse = [random_word(rng) for _ in range(3)]
    tmax = rng.choice([from_float(rng.uniform(0.0, 20.0)), 0x7F800000, 0x7FC00000, 0x00000000, random_word(rng)])
    if rng.random() < 0.3:
        inverse[rng.randrange(3)] = rng.choice([0x7F800000, 0xFF800000])
    box = [random_word(rng) for _ in range(6)]
    if rng.random() < 0.5:
        for axis in range(3):
            low, high = sorted(rng.uniform(-4.0, 4.0) for _ in range(2))
            box[axis] = from_float(low)
            box[axis + 3] = from_float(high)
            origin[axis] = from_float(rng.uniform(-6.0, 6.0))
            inverse[axis] = from_float(1.0 / rng.choice([-1, 1]) / rng.uniform(0.05, 3.0))
    if rng.random() < 0.3:
        axis = rng.randrange(3)
        box[axis + rng.choice([0, 3])] = origin[axis]
        inverse[axis] = rng.choice([0x7F800000, 0xFF800000])
    ray = Ray(origin=tuple(origin), inverse=tuple(inverse), origin_inverse=(0, 0, 0), shear=(0, 0, 0), tmax=tmax, kx=0, ky=1, kz=2)
    hit, entry = box_test(ray, box)
    ray_word = pack(origin + inverse + [tmax])
    lane_word = pack(box + [0, 0, 0])
    return ray_word, lane_word, [(BOX_BEAT, (int(entry) << 1) | int(hit))]


def triangle_operation(rng):
    origin = [from_float(rng.uniform(-2.0, 2.0)) for _ in range(3)]
    shear = [from_float(rng.uniform(-1.0, 1.0)) for _ in range(2)] + [from_float(rng.uniform(0.2, 2.0))]
    tmax = rng.choice([from_float(rng.uniform(0.0, 20.0)), 0x7F800000, 0x7FC00000, random_word(rng)])
    vertices = [[from_float(rng.uniform(-2.0, 2.0)) for _ in range(3)] for _ in range(3)]
    mode = rng.random()
    if mode < 0.1:
        vertices[2] = list(vertices[1])
    elif mode < 0.2:
        vertices[0] = list(origin)
    elif mode < 0.35:
        vertices[rng.randrange(3)][rng.randrange(3)] = random_word(rng)
        origin[rng.randrange(3)] = random_word(rng)
    ray = Ray(origin=tuple(origin), inverse=(0, 0, 0), origin_inverse=(0, 0, 0), shear=tuple(shear), tmax=tmax, kx=0, ky=1, kz=2)
    result = triangle_test(ray, *vertices, 0, 1, 2)
    first = (result["V"] << 32) | result["U"]
    second = (result["det"] << 33) | (result["T"] << 1) | int(result["hit"])
    ray_word = pack(origin + shear + [tmax])
    lane_word = pack(vertices[0] + vertices[1] + vertices[2])
    return ray_word, lane_word, [(TRIANGLE_BEATS[0], first), (TRIANGLE_BEATS[1], second)]


def pack(words):
    value = 0
    for i, word in enumerate(words):
        value |= (int(word) & 0xFFFFFFFF) << (32 * i)
    return value


def legal(history, cycle, kind):
    for issued, old in history:
        distance = cycle - issued
        if 0 < distance <= 40 and distance in forbidden(old, kind):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    modes = ["random", "box", "triangle7", "triangle8", "triangle10", "mixed", "idle"]
    stimulus = []
    expected = {}
    history = []
    last_triangle = -100
    reset_until = 3
    counts = {"box": 0, "triangle": 0}
    mode = "random"
    for cycle in range(args.cycles):
        if cycle % 300 == 0:
            mode = rng.choice(modes)
        if cycle > 100 and rng.random() < 0.0005:
            reset_until = cycle + rng.randint(1, 4)
        reset = cycle < reset_until
        if reset:
            # Reset drops every beat still in flight.
            for key in [k for k in expected if k > cycle]:
                del expected[key]
            history = []
            stimulus.append((1, 0, 0, 0, 0))
            continue

        kind = None
        if mode == "random" and rng.random() < 0.4:
            kind = rng.choice(["box", "triangle"])
        elif mode == "box":
            kind = "box"
        elif mode.startswith("triangle"):
            spacing = int(mode[8:])
            if cycle - last_triangle >= spacing:
                kind = "triangle"
        elif mode == "mixed":
            kind = rng.choice(["box", "triangle", "triangle"])
        if kind is not None and mode.startswith("triangle") and cycle - last_triangle != int(mode[8:]) and last_triangle > cycle - 40:
            kind = None if rng.random() < 0.9 else kind
        if kind is None or not legal(history, cycle, kind):
            stimulus.append((0, 0, 0, 0, 0))
            continue

        history = [(c, k) for c, k in history if cycle - c <= 40] + [(cycle, kind)]
        counts[kind] += 1
        if kind == "box":
            ray_word, lane_word, beats = box_operation(rng)
        else:
            ray_word, lane_word, beats = triangle_operation(rng)
            last_triangle = cycle
        for offset, data in beats:
            assert cycle + offset not in expected, "two beats in one cycle"
            expected[cycle + offset] = data
        stimulus.append((0, 1, 1 if kind == "triangle" else 0, ray_word, lane_word))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "tile.stim", "w") as handle:
        for reset, issue, kind, ray_word, lane_word in stimulus:
            handle.write(f"{reset} {issue} {kind} {ray_word:056x} {lane_word:072x}\n")
    with open(out / "tile.expect", "w") as handle:
        for cycle in range(args.cycles + 40):
            if cycle in expected:
                handle.write(f"1 {expected[cycle]:017x}\n")
            else:
                handle.write("0 00000000000000000\n")
    print(f"tile_vectors: {counts['box']} boxes, {counts['triangle']} triangles, {len(expected)} beats")


if __name__ == "__main__":
    main()
