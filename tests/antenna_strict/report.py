"""Gates over the antenna limit in a report of tests/antenna_strict/run.sh.

The deck lists each offending gate polygon once for each metal level at or
above the one where its ratio first passes the limit. A gate is named by its
polygon; its ratio is the largest cumulative one that the deck gives it.
usage: report.py LYRDB LIMIT
"""
import re
import sys
import xml.etree.ElementTree as ET


def main():
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as err:
        print(f"antenna strict: no readable report ({err})")
        print("antenna strict: 0 passed, 1 failed")
        return 1
    items = root.find("items")
    if items is None:
        print("antenna strict: the report has no items section")
        print("antenna strict: 0 passed, 1 failed")
        return 1
    gates = {}
    for item in items.findall("item"):
        category = item.findtext("category", "").strip("'")
        polygon, ratios = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
                continue
            found = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if not found:
                print(f"antenna strict: unparsed value '{text}' in {category}")
                print("antenna strict: 0 passed, 1 failed")
                return 1
            ratios[found.group(1)] = float(found.group(2))
        cumulative = [v for k, v in ratios.items() if k.startswith("sum_")]
        if polygon is None or not cumulative:
            print(f"antenna strict: an item of {category} has no gate or ratio")
            print("antenna strict: 0 passed, 1 failed")
            return 1
        corner = re.match(r"polygon: \(([-\d.]+),([-\d.]+)", polygon)
        key = (float(corner.group(1)), float(corner.group(2)))
        first, worst = gates.get(key, (category, 0.0))
        gates[key] = (first, max(worst, max(cumulative)))
    over = {k: v for k, v in gates.items() if v[1] > limit}
    for (x, y), (category, worst) in sorted(over.items(), key=lambda g: -g[1][1]):
        print(f"antenna strict: gate at ({x:.3f}, {y:.3f}) um, first over at {category}, "
              f"cumulative ratio {worst:.1f} (limit {limit:g})")
    if over:
        print(f"antenna strict: {len(over)} gate polygons over {limit:g}")
        print("antenna strict: 0 passed, 1 failed")
        return 1
    print(f"antenna strict: {len(items.findall('item'))} items, no gate over {limit:g}")
    print("antenna strict: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
