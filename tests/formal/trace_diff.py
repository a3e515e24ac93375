import sys
from collections import defaultdict

# Usage: python3 tests/formal/trace_diff.py TRACE.vcd [SIGNAL ...]
# Lists, for each step of a miter trace, the signals that differ between the two copies, and
# the values of the named signals.
def load(path):
    names = {}
    scope = []
    values = defaultdict(dict)
    time = 0
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$scope":
                scope.append(parts[2])
            elif parts[0] == "$upscope":
                scope.pop()
            elif parts[0] == "$var":
                names.setdefault(parts[3], []).append(".".join(scope + [parts[4]]))
            elif parts[0].startswith("#"):
                time = int(parts[0][1:])
            elif parts[0][0] in "01xz" and len(parts) == 1:
                for name in names.get(parts[0][1:], []):
                    values[name][time] = parts[0][0]
            elif parts[0][0] == "b":
                for name in names.get(parts[1], []):
                    values[name][time] = parts[0][1:]
    return values


def value_at(series, time):
    best = None
    for t in sorted(series):
        if t <= time:
            best = series[t]
    return best


values = load(sys.argv[1])
times = sorted({t for series in values.values() for t in series})
show = sys.argv[2:] if len(sys.argv) > 2 else []
# The trace holds one step every 10 time units, with the clock edge between.
for time in [t for t in times if t % 10 == 0]:
    diffs = []
    for name, series in values.items():
        if ".u_orig." in name:
            twin = name.replace(".u_orig.", ".u_mutant.")
            if twin in values and value_at(series, time) != value_at(values[twin], time):
                diffs.append(name.split(".u_orig.", 1)[1])
    extra = [f"{n.split('.', 1)[-1]}={value_at(values[n], time)}" for n in values if any(n.endswith("." + s) for s in show)]
    print(f"step {time // 10}: {len(diffs)} differ: {' '.join(sorted(diffs)[:40])}")
    if extra:
        print("   ", " ".join(extra))
