import argparse
import gzip
import re
import sys
from pathlib import Path

import odb

WITHDRAWN = "fakeram7_256x256"
BANK = "fakeram_256x128"
REGISTER_FILE = "fakeregfile_64x64"
RESET_SYNCHRONIZER = re.compile(r"u_rst|reset_sync")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
START_UTILIZATION = 53.0
DIE_RATIO = 1.5
FROZEN_DIE = [0.0, 0.0, 328.86, 219.24]
FROZEN_CORE = [2.16, 2.16, 326.70, 217.08]
MIN_CHANNEL = 14.0
TAP_REACH = 30.0
TOP_SIGNAL_LAYER = "M7"
SLVT_SHARE = 0.25
EDGE_PORTS = {
    "west": r"in_valid|in_data\[\d+\]|in_ready|flag_done|flag_error|stream_clk|stream_rst_n",
    "east": r"out_valid|out_data\[\d+\]|out_ready",
    "south": r"scan_en|scan_mode|scan_in\[\d+\]|scan_out\[\d+\]",
    "southwest": r"core_clk|core_rst_n",
}

parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True, type=Path)
parser.add_argument("--platform", required=True, type=Path)
parser.add_argument("--odb", default="3_place.odb")
parser.add_argument("--config", default=Path(__file__).parent / "config.mk", type=Path)
args = parser.parse_args()

failures = []


def check(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


settings = dict(re.findall(r"^(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$", args.config.read_text(), re.M))
halo_x = float(settings["MACRO_ROWS_HALO_X"])
halo_y = float(settings["MACRO_ROWS_HALO_Y"])

database = odb.dbDatabase.create()
odb.read_db(database, str(args.results / args.odb))
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def box_um(box):
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
core_area = (core[2] - core[0]) * (core[3] - core[1])
instances = block.getInsts()
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# outline and utilization
check(float(settings["FPE_DIE_RATIO"]) == DIE_RATIO and float(settings["FPE_START_UTILIZATION"]) == START_UTILIZATION,
      f"flow settings FPE_DIE_RATIO {settings['FPE_DIE_RATIO']}, FPE_START_UTILIZATION {settings['FPE_START_UTILIZATION']}")
check(all(abs(a - b) < 1e-6 for a, b in zip(die + core, FROZEN_DIE + FROZEN_CORE)),
      "die {:.3f} {:.3f} {:.3f} {:.3f}, core {:.3f} {:.3f} {:.3f} {:.3f} um, the outline frozen at RTL freeze".format(*die, *core))
ratio = (die[2] - die[0]) / (die[3] - die[1])
check(abs(ratio - DIE_RATIO) < 0.001, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, ratio {ratio:.4f} ({DIE_RATIO})")

synthesized = odb.dbDatabase.create()
odb.read_db(synthesized, str(args.results / "1_synth.odb"))
start_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synthesized.getChip().getBlock().getInsts()) / scale / scale
start = 100.0 * start_area / core_area
check(abs(start - START_UTILIZATION) < 0.5, f"start utilization {start:.2f}% of a {core_area:.0f} um2 core ({START_UTILIZATION:g}%)")
now_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in instances) / scale / scale
print(f"      utilization now {100.0 * now_area / core_area:.2f}% with taps, buffers and scan flops")

# macros legal
grid = database.getTech().getManufacturingGrid()
boxes = {inst.getName(): box_um(inst.getBBox()) for inst in macros}
for inst in macros:
    name, box = inst.getName(), boxes[inst.getName()]
    inside = core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
    x, y = inst.getLocation()
    check(inside and inst.isFixed() and x % grid == 0 and y % grid == 0, f"{name} fixed at ({box[0]:.3f}, {box[1]:.3f}) {inst.getOrient()}, on grid, inside the core")
overlaps = [(a, b) for a in boxes for b in boxes if a < b and min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
            and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
check(not overlaps, f"macros overlap nothing {overlaps[:2]}")


def pins_side(inst):
    """Where the macro's signal pins lie against its centre, as (east, north)."""
    box = box_um(inst.getBBox())
    middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    pins = [box_um(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    clock = [box_um(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getMTerm().getName() in ("clk", "wclk")]
    return sum(pin[0] for pin in pins) / len(pins) > middle[0], clock[0][1] > middle[1]


# bank rows
banks = [inst for inst in macros if inst.getMaster().getName() == BANK and "u_bank" in inst.getName()]
check(len(banks) == 16, f"{len(banks)} banks of {BANK} (16)")
south = sorted((inst for inst in banks if abs(boxes[inst.getName()][1] - core[1]) < 0.27), key=lambda inst: boxes[inst.getName()][0])
north = sorted((inst for inst in banks if abs(boxes[inst.getName()][3] - core[3]) < 0.27), key=lambda inst: boxes[inst.getName()][0])
check(len(south) == 8 and len(north) == 8, f"{len(south)} banks flush with the south core edge, {len(north)} with the north (8 each)")
channel = MIN_CHANNEL + 2 * halo_x
for row, orients, clock_north in ((south, ["MY", "R0"], True), (north, ["R180", "MX"], False)):
    for index, inst in enumerate(row):
        east, upper = pins_side(inst)
        wanted = orients[index % 2]
        check(inst.getOrient() == wanted and east == (index % 2 == 0) and upper == clock_north,
              f"{inst.getName()} {inst.getOrient()} ({wanted}), pins face the channel, clock pin toward the band")
    for index in range(len(row) - 1):
        gap = boxes[row[index + 1].getName()][0] - boxes[row[index].getName()][2]
        if index % 2 == 0:
            check(gap >= channel - 1e-6, f"channel after {row[index].getName()} {gap:.3f} um (at least {channel:.2f})")
        else:
            check(abs(gap) < 1e-6, f"backs of {row[index].getName()} and {row[index + 1].getName()} abut (gap {gap:.3f} um)")
check([boxes[inst.getName()][0] for inst in south] == [boxes[inst.getName()][0] for inst in north], "north and south rows stand in the same columns")
if south and north:
    band = boxes[north[0].getName()][1] - boxes[south[0].getName()][3]
    print(f"      band between the rows {band:.2f} um")

# register files
for role, wanted_count in (("u_fft", 1), ("u_in_fifo", 2), ("u_out_fifo", 2)):
    files = [inst for inst in macros if inst.getMaster().getName() == REGISTER_FILE and role in inst.getName()]
    check(len(files) == wanted_count, f"{len(files)} {REGISTER_FILE} in {role} ({wanted_count})")
    for inst in files:
        box, (east, _) = boxes[inst.getName()], pins_side(inst)
        if role == "u_out_fifo":
            placed = abs(box[2] - core[2]) < 1e-6 and box[3] <= (core[1] + core[3]) / 2 and not east
            where = "southeast, flush east, pins west"
        else:
            placed = abs(box[0] - core[0]) < 1e-6 and east
            where = "west, flush west, pins east"
        check(placed, f"{inst.getName()} {where}")

# keep-outs and taps
keep_outs = [[box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y] for box in boxes.values()]


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) + 1e-6 and min(first[3], second[3]) > max(first[1], second[1]) + 1e-6


rows = [box_um(row.getBBox()) for row in block.getRows()]
check(not any(overlap(row, keep) for row in rows for keep in keep_outs), f"no row enters a macro halo ({halo_x} x {halo_y} um)")
taps = {}
for inst in cells:
    if inst.getMaster().getName().startswith("TAPCELL"):
        box = box_um(inst.getBBox())
        taps.setdefault(round(box[1], 3), []).append((box[0] + box[2]) / 2)
untapped = [row for row in rows if not any(row[0] <= x <= row[2] for x in taps.get(round(row[1], 3), []))]
narrowest = min(row[2] - row[0] for row in rows)
check(not untapped, f"every row segment holds a tap ({len(untapped)} do not, narrowest segment {narrowest:.2f} um)")
far, intruders, off_row = [], [], 0
for inst in cells:
    if not inst.isPlaced() or PHYSICAL_ONLY.match(inst.getMaster().getName()):
        continue
    box = box_um(inst.getBBox())
    row_taps = taps.get(round(box[1], 3))
    if row_taps is None:
        off_row += 1
        continue
    centre = (box[0] + box[2]) / 2
    if min(abs(centre - x) for x in row_taps) > TAP_REACH:
        far.append(inst.getName())
    if any(overlap(box, keep) for keep in keep_outs):
        intruders.append(inst.getName())
if off_row:
    print(f"      {off_row} cells are not legalized yet, so tap reach and halos are judged after detailed placement")
else:
    check(not far, f"every placed cell within {TAP_REACH} um of a tap in its row ({len(far)} beyond {far[:2]})")
    check(not intruders, f"no cell inside a macro halo ({len(intruders)} {intruders[:2]})")
partial = [box_um(blockage.getBBox()) for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() < 100]
check(len(partial) == 8, f"{len(partial)} partial placement blockages over the 8 bank channels")

# pins by edge
sides = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins or not pins[0].getPlacementStatus() or pins[0].getPlacementStatus() == "NONE":
        sides[bterm.getName()] = ("unplaced", None, None)
        continue
    box = box_um(pins[0].getBBox())
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if box[0] <= die[0] + 1e-6:
        side = "west"
    elif box[2] >= die[2] - 1e-6:
        side = "east"
    elif box[1] <= die[1] + 1e-6:
        side = "south"
    else:
        side = "north"
    corner_distance = max(box[0] - die[0], box[1] - die[1])
    sides[bterm.getName()] = (side, layer, corner_distance)
for edge, pattern in EDGE_PORTS.items():
    names = [name for name in sides if re.fullmatch(pattern, name)]
    if edge == "southwest":
        wrong = [name for name in names if sides[name][0] not in ("south", "west") or sides[name][2] > 10.0]
    else:
        wrong = [name for name in names if sides[name][0] != edge]
    check(names and not wrong, f"{len(names)} ports on the {edge} {'corner' if edge == 'southwest' else 'edge'} ({len(wrong)} elsewhere {wrong[:3]})")
unassigned = [name for name in sides if not any(re.fullmatch(pattern, name) for pattern in EDGE_PORTS.values())]
check(not unassigned, f"every signal port has a planned edge {unassigned[:3]}")

# routing layers
layer_numbers = {layer.getName(): layer.getRoutingLevel() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"}
top_signal = settings["MAX_ROUTING_LAYER"]
check(top_signal == TOP_SIGNAL_LAYER and settings["MIN_ROUTING_LAYER"] in ("M1", "M2"),
      f"signal routing layers {settings['MIN_ROUTING_LAYER']} to {top_signal} (M1 to {TOP_SIGNAL_LAYER})")
high_pins = [name for name, side in sides.items() if side[1] and layer_numbers[side[1]] > layer_numbers[top_signal]]
check(not high_pins, f"signal pins on {top_signal} or below {high_pins[:3]}")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        if decoder.getLayer():
            layers.add(decoder.getLayer().getName())
    return layers


high_wires = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire()
              and any(layer_numbers.get(layer, 0) > layer_numbers[top_signal] for layer in wire_layers(net.getWire()))]
check(not high_wires, f"no signal wire above {top_signal} {high_wires[:3]}")
unpowered = sorted({inst.getName() for inst in instances for iterm in inst.getITerms()
                    if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None})
check(not unpowered, f"every supply pin is connected ({len(unpowered)} instances not {unpowered[:2]})")
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    layers = sorted({box.getTechLayer().getName() for bterm in (net.getBTerms() if net else []) for pin in bterm.getBPins() for box in pin.getBoxes()})
    check(net is not None and {"M8", "M9"} <= set(layers), f"{supply} block pins on {layers} (M8 and M9)")

# scan
flops = [inst for inst in cells if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
synchronizers = [inst for inst in flops if RESET_SYNCHRONIZER.search(inst.getName())]
plain = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("DFF") and not RESET_SYNCHRONIZER.search(inst.getName())]
scanned = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
check(not plain and all(inst.getMaster().getName().startswith("DFF") for inst in synchronizers),
      f"{len(scanned)} scan flops, {len(synchronizers)} plain reset synchronizer flops, {len(plain)} other plain flops {plain[:2]}")
scan_enable = block.findBTerm("scan_en").getNet()


def reaches_scan_enable(net, depth=0):
    """Whether the net is scan_en itself or a buffer tree below it."""
    if net is None or depth > 20:
        return False
    if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        return True
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not re.match(r"^BUF", drivers[0].getInst().getMaster().getName()):
        return False
    inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
    return reaches_scan_enable(inputs[0].getNet(), depth + 1)


loose = [inst.getName() for inst in scanned if not reaches_scan_enable(inst.findITerm("SE").getNet())]
check(not loose, f"every scan enable is driven from scan_en ({len(loose)} not {loose[:2]})")
unstitched = sum(reaches_scan_enable(inst.findITerm("SI").getNet()) for inst in scanned)
print(f"      {unstitched} of {len(scanned)} scan inputs still tied to scan_en; the chains are checked once they are stitched")

# threshold voltages
logic = [inst for inst in cells if not PHYSICAL_ONLY.match(inst.getMaster().getName())]
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
check(slvt <= SLVT_SHARE * len(logic), f"SLVT {slvt} of {len(logic)} cells, {100.0 * slvt / max(len(logic), 1):.1f}% (at most {100 * SLVT_SHARE:g}%)")

# withdrawn macro
named = [lib.getName() for lib in database.getLibs() for master in lib.getMasters() if master.getName() == WITHDRAWN]
named += [inst.getName() for inst in instances if inst.getMaster().getName() == WITHDRAWN]
named += [path.name for path in args.results.glob("*.v") if WITHDRAWN in path.read_text(errors="replace")]
for path in args.platform.rglob("*"):
    if path.is_file():
        text = gzip.decompress(path.read_bytes()) if path.suffix == ".gz" else path.read_bytes()
        if WITHDRAWN in path.name or WITHDRAWN.encode() in text:
            named.append(str(path))
check(not named, f"{WITHDRAWN} is in no library, instance, netlist or platform file {named[:3]}")

print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failed on {args.odb}")
sys.exit(1 if failures else 0)
