import re
import sys

model, out = sys.argv[1:3]
arcs_path = sys.argv[3] if len(sys.argv) > 3 else None

constraints, outputs = {}, {}
if arcs_path:
    with open(arcs_path) as stream:
        for line in stream:
            words = line.split()
            if words[1] == "constraint":
                constraints[words[0]] = [float(value) for value in words[2:]]
            else:
                outputs.setdefault(words[0], []).append([float(value) for value in words[1:]])
    if len(constraints) != 16 or len(outputs) != 16:
        sys.exit(f"view: {len(constraints)} scan inputs and {len(outputs)} scan outputs measured, 16 each expected")


def table(kind, rows, column, own):
    loads = ", ".join(f"{row[0] + own:.5f}" for row in rows)
    values = ", ".join(f"{row[column]:.5f}" for row in rows)
    return (f"        {kind}(template_1) {{\n          index_1(\"{loads}\");\n"
            f"          values(\"{values}\");\n        }}\n")


def input_arcs(values):
    setup_rise, hold_rise, setup_fall, hold_fall = values
    text = ""
    for kind, rise, fall in (("setup_rising", setup_rise, setup_fall), ("hold_rising", hold_rise, hold_fall)):
        text += (f"      timing() {{\n        related_pin : \"clk_tst\";\n        timing_type : {kind};\n"
                 f"        rise_constraint(scalar) {{\n          values(\"{rise:.5f}\");\n        }}\n"
                 f"        fall_constraint(scalar) {{\n          values(\"{fall:.5f}\");\n        }}\n      }}\n")
    return text


# The tables count the total load of the output net, as the model's own do: the
# pin's capacitance (its net inside the block) plus the load outside.
def output_arcs(rows, own):
    rows = sorted(rows)
    return ("      timing() {\n        related_pin : \"clk_tst\";\n        timing_type : rising_edge;\n"
            + table("cell_rise", rows, 1, own) + table("rise_transition", rows, 2, own)
            + table("cell_fall", rows, 3, own) + table("fall_transition", rows, 4, own) + "      }\n")


with open(model) as stream:
    text = stream.read()
if "lu_table_template(template_1)" not in text:
    sys.exit(f"view: {model} has no load table template")

inserted = 0
for name, values in list(constraints.items()) + list(outputs.items()):
    if name in constraints:
        arcs = input_arcs(values)
    else:
        own = re.search(r'pin\("' + re.escape(name) + r'"\) \{\n      direction : output;\n      capacitance : ([\d.]+);', text)
        arcs = output_arcs(values, float(own.group(1)))
    pattern = re.compile(r'(    pin\("' + re.escape(name) + r'"\) \{\n(?:      [^\n]*\n)*?)(    \}\n)')
    text, count = pattern.subn(lambda match: match.group(1) + arcs + match.group(2), text, count=1)
    inserted += count
if inserted != len(constraints) + len(outputs):
    sys.exit(f"view: arcs placed on {inserted} of {len(constraints) + len(outputs)} scan ports")

with open(out, "w") as stream:
    stream.write(text)
print(f"view: arcs added on {inserted} scan ports, {out}")
