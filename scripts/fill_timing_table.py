# Timing with and without filler
import json
import re
import sys

plain_report, filled_report, plain_insertion, filled_insertion, table = sys.argv[1:6]


def fail(text):
    print(f"fill-timing: FAIL, {text}")
    sys.exit(1)


def figures(path):
    try:
        with open(path) as file:
            checks = json.load(file)["checks"]
    except (OSError, ValueError, KeyError) as problem:
        fail(f"no sign-off report in {path}: {problem}")
    found = {}
    for name in ("slack", "clocks"):
        if checks.get(name, {}).get("status") not in ("pass", "fail"):
            fail(f"{path} has no finished {name} check")
        for figure, entry in checks[name]["figures"].items():
            found[figure] = entry["value"]
    return found


def insertion(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as problem:
        fail(f"no insertion log {path}: {problem}")
    match = re.search(r"insertion (\S+) ns \(limit [^)]*\), skew (\S+) ns", text)
    if not match:
        fail(f"{path} has no insertion line")
    return float(match[1]), float(match[2])


# collect both runs
plain = figures(plain_report)
filled = figures(filled_report)
rows = []
for figure in sorted(plain):
    match = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(slow|typ|fast)_\w+_ns", figure)
    if match:
        if figure not in filled:
            fail(f"{filled_report} has no {figure}")
        rows.append((f"{match[1]} slack, {match[2]}, {match[3]}", plain[figure], filled[figure]))
for figure, label in (("clock_latency_ns", "clk mean arrival, slow (sign-off)"),
                      ("clock_skew_ns", "clock skew (sign-off)")):
    if figure not in plain or figure not in filled:
        fail(f"a report has no {figure}")
    rows.append((label, plain[figure], filled[figure]))
for label, plain_value, filled_value in zip(("insertion, slow (make insertion)", "skew, slow (make insertion)"),
                                            insertion(plain_insertion), insertion(filled_insertion)):
    rows.append((label, plain_value, filled_value))

# write the table
width = max(len(label) for label, _, _ in rows)
lines = [f"{'figure':<{width}}  {'no filler':>10}  {'filler':>10}  {'change':>8}"]
for label, plain_value, filled_value in rows:
    lines.append(f"{label:<{width}}  {plain_value:>10.3f}  {filled_value:>10.3f}  {filled_value - plain_value:>+8.3f}")
with open(table, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"fill-timing: table in {table}")
