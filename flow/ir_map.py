import argparse
import struct
import sys
import zlib

import numpy as np

# usage: python3 flow/ir_map.py VOLTAGE_CSV PICTURE [--supply VOLTS] [--limit PERCENT] [--pixel UM] [--zoom N]
parser = argparse.ArgumentParser(description="static drop map from an analyze_power_grid -voltage_file")
parser.add_argument("voltages")
parser.add_argument("picture")
parser.add_argument("--supply", type=float, help="nominal volts of a power net; leave out for a ground net")
parser.add_argument("--limit", type=float, default=3.0, help="drop in percent of the supply shown at full scale")
parser.add_argument("--nominal", type=float, default=0.7, help="supply volts that a ground net's percentage refers to")
parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
parser.add_argument("--zoom", type=int, default=2, help="screen pixels per map pixel")
args = parser.parse_args()

# read
names, xs, ys, volts = [], [], [], []
with open(args.voltages) as table:
    header = table.readline().strip().split(",")
    try:
        columns = [header.index(key) for key in ("Instance", "X location", "Y location", "Voltage")]
    except ValueError:
        sys.exit(f"{args.voltages}: not a voltage file of analyze_power_grid (header {header})")
    for line in table:
        fields = line.rstrip("\n").split(",")
        names.append(fields[columns[0]])
        xs.append(float(fields[columns[1]]))
        ys.append(float(fields[columns[2]]))
        volts.append(float(fields[columns[3]]))
if not volts:
    sys.exit(f"{args.voltages}: no nodes")
x, y, v = np.array(xs), np.array(ys), np.array(volts)

# drop per node
if args.supply is None:
    if np.median(v) > 0.1:
        sys.exit(f"{args.voltages}: node voltages near {np.median(v):.3f} V look like a power net; give --supply")
    drop, reference = v, args.nominal
else:
    drop, reference = args.supply - v, args.supply
percent = 100.0 * drop / reference
worst = int(np.argmax(drop))

# worst drop per pixel, top row first
width = int(np.ceil(x.max() / args.pixel)) + 2
height = int(np.ceil(y.max() / args.pixel)) + 2
column = np.clip((x / args.pixel).astype(int), 0, width - 1)
row = np.clip(height - 1 - (y / args.pixel).astype(int), 0, height - 1)
grid = np.full(height * width, -1.0)
np.maximum.at(grid, row * width + column, percent)
grid = grid.reshape(height, width)

# Cell origins leave some pixels without a node, so those take their neighbours' worst.
padded = np.pad(grid, 1, constant_values=-1.0)
around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width] for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
grid = np.where(grid < 0, around, grid)

# colour scale from blue through green and yellow to red at the limit, magenta above it
stops = np.array([[40, 40, 160], [0, 170, 220], [60, 190, 60], [250, 220, 0], [220, 30, 30]], float)
scale = np.clip(grid / args.limit, 0.0, 1.0) * (len(stops) - 1)
low = np.minimum(scale.astype(int), len(stops) - 2)
part = (scale - low)[..., None]
pixels = (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)
pixels[grid > args.limit] = (255, 0, 255)
pixels[grid < 0] = (255, 255, 255)

# worst node as a black cross
centre_row, centre_column = row[worst], column[worst]
for step in range(-5, 6):
    pixels[np.clip(centre_row + step, 0, height - 1), centre_column] = 0
    pixels[centre_row, np.clip(centre_column + step, 0, width - 1)] = 0

# colour bar under the map, ticks at every whole percent
bar = np.repeat(np.linspace(0, args.limit * 1.1, width)[None, :], 12, axis=0)
bar_scale = np.clip(bar / args.limit, 0.0, 1.0) * (len(stops) - 1)
bar_low = np.minimum(bar_scale.astype(int), len(stops) - 2)
bar_part = (bar_scale - bar_low)[..., None]
bar_pixels = (stops[bar_low] * (1 - bar_part) + stops[bar_low + 1] * bar_part).astype(np.uint8)
bar_pixels[bar > args.limit] = (255, 0, 255)
for tick in range(int(args.limit * 1.1) + 1):
    bar_pixels[:4, min(int(tick / (args.limit * 1.1) * (width - 1)), width - 1)] = 0
image = np.vstack([pixels, np.full((4, width, 3), 255, np.uint8), bar_pixels])
image = image.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


rows = b"".join(b"\x00" + line.tobytes() for line in image)
with open(args.picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))

print(f"worst drop {drop[worst] * 1000:.1f} mV ({percent[worst]:.2f}%) at ({x[worst]:.2f}, {y[worst]:.2f}) {names[worst]}")
print(f"{len(v)} nodes, {args.pixel} um a pixel, full scale {args.limit}% of {reference} V, "
      f"{int((grid > args.limit).sum())} pixels over it")
