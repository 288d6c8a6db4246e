"""Hand-off Liberty views of one mode and corner, late and early.

usage: handoff_lib.py MODEL LATE EARLY [--scan SCAN_ARCS] [--early ARRIVALS]

MODEL is write_timing_model's view. A Liberty arc holds one clock-to-output
table, and write_timing_model fills it from the latest path. The earliest path
arrives sooner on the same cells, since the late and the early analysis carry
different slews out of the clock muxes (17 ps of arrival at the slow corner on
run c2), so a top that took that table for hold would be optimistic.
Two libraries of the same cell are therefore written, as a timer's maximum and
minimum library (read_liberty -max and -min): LATE with the model's tables and
EARLY with every clock-to-output table shifted by the measured difference
between the latest and the earliest path at the same load.

SCAN_ARCS holds the arcs measured on the scan ports (the model has none, their
clocks being generated inside the block); ARRIVALS the latest and earliest
arrival and slew at each clocked func output and load outside the block.
"""
import re
import sys

if len(sys.argv) < 4 or len(sys.argv) % 2:
    sys.exit(f"view: usage: {sys.argv[0]} MODEL LATE EARLY [--scan SCAN_ARCS] [--early ARRIVALS]")
model, late_out, early_out = sys.argv[1:4]
options = dict(zip(sys.argv[4::2], sys.argv[5::2]))
if set(options) - {"--scan", "--early"}:
    sys.exit(f"view: unknown arguments {sys.argv[4:]}")
arcs_path = options.get("--scan")
early_path = options.get("--early")

# scan ports: constraint rows (setup and hold, rise and fall) and, per load,
# latest delay and slew then earliest delay and slew, rise and fall
constraints, outputs = {}, {}
if arcs_path:
    with open(arcs_path) as stream:
        for line in stream:
            words = line.split()
            if words[1] == "constraint" and len(words) == 6:
                constraints[words[0]] = [float(value) for value in words[2:]]
            elif words[1] != "constraint" and len(words) == 10:
                outputs.setdefault(words[0], []).append([float(value) for value in words[1:]])
            else:
                sys.exit(f"view: unparsed line in {arcs_path}: {line!r}")
    if len(constraints) != 16 or len(outputs) != 16:
        sys.exit(f"view: {len(constraints)} scan inputs and {len(outputs)} scan outputs measured, 16 each expected")
    if len({len(rows) for rows in outputs.values()}) != 1:
        sys.exit(f"view: the scan outputs were measured at unequal numbers of loads")

# func outputs: (port, clock) -> [(load, {table kind: latest minus earliest})]
early = {}
if early_path:
    with open(early_path) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if len(words) != 11 or "" in words:
                sys.exit(f"view: unparsed line in {early_path}: {line!r}")
            port, clock, load = words[0], words[1], float(words[2])
            rise_max, rise_min, rise_slew_max, rise_slew_min, fall_max, fall_min, fall_slew_max, fall_slew_min = (
                float(value) for value in words[3:])
            early.setdefault((port, clock), []).append(
                (load, {"cell_rise": rise_max - rise_min, "rise_transition": rise_slew_max - rise_slew_min,
                        "cell_fall": fall_max - fall_min, "fall_transition": fall_slew_max - fall_slew_min}))
    if not early:
        sys.exit(f"view: {early_path} holds no arrivals")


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
# pin's capacitance (its net inside the block) plus the load outside. The
# earliest delay is kept at or below the latest.
def output_arcs(rows, own, earliest):
    rows = sorted(rows)
    if earliest:
        rows = [[row[0], min(row[5], row[1]), min(row[6], row[2]), min(row[7], row[3]), min(row[8], row[4])]
                for row in rows]
    return ("      timing() {\n        related_pin : \"clk_tst\";\n        timing_type : rising_edge;\n"
            + table("cell_rise", rows, 1, own) + table("rise_transition", rows, 2, own)
            + table("cell_fall", rows, 3, own) + table("fall_transition", rows, 4, own) + "      }\n")


def interpolate(points, load, kind):
    points = sorted(points, key=lambda point: point[0])
    if load <= points[0][0]:
        return points[0][1][kind]
    for (load_0, values_0), (load_1, values_1) in zip(points, points[1:]):
        if load <= load_1:
            share = (load - load_0) / (load_1 - load_0)
            return values_0[kind] + share * (values_1[kind] - values_0[kind])
    return points[-1][1][kind]


def early_arc(arc, points, own):
    def shifted(match):
        kind, loads, values = match.group(1), match.group(2), match.group(3)
        totals = [float(value) for value in loads.split(",")]
        late = [float(value) for value in values.split(",")]
        earliest = [min(value, max(0.0, value - interpolate(points, total - own, kind)))
                    for total, value in zip(totals, late)]
        return (f"{kind}(template_1) {{\n          index_1(\"{loads}\");\n"
                f"          values(\"{','.join(f'{value:.5f}' for value in earliest)}\");")
    text, count = re.subn(r'(cell_rise|rise_transition|cell_fall|fall_transition)\(template_1\) \{\n'
                          r'          index_1\("([^"]+)"\);\n          values\("([^"]+)"\);', shifted, arc)
    if count != 4:
        sys.exit(f"view: an output arc with {count} of 4 tables")
    return text


def view(text, earliest):
    if "lu_table_template(template_1)" not in text:
        sys.exit(f"view: {model} has no load table template")
    inserted = 0
    for name, values in list(constraints.items()) + list(outputs.items()):
        if name in constraints:
            arcs = input_arcs(values)
        else:
            own = re.search(r'pin\("' + re.escape(name) + r'"\) \{\n      direction : output;\n'
                            r'      capacitance : ([\d.]+);', text)
            arcs = output_arcs(values, float(own.group(1)), earliest)
        pattern = re.compile(r'(    pin\("' + re.escape(name) + r'"\) \{\n(?:      [^\n]*\n)*?)(    \}\n)')
        text, count = pattern.subn(lambda match: match.group(1) + arcs + match.group(2), text, count=1)
        inserted += count
    if inserted != len(constraints) + len(outputs):
        sys.exit(f"view: arcs placed on {inserted} of {len(constraints) + len(outputs)} scan ports")

    shifted = 0
    if earliest and early:
        arc_pattern = re.compile(r'      timing\(\) \{\n        related_pin : "([^"]+)";\n        timing_type : '
                                 r'(?:rising_edge|falling_edge);\n(?:        [^\n]*\n)*?      \}\n')
        pin_pattern = re.compile(r'    pin\("([^"]+)"\) \{\n      direction : output;\n      capacitance : ([\d.]+);\n'
                                 r'(?:      [^\n]*\n)*?    \}\n')

        def pin_arcs(pin):
            nonlocal shifted
            name, own = pin.group(1), float(pin.group(2))

            def shift(arc):
                nonlocal shifted
                points = early.get((name, arc.group(1)))
                if points is None:
                    sys.exit(f"view: no early arrival measured for {name} from {arc.group(1)}")
                shifted += 1
                return early_arc(arc.group(0), points, own)
            return arc_pattern.sub(shift, pin.group(0))
        text = pin_pattern.sub(pin_arcs, text)
        if shifted == 0:
            sys.exit("view: no clocked output arc found to shift")
    if earliest:
        text, count = re.subn(r'^library \(([^)]+)\)', r'library (\1_early)', text, count=1)
        if count != 1:
            sys.exit(f"view: {model} names no library")
    return text, inserted, shifted


with open(model) as stream:
    source = stream.read()
for path, earliest in ((late_out, False), (early_out, True)):
    text, inserted, shifted = view(source, earliest)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"view: {path}: arcs added on {inserted} scan ports, {shifted} clocked func output arcs shifted early")
