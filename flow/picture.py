import struct
import sys
import zlib

import klayout.db as db
import numpy

mode, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 3000

# shapes by kind
shapes, macros, gcells = {}, [], []
for line in open(source):
    fields = line.split()
    if fields[0] == "source":
        run, database = fields[1], fields[2]
    elif fields[0] == "macro":
        macros.append((*map(int, fields[1:5]), f"{fields[5]} {fields[6]}"))
    elif fields[0] == "gcell":
        gcells.append((*map(int, fields[1:5]), fields[5], int(fields[6]), int(fields[7])))
    else:
        shapes.setdefault(fields[0], []).append(tuple(map(int, fields[1:5])))

# canvas: the die, or the window that the dump names, with a margin and a key
# below it, in whole dbu per pixel
die = shapes.get("window", shapes["die"])[0]
margin = (die[2] - die[0]) // 50
step = -(-(die[2] - die[0] + 2 * margin) // width)
letter = max(11, width // 120) * step
left, bottom = die[0] - margin, die[1] - margin - 6 * letter
height = -(-(die[3] + margin - bottom) // step)
image = numpy.full((height, width, 3), 255.0)
font = db.TextGenerator.default_generator()
text = db.Region()
halo = db.Region()


def region(boxes, grow=0):
    result = db.Region()
    for x0, y0, x1, y1 in boxes:
        result.insert(db.Box(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
    return result


def raster(shapes_region, pitch=step):
    columns, rows = -(-width * step // pitch), -(-height * step // pitch)
    area = numpy.array(shapes_region.rasterize(db.Point(left, bottom), db.Vector(pitch, pitch), columns, rows))
    return numpy.clip(area[::-1] / pitch**2, 0.0, 1.0)


def paint(alpha, colour, opacity=1.0):
    alpha = (opacity * alpha)[..., None]
    image[:] = image * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha


def outline(boxes, thickness):
    shapes_region = region(boxes)
    return raster(shapes_region - shapes_region.sized(-thickness))


def write(words, x, y, size=letter, centred=False):
    glyphs = font.text(words, 0.001, size / 700)
    box = glyphs.bbox()
    glyphs.move(x - (box.center().x if centred else box.left), y - box.center().y)
    text.insert(glyphs)
    halo.insert(glyphs.sized(step))
    return x + box.width()


def pixel(x, y):
    return (height - 1 - (y - bottom) // step, (x - left) // step)


def ramp(fraction, stops):
    stops = numpy.array(stops, dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return stops[low] * (1.0 - part) + stops[low + 1] * part


def bar(x, y, length, stops):
    top, start = pixel(x, y + letter // 2)
    end, stop = pixel(x + length, y - letter // 2)
    image[top:end, start:stop] = ramp(numpy.linspace(0.0, 1.0, stop - start), stops)[None, :, :]
    return x + length


def swatch(x, y, colour, words):
    top, start = pixel(x, y + letter // 2)
    end, stop = pixel(x + letter, y - letter // 2)
    image[top:end, start:stop] = colour
    return write(words, x + 3 * letter // 2, y) + 2 * letter


def save(path):
    pixels = numpy.clip(image, 0, 255).astype(numpy.uint8)
    raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def floorplan():
    paint(outline([macro[:4] for macro in macros], 2 * step), (40, 40, 40))
    keepout = region(shapes.get("keepout", []))
    stripes = numpy.add.outer(numpy.arange(height), numpy.arange(width)) % 10 < 2
    paint(raster(keepout) * stripes, (200, 30, 30), 0.6)
    paint(outline(shapes.get("keepout", []), 2 * step), (200, 30, 30))
    paint(outline(shapes["die"], step), (0, 0, 0))
    for x0, y0, x1, y1, name in macros:
        write(name, (x0 + x1) // 2, (y0 + y1) // 2, centred=True)


def finish(path):
    paint(raster(halo), (255, 255, 255), 0.8)
    paint(raster(text), (0, 0, 0))
    save(path)


if mode == "layout":
    cell_colour = ((252, 252, 252), (205, 205, 200), (120, 120, 115))
    route_colour = {"Metal2": (20, 90, 230), "Metal3": (0, 150, 60), "Metal4": (240, 130, 0), "Metal5": (200, 0, 170)}
    pin_colour = {"clk": (220, 0, 220), "rst": (120, 0, 120), "tst": (0, 160, 160),
                  "up": (0, 130, 0), "dn": (230, 100, 0), "loc": (0, 0, 0)}

    # cell density per bin of about 20 um
    count = max(1, round(20000 / step))
    density = raster(region(shapes.get("cell", [])), count * step)
    density = numpy.repeat(numpy.repeat(density, count, axis=0), count, axis=1)[-height:, :width]
    core = raster(region(shapes["core"]))[..., None] > 0.5
    image[:] = numpy.where(core, ramp(density, cell_colour), image)
    paint(raster(region([macro[:4] for macro in macros])), (200, 214, 230))

    # routing, thin and partly transparent, then the top straps
    for layer, colour in route_colour.items():
        paint(numpy.clip(1.5 * raster(region(shapes.get(f"wire_{layer}", []))), 0, 1), colour, 0.5)
    paint(raster(region(shapes.get("strap_VDD", []) + shapes.get("strap_VSS", []))), (230, 120, 120), 0.2)
    paint(outline(shapes.get("soft", []), step), (110, 110, 110), 0.8)

    # an ECO's cells and their wires, drawn at least 5 pixels wide
    if "mark" in shapes:
        paint(raster(region(shapes.get("markwire", []), step)), (0, 0, 0), 0.8)
        paint(raster(region(shapes["mark"], 2 * step)), (230, 0, 0))

    # pins, drawn at least 5 pixels wide
    for group, colour in pin_colour.items():
        paint(raster(region(shapes.get(f"pin_{group}", []), 3 * step)), colour)
    floorplan()

    # key
    y = die[1] - margin - letter
    x = write(f"adm  run {run}  {database}", left + margin, y) + 2 * letter
    x = write("cell density 0", x, y) + letter // 2
    x = bar(x, y, 8 * letter, cell_colour) + letter // 2
    write("100%", x, y)
    y -= 2 * letter
    x = write("routing", left + margin, y) + letter
    for layer, colour in route_colour.items():
        x = swatch(x, y, colour, layer)
    x = swatch(x, y, (230, 120, 120), "TopMetal1 straps")
    y -= 2 * letter
    x = write("pins", left + margin, y) + letter
    for group, colour in pin_colour.items():
        x = swatch(x, y, colour, group)
    x = swatch(x, y, (200, 30, 30), "keep-out")
    x = swatch(x, y, (110, 110, 110), "soft blockage")
    if "mark" in shapes:
        x = swatch(x, y, (230, 0, 0), "ECO cells")
        swatch(x, y, (0, 0, 0), "their wires")
    finish(target)

if mode == "congestion":
    if not gcells:
        sys.exit(f"picture: {source} holds no gcell usage, so its database has no global route")
    heat_colour = ((40, 40, 200), (40, 180, 80), (240, 220, 40), (220, 30, 30))
    xs = numpy.unique([gcell[0] for gcell in gcells] + [gcell[2] for gcell in gcells])
    ys = numpy.unique([gcell[1] for gcell in gcells] + [gcell[3] for gcell in gcells])
    layers = sorted({gcell[4] for gcell in gcells})
    ratio = {layer: numpy.full((len(ys) - 1, len(xs) - 1), numpy.nan) for layer in layers}
    for x0, y0, x1, y1, layer, usage, capacity in gcells:
        ratio[layer][numpy.searchsorted(ys, y0), numpy.searchsorted(xs, x0)] = usage / capacity
    ratio["max"] = numpy.fmax.reduce([ratio[layer] for layer in layers])

    # pixel centres to gcells
    centre_x = left + step // 2 + step * numpy.arange(width)
    centre_y = bottom + step // 2 + step * numpy.arange(height)[::-1]
    column = numpy.searchsorted(xs, centre_x, side="right") - 1
    row = numpy.searchsorted(ys, centre_y, side="right") - 1
    inside = ((column >= 0) & (column < len(xs) - 1))[None, :] & ((row >= 0) & (row < len(ys) - 1))[:, None]
    blank = image.copy()
    for name in ["max"] + layers:
        image[:] = blank
        text, halo = db.Region(), db.Region()
        value = ratio[name][row.clip(0, len(ys) - 2)[:, None], column.clip(0, len(xs) - 2)[None, :]]
        known = inside & ~numpy.isnan(value)
        image[known] = ramp(value[known], heat_colour)
        image[known & (value > 1.0)] = (90, 0, 60)
        paint(raster(region([macro[:4] for macro in macros] + shapes.get("keepout", []))), (240, 240, 240), 0.75)
        floorplan()

        y = die[1] - margin - letter
        title = "max over " + " ".join(layers) if name == "max" else name
        write(f"adm  run {run}  {database}  global-route usage over capacity per gcell, {title}", left + margin, y)
        y -= 2 * letter
        x = write("0%", left + margin, y) + letter // 2
        x = bar(x, y, 16 * letter, heat_colour) + letter // 2
        x = write("100%", x, y) + 2 * letter
        x = swatch(x, y, (90, 0, 60), "overflow")
        write("usage includes the tracks taken by blockages and layer adjustments", x, y)
        finish(f"{target}/congestion_{name}.png")
