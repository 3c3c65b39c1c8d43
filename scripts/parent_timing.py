"""usage: python3 scripts/parent_timing.py TOLERANCE PATHLESS REPORT CORNER BLOCK PARENT [CORNER BLOCK PARENT ...]

Compares the slack of every port in the tables of scripts/parent_timing.tcl: the parent timed with the
top's Liberty view against the top's flat timing, corner by corner. PATHLESS names the ports through
which the netlist times no path, separated by spaces. REPORT gets the comparison. Fails on a difference
over TOLERANCE (ns), on a line that does not parse, on a port missing from a table, on a port with a
path in one timing only, and on a path through a port of PATHLESS or none through any other.
"""

import math
import sys

CHECKS = ["setup", "setup", "hold", "hold"]
EDGES = ["rise", "fall", "rise", "fall"]


def read_table(path, problems, directions):
    ports = {}
    try:
        handle = open(path)
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return ports
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference" and len(fields) == 4:
                continue
            try:
                if fields[0] != "port" or len(fields) != 7 or fields[2] not in ("in", "out"):
                    raise ValueError
                values = [None if value == "INF" else float(value) for value in fields[3:]]
                if any(value is not None and not math.isfinite(value) for value in values):
                    raise ValueError
                ports[fields[1]] = values
                directions[fields[1]] = fields[2]
            except ValueError:
                problems.append(f"{path} line {number} does not parse: {line.strip()}")
    if not ports:
        problems.append(f"no ports in {path}")
    return ports


def worst(values, check):
    found = [value for value, kind in zip(values, CHECKS) if kind == check and value is not None]
    return min(found) if found else None


# the least flat slack and the largest difference among the s_axil_* inputs and outputs, and each other
# port, at each corner and check (ns)
def summary(rows, directions):
    lines = [f"{'corner':6} {'path':44} {'check':5} {'model':>7} {'flat':>7} {'diff':>7}"]
    for corner in dict.fromkeys(row[0] for row in rows):
        for check in ("setup", "hold"):
            chosen = [row for row in rows if row[0] == corner and row[2] == check]
            for label, direction in (("s_axil_* inputs", "in"), ("s_axil_* outputs", "out")):
                group = [row for row in chosen if row[1].startswith("s_axil_") and directions[row[1]] == direction]
                if not group:
                    continue
                least = min(group, key=lambda row: row[4])
                largest = max(group, key=lambda row: abs(row[3] - row[4]))
                for kind, row in (("least slack", least), ("largest difference", largest)):
                    path = f"{label}, {kind} ({row[1]})"
                    lines.append(f"{corner:6} {path:44} {check:5} {row[3]:7.3f} {row[4]:7.3f} {row[3] - row[4]:+7.3f}")
            for row in chosen:
                if not row[1].startswith("s_axil_"):
                    lines.append(f"{corner:6} {row[1]:44} {check:5} {row[3]:7.3f} {row[4]:7.3f} {row[3] - row[4]:+7.3f}")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 7 or (len(sys.argv) - 4) % 3:
        raise SystemExit(__doc__)
    tolerance = float(sys.argv[1])
    pathless = set(sys.argv[2].split())
    report = sys.argv[3]
    problems = []
    lines = [f"{'corner':6} {'port':22} {'check':5} {'model':>8} {'flat':>8} {'diff':>7}"]
    rows = []
    directions = {}
    largest = (0.0, "")
    compared = 0
    for index in range(4, len(sys.argv), 3):
        corner, block_path, parent_path = sys.argv[index:index + 3]
        block = read_table(block_path, problems, directions)
        parent = read_table(parent_path, problems, directions)
        if set(block) != set(parent):
            problems.append(f"{corner}: ports in one table only: {sorted(set(block) ^ set(parent))[:5]}")
        if not any(name.startswith("s_axil_") for name in block):
            problems.append(f"{corner}: no s_axil_* port in {block_path}")
        for name in sorted(set(block) & set(parent)):
            flat, model = block[name], parent[name]
            timed = [value is not None for value in flat]
            if timed != [value is not None for value in model]:
                problems.append(f"{corner} {name}: a path in one timing only (flat {flat}, model {model})")
                continue
            if name in pathless:
                if any(timed):
                    problems.append(f"{corner} {name}: listed as pathless, but paths are timed")
                continue
            if not all(timed):
                problems.append(f"{corner} {name}: no path at some edge or check")
                continue
            for check, edge, flat_value, model_value in zip(CHECKS, EDGES, flat, model):
                difference = model_value - flat_value
                compared += 1
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {check} {edge} at the {corner} corner")
                if abs(difference) > tolerance:
                    problems.append(f"{corner} {name} {check} {edge}: model {model_value:.3f}, flat "
                                    f"{flat_value:.3f}, difference {difference:+.3f} ns")
            for check in ("setup", "hold"):
                flat_worst, model_worst = worst(flat, check), worst(model, check)
                rows.append((corner, name, check, model_worst, flat_worst))
                lines.append(f"{corner:6} {name:22} {check:5} {model_worst:8.3f} {flat_worst:8.3f} "
                             f"{model_worst - flat_worst:+7.3f}")
    if compared == 0:
        problems.append("no slack compared")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary(rows, directions))
    for problem in problems:
        print(f"PARENT TIMING FAIL: {problem}")
    if problems:
        print(f"PARENT TIMING FAIL: {len(problems)} problems, comparison in {report}")
        sys.exit(1)
    print(f"PARENT TIMING PASS: {compared} slacks within {tolerance:.3f} ns of the flat timing, the largest "
          f"difference {largest[0]:+.3f} ns ({largest[1]}), comparison in {report}")


if __name__ == "__main__":
    main()
