"""usage: python3 scripts/forwarded_clock.py MODEL FIGURES CLOCK_MODEL OUTPUT

Gives the top's timing model of one corner its forwarded clock. MODEL is the model writer's view,
FIGURES the s_axil_* figures against the clk_axil pin that scripts/forwarded_clock.tcl measured in the
same session, and CLOCK_MODEL the view written there with the divided clock as data. OUTPUT gets MODEL
with the clk_core to clk_axil arcs of CLOCK_MODEL on its clk_axil pin, and every s_axil_* arc referred
to clk_axil: each table keeps the shape of its row at zero clk_core transition and takes the figure's
value at the figure's condition.
"""

import re
import sys

HEADER = re.compile(r'(\w+)\(("?)([^")]*)\2\)\s*\{')
KINDS = {"setup_rising": "setup", "hold_rising": "hold"}


def fail(message):
    raise SystemExit(f"FORWARDED CLOCK FAIL: {message}")


def closing(text, start):
    """index just after the brace that closes the one at start"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def groups(text, kind):
    """(name, start, end, body) of every group of one kind, at any depth"""
    found = []
    for match in HEADER.finditer(text):
        if match.group(1) == kind:
            end = closing(text, match.end() - 1)
            found.append((match.group(3), match.start(), end, text[match.end():end - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"^\s*{name} : \"?([^\";]*)\"?;", body, re.M)
    return match.group(1) if match else None


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",")]


def read_templates(text):
    templates = {}
    for name, _, _, body in groups(text, "lu_table_template"):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\);', body)]
        templates[name] = (variables, indices)
    return templates


def interpolate(axis, values, point):
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            share = (point - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    fail("a table with one point")


class Rewriter:
    def __init__(self, model, clock_model, figures):
        self.model = model
        self.clock_model = clock_model
        self.figures = figures
        self.used = set()
        self.templates = read_templates(model)
        self.new_templates = {}

    def figure(self, pin, kind, edge):
        key = (pin, kind, edge)
        if key not in self.figures:
            fail(f"no {kind} figure for the {edge} edge of {pin}")
        if key in self.used:
            fail(f"two {kind} arcs for the {edge} edge of {pin}")
        self.used.add(key)
        return self.figures[key]

    def template(self, variable, index):
        key = ((variable,), (tuple(index),))
        if key not in self.new_templates:
            self.new_templates[key] = f"forwarded_{len(self.new_templates) + 1}"
        return self.new_templates[key]

    # The writer's tables start at a zero transition on clk_core and on the data pin, the condition of
    # the measurement, and a delay's load axis starts at the pin's own capacitance. The clk_axil pin's
    # transition does not reach the registers, so the new tables keep only the data pin's transition or
    # the load.
    def referred(self, pin, kind, edge, name, body, load):
        variables, indices = self.templates.get(name, (None, None))
        match = re.search(r"values\((.*?)\);", body, re.S)
        if variables is None or match is None:
            fail(f"{pin}: table {name} without a template or values")
        row = numbers(re.findall(r'"([^"]*)"', match.group(1))[0])
        if kind in ("setup", "hold"):
            if variables != ["related_pin_transition", "constrained_pin_transition"] or indices[0][0] != 0 or indices[1][0] != 0:
                fail(f"{pin}: template {name} does not start at zero clock and data transitions")
            here, variable = row[0], "constrained_pin_transition"
        else:
            if variables != ["input_net_transition", "total_output_net_capacitance"] or indices[0][0] != 0:
                fail(f"{pin}: template {name} does not start at a zero clock transition")
            here, variable = interpolate(indices[1], row, indices[1][0] + load), "total_output_net_capacitance"
        offset = self.figure(pin, kind, edge) - here
        values = ",".join(f"{value + offset:.5f}" for value in row)
        return self.template(variable, indices[1]), f'\n          values("{values}");\n        '

    def arc(self, pin, direction, arc):
        related = attribute(arc, "related_pin")
        timing_type = attribute(arc, "timing_type")
        if related != "clk_core":
            fail(f"{pin} has an arc related to {related}")
        if direction == "input" and timing_type in KINDS:
            kind, tables, load = KINDS[timing_type], "{edge}_constraint", None
        elif direction == "output" and timing_type == "rising_edge":
            kind = "early" if attribute(arc, "sdf_cond") is not None else "late"
            tables, load = "cell_{edge}", self.figures.get((pin, "load"))
            if load is None:
                fail(f"no load for {pin}")
        else:
            fail(f"{pin} ({direction}) has a {timing_type} arc")
        for edge in ("fall", "rise"):
            table = tables.format(edge=edge)
            found = groups(arc, table)
            if len(found) != 1:
                fail(f"{pin} {timing_type} has {len(found)} {table} tables")
            name, start, end, body = found[0]
            template, values = self.referred(pin, kind, edge, name, body, load)
            arc = arc[:start] + f"{table}({template}) {{" + values + "}" + arc[end:]
        return re.sub(r'related_pin : "clk_core";', 'related_pin : "clk_axil";', arc, count=1)

    def pin(self, name, body):
        direction = attribute(body, "direction")
        for _, start, end, arc in reversed(groups(body, "timing")):
            header = body[start:body.index("{", start) + 1]
            body = body[:start] + header + self.arc(name, direction, arc) + "}" + body[end:]
        return body

    # the clock arcs of CLOCK_MODEL, their tables under templates of their own
    def clock_arcs(self):
        clock_templates = read_templates(self.clock_model)
        found = [body for name, _, _, body in groups(self.clock_model, "pin") if name == "clk_axil"]
        if len(found) != 1:
            fail("the clock model has no clk_axil pin")
        arcs = groups(found[0], "timing")
        if sorted(attribute(arc, "sdf_cond") is not None for _, _, _, arc in arcs) != [False, True]:
            fail(f"the clock model's clk_axil pin has {len(arcs)} arcs, not one late and one early")
        text, names, templates = [], {}, []
        for _, start, end, arc in arcs:
            if attribute(arc, "related_pin") != "clk_core" or attribute(arc, "timing_type") != "rising_edge":
                fail("the clock model's clk_axil arc is not a rising_edge arc from clk_core")
            arc_text = found[0][start:end]
            for name in sorted(set(re.findall(r"\((template_\d+)\)", arc_text))):
                if name not in clock_templates:
                    fail(f"the clock model has no template {name}")
                if name not in names:
                    names[name] = f"forwarded_clock_{len(names) + 1}"
                    variables, indices = clock_templates[name]
                    lines = [f"  lu_table_template({names[name]}) {{"]
                    lines += [f"    variable_{number} : {variable};" for number, variable in enumerate(variables, 1)]
                    lines += [f'    index_{number}("{",".join(format(value, ".10g") for value in index)}");'
                              for number, index in enumerate(indices, 1)]
                    templates.append("\n".join(lines + ["  }"]))
                arc_text = arc_text.replace(f"({name})", f"({names[name]})")
            text.append("      " + arc_text.strip())
        return "\n".join(text), "\n".join(templates)

    def rewrite(self):
        text = self.model
        pins = [found for found in groups(text, "pin") if found[0] == "clk_axil" or found[0].startswith("s_axil_")]
        clock, templates = self.clock_arcs()
        for name, start, end, body in reversed(pins):
            header = text[start:text.index("{", start) + 1]
            if name == "clk_axil":
                if groups(body, "timing"):
                    fail("the model already has arcs on clk_axil")
                body = body.rstrip() + "\n" + clock + "\n    "
            else:
                body = self.pin(name, body)
            text = text[:start] + header + body + "}" + text[end:]
        unused = sorted(key for key in self.figures if len(key) == 3 and key not in self.used)
        if unused:
            fail(f"{len(unused)} figures belong to no arc, the first {' '.join(unused[0])}")
        for (variables, indices), name in self.new_templates.items():
            templates += f"\n  lu_table_template({name}) {{\n    variable_1 : {variables[0]};\n"
            templates += f'    index_1("{",".join(format(value, ".10g") for value in indices[0])}");\n  }}'
        last = groups(text, "lu_table_template")[-1][2]
        text = text[:last] + "\n" + templates + text[last:]
        note = "/* clk_axil arcs and s_axil_* arcs against clk_axil written by scripts/forwarded_clock.py */\n"
        return note + text, len(pins) - 1, len(self.used)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] not in ("setup", "hold", "late", "early") or fields[2] not in ("rise", "fall"):
                fail(f"{path} line {number} is not a figure: {line.strip()}")
            pin, kind, edge, value, load = fields
            figures[(pin, kind, edge)] = float(value)
            if load != "-":
                figures[(pin, "load")] = float(load)
    if not figures:
        fail(f"no figures in {path}")
    return figures


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    model_path, figures_path, clock_path, output = sys.argv[1:]
    with open(model_path) as handle:
        model = handle.read()
    with open(clock_path) as handle:
        clock_model = handle.read()
    text, pins, used = Rewriter(model, clock_model, read_figures(figures_path)).rewrite()
    with open(output, "w") as handle:
        handle.write(text)
    print(f"forwarded clock: clk_axil arcs added, {pins} s_axil_* pins referred to them with {used} figures, in {output}")


if __name__ == "__main__":
    main()
