"""Cycle model of the grant: placement on the twelve tiles, ready flags and return slots."""

from . import schedule

ROWS = 3
COLUMNS = 4
SPAN = 40


class Grant:
    def __init__(self, tile_enable=0xFFF):
        self.tile_enable = tile_enable
        self.forbid = {(a, b): schedule.forbidden(a, b) for a in ("box", "triangle") for b in ("box", "triangle")}
        self.history = [[] for _ in range(ROWS * COLUMNS)]  # (kind, cycle) per tile
        self.slots = set()
        self.cycle = 0
        self.collisions = 0
        self.unit_claims = {}

    def tile(self, row, column):
        return row * COLUMNS + column

    def allowed(self, tile, kind, cycle):
        if not (self.tile_enable >> tile) & 1:
            return False
        for old_kind, old_cycle in self.history[tile]:
            if cycle - old_cycle in self.forbid[(old_kind, kind)]:
                return False
        return True

    def has_triangle(self, tile, cycle):
        return any(k == "triangle" and cycle - c < schedule.TRIANGLE_PORT[-1] for k, c in self.history[tile])

    def place_node(self, cycle):
        choice = []
        for column in range(COLUMNS):
            candidates = [self.tile(row, column) for row in range(ROWS) if self.allowed(self.tile(row, column), "box", cycle)]
            if not candidates:
                return None
            candidates.sort(key=lambda t: (self.has_triangle(t, cycle), t // COLUMNS))
            choice.append(candidates[0])
        return choice

    def place_triangle(self, cycle):
        candidates = [t for t in range(ROWS * COLUMNS) if self.allowed(t, "triangle", cycle)]
        if not candidates:
            return None

        def key(t):
            return (not self.has_triangle(t, cycle), -(t // COLUMNS), t % COLUMNS)

        candidates.sort(key=key)
        return [candidates[0]]

    def ready(self, kind, cycle):
        latency = schedule.NODE_LATENCY if kind == "node" else schedule.TRIANGLE_LATENCY
        if cycle + latency in self.slots:
            return False
        place = self.place_node(cycle) if kind == "node" else self.place_triangle(cycle)
        return place is not None

    def accept(self, kind, cycle):
        latency = schedule.NODE_LATENCY if kind == "node" else schedule.TRIANGLE_LATENCY
        place = self.place_node(cycle) if kind == "node" else self.place_triangle(cycle)
        op = "box" if kind == "node" else "triangle"
        for t in place:
            self.claim(t, op, cycle)
            self.history[t].append((op, cycle))
        self.slots.add(cycle + latency)
        return place

    def claim(self, tile, op, cycle):
        """Independent collision check: every unit-cycle claimed once."""
        for unit, cycles in schedule.usage(op).items():
            for c in cycles:
                key = (tile, unit, cycle + c)
                if key in self.unit_claims:
                    self.collisions += 1
                self.unit_claims[key] = op

    def retire(self, cycle):
        for t in range(ROWS * COLUMNS):
            self.history[t] = [(k, c) for k, c in self.history[t] if cycle - c < SPAN]
        self.slots = {s for s in self.slots if s >= cycle}
        self.unit_claims = {k: v for k, v in self.unit_claims.items() if k[2] >= cycle}


def run(kinds, cycles, **options):
    """Issue the kind sequence in order, one request held until accepted. Returns the cycle of each handshake."""
    grant = Grant(**options)
    handshakes = []
    for cycle in range(cycles):
        grant.retire(cycle)
        if len(handshakes) >= len(kinds):
            break
        kind = kinds[len(handshakes)]
        if grant.ready(kind, cycle):
            grant.accept(kind, cycle)
            handshakes.append(cycle)
    if grant.collisions:
        raise AssertionError(f"{grant.collisions} unit collisions")
    return handshakes


def periodic(pattern, count):
    """pattern: string of 'n' and 't', repeated."""
    return [("triangle" if pattern[i % len(pattern)] == "t" else "node") for i in range(count)]
