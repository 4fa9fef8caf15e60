"""Tile reservation tables and latencies of Doilyn-RTU."""

MULTS_PER_TILE = 3
ADDERS_PER_TILE = 4
UNIT_LATENCY = 3
BOX_II = 2
TRIANGLE_II = 7

# Box: tile cycle, unit class, unit, operation.  Cycle 0 is the tile input register.
BOX_OPS = [
    (0, "add", 0, "sub_lo_x"),
    (0, "add", 1, "sub_lo_y"),
    (0, "add", 2, "sub_lo_z"),
    (0, "add", 3, "sub_hi_x"),
    (1, "add", 0, "sub_hi_y"),
    (1, "add", 1, "sub_hi_z"),
    (3, "mul", 0, "mul_lo_x"),
    (3, "mul", 1, "mul_lo_y"),
    (3, "mul", 2, "mul_lo_z"),
    (4, "mul", 0, "mul_hi_x"),
    (4, "mul", 1, "mul_hi_y"),
    (4, "mul", 2, "mul_hi_z"),
]
BOX_PORT = [9]

# Triangle: a modulo schedule of interval 7, found by an exhaustive SMT search for the
# shortest schedule in which two triangles on one tile also never meet at distances
# 8, 10, 16, 20 and 24 (model/schedule_search.py).
TRIANGLE_OPS = [
    (0, "add", 1, "t_bz"),
    (0, "add", 3, "t_cz"),
    (2, "add", 1, "t_az"),
    (3, "add", 1, "t_by"),
    (3, "add", 2, "t_cx"),
    (3, "add", 3, "t_cy"),
    (3, "mul", 0, "m_syb"),
    (3, "mul", 1, "m_sxc"),
    (4, "add", 2, "t_bx"),
    (5, "add", 3, "t_ay"),
    (5, "mul", 1, "m_sya"),
    (6, "add", 0, "t_ax"),
    (6, "add", 1, "s_cx"),
    (6, "add", 2, "s_by"),
    (6, "mul", 0, "m_sxa"),
    (6, "mul", 1, "m_syc"),
    (6, "mul", 2, "m_sxb"),
    (7, "mul", 1, "m_szb"),
    (8, "add", 2, "s_ay"),
    (9, "add", 0, "s_cy"),
    (9, "add", 2, "s_bx"),
    (9, "add", 3, "s_ax"),
    (9, "mul", 0, "m_sza"),
    (9, "mul", 1, "m_szc"),
    (9, "mul", 2, "e1"),
    (11, "mul", 2, "e4"),
    (12, "mul", 0, "e2"),
    (12, "mul", 2, "e3"),
    (15, "add", 0, "u"),
    (15, "add", 1, "v"),
    (15, "mul", 0, "e6"),
    (15, "mul", 2, "e5"),
    (18, "add", 0, "w"),
    (18, "add", 3, "d1"),
    (18, "mul", 0, "p2"),
    (18, "mul", 1, "p1"),
    (21, "add", 0, "q1"),
    (21, "add", 2, "det"),
    (21, "mul", 0, "p3"),
    (24, "add", 0, "tt"),
    (24, "mul", 2, "pm"),
]
# U and V leave in the first beat, hit, T and det in the second.
TRIANGLE_PORT = [27, 28]

TRIANGLE_DEPS = {
    "m_sxa": ["t_az"], "m_sya": ["t_az"], "m_sza": ["t_az"],
    "m_sxb": ["t_bz"], "m_syb": ["t_bz"], "m_szb": ["t_bz"],
    "m_sxc": ["t_cz"], "m_syc": ["t_cz"], "m_szc": ["t_cz"],
    "s_ax": ["t_ax", "m_sxa"], "s_ay": ["t_ay", "m_sya"],
    "s_bx": ["t_bx", "m_sxb"], "s_by": ["t_by", "m_syb"],
    "s_cx": ["t_cx", "m_sxc"], "s_cy": ["t_cy", "m_syc"],
    "e1": ["s_cx", "s_by"], "e2": ["s_cy", "s_bx"], "e3": ["s_ax", "s_cy"],
    "e4": ["s_ay", "s_cx"], "e5": ["s_bx", "s_ay"], "e6": ["s_by", "s_ax"],
    "u": ["e1", "e2"], "v": ["e3", "e4"], "w": ["e5", "e6"],
    "d1": ["u", "v"], "det": ["d1", "w"],
    "p1": ["u", "m_sza"], "p2": ["v", "m_szb"], "p3": ["w", "m_szc"],
    "q1": ["p1", "p2"], "tt": ["q1", "p3"], "pm": ["det"],
}
BOX_DEPS = {
    "mul_lo_x": ["sub_lo_x"], "mul_lo_y": ["sub_lo_y"], "mul_lo_z": ["sub_lo_z"],
    "mul_hi_x": ["sub_hi_x"], "mul_hi_y": ["sub_hi_y"], "mul_hi_z": ["sub_hi_z"],
}

# Top pipeline: request handshake in cycle 0, tile input register in cycle 4,
# result beat in the top's collect register one cycle after the tile port.
TILE_START = 4
NODE_LATENCY = TILE_START + BOX_PORT[-1] + 3
# The triangle waits two more cycles at the output so that L_T - L_N = 20, whose
# divisors are the triangle spacings that the tables were searched for.
TRIANGLE_PAD = 2
TRIANGLE_LATENCY = TILE_START + TRIANGLE_PORT[-1] + 2 + TRIANGLE_PAD


def usage(kind):
    """Unit -> list of tile cycles in which one operation of this kind holds it."""
    ops = BOX_OPS if kind == "box" else TRIANGLE_OPS
    port = BOX_PORT if kind == "box" else TRIANGLE_PORT
    table = {}
    for cycle, cls, unit, _ in ops:
        table.setdefault(f"{cls}{unit}", []).append(cycle)
    table["port"] = list(port)
    return table


def forbidden(old, new):
    """Distances d > 0 at which an operation `new` issued d cycles after `old` on one tile meets it on a unit."""
    old_use = usage(old)
    new_use = usage(new)
    result = set()
    for unit, cycles in old_use.items():
        for a in cycles:
            for b in new_use.get(unit, []):
                if a - b > 0:
                    result.add(a - b)
    return result


def check_tables():
    """Raise on a broken table: dependencies, unit counts, modulo property, one use per unit and cycle."""
    errors = []
    for kind, ops, deps in (("box", BOX_OPS, BOX_DEPS), ("triangle", TRIANGLE_OPS, TRIANGLE_DEPS)):
        when = {name: cycle for cycle, _, _, name in ops}
        for name, sources in deps.items():
            for source in sources:
                if when[name] < when[source] + UNIT_LATENCY:
                    errors.append(f"{kind}: {name} at {when[name]} before {source} is ready")
        seen = set()
        for cycle, cls, unit, name in ops:
            limit = MULTS_PER_TILE if cls == "mul" else ADDERS_PER_TILE
            if not 0 <= unit < limit:
                errors.append(f"{kind}: {name} on missing unit {cls}{unit}")
            if (cls, unit, cycle) in seen:
                errors.append(f"{kind}: two operations on {cls}{unit} in cycle {cycle}")
            seen.add((cls, unit, cycle))
    tri_mul = sum(1 for op in TRIANGLE_OPS if op[1] == "mul")
    tri_add = sum(1 for op in TRIANGLE_OPS if op[1] == "add")
    if (tri_mul, tri_add) != (19, 22):
        errors.append(f"triangle has {tri_mul} multiplies and {tri_add} adds")
    for d in forbidden("triangle", "triangle"):
        if d % TRIANGLE_II == 0:
            errors.append(f"triangle table is not modulo {TRIANGLE_II}: meets itself at {d}")
    for d in forbidden("box", "box"):
        if d >= BOX_II:
            errors.append(f"box table meets itself at {d}")
    if errors:
        raise ValueError("; ".join(errors))
