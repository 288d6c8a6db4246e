# Footprint of an ECO: compares the final database of release 1.0 with the
# ECO's final database and writes what changed, for the run record. It
# measures and judges nothing; the sign-off's frozen group and goals judge.
#
# usage: openroad -python -no_init eco/footprint.py <before.odb> <after.odb> <report>
#
# Cells are matched by instance name, nets by net name. A net counts as
# routed again when its routed shapes (layer and rectangle of every wire and
# via) differ. Wire length a layer is the length of each wire segment along
# its run (the longer side less the shorter, i.e. without its end extensions).
import sys
from collections import Counter, defaultdict

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"footprint: no block in {path}")
    return db, chip.getBlock()


def is_fill(master):
    name = master.getName()
    return name.startswith("sg13g2_fill") or name.startswith("sg13g2_decap")


def cells(block):
    out = {}
    for inst in block.getInsts():
        loc = inst.getLocation()
        out[inst.getName()] = (inst.getMaster().getName(), loc[0], loc[1], inst.getOrient(),
                               is_fill(inst.getMaster()))
    return out


def routes(block, dbu):
    shapes = {}
    layer_len = defaultdict(float)
    vias = Counter()
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            shapes[net.getName()] = ()
            continue
        itr = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        itr.begin(wire)
        found = []
        while itr.getNextPath(path):
            while itr.getNextShape(piece):
                box = piece.shape
                layer = piece.layer.getName()
                found.append((layer, box.isVia(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if box.isVia():
                    vias[layer] += 1
                else:
                    dx = box.xMax() - box.xMin()
                    dy = box.yMax() - box.yMin()
                    layer_len[layer] += (max(dx, dy) - min(dx, dy)) / dbu
        shapes[net.getName()] = tuple(sorted(found))
    return shapes, layer_len, vias


def prefix(name):
    # the family of a new cell, by the name its stage gives it
    for p in ("eco_slip_split", "eco_slip_", "eco_fanout", "eco_load", "eco_setup", "eco_slew",
              "eco_hold", "eco_", "ANTENNA", "hold"):
        if name.startswith(p):
            return p
    return "other (register or cell named by synthesis)"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: footprint.py <before.odb> <after.odb> <report>")
    before_db, before = load(sys.argv[1])
    after_db, after = load(sys.argv[2])
    dbu = before.getDbUnitsPerMicron()
    cells_b = cells(before)
    cells_a = cells(after)
    added = [n for n in cells_a if n not in cells_b]
    removed = [n for n in cells_b if n not in cells_a]
    common = [n for n in cells_a if n in cells_b]
    moved = [n for n in common if cells_a[n][1:4] != cells_b[n][1:4] and not cells_a[n][4]]
    resized = [n for n in common if cells_a[n][0] != cells_b[n][0] and not cells_a[n][4] and not cells_b[n][4]]
    fill_resized = sum(1 for n in common if cells_a[n][0] != cells_b[n][0] and cells_a[n][4] and cells_b[n][4])
    added_logic = [n for n in added if not cells_a[n][4]]
    removed_logic = [n for n in removed if not cells_b[n][4]]
    fill_b = sum(1 for v in cells_b.values() if v[4])
    fill_a = sum(1 for v in cells_a.values() if v[4])

    shapes_b, len_b, vias_b = routes(before, dbu)
    shapes_a, len_a, vias_a = routes(after, dbu)
    nets_added = [n for n in shapes_a if n not in shapes_b]
    nets_removed = [n for n in shapes_b if n not in shapes_a]
    rerouted = [n for n in shapes_a if n in shapes_b and shapes_a[n] != shapes_b[n]]

    lines = [f"before: {sys.argv[1]}", f"after:  {sys.argv[2]}", ""]
    lines.append(f"cells: {len(cells_b)} before, {len(cells_a)} after (fill and decap {fill_b} before, {fill_a} after)")
    lines.append(f"cells added, fill and decap aside: {len(added_logic)}")
    by_family = Counter(prefix(n) for n in added_logic)
    for fam, count in sorted(by_family.items()):
        lines.append(f"  {fam}: {count}")
    by_master = Counter(cells_a[n][0] for n in added_logic)
    lines.append("cells added by master: " + ", ".join(f"{m} {c}" for m, c in sorted(by_master.items())))
    lines.append(f"cells removed, fill and decap aside: {len(removed_logic)}")
    for n in sorted(removed_logic):
        lines.append(f"  {n} {cells_b[n][0]}")
    lines.append(f"cells moved, fill and decap aside: {len(moved)}")
    for n in sorted(moved):
        lines.append(f"  {n} {cells_b[n][1:3]} -> {cells_a[n][1:3]}")
    lines.append(f"cells resized, fill and decap aside: {len(resized)} (fill and decap cells of another width: {fill_resized})")
    for n in sorted(resized):
        lines.append(f"  {n} {cells_b[n][0]} -> {cells_a[n][0]}")
    lines.append("")
    lines.append(f"nets: {len(shapes_b)} before, {len(shapes_a)} after (power nets aside)")
    lines.append(f"nets added: {len(nets_added)}, removed: {len(nets_removed)}, "
                 f"routed again (nets of both with changed shapes): {len(rerouted)}")
    lines.append("")
    lines.append("wire length a layer (um) and vias (by the layer of the via shape):")
    lines.append(f"  {'layer':10} {'before':>14} {'after':>14} {'change':>12} {'vias before':>12} {'vias after':>12}")
    for layer in sorted(set(len_b) | set(len_a) | set(vias_b) | set(vias_a)):
        b = len_b.get(layer, 0.0)
        a = len_a.get(layer, 0.0)
        lines.append(f"  {layer:10} {b:14.1f} {a:14.1f} {a - b:+12.1f} {vias_b.get(layer, 0):12d} {vias_a.get(layer, 0):12d}")
    tb = sum(len_b.values())
    ta = sum(len_a.values())
    lines.append(f"  {'total':10} {tb:14.1f} {ta:14.1f} {ta - tb:+12.1f}")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))


main()
