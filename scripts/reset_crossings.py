import argparse
import json
import re
import sys
from collections import defaultdict, deque

RESET_PINS = ("rst_core_n", "rst_vid_n", "rst_axil_n")
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
MACRO_CLOCKS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
CLOCK_GATE = "sg13g2_slgcp_1"
CLOCK_MUX = "sg13g2_mux2_2"
CLOCK_BUFFER = "sg13g2_buf_4"

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
WHOLE = {
    "$neg", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lut", "$sop", "$bweqx",
}
IGNORED = {"$check", "$print", "$assert", "$assume", "$cover", "$live", "$fair", "$scopeinfo"}
SHOWN = 40

# asynchronous controls and next-state pins of each register type
ASYNC = {
    "$dff": (), "$dffe": (), "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$adff": ("ARST",), "$adffe": ("ARST",), "$aldff": ("ALOAD", "AD"), "$aldffe": ("ALOAD", "AD"),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
NEXT = ("D", "EN", "SRST")


class CheckError(Exception):
    pass


def expand(text):
    match = re.search(r"\{([^{}]*)\}", text)
    if not match:
        return [text]
    return [whole for choice in match.group(1).split(",")
            for whole in expand(text[:match.start()] + choice + text[match.end():])]


def glob_pattern(text):
    # only * and ? are wild, so that brackets of generate blocks and buses match themselves
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + r"\Z")


def ranges(indices):
    indices = sorted(set(indices))
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join("%d" % low if low == high else "%d:%d" % (high, low) for low, high in reversed(runs))


class Design:
    def __init__(self, module, pins):
        self.module = module
        self.cells = module["cells"]
        self.forward = defaultdict(list)
        self.backward = defaultdict(list)
        self.virtual = 0
        self.register_of = {}
        self.storage = []
        self.names = defaultdict(list)
        self.ports = {}
        self.driver = {}

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = int(net.get("offset", 0))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, offset + index))
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.ports.setdefault(bit, name)
        for pin in pins:
            if pin not in module["ports"] or module["ports"][pin]["direction"] != "input":
                raise CheckError("the top has no input %s" % pin)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port, index)
        for name, cell in self.cells.items():
            self.add_cell(name, cell)

    def edge(self, source, target):
        if isinstance(source, int) and isinstance(target, int):
            self.forward[source].append(target)
            self.backward[target].append(source)

    def whole(self, inputs, outputs):
        self.virtual -= 1
        node = self.virtual
        for bit in inputs:
            if isinstance(bit, int):
                self.forward[bit].append(node)
                self.backward[node].append(bit)
        for bit in outputs:
            if isinstance(bit, int):
                self.forward[node].append(bit)
                self.backward[bit].append(node)

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell.get("parameters", {})
        if kind in IGNORED:
            return
        if kind in BITWISE:
            self.add_bitwise(kind, pins, parameters)
        elif kind == "$pmux":
            width = len(pins["Y"])
            for index, bit in enumerate(pins["Y"]):
                sources = [pins["A"][index]] + pins["B"][index::width] + pins["S"]
                self.whole(sources, [bit])
        elif kind == "$bmux":
            width = len(pins["Y"])
            for index, bit in enumerate(pins["Y"]):
                self.whole(pins["A"][index::width] + pins["S"], [bit])
        elif kind == "$demux":
            width = len(pins["A"])
            for index, bit in enumerate(pins["Y"]):
                self.whole([pins["A"][index % width]] + pins["S"], [bit])
        elif kind in WHOLE:
            inputs = [bit for port, bits in pins.items() if port != "Y" for bit in bits]
            self.whole(inputs, pins["Y"])
        elif kind in ASYNC:
            self.add_register(name, kind, pins)
        elif kind == "$mem_v2":
            self.add_memory(name, pins, parameters)
        elif kind == MACRO:
            inputs = sorted(port for port in pins
                            if port not in MACRO_CLOCKS and cell["port_directions"][port] == "input")
            clocks = [pins[port][0] for port in sorted(MACRO_CLOCKS)]
            self.storage.append({"name": name, "kind": "macro", "cell": name, "clocks": clocks,
                                 "next": {port: pins[port] for port in inputs}, "async": [], "bits": None})
        elif kind == CLOCK_GATE:
            self.whole(pins["GATE"] + pins["SCE"] + pins["CLK"], pins["GCLK"])
        elif kind == CLOCK_MUX:
            select = pins["S"][0]
            chosen = {"0": pins["A0"], "1": pins["A1"]}.get(select, pins["A0"] + pins["A1"] + pins["S"])
            self.whole(chosen, pins["X"])
        elif kind == CLOCK_BUFFER:
            self.whole(pins["A"], pins["X"])
        else:
            raise CheckError("no model for cell %s of type %s" % (name, kind))

    def add_bitwise(self, kind, pins, parameters):
        def extended(port, index):
            bits = pins[port]
            if index < len(bits):
                return bits[index]
            if bits and int(parameters.get(port + "_SIGNED", "0"), 2):
                return bits[-1]
            return None

        for index, bit in enumerate(pins["Y"]):
            sources = [extended(port, index) for port in ("A", "B") if port in pins]
            if kind == "$mux":
                sources += pins["S"]
            elif kind == "$bwmux":
                sources.append(pins["S"][index])
            for source in sources:
                self.edge(source, bit)

    def add_register(self, name, kind, pins):
        label = name[len("$driver$"):] if name.startswith("$driver$") else name
        width = len(pins["Q"])
        for index, bit in enumerate(pins["Q"]):
            if not isinstance(bit, int):
                continue
            controls = []
            for port in ASYNC[kind]:
                controls.append(pins[port][index] if port in ("AD", "SET", "CLR") else pins[port][0])
            for control in controls:
                self.edge(control, bit)
            self.register_of[bit] = label
        indices = self.indices(label, pins["Q"])
        self.storage.append({
            "name": label, "kind": "register", "cell": name, "clocks": pins["CLK"],
            "next": {port: pins[port] for port in NEXT if port in pins},
            "async": [[pins[port][index] if port in ("AD", "SET", "CLR") else pins[port][0]
                       for port in ASYNC[kind]] for index in range(width)],
            "bits": indices,
        })

    def indices(self, label, bits):
        found = []
        for bit in bits:
            match = [index for name, index in self.names.get(bit, []) if name == label]
            if not match:
                return list(range(len(bits)))
            found.append(match[0])
        return found

    def add_memory(self, name, pins, parameters):
        label = parameters.get("MEMID", name).lstrip("\\")
        ports = int(parameters["RD_PORTS"], 2)
        width = int(parameters["WIDTH"], 2)
        abits = int(parameters["ABITS"], 2)
        clocked = parameters["RD_CLK_ENABLE"][::-1]
        for port in range(ports):
            data = pins["RD_DATA"][port * width:(port + 1) * width]
            address = pins["RD_ADDR"][port * abits:(port + 1) * abits]
            enable = pins["RD_EN"][port:port + 1]
            if clocked[port] == "1":
                reset = pins["RD_ARST"][port:port + 1]
                for bit in data:
                    for control in reset:
                        self.edge(control, bit)
                    if isinstance(bit, int):
                        self.register_of[bit] = label + " read"
                self.storage.append({
                    "name": label + " read", "kind": "memory read", "cell": name,
                    "clocks": pins["RD_CLK"][port:port + 1],
                    "next": {"RD_ADDR": address, "RD_EN": enable, "RD_SRST": pins["RD_SRST"][port:port + 1]},
                    "async": [reset] * width, "bits": None,
                })
            else:
                self.whole(address + enable, data)
        self.storage.append({
            "name": label, "kind": "memory", "cell": name, "clocks": pins["WR_CLK"],
            "next": {"WR_EN": pins["WR_EN"], "WR_ADDR": pins["WR_ADDR"], "WR_DATA": pins["WR_DATA"]},
            "async": [], "bits": None,
        })

    def reach(self, pin):
        start = self.module["ports"][pin]["bits"][0]
        seen = {start}
        queue = deque([start])
        while queue:
            node = queue.popleft()
            for target in self.forward.get(node, ()):
                if target not in seen:
                    seen.add(target)
                    queue.append(target)
        return seen

    def clock(self, bit):
        # walk back through the kit's clock cells: gate enables and non-constant selects act on the next state
        roots, controls, seen = set(), [], set()
        queue = deque([bit])
        while queue:
            bit = queue.popleft()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.ports:
                roots.add(self.ports[bit])
                continue
            if bit not in self.driver:
                roots.add(self.name(bit))
                continue
            name = self.driver[bit][0]
            cell = self.cells[name]
            pins = cell["connections"]
            if cell["type"] == CLOCK_BUFFER:
                queue.append(pins["A"][0])
            elif cell["type"] == CLOCK_GATE:
                controls.append(("clock gate " + name.rsplit(".u_cell", 1)[0], pins["GATE"] + pins["SCE"]))
                queue.append(pins["CLK"][0])
            elif cell["type"] == CLOCK_MUX:
                select = pins["S"][0]
                if select in ("0", "1"):
                    queue.append(pins["A" + select][0])
                else:
                    controls.append(("clock select " + name.rsplit(".u_cell", 1)[0], pins["S"]))
                    queue.extend([pins["A0"][0], pins["A1"][0]])
            else:
                roots.add(self.register_of.get(bit) or self.name(bit))
        return sorted(roots), controls

    def name(self, bit, scope=""):
        if not isinstance(bit, int):
            return "constant %s" % bit
        names = self.names.get(bit)
        if not names:
            return "net %d" % bit

        def score(entry):
            parent = entry[0].rsplit(".", 1)[0] + "." if "." in entry[0] else ""
            return (not scope.startswith(parent), -len(parent), len(entry[0]), entry[0])

        name, index = min(names, key=score)
        return "%s[%d]" % (name, index) if self.is_bus(name) else name

    def is_bus(self, name):
        net = self.module["netnames"].get(name)
        return net is not None and len(net["bits"]) > 1

    def sources(self, bits, reached):
        found = set()
        seen = set()
        queue = deque(bit for bit in bits if bit in reached)
        while queue:
            node = queue.popleft()
            if node in seen:
                continue
            seen.add(node)
            if isinstance(node, int) and node in self.register_of:
                found.add(self.register_of[node])
                continue
            if isinstance(node, int) and node in self.ports and node not in self.driver:
                found.add(self.ports[node])
                continue
            for source in self.backward.get(node, ()):
                if source in reached:
                    queue.append(source)
        return sorted(found)


def read_accepted(path, pins):
    entries = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise CheckError("%s:%d: want PIN REGISTER-GLOB REASON, got '%s'" % (path, number, text))
            pin, pattern, reason = fields
            if pin not in pins:
                raise CheckError("%s:%d: %s is not a reset pin of the top" % (path, number, pin))
            if "{" in pattern.replace("{", "", 1) or pattern.count("{") != pattern.count("}"):
                raise CheckError("%s:%d: one {a,b} group at most in '%s'" % (path, number, pattern))
            for choice in expand(pattern):
                entries.append({"line": number, "pin": pin, "glob": choice, "pattern": glob_pattern(choice),
                                "reason": reason, "hits": 0})
    if not entries:
        raise CheckError("%s lists no crossing" % path)
    return entries


def analyse(design, pins):
    reached = {pin: design.reach(pin) for pin in pins}
    for pin in pins:
        touched = [bit for item in design.storage for bits in list(item["next"].values()) + item["async"]
                   for bit in bits if bit in reached[pin]]
        if not touched:
            raise CheckError("%s reaches no register, so the reset network was not read" % pin)

    flags = []
    for item in design.storage:
        clocks, controls = [], []
        for bit in item["clocks"]:
            roots, gates = design.clock(bit)
            clocks += [root for root in roots if root not in clocks]
            controls += [gate for gate in gates if gate not in controls]
        control_bits = [bit for _, bits in controls for bit in bits]
        next_bits = [bit for bits in item["next"].values() for bit in bits] + control_bits
        async_bits = sorted({bit for bits in item["async"] for bit in bits if isinstance(bit, int)})
        scope = item["name"].rsplit(".", 1)[0] + "." if "." in item["name"] else ""

        for pin in pins:
            hit = reached[pin]
            if item["kind"] == "register":
                flagged = []
                for position, index in enumerate(item["bits"]):
                    own = [item["next"]["D"][position]] + item["next"].get("EN", []) + item["next"].get("SRST", [])
                    if any(bit in hit for bit in own + control_bits) \
                       and not any(bit in hit for bit in item["async"][position]):
                        flagged.append(index)
                if not flagged:
                    continue
                shown = item["name"] + ("[%s]" % ranges(flagged) if len(item["bits"]) > 1 else "")
            else:
                if any(bit in hit for bit in async_bits) or not any(bit in hit for bit in next_bits):
                    continue
                shown = item["name"]
            gates = [label for label, bits in controls if any(bit in hit for bit in bits)]
            inputs = [port for port, bits in item["next"].items() if any(bit in hit for bit in bits)]
            clears = sorted({design.name(bit, scope) for bit in async_bits})
            clear_pins = [other for other in pins if any(bit in reached[other] for bit in async_bits)]
            clear = "%s (%s)" % (", ".join(clears), ", ".join(clear_pins) or "no reset pin") if clears else "none"
            flags.append({
                "pin": pin, "register": item["name"], "shown": shown, "kind": item["kind"],
                "clock": "|".join(clocks), "gates": gates, "clear": clear, "inputs": ", ".join(inputs),
                "sources": design.sources(next_bits, hit),
                "source": design.cells[item["cell"]].get("attributes", {}).get("src", "").split(":")[0],
            })
    return flags


def main():
    parser = argparse.ArgumentParser(description="reset-domain crossings of an elaborated design")
    parser.add_argument("design")
    parser.add_argument("--top", default="ornel_pf")
    parser.add_argument("--accepted", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--flags")
    parser.add_argument("--baseline", help="flags of the unedited sources, for a planted fault")
    parser.add_argument("--planted", help="source file that holds the planted fault")
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as stream:
            modules = json.load(stream)["modules"]
        if arguments.top not in modules:
            raise CheckError("%s holds no module %s" % (arguments.design, arguments.top))
        design = Design(modules[arguments.top], RESET_PINS)
        accepted = read_accepted(arguments.accepted, RESET_PINS)
        flags = analyse(design, RESET_PINS)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("reset crossings: cannot run: %s" % error, file=sys.stderr)
        return 2

    registers = sum(1 for item in design.storage if item["kind"] == "register")
    register_bits = sum(len(item["bits"]) for item in design.storage if item["kind"] == "register")
    if not registers or not flags:
        print("reset crossings: cannot run: %d registers and %d crossings found, so the design was not read"
              % (registers, len(flags)), file=sys.stderr)
        return 2

    for flag in flags:
        matches = [entry for entry in accepted
                   if entry["pin"] == flag["pin"] and entry["pattern"].match(flag["register"])]
        for entry in matches:
            entry["hits"] += 1
        flag["entry"] = matches[0]["line"] if matches else None
    unlisted = sorted((flag for flag in flags if flag["entry"] is None),
                      key=lambda flag: (flag["pin"], flag["register"]))
    stale = [entry for entry in accepted if not entry["hits"]]

    lines = ["reset crossings of %s with test_mode and scan_en at 0, from %s" % (arguments.top, arguments.design),
             "%d registers (%d bits), %d memories, %d macros" % (
                 registers, register_bits, sum(1 for item in design.storage if item["kind"] == "memory"),
                 sum(1 for item in design.storage if item["kind"] == "macro")),
             "accepted list %s, %d globs" % (arguments.accepted, len(accepted)), ""]
    summary = ["%-11s %9s %9s %9s" % ("pin", "crossings", "accepted", "unlisted")]
    for pin in RESET_PINS:
        own = [flag for flag in flags if flag["pin"] == pin]
        summary.append("%-11s %9d %9d %9d" % (pin, len(own), sum(1 for flag in own if flag["entry"]),
                                              sum(1 for flag in own if not flag["entry"])))
    lines += summary + [""]
    for flag in sorted(flags, key=lambda flag: (flag["entry"] is not None, flag["pin"], flag["register"])):
        status = "accepted by line %d" % flag["entry"] if flag["entry"] else "UNLISTED"
        lines.append("%s  %s  %s" % (flag["pin"], flag["shown"], status))
        lines.append("    %-8s %s" % ("kind", flag["kind"]))
        lines.append("    %-8s %s" % ("inputs", flag["inputs"] or "(clock control only)"))
        lines.append("    %-8s %s" % ("clock", flag["clock"] + "".join(", " + gate for gate in flag["gates"])))
        lines.append("    %-8s %s" % ("clear", flag["clear"]))
        lines.append("    %-8s %s" % ("from", ", ".join(flag["sources"])))
    lines.append("")
    for entry in stale:
        lines.append("STALE line %d: %s %s matches no crossing" % (entry["line"], entry["pin"], entry["glob"]))
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if arguments.flags:
        with open(arguments.flags, "w") as stream:
            json.dump(flags, stream, indent=1)

    print("\n".join(summary))
    if arguments.planted:
        with open(arguments.baseline) as stream:
            known = {(flag["pin"], flag["shown"]) for flag in json.load(stream)}
        planted = [flag for flag in unlisted if (flag["pin"], flag["shown"]) not in known
                   and flag["source"] == arguments.planted]
        if not planted:
            print("reset crossings: the planted fault in %s made no new unlisted crossing" % arguments.planted)
            return 1
        for flag in planted:
            print("reset crossings: planted fault caught: %s %s" % (flag["pin"], flag["shown"]))
        return 0

    for flag in unlisted[:SHOWN]:
        print("reset crossings: unlisted %s %s, from %s" % (flag["pin"], flag["shown"], ", ".join(flag["sources"][:4])
                                                            + (", ..." if len(flag["sources"]) > 4 else "")))
    if len(unlisted) > SHOWN:
        print("reset crossings: %d more unlisted crossings in the report" % (len(unlisted) - SHOWN))
    for entry in stale:
        print("reset crossings: stale entry at %s:%d (%s %s)" % (arguments.accepted, entry["line"], entry["pin"],
                                                                 entry["glob"]))
    if unlisted or stale:
        print("reset crossings: FAIL, %d unlisted crossings and %d stale entries, see %s"
              % (len(unlisted), len(stale), arguments.report))
        return 1
    print("reset crossings: PASS, %d crossings, all accepted" % len(flags))
    return 0


sys.exit(main())
