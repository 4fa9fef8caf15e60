import sys

sys.path.insert(0, "model")

from rtu_model import grant
from rtu_model import schedule

REQUESTS = 3000
PERIOD = schedule.TRIANGLE_LATENCY - schedule.NODE_LATENCY

# REQUIRED STREAMS
required = {"node-only": "n", "triangle-only": "t"}
for spacing in (2, 4, 5, 10, 20):
    if PERIOD % spacing:
        raise SystemExit(f"spacing {spacing} does not divide the return-slot period {PERIOD}")
    required[f"spacing {spacing}"] = "t" + "n" * (spacing - 1)

# REPORTED STREAMS
reported = {}
for count in (3, 6, 7, 8, 9, 13, 15):
    pattern = ["n"] * PERIOD
    for index in range(count):
        pattern[(index * PERIOD) // count] = "t"
    reported[f"spread {count}/{PERIOD}"] = "".join(pattern)
for burst in (2, 4, 8):
    reported[f"burst {burst}/{PERIOD}"] = "t" * burst + "n" * (PERIOD - burst)

schedule.check_tables()
for old in ("box", "triangle"):
    for new in ("box", "triangle"):
        print(f"forbidden {old} -> {new}: {sorted(schedule.forbidden(old, new))}")
print(f"latency node {schedule.NODE_LATENCY} triangle {schedule.TRIANGLE_LATENCY} period {PERIOD}")

failed = 0
for title, streams in (("required", required), ("reported", reported)):
    for name, pattern in streams.items():
        accepted, cycles, stalls = grant.run(grant.periodic(pattern, REQUESTS), 20 * REQUESTS)
        rate = accepted / cycles
        verdict = ""
        if title == "required":
            verdict = "pass" if accepted == REQUESTS and stalls == 0 else "FAIL"
            failed += verdict == "FAIL"
        print(f"{title:8} {name:15} rate {rate:.3f} stalls {stalls:5} {verdict}")

print(f"{len(required) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
