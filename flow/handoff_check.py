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

# timing views against the netlist
for view in [view for view in args.views if view.endswith(".lib")]:
    text = read_view(view)
    cell = re.search(rf'\bcell\s*\(\s*"?{re.escape(args.top)}"?\s*\)', text)
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', text[cell.end():])) if cell else set()
    missing = sorted(ports - pins)
    check(ports and not missing, f"{view} has the cell {args.top} with a pin for each of the {len(ports)} ports {missing[:4]}")

# interface constraints
for view in [view for view in args.views if view.endswith(".sdc")]:
    text = read_view(view)
    check("create_clock" in text and "get_pins" not in text, f"{view} creates its clocks and names no inner pin")

print(f"handoff_check: {'FAIL' if failures else 'PASS'}, {len(failures)} failed in {args.handoff}")
sys.exit(1 if failures else 0)
