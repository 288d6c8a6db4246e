import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy


def read_nodes(path):
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        sys.exit(f"ir map: {path} is empty")
    header = [name.strip().lower() for name in rows[0]]

    def column(word):
        for index, name in enumerate(header):
            if name.split()[:1] == [word]:
                return index
        sys.exit(f"ir map: {path} has no column for {word} in {rows[0]}")

    x_column, y_column, v_column = column("x"), column("y"), column("voltage")
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            nodes.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
        except (ValueError, IndexError):
            sys.exit(f"ir map: {path} line {number} does not parse: {row}")
    if not nodes:
        sys.exit(f"ir map: {path} holds no node")
    return numpy.array(nodes)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue through green and yellow to red
    stops = numpy.array([[40, 40, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return stops[low] * (1.0 - part) + stops[low + 1] * part


folder, out_folder = Path(sys.argv[1]), Path(sys.argv[2])
supply_v, scale_mv = float(sys.argv[3]), float(sys.argv[4])
width = int(sys.argv[5]) if len(sys.argv) > 5 else 600
files = sorted(folder.glob("*.voltage.csv"))
if not files:
    sys.exit(f"ir map: no *.voltage.csv in {folder}")
out_folder.mkdir(parents=True, exist_ok=True)

for path in files:
    net = path.name.split(".")[0]
    nodes = read_nodes(path)
    x, y, volts = nodes[:, 0], nodes[:, 1], nodes[:, 2]

    # a ground net rises above its pins, a supply net falls below them
    ground = volts.max() < 0.3
    drop_mv = 1000.0 * (volts if ground else supply_v - volts)

    # each pixel shows the worst drop of the nodes in it
    height = max(1, int(round(width * (y.max() - y.min()) / max(x.max() - x.min(), 1e-9))))
    column = ((x - x.min()) / max(x.max() - x.min(), 1e-9) * (width - 1)).astype(int)
    row = ((y.max() - y) / max(y.max() - y.min(), 1e-9) * (height - 1)).astype(int)
    worst = numpy.full((height, width), -1.0)
    numpy.maximum.at(worst, (row, column), drop_mv)
    pixels = numpy.where((worst >= 0)[..., None], colour(worst / scale_mv), 255.0)

    write_png(out_folder / f"{net}.png", pixels)
    print(f"ir map: {net} {len(nodes)} nodes, worst drop {drop_mv.max():.2f} mV, "
          f"scale 0 to {scale_mv:g} mV, {out_folder / (net + '.png')}")
