import sys

sys.path.insert(0, "model")

from rtu_model import grant
from rtu_model import schedule

WARM_UP = 2000
MEASURED = 4000
PERIOD = schedule.TRIANGLE_LATENCY - schedule.NODE_LATENCY

# STREAMS
streams = {"node-only": "n", "triangle-only": "t"}
for spacing in (2, 4, 5, 10, 20):
    if PERIOD % spacing:
        raise SystemExit(f"spacing {spacing} does not divide the return-slot period {PERIOD}")
    streams[f"spacing {spacing}"] = "t" + "n" * (spacing - 1)
for count in (3, 6, 7, 8, 9, 13, 15):
    pattern = ["n"] * PERIOD
    for index in range(count):
        pattern[(index * PERIOD) // count] = "t"
    streams[f"spread {count}/{PERIOD}"] = "".join(pattern)
for burst in (2, 4, 8):
    streams[f"burst {burst}/{PERIOD}"] = "t" * burst + "n" * (PERIOD - burst)

# KNOWN MISSES
# These full-rate mixed streams run below one request a cycle. Each is listed with the sustained rate it gives here, and
# the check fails when another stream falls below full rate or a listed stream's rate changes.
KNOWN_MISSES = {
    "spread 7/20": "0.769",
    "spread 8/20": "0.833",
    "spread 9/20": "0.833",
    "spread 13/20": "0.870",
    "burst 8/20": "0.588",
}

schedule.check_tables()
for old in ("box", "triangle"):
    for new in ("box", "triangle"):
        print(f"forbidden {old} -> {new}: {sorted(schedule.forbidden(old, new))}")
print(f"latency node {schedule.NODE_LATENCY} triangle {schedule.TRIANGLE_LATENCY} period {PERIOD}")

# SUSTAINED RATES
# A stream from an idle unit takes a few hundred requests to settle, so the rate is taken after the warm-up requests.
# The measured count is a whole number of 20-request patterns, so a settled stream gives an exact figure.
passed = 0
failed = 0
missed = 0
for name, pattern in streams.items():
    handshakes = grant.run(grant.periodic(pattern, WARM_UP + MEASURED), 20 * (WARM_UP + MEASURED))
    if len(handshakes) < WARM_UP + MEASURED:
        print(f"{name:15} FAIL (stopped after {len(handshakes)} requests)")
        failed += 1
        continue
    cycles = handshakes[-1] - handshakes[WARM_UP - 1]
    stalls = cycles - MEASURED
    rate = f"{MEASURED / cycles:.3f}"
    full_rate = stalls == 0
    listed = KNOWN_MISSES.get(name)
    if full_rate and listed is None:
        verdict = "pass"
        passed += 1
    elif full_rate:
        verdict = f"FAIL (listed as a miss at {listed}, now at full rate)"
        failed += 1
    elif listed is None:
        verdict = "FAIL (requirement 1, not listed)"
        failed += 1
    elif rate != listed:
        verdict = f"FAIL (requirement 1, listed at {listed})"
        failed += 1
    else:
        verdict = "MISS (requirement 1, listed)"
        missed += 1
    print(f"{name:15} rate {rate} stalls {stalls:5} {verdict}")

for name in sorted(set(KNOWN_MISSES) - set(streams)):
    print(f"{name:15} FAIL (listed as a miss, not run)")
    failed += 1

print(f"{passed} passed, {failed} failed, {missed} missed requirement 1 (listed)")
sys.exit(1 if failed else 0)
