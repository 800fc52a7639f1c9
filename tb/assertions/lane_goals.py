import re
import sys

# requirement limits at eight lanes and their change per lane below eight
LATENCY_CYCLES = (520, 115)
RE_PER_KCYCLE = (1990, 60)

lanes = int(sys.argv[1])
logs = sys.argv[2:]
latency_limit = LATENCY_CYCLES[0] + LATENCY_CYCLES[1] * (8 - lanes)
rate_limit = RE_PER_KCYCLE[0] - RE_PER_KCYCLE[1] * (8 - lanes)
errors = []
latencies = []
rates = []

if not logs:
    errors.append("no run logs")

for path in logs:
    try:
        text = open(path).read()
    except OSError as error:
        errors.append(f"{path}: {error.strerror}")
        continue
    figures = {}
    for line in text.splitlines():
        if not line.startswith("FIGURE"):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
        if not match:
            errors.append(f"{path}: unparsed line '{line.strip()}'")
            continue
        figures.setdefault(match.group(1), []).append(float(match.group(2)))
    if figures.get("lanes") != [lanes]:
        seen = ", ".join(f"{value:g}" for value in figures.get("lanes", [])) or "nothing"
        errors.append(f"{path}: FIGURE lanes reads {seen}, expected {lanes}")
    if "block_latency_cycles" not in figures:
        errors.append(f"{path}: no FIGURE block_latency_cycles")
    latencies += [(value, path) for value in figures.get("block_latency_cycles", [])]
    rates += [(value, path) for value in figures.get("re_per_kcycle", [])]

if len(rates) != 1:
    errors.append(f"{len(rates)} workload rates (FIGURE re_per_kcycle) in the logs, expected one")
if latencies:
    worst, where = max(latencies)
    verdict = "ok" if worst <= latency_limit else "fail"
    print(f"lanes {lanes}: worst block latency {worst:.0f} cycles against {latency_limit} ({where}) {verdict}")
    if worst > latency_limit:
        errors.append(f"block latency {worst:.0f} cycles over {latency_limit}")
if len(rates) == 1:
    rate, where = rates[0]
    verdict = "ok" if rate >= rate_limit else "fail"
    print(f"lanes {lanes}: workload {rate:.0f} REs per 1,000 cycles against {rate_limit} ({where}) {verdict}")
    if rate < rate_limit:
        errors.append(f"workload rate {rate:.0f} under {rate_limit}")

for error in errors:
    print(f"LANE GOALS FAIL {error}")
if errors:
    sys.exit(1)
print(f"LANE GOALS PASS at {lanes} lanes over {len(logs)} runs")
