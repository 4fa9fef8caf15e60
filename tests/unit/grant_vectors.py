import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtu_model import grant
from rtu_model import schedule

ALL_TILES = (1 << (grant.ROWS * grant.COLUMNS)) - 1
LATENCY = {"node": schedule.NODE_LATENCY, "triangle": schedule.TRIANGLE_LATENCY}


class GrantPins:
    """The grant model seen from the pins of rtu_grant.

    Flags and placements of cycle n are registered at the edge ending cycle n - 1, so enable, tile_enable,
    the holds and rst act one cycle late. rst also gates req_ready in its own cycles and clears the state
    at its edge, together with every unit claim, because a core reset empties the tiles.
    """

    def __init__(self):
        self.model = grant.Grant()
        self.previous = {"rst": 1, "enable": 0, "tile_enable": ALL_TILES, "hold_node": 0, "hold_triangle": 0}
        self.reset_before = 0
        self.cycle = 0
        self.accepted = {"node": 0, "triangle": 0}
        self.stalls = 0
        self.ready_cycles = {"node": 0, "triangle": 0}

    def step(self, pins):
        model = self.model
        cycle = self.cycle
        previous = self.previous
        model.retire(cycle)
        model.tile_enable = previous["tile_enable"]
        places = {"node": model.place_node(cycle), "triangle": model.place_triangle(cycle)}
        ready = {}
        for kind, hold in (("node", "hold_node"), ("triangle", "hold_triangle")):
            ready[kind] = (not previous["rst"] and previous["enable"] and not previous[hold] and not pins["rst"]
                           and model.ready(kind, cycle))
            self.ready_cycles[kind] += ready[kind]
        kind = "triangle" if pins["kind"] else "node"
        req_ready = ready[kind]
        accept = pins["valid"] and req_ready
        slot_stall = pins["valid"] and not req_ready and (cycle + LATENCY[kind]) in model.slots

        # The placement registers of the cycle after the first reset edge still hold pre-reset values.
        place = places[kind]
        place_known = place is not None and not (previous["rst"] and not self.reset_before) and cycle >= 2
        place_bits = 0
        for tile in place or []:
            place_bits |= 1 << tile

        if accept:
            placed = model.accept(kind, cycle)
            assert placed == place
            self.accepted[kind] += 1
        self.stalls += slot_stall
        if pins["rst"]:
            model.history = [[] for _ in range(grant.ROWS * grant.COLUMNS)]
            model.slots = set()
            model.unit_claims = {}

        self.reset_before = previous["rst"]
        self.previous = {name: pins[name] for name in previous}
        self.cycle += 1
        return {"ready": int(req_ready), "accept": int(accept), "known": int(place_known),
                "place": place_bits if place_known else 0, "slot_stall": int(slot_stall)}


def random_tile_enable(rng):
    pick = rng.random()
    if pick < 0.35:
        return ALL_TILES
    if pick < 0.55:
        return ALL_TILES & ~(1 << rng.randrange(12))
    if pick < 0.7:
        row = rng.randrange(grant.ROWS)
        return ALL_TILES & ~(0xF << (grant.COLUMNS * row))
    if pick < 0.8:
        column = rng.randrange(grant.COLUMNS)
        return ALL_TILES & ~(0x111 << column)
    if pick < 0.85:
        return 0
    return rng.getrandbits(12)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=24000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    pins_model = GrantPins()
    modes = ["random", "node", "triangle", "burst", "periodic", "flip", "idle", "full"]
    mode = "random"
    mode_end = 0
    pattern = "n"
    position = 0
    pending = None
    reset_until = 4
    enable_low_until = 0
    tile_enable = ALL_TILES
    valid_rate = 0.7
    triangle_rate = 0.3
    stimulus = []
    expected = []
    resets = 0

    for cycle in range(args.cycles):
        # TRAFFIC MODE
        if cycle >= mode_end:
            mode = rng.choice(modes)
            mode_end = cycle + rng.randint(100, 700)
            valid_rate = rng.choice([0.2, 0.5, 0.8, 1.0])
            triangle_rate = rng.choice([0.1, 0.25, 0.5, 0.9])
            if mode == "periodic":
                spacing = rng.choice([2, 3, 4, 5, 7, 10, 20])
                pattern = "t" + "n" * (spacing - 1)
            elif mode == "burst":
                size = rng.choice([2, 3, 4, 6, 8, 12])
                pattern = "t" * size + "n" * rng.randint(0, 20 - size)
            position = 0

        # RESET, ENABLE, TILE ENABLE, HOLDS
        if cycle > 200 and rng.random() < 0.0008:
            reset_until = cycle + rng.choice([1, 1, 2, 3, 5, 40])
            resets += 1
        reset = cycle < reset_until
        if reset:
            pending = None
        if rng.random() < 0.003:
            enable_low_until = cycle + rng.randint(1, 30)
        enable = int(cycle >= enable_low_until)
        if rng.random() < (0.02 if mode == "idle" else 0.002):
            tile_enable = random_tile_enable(rng)
        hold_node = int(rng.random() < 0.03)
        hold_triangle = int(rng.random() < 0.03)

        # REQUEST
        if pending is None and not reset and mode != "idle":
            kind = None
            if mode == "random" and rng.random() < valid_rate:
                kind = "triangle" if rng.random() < triangle_rate else "node"
            elif mode == "flip":
                kind = rng.choice(["node", "triangle"]) if rng.random() < valid_rate else None
            elif mode == "node":
                kind = "node"
            elif mode == "triangle":
                kind = "triangle"
            elif mode == "full":
                kind = "triangle" if rng.random() < triangle_rate else "node"
            elif mode in ("periodic", "burst"):
                kind = "triangle" if pattern[position % len(pattern)] == "t" else "node"
                position += 1
            pending = kind
        pins = {"rst": int(reset), "enable": enable, "tile_enable": tile_enable, "hold_node": hold_node,
                "hold_triangle": hold_triangle, "valid": int(pending is not None), "kind": int(pending == "triangle")}
        if cycle == 0:
            pins["valid"] = 0
        result = pins_model.step(pins)
        stimulus.append(pins)
        expected.append(result)
        if result["accept"] or mode == "flip":
            pending = None

    model = pins_model.model
    print(f"grant_vectors: {args.cycles} cycles, {pins_model.accepted['node']} nodes, "
          f"{pins_model.accepted['triangle']} triangles accepted, {pins_model.stalls} slot stalls, {resets} resets, "
          f"{model.collisions} unit collisions")
    if model.collisions:
        raise SystemExit("grant_vectors: unit collisions in the model run")
    if min(pins_model.accepted.values()) == 0 or pins_model.stalls == 0:
        raise SystemExit("grant_vectors: stimulus does not reach every case")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "grant.stim", "w") as handle:
        for p in stimulus:
            handle.write(f"{p['rst']} {p['enable']} {p['tile_enable']:03x} {p['hold_node']} {p['hold_triangle']} "
                         f"{p['valid']} {p['kind']}\n")
    with open(out / "grant.expect", "w") as handle:
        for e in expected:
            handle.write(f"{e['ready']} {e['accept']} {e['known']} {e['place']:03x} {e['slot_stall']}\n")


if __name__ == "__main__":
    main()
