import re
import subprocess
import sys

sys.path.insert(0, "model")
MULTS, II, F = int(sys.argv[1]), int(sys.argv[2]), int(sys.argv[3])
FREE = [int(x) for x in sys.argv[4].split(",")] if len(sys.argv) > 4 and sys.argv[4] else []
from rtu_model.schedule import TRIANGLE_DEPS

ops = {}
for v in "abc":
    for c in "xyz":
        ops[f"t_{v}{c}"] = ("add", [])
for name, deps in TRIANGLE_DEPS.items():
    ops[name] = ("mul" if name.startswith(("m_", "e", "p")) else "add", deps)
order = list(ops)
L = []
nunits = {"add": 4, "mul": MULTS}
for o in order:
    L.append(f"(declare-const s_{o} Int)(declare-const u_{o} Int)(declare-const r_{o} Int)(declare-const k_{o} Int)")
    L.append(f"(assert (and (>= r_{o} 0) (< r_{o} {II}) (>= k_{o} 0) (<= k_{o} 6) (= s_{o} (+ (* {II} k_{o}) r_{o}))))")
    L.append(f"(assert (and (>= s_{o} 0) (<= s_{o} {F}) (>= u_{o} 0) (< u_{o} {nunits[ops[o][0]]})))")
    for d in ops[o][1]:
        L.append(f"(assert (>= s_{o} (+ s_{d} 3)))")
L.append(f"(assert (<= (+ s_tt 3) {F}))(assert (<= (+ s_pm 3) {F}))")
for i, o in enumerate(order):
    for p in order[i+1:]:
        if ops[o][0] != ops[p][0]:
            continue
        diff = f"(- s_{o} s_{p})"
        conds = [f"(not (= r_{o} r_{p}))"]
        for D in FREE:
            conds.append(f"(not (= {diff} {D}))")
            conds.append(f"(not (= {diff} (- {D})))")
        L.append(f"(assert (=> (= u_{o} u_{p}) (and {' '.join(conds)})))")
L.append("(check-sat)(get-model)")
open(f"/tmp/sched_{F}_{II}_{MULTS}_{len(FREE)}.smt2", "w").write("\n".join(L))
out = subprocess.run(["z3", "-T:600", f"/tmp/sched_{F}_{II}_{MULTS}_{len(FREE)}.smt2"], capture_output=True, text=True).stdout
print(out.split("\n")[0])
if out.startswith("sat"):
    vals = dict(re.findall(r"define-fun (\w+) \(\) Int\s+(\d+)", out))
    sched = {o: (int(vals[f"s_{o}"]), int(vals[f"u_{o}"])) for o in order}
    for o in order:
        print(o, ops[o][0], sched[o])
