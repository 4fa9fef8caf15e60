import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtu_model.grant import Grant
from rtu_model.node import sort_key
from rtu_model.words import pack_node_result, pack_triangle_result, unpack_vector

NODE_LATENCY = 16
TRIANGLE_LATENCY = 36
BOX_BEAT = 13
TRIANGLE_BEATS = (31, 32)
LINK_READ = 14
ID_CYCLE = 2
ISSUE_CYCLE = 1
ROWS = 3
COLUMNS = 4
TILES = 12
BEAT_MASK = (1 << 65) - 1


def distance_word(rng, pool):
    pick = rng.random()
    if pick < 0.35:
        return rng.choice(pool)
    if pick < 0.45:
        return 0
    if pick < 0.55:
        return rng.choice([0x7FFFFFFF, 0xFFFFFFFF, 0x80000000])
    if pick < 0.65:
        # Same compare key as a pool value, sign bit flipped.
        return rng.choice(pool) ^ 0x80000000
    return rng.getrandbits(32)


def node_children(rng):
    pool = [rng.getrandbits(32) for _ in range(2)]
    hit_rate = rng.choice([0.0, 0.3, 0.7, 1.0])
    children = []
    for index in range(COLUMNS):
        hit = rng.random() < hit_rate
        children.append((index, hit, distance_word(rng, pool)))
    return children


def node_result(tag, children, links):
    ordered = []
    for index, hit, entry in sorted(children, key=sort_key):
        ordered.append((int(hit), entry if hit else 0, links[index]))
    return pack_node_result(tag, ordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--idle-valid", type=float, default=0.1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    cycles = args.cycles
    out = Path(args.out)

    # RESET CYCLES
    reset = [False] * cycles
    for cycle in range(6):
        reset[cycle] = True
    for start, length in ((cycles * 2 // 5, 1), (cycles * 3 // 5, 4), (cycles * 4 // 5, 2)):
        for cycle in range(start, start + length):
            reset[cycle] = True

    def survives(start, end):
        return not any(reset[start:end + 1])

    # LINK MEMORY
    links = [rng.getrandbits(128) for _ in range(256)]

    # REQUEST STREAM
    # The grant model accepts a queue of requests cycle by cycle and chooses their tiles. Phases
    # of 400 cycles change the kind mix, the offered rate and the enabled tiles.
    offered = [0]

    def one_in_four():
        offered[0] += 1
        return "triangle" if offered[0] % 4 == 0 else "node"

    mixes = {
        "triangles": lambda: "triangle",
        "one_in_four": one_in_four,
        "nodes": lambda: "node",
        "random": lambda: rng.choice(["node", "triangle"]),
    }
    grant = Grant()
    requests = []
    queue = []
    phases = []
    for s in range(cycles - TRIANGLE_LATENCY - 2):
        if s % 400 == 0:
            mix = list(mixes)[(s // 400) % len(mixes)]
            rate = rng.choice([1.0, 1.0, 0.5])
            enable = 0xFFF
            if rng.random() < 0.3:
                # Keep one tile in every column so that nodes can be placed.
                enable = 0
                for column in range(COLUMNS):
                    rows = rng.sample(range(ROWS), rng.randint(1, ROWS))
                    for row in rows:
                        enable |= 1 << (row * COLUMNS + column)
            grant.tile_enable = enable
            phases.append((s, mix, rate, enable))
        grant.retire(s)
        if not queue and rng.random() < rate:
            queue.append(mixes[mix]())
        if queue and grant.ready(queue[0], s):
            kind = queue.pop(0)
            requests.append((s, kind, grant.accept(kind, s)))
    if grant.collisions:
        raise SystemExit(f"collect_vectors: grant model reports {grant.collisions} unit collisions")

    # BEAT COINCIDENCES
    box_cycles = {}
    first_cycles = {}
    second_cycles = {}
    for s, kind, place in requests:
        if kind == "node":
            box_cycles[s + BOX_BEAT] = {t % COLUMNS for t in place}
        else:
            first_cycles[s + TRIANGLE_BEATS[0]] = place[0] % COLUMNS
            second_cycles[s + TRIANGLE_BEATS[1]] = place[0] % COLUMNS
    coincide = {"box_first": 0, "box_second": 0, "box_same_column": 0, "triangles": 0, "triangles_same_column": 0}
    for cycle, columns in box_cycles.items():
        for name, table in (("box_first", first_cycles), ("box_second", second_cycles)):
            if cycle in table:
                coincide[name] += 1
                coincide["box_same_column"] += int(table[cycle] in columns)
    for cycle, column in second_cycles.items():
        if cycle in first_cycles:
            coincide["triangles"] += 1
            coincide["triangles_same_column"] += int(first_cycles[cycle] == column)

    # CYCLE TABLES
    issue = [None] * cycles
    ids = [None] * cycles
    tile_beats = [dict() for _ in range(cycles)]
    expect = [None] * cycles
    link_reads = [None] * cycles
    counts = {"node": 0, "triangle": 0, "lost": 0}
    for s, kind, place in requests:
        tag = rng.getrandbits(16)
        index = rng.getrandbits(8)
        issue[s + ISSUE_CYCLE] = (kind, tag, index, sum(1 << t for t in place))
        if kind == "node":
            children = node_children(rng)
            beat = s + BOX_BEAT
            if survives(s + ISSUE_CYCLE, beat - 1):
                for tile in place:
                    _, hit, entry = children[tile % COLUMNS]
                    tile_beats[beat][tile] = (entry << 1) | int(hit)
            if survives(s + ISSUE_CYCLE, s + LINK_READ - 1):
                link_reads[s + LINK_READ] = index
            due = s + NODE_LATENCY
            word = node_result(tag, children, unpack_vector(links[index], 4))
        else:
            hit = rng.random() < 0.5
            fields = dict(hit=int(hit), T=rng.getrandbits(32), det=rng.getrandbits(32),
                          U=rng.getrandbits(32), V=rng.getrandbits(32))
            triangle_id = rng.getrandbits(32)
            ids[s + ID_CYCLE] = triangle_id
            tile = place[0]
            first, second = (s + b for b in TRIANGLE_BEATS)
            if survives(s + ISSUE_CYCLE, first - 1):
                tile_beats[first][tile] = (fields["V"] << 32) | fields["U"]
            if survives(s + ISSUE_CYCLE, second - 1):
                tile_beats[second][tile] = (fields["det"] << 33) | (fields["T"] << 1) | fields["hit"]
            due = s + TRIANGLE_LATENCY
            word = pack_triangle_result(tag, fields, triangle_id)
        if survives(s + ISSUE_CYCLE, due - 1):
            expect[due] = word
            counts[kind] += 1
        else:
            counts["lost"] += 1

    # STIMULUS AND EXPECTED OUTPUTS
    # Tiles without a beat may raise tr_valid in any cycle, and every tr_data and every unused
    # input carries noise, so the unit must select by placement and timing.
    ready = True
    drops = 0
    with open(out / "collect.stim", "w") as stim, open(out / "collect.expect", "w") as want:
        for cycle in range(cycles):
            if rng.random() < (0.03 if ready else 0.15):
                ready = not ready
            request = issue[cycle]
            node = int(request is not None and request[0] == "node")
            triangle = int(request is not None and request[0] == "triangle")
            tag = request[1] if request else rng.getrandbits(16)
            index = request[2] if request else rng.getrandbits(8)
            place = request[3] if request else rng.getrandbits(12)
            triangle_id = ids[cycle] if ids[cycle] is not None else rng.getrandbits(32)
            valid = 0
            data = 0
            for tile in range(TILES):
                value = rng.getrandbits(65)
                if tile in tile_beats[cycle]:
                    valid |= 1 << tile
                    value = tile_beats[cycle][tile]
                elif rng.random() < args.idle_valid:
                    valid |= 1 << tile
                data |= (value & BEAT_MASK) << (65 * tile)
            stim.write(f"{int(reset[cycle])} {node} {triangle} {tag:04x} {index:02x} {place:03x} {triangle_id:08x} "
                       f"{valid:03x} {data:0195x} {int(ready)}\n")

            result = expect[cycle]
            drops += int(result is not None and not ready)
            read = link_reads[cycle]
            want.write(f"{int(result is not None)} {result or 0:072x} {int(result is not None and not ready)} "
                       f"{int(read is not None)} {read or 0:02x}\n")

    with open(out / "collect.links", "w") as handle:
        for word in links:
            handle.write(f"{word:032x}\n")

    print(f"collect_vectors: {cycles} cycles, {counts['node']} node and {counts['triangle']} triangle results, "
          f"{counts['lost']} requests lost to reset, {drops} results dropped")
    print(f"collect_vectors: coincidences box/first beat {coincide['box_first']}, box/second beat "
          f"{coincide['box_second']} ({coincide['box_same_column']} with a tile of the same column), "
          f"second/first triangle beat {coincide['triangles']} ({coincide['triangles_same_column']} same column)")
    for start, mix, rate, enable in phases[:8]:
        print(f"collect_vectors: phase at {start}: {mix}, rate {rate}, tile_enable {enable:03x}")


if __name__ == "__main__":
    main()
