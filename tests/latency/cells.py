#!/usr/bin/env python3
# usage: cells.py LIBERTY OUT.sv CELL...
import re
import sys


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    sys.exit("cells: unbalanced braces in the Liberty file")


# top-level groups and simple attributes of a group body
def parse(body):
    groups = []
    attributes = {}
    index = 0
    head = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
    simple = re.compile(r'\s*(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*);')
    while index < len(body):
        match = head.match(body, index)
        if match:
            start = body.index("{", match.start())
            inner = group_body(body, start)
            groups.append((match.group(1), match.group(2).strip(), inner))
            index = start + len(inner) + 2
            continue
        match = simple.match(body, index)
        if match:
            attributes[match.group(1)] = match.group(2).strip().strip('"')
            index = match.end()
            continue
        index += 1
    return groups, attributes


def expression(text):
    tokens = re.findall(r"\w+|[!*&+|^()']|\S", text)
    out = []
    for token in tokens:
        if token == "'":
            sys.exit("cells: postfix inversion in '%s' is not handled" % text)
        operand = re.match(r"\w", token) or token == "!" or token == "("
        if operand and out and (re.match(r"\w", out[-1]) or out[-1] == ")"):
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
    return "(" + " ".join(out) + ")"


def edge(text):
    text = text.strip()
    if re.fullmatch(r"\w+", text):
        return "posedge " + text, text
    match = re.fullmatch(r"!\s*(\w+)", text)
    if match:
        return "negedge " + match.group(1), "~" + match.group(1)
    sys.exit("cells: cannot take an edge of '%s'" % text)


def model(name, body):
    groups, attributes = parse(body)
    pins = [(label, parse(inner)[1]) for kind, label, inner in groups if kind == "pin"]
    ports = [label for label, pin in pins if pin.get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for label, pin in pins:
        if pin.get("direction") in ("input", "output"):
            lines.append("  %s %s;" % (pin["direction"], label))

    for kind, label, inner in groups:
        if kind == "ff":
            state, state_n = [part.strip() for part in label.split(",")]
            ff = parse(inner)[1]
            if "preset" in ff:
                sys.exit("cells: %s has a preset, which is not handled" % name)
            clock_event, clock_level = edge(ff["clocked_on"])
            data = expression(ff["next_state"])
            lines.append("  reg %s, %s;" % (state, state_n))
            # A clear held from time zero gives the flop no edge, so the
            # block is also run once at start-up.
            lines.append("  reg powered = 1'b0;")
            lines.append("  initial powered = 1'b1;")
            if "clear" in ff:
                clear_event, clear_level = edge(ff["clear"])
                lines.append("  always @(%s or %s or posedge powered)" % (clock_event, clear_event))
                lines.append("    if (%s) begin %s <= 1'b0; %s <= 1'b1; end" % (clear_level, state, state_n))
                lines.append("    else if (%s) begin %s <= %s; %s <= ~%s; end" % (clock_level, state, data, state_n, data))
            else:
                lines.append("  always @(%s)" % clock_event)
                lines.append("    begin %s <= %s; %s <= ~%s; end" % (state, data, state_n, data))
        elif kind == "statetable":
            inputs, node = [part.strip().strip('"').split() for part in label.split(",")]
            node = node[0]
            table = parse(inner)[1]["table"].replace("\\", "")
            lines.append("  reg %s;" % node)
            lines.append("  always_latch begin")
            first = True
            for row in [row.strip() for row in table.split(",") if row.strip()]:
                levels, _, value = [part.split() for part in row.split(":")]
                value = value[0]
                if value == "N":
                    continue
                if value not in ("L", "H"):
                    sys.exit("cells: state table value %s of %s is not handled" % (value, name))
                terms = []
                for pin, level in zip(inputs, levels):
                    if level == "L":
                        terms.append("~" + pin)
                    elif level == "H":
                        terms.append(pin)
                condition = " & ".join(terms) if terms else "1'b1"
                lines.append("    %sif (%s) %s = 1'b%d;" % ("" if first else "else ", condition, node, value == "H"))
                first = False
            lines.append("  end")

    for label, pin in pins:
        if pin.get("direction") != "output":
            continue
        function = pin.get("function") or pin.get("state_function")
        if function is None:
            sys.exit("cells: output %s of %s has no function" % (label, name))
        lines.append("  assign %s = %s;" % (label, expression(function)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    liberty, out, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(liberty).read()
    models = []
    for name in names:
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            sys.exit("cells: %s is not in %s" % (name, liberty))
        models.append(model(name, group_body(text, match.end() - 1)))
    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("".join(models))


main()
