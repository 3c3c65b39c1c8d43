"""usage: python3 scripts/handoff_table.py write TABLE RESULT...
       python3 scripts/handoff_table.py print TABLE SIGNOFF_REPORT
"""

import json
import os
import sys

MODES = ["func", "mbist", "capture", "shift"]
CORNERS = ["slow", "typical", "fast"]
COLUMNS = ["design", "mode", "corner", "corner_label", "setup_ns", "hold_ns"]


def write(table, results):
    rows = []
    for path in results:
        with open(path) as handle:
            rows.extend(line.rstrip("\n").split("\t") for line in handle if line.strip())
    rows.sort(key=lambda row: (MODES.index(row[1]), CORNERS.index(row[2])))
    with open(table, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")


# The read-back and sign-off read the same netlist, parasitics and libraries, so register-to-register
# paths agree to the rounding. Port paths may differ by some picoseconds: the hand-off SDC names the
# reference register of each port budget as found once, on the slow libraries with nominal parasitics,
# while sign-off finds it again at every corner on that corner's parasitics.
def show(table, report):
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    figures = None
    if os.path.exists(report):
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
    title = f"{'mode':8} {'corner':8} {'setup ns':>9} {'hold ns':>9}"
    if figures is not None:
        title += f" {'sign-off setup':>14} {'sign-off hold':>14} {'setup change':>13} {'hold change':>13}"
    print(f"{rows[0]['design'] if rows else ''} read-back timing, {table}")
    print(title)
    for row in rows:
        line = f"{row['mode']:8} {row['corner']:8} {float(row['setup_ns']):9.4f} {float(row['hold_ns']):9.4f}"
        if figures is not None:
            signoff = []
            for kind in ("setup", "hold"):
                value = figures.get(f"{kind}_slack_{row['mode']}_{row['corner_label']}_ns")
                signoff.append(None if value is None else float(value))
            for value in signoff:
                line += f" {value:14.4f}" if value is not None else f" {'-':>14}"
            for kind, value in zip(("setup_ns", "hold_ns"), signoff):
                line += f" {float(row[kind]) - value:+13.4f}" if value is not None else f" {'-':>13}"
        print(line)
    if figures is None:
        print(f"no sign-off figures beside them: {report} does not exist")


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) == 4 and sys.argv[1] == "print":
        show(sys.argv[2], sys.argv[3])
    else:
        print(__doc__)
        sys.exit(2)
