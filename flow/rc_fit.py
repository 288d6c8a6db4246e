#!/usr/bin/env python3
# usage: rc_fit.py <routed DEF> <SPEF of the same database>
# prints per-layer R (ohm/um) and C (fF/um) for signal and clock nets
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
VIA_OHMS = 20.0
MIN_LENGTH = 20.0


def routed_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", block)
        length = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(VIAS, 0)
        routed = re.search(r"\+ ROUTED ", block)
        if not routed:
            continue
        body = re.sub(r"RECT \( [^)]*\)", "", block[routed.end():])
        for part in body.split("NEW "):
            words = part.replace("TAPER", "").split()
            if not words:
                continue
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous else (int(x), int(y))
                if previous and words[0] in length:
                    length[words[0]] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / 1000.0
                previous = point
            via = re.search(r"\) (Via\d)", part)
            if via:
                cuts[via.group(1)] += 1
        nets[name] = (use.group(1) if use else "SIGNAL", [length[layer] for layer in LAYERS], [cuts[via] for via in VIAS])
    return nets


def extracted_nets(path):
    names, nets = {}, {}
    cap_unit, res_unit, net, section = 1.0, 1.0, None, None
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
        elif line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            _, key, total = line.split()
            net = names.get(key, key).replace("\\", "")
            nets[net] = [float(total) * cap_unit, 0.0]
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
            section = None
        elif section == "map" and re.match(r"\*\d+ ", line):
            key, value = line.split(None, 1)
            names[key] = value.strip()
        elif section == "res" and line.strip():
            nets[net][1] += float(line.split()[3]) * res_unit
    return nets


routed = routed_nets(sys.argv[1])
extracted = extracted_nets(sys.argv[2])

# least squares of net totals against routed length per layer
for use in ("SIGNAL", "CLOCK"):
    names = [n for n in extracted if n in routed and routed[n][0] == use and sum(routed[n][1]) > MIN_LENGTH]
    if len(names) < 1000:
        sys.exit("error: only %d %s nets match between the DEF and the SPEF" % (len(names), use.lower()))
    length = np.array([routed[n][1] for n in names])
    cuts = np.array([routed[n][2] for n in names])
    cap = np.array([extracted[n][0] for n in names])
    res = np.array([extracted[n][1] for n in names]) - VIA_OHMS * cuts.sum(axis=1)
    cap_fit = np.linalg.lstsq(length, cap, rcond=None)[0]
    res_fit = np.linalg.lstsq(length, res, rcond=None)[0]
    share = length.sum(axis=0) / length.sum()
    print("%s: %d nets over %g um" % (use.lower(), len(names), MIN_LENGTH))
    for layer, r, c, s in zip(LAYERS, res_fit, cap_fit, share):
        print("  %-7s R %.4f ohm/um  C %.4f fF/um  share %.3f" % (layer, r, c, s))
    print("  mix     R %.4f ohm/um  C %.4f fF/um" % (share @ res_fit, share @ cap_fit))

    # the placement estimate has a via at each pin only
    upper = cuts[:, 1:].sum() / length.sum()
    print("  Via2 to Via4 %.4f a um, wire rc R %.4f ohm/um" % (upper, share @ res_fit + VIA_OHMS * upper))
