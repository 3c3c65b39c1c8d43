import json
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def fail(message):
    sys.exit("clock gate enables: " + message)


def logic_cell(kind, inputs, output):
    pins = dict(zip("AB", inputs))
    parameters = {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"}
    if "B" in pins:
        parameters.update({"B_SIGNED": "0", "B_WIDTH": "1"})
    return {
        "hide_name": 1,
        "type": kind,
        "parameters": parameters,
        "attributes": {},
        "port_directions": {**{pin: "input" for pin in pins}, "Y": "output"},
        "connections": {**{pin: [bit] for pin, bit in pins.items()}, "Y": [output]},
    }


# the kit's gate latches GATE | SCE while CLK is low and passes CLK while the latch holds 1, so a register
# on its output loads at a rising edge of CLK exactly when that OR is 1 before the edge
def convert(module):
    cells = module["cells"]
    bits = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    next_bit = max(bits) + 1

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    gated = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = new_bit()
        cells["$enable$" + name] = logic_cell("$or", [pins["GATE"][0], pins["SCE"][0]], enable)
        gated[pins["GCLK"][0]] = (pins["CLK"][0], enable)
        del cells[name]

    registers = 0
    for name, cell in list(cells.items()):
        pins = cell["connections"]
        for pin, signal in pins.items():
            if pin != "CLK" and any(bit in gated for bit in signal):
                fail("a gated clock reaches %s of %s (%s)" % (pin, name, cell["type"]))
        if not any(bit in gated for bit in pins.get("CLK", [])):
            continue
        kind = cell["type"]
        if kind not in list(ENABLED) + list(ENABLED.values()):
            fail("a gated clock reaches CLK of %s (%s)" % (name, kind))
        clock, enable = gated[pins["CLK"][0]]
        if "EN" in pins:
            own = pins["EN"][0]
            if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
                inverted = new_bit()
                cells["$enable_inverted$" + name] = logic_cell("$not", [own], inverted)
                own = inverted
            both = new_bit()
            cells["$enable_both$" + name] = logic_cell("$and", [own, enable], both)
            enable = both
        else:
            cell["type"] = ENABLED[kind]
            cell["port_directions"]["EN"] = "input"
        pins["EN"] = [enable]
        pins["CLK"] = [clock]
        cell["parameters"]["EN_POLARITY"] = "1"
        registers += 1

    for name, port in module["ports"].items():
        if any(bit in gated for bit in port["bits"]):
            fail("a gated clock leaves the design at " + name)
    if gated and not registers:
        fail("the clock gates drive no register")
    return len(gated), registers


def main():
    source, target, top = sys.argv[1:]
    with open(source) as stream:
        design = json.load(stream)
    module = design["modules"][top]
    gates, registers = convert(module)
    unknown = sorted({cell["type"] for cell in module["cells"].values() if not cell["type"].startswith("$")})
    if unknown:
        fail("cells without a model: " + " ".join(unknown))
    design["modules"] = {top: module}
    with open(target, "w") as stream:
        json.dump(design, stream)
    print("%s: %d clock gates, now the enables of %d registers" % (top, gates, registers))


main()
