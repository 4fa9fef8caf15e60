import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from rtu_model.fp32 import fp_add, fp_mul, fp_sub  # noqa: E402

SIGN = 0x80000000
MIN_NORMAL = 0x00800000
MAX_FINITE = 0x7F7FFFFF
INF = 0x7F800000

# OPERAND SHAPES

def make(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return make(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def random_subnormal(rng):
    return make(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF))


def random_nan(rng):
    return make(rng.getrandbits(1), 0xFF, rng.randint(1, 0x7FFFFF))


def neighbour(value, steps):
    magnitude = (value & 0x7FFFFFFF) + steps
    magnitude = min(max(magnitude, 0), 0x7FFFFFFF)
    return (value & SIGN) | magnitude


def specials(rng):
    values = [0, SIGN, 1, SIGN | 1, 0x7FFFFF, SIGN | 0x7FFFFF, MIN_NORMAL, SIGN | MIN_NORMAL,
              MIN_NORMAL + 1, 0x3F800000, 0xBF800000, 0x3F800001, MAX_FINITE, SIGN | MAX_FINITE,
              MAX_FINITE - 1, INF, SIGN | INF, 0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
              0x00000400, 0x80400000, 0x00800001, 0x01000000, 0x7F000000, 0x3F000000, 0x4B000000]
    values += [random_normal(rng) for _ in range(4)]
    values += [random_subnormal(rng) for _ in range(2)]
    values.append(random_nan(rng))
    return values

# DIRECTED CASES

def directed_common(rng):
    cases = []
    table = specials(rng)
    for a in table:
        for b in table:
            cases.append((a, b))

    for _ in range(4000):
        cases.append((random_subnormal(rng), random_normal(rng)))
        cases.append((random_normal(rng), random_subnormal(rng)))
        cases.append((random_subnormal(rng), random_subnormal(rng)))
        cases.append((random_normal(rng, 1, 3), random_normal(rng, 1, 3)))
        cases.append((random_normal(rng, 252, 254), random_normal(rng, 252, 254)))
        cases.append((random_normal(rng, 1, 30), random_normal(rng, 224, 254)))
        cases.append((rng.choice(table), random_normal(rng)))
        cases.append((random_normal(rng), rng.choice(table)))
    return cases


def directed_add(rng):
    cases = [(a, b, rng.getrandbits(1)) for a, b in directed_common(rng)]

    # near cancellation
    for _ in range(20000):
        a = random_normal(rng)
        b = neighbour(a, rng.randint(-4, 4))
        if rng.getrandbits(1):
            b = make(b >> 31, ((b >> 23) & 0xFF) - 1, b) if (b >> 23) & 0xFF > 1 else b
        cases.append((a, b ^ SIGN, 0))
        cases.append((a, b, 1))

    # results around 2^-126
    for _ in range(20000):
        a = make(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        b = make(a >> 31 ^ 1, rng.randint(1, 3), rng.getrandbits(23))
        cases.append((a, b, 0))
        c = neighbour(MIN_NORMAL, rng.randint(0, 1 << 23))
        cases.append((c, neighbour(c, rng.randint(-3, 3)), 1))

    # overflow near the largest finite
    for _ in range(5000):
        a = neighbour(MAX_FINITE, -rng.randint(0, 1 << 20))
        b = make(0, rng.randint(100, 254), rng.getrandbits(23))
        sign = rng.getrandbits(1)
        cases.append((a | (sign << 31), b | (sign << 31), 0))
    for exponent in range(228, 233):
        cases.append((MAX_FINITE, make(0, exponent, 0), 0))
        cases.append((MAX_FINITE, make(0, exponent, 1), 0))
        cases.append((MAX_FINITE - 1, make(0, exponent, 0), 0))
        cases.append((SIGN | MAX_FINITE, make(0, exponent, 0), 1))

    # ties at every alignment distance
    for _ in range(20000):
        a = random_normal(rng, 30, 220)
        exponent = (a >> 23) & 0xFF
        distance = rng.randint(1, 30)
        fraction = rng.getrandbits(23) & ~((1 << min(distance, 23)) - 1) if distance < 24 else 0
        b = make(rng.getrandbits(1), exponent - distance, fraction | (1 << (distance - 1) if distance <= 23 else 0))
        cases.append((a, b, rng.getrandbits(1)))
        cases.append((a, make(a >> 31, exponent - 24, 0), 0))
        cases.append((a, make(a >> 31 ^ 1, exponent - 25, 0), 0))
    return cases


def tiny_product_pair(rng, target_exponent):
    # b is chosen so that a * b lands within a few units of 2^target_exponent
    a = make(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23))
    significand_a = (1 << 23) | (a & 0x7FFFFF)
    exponent_a = ((a >> 23) & 0xFF) - 150
    numerator = 1 << 47
    significand_b = numerator // significand_a
    if significand_b >= 1 << 24:
        significand_b >>= 1
        shift = 1
    else:
        shift = 0
    exponent_b = target_exponent - 47 + shift - exponent_a
    biased_b = exponent_b + 150
    if not 1 <= biased_b <= 254:
        return None
    b = make(rng.getrandbits(1), biased_b, significand_b)
    return a, b


def directed_mul(rng):
    cases = directed_common(rng)

    # products around 2^-126, 2^-127 and the largest finite
    for _ in range(30000):
        target = rng.choice((-126, -126, -127, 128))
        pair = tiny_product_pair(rng, target)
        if pair is None:
            continue
        a, b = pair
        for step in range(-2, 3):
            cases.append((a, neighbour(b, step)))

    # exact ties
    for _ in range(20000):
        width_x = rng.randint(2, 23)
        x = rng.getrandbits(width_x - 1) | (1 << (width_x - 1)) | 1
        width_y = rng.choice((25, 26)) - width_x
        y = rng.getrandbits(width_y - 1) | (1 << (width_y - 1)) | 1
        if (x * y).bit_length() != 25:
            continue
        significand_x = x << (24 - width_x)
        significand_y = y << (24 - width_y)
        a = make(rng.getrandbits(1), rng.randint(40, 200), significand_x)
        b = make(rng.getrandbits(1), rng.randint(40, 200), significand_y)
        cases.append((a, b))

    # overflow
    for _ in range(5000):
        cases.append((random_normal(rng, 180, 254), random_normal(rng, 180, 254)))
    return cases

# OUTPUT

def write_add(path, cases):
    with open(path, "w") as handle:
        for a, b, subtract in cases:
            expected = fp_sub(a, b) if subtract else fp_add(a, b)
            handle.write(f"{subtract:x} {a:08x} {b:08x} {expected:08x}\n")


def write_mul(path, cases):
    with open(path, "w") as handle:
        for a, b in cases:
            handle.write(f"0 {a:08x} {b:08x} {fp_mul(a, b):08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--random", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    rng = random.Random(arguments.seed)

    add_cases = directed_add(rng)
    for i in range(arguments.random):
        if i % 2:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        else:
            a, b = random_normal(rng), random_normal(rng)
            if i % 4 == 0:
                b = make(rng.getrandbits(1), max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-30, 30))), rng.getrandbits(23))
        add_cases.append((a, b, rng.getrandbits(1)))
    write_add(os.path.join(arguments.out, "fadd.vec"), add_cases)

    mul_cases = directed_mul(rng)
    for i in range(arguments.random):
        if i % 2:
            mul_cases.append((rng.getrandbits(32), rng.getrandbits(32)))
        else:
            mul_cases.append((random_normal(rng, 64, 190), random_normal(rng, 64, 190)))
    write_mul(os.path.join(arguments.out, "fmul.vec"), mul_cases)

    print(f"fadd vectors {len(add_cases)}")
    print(f"fmul vectors {len(mul_cases)}")


if __name__ == "__main__":
    main()
