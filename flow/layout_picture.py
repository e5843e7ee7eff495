import struct
import sys
import zlib

import odb

# usage: openroad -python -exit flow/layout_picture.py DATABASE PICTURE [PIXELS_PER_UM]
database, picture = sys.argv[1], sys.argv[2]
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.5

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width, die_height = die.xMax() / micron, die.yMax() / micron
width, height = int(die_width * scale) + 1, int(die_height * scale) + 1
pixels = bytearray(b"\xff" * (width * height * 3))


def fill(box, color, grow=0.0):
    left = int((box.xMin() / micron - grow) * scale)
    right = int((box.xMax() / micron + grow) * scale)
    top = int((die_height - box.yMax() / micron - grow) * scale)
    bottom = int((die_height - box.yMin() / micron + grow) * scale)
    for y in range(max(top, 0), min(bottom + 1, height)):
        for x in range(max(left, 0), min(right + 1, width)):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(color)


# unit colours by top-level instance
colors = {
    "u_fft": (230, 120, 40),
    "u_bank_array": (60, 120, 220),
    "u_addr": (0, 160, 160),
    "u_scale": (120, 80, 40),
    "u_chirp_pre": (255, 0, 160),
    "u_mul_pre": (255, 0, 160),
    "u_chirp_out": (120, 0, 255),
    "u_mul_out": (120, 0, 255),
    "u_seq": (200, 40, 40),
    "u_parser": (200, 200, 40),
    "u_in_fifo": (40, 180, 80),
    "u_out_fifo": (40, 180, 80),
    "u_rx": (160, 60, 200),
    "u_tx": (160, 60, 200),
}

for blockage in block.getBlockages():
    fill(blockage.getBBox(), (235, 235, 200))

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (90, 90, 90))
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() in ("clk", "wclk", "rclk"):
                fill(iterm.getBBox(), (255, 0, 0), 0.6)
        continue
    if not inst.isPlaced() or master.getName().startswith(("TAP", "FILL", "DECAP")):
        continue
    color = (150, 150, 150)
    for prefix, unit_color in colors.items():
        if inst.getName().startswith(prefix):
            color = unit_color
    fill(inst.getBBox(), color)

# clock trunk, tree buffers and leaf cells over the units
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith(("core_clk_root", "core_clk_line", "core_clk_region")):
        fill(inst.getBBox(), (0, 0, 0), 1.6)
    elif name.startswith("core_clk_branch"):
        fill(inst.getBBox(), (0, 0, 0), 0.9)
    elif name.startswith(("clkbuf_", "core_clk_pad", "stream_clk_pad")) or inst.getMaster().getName().startswith("ICG"):
        fill(inst.getBBox(), (0, 0, 0), 0.3)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        fill(bpin.getBBox(), (0, 0, 0), 0.8)

# plain PNG writer, so no imaging package is needed
rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
