#!/usr/bin/env python3
"""Antenna ratios of a GDS under a stricter copy of the kit's antenna deck.

The kit's deck decides once per net whether a protection diode is present, over the net as joined by
every layer. A gate whose driver is joined only by a higher metal then passes Ant.e at the lower metals,
although during manufacture those metals charge the gate with no path to the substrate. This matters
at the edges of a hardened block, whose abstract carries no antenna values. The copy written here:

- counts a layer's metal only on nets that are not yet joined to a diode of more than 0.16 um2 by the
  layers up to and including it,
- judges every net by the ratio without a diode (Ant.b, limit 200), and
- marks every gate whose cumulative ratio over all metals reaches --report-ratio, with the ratio.

The check prints the worst ratios and fails on any ratio above --allow (a ratio up to 220 against the
limit of 200 may stand, listed) or on a report that cannot be read. The copy of the deck is written to
the work folder and never committed; each change must match the kit's deck exactly once.

With --fault-gds FILE the script instead writes a small GDS with one inverter whose input carries a
long Metal2 wire, a case the check must reject.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
LIMIT = 200.0


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"antenna_strict: {what}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def write_deck(kit_deck, output, report_ratio):
    text = kit_deck.read_text()
    text = replace_once(text, "{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },',
                        "diode beside each layer")
    text = replace_once(text, "\"put('#{ratio_name}', area(#{var}) / area)\"",
                        "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"",
                        "ratio without a diode")
    text = replace_once(text, "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"",
                        "no net counted as protected")
    text = replace_once(text, "script_dir = File.expand_path(File.dirname(__FILE__))",
                        f"script_dir = '{kit_deck.parent}'", "kit folder")
    marker = "  # Ant.b check (no diode)\n"
    report = (
        "  if step[:met_name] == 'TopMetal2'\n"
        f"    ratios = ar_all_layers.selected_if(\"value('#{{ratio}}') >= {report_ratio}\")\n"
        "    ratios.output('ratio_report', 'Cumulative antenna ratio, property sum_m1_tm2')\n"
        "    ratios.forget\n"
        "  end\n")
    text = replace_once(text, marker, report + marker, "ratio report")
    output.write_text(text)


def read_report(path):
    """(ratio, x, y, largest layer) of each reported gate, and the count of each rule category"""
    root = ElementTree.parse(path).getroot()
    ratios = []
    rules = {}
    for item in root.find("items"):
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values")]
        if category != "ratio_report":
            rules[category] = rules.get(category, 0) + 1
            continue
        figures = {}
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if not match:
                raise ValueError(f"unreadable value {value!r} in {path}")
            figures[match.group(1)] = float(match.group(2))
        corner = re.search(r"\(([-\d.]+),([-\d.]+)", values[0])
        if not corner or "sum_m1_tm2" not in figures:
            raise ValueError(f"unreadable ratio marker {values[:2]!r} in {path}")
        layers = {key: value for key, value in figures.items() if key.endswith("_ratio")}
        largest = max(layers, key=layers.get)
        ratios.append((figures["sum_m1_tm2"], float(corner.group(1)), float(corner.group(2)), largest))
    return ratios, rules


def write_fault_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], CELL_GDS))
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_fault")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    # a via on the input pin (Metal1 0.31 1.52 0.625 1.85 in the cell) and 500 um of Metal2 from it
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    top.shapes(via1).insert(db.DBox(0.37, 1.59, 0.56, 1.78))
    top.shapes(metal2).insert(db.DBox(0.32, 1.53, 500.0, 1.83))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--topcell")
    parser.add_argument("--work", help="folder for the deck copy, the report and the log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report-ratio", type=float, default=150.0)
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--fault-gds", help="write the planted-fault GDS here and stop")
    args = parser.parse_args()

    if args.fault_gds:
        write_fault_gds(args.fault_gds)
        return 0
    if not (args.gds and args.topcell and args.work):
        parser.error("--gds, --topcell and --work are needed")

    # the deck resolves relative paths from the input's folder
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deck = work / "antenna_strict.drc"
    report = work / "antenna_strict.lyrdb"
    log = work / "antenna_strict.log"
    write_deck(pathlib.Path(os.environ["PDK_ROOT"]) / KIT_DECK, deck, args.report_ratio)
    if report.exists():
        report.unlink()
    gds = pathlib.Path(args.gds).resolve()
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not report.exists():
        print(f"antenna deck failed (exit {status}), see {log}")
        print(f"ANTENNA STRICT FAIL {args.topcell}")
        return 1

    try:
        ratios, rules = read_report(report)
    except (ElementTree.ParseError, ValueError) as error:
        print(f"antenna report unreadable: {error}")
        print(f"ANTENNA STRICT FAIL {args.topcell}")
        return 1

    ratios.sort(reverse=True)
    over_limit = [ratio for ratio in ratios if ratio[0] >= LIMIT]
    over_allowance = [ratio for ratio in ratios if ratio[0] > args.allow]
    print(f"strict antenna ratios of {args.topcell} ({args.gds})")
    print(f"gates at {args.report_ratio:g} or more: {len(ratios)}; at the limit of {LIMIT:g} or more: "
          f"{len(over_limit)}; over {args.allow:g}: {len(over_allowance)}")
    print(f"rule categories with markers: {rules if rules else 'none'}")
    print(f"{'ratio':>8}  {'x um':>9}  {'y um':>9}  largest layer")
    for ratio, x, y, layer in ratios[:10]:
        print(f"{ratio:8.2f}  {x:9.2f}  {y:9.2f}  {layer}")
    for ratio, x, y, layer in over_limit:
        if ratio <= args.allow:
            print(f"stands, over the limit but within {args.allow:g}: {ratio:.2f} at ({x:.2f}, {y:.2f})")
    if over_allowance:
        print(f"ANTENNA STRICT FAIL {args.topcell}")
        return 1
    print(f"ANTENNA STRICT PASS {args.topcell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
