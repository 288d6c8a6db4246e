"""Cumulative antenna ratio at each macro input pin, the macro's own part included.

check_antennas gives the ratio of the block's route at a macro's input pin,
but leaves out ANTENNAMAXAREACAR, the cumulative ratio that the macro's own
wiring behind the pin already takes (from its abstract). This adds the two
and lists every pin where the sum is over the ratio that check_antennas
requires at that layer (200 with no diffusion joined yet, more once a
driver's drain or a diode is joined).
usage: macro_pins.py REPORT_FOLDER LEF [LEF ...]
"""
import re
import sys


def fail(text):
    print(f"antenna macro pins: {text}")
    print("antenna macro pins: 0 passed, 1 failed")
    sys.exit(1)


def own_ratios(lefs):
    ratios = {}
    for path in lefs:
        text = open(path).read()
        macro = re.search(r"^MACRO (\S+)", text, re.M)
        if not macro:
            fail(f"no MACRO in {path}")
        for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
            found = re.search(r"ANTENNAMAXAREACAR ([\d.]+) LAYER", body)
            if found:
                ratios[(macro.group(1), pin)] = float(found.group(1))
    return ratios


def main():
    folder, lefs = sys.argv[1], sys.argv[2:]
    ratios = own_ratios(lefs)
    try:
        nets = [line.split() for line in open(f"{folder}/nets.txt") if line.strip()]
    except OSError as err:
        fail(f"no net list ({err})")
    try:
        masters = {line.strip() for line in open(f"{folder}/masters.txt") if line.strip()}
    except OSError as err:
        fail(f"no macro list ({err})")
    known = {master for master, _ in ratios}
    if not masters or masters - known:
        fail(f"no abstract given for {sorted(masters - known) or 'any macro'}")
    rows = []
    for net, report in nets:
        try:
            text = open(f"{folder}/{report}").read()
        except OSError as err:
            fail(f"no report for {net} ({err})")
        for block in re.split(r"\n\s*Pin:\s+", text)[1:]:
            head = re.match(r"(\S+)/(\S+)\s+\((\S+)\)", block)
            if not head:
                continue
            inst, pin, master = head.groups()
            if master not in masters:
                continue
            if (master, pin) not in ratios:
                fail(f"{master} pin {pin} has no ANTENNAMAXAREACAR in the abstracts given")
            own = ratios[(master, pin)]
            layers = [(float(value), float(required)) for value, required in re.findall(
                r"Cumulative area ratio:\s+([\d.]+)\n\s+Required ratio:\s+([\d.]+) \(Cumulative area\)",
                block) if float(required) > 0]
            if not layers:
                fail(f"no cumulative ratio with a required one for {inst}/{pin}")
            # the layer where the sum comes nearest to (or furthest over) its requirement
            route, required = max(layers, key=lambda layer: (layer[0] + own) / layer[1])
            rows.append(((route + own) / required, route + own, route, own, required,
                         f"{inst}/{pin}", net))
    if not rows:
        fail("no macro pin in the reports")
    rows.sort(reverse=True)
    over = [row for row in rows if row[0] > 1]
    for _, total, route, own, required, pin, net in over:
        print(f"antenna macro pins: {pin} on {net}: {total:.1f} = route {route:.1f} + macro {own:.1f}"
              f" (required {required:g})")
    print(f"antenna macro pins: {len(rows)} pins, {len(over)} over the required ratio")
    if over:
        print("antenna macro pins: 0 passed, 1 failed")
        return 1
    print("antenna macro pins: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
