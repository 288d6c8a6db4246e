import re
import sys

bloated, outline, out = sys.argv[1:4]

die = keepout = None
spacing = {}
with open(outline) as stream:
    for line in stream:
        words = line.split()
        if words[0] == "die":
            die = (0.0, 0.0, float(words[1]), float(words[2]))
        elif words[0] == "keepout":
            keepout = (float(words[1]), float(words[2]), die[2], die[3])
        elif words[0] == "spacing":
            spacing[words[1]] = float(words[2])
if die is None or keepout is None:
    sys.exit(f"abstract: no die or keep-out in {outline}")

with open(bloated) as stream:
    text = stream.read()
start, end = text.index("  OBS\n"), text.index("END adm")
pins = text[:start]


def subtract(boxes, cut):
    kept = []
    for x0, y0, x1, y1 in boxes:
        if cut[0] >= x1 or cut[2] <= x0 or cut[1] >= y1 or cut[3] <= y0:
            kept.append((x0, y0, x1, y1))
            continue
        if cut[1] > y0:
            kept.append((x0, y0, x1, cut[1]))
        if cut[3] < y1:
            kept.append((x0, cut[3], x1, y1))
        middle_y0, middle_y1 = max(y0, cut[1]), min(y1, cut[3])
        if cut[0] > x0:
            kept.append((x0, middle_y0, cut[0], middle_y1))
        if cut[2] < x1:
            kept.append((cut[2], middle_y0, x1, middle_y1))
    return kept


# pin shapes by layer, from the tool's own abstract
shapes = {}
for layer, body in re.findall(r"LAYER (\S+) ;\s+((?:RECT[^;]+;\s+)+)", pins):
    for rect in re.findall(r"RECT\s+([\d.\s-]+);", body):
        shapes.setdefault(layer, []).append(tuple(float(value) for value in rect.split()))

# The block covers every layer up to TopMetal1, less the keep-out, which the
# chip may route over. Each pin is cleared by its layer's spacing so that it
# can be reached.
lines = ["  OBS"]
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    boxes = subtract([die], keepout)
    margin = spacing[layer]
    for x0, y0, x1, y1 in shapes.get(layer, []):
        boxes = subtract(boxes, (x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    lines.append(f"    LAYER {layer} ;")
    for box in sorted(boxes):
        lines.append("      RECT " + " ".join(f"{value:.3f}" for value in box) + " ;")
lines.append("  END")

with open(out, "w") as stream:
    stream.write(pins + "\n".join(lines) + "\n" + text[end:])
print(f"abstract: keep-out from ({keepout[0]:.2f} {keepout[1]:.2f}), "
      f"{sum(len(boxes) for boxes in shapes.values())} pin shapes cleared")
