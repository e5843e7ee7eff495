import argparse
import re
import sys
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, type=Path)
parser.add_argument("--handoff", required=True, type=Path)
parser.add_argument("--top", default="fpe")
parser.add_argument("views", nargs="+")
args = parser.parse_args()

failures = []

# planned edges of the floorplan, by port prefix
PLANNED_EDGES = [("in_", "west"), ("flag_", "west"), ("stream_", "west"), ("out_", "east"),
                 ("scan_", "south"), ("core_", "south")]
SUPPLIES = ["VDD", "VSS"]
EDGE_UM = 1.0
CORNER_UM = 20.0


def check(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


def read_view(name):
    path = args.handoff / name
    return path.read_text(errors="replace") if path.is_file() else ""


def expand(name, msb, lsb):
    if msb == "":
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


# every view present
for view in args.views:
    path = args.handoff / view
    check(path.is_file() and path.stat().st_size > 0, f"{view} is written and not empty")

# ports of the netlist's top module
netlists = [view for view in args.views if view.endswith(".v")]
ports = set()
for view in netlists:
    module = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)^endmodule", read_view(view), re.S | re.M)
    if module:
        declarations = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M)
        for msb, lsb, names in declarations:
            for name in names.split(","):
                ports.update(expand(name.strip(), msb, lsb))
    check(module is not None and ports, f"{view} has the module {args.top} with {len(ports)} ports")

# abstract against the database
if not args.odb.is_file():
    check(False, f"{args.odb} exists")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, str(args.odb))
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_size = (die.dx() / scale, die.dy() / scale)
for view in [view for view in args.views if view.endswith(".lef")]:
    text = read_view(view)
    macro = re.search(rf"^MACRO\s+{re.escape(args.top)}\s*$(.*?)^END\s+{re.escape(args.top)}\s*$", text, re.S | re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M) if macro else None
    lef_size = (float(size.group(1)), float(size.group(2))) if size else None
    same = lef_size is not None and all(abs(a - b) < 0.5 / scale for a, b in zip(lef_size, die_size))
    check(same, f"{view} SIZE {lef_size} equals the die {die_size[0]:g} x {die_size[1]:g} of {args.odb.name}")
    pins = set(name.replace("\\", "") for name in re.findall(r"^\s*PIN\s+(\S+)", macro.group(1), re.M)) if macro else set()
    missing = sorted(ports - pins)
    check(ports and not missing, f"{view} has a pin for each of the {len(ports)} ports {missing[:4]}")

    # each signal pin on its planned edge, the core clock at the southwest corner
    wrong = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", macro.group(1) if macro else "", re.S | re.M):
        base = re.sub(r"\[.*", "", name.replace("\\", ""))
        if base in SUPPLIES:
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if rect is None:
            wrong.append(f"{name} (no shape)")
            continue
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        edges = {"west": x0 < EDGE_UM, "east": x1 > die_size[0] - EDGE_UM, "south": y0 < EDGE_UM, "north": y1 > die_size[1] - EDGE_UM}
        planned = next((edge for prefix, edge in PLANNED_EDGES if base.startswith(prefix)), None)
        if planned is None or not edges[planned] or (base == "core_clk" and x0 > CORNER_UM):
            wrong.append(name)
    check(not wrong, f"{view} places every signal pin on its planned edge and core_clk within {CORNER_UM:g} um of the southwest corner {wrong[:4]}")

    # supply pins on M8 and M9, obstructions over M1 to M7
    for supply in SUPPLIES:
        pin = re.search(rf"^\s*PIN\s+{supply}\s*$(.*?)^\s*END\s+{supply}\s*$", macro.group(1) if macro else "", re.S | re.M)
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin.group(1), re.M)) if pin else set()
        check({"M8", "M9"} <= layers, f"{view} has {supply} pin shapes on M8 and M9 (found {sorted(layers)})")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro.group(1) if macro else "", re.S | re.M)
    covered = set(re.findall(r"^\s*LAYER\s+(\S+)", obstruction.group(1), re.M)) if obstruction else set()
    routing = {f"M{level}" for level in range(1, 8)}
    check(routing <= covered and not covered & {"M8", "M9"},
          f"{view} obstructs M1 to M7 and leaves M8 and M9 to the top (obstructed {sorted(covered & (routing | {'M8', 'M9'}))})")

# timing views against the netlist
for view in [view for view in args.views if view.endswith(".lib")]:
    text = read_view(view)
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(args.top)}"?\s*\)', text)
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[cell.end():])) if cell else set()
    missing = sorted(ports - pins)
    check(ports and not missing, f"{view} has the cell {args.top} with a pin for each of the {len(ports)} ports {missing[:4]}")

# The shift view times the scan enable against both clocks' scan flops.
for view in [view for view in args.views if view.endswith(".lib") and "shift" in view]:
    text = read_view(view)
    pin = re.search(r'\bpin\s*\(\s*"?scan_en"?\s*\)\s*\{(.*?)^    \}', text, re.S | re.M)
    arcs = set(re.findall(r'related_pin\s*:\s*"?(\w+)"?\s*;\s*timing_type\s*:\s*(\w+)', pin.group(1))) if pin else set()
    wanted = {(clock, kind) for clock in ("core_clk", "stream_clk") for kind in ("setup_rising", "hold_rising")}
    check(wanted <= arcs, f"{view} has setup and hold arcs on scan_en to core_clk and stream_clk (found {sorted(arcs)})")

# interface constraints
for view in [view for view in args.views if view.endswith(".sdc") and not view.endswith("_exceptions.sdc")]:
    text = read_view(view)
    check("create_clock" in text and "get_pins" not in text, f"{view} creates its clocks and names no inner pin")

print(f"handoff_check: {'FAIL' if failures else 'PASS'}, {len(failures)} failed in {args.handoff}")
sys.exit(1 if failures else 0)
