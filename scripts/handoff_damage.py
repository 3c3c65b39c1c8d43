"""usage: python3 scripts/handoff_damage.py spef|sdc|lef|swap|drop|lib|antenna|driver IN OUT

Writes a damaged copy of one hand-off view, or of a view's input, for the planted faults of the
read-back and of the views, and says what it changed.
"""

import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


# the first net in the second half of the file that connects two pins or more
def drop_net(text):
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text[: text.index("\n*D_NET")], flags=re.M))
    blocks = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, flags=re.M | re.S))
    for block in blocks[len(blocks) // 2:]:
        connections = re.search(r"^\*CONN\n(.*?)^\*(CAP|RES|END)", block.group(0), flags=re.M | re.S)
        if connections and len(re.findall(r"^\*[IP] ", connections.group(1), flags=re.M)) >= 2:
            name = names.get(block.group(1), block.group(1))
            return text[: block.start()] + text[block.end():], f"net {name} dropped"
    raise ValueError("no net with two connections")


def misspell_port(text):
    match = re.search(r"\[get_ports (\w*[a-z]\w*)\]", text)
    if match is None:
        raise ValueError("no get_ports of a single port")
    name = match.group(1)
    wrong = name[:-2] + name[-1] + name[-2]
    return text[: match.start(1)] + wrong + text[match.end(1):], f"port {name} spelt {wrong}"


# the first signal pin's first rectangle, one Metal2 track up
def move_pin(text):
    match = re.search(r"PIN (\S+)\n(?:(?!\s*END).*\n)*?\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text)
    if match is None:
        raise ValueError("no pin rectangle")
    left, bottom, right, top = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{left:g} {bottom + 0.42:g} {right:g} {top + 0.42:g}"
    start, end = match.start(2), match.end(5)
    return text[:start] + moved + text[end:], f"pin {match.group(1)} moved 0.42 um up to {moved}"


def chain_cells(text, number):
    chains = list(re.finditer(r'ScanChain "([^"]*)" \{.*?ScanCells\n(.*?)\n\s*;', text, flags=re.S))
    chain = chains[number]
    lines = chain.group(2).split("\n")
    return chain, lines


def swap_cells(text):
    chain, lines = chain_cells(text, 0)
    first, second = len(lines) // 4, len(lines) // 2
    lines[first], lines[second] = lines[second], lines[first]
    changed = text[: chain.start(2)] + "\n".join(lines) + text[chain.end(2):]
    return changed, f"cells {first} and {second} of {chain.group(1)} swapped"


def drop_cell(text):
    chain, lines = chain_cells(text, 1)
    place = len(lines) // 2
    removed = lines.pop(place).strip()
    body = text[chain.start(): chain.start(2)]
    length = int(re.search(r"ScanLength (\d+);", body).group(1))
    body = body.replace(f"ScanLength {length};", f"ScanLength {length - 1};")
    changed = text[: chain.start()] + body + "\n".join(lines) + text[chain.end(2):]
    return changed, f"cell {place} ({removed}) of {chain.group(1)} dropped, ScanLength {length - 1}"


# s_axil_wvalid's hold requirement 0.1 ns longer in every table
def lengthen_hold(text):
    pin = re.search(r'pin\("s_axil_wvalid"\) \{', text)
    if pin is None:
        raise ValueError("no pin s_axil_wvalid")
    hold = re.compile(r"timing_type : hold_rising;.*?\n      \}", flags=re.S)
    match = hold.search(text, pin.end())
    if match is None or "pin(" in text[pin.end():match.start()]:
        raise ValueError("no hold arc on s_axil_wvalid")

    def lengthen(values):
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.1:.5f}", values.group(0))

    changed = re.sub(r"values\(.*?\);", lengthen, match.group(0), flags=re.S)
    return text[: match.start()] + changed + text[match.end():], "hold of s_axil_wvalid 0.1 ns longer"


def drop_antennas(text):
    changed, count = re.subn(r"^\s*ANTENNA\w+ .*\n", "", text, flags=re.M)
    if count == 0:
        raise ValueError("no antenna values")
    return changed, f"{count} antenna lines dropped"


# a driving cell behind a semicolon on the output load's line, which the views' filter of whole lines keeps
def hide_driver(text):
    changed, count = re.subn(r"^(set_load .*)$", r"\1; set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]", text,
                             count=1, flags=re.M)
    if count == 0:
        raise ValueError("no set_load line")
    return changed, "driving cell appended to the set_load line"


DAMAGE = {"spef": drop_net, "sdc": misspell_port, "lef": move_pin, "swap": swap_cells, "drop": drop_cell,
          "lib": lengthen_hold, "antenna": drop_antennas, "driver": hide_driver}

if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in DAMAGE:
        print(__doc__)
        sys.exit(2)
    kind, source, target = sys.argv[1:]
    damaged, change = DAMAGE[kind](read(source))
    with open(target, "w") as handle:
        handle.write(damaged)
    print(f"{target}: {change}")
