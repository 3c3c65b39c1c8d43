# usage: python3 scripts/handoff_chains.py lane|top HANDOFF_DIR WORK_DIR [--stil FILE]
# environment: NETLIST_SIMULATOR, the simulator command for netlists with the kit's cell models, CELL_LEFS,
# whose pin directions give each cell's outputs, and optionally BENCH_LISTS, the folder of the benches' file lists

import argparse
import os
import re
import subprocess
import sys

LANE = "ornel_lane"
TOP = "ornel_pf"
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


# one flat module, with each instance's connections by bit
class Netlist:
    def __init__(self, path, directions):
        self.name = None
        self.inputs = set()
        self.outputs = set()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?<!\S)//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("name", escaped))
            elif word is not None:
                tokens.append(("name", word))
            elif number is not None:
                tokens.append(("number", number))
            else:
                tokens.append(("mark", mark))
        self.parse(tokens, directions)

    def parse(self, tokens, directions):
        statement = []
        for token in tokens:
            if token == ("mark", ";"):
                self.statement(statement, directions)
                statement = []
            else:
                statement.append(token)
        if [word for kind, word in statement if kind == "name"] not in ([], ["endmodule"]):
            raise ValueError("the netlist ends inside a statement")

    def statement(self, tokens, directions):
        if not tokens:
            return
        head = tokens[0][1]
        if head == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                return
            head = tokens[0][1]
        if head == "module":
            if self.name is not None:
                raise ValueError(f"a second module {tokens[1][1]} in a flat netlist")
            self.name = tokens[1][1]
        elif head in ("input", "output"):
            bits = None
            position = 1
            if tokens[1] == ("mark", "["):
                high, low = int(tokens[2][1]), int(tokens[4][1])
                bits = range(min(low, high), max(low, high) + 1)
                position = 6
            ports = self.inputs if head == "input" else self.outputs
            for kind, word in tokens[position:]:
                if kind == "name":
                    ports.update([word] if bits is None else [f"{word}[{bit}]" for bit in bits])
        elif head in ("wire", "assign", "inout", "supply0", "supply1"):
            if head == "assign":
                raise ValueError("an assign statement, which this trace does not follow")
        else:
            self.instance(tokens, directions)

    def instance(self, tokens, directions):
        master, name = tokens[0][1], tokens[1][1]
        if tokens[2] != ("mark", "("):
            raise ValueError(f"instance {name}: no pin list")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] != ("mark", ")"):
            if tokens[position] == ("mark", ","):
                position += 1
                continue
            if tokens[position] != ("mark", ".") or tokens[position + 2] != ("mark", "("):
                raise ValueError(f"instance {name}: unexpected {tokens[position][1]}")
            pin = tokens[position + 1][1]
            position, nets = self.expression(tokens, position + 3)
            if tokens[position] != ("mark", ")"):
                raise ValueError(f"instance {name} pin {pin}: unexpected {tokens[position][1]}")
            position += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        self.masters[name] = master
        self.pins[name] = pins
        outputs = directions.get(master)
        if outputs is None:
            raise ValueError(f"no LEF gives the pins of {master}")
        for pin, net in pins.items():
            if pin in outputs and net is not None:
                self.drivers[net] = (name, pin)

    # nets of a connection, most significant bit first, None for an open or constant bit
    def expression(self, tokens, position):
        if tokens[position] == ("mark", ")"):
            return position, [None]
        if tokens[position] == ("mark", "{"):
            nets = []
            position += 1
            while tokens[position] != ("mark", "}"):
                if tokens[position] == ("mark", ","):
                    position += 1
                    continue
                position, bits = self.expression(tokens, position)
                nets.extend(bits)
            return position + 1, nets
        kind, word = tokens[position]
        if kind == "number":
            return position + 1, [None]
        if tokens[position + 1] == ("mark", "["):
            return position + 4, [f"{word}[{tokens[position + 2][1]}]"]
        return position + 1, [word]


def read_output_pins(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


# 0 or 1 across a cell that a scan link may pass, None for any other cell
def link_inversion(master, pin):
    if pin == "X" and (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
        return 0
    if pin == "Y" and master.startswith("sg13g2_inv_"):
        return 1
    return None


# part of a chain: where it starts, its cells with the inversion of the link into each, and the inversion of
# the link after the last cell
class Segment:
    def __init__(self, start, cells, last):
        self.start = start
        self.cells = cells
        self.last = last

    def then(self, later):
        cells = list(self.cells)
        last = self.last
        for cell, inverted in later.cells:
            cells.append((cell, inverted ^ last))
            last = 0
        return Segment(self.start, cells, last ^ later.last)


# Traced back from NET through scan inputs, buffers, delay cells and inverters to an input port or a block's
# output pin. A link from Q_N counts as one inversion more.
def trace(netlist, net, prefix=""):
    cells = []
    parity = 0
    last = None
    seen = set()
    while True:
        if net in netlist.inputs:
            start = ("port", net)
            break
        if net not in netlist.drivers:
            raise ValueError(f"{netlist.name}: net {net} has no driver")
        name, pin = netlist.drivers[net]
        master = netlist.masters[name]
        pins = netlist.pins[name]
        if "SCD" in pins and pin in ("Q", "Q_N"):
            if name in seen:
                raise ValueError(f"{netlist.name}: the chain loops at {name}")
            seen.add(name)
            parity ^= pin == "Q_N"
            if last is None:
                last = parity
            else:
                cells[0] = (cells[0][0], parity)
            cells.insert(0, (prefix + name, None))
            parity = 0
            net = pins["SCD"]
        elif link_inversion(master, pin) is not None:
            parity ^= link_inversion(master, pin)
            net = pins["A"]
        elif not master.startswith("sg13g2_"):
            start = ("block", name, pin)
            break
        else:
            raise ValueError(f"{netlist.name}: the chain passes {name} ({master}) at {pin}")
    if cells:
        cells[0] = (cells[0][0], parity)
    else:
        last = parity
    return Segment(start, cells, last)


# from a top input port to NET, with each lane chain on the way traced in the lane netlist
def top_segment(top, lane, net):
    segment = trace(top, net)
    if segment.start[0] != "block":
        return segment
    block, pin = segment.start[1], segment.start[2]
    if top.masters[block] != LANE:
        raise ValueError(f"the chain starts at {block}/{pin} of {top.masters[block]}")
    inside = trace(lane, pin, prefix=block + "/")
    if inside.start[0] != "port":
        raise ValueError(f"lane chain to {pin} starts at {inside.start}")
    before = top_segment(top, lane, top.pins[block][inside.start[1]])
    return before.then(inside).then(segment)


# chains by scan output
def read_stil(path):
    with open(path) as handle:
        text = handle.read()
    chains = {}
    for name, body in re.findall(r'ScanChain\s+"([^"]*)"\s*\{(.*?)\}', text, flags=re.S):
        fields = {}
        for key in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
            match = re.search(key + r'\s+"?([^";]*)"?\s*;', body)
            if match is None:
                raise ValueError(f"{path}: chain {name} has no {key}")
            fields[key] = match.group(1).strip()
        match = re.search(r"ScanCells(.*?);", body, flags=re.S)
        cells = [(cell, int(mark == "!")) for mark, cell in re.findall(r'(!?)\s*"([^"]*)"', match.group(1) if match else "")]
        if fields["ScanOut"] in chains:
            raise ValueError(f"{path}: two chains end at {fields['ScanOut']}")
        chains[fields["ScanOut"]] = {
            "name": name,
            "in": fields["ScanIn"],
            "length": int(fields["ScanLength"]),
            "inversion": int(fields["ScanInversion"]),
            "cells": cells,
        }
    return chains


# differences between the STIL and the traced chains, four a chain at most
def compare(stil, traced, outputs):
    problems = []
    for port in sorted(set(stil) - set(outputs), key=port_index):
        problems.append(f"the STIL has a chain to {port}, which is no scan output")
    for port in sorted(outputs, key=port_index):
        segment = traced[port]
        if port not in stil:
            problems.append(f"the STIL has no chain to {port}")
            continue
        chain = stil[port]
        cells = [(plain(cell), inverted) for cell, inverted in segment.cells]
        inversion = segment.last
        for cell, inverted in cells:
            inversion ^= inverted
        start = plain(segment.start[1])
        found = []
        if chain["in"] != start:
            found.append(f"scan input {chain['in']}, the netlist {start}")
        if chain["length"] != len(chain["cells"]):
            found.append(f"ScanLength {chain['length']} with {len(chain['cells'])} cells listed")
        if len(chain["cells"]) != len(cells):
            found.append(f"{len(chain['cells'])} cells, the netlist {len(cells)}")
        for index, (listed, actual) in enumerate(zip(chain["cells"], cells)):
            if listed != actual:
                found.append(f"cell {index} is {mark(listed)}, the netlist has {mark(actual)}")
                if len(found) >= 4:
                    break
        if chain["inversion"] != inversion:
            found.append(f"ScanInversion {chain['inversion']}, the netlist {inversion}")
        problems.extend(f"chain {chain['name']} to {port}: {line}" for line in found)
    return problems


def plain(name):
    return name.replace("\\", "")


def mark(cell):
    return ("! " if cell[1] else "") + cell[0]


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return (name.split("[")[0], int(match.group(1)) if match else -1)


def scan_outputs(netlist):
    return sorted((port for port in netlist.outputs if port.startswith("scan_out[")), key=port_index)


# every chain shifted on the simulator with the ports and length that the STIL gives
def bench(level, stil, netlists, work):
    table = os.path.join(work, f"{level}_chains.txt")
    with open(table, "w") as handle:
        for port in sorted(stil, key=port_index):
            chain = stil[port]
            handle.write(f"{port_index(chain['in'])[1]} {port_index(port)[1]} {chain['length']}\n")
    bench_name = "ornel_lane_scan_tb.f" if level == LANE else "ornel_pf_scan_tb.f"
    files = os.path.join(os.environ.get("BENCH_LISTS", "tests/gate"), bench_name)
    log = os.path.join(work, f"{level}_shift.log")
    command = os.environ["NETLIST_SIMULATOR"].split() + ["-f", files] + netlists + [f"+chains={table}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    verdict = f"no verdict in {log}"
    failed = []
    with open(log) as handle:
        for line in handle:
            if re.search(r"SCAN (SHIFT|FLUSH) (PASS|FAIL)", line):
                verdict = line.strip()
            elif line.startswith("FAIL chain"):
                failed.append(line.strip())
    for line in failed[:8]:
        print(f"  {line}")
    return verdict, status == 0 and "PASS" in verdict and not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("lane", "top"))
    parser.add_argument("handoff")
    parser.add_argument("work")
    parser.add_argument("--stil")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    lane_dir = os.path.join(arguments.handoff, LANE)
    top_dir = os.path.join(arguments.handoff, TOP)
    lefs = os.environ["CELL_LEFS"].split() + [os.path.join(lane_dir, LANE + ".lef")]
    directions = read_output_pins(lefs)
    lane = Netlist(os.path.join(lane_dir, LANE + ".v"), directions)
    netlists = [os.path.join(lane_dir, LANE + ".v")]
    if arguments.level == "lane":
        level, design = LANE, lane
    else:
        level, design = TOP, Netlist(os.path.join(top_dir, TOP + ".v"), directions)
        netlists.append(os.path.join(top_dir, TOP + ".v"))
    stil_path = arguments.stil or os.path.join(arguments.handoff, level, level + ".stil")
    stil = read_stil(stil_path)

    # order and inversions from the netlist text
    outputs = scan_outputs(design)
    traced = {}
    try:
        for port in outputs:
            traced[port] = trace(lane, port) if design is lane else top_segment(design, lane, port)
    except ValueError as error:
        print(f"CHAIN ORDER FAIL: {level}, {error}")
        print(f"CHAIN READBACK FAIL: {level}")
        return 1
    problems = compare(stil, traced, outputs)
    cells = sum(len(segment.cells) for segment in traced.values())
    print(f"{level}: {len(outputs)} chains with {cells} cells traced in the netlist, {len(stil)} in {stil_path}")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  and {len(problems) - 40} more")
    order_passed = not problems
    print(f"CHAIN ORDER {'PASS' if order_passed else 'FAIL'}: {level}, {len(problems)} differences listed")

    verdict, bench_passed = bench(level, stil, netlists, arguments.work)
    print(f"CHAIN SHIFT {'PASS' if bench_passed else 'FAIL'}: {verdict}")

    if order_passed and bench_passed:
        print(f"CHAIN READBACK PASS: {level}")
        return 0
    print(f"CHAIN READBACK FAIL: {level}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
