#!/usr/bin/env python3
import re
import statistics
import sys
from pathlib import Path

PATH_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:-?[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$")
NET_LINE = re.compile(r"^\s*(\S+) \(net\)\s*$")


def fail(message):
    print(f"eco_estimate_check: {message}", file=sys.stderr)
    sys.exit(1)


def read_caps(path):
    caps = {}
    if not path.is_file():
        fail(f"{path} not found")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.rsplit(" ", 1)
        try:
            caps[parts[0]] = float(parts[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    if not caps:
        fail(f"{path} holds no net")
    return caps


def read_paths(path):
    """Each path as (endpoint, slack, [net names])."""
    if not path.is_file():
        fail(f"{path} not found")
    paths = []
    endpoint, nets = None, []
    for line in path.read_text().splitlines():
        found = re.match(r"Endpoint: (\S+)", line)
        if found:
            endpoint, nets = found.group(1), []
            continue
        found = NET_LINE.match(line)
        if found and endpoint:
            nets.append(found.group(1))
            continue
        found = re.match(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if found and endpoint:
            paths.append((endpoint, float(found.group(1)), nets))
            endpoint = None
    if not paths:
        fail(f"{path} holds no path")
    return paths


def ratio(pairs):
    estimate = sum(a for a, _ in pairs)
    return sum(b for _, b in pairs) / estimate if estimate else float("nan")


# The ratio on the failing paths' nets sets ECO_WIRE_CAP_SCALE: the repair times every net that it changes on the
# estimate, so a net that routes heavier than estimated leaves its path short of the slack that the repair reported.
def main():
    if len(sys.argv) != 2:
        fail("usage: eco_estimate_check.py DIRECTORY")
    folder = Path(sys.argv[1])
    estimate = read_caps(folder / "cap_estimate.txt")
    extracted = read_caps(folder / "cap_extracted.txt")
    common = [n for n in estimate if n in extracted and estimate[n] > 0 and extracted[n] > 0]
    if not common:
        fail("no net has wire capacitance in both files")
    pairs = [(estimate[n], extracted[n]) for n in common]
    print(f"nets with wire capacitance in both: {len(common)} of {len(estimate)}")
    print(f"all nets: extracted over estimated wire capacitance {ratio(pairs):.3f}")
    for low, high in [(0, 1e-15), (1e-15, 5e-15), (5e-15, 10e-15), (10e-15, 20e-15), (20e-15, 40e-15), (40e-15, 1)]:
        part = [(a, b) for a, b in pairs if low <= a < high]
        if part:
            median = statistics.median(b / a for a, b in part)
            span = f"{low * 1e15:g} to {high * 1e15:g} fF" if high < 1 else f"over {low * 1e15:g} fF"
            print(f"  estimate {span}: {len(part)} nets, ratio of sums {ratio(part):.3f},"
                  f" median {median:.3f}")

    estimate_paths = {e: (s, n) for e, s, n in read_paths(folder / "paths_estimate.rpt")}
    failing = [p for p in read_paths(folder / "paths_extracted.rpt") if p[1] < 0]
    print(f"endpoints that miss setup on the extraction: {len(failing)}")
    if not failing:
        return
    nets = sorted({n for _, _, path_nets in failing for n in path_nets if n in estimate and n in extracted
                   and estimate[n] > 0})
    if not nets:
        fail("the failing paths name no net with wire capacitance")
    part = [(estimate[n], extracted[n]) for n in nets]
    print(f"nets of those paths: {len(nets)}, ratio of sums {ratio(part):.3f},"
          f" median {statistics.median(b / a for a, b in part):.3f}")
    heavy = [(a, b) for a, b in part if a >= 5e-15]
    if heavy:
        print(f"  of them over 5 fF on the estimate: {len(heavy)}, ratio of sums {ratio(heavy):.3f},"
              f" median {statistics.median(b / a for a, b in heavy):.3f}")
    print("worst endpoints (extracted slack, estimated slack, ps):")
    for endpoint, slack, _ in sorted(failing, key=lambda p: p[1])[:10]:
        seen = estimate_paths.get(endpoint)
        shown = f"{seen[0]:.1f}" if seen else "not among the estimate's paths"
        print(f"  {endpoint}: {slack:.1f}, {shown}")


if __name__ == "__main__":
    main()
